# Extraction of the routed chip for the corner SPEF views

read_db $::env(IN_DB)

# The platform's RC settings, which every stage of the flow reads, leave each via in the
# database at a tenth of the kit's resistance (2 ohms for 20 on Via1 to Via4). The cut layers
# take the technology LEF's values again before extraction, as in sign-off.
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts {}
foreach line [split [read $lef] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $lef
if {![dict size $cuts]} {
  error "no cut layer resistance in $::env(TECH_LEF)"
}
dict for {name ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $name]
  puts "cut layer $name: [$tech_layer getResistance] ohms in the database, $ohms in the LEF"
  $tech_layer setResistance $ohms
}

# The rule file holds a single process corner, model 0
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
