# Layout picture from the DEF, drawn by OpenROAD's viewer
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

# Supply nets and the upper layers would hide the cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} $::env(PICTURE)
