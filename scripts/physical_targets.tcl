# SLVT share, utilization and spare cells

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
set odb_file [setting PHYSICAL_ODB build/flow/route.odb]
set slvt_limit [setting PHYSICAL_SLVT_LIMIT 25]
set spare_file [setting PHYSICAL_SPARE_CHANGES [file normalize [file join [file dirname [info script]] .. flow spare_changes.txt]]]
if {![file readable $odb_file]} {
  puts "physical_targets: cannot read $odb_file"
  puts "physical_targets: FAIL"
  exit 1
}

puts "physical_targets: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "physical_targets: pass  $name: $detail"
  } else {
    puts "physical_targets: FAIL  $name: $detail"
    incr ::failures
  }
}

# Find the spare cells
set spare_prefix physical_targets
source [file join [file dirname [info script]] spare_checks.tcl]
spare_load $block $spare_file

# Sort the instances
# Fill, decap, tap and end cells carry no logic, so the share leaves them
# out. Spares are counted apart from the design logic but take their area.
set logic 0
set spares 0
set spare_area 0.0
set physical 0
set slvt_logic 0
set slvt_physical 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set slvt [string match *_SL [$master getName]]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    incr logic
    set macro_area [expr {$macro_area + $area}]
  } elseif {[spare_is [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    set cell_area [expr {$cell_area + $area}]
  } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr physical
    incr slvt_physical $slvt
    if {$type eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  } else {
    incr logic
    incr slvt_logic $slvt
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "physical_targets: $logic logic instances ($macros macros), $spares spare cells, $physical fill, decap, tap and end cells"
if {$logic == 0} {
  puts "physical_targets: no instances to count"
  puts "physical_targets: FAIL"
  exit 1
}

# Core and row area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
if {$core_area <= 0 || $row_area <= 0} {
  puts "physical_targets: the database has no core or no rows"
  puts "physical_targets: FAIL"
  exit 1
}

# Report
set share [expr {100.0 * $slvt_logic / $logic}]
set share_all [expr {100.0 * ($slvt_logic + $slvt_physical) / ($logic + $physical)}]
puts [format "physical_targets: slvt_share: %.2f%% (%d of %d instances), limit %s%%" $share $slvt_logic $logic $slvt_limit]
puts [format "physical_targets: slvt_share_with_physical: %.2f%% (%d of %d instances)" \
  $share_all [expr {$slvt_logic + $slvt_physical}] [expr {$logic + $physical}]]
puts [format "physical_targets: core_area: %.1f um2, standard cells %.1f um2 (spares %.1f um2), macros %.1f um2, fill and decap %.1f um2 left out" \
  [expr {$core_area / $um2}] [expr {$cell_area / $um2}] [expr {$spare_area / $um2}] [expr {$macro_area / $um2}] [expr {$fill_area / $um2}]]
puts [format "physical_targets: core_utilization: %.1f%% (standard cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "physical_targets: row_utilization: %.1f%% (standard cells over %.1f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] [expr {$row_area / $um2}]]

if {$share > $slvt_limit} {
  puts "physical_targets: SLVT share over the limit"
  incr failures
}

# Spare cells
spare_checks $block

# Find cells that drive nothing
# Tie cells, spares and cells that a metal fix bypassed are left out.
set loadless {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [spare_is_physical $master] || [spare_is_tie $master] || [spare_is $name] || [spare_is_retired $name]} {
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[spare_is_output $iterm]} {
      incr outputs
      incr loads [spare_loads [$iterm getNet] $inst]
    }
  }
  if {$outputs > 0 && $loads == 0} {
    lappend loadless "$name ([$master getName])"
  }
}
verdict loadless_cells [expr {[llength $loadless] == 0}] "[llength $loadless] cells with no load on any output"
spare_notes $loadless 20

if {$failures > 0} {
  puts "physical_targets: FAIL"
  exit 1
}
puts "physical_targets: PASS"
