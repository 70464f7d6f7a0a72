# ==============================================================================
# osd_top.sdc   Top-level constraints by mode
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

# The top macros have typical views only, so they take twice the cell derate.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# func holds scan_en and bist_en low, bist holds scan_en low and bist_en high,
# and shift holds scan_en high.
set_case_analysis [dict get {func 0 bist 0 shift 1} $MODE] [get_ports scan_en]
if {$MODE ne "shift"} {
    # bist_en is static and starts the memory test, so it is held in the two
    # at-speed modes. In shift it is free and bounded as an asynchronous input.
    set_case_analysis [dict get {func 0 bist 1} $MODE] [get_ports bist_en]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Each stream's budget is a share of the functional period, so that one file
# serves both grades: 530.4, 470.4 and 590.4 ps at 1,176 ps, 451, 400 and
# 502 ps at 1,000 ps. In shift the functional ports keep the 1,176 ps figures.
set budget_cycle [expr {$MODE eq "shift" ? 1176 : $cycle}]
set bp_budget    [expr {0.451 * $budget_cycle}]
set corr_budget  [expr {0.400 * $budget_cycle}]
set reg_budget   [expr {0.502 * $budget_cycle}]

# ------------------------------------------------------------------------------
# BP stream (west edge)
# ------------------------------------------------------------------------------

set_input_delay  {*}$reference -max $bp_budget   [get_ports {bp_valid bp_data* bp_last}]
set_input_delay  {*}$reference -min 0            [get_ports {bp_valid bp_data* bp_last}]
set_output_delay {*}$reference -max $bp_budget   [get_ports bp_ready]
set_output_delay {*}$reference -min 0            [get_ports bp_ready]

# ------------------------------------------------------------------------------
# Correction stream (south edge)
# ------------------------------------------------------------------------------

set_input_delay  {*}$reference -max $corr_budget [get_ports corr_ready]
set_input_delay  {*}$reference -min 0            [get_ports corr_ready]
set_output_delay {*}$reference -max $corr_budget [get_ports {corr_valid corr_data*}]
set_output_delay {*}$reference -min 0            [get_ports {corr_valid corr_data*}]

# ------------------------------------------------------------------------------
# Register port (south edge)
# ------------------------------------------------------------------------------

set_input_delay  {*}$reference -max $reg_budget  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reference -min 0            [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reference -max $reg_budget  [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reference -min 0            [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------------------
# Scan (south edge)
# ------------------------------------------------------------------------------

if {$MODE eq "shift"} {
    set_input_delay  {*}$reference -max 4000 [get_ports {scan_en scan_in*}]
    set_input_delay  {*}$reference -min 0    [get_ports {scan_en scan_in*}]
    set_output_delay {*}$reference -max 4000 [get_ports scan_out*]
    set_output_delay {*}$reference -min 0    [get_ports scan_out*]
} else {
    # The tester holds the scan inputs while the block runs at speed, and
    # scan_en low deselects them at every scan flop.
    set_case_analysis 0 [get_ports scan_in*]

    # The scan outputs carry the last flop of each chain but are not read at
    # speed. The bound keeps the flop-to-pin wire within one period.
    set_max_delay $cycle -ignore_clock_latency -to [get_ports scan_out*]
    # Nothing samples the scan outputs at speed, so hold is not checked.
    set_false_path -hold -to [get_ports scan_out*]
}

# ------------------------------------------------------------------------------
# Memory test (south edge)
# ------------------------------------------------------------------------------

# bist_done and bist_fail are static levels that change once at the end of a
# test. The bound keeps the flop-to-pin wire within one period.
set_max_delay $cycle -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
# The test results are read as levels, never on an edge, so hold is not checked.
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# bist_en enters the two-flop synchronizer u_sync_bist. The bound of one
# period keeps the pin-to-synchronizer wire inside the cycle in which a rise
# is sampled.
set_max_delay $cycle -ignore_clock_latency -from [get_ports bist_en]
# The test request is asynchronous, so hold is not checked.
set_false_path -hold -from [get_ports bist_en]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n falls asynchronously and enters the two-flop synchronizer
# u_sync_reset. Reset must be taken within three edges of the fall, so the
# pin-to-synchronizer wire is bounded by one period in every mode.
set_max_delay $cycle -ignore_clock_latency -from [get_ports rst_n]
# The reset pin is asynchronous, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]
