# Instance boxes for the layout picture

# Run with: openroad -no_init -exit flow/layout_boxes.tcl
# Environment: PICTURE_ODB (database), PICTURE_BOXES (text file to write),
# PICTURE_USED (list of used spares, flow/spare_changes.txt by default).
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the used spares
set used [dict create]
set used_file flow/spare_changes.txt
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
  set used_file $::env(PICTURE_USED)
}
set channel [open $used_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^used\s+(\S+)$} $line -> name]} {
    dict set used $name 1
  }
}
close $channel
set channel [open $::env(PICTURE_BOXES) w]

# Write the die, then one line per placed instance
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match TAPCELL* $name]} {
    continue
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  if {[dict exists $used [$inst getName]]} {
    # Draw a used spare as a 3 um square, since the cell itself is under a
    # pixel wide in the picture.
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {int(1.5 * $dbu)}]
    puts $channel "used [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    continue
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
puts "layout_boxes: [dict size $used] used spares drawn apart"
