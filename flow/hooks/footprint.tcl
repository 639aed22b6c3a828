# Floorplan and pins

source $::env(FLOW_SCRIPTS)/floorplan.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
