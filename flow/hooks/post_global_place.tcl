# Spare cells after global placement

source $::env(KIT_PADDING_TCL)
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
