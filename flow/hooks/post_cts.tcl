# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival, which the SDC can only take
# once the tree exists. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable in the flow
# The functional SDC holds scan_en at 0. Freed here, the shift paths from
# each flop to the next one's scan input get the same hold repair as every
# other path on the tree. Sign-off holds it in each mode.
log_cmd unset_case_analysis [get_ports scan_en]
log_cmd estimate_parasitics -placement

# Buffer the scan enable
# Held constant until now, scan_en still drives every scan flop and clock
# gate from one pin.
repair_design_helper

# Repair setup and hold, then legalize
repair_timing_helper
log_cmd detailed_placement
log_cmd check_placement -verbose
log_cmd estimate_parasitics -placement

# Connect the supplies of the tree and of repair buffers
log_cmd global_connect
