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
