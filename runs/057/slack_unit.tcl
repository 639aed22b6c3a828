# Unit of find_timing_paths -slack_max, on the placed database before the tree
#   openroad -no_init -threads 2 -exit runs/057/slack_unit.tcl
# Ideal clocks and no parasitics; only the unit is in question.
set kit build/kit/asap7
foreach threshold {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_FF_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_db build/flow/floorplan.odb
read_sdc flow/constraints/raker_ice_func.sdc
foreach v {-8.2 -8 10 12 1e-9} {
  set s {}
  foreach pe [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $v] {
    lappend s [expr {[$pe slack] * 1e12}]
  }
  set s [lsort -real $s]
  puts "unit test: slack_max $v -> [llength $s], slacks [lindex $s 0] .. [lindex $s end] ps"
}
