# ==============================================================================
# osd_slice.sdc   Elimination slice constraints by mode
# ==============================================================================

# Times in ps, capacitances in fF. The layout is built at the 1 GHz grade,
# and the same file times it at 850 MHz with GRADE set to 850mhz.
if {![info exists MODE]} {
    set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {![info exists GRADE]} {
    set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1ghz"}]
}
set cycle  [dict get {850mhz 1176 1ghz 1000} $GRADE]
set period [expr {$MODE eq "shift" ? 10000 : $cycle}]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The regfile macro has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held low in func and bist and high in shift, so each mode times
# only its own leg of the scan muxes. The slice has no other test control, so
# func and bist are timed alike here.
set_case_analysis [dict get {func 0 bist 0 shift 1} $MODE] [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# slice_id is tied at the top and has a budget of its own
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match slice_id* [get_name $port]]} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every slice port faces the spine and is registered on both sides: by the hub,
# sort and test sequencer in the top, and at the slice's own input and output
# flops. The top's share is its clock-to-Q plus the repeated wire from the
# centre of the spine to the slice pin, with the four-slice fanout of bc_col
# (about 300 ps at SS). The slice keeps only a buffer and the wire to its port
# flops (about 150 ps). The budget gives the top 60 % of the period each way
# and the slice 40 %, so both sides keep margin and the two halves add up to
# one period.
set outside_share 0.60
set outside [expr {round($outside_share * $period)}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set_input_delay  {*}$reference -max $outside $inputs
set_input_delay  {*}$reference -min 0        $inputs
set_output_delay {*}$reference -max $outside $outputs
set_output_delay {*}$reference -min 0        $outputs

# slice_id comes from tie cells in the top and never changes, so only the tie
# and its wire lie outside: 10 % of the period.
set tied [expr {round(0.10 * $period)}]
set_input_delay  {*}$reference -max $tied [get_ports slice_id*]
set_input_delay  {*}$reference -min 0     [get_ports slice_id*]
