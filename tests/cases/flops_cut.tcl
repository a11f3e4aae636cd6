# Routed database with every flip-flop cut from the hb_clk tree, its lockup latches left on it
read_db $::env(IN_DB)
set block [ord::get_db_block]

set nets [list [[[$block findInst u_pad_hb_clk] findITerm p2c] getNet]]
set cut 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      $iterm disconnect
      incr cut
    } elseif {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
if {!$cut} {
  error "no flip-flop clock pin found below u_pad_hb_clk"
}
puts "flops_cut: $cut clock pins cut"
write_db $::env(OUT_DB)
