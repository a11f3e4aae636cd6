# Planned clock insertion delay until the tree is built
# The port budgets count from the clock at its pad, so ideal clocks would leave the clock pad and
# tree out of every port path. The planned delays (pad and branch, from the plan's budgets) are
# put on the registers' clock pins alone: a latency on the clock itself would move the port's
# reference edge too. On paths inside one clock they cancel. A two-port SRAM is a register of
# both its clocks, so each of its clock pins takes only the clock that reaches it.
foreach {clock latency} {ulpi_clk 0.6 hb_clk 1.1 core_clk 1.0 tck 0.6} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} { lappend pins $pin }
  }
  set_clock_latency $latency $pins
}

# Clock gate lead before the tree
# A gate's enable is checked at its clock pin, which the gate and the buffers below it put ahead
# of its flops. Each gate's clock pin therefore takes the planned insertion delay less its planned
# subtree: the gate itself (0.3 ns) and one buffer level (0.15 ns) for every factor of 8 in the
# sinks that it clocks. A proc keeps the names out of the stage scripts that source this file.
proc set_gate_latencies {} {
  foreach {clock latency} {ulpi_clk 0.6 hb_clk 1.1 core_clk 1.0 tck 0.6} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
      set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      if {$clock ni [lmap reaching [get_property $clock_pin clocks] { get_name $reaching }]} continue
      set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
      set sinks [llength [get_pins -quiet -of_objects $gated_net -filter "direction == input"]]
      set levels [expr {max(1, int(ceil(log(max($sinks, 1)) / log(8))))}]
      set_clock_latency [expr {$latency - 0.3 - $levels * 0.15}] $clock_pin
    }
  }
}
set_gate_latencies
