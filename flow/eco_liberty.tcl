# Sequential Liberty as sign-off reads it

# The clock gates' CLK to GCLK timing arcs carry the condition
# "(ENA) + (!ENA * SE)".
# With scan_en held at 1, OpenSTA passes no clock edge through such an arc,
# so in shift mode every register behind a gate is unclocked and its hold is
# never repaired: in a trial on the run-016 database the shift pass left the
# read_hold_q to reg_rdata paths at -32.3 ps and the scan_in paths into the
# gated parameter words at -59.9 ps, while it reported every path at +10.8
# ps or more. Sign-off reads the Liberty without the condition, and so do the
# ECO and its timing report, from run-time copies of the sequential libraries.
proc liberty_without_gate_condition {files copy_dir} {
  file mkdir $copy_dir
  set gate_condition {(timing_type : combinational_(?:rise|fall);)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set result {}
  foreach liberty $files {
    if {![string match *_SEQ_* [file tail $liberty]]} {
      lappend result $liberty
      continue
    }
    if {[file extension $liberty] eq ".gz"} {
      set text [exec gzip -dc $liberty]
      set name [file rootname [file tail $liberty]]
    } else {
      set channel [open $liberty]
      set text [read $channel]
      close $channel
      set name [file tail $liberty]
    }
    set removed [regsub -all $gate_condition $text "\\1\n" text]
    if {$removed == 0} {
      error "no clock gate condition found in $liberty"
    }
    set copy $copy_dir/$name
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "liberty: $name: $removed clock gate conditions removed"
    lappend result $copy
  }
  return $result
}
