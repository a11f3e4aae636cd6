# Routed database with the TCK pad's core side cut from its tree, so that tck reaches no register
read_db $::env(IN_DB)
set pad [[ord::get_db_block] findInst u_pad_tck]
[$pad findITerm p2c] disconnect
write_db $::env(OUT_DB)
