# ==============================================================================
# macro_path_faults.sdc   Uncertainty that leaves no memory path 60 ps
# ==============================================================================

set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold  300  [get_clocks clk]
