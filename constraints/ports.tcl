# Ports, loads and analysis settings common to every mode

# Analysis margins
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Board edges and loads
# Every input is a pad, so the board's driver is given as the edge at the pad rather than as a
# driving cell, which would also have to charge the board load of a bidirectional pin.
set_input_transition 1.0 [all_inputs]
set_load 5.0 [get_ports {ulpi_data[*] ulpi_stp}]
# The other outputs get the board load that the bidirectional and three-state pads are
# characterized for: their tables end at 10 pF at the pad pin, and the pin itself brings up to
# 0.37 pF (sg13g2_IOPadInOut30mA at the slow corner).
set_load 9.6 [get_ports {phy_rst_n port_pwr hb_data[*] hb_ready hb_irq_n tdo}]

# ULPI, against ulpi_clk at its pad
set ulpi_inputs [get_ports {ulpi_data[*] ulpi_dir ulpi_nxt}]
set ulpi_outputs [get_ports {ulpi_data[*] ulpi_stp}]
set_input_delay -clock ulpi_clk -max 10.8 $ulpi_inputs
set_input_delay -clock ulpi_clk -min 0.0 $ulpi_inputs
set_output_delay -clock ulpi_clk -max 10.8 $ulpi_outputs
set_output_delay -clock ulpi_clk -min 0.0 $ulpi_outputs

# Host bus, against hb_clk at its pad
set host_inputs [get_ports {hb_addr[*] hb_cs_n hb_we_n hb_be_n[*] hb_data[*]}]
set host_outputs [get_ports {hb_data[*] hb_ready hb_irq_n}]
set_input_delay -clock hb_clk -max 9.0 $host_inputs
set_input_delay -clock hb_clk -min 2.0 $host_inputs
set_output_delay -clock hb_clk -max 8.0 $host_outputs
set_output_delay -clock hb_clk -min 0.0 $host_outputs

# JTAG, 45% of the TCK period each way
set jtag_budget [expr {0.45 * 50.0}]
set_input_delay -clock tck -max $jtag_budget [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]

# TDO changes on the falling edge of TCK and the tester samples it on the next falling edge
# (IEEE 1149.1), so its budget counts from that edge. Against the rising edge half a period
# would be lost, less than the output pad's own delay.
set_output_delay -clock tck -clock_fall -max $jtag_budget [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

# TAP reset and port power
# trst_n resets the TAP alone, asynchronously. Bound it to half a TCK period.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
# No hold check on the asynchronous TAP reset.
set_false_path -hold -from [get_ports trst_n]
# port_ovc_n comes from the power switch at any time and is synchronized into core_clk.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports port_ovc_n]
# No hold check on the over-current input, which is synchronized.
set_false_path -hold -from [get_ports port_ovc_n]
# phy_rst_n and port_pwr are static levels for the PHY and the power switch, with no clock at
# the board. Bound them to one core period from their registers.
set_max_delay 7.299 -ignore_clock_latency -to [get_ports {phy_rst_n port_pwr}]
# No hold check on the two static outputs.
set_false_path -hold -to [get_ports {phy_rst_n port_pwr}]
