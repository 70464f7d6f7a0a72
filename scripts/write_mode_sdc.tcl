# ==============================================================================
# write_mode_sdc.tcl   Plain SDC of one level and mode
# ==============================================================================

# Settings come from the environment, lists separated by spaces
foreach name {SDC_LEFS SDC_DEF SDC_SPEF SDC_SLOW_LIBS SDC_FAST_LIBS SDC_SOURCE SDC_OUT MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHECK ERROR missing setting $name"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Layout, corners and parasitics
# ------------------------------------------------------------------------------

foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
read_def $::env(SDC_DEF)

# Both corners are loaded, so that each port budget's reference pin is the
# port register that stays nearest the mean clock arrival at either corner.
define_corners slow fast
foreach library $::env(SDC_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(SDC_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_spef -corner slow $::env(SDC_SPEF)
read_spef -corner fast $::env(SDC_SPEF)

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

set MODE $::env(MODE)
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
puts "CHECK DONE"
