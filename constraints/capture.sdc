# Scan capture mode

# test_mode high: pads of hb_data carry scan data, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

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

# Scan enable
# scan_en is low for the capture cycle and high for shift, and the tester changes it between
# 5 ns and 20 ns after a rising edge of the clocks. It is timed here as an input in each test
# clock's domain, with no case analysis, so that both its fall before the capture edge and its
# rise before the next shift edge are checked at the SE pins of the scan flops and the test
# enables of the clock gates. The other modes hold it at its level.
set scan_enable [get_ports scan_en]
set_input_delay -clock core_clk -max 20.0 $scan_enable
set_input_delay -clock core_clk -min 5.0 $scan_enable
set_input_delay -clock ulpi_clk -max 20.0 -add_delay $scan_enable
set_input_delay -clock ulpi_clk -min 5.0 -add_delay $scan_enable
set_input_delay -clock hb_clk -max 20.0 -add_delay $scan_enable
set_input_delay -clock hb_clk -min 5.0 -add_delay $scan_enable

# Reset
# In test mode the synchronizers are bypassed and rst_n reaches every register straight from
# the tester, which changes it only between loads. Its wire is bounded to half a test period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check: the tester changes rst_n only while the clocks are stopped
set_false_path -hold -from [get_ports rst_n]

source constraints/tap_crossings.tcl
source constraints/capture_crossings.tcl
