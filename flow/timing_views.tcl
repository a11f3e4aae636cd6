# Slow-corner timing views: standard cells, pads, SRAMs
read_liberty $::env(STD_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) { read_liberty $lib }
