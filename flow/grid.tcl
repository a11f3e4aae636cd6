# Power grid: TopMetal ring fed from the core supply pads, straps, rails and SRAM connections

source flow/open.tcl
source flow/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring lies in the 35 um between core and pads. Its two 10 um lines keep 5 um apart, and
# the TopMetal2 straps stay under 5 um wide, so no TopMetal2 pair needs more than that spacing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them and meet the
# TopMetal1 straps above
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
global_connect

source flow/save.tcl
