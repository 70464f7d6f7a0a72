# ==============================================================================
# osd_top_1ghz.limits.toml   Top-level limits, 1 GHz grade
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
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The specification's budgets at 850 MHz as shares of the period, rounded up:
# 530, 470 and 590 ps of 1.176 ns

# BP stream, both directions
[[timing.port]]
name       = ["bp_*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 45.1]
output_pct = [0.0, 45.1]

# Correction stream, both directions
[[timing.port]]
name       = ["corr_*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register port, each way
[[timing.port]]
name       = ["reg_*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 50.2]
output_pct = [0.0, 50.2]

# Functional ports in shift keep the specification's figures
[[timing.port]]
name      = ["bp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["corr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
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

# The specification's figures at 850 MHz, scaled to 1 GHz
[power]
macro_mw.fakeram7_2048x39 = 4.71
macro_mw.fakeram7_256x32  = 1.18
macro_mw.fakeram7_64x21   = 0.48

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

# The outline of the 850 MHz grade: the same layout serves both grades
[[goal]]
figure = "die_area_um2"
max    = 76000
