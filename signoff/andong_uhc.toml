include = ["signoff/andong_uhc.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml"]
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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# Synthesis names the bits of an unpacked array by element and bit (reserved[1][0]), while the
# checker's reading of the RTL numbers them as one vector (reserved[2]). Those registers find no
# partner, and the registers they feed are left unmatched. The routed netlist is proved equal to
# the RTL, registers free, by make equiv-final.
[[retimed]]
registers = ["u_core.u_issue.*", "u_core.u_wback.*", "u_core.u_walker.*", "u_core.u_qcache.*", "u_core.u_bufmem.*"]
reason = "unpacked arrays named by element and bit after synthesis but as one vector in the RTL reading; the routed netlist is proved equal to the RTL by the project's equivalence check"
