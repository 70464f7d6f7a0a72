# ==============================================================================
# clock_faults.sdc   Clock limits that a sound tree must miss
# ==============================================================================

# 500 ps of source latency puts the latest sinks past the insertion limit
set_clock_latency -source 500 [get_clocks clk]

# No ASAP7 tree meets a clock-path slew of 5 ps
set_max_transition 5 -clock_path [get_clocks clk]
