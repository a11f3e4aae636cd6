# Memory BIST mode: functional clocks, with the march started from the TAP

# test_mode low: scan and reset bypass off
set_case_analysis 0 [get_ports test_mode]
# scan_en low: flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# Clocks at their pads
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name ulpi_clk -period 16.667 [get_ports ulpi_clk]
create_clock -name hb_clk -period 20.0 [get_ports hb_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ulpi_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hb_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/ports.tcl

# Reset
# rst_n is asynchronous to every clock: it asserts at once and each domain releases it through
# its own synchronizer. Its wire is bounded to one core period instead of a clocked budget.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

source constraints/crossings.tcl
source constraints/tap_crossings.tcl
