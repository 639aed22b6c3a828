# ECO 2 routing of the changed nets
#
# Runs on a scratch database read from the DEF, because the stock incremental
# router moves neighbouring nets and the clock trunks, and converting wires
# to special wires on the routed .odb crashed. Every net that the fix does not
# change becomes special here, so both routers take its shapes as fixed, and
# only the changed nets are routed, with M5 as their top layer. Their wires
# are written out as wire opcodes for flow/eco2_splice.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(WIRE_SHAPES_TCL)
source [file join [file dirname [info script]] eco2_shapes.tcl]
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the changed nets
set changed [dict create]
set channel [open $::env(ECO2_NETS) r]
while {[gets $channel name] >= 0} {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "eco2_route: no net $name in the DEF"
  }
  dict set changed $name 1
}
close $channel

# Hold every other net as special wires
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape layer_name is_via x0 y0 x1 y1 via
      if {$is_via} {
        lassign $via via_object x y
        odb::dbSBox_create $swire $via_object $x $y NONE
      } else {
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# Keep the new wires off the markers of earlier attempts
set avoided 0
set channel [open $::env(ECO2_AVOID) r]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  incr avoided
}
close $channel
puts "eco2_route: $avoided obstructions from earlier attempts"

# Route the changed nets up to M5
source $::env(KIT_PADDING_TCL)
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
detailed_route -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt {*}$route_args

# Check the changed nets
set unrouted {}
dict for {name unused} $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco2_route: unrouted nets: $unrouted"
}

# Write the wires as opcodes
set channel [open $::env(ECO2_WIRES) w]
set decoder [odb::new_dbWireDecoder]
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "eco2_route: $name has a non-default rule, which the opcodes do not carry"
  }
  set wire [$net getWire]
  puts $channel [list net $name]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        puts $channel [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        puts $channel [list point $id {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $channel [list point_ext $id {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $channel [list tech_via $id [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        puts $channel [list via $id [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        # The offsets from the last point are the wire's data words from the
        # rectangle's id on, since getRect takes output arguments.
        puts $channel [list rect $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        puts $channel [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "eco2_route: opcode $opcode in $name has no writer"
      }
  }
  puts $channel [list shapes [named_shapes $wire]]
  puts $channel [list end]
}
odb::delete_dbWireDecoder $decoder
close $channel
puts "eco2_route: wires of [dict size $changed] nets written"
