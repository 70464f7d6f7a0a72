# ==============================================================================
# osd_top.limits.toml   Top-level limits from the specification
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice its estimate of 18,000 cells
cells = 36000

# Top share of the 3% static drop on each rail
[limits]
ir_drop_pct = 2.0

# Signals to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# BP stream, both directions
[[timing.port]]
name      = ["bp_*"]
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Correction stream, both directions
[[timing.port]]
name      = ["corr_*"]
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register port, each way
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Scan pins in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, the clock included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macro power for the drop analysis
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram7_256x32  = 1.0
macro_mw.fakeram7_64x21   = 0.4

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Longest decode of the workload, first input beat to last index out
[[goal]]
figure = "bench_decode_cycles"
max    = 15000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Two slice outlines and the 78 um spine across, two slice outlines and the
# south and west channels up, with the slice at its 54% outline
[[goal]]
figure = "die_area_um2"
max    = 76000
