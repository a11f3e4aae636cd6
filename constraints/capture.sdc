# Scan capture mode

# test_mode high: pads of hb_data carry scan data, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en low: flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# Clocks at their pads: the tester runs the three core clocks in phase
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ulpi_clk -period 40.0 [get_ports ulpi_clk]
create_clock -name hb_clk -period 40.0 [get_ports hb_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk ulpi_clk hb_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/ports.tcl

# Reset
# In test mode the synchronizers are bypassed and rst_n reaches every register straight from
# the tester, which changes it only between loads. Its wire is bounded to half a test period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check: the tester changes rst_n only while the clocks are stopped
set_false_path -hold -from [get_ports rst_n]

source constraints/tap_crossings.tcl
source constraints/capture_crossings.tcl
