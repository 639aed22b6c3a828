# ECO 2 wires spliced into the connected database

source $::env(WIRE_SHAPES_TCL)
source [file join [file dirname [info script]] eco2_shapes.tcl]
read_db $::env(ECO2_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Encode each routed net again
# The scratch database numbers its junctions as this one does only by
# chance, so every junction id is mapped to the id that the encoder returns.
set encoder [odb::new_dbWireEncoder]
set channel [open $::env(ECO2_WIRES) r]
set nets 0
set mismatched {}
while {[gets $channel line] >= 0} {
  set fields [lrange $line 1 end]
  switch -- [lindex $line 0] {
    net {
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL"} {
        error "eco2_splice: no net [lindex $fields 0]"
      }
      if {[$net getWire] ne "NULL"} {
        error "eco2_splice: [$net getName] still has a wire"
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      set junctions [dict create]
    }
    path {
      lassign $fields layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $fields old_id layer type
      $encoder newPath [dict get $junctions $old_id] $type
    }
    point {
      lassign $fields old_id x y
      dict set junctions $old_id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $fields old_id x y extension
      dict set junctions $old_id [$encoder addPoint $x $y $extension]
    }
    tech_via {
      lassign $fields old_id via_name
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        error "eco2_splice: no technology via $via_name"
      }
      dict set junctions $old_id [$encoder addTechVia $via]
    }
    via {
      lassign $fields old_id via_name
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        error "eco2_splice: no block via $via_name"
      }
      dict set junctions $old_id [$encoder addVia $via]
    }
    rect {
      lassign $fields old_id x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
    }
    iterm {
      lassign $fields inst_name pin
      $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $fields 0]]
    }
    shapes {
      set expected [lindex $fields 0]
    }
    end {
      $encoder end
      if {[named_shapes $wire] ne $expected} {
        lappend mismatched [$net getName]
      }
      incr nets
    }
    default {
      error "eco2_splice: cannot read wire line $line"
    }
  }
}
close $channel
odb::delete_dbWireEncoder $encoder
if {[llength $mismatched]} {
  error "eco2_splice: wires differ from the scratch routing on $mismatched"
}
puts "eco2_splice: wires of $nets nets spliced, every shape as routed"

# Check that every net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco2_splice: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco2_splice: $unrouted nets are not routed"
}

write_db $::env(ECO2_OUTPUT)
