# Clock pre-route stage
#
# One pass a session, since the detailed router keeps the obstructions of
# its first run in a session for every later run there (run 029):
#   PREROUTE_PASS=0  on grt.odb: lift the trunk guides to M6 and M7 and route
#                    every trunk with M2 to M5 open only in pin windows
#   PREROUTE_PASS=n  on pass n-1's database: route again a group of the trunk
#                    nets that still have lower-layer shapes beyond their
#                    pins' reach, each with only its own windows open
# With PREROUTE_ROUTED=1 the signals are routed already: the ECO stage runs
# passes from 1 on each ECO pass's output, for any trunk net that its
# reroute took beyond its pins' reach.
# Each pass writes the count of such nets to PREROUTE_COUNT, so that
# flow/preroute.sh can stop once none is left.

read_db $::env(PREROUTE_IN)
source $::env(KIT_PADDING_TCL)
source $::env(FLOW_SCRIPTS)/clock_preroute.tcl
source $::env(WIRE_SHAPES_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pass $::env(PREROUTE_PASS)
set signals_routed [expr {[info exists ::env(PREROUTE_ROUTED)] && $::env(PREROUTE_ROUTED)}]
set tag [expr {$signals_routed ? "eco_$pass" : $pass}]

# Window margin around each pin, and the pin reach of the clock-layer rule
# A window of 0.33 um keeps two windows of one net that touch inside one
# pin's reach of 1.0 um.
set margin 330
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set route_args [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

set trunks [clock_preroute_trunks {clk reg_clk}]
puts "drt: [llength $trunks] clock trunk nets"

if {$pass == 0} {
  # Lift the trunk guides to M6 and M7 (clock_preroute_lift)
  clock_preroute_lift $trunks
  puts "drt: guides of [llength $trunks] trunk nets moved to M6 and M7"

  # Route the trunks ahead of the signals
  # Each pin keeps a window on M2 to M5. Where pins of different nets stand
  # closer than two margins, as in the clock-gate columns, their windows
  # touch and a net can join its pins through another's window (run 030's
  # classes: all 57 shapes left by run 029); the later passes mend that.
  clock_preroute $trunks [concat [list -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt] $route_args] $margin
} else {
  # Route again the nets that left their pins' reach, a group at a time
  # Nets whose windows lie within 0.1 um of each other go to different
  # passes (run 030's first trial kept them a margin apart, and its pass
  # took 25 of 49 nets). The other nets keep their wires, and an
  # obstruction keeps a clearance from their lower shapes: 0.04 um on M2
  # and M3, more than their spacing, and 0.08 um on M4 and M5, more than the
  # 0.072 um that their spacing tables ask next to wide metal, as an
  # obstruction is (with 0.04 um, a trial pass met 3,709 spacing markers on
  # M4 and M5).
  # Each ring is 0.5 um wide.
  set candidates [clock_preroute_candidates $trunks $signals_routed]
  set strays [clock_preroute_strays $candidates $reach]
  set group [clock_preroute_group $strays $margin 100]
  puts "clock_preroute: pass $pass: [llength $strays] of [llength $candidates] candidate trunk nets beyond their pins' reach,\
    [llength $group] of them routed again now"
  if {[llength $group]} {
    clock_preroute_again $trunks $group \
      [concat [list -output_drc $::env(REPORTS_DIR)/5_route_trunk_${tag}_drc.rpt] $route_args] $margin {M2 40 M3 40 M4 80 M5 80} 500 \
      $signals_routed
  }
}

# Count what is left for the next pass
set all_strays [clock_preroute_strays $trunks $reach]
puts "clock_preroute: after pass $pass, [llength $all_strays] trunk nets have lower-layer shapes beyond their pins' reach"
foreach net [lrange $all_strays 0 19] {
  puts "clock_preroute:   [$net getName]"
}
set left [llength [clock_preroute_strays [clock_preroute_candidates $trunks $signals_routed] $reach]]
puts "clock_preroute: after pass $pass, $left of them candidates for the next pass"
set channel [open $::env(PREROUTE_COUNT) w]
puts $channel $left
close $channel
write_db $::env(PREROUTE_OUT)
