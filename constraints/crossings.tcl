# Crossings between the functional clocks, which are unrelated in func and mbist. Every crossing
# goes through a two-flop synchronizer, a Gray-coded FIFO pointer or a toggle handshake, so its
# hold check is meaningless, and its data path is bounded to one core_clk period so that pointer
# bits arrive within one period of each other at the far side.

# core_clk to ulpi_clk: TX FIFO write pointer, link control toggles
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ulpi_clk]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ulpi_clk]

# ulpi_clk to core_clk: RX FIFO write pointer, link status and link_ready
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ulpi_clk] -to [get_clocks core_clk]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks ulpi_clk] -to [get_clocks core_clk]

# hb_clk to core_clk: host request FIFO write pointer
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks hb_clk] -to [get_clocks core_clk]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks hb_clk] -to [get_clocks core_clk]

# core_clk to hb_clk: response FIFO write pointer, interrupt level
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hb_clk]
# Hold is not checked across an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hb_clk]

# ULPI pins into core_clk synchronizers
# While the PHY is in low-power mode it stops ulpi_clk and drives the line state on ulpi_data
# and ulpi_dir without a clock, and the root port samples them through synchronizers on core_clk.
# These paths are bounded to the ULPI input budget plus one core period.
set_max_delay [expr {10.8 + 7.299}] -ignore_clock_latency -from [get_ports {ulpi_data[*] ulpi_dir}] \
  -to [get_clocks core_clk]
# Hold is not checked into the synchronizers of the line state
set_false_path -hold -from [get_ports {ulpi_data[*] ulpi_dir}] -to [get_clocks core_clk]
