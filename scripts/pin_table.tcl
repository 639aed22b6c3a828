# Raker-ICE pin table

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "pin_table: $message"
  puts "pin_table: FAIL"
  exit 1
}

set odb_file [setting PIN_ODB build/flow/final.odb]
set order_file [setting PIN_ORDER flow/pin_order.cfg]
set table_file [setting PIN_TABLE ""]
set doc_file [setting PIN_DOC ""]
foreach path [list $odb_file $order_file] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
if {$table_file eq "" && $doc_file eq ""} {
  give_up "set PIN_TABLE, PIN_DOC or both"
}

# Name the interface of each port
set interfaces {
  {^sense_}    "Sense ingress"
  {^req_}      "Request ingress"
  {^(clk|rst_n)$} "Core clock and reset"
  {^llr_}      "LLR egress"
  {^fill_req_} "Fill request"
  {^fill_}     "Plane fill"
  {^reg_}      "Register port"
  {^scan_}     "Scan"
}
proc interface_of {name} {
  foreach {pattern label} $::interfaces {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  give_up "port $name belongs to no interface"
}

proc expand_pins {word} {
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $word]
}

# Read the pin order
# Each line is an edge, a span of one or two words and the pins in order.
set groups {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(north|south|east|west)\s+(\S+(?:\s+[0-9]+|\s+east|\s+west|\s+half)?)\s+(\S.*)$} $line -> edge span words]} {
    give_up "cannot read '$line' in $order_file"
  }
  set names {}
  foreach word $words {
    lappend names {*}[expand_pins $word]
  }
  lappend groups [list $edge $span $names]
}
close $channel
puts "pin_table: [llength $groups] groups in $order_file"

# Find each pin in the database
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc place_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    give_up "$name is not a port of [$::block getName]"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    give_up "$name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$::die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$::die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$::die xMax]} {
    set edge east
  } else {
    give_up "$name does not touch the die edge"
  }
  set offset [expr {$edge in {north south} ? $x - [$::die xMin] : $y - [$::die yMin]}]
  return [list $edge [[$box getTechLayer] getName] [expr {$offset / $::dbu}]]
}

# Join consecutive bits into ranges
proc close_run {run} {
  if {![llength $run]} {
    return {}
  }
  lassign $run base first last
  return [list [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]]
}
proc compress {names} {
  set words {}
  set run {}
  foreach name $names {
    set bit ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> base bit
    if {$bit ne "" && [llength $run]} {
      lassign $run run_base first last step
      set next [expr {$bit - $last}]
      if {$run_base eq $base && abs($next) == 1 && ($step == 0 || $step == $next)} {
        set run [list $base $first $bit $next]
        continue
      }
    }
    lappend words {*}[close_run $run]
    set run {}
    if {$bit ne ""} {
      set run [list $base $bit $bit 0]
    } else {
      lappend words $name
    }
  }
  lappend words {*}[close_run $run]
  return [join $words " "]
}

# Build the rows
# One row for each interface within each line of the pin order, in the
# database's order along the edge, which must be the listed order.
set rows {}
set placed 0
foreach group $groups {
  lassign $group edge span names
  set places {}
  foreach name $names {
    lassign [place_of $name] pin_edge layer offset
    if {$pin_edge ne $edge} {
      give_up "$name is on the $pin_edge edge, listed for $edge"
    }
    lappend places [list $name $layer $offset]
  }
  set sorted [lsort -real -index 2 $places]
  if {[lmap place $sorted {lindex $place 0}] ne $names} {
    give_up "the pins of '$edge $span' are not in the listed order in the database"
  }
  set parts {}
  foreach place $sorted {
    dict lappend parts [interface_of [lindex $place 0]] $place
  }
  dict for {interface members} $parts {
    set layers [lsort -unique [lmap place $members {lindex $place 1}]]
    set low [lindex $members 0 2]
    set high [lindex $members end 2]
    lappend rows [list $interface $edge $span [join $layers ", "] $low $high [llength $members] \
      [compress [lmap place $members {lindex $place 0}]]]
    incr placed [llength $members]
  }
}

# Every signal port must be listed
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  give_up "the pin order lists $placed pins, the database has $signal_ports signal ports"
}

# Order the rows by interface
set ordered {}
foreach {pattern label} $interfaces {
  foreach row $rows {
    if {[lindex $row 0] eq $label} {
      lappend ordered $row
    }
  }
}

# Write the table
set text {}
lappend text ".. list-table::" "   :header-rows: 1" "   :widths: 16 8 12 6 16 6 36" ""
lappend text "   * - Interface" "     - Edge" "     - Span" "     - Layer" "     - Offset (um)" "     - Pins" "     - Order"
foreach row $ordered {
  lassign $row interface edge span layers low high count order
  set direction [expr {$edge eq "west" ? "south to north" : "west to east"}]
  lappend text "   * - $interface" "     - $edge" "     - $span" "     - $layers" \
    [format "     - %.3f to %.3f" $low $high] "     - $count" "     - ``$order`` ($direction)"
}
set text [join $text \n]
puts "pin_table: [llength $ordered] rows, $placed pins"

if {$table_file ne ""} {
  set channel [open $table_file w]
  puts $channel $text
  close $channel
  puts "pin_table: wrote $table_file"
}

# Replace the table between its markers in the document
if {$doc_file ne ""} {
  set begin ".. pin table begin"
  set end ".. pin table end"
  set channel [open $doc_file]
  set doc [read $channel]
  close $channel
  set first [string first $begin $doc]
  set last [string first $end $doc]
  if {$first < 0 || $last < $first} {
    give_up "$doc_file has no '$begin' and '$end' markers"
  }
  set head [string range $doc 0 [expr {[string first \n $doc $first]}]]
  set tail [string range $doc $last end]
  set channel [open $doc_file w]
  puts -nonewline $channel "$head\n$text\n\n$tail"
  close $channel
  puts "pin_table: updated $doc_file"
}
puts "pin_table: PASS"
