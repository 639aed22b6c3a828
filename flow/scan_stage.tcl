# Scan flops on the synthesized database

# The swap replaces each flop by a new instance, so it runs before the
# floorplan reads the constraints: exceptions read earlier would keep only the
# destroyed cells and lose their start points.
read_db $::env(SYNTH_ODB)
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb
