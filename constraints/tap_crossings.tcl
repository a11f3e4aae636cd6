# TCK is unrelated to the other clocks in every mode. The TAP and the memory BIST exchange a
# toggle handshake and levels through two-flop synchronizers, so hold is not checked and the data
# path is bounded to one core_clk period.

# tck to core_clk: BIST start request
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core_clk to tck: BIST done and fail bits
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
