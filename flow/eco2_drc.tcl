# ECO 2 routing check of the changed nets
#
# The scratch router takes the held nets as special wires, and it does not
# check corner spacing against them, so a new wire can end a few nanometres
# too close to a held corner. The router's own check runs here on the
# spliced database, where every net is a regular net again. Each marker that
# names a changed net is added to the avoid list, which the next route
# attempt turns into obstructions. Markers between held nets alone are
# counted and not judged: release 3.1 has the same 50 in this area, which the
# sign-off routing check does not report.

source $::env(WIRE_SHAPES_TCL)
read_db $::env(ECO2_INPUT)
set block [ord::get_db_block]
set margin 40

# Read the changed nets
set changed [dict create]
set channel [open $::env(ECO2_NETS) r]
while {[gets $channel name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $channel

# Check the area of the changed wires
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
dict for {name unused} $changed {
  foreach shape [wire_shapes [[$block findNet $name] getWire]] {
    lassign $shape layer is_via left bottom right top
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $bottom)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
  }
}
set halo 2000
drt::check_drc -output_file $::env(ECO2_DRC_REPORT) \
  -box [list [expr {int($x1) - $halo}] [expr {int($y1) - $halo}] [expr {int($x2) + $halo}] [expr {int($y2) + $halo}]]

# Sort the markers
set channel [open $::env(ECO2_DRC_REPORT) r]
set text [read $channel]
close $channel
set own 0
set others 0
set avoid [open $::env(ECO2_AVOID) a]
set dbu [$block getDbUnitsPerMicron]
foreach {match type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set names {}
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> net_name]} {
      lappend names [string map {\\ {}} $net_name]
    }
  }
  set mine 0
  foreach net_name $names {
    if {[dict exists $changed $net_name] || [dict exists $changed [string map {[ \\[ ] \\]} $net_name]]} {
      set mine 1
    }
  }
  if {$mine} {
    puts "eco2_drc: $type on $layer at ($bx1, $by1) between $names"
    incr own
    puts $avoid [list $layer [expr {round($bx1 * $dbu) - $margin}] [expr {round($by1 * $dbu) - $margin}] \
      [expr {round($bx2 * $dbu) + $margin}] [expr {round($by2 * $dbu) + $margin}]]
  } else {
    incr others
  }
}
close $avoid
set markers [regexp -all {violation type:} $text]
if {$markers != $own + $others} {
  error "eco2_drc: read $markers markers but sorted [expr {$own + $others}]"
}
puts "eco2_drc: $own markers on changed nets, $others on held nets only"
if {$own > 0} {
  exit 1
}
