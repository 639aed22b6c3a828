# Placed database checks

# Run with: openroad -no_init -exit scripts/check_placed.tcl
# Environment: CHECK_ODB, CHECK_SDC (functional constraints), CHECK_LIBS
# (slow-corner Liberty files, space separated).
# Fails on an illegal or overlapping macro, a supply pin on no supply net or an
# illegal placement; scripts/check_placed.sh adds the constraint warnings.

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_placed: pass  $name: $detail"
  } else {
    puts "check_placed: FAIL  $name: $detail"
    incr failures
  }
}

foreach variable {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "check_placed: FAIL  input: $variable is not set"
    exit 1
  }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if {![file exists $path]} {
    puts "check_placed: FAIL  input: no file $path"
    exit 1
  }
}

foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints and unconstrained endpoints
# sta reports an unmatched name or an unconstrained endpoint as a warning and
# goes on, so scripts/check_placed.sh reads those warnings from this output.
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Macros inside the die, on the grid, apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad 0
set grid [expr {round(0.001 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    incr bad
    puts "check_placed:   [$inst getName] is unplaced, off the grid or outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
        [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      incr bad
      puts "check_placed:   [$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {$bad == 0 && [llength $macros] == 12}] "[llength $macros] macros, $bad faults"

# Supply pins on supply nets
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      incr floating
      if {$floating <= 5} {
        puts "check_placed:   [$inst getName]/[$mterm getName] is on no [$mterm getSigType] net"
      }
    }
  }
}
verdict supplies [expr {$floating == 0}] "$floating supply pins on no supply net"

# Legal placement
set placement_ok [expr {[catch {check_placement} message] == 0}]
verdict placement $placement_ok "check_placement"

puts "check_placed: done, $failures failed"
exit [expr {$failures > 0}]
