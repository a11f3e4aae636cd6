# In capture the tester pulses one of core_clk, ulpi_clk and hb_clk in each capture cycle while
# the other two hold, so a path between two of them never launches and captures on the same
# edge. Such paths are bounded to one test period instead of being timed as synchronous, and
# their hold check is dropped.

# core_clk to ulpi_clk, one clock pulsed per capture cycle
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ulpi_clk]
# No hold check: ulpi_clk holds while core_clk pulses
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ulpi_clk]

# ulpi_clk to core_clk, one clock pulsed per capture cycle
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ulpi_clk] -to [get_clocks core_clk]
# No hold check: core_clk holds while ulpi_clk pulses
set_false_path -hold -from [get_clocks ulpi_clk] -to [get_clocks core_clk]

# hb_clk to core_clk, one clock pulsed per capture cycle
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hb_clk] -to [get_clocks core_clk]
# No hold check: core_clk holds while hb_clk pulses
set_false_path -hold -from [get_clocks hb_clk] -to [get_clocks core_clk]

# core_clk to hb_clk, one clock pulsed per capture cycle
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hb_clk]
# No hold check: hb_clk holds while core_clk pulses
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hb_clk]
