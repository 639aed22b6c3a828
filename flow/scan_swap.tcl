# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the reset synchronizer flops, which stay plain
# The netlist gives each cell the source line that made it, and every module
# has a file of its own, so the flops made in raker_reset_sync.v are these.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set channel [open $netlist r]
set text [read $channel]
close $channel
set plain {}
set pattern {\(\*\s*src\s*=\s*"([^"]*)"\s*\*\)\s*\n\s*(DFFHQN\S+)\s+(\S+)\s*\(}
foreach {match source master cell} [regexp -all -inline $pattern $text] {
  if {![string match "*raker_reset_sync.v:*" $source]} {
    continue
  }
  set name [string map {\[ \\\[ \] \\\]} [string trimleft $cell \\]]
  if {[$block findInst $name] eq "NULL"} {
    error "scan: reset synchronizer flop $name is not in the database"
  }
  dict set plain $name 1
}
if {[dict size $plain] == 0} {
  error "scan: found no reset synchronizer flop in $netlist"
}
puts "scan: [dict size $plain] reset synchronizer flops stay plain"

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en drives nothing"
}

# Swap each flop for the scan flop of the same drive and threshold
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  if {[dict exists $plain $name]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }

  # Keep the name, the nets and the placement
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  # Loop each flop onto itself until the chains are stitched
  # This adds no cell, and the stitcher later moves each SI to its chain.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  odb::dbInst_destroy $inst
  dict incr swapped "$master -> [$scan_master getName]"
}
if {[dict size $swapped] == 0} {
  error "scan: found no flop to swap"
}
dict for {pair count} $swapped {
  puts "scan: $count x $pair"
}
