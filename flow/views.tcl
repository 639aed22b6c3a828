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

puts "views: netlists and DEF done"
