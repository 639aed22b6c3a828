# Timing repair after the clock tree

source $::env(KIT_PADDING_TCL)

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival, which the SDC can only take
# once the tree exists. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
log_cmd estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
log_cmd detailed_placement
log_cmd check_placement -verbose
log_cmd estimate_parasitics -placement
