# Scan stitching stage

read_db $::env(PLACE_ODB)
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Legalize the lockup latch
source $::env(KIT_PADDING_TCL)
detailed_placement
check_placement -verbose

write_db $::env(SCAN_ODB)
