# Instance boxes for the layout picture

# Run with: openroad -no_init -exit flow/layout_boxes.tcl
# Environment: PICTURE_ODB (database), PICTURE_BOXES (text file to write).
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
