# Setup repair after placement

source $::env(KIT_PADDING_TCL)

# Repair setup at every corner, the slow one binding
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Legalize what repair moved or added
log_cmd detailed_placement
log_cmd optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement

# Connect the supplies of repair buffers
# Cells that placement and repair add have no supply connection until the
# grid's connection rules are applied again.
log_cmd global_connect
