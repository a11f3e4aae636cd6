# Queries shared by scan replacement and stitching

# Functional clocks by pad; the TAP's own clock stays out of the chains
set ::scan_clock_ports {core_clk ulpi_clk hb_clk tck}
array unset ::scan_roots

proc scan_clean {name} {
  string map {\\ {}} $name
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Pad cell of a top port (not its bond pad)
proc scan_pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no top port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "scan: port $port has no pad cell"
}

proc scan_pad_net {block port pin} {
  set net [scan_pin_net [scan_pad_of_port $block $port] $pin]
  if {$net eq "NULL"} {
    error "scan: pin $pin of the $port pad is not connected"
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net ahead of any buffers that synthesis or repair put on it
proc scan_source_net {net} {
  set driver [scan_driver $net]
  while {$driver ne "NULL" && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [scan_pin_net [$driver getInst] A]
    set driver [scan_driver $net]
  }
  return $net
}

# Clock ports that reach a net, traced back through buffers, inverters,
# muxes and clock gates; registers and latches end the trace.
proc scan_clock_roots {net} {
  if {[info exists ::scan_roots($net)]} {
    return $::scan_roots($net)
  }
  set ::scan_roots($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::scan_clock_ports [$bterm getName]] >= 0} {
      lappend roots [$bterm getName]
    }
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]]} {
      set pad_net [scan_pin_net $inst pad]
      if {$pad_net ne "NULL"} {
        foreach bterm [$pad_net getBTerms] {
          if {[lsearch -exact $::scan_clock_ports [$bterm getName]] >= 0} {
            lappend roots [$bterm getName]
          }
        }
      }
    } elseif {[string match *lgcp* [$master getName]]} {
      set roots [concat $roots [scan_clock_roots [scan_pin_net $inst CLK]]]
    } elseif {[$master getType] ne "BLOCK" && [$master findMTerm CLK] eq "NULL"
              && [$master findMTerm GATE] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set roots [concat $roots [scan_clock_roots [$iterm getNet]]]
        }
      }
    }
  }
  set ::scan_roots($net) [lsort -unique $roots]
  return $::scan_roots($net)
}

# Clock domain of a register, named by its clock port
proc scan_domain {inst} {
  foreach pin {CLK GATE_N GATE} {
    set net [scan_pin_net $inst $pin]
    if {$net ne "NULL"} {
      break
    }
  }
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock net"
  }
  set roots [scan_clock_roots $net]
  if {[llength $roots] != 1} {
    error "scan: [$inst getName] is clocked by '$roots', not by exactly one clock pad"
  }
  return [lindex $roots 0]
}

proc scan_is_register {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]}
}

# A register whose D cone reaches another clock domain, an input pad or
# nothing, or whose D is tied, counts as a synchronizer's first stage.
proc scan_first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set pending [list [scan_pin_net $inst D]]
  set seen [dict create]
  set direct 1
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [scan_driver $net] eq "NULL"} {
      return 1
    }
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set source [[scan_driver $net] getInst]
    set master [$source getMaster]
    if {[string match PAD* [$master getType]] || ($direct && [string match *tie* [$master getName]])} {
      return 1
    }

    # Repair buffers a tie that drives many registers, so a tie is
    # still direct behind buffers and inverters alone.
    if {![regexp {_(buf|inv)_} [$master getName]]} {
      set direct 0
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
      if {![string match *lgcp* [$master getName]] && [scan_domain $source] ne $domain} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}
