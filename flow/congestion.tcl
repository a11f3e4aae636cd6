# Global routing of the placed design, for its congestion alone

source flow/open.tcl

# Metal2 and Metal3 carry most pin access, so they keep more of their tracks in reserve
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT).drc.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
write_guides $::env(REPORT).guides
