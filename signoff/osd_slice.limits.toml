# ==============================================================================
# osd_slice.limits.toml   Elimination slice limits from the specification
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size: twice the slice estimate of 20,000 cells
cells = 40000

# Slice share of the 3% static drop on each rail
[limits]
ir_drop_pct = 1.0

# Slices route and strap on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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
# Macro power for the drop analysis
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeregfile_64x64 = 1.5

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 54% utilization of the frozen slice (6,544 um2 of cells and macros), with
# up to 700 um2 more for the complement-pass offset words, plus the core inset
[[goal]]
figure = "die_area_um2"
max    = 13500
