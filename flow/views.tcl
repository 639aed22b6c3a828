# Raker-ICE physical views

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_DIR)
puts "views: [$block getName], [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Find the cells with supply pins only
# Taps, fillers and decaps have no logic, so the logical netlist leaves them
# out. The netlist with supplies keeps them for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "views: [llength $physical_only] masters without signal pins"

# Write the netlists
write_verilog -remove_cells $physical_only $out/raker_ice.v
write_verilog -include_pwr_gnd $out/raker_ice_pwr.v

# Write the placed and routed design
write_def $out/raker_ice.def

# Read the used spares
set used [dict create]
set channel [open $::env(VIEWS_SPARE_CHANGES) r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(used|retired)\s+(\S+)$} $line -> kind name]} {
    error "views: cannot read spare list line $line"
  }
  if {$kind eq "used"} {
    dict set used $name 1
  }
}
close $channel

# Write the spare cell list
# A metal-only fix picks its spares from this list by cluster and location.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    set box [$inst getBBox]
    lappend spares [list [$inst getName] [[$inst getMaster] getName] $cluster \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
  }
}
set list_file [open $out/raker_ice_spares.csv w]
puts $list_file "# Raker-ICE spare cells, written by make views from [file tail $::env(VIEWS_ODB)]"
puts $list_file "# Location is the cell's lower-left corner in um. Every input of an unused spare is tied within its cluster."
puts $list_file "name,cell,cluster,x_um,y_um,orientation,used"
set used_count 0
foreach spare [lsort -index 0 $spares] {
  lassign $spare name master cluster x y orient
  set is_used [dict exists $used $name]
  incr used_count $is_used
  puts $list_file [format "%s,%s,%s,%.3f,%.3f,%s,%s" $name $master $cluster $x $y $orient [expr {$is_used ? "yes" : "no"}]]
}
close $list_file
if {$used_count != [dict size $used]} {
  error "views: [dict size $used] used spares listed, $used_count found"
}
puts "views: spare list of [llength $spares] cells, $used_count used"

puts "views: netlists and DEF done"
