# ==============================================================================
# check_flat_timing.tcl   Both levels timed as one netlist
# ==============================================================================

source [file join [file dirname [info script]] check_load.tcl]

# The slice macros have a typical view only. The slice's own constraints
# derate them, and in the flat run the top's constraints alone are read.
set typical_only [get_lib_cells [setting CHECK_TYPICAL_ONLY]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set count [sta::endpoint_violation_count $delay]
    set endpoint ""
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set endpoint "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
    puts "FLAT SLACK $check $worst $total $count $endpoint"
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

clock_figures [clock_sinks]
report_unannotated
puts "CHECK DONE"
