# CHANNEL MOUTH REPEATERS
# A bus into a channel between two stacked macros runs up the gap and then
# along the channel, up to about 1.5 mm. Placement estimates and global
# route read such a net far shorter than extraction, so it used to get its
# repeater only in the routed repair, where 40 of them crowded the mouths
# that global routing had already filled (runs/power_grid.rst). Each such
# net now gets its repeater here, at the channel's mouth, so that every
# later stage sees it. A net whose loads all stand in the channel and whose
# driver stands outside gets a sg13g2_buf_4 in the gap before the mouth
# that drives them. A net driven from inside the channel with loads outside
# gets a sg13g2_buf_8 there that drives the outside loads. Inside the mouth,
# 104 repeaters of one channel overflowed its global-route cells (116
# overflows against 46), since the mouth already carries every bus bit of
# the channel. A net whose driver,
# mouth and farthest load lie less than 1 mm apart keeps its wire. Such a
# wire extracts to about 200 fF at the slow corner, and with the kit
# update's 12% and a 15% margin it stays under the 300 fF limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set min_length [expr {1000 * $dbu}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# CHANNELS
# Each channel as a box, with the x of its mouth, the end away from the
# nearer die edge, and the direction out of the channel from there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach upper $macros {
  foreach lower $macros {
    if {$upper eq $lower} continue
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set x0 [expr {max([$upper_box xMin], [$lower_box xMin])}]
    set x1 [expr {min([$upper_box xMax], [$lower_box xMax])}]
    set y0 [$lower_box yMax]
    set y1 [$upper_box yMin]
    if {$x1 - $x0 < 100 * $dbu || $y1 <= $y0 || $y1 - $y0 > 100 * $dbu} continue
    if {$x0 - [$die xMin] > [$die xMax] - $x1} {
      lappend channels [list $x0 $y0 $x1 $y1 $x0 -1 [$upper getName]]
    } else {
      lappend channels [list $x0 $y0 $x1 $y1 $x1 1 [$upper getName]]
    }
  }
}
puts "Mouth repeaters: [llength $channels] channels between stacked macros"

proc ane_inside {iterm channel} {
  lassign $channel x0 y0 x1 y1
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc ane_distance {iterm x y} {
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# NETS
# Supply, clock and port nets, nets on a macro pin and nets of more than
# one channel are left alone.
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [string match sg13g2_tie* [$master getName]]} {
      set skip 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$skip || $driver eq "" || [llength $loads] == 0} continue
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 mouth
    set mouth_y [expr {($y0 + $y1) / 2}]
    set outside {}
    foreach load $loads {
      if {![ane_inside $load $channel]} {
        lappend outside $load
      }
    }
    if {![ane_inside $driver $channel]} {
      if {[llength $outside] > 0} continue
      set far 0
      foreach load $loads {
        set far [expr {max($far, [ane_distance $load $mouth $mouth_y])}]
      }
      set length [expr {[ane_distance $driver $mouth $mouth_y] + $far}]
      if {$length >= $min_length} {
        lappend work [list $net $channel $loads sg13g2_buf_4]
      }
      break
    }
    if {[llength $outside] == 0} break
    set far 0
    foreach load $outside {
      set far [expr {max($far, [ane_distance $load $mouth $mouth_y])}]
    }
    set length [expr {[ane_distance $driver $mouth $mouth_y] + $far}]
    if {$length >= $min_length} {
      lappend work [list $net $channel $outside sg13g2_buf_8]
    }
    break
  }
}

# REPEATERS
# The repeaters of one channel take the rows beside it in turn, a row pitch
# apart and clear of the macro edges, starting 20 um out from the mouth,
# with a further column 8 um out for each full set of rows.
set index {}
set count {}
foreach item $work {
  lassign $item net channel moved master_name
  lassign $channel x0 y0 x1 y1 mouth outward name
  set number [dict size $index]
  set slot [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  dict set count $name [expr {$slot + 1}]
  dict set index $number 1
  set rows [expr {max(1, ($y1 - $y0 - 10 * $dbu) / $row_pitch)}]
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {$mouth + $outward * (20 + ($slot / $rows) * 8) * $dbu}]
  if {$outward < 0} {
    set x [expr {$x - [$master getWidth]}]
  }
  set y [expr {$y0 + 5 * $dbu + ($slot % $rows) * $row_pitch}]

  # The repeater and its net take different names, since signoff reads a
  # SPEF name map where an instance and a net of one name meet.
  set inst [odb::dbInst_create $block $master ane_mouth_${number}_buf]
  set out [odb::dbNet_create $block ane_mouth_$number]
  foreach load $moved {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {name placed} $count {
  puts "Mouth repeaters: $placed at the mouth of the channel under $name"
}
puts "Mouth repeaters: [llength $work] in all"
