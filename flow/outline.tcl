# Raker-ICE outline from the synthesized area

set platform $::env(PLATFORM_DIR)
set sram_master $::env(SRAM_MASTER)
set report $::env(REPORTS_DIR)/synth_stat.txt
set outline_file $::env(OUTLINE_FILE)
set target_utilization 0.52
set aspect 4.0
set margin 2.16

# Read the macro's size and Liberty area
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/NLDM/$sram_master.lib
set master [[ord::get_db] findMaster $sram_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macro_liberty_area [get_property [get_lib_cells */$sram_master] area]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Read the synthesized area
if {![file exists $report]} {
  error "outline: no synthesis report $report"
}
set channel [open $report r]
set text [read $channel]
close $channel
if {![regexp {Chip area for (?:top )?module '\\?raker_ice':\s+([0-9.]+)} $text -> chip_area]} {
  error "outline: $report has no chip area for raker_ice"
}
if {![regexp -line "^\\s*(\\d+)\\s+\\S+\\s+$sram_master\\s*$" $text -> macro_count]} {
  error "outline: $report lists no $sram_master"
}
set flop_count 0
foreach {match count} [regexp -all -line -inline {^\s*(\d+)\s+\S+\s+DFFHQNx\d_ASAP7_75t_\w+\s*$} $text] {
  incr flop_count $count
}

# Size the core
# The height is rounded to the nearest grid step, so that the starting
# utilization stays as close to the target as the grid allows.
# The macro band sits flush with the north core edge. Its SRAM pins land on
# the M4 tracks only when that edge is a multiple of 2.16 um (eight rows, 45
# M4 pitches), so the core height is rounded up to that grid.
set cell_area [expr {$chip_area - $macro_count * $macro_liberty_area}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height_grid [expr {8 * $row_height}]

# Keep the die, margins included, at 4:1
set quadratic_b [expr {($aspect - 1) * 2 * $margin}]
set height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($height / $height_grid) * $height_grid}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {ceil(($aspect * $die_height) / $site_width - 1e-9) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: standard cells   %9.1f um2 (chip area %.1f less %d x %.1f um2 of %s)" \
  $cell_area $chip_area $macro_count $macro_liberty_area $sram_master]
puts [format "outline: macros           %9.1f um2 (%d x %.2f x %.2f um)" $macro_area $macro_count $macro_width $macro_height]
puts [format "outline: core at %.0f%%      %9.1f um2" [expr {100 * $target_utilization}] $core_area]
puts [format "outline: core             %9.3f x %.3f um (height on the %.2f um grid, width on the %.3f um site grid)" \
  $core_width $core_height $height_grid $site_width]
puts [format "outline: die              %9.3f x %.3f um, %.3f:1, with %.2f um margins" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin]
puts [format "outline: utilization      %9.1f %%" [expr {100 * $utilization}]]
puts [format "outline: note             %d flops take about %.0f um2 more as scan flops" \
  $flop_count [expr {$flop_count * 0.27 * $row_height}]]

set channel [open $outline_file w]
puts $channel "# Outline from the synthesized area, written by flow/outline.tcl"
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
close $channel
puts "outline: wrote $outline_file"
