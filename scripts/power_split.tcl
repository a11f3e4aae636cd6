# Masters of a routed database, and the nets that a list of clock cells drive, for power_split.py
proc fail {reason} {
  puts "FAIL power-split: $reason"
  exit 1
}

foreach file [list $::env(IN_DB) $::env(CELLS)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {[catch {read_db $::env(IN_DB)} message]} {
  fail "$::env(IN_DB) does not load ($message)"
}
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# Master types, which tell macros and pads, and instances by their names without escapes
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [[$inst getMaster] getType]
  set plain([string map {\\ {}} [$inst getName]]) $inst
}
dict for {name type} $used {
  puts $out "MASTER\t$name\t$type"
}

# Output nets of each clock cell with every pin on them
set file [open $::env(CELLS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  if {![info exists plain($name)]} {
    fail "$name is no instance of the layout"
  }
  set inst $plain($name)
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    puts $out "NET\t[$net getName]\t$name\t[[$iterm getMTerm] getName]"
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      puts $out "LOAD\t[$net getName]\t[string map {\\ {}} [[$load getInst] getName]]\t[[$load getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      puts $out "PORT\t[$net getName]\t[$port getName]"
    }
  }
}
close $out
puts "NETS DONE"
