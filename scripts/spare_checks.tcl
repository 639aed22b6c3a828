# Spare cell checks

# The sourcing script sets spare_prefix and defines verdict {name ok detail}.
set spare_cluster_count 42
set spare_distance_limit 26.0
set spare_kinds {
  flop_0 SDFHx1 flop_1 SDFHx1 inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 ao22_0 AO22x1
  tielo TIELOx1 tiehi TIEHIx1
}
set spare_high_kinds {nand2 nor2 aoi22 oai22 ao22}

proc spare_note {text} {
  puts "$::spare_prefix:   $text"
}

# Print the first few entries of a fault list
proc spare_notes {faults {limit 5}} {
  foreach fault [lrange $faults 0 [expr {$limit - 1}]] {
    spare_note $fault
  }
  if {[llength $faults] > $limit} {
    spare_note "... and [expr {[llength $faults] - $limit}] more"
  }
}

proc spare_signal {mterm} {
  return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

proc spare_is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[spare_signal $mterm] && [$mterm getIoType] in {INPUT INOUT}}]
}

proc spare_is_output {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[spare_signal $mterm] && [$mterm getIoType] in {OUTPUT INOUT}}]
}

proc spare_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Count the ports and other instances' inputs on a net
proc spare_loads {net inst} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [spare_is_input $iterm]} {
      incr loads
    }
  }
  return $loads
}

proc spare_is_tie {master} {
  return [regexp {^TIE(HI|LO)} [$master getName]]
}

proc spare_is_physical {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

# Read the spare cells and the list of changes
# Spares are known by name, spare_NN_KIND, as the insertion makes them.
proc spare_load {block path} {
  global spare_cells spare_clusters spare_used spare_retired spare_list_faults spare_list_file
  set spare_cells [dict create]
  set spare_clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
      dict set spare_cells [$inst getName] $inst
      dict set spare_clusters $cluster $kind $inst
    }
  }

  set spare_used [dict create]
  set spare_retired [dict create]
  set spare_list_faults {}
  set spare_list_file $path
  if {![file readable $path]} {
    lappend spare_list_faults "cannot read $path"
    return
  }
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(used|retired)\s+(\S+)$} $line -> action name]} {
      lappend spare_list_faults "line $number not understood: $line"
    } elseif {[$block findInst $name] eq "NULL"} {
      lappend spare_list_faults "line $number names no instance: $name"
    } elseif {$action eq "used" && ![dict exists $spare_cells $name]} {
      lappend spare_list_faults "line $number marks a design cell as a used spare: $name"
    } elseif {$action eq "retired" && [dict exists $spare_cells $name]} {
      lappend spare_list_faults "line $number retires a spare: $name"
    } else {
      dict set spare_$action $name 1
    }
  }
  close $channel
}

proc spare_is {name} {
  return [dict exists $::spare_cells $name]
}

proc spare_is_used {name} {
  return [dict exists $::spare_used $name]
}

proc spare_is_retired {name} {
  return [dict exists $::spare_retired $name]
}

# Follow a net back through buffers to a flop output or an input port
proc spare_chain_source {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![spare_is_output $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DLL)} $master]} {
      return [spare_pin $iterm]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [spare_chain_source [[$inst findITerm A] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Follow a net forward through buffers to a scan input or a scan output port
proc spare_chain_sink {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![spare_is_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return [spare_pin $iterm]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [spare_chain_sink [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc spare_checks {block} {
  global spare_cells spare_clusters spare_used spare_retired spare_list_faults spare_list_file
  set dbu [$block getDbUnitsPerMicron]

  # Check the list of used spares and retired cells
  verdict spare_changes [expr {[llength $spare_list_faults] == 0}] \
    "[dict size $spare_used] used spares, [dict size $spare_retired] retired cells, [llength $spare_list_faults] faults in $spare_list_file"
  spare_notes $spare_list_faults

  # Check cluster contents
  set faults {}
  set cell_total 0
  foreach cluster [lsort [dict keys $spare_clusters]] {
    set cells [dict get $spare_clusters $cluster]
    incr cell_total [dict size $cells]
    set wanted [dict create]
    foreach {kind type} $::spare_kinds {
      dict incr wanted ${type}_ASAP7_75t_R
      if {![dict exists $cells $kind]} {
        lappend faults "spare_${cluster}_$kind is missing"
      }
    }
    set found [dict create]
    dict for {kind inst} $cells {
      dict incr found [[$inst getMaster] getName]
      if {![dict exists $::spare_kinds $kind]} {
        lappend faults "[$inst getName] is not a spare kind"
      }
    }
    foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
      set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
      set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$have != $want} {
        lappend faults "spare_$cluster has $have $master (expected $want)"
      }
    }
  }
  set cluster_total [dict size $spare_clusters]
  set names {}
  for {set cluster 0} {$cluster < $::spare_cluster_count} {incr cluster} {
    lappend names [format %02d $cluster]
  }
  foreach cluster [lsort [dict keys $spare_clusters]] {
    if {$cluster ni $names} {
      set faults [linsert $faults 0 "spare_$cluster is not an expected cluster"]
    }
  }
  foreach cluster [lreverse $names] {
    if {![dict exists $spare_clusters $cluster]} {
      set faults [linsert $faults 0 "spare_$cluster is missing"]
    }
  }
  set per_cluster [expr {[llength $::spare_kinds] / 2}]
  verdict spare_clusters [expr {[llength $faults] == 0}] \
    "$cluster_total clusters, $cell_total spare cells ($::spare_cluster_count clusters of $per_cluster RVT cells expected)"
  spare_notes $faults

  # Check placement status
  set faults {}
  dict for {name inst} $spare_cells {
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM"} {
      lappend faults "$name is $status"
    }
  }
  verdict spare_fixed [expr {$cell_total > 0 && [llength $faults] == 0}] \
    "[expr {$cell_total - [llength $faults]}] of $cell_total spare cells FIRM"
  spare_notes $faults

  # Check don't-touch
  # The flops are left free of it, because a don't-touch flop stops the
  # clock tree builder.
  set faults {}
  set gates 0
  set flops 0
  set touched_flops 0
  dict for {name inst} $spare_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      incr touched_flops [$inst isDoNotTouch]
    } else {
      incr gates
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not don't-touch"
      }
    }
  }
  verdict spare_dont_touch [expr {$gates > 0 && [llength $faults] == 0}] \
    "[expr {$gates - [llength $faults]}] of $gates spare gates and tie cells don't-touch, $touched_flops of $flops spare flops"
  spare_notes $faults

  # Check tied inputs
  set faults {}
  set pins 0
  dict for {cluster cells} $spare_clusters {
    dict for {kind inst} $cells {
      if {[spare_is_tie [$inst getMaster]] || [spare_is_used [$inst getName]]} {
        continue
      }
      set tie [expr {[regsub {_[0-9]+$} $kind {}] in $::spare_high_kinds ? "tiehi" : "tielo"}]
      set tie_inst [expr {[dict exists $cells $tie] ? [dict get $cells $tie] : "NULL"}]
      foreach iterm [$inst getITerms] {
        if {![spare_is_input $iterm]} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "[spare_pin $iterm] is not connected"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[spare_is_output $other]} {
            lappend drivers [spare_pin $other]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend drivers "port [$bterm getName]"
        }
        set wanted [expr {$tie_inst eq "NULL" ? "spare_${cluster}_$tie" : [spare_pin [$tie_inst findITerm [expr {$tie eq "tiehi" ? "H" : "L"}]]]}]
        if {[llength $drivers] != 1 || [lindex $drivers 0] ne $wanted} {
          lappend faults "[spare_pin $iterm] on [$net getName] is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not $wanted"
        }
      }
    }
  }
  verdict spare_inputs_tied [expr {$pins > 0 && [llength $faults] == 0}] \
    "[expr {$pins - [llength $faults]}] of $pins spare inputs driven only by their own cluster's tie cell"
  spare_notes $faults

  # Check open outputs
  set faults {}
  set pins 0
  dict for {name inst} $spare_cells {
    if {[spare_is_tie [$inst getMaster]] || [spare_is_used $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![spare_is_output $iterm]} {
        continue
      }
      incr pins
      set loads [spare_loads [$iterm getNet] $inst]
      if {$loads > 0} {
        lappend faults "[spare_pin $iterm] drives [[$iterm getNet] getName] with $loads [expr {$loads == 1 ? "load" : "loads"}]"
      }
    }
  }
  verdict spare_outputs_open [expr {$pins > 0 && [llength $faults] == 0}] \
    "[expr {$pins - [llength $faults]}] of $pins spare outputs without a load"
  spare_notes $faults

  # Check the spare flops stay off the chains
  set faults {}
  set flops 0
  dict for {name inst} $spare_cells {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_is_used $name]} {
      continue
    }
    incr flops
    set source [spare_chain_source [[$inst findITerm SI] getNet]]
    if {$source ne ""} {
      lappend faults "$name/SI is fed from $source"
    }
    set sink [spare_chain_sink [[$inst findITerm QN] getNet]]
    if {$sink ne ""} {
      lappend faults "$name/QN feeds $sink"
    }
  }
  verdict spare_not_chained [expr {$flops > 0 && [llength $faults] == 0}] \
    "$flops unused spare flops, [llength $faults] chain connections"
  spare_notes $faults

  # Find each cluster's centre
  set centres {}
  dict for {cluster cells} $spare_clusters {
    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} $cells {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [dict size $cells]
    lappend centres [list spare_$cluster [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }

  # Measure every logic cell to its nearest cluster
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  set logic 0
  set far 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [spare_is_physical $master] || [spare_is [$inst getName]]} {
      continue
    }
    incr logic
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    set nearest_cluster ""
    foreach centre $centres {
      lassign $centre cluster centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $::spare_distance_limit} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster $nearest_cluster
    }
  }
  set ok [expr {[llength $centres] > 0 && $logic > 0 && $far == 0 && $unplaced == 0}]
  if {[llength $centres] == 0} {
    set detail "no clusters, $logic logic cells unserved"
  } else {
    set detail [format "%d logic cells, %d beyond %.0f um of a cluster centre, %d unplaced, farthest %s at %.2f um from %s" \
      $logic $far $::spare_distance_limit $unplaced $worst_cell $worst $worst_cluster]
  }
  verdict spare_distance $ok $detail
}
