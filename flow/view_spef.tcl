# Extraction of the routed chip for the corner SPEF views

read_db $::env(IN_DB)

# Every net, the ports' too, at the typical corner; mk/views.mk scales the other corners
source flow/rc.tcl
extract_signoff
write_spef $::env(SPEF)
