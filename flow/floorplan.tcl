# SCAN
# By now the flow has removed the synthesis buffers and dead logic and
# given each tied pin its own tie cell. Every flip-flop becomes a scan
# flip-flop before the cells are counted, so the core is sized for the
# cells that are placed.
source [file join [file dirname [info script]] scan.tcl]

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die and core are frozen at the figures that the starting
# utilization gave on the frozen RTL (doc/plan.rst derives them). The core
# must stay a whole number of sites wide and rows high. A netlist that
# fills it to more than a point away from the starting utilization stops
# the flow, since the outline was not sized for that netlist.
set die_width 2106.24
set die_height 1504.44
lassign $::env(ANE_CORE_MARGIN) margin_x margin_y
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  utl::error FLW 902 [format "Core %.2f x %.2f um is not %.2f um sites by %.2f um rows" \
    $core_width $core_height $site_width $row_height]
}

set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Outline: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * $utilization}]]
if {abs($utilization - $::env(ANE_UTILIZATION)) > 0.01} {
  utl::error FLW 903 [format "Utilization %.1f%% is more than a point from the starting %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $::env(ANE_UTILIZATION)}]]
}
if {abs($die_width / $die_height - $::env(ANE_ASPECT)) > 0.001} {
  utl::error FLW 904 "Die is not $::env(ANE_ASPECT):1"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [format "0 0 %.3f %.3f" $die_width $die_height] \
  -core_area [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set die [$block getDieArea]

proc find_macro {block name {optional 0}} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  if {!$optional} {
    utl::error FLW 901 "No macro instance of $name"
  }
  return ""
}

# MACROS
# The six 256x64 macros stand in two columns of three, flush with the west
# and east core edges from the north edge down, with a 70 um channel below
# each. The two 1024x32 macros stand under the columns. Every macro is
# upright, so its pins face south toward the logic.
set channel [expr {round(70.0 * $dbu)}]
set column_bottom [$core yMax]
foreach {name side row} {
  u_anc_coef  west 0
  u_anc_path  east 0
  u_anc_frame west 1
  u_anc_truth east 1
  u_stat_a    west 2
  u_stat_b    east 2
} {
  set inst [find_macro $block $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$side eq "west" ? [$core xMin] : [$core xMax] - $width}]
  set y [expr {[$core yMax] - ($row + 1) * $height - $row * $channel}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  set column_bottom [expr {min($column_bottom, $y - $channel)}]
}

# One waveform macro stands under each column for up to two paths. A third
# stands beside the second, one channel further west.
set east_edge [$core xMax]
foreach name {u_wave0 u_wave1 u_wave2} {
  set inst [find_macro $block $name [expr {$name ne "u_wave0"}]]
  if {$inst eq ""} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$name eq "u_wave0"} {
    set x [$core xMin]
  } else {
    set x [expr {$east_edge - $width}]
    set east_edge [expr {$x - $channel}]
  }
  set y [expr {$column_bottom - $height}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
}
set band_top [[[find_macro $block u_wave0] getBBox] yMin]
puts [format "Floorplan: macro columns end %.2f um above the core's south edge" \
  [expr {double($band_top - [$core yMin]) / $dbu}]]

# KEEP-OUTS
# No cell is placed within 5 um of a macro, which leaves the pins on the
# south edges reachable and keeps cells off the macros' supply straps.
set keepout [expr {round(5.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double(max([$box xMin] - $keepout, [$core xMin])) / $dbu}] \
    [expr {double(max([$box yMin] - $keepout, [$core yMin])) / $dbu}] \
    [expr {double(min([$box xMax] + $keepout, [$core xMax])) / $dbu}] \
    [expr {double(min([$box yMax] + $keepout, [$core yMax])) / $dbu}]]
}

# CHANNELS
# The global placer fills the channels between stacked macros with logic,
# and global routing then overflows at their mouths. Soft blockages keep
# the global placer out while legalization and repair may still use them.
foreach {upper lower} {
  u_anc_coef  u_anc_frame
  u_anc_frame u_stat_a
  u_stat_a    u_wave0
  u_anc_path  u_anc_truth
  u_anc_truth u_stat_b
  u_stat_b    u_wave1
  u_stat_b    u_wave2
} {
  set top [find_macro $block $upper 1]
  set bottom [find_macro $block $lower 1]
  if {$top eq "" || $bottom eq ""} continue
  set top [$top getBBox]
  set bottom [$bottom getBBox]
  create_blockage -soft -region [list \
    [expr {double(max([$top xMin], [$bottom xMin])) / $dbu}] \
    [expr {double([$bottom yMax]) / $dbu}] \
    [expr {double(min([$top xMax], [$bottom xMax])) / $dbu}] \
    [expr {double([$top yMin]) / $dbu}]]
}

# SOUTH PINS
# The front-end interface block sets this order, west to east, and the pins
# are spread evenly along the whole edge.
proc lane_pins {lanes} {
  set names {}
  foreach lane $lanes {
    foreach bus {smp_i smp_q} {
      for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}
proc bus_pins {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set south [concat [lane_pins {0 1 2}] [bus_pins rpt_data 63 32] rpt_valid rpt_ready \
  [bus_pins rpt_data 31 0] [lane_pins {3 4 5}] smp_valid smp_sof sys_slot [bus_pins sys_time 39 0]]
set pitch [expr {double([$die dx]) / [llength $south]}]
set track [expr {round(0.48 * $dbu)}]
set index 0
foreach name $south {
  set x [expr {round(([$die xMin] + ($index + 0.5) * $pitch) / $track) * $track}]
  place_pin -pin_name $name -layer Metal2 -location [list [expr {double($x) / $dbu}] 0] \
    -pin_size {0.3 1.0} -force_to_die_boundary
  incr index
}

# WEST PINS
# Clocks and resets, APB and scan are grouped from north to south along
# the part of the west edge below the macro columns, three pitches apart.
set west [list \
  {clk rst_n pclk presetn} \
  [concat [bus_pins paddr 15 0] psel penable pwrite [bus_pins pwdata 31 0] \
    [bus_pins prdata 31 0] pready pslverr] \
  [concat scan_en test_mode [bus_pins scan_in 7 0] [bus_pins scan_out 7 0]]]
set slots [expr {[llength [concat {*}$west]] + 3 * ([llength $west] - 1)}]
set low [expr {[$core yMin] + 2 * $keepout}]
set high [expr {$band_top - 2 * $keepout}]
set pitch [expr {double($high - $low) / $slots}]
set track [expr {round(0.42 * $dbu)}]
set slot 0
foreach group $west {
  foreach name $group {
    set y [expr {round(($high - ($slot + 0.5) * $pitch) / $track) * $track}]
    place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {double($y) / $dbu}]] \
      -pin_size {1.0 0.3} -force_to_die_boundary
    incr slot
  }
  incr slot 3
}
