# Raker-ICE floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr {$core_x1 - $core_x0}]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Find the SRAMs by master
set sram_master $::env(SRAM_MASTER)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 12} {
  error "floorplan: found [llength $srams] $sram_master instances, expected 12"
}

# Order them plane-major, entry-minor
# Each instance path names its plane and its entry, for example
# u_cache.g_plane[1].g_entry[2].u_sram.u_macro.
set keyed {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {plane[^0-9]*([0-9]+)} $name -> plane] || ![regexp {entry[^0-9]*([0-9]+)} $name -> entry]} {
    error "floorplan: no plane and entry index in $name"
  }
  lappend keyed [list $plane $entry $inst]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# Size the band
# Six pairs [MY][channel][R0] abut back to back, so that every pin edge faces
# a channel and no row is left between two macro backs.
set master [[lindex $srams 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [expr {round(8.0 * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set band_width [expr {6 * $pair_width}]
if {$band_width > $core_width} {
  error "floorplan: the macro band ([expr {$band_width / double($dbu)}] um) is wider than the core"
}

# Centre the band on the site grid, flush with the north core edge
set band_x0 [expr {$core_x0 + (($core_width - $band_width) / 2 / $site_width) * $site_width}]
set band_y0 [expr {$core_y1 - $macro_height}]

# Place the macros west to east
puts "floorplan: macro band [format %.3f [expr {$band_x0 / double($dbu)}]] to [format %.3f [expr {($band_x0 + $band_width) / double($dbu)}]] um, bottom at [format %.3f [expr {$band_y0 / double($dbu)}]] um"
set column 0
foreach entry $keyed {
  lassign $entry plane index inst
  set pair [expr {$column / 2}]
  if {$column % 2 == 0} {
    set orient MY
    set x [expr {$band_x0 + $pair * $pair_width}]
  } else {
    set orient R0
    set x [expr {$band_x0 + $pair * $pair_width + $macro_width + $channel}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$x / double($dbu)}] [expr {$band_y0 / double($dbu)}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan:   plane %d entry %d  %-3s at (%.3f, %.3f) um  %s" $plane $index $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
  incr column
}

# Save the band for the pin placement
set ::band_x0 $band_x0
set ::band_x1 [expr {$band_x0 + $band_width}]
set ::band_y0 $band_y0
set ::pair_width $pair_width
