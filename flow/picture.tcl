# Layout picture from the DEF, drawn by OpenROAD's viewer
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
