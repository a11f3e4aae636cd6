# Database for the next stage, and a DEF for the open tools
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
