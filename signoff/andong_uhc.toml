include = ["signoff/andong_uhc.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml", "signoff/frozen.toml"]
design = "design.json"

# Every tool's time-out times four: the gate simulation of the root port's 20 ms resume on the
# routed netlist (about 105,000 cells) runs four to six times slower than on the synthesis
# netlist, where it takes five to six minutes, and found no verdict in the 20-minute default
patience = 4

# The kit's views with the pad cells and the flow platform's bond pad, which the layout uses
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/flow/db/1_synth.v"
def = "$build/flow/final/andong_uhc.def"
gds = "$build/flow/final/andong_uhc.gds"

# The kit's own Liberty of this macro: the flow platform's copy gives A_DOUT a capacitance limit
# a thousand times too small
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
# Simulation models of our own: the kit's functional core, with read data that the testbench can fault
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_port.sv", "tb/sram_1p_256x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_port.sv", "tb/sram_1p_256x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_fault_port.sv", "tb/sram_2p_256x32_model.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Board loads above the output pads' Liberty limits, inside their tables
[[timing.macro_pin]]
name = ["u_pad_ulpi_data_*/pad", "u_pad_ulpi_stp/pad", "u_pad_hb_data_*/pad", "u_pad_hb_ready/pad", "u_pad_hb_irq_n/pad", "u_pad_phy_rst_n/pad", "u_pad_port_pwr/pad", "u_pad_tdo/pad"]
reason = "planned board loads of 5 pF (ULPI) and 9.6 pF (all other outputs) exceed the pads' Liberty capacitance limit but lie inside their delay tables"

# The ULPI port flops hang on a short branch of their own from the ulpi_clk pad, about 0.6 ns
# ahead of the ulpi_clk tree, because the ULPI pins are timed against the clock at its pad and the
# output budget leaves about 0.3 ns for the clock (ULPI output path in the plan)
[[timing.offset]]
name = ["u_core.u_link.data_q*", "u_core.u_link.dir_q*", "u_core.u_link.nxt_q*", "u_core.u_link.out_end*", "u_core.u_link.queue_count*", "u_core.u_link.queue_head*", "u_core.u_link.queue_tail*", "u_core.u_link.read_turn*", "u_core.u_link.send_done*", "u_core.u_link.send_underrun*", "u_core.u_link.sending*", "u_core.u_link.started*", "u_core.u_link.ulpi_data_oe*", "u_core.u_link.ulpi_data_out*", "u_core.u_link.ulpi_stp*"]
reason = "ULPI port flops clocked from the ulpi_clk pad by their own branch for pin timing against the PHY"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "lockup latches where a scan chain crosses between clock domains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan-out multiplexers are added after synthesis by the layout flow"

# Board loads: 5 pF on the ULPI outputs (a PHY pin and a short trace), and elsewhere 9.6 pF, which
# with the pad pin's own capacitance stays inside the 10 pF end of the pads' tables
[[timing.port]]
name = ["ulpi_data", "ulpi_stp"]
load_ff = 5000

[[timing.port]]
name = ["hb_data", "hb_ready", "hb_irq_n", "phy_rst_n", "port_pwr", "tdo"]
load_ff = 9600

# Shift and capture keep the functional port budgets on the host bus and ULPI pins
[[timing.port]]
name = ["ulpi_data", "ulpi_dir", "ulpi_nxt", "ulpi_stp"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["hb_addr", "hb_cs_n", "hb_we_n", "hb_be_n", "hb_data", "hb_ready", "hb_irq_n"]
modes = ["shift", "capture"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]

# Capture times scan_en from its pad: the tester changes it 5 to 20 ns after a rising edge of the
# in-phase test clocks (tester table of the integration notes)
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [5.0, 20.0]

# Release 1.1's two faults, each put back in a copy of the project: the chip bench must fail on
# them from the pins (the write-back unit's dropped read answer stalls wback_race, and the packet
# DMA's window pop sends stale OUT bytes in traffic)
[[fault]]
patch = "tests/faults/wback_read_wait.patch"
fails = "bench:run/test=wback_race"

[[fault]]
patch = "tests/faults/pdma_window_pop.patch"
fails = "bench:run/test=traffic"
