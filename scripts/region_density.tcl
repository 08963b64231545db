# Standard-cell density of each floorplan region and channel, held to a
# limit (ANE_DENSITY_LIMIT, percent). Fill and macros do not count, and
# hard blockages are not free area.
read_db [file join $::env(RESULTS_DIR) $::env(ANE_ODB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit $::env(ANE_DENSITY_LIMIT)

proc macro_box {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name/* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 940 "No macro of $name"
}

# REGIONS
# Channels come first, so that a cell in a channel counts there and not
# in the region around it.
set channel [expr {round(70.0 * $dbu)}]
set regions {}
foreach name {u_anc_coef u_anc_frame u_stat_a u_anc_path u_anc_truth u_stat_b} {
  set box [macro_box $block $name]
  lappend regions channel_[string range $name 2 end] \
    [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
}
set west_column [macro_box $block u_stat_a]
set east_column [macro_box $block u_stat_b]
set wave [macro_box $block u_wave0]
lappend regions \
  gap [list [$west_column xMax] [$west_column yMin] [$east_column xMin] [$core yMax]] \
  middle [list [$wave xMax] [$wave yMin] [$core xMax] [$west_column yMin]] \
  south [list [$core xMin] [$core yMin] [$core xMax] [$wave yMin]]

# AREAS
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min($x1, [lindex $box 2]) - max($x0, [lindex $box 0])}]
  set dy [expr {min($y1, [lindex $box 3]) - max($y0, [lindex $box 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set used [dict create]
set free [dict create]
set claimed {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set b [$blockage getBBox]
    set area [expr {$area - [overlap [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $x0 $y0 $x1 $y1]}]
  }
  foreach earlier $claimed {
    set area [expr {$area - [overlap $earlier $x0 $y0 $x1 $y1]}]
  }
  lappend claimed $box
  dict set free $name $area
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}

# REPORT
set failures 0
puts [format "%-18s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name region} $regions {
  set density [expr {100.0 * [dict get $used $name] / [dict get $free $name]}]
  puts [format "%-18s %10.0f %10.0f %7.1f%%" $name [expr {[dict get $free $name] / $dbu / $dbu}] \
    [expr {[dict get $used $name] / $dbu / $dbu}] $density]
  if {$density > $limit} {
    puts "Check: $name is over the density limit of $limit%"
    incr failures
  }
}
if {$failures > 0} {
  utl::error FLW 941 "$failures regions over $limit% in $::env(ANE_ODB)"
}
puts "Region density check passed on $::env(ANE_ODB): every region within $limit%"
