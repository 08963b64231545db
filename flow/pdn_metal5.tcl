# Metal5 stripes of the core grid (POST_PDN_TCL).
#
# The grid generator builds the Metal1 rails, the TopMetal1 stripes and
# their via stacks, and the Metal5 straps over the macros. Given Metal5
# stripes over the standard cells as well, it reports every band of rails
# near them as an unconnected channel and stops (PDN-0179, "Unable to
# repair all channels"), so this script draws them once the grid stands.
#
# Each stripe lies on a Metal1 rail of its own net, centred on it. Where
# it crosses a TopMetal1 stripe of that net, the rail's via stack from
# Metal1 to TopMetal1 runs through it and joins all three layers, so no
# via is added. The rails of the other net are one row (3.78 um) away, and
# their stacks' Metal5 pads keep 2.5 um from the stripe. A stripe stops
# short of each macro and of every Metal5 shape of the other net.

# The flow sources this script inside a procedure, so what the procedures
# below share is global by name.
set ::ane_m5_block [ord::get_db_block]
set ::ane_m5_dbu [$::ane_m5_block getDbUnitsPerMicron]
set ::ane_m5_metal1 [[ord::get_db_tech] findLayer Metal1]
set ::ane_m5_metal5 [[ord::get_db_tech] findLayer Metal5]
set block $::ane_m5_block
set dbu $::ane_m5_dbu

# Stripe width, pitch and the position of the first VDD stripe above the
# core's lower edge, in um. VSS stripes lie half a pitch above the VDD
# stripes, on the nearest VSS rail.
set ::ane_m5_width 2.0
set ::ane_m5_pitch 75.6
set ::ane_m5_offset 18.9
# Clearance from a macro's outline and from Metal5 shapes of the other
# net, in um (the kit's Metal5 spacing is 0.24 um at most below 10 um width).
set ::ane_m5_macro_clearance 3.0
set ::ane_m5_clearance 1.0
# Pieces shorter than this are not drawn, in um.
set ::ane_m5_min_length 20.0

proc ane_m5_um {value} {
  return [expr {round($value * $::ane_m5_dbu)}]
}

# Centre lines of each net's Metal1 rails.
proc ane_m5_rails {net_name} {
  set centres {}
  foreach swire [[$::ane_m5_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] ne $::ane_m5_metal1} {
        continue
      }
      if {[$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

proc ane_m5_nearest {centres target} {
  set best ""
  foreach y $centres {
    if {$best eq "" || abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  return $best
}

# Intervals of x that a band from ylo to yhi may not use on account of
# net_name: macros, and Metal5 shapes of the other net.
proc ane_m5_blocked {ylo yhi other_net} {
  set clearance [ane_m5_um $::ane_m5_macro_clearance]
  set blocked {}
  foreach inst [$::ane_m5_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - $clearance < $yhi && [$box yMax] + $clearance > $ylo} {
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
  set clearance [ane_m5_um $::ane_m5_clearance]
  foreach swire [[$::ane_m5_block findNet $other_net] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        # A via that lands on or leaves Metal5 blocks its whole outline.
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] eq $::ane_m5_metal5 || [$via getTopLayer] eq $::ane_m5_metal5} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $::ane_m5_metal5} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$y0 - $clearance < $yhi && $y1 + $clearance > $ylo} {
          lappend blocked [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $blocked]
}

# Free intervals of [xlo, xhi] outside the blocked intervals.
proc ane_m5_free {xlo xhi blocked} {
  set free {}
  set x $xlo
  foreach interval $blocked {
    lassign $interval b0 b1
    if {$b1 <= $x} {
      continue
    }
    if {$b0 > $x} {
      lappend free [list $x [expr {min($b0, $xhi)}]]
    }
    set x [expr {max($x, $b1)}]
    if {$x >= $xhi} {
      break
    }
  }
  if {$x < $xhi} {
    lappend free [list $x $xhi]
  }
  return $free
}

proc ane_m5_draw {net_name other_net centre} {
  set core [$::ane_m5_block getCoreArea]
  set half [expr {[ane_m5_um $::ane_m5_width] / 2}]
  set ylo [expr {$centre - $half}]
  set yhi [expr {$centre + $half}]
  set net [$::ane_m5_block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set count 0
  set length 0
  foreach interval [ane_m5_free [$core xMin] [$core xMax] [ane_m5_blocked $ylo $yhi $other_net]] {
    lassign $interval x0 x1
    if {$x1 - $x0 < [ane_m5_um $::ane_m5_min_length]} {
      continue
    }
    odb::dbSBox_create $swire $::ane_m5_metal5 $x0 $ylo $x1 $yhi "STRIPE"
    incr count
    incr length [expr {$x1 - $x0}]
  }
  return [list $count $length]
}

set vdd_rails [ane_m5_rails VDD]
set vss_rails [ane_m5_rails VSS]
if {[llength $vdd_rails] == 0 || [llength $vss_rails] == 0} {
  error "pdn_metal5: no Metal1 rails found on VDD or VSS"
}
set core [$block getCoreArea]
set pitch [ane_m5_um $::ane_m5_pitch]
set stripes 0
set pieces 0
set total 0
for {set target [expr {[$core yMin] + [ane_m5_um $::ane_m5_offset]}]} {$target < [$core yMax]} {incr target $pitch} {
  foreach {net_name other_net rails shift} [list VDD VSS $vdd_rails 0 VSS VDD $vss_rails [expr {$pitch / 2}]] {
    set centre [ane_m5_nearest $rails [expr {$target + $shift}]]
    if {$centre - [ane_m5_um $::ane_m5_width] < [$core yMin] || $centre + [ane_m5_um $::ane_m5_width] > [$core yMax]} {
      continue
    }
    lassign [ane_m5_draw $net_name $other_net $centre] count length
    incr stripes
    incr pieces $count
    incr total $length
  }
}
puts [format "pdn_metal5: %d stripes on rail rows, %d pieces, %.1f um of Metal5" \
  $stripes $pieces [expr {double($total) / $dbu}]]
if {$pieces == 0} {
  error "pdn_metal5: no Metal5 stripe drawn"
}
