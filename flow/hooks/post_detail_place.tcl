# Setup repair after placement

source $::env(KIT_PADDING_TCL)

# Repair setup at every corner, the slow one binding
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Swap the paths below the margin to SLVT
# Repair stops a few picoseconds above zero on the lane stages, and the clock
# tree takes tens of picoseconds from them later. Each gate on a path below
# the margin takes its SLVT flavor, which keeps its footprint. Hold is not
# judged here, because the clocks are still ideal; it is repaired after the
# tree.
source $::env(FLOW_SCRIPTS)/eco_repairs.tcl
vt_swap_setup 4 $::env(PLACE_SETUP_MARGIN) -1e9
log_cmd estimate_parasitics -placement

# Legalize what repair moved or added
log_cmd detailed_placement
log_cmd optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement

# Connect the supplies of repair buffers
# Cells that placement and repair add have no supply connection until the
# grid's connection rules are applied again.
log_cmd global_connect
