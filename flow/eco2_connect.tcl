# ECO 2 connections

source $::env(WIRE_SHAPES_TCL)
read_db $::env(ECO2_INPUT)
set block [ord::get_db_block]
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8 V9}

# Read the spare table
set rows {}
set channel [open $::env(ECO2_TABLE) r]
set header ""
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    if {$header ne {instance cell cluster pin leaves joins branch}} {
      error "eco2_connect: unexpected table header $line"
    }
    continue
  }
  if {[llength $fields] != 7} {
    error "eco2_connect: cannot read table line $line"
  }
  lappend rows $fields
}
close $channel
puts "eco2_connect: [llength $rows] pins in the spare table"

# Read the list of used spares
set used [dict create]
set channel [open $::env(ECO2_USED) r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(used|retired)\s+(\S+)$} $line -> kind name]} {
    error "eco2_connect: cannot read used list line $line"
  }
  if {$kind eq "used"} {
    dict set used $name 0
  }
}
close $channel

# Check every row against the database before changing anything
set changed [dict create]
set created {}
set touched_insts [dict create]
foreach row $rows {
  lassign $row inst_name cell cluster pin leaves joins branch
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2_connect: no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "eco2_connect: $inst_name is [[$inst getMaster] getName], the table says $cell"
  }
  if {$cluster ne "" && ![string match "spare_${cluster}_*" $inst_name]} {
    error "eco2_connect: $inst_name is not in cluster $cluster"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2_connect: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $leaves} {
    error "eco2_connect: $inst_name/$pin is on '$current', the table says '$leaves'"
  }
  if {$leaves ne ""} {
    dict set changed $leaves 1
  }
  dict set changed $joins 1
  dict set touched_insts $inst_name 1
  if {[string match "spare_*" $inst_name]} {
    if {![dict exists $used $inst_name]} {
      error "eco2_connect: $inst_name is in the spare table but not in the used list"
    }
    dict set used $inst_name 1
  }
  set join_net [$block findNet $joins]
  if {$join_net eq "NULL"} {
    if {![string match "eco2_*" $joins]} {
      error "eco2_connect: $joins is neither in the database nor a new eco2_ net"
    }
  } elseif {[$join_net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$join_net getWire]] {
      lassign $shape layer is_via
      if {$is_via} {
        set layer [[lindex [lindex $shape 6] 0] getName]
        foreach held $held_layers {
          if {[string match "*${held}*" $layer]} {
            error "eco2_connect: $joins has a via $layer on a held layer"
          }
        }
      } elseif {$layer in $held_layers} {
        error "eco2_connect: $joins has a $layer shape, so routing it again would change a held layer"
      }
    }
  }
}

dict for {name seen} $used {
  if {!$seen} {
    error "eco2_connect: $name is in the used list but not in the spare table"
  }
}
puts "eco2_connect: [dict size $used] used spares, each in the table"

# Rewire the pins
# Spare gates are don't-touch, which blocks a change of their pins, so the
# flag is lifted for the change and set again afterwards.
dict for {inst_name unused} $touched_insts {
  set inst [$block findInst $inst_name]
  dict set touched_insts $inst_name [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
foreach row $rows {
  lassign $row inst_name cell cluster pin leaves joins branch
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$block findNet $joins]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $joins]
    $net setSigType SIGNAL
    lappend created $joins
  }
  if {[$net isDoNotTouch]} {
    error "eco2_connect: $joins is don't-touch"
  }
  if {$leaves ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}
dict for {inst_name flag} $touched_insts {
  [$block findInst $inst_name] setDoNotTouch $flag
}
puts "eco2_connect: [llength $created] nets created"

# Remove the wires of every changed net
set names [lsort [dict keys $changed]]
set channel [open $::env(ECO2_NETS) w]
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "eco2_connect: $name is left with fewer than two pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "eco2_connect: [llength $names] nets to route"

write_db $::env(ECO2_OUTPUT)
write_def $::env(ECO2_DEF)
