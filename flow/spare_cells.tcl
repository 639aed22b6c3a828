# Spare cells

# Share the names below with the procedures
# The flow sources its hooks inside a procedure.
global block dbu site_width row_height blocked distance_limit cluster_reserve

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster contents, row by row
# Each row lists cell kind and master. The inputs of the kinds in the high
# list are tied to the cluster's tie-high cell and every other input to its
# tie-low cell, so that neither tie cell drives more than 20 pins.
set spare_rows {
  {flop_0 SDFHx1 inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 tielo TIELOx1}
  {flop_1 SDFHx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 tiehi TIEHIx1}
  {aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 ao22_0 AO22x1}
}
set high_kinds {nand2 nor2 aoi22 oai22 ao22}
set flavor R
set distance_limit 26.0
set cluster_reserve 2.0

# Find the macro band
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  error "spares: no macros found"
}
set macros [lsort -integer -index 0 $macros]
set band_x0 [lindex $macros 0 0]
set band_x1 [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set band_y0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]

# Find the rows inside a box
# The rows stop at the macros' halo, so their extent gives each region
# without the halo.
proc row_extent {x0 y0 x1 y1} {
  set extent {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rx0 [expr {max([$box xMin], $x0)}]
    set ry0 [expr {max([$box yMin], $y0)}]
    set rx1 [expr {min([$box xMax], $x1)}]
    set ry1 [expr {min([$box yMax], $y1)}]
    if {$rx1 <= $rx0 || $ry1 <= $ry0} {
      continue
    }
    if {$extent eq ""} {
      set extent [list $rx0 $ry0 $rx1 $ry1]
    } else {
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($ex0, $rx0)}] [expr {min($ey0, $ry0)}] [expr {max($ex1, $rx1)}] [expr {max($ey1, $ry1)}]]
    }
  }
  return $extent
}

# Lay the grid over each logic region
# A region of height h gets rows at h/4 and 3h/4 (or one row at h/2), and
# enough columns that every point lies within the distance limit of a
# cluster centre, less a reserve for the cluster's own extent and for the
# legalizer's moves.
proc region_grid {name x0 y0 x1 y1 rows columns} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      lappend points [list $name $x $y]
    }
  }
  set reach [expr {(($x1 - $x0) / (2.0 * $columns) + ($y1 - $y0) / (2.0 * $rows)) / $::dbu}]
  puts [format "spares: %s region %.1f x %.1f um, %d x %d clusters, farthest point %.1f um" $name \
    [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}] $columns $rows $reach]
  if {$reach > $::distance_limit - $::cluster_reserve} {
    error "spares: the $name region's farthest point lies [format %.1f $reach] um from its cluster"
  }
  return $points
}
set regions [list south [row_extent [$core xMin] [$core yMin] [$core xMax] $band_y0] 2 0 \
  west [row_extent [$core xMin] $band_y0 $band_x0 [$core yMax]] 2 2 \
  east [row_extent $band_x1 $band_y0 [$core xMax] [$core yMax]] 2 2]

# One cluster in each channel between two macros
for {set index 1} {$index < [llength $macros]} {incr index} {
  set gap [row_extent [lindex $macros [expr {$index - 1}] 2] $band_y0 [lindex $macros $index 0] [$core yMax]]
  if {$gap ne ""} {
    lappend regions channel $gap 1 1
  }
}

# Size the south band's columns to the distance limit
set points {}
foreach {name extent rows columns} $regions {
  if {$extent eq ""} {
    error "spares: no rows in the $name region"
  }
  lassign $extent x0 y0 x1 y1
  if {$columns == 0} {
    set reach [expr {($distance_limit - $cluster_reserve) * $dbu - ($y1 - $y0) / (2.0 * $rows)}]
    set columns [expr {int(ceil(($x1 - $x0) / (2.0 * $reach)))}]
  }
  lappend points {*}[region_grid $name $x0 $y0 $x1 $y1 $rows $columns]
}
puts "spares: [llength $points] clusters"

# Collect the fixed cells that the clusters must avoid
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the row under a point
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Find the first free x at or after x0 in a row for a given width
proc free_x {row x0 width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + (($x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach obstacle $::blocked {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 < [$box yMax] && $oy1 > [$box yMin] && $ox0 < $x + $width && $ox1 > $x} {
        set x [expr {$origin + (($ox1 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# Place the clusters
set padded [dict create]
foreach master $::kit_padded_masters {
  dict set padded $master 1
}
set cluster 0
set created 0
set untouched {}
set planned [dict create]
foreach point $points {
  lassign $point region cx cy
  set prefix [format "spare_%02d" $cluster]
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  set row_count [llength $spare_rows]
  set first_y [expr {$cy - $row_count * $row_height / 2}]
  set cells {}
  for {set line 0} {$line < $row_count} {incr line} {
    set entries [lindex $spare_rows $line]
    set width 0
    set masters {}
    foreach {kind name} $entries {
      set master [$db findMaster ${name}_ASAP7_75t_$flavor]
      if {$master eq "NULL"} {
        error "spares: no master ${name}_ASAP7_75t_$flavor"
      }
      set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
      lappend masters [list $kind $master $pad]
      incr width [expr {[$master getWidth] + 2 * $pad}]
    }

    # Centre the row on the point, or take the next free stretch
    set y [expr {$first_y + $line * $row_height + $row_height / 2}]
    set row [row_at $cx $y]
    if {$row eq "NULL"} {
      error "spares: no row under cluster $cluster at ([expr {$cx / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    set x [free_x $row [expr {$cx - $width / 2}] $width]
    if {$x < 0} {
      error "spares: no room for cluster $cluster row $line in row [$row getName]"
    }
    set row_y [[$row getBBox] yMin]
    foreach entry $masters {
      lassign $entry kind master pad
      incr x $pad
      set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      dict set planned $inst [list $x $row_y]
      lappend ::blocked [list [expr {$x - $pad}] $row_y [expr {$x + [$master getWidth] + $pad}] [expr {$row_y + $row_height}]]
      incr x [expr {[$master getWidth] + $pad}]
      lappend cells $kind $inst
      incr created
    }
  }

  # Tie every input
  [[dict get $cells tielo] findITerm L] connect $low_net
  [[dict get $cells tiehi] findITerm H] connect $high_net
  dict for {kind inst} $cells {
    if {[string match tie* $kind]} {
      continue
    }
    set net [expr {[regsub {_[0-9]+$} $kind {}] in $high_kinds ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT")} {
        $iterm connect $net
      }
    }

    if {![string match flop* $kind]} {
      lappend untouched $inst
    }
  }
  lappend untouched [dict get $cells tielo] [dict get $cells tiehi]
  puts [format "spares: %s %s at (%.2f, %.2f) um" $prefix $region [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  incr cluster
}
puts "spares: $created cells in $cluster clusters"

# Legalize and fix the spares
# Sites where a cell's pins would meet the grid's vias are known only to the
# legalizer, so it sets the spares down, with the rest of the placement,
# before they are fixed.
detailed_placement
set farthest 0
dict for {inst location} $planned {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]))}]
  $inst setPlacementStatus FIRM
}
puts [format "spares: legalized within %.2f um of their planned sites" [expr {$farthest / double($dbu)}]]

# Connect the spares' supplies
# Global connection skips don't-touch cells, so it comes first.
global_connect

# Keep repair off the gates and tie cells
# A don't-touch flop stops the clock tree builder (ODB-0370), so the flops
# are only fixed. Their clock pins are tied, so no tree reaches them.
foreach inst $untouched {
  $inst setDoNotTouch 1
}
