# Database without its macros, far below the planned utilization
read_db $::env(IN_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUT_DB)
