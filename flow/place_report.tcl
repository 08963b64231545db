source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $::env(REPORTS_DIR)

proc macro_box {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  return ""
}

# REGIONS
# The gap between the macro columns, the row between the waveform macros
# and the band along the south edge, as the floorplan draws them. With one
# path the row reaches the east edge.
set west_column [macro_box $block u_stat_a]
set east_column [macro_box $block u_stat_b]
set west_wave [macro_box $block u_wave0]
set middle_east [$core xMax]
foreach name {u_wave1 u_wave2} {
  set box [macro_box $block $name]
  if {$box ne ""} {
    set middle_east [expr {min($middle_east, [$box xMin])}]
  }
}
set regions [list \
  gap [list [$west_column xMax] [$west_column yMin] [$east_column xMin] [$core yMax]] \
  middle [list [$west_wave xMax] [$west_wave yMin] $middle_east [$west_column yMin]] \
  south [list [$core xMin] [$core yMin] [$core xMax] [$west_wave yMin]]]

# Hard blockages are keep-outs, so they do not count as room for cells.
proc free_area {box blockages} {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage $blockages {
    set b [$blockage getBBox]
    set dx [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
    set dy [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  return $area
}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard $blockage
  }
}

# CELL AREA BY REGION AND UNIT
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set unit [lindex [split [$inst getName] "/."] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit top
  }
  set where other
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $name
      break
    }
  }
  if {![dict exists $units $where,$unit]} {
    dict set units $where,$unit 0.0
  }
  dict set units $where,$unit [expr {[dict get $units $where,$unit] + $area}]
}

set out [open $reports/regions.txt w]
puts $out [format "%-8s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name box} $regions {
  set free [free_area $box $hard]
  set used 0.0
  dict for {key area} $units {
    if {[string match $name,* $key]} {
      set used [expr {$used + $area}]
    }
  }
  puts $out [format "%-8s %10.0f %10.0f %7.1f%%" $name [expr {$free / $dbu / $dbu}] \
    [expr {$used / $dbu / $dbu}] [expr {100.0 * $used / $free}]]
}
puts $out ""
puts $out [format "%-8s %-14s %10s" region unit cells_um2]
foreach key [lsort [dict keys $units]] {
  lassign [split $key ,] name unit
  puts $out [format "%-8s %-14s %10.0f" $name $unit [expr {[dict get $units $key] / $dbu / $dbu}]]
}
close $out

# TIMING
estimate_parasitics -placement
set out [open $reports/place_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt

# PICTURES
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::save_display_controls
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 2.0 $reports/place_layout.png

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution 2.0 $reports/place_rudy.png
gui::dump_heatmap RUDY $reports/place_rudy.csv
gui::restore_display_controls
