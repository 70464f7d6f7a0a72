# ==============================================================================
# osd_slice_1ghz.limits.toml   Elimination slice limits, 1 GHz grade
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
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Macro power for the drop analysis
# ------------------------------------------------------------------------------

# The specification's 1.5 mW at 850 MHz, scaled to 1 GHz
[power]
macro_mw.fakeregfile_64x64 = 1.77

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline of the 850 MHz grade: the same abstract serves both grades
[[goal]]
figure = "die_area_um2"
max    = 13500
