# Raker-ICE timing model for one corner

# Read one corner only
# With both corners loaded the model of the fast corner would take the slow
# clock-to-output delays and hide hold at the top level.
set corner $::env(VIEWS_CORNER)
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)

# Read the parasitics before the constraints
# The SDC picks its reference registers from the clock arrivals, which depend
# on the wire loads of the tree.
read_spef $::env(VIEWS_SPEF)

# Read the constraints with the tree built
# The SDC propagates the clocks and measures their mean arrival only once
# ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Report the slack
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name raker_ice_$corner -cell_name raker_ice $::env(VIEWS_LIB)

puts "views: $corner timing model done"
