# Record script of run 046, run by hand; not part of the flow.
# Worst setup and hold slack of the read paths, which start at each of the
# twelve macros' clock and leave by its data outputs, at one corner, from the same
# libraries, database and SPEF as the sign-off command's timing run of that
# corner (read from its sta.tcl; SIGNOFF_TIMING_DIR names the folder).
namespace eval ::so {}
set channel [open $::env(SIGNOFF_TIMING_DIR)/sta.tcl r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set ::so::(libs|spef|odb|sdc) } $line]} { eval $line }
}
close $channel
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::so::sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]
proc worst_from {cell kind} {
  set paths [find_timing_paths -from $cell -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  set path [lindex $paths 0]
  return [format "%.1f to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set corner [file tail $::env(SIGNOFF_TIMING_DIR)]
set count 0
foreach p {0 1 2} {
  foreach e {0 1 2 3} {
    set cell [get_cells "u_cache.g_plane\[$p\].g_entry\[$e\].u_sram.u_macro"]
    puts "macro_read $corner p${p}e${e}, setup [worst_from $cell max], hold [worst_from $cell min]"
    incr count
  }
}
puts "macro_read $corner: $count macros"
