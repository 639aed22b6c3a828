# Raker-ICE parasitics for one corner

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)

# Count the nets that need a route and have none
set open 0
set needed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr needed
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
puts "views: $corner: $open of $needed signal nets have no route"

# Extract the routed design
# An unrouted database would give a SPEF of pin capacitances only, so it
# stops here unless placement estimates are asked for, which are for testing.
if {$open == 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $spef
} elseif {[info exists ::env(VIEWS_ESTIMATED)] && $::env(VIEWS_ESTIMATED) eq "1"} {
  puts "views: $corner: WARNING parasitics estimated from placement, not for hand-off"
  foreach liberty $::env(VIEWS_LIBS) {
    read_liberty $liberty
  }
  source $::env(VIEWS_RC_TCL)
  estimate_parasitics -placement -spef_file $spef
} else {
  error "views: $corner: $open nets are unrouted, so no SPEF is written (set VIEWS_ESTIMATED=1 to test with placement estimates)"
}

puts "views: $corner parasitics done"
