read_db [file join $::env(RESULTS_DIR) $::env(ANE_ODB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
# The die and core are frozen with the RTL.
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {abs($aspect - 1.4) > 0.005} {
  fail [format "die aspect %.4f, not 1.4:1" $aspect]
} elseif {$outline ne "die 0.00 0.00 2106.24 1504.44, core 10.08 11.34 2096.16 1493.10"} {
  fail "outline is not the frozen one: $outline"
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f, core %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]]]
}

# STARTING UTILIZATION
# Taken from the floorplan, after scan replacement and before placement.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/2_floorplan.odb
set area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 0.52) > 0.005} {
  fail [format "starting utilization %.1f%%, not 52%%" [expr {100 * $utilization}]]
} else {
  pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
}

# MACROS
# Upright, so the pins face south, in two columns flush with the core's
# west, east and north edges, 70 um channels apart, the waveform macros
# directly under them. The east column has a waveform macro only with a
# second path.
proc macro {name} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro $name"
  return ""
}
proc macro_exists {name} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      return 1
    }
  }
  return 0
}
foreach column {{u_anc_coef u_anc_frame u_stat_a u_wave0} {u_anc_path u_anc_truth u_stat_b u_wave1}} {
  set before $failures
  set edge_top [$core yMax]
  set west [string match *coef* [lindex $column 0]]
  foreach name $column {
    if {$name eq "u_wave1" && [macro_exists u_wave1] == 0} continue
    set inst [macro $name]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "$name is [$inst getOrient], not R0 with its pins south"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is not fixed"
    }
    set flush [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    if {!$flush} {
      fail "$name is not flush with the core's [expr {$west ? "west" : "east"}] edge"
    }
    set gap [um [expr {$edge_top - [$box yMax]}]]
    set wanted [expr {$name in {u_anc_coef u_anc_path} ? 0.0 : 70.0}]
    if {abs($gap - $wanted) > 0.01} {
      fail [format "%s is %.2f um below the macro above, not %.0f" $name $gap $wanted]
    }
    set edge_top [$box yMin]
  }
  if {$failures == $before} {
    pass "column of [lindex $column 0] upright, flush, 70 um channels"
  }
}

# KEEP-OUTS
# A hard blockage 5 um round each macro, no standard cell inside a
# keep-out, and every cell on an anchor or statistics macro's pin in the
# channel under that macro.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set keepout [expr {round(5.0 * $dbu)}]
set before $failures
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set covered 0
  foreach b $hard {
    if {[$b xMin] <= max([$box xMin] - $keepout, [$core xMin]) &&
        [$b yMin] <= max([$box yMin] - $keepout, [$core yMin]) &&
        [$b xMax] >= min([$box xMax] + $keepout, [$core xMax]) &&
        [$b yMax] >= min([$box yMax] + $keepout, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no 5 um keep-out"
  }
}
# Scan links leave the channel, and legalization may push the cells of
# the end pins a little past the macro's side.
set channel [expr {round(70.0 * $dbu)}]
set margin [expr {round(20.0 * $dbu)}]
set strays 0
foreach name {u_anc_coef u_anc_frame u_anc_path u_anc_truth u_stat_a u_stat_b} {
  set inst [macro $name]
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [[$other getMTerm] getName] eq "SCD"} continue
      lassign [$cell getLocation] x y
      if {$x < [$box xMin] - $margin || $x >= [$box xMax] + $margin
          || $y < [$box yMin] - $channel || $y >= [$box yMin]} {
        if {[incr strays] <= 5} {
          puts "  outside: [$cell getName] on [$net getName]"
        }
      }
    }
  }
}
if {$strays > 0} {
  fail "$strays cells on anchor or statistics macro pins outside the channel under their macro"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach b $hard {
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] &&
        [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside keep-outs"
} elseif {$failures == $before} {
  pass "keep-outs round [llength $hard] macros, no cell inside, macro pin cells in their channels"
}

# PINS
# South: the front-end interface block's order, west to east. West: the
# rest, none beside a macro on the west edge, which blocks Metal1 to
# Metal4 there. None north or east.
set west_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend west_macros $inst
  }
}
set south {}
foreach lanes {{0 1 2} rpt {3 4 5} tail} {
  switch $lanes {
    rpt {
      for {set bit 63} {$bit >= 32} {incr bit -1} { lappend south "rpt_data\[$bit\]" }
      lappend south rpt_valid rpt_ready
      for {set bit 31} {$bit >= 0} {incr bit -1} { lappend south "rpt_data\[$bit\]" }
    }
    tail {
      lappend south smp_valid smp_sof sys_slot
      for {set bit 39} {$bit >= 0} {incr bit -1} { lappend south "sys_time\[$bit\]" }
    }
    default {
      foreach lane $lanes {
        foreach bus {smp_i smp_q} {
          for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} { lappend south "$bus\[$bit\]" }
        }
      }
    }
  }
}
set found {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    fail "pin $name is on the north or east edge"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    fail "pin $name is on $layer"
  }
  if {($side eq "south") != ($name in $south)} {
    fail "pin $name is on the $side edge"
  }
  if {$side eq "west"} {
    foreach inst $west_macros {
      set macro [$inst getBBox]
      if {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        fail "pin $name is beside [$inst getName]"
      }
    }
  }
  if {$side eq "south"} {
    lappend found [list $x $name]
  }
}
set order {}
foreach pin [lsort -integer -index 0 $found] {
  lappend order [lindex $pin 1]
}
if {$order ne $south} {
  fail "south pins are not in the front-end interface block's order"
} else {
  pass "[llength $order] south pins in order, the rest west and beside no macro"
}

# SCAN
# Every flip-flop is a scan flip-flop on a chain, and the clock gates have
# a test enable.
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
      incr loose
    }
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_lgcp* $name]} {
    incr plain
  }
}
if {$plain > 0 || $scan == 0} {
  fail "$plain flip-flops or clock gates without scan, $scan scan flip-flops"
} else {
  pass "$scan scan flip-flops, none without"
}
if {$loose > 0} {
  fail "$loose scan flip-flops are not on a chain"
}

# LAYERS
# Signals on Metal2 to Metal5, the grid on Metal5 and TopMetal1 with its
# pins on TopMetal1, and nothing on TopMetal2.
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set supply_pins {}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} {
      fail "$net has no $layer in its grid"
    }
  }
  if {[dict exists $layers TopMetal2]} {
    fail "$net uses TopMetal2"
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_pins [[$box getTechLayer] getName] 1
    }
  }
}
if {[dict keys $supply_pins] ne "TopMetal1"} {
  fail "supply pins on [dict keys $supply_pins]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] uses TopMetal2"
      }
    }
  }
}
pass "routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, supply pins on TopMetal1"

if {$failures > 0} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
