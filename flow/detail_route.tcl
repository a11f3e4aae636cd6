# Detailed routing on the global routes

set ::clock_tree_built 1
source flow/scenes.tcl

# Metal1 carries the rails and the cells' pins, so routes start on Metal2, as in global routing,
# and reach Metal1 only to enter pins. Nothing is routed above Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -global_routing
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(REPORTS)/detail_route_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS)/detail_route_antennas.rpt
source flow/save.tcl
