# Scan stitching stage

read_db $::env(PLACE_ODB)
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Buffer every port that still meets logic directly
# Stitching joins scan_in and scan_out to the chains after the flow buffered
# its ports, so those ports get a buffer beside their pin here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  regsub -all {[\[\]]} $name "_" base
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_${base}"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_${base}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr buffered
}
puts "scan: $buffered ports buffered"

# Legalize the lockup latch and the port buffers
source $::env(KIT_PADDING_TCL)
detailed_placement
check_placement -verbose

write_db $::env(SCAN_ODB)
