# CHANNEL FANOUT BUFFERS
# A channel between two stacked macros opens only at its mouth, so every
# wire between its cells and the rest of the core passes there. The
# registered buses need one wire a bit. A net that also reaches many cells
# outside, such as the scan enable, the resets or a memory's enable, gets
# its buffer tree from the repair after placement, which groups loads by
# distance alone: a tree buffer in the gap then drives a few channel
# registers and a few outside cells, and every such buffer's net crosses
# the mouth. At the east column's middle mouth 64 nets of the scan
# enable's tree and 25 of the truth memory's enable crossed it, against
# 128 bus bits, and the base global route overflowed there.
#
# Each net that has at least ANE_CHANNEL_FANOUT_MIN loads in such a
# channel, and its driver or another load outside it, therefore gets a
# sg13g2_buf_4 inside the channel that drives all the net's loads there.
# The buffer stands at the loads' mean x, in the channel's middle row.
# The repair after placement then builds that buffer's tree inside the
# channel, and the net crosses the mouth once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_loads [expr {[info exists ::env(ANE_CHANNEL_FANOUT_MIN)] ? $::env(ANE_CHANNEL_FANOUT_MIN) : 8}]
set master [[ord::get_db] findMaster sg13g2_buf_4]
if {$master eq "NULL"} {
  utl::error FLW 950 "Channel fanout: sg13g2_buf_4 not found."
}

# CHANNELS
# A channel is the box between a macro and the macro stacked on it, at
# most 100 um apart and overlapping by at least 100 um.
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
    lappend channels [list $x0 $y0 $x1 $y1 [$upper getName]]
  }
}
if {[llength $channels] == 0} {
  utl::error FLW 951 "Channel fanout: no channel between stacked macros found."
}
puts "Channel fanout: [llength $channels] channels between stacked macros"

proc ane_pin_inside {iterm channel} {
  lassign $channel x0 y0 x1 y1
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# NETS
# Timing-driven global placement has already built buffer trees. Each
# tree is taken whole, from its root net (a net that no buffer drives; a
# port's input buffer counts as part of the root) through every
# sg13g2_buf_* to its leaf loads. Supply and clock nets, and trees that
# reach a macro pin, are left alone.
proc ane_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc ane_tree {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[ane_is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      lappend buffers $inst
      if {$out ne "NULL"} {
        lassign [ane_tree $out] more_leaves more_buffers
        lappend leaves {*}$more_leaves
        lappend buffers {*}$more_buffers
      }
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

set work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set driver_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
  if {[ane_is_buffer $driver]} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] == 0} continue
  }
  lassign [ane_tree $net] leaves buffers
  set skip 0
  foreach leaf $leaves {
    if {[[[$leaf getInst] getMaster] isBlock] || [[$leaf getMTerm] getSigType] eq "CLOCK"} {
      set skip 1
      break
    }
  }
  if {$skip} continue
  foreach channel $channels {
    set inside {}
    set outside [expr {$driver_pin eq "" || ![ane_pin_inside $driver_pin $channel] ? 1 : 0}]
    foreach leaf $leaves {
      if {[ane_pin_inside $leaf $channel]} {
        lappend inside $leaf
      } else {
        incr outside
      }
    }
    if {[llength $inside] >= $min_loads && $outside > 0} {
      lappend work [list $net $channel $inside]
    }
  }
}

# BUFFERS
# The buffer and its net take different names, since signoff reads a SPEF
# name map where an instance and a net of one name meet.
set number 0
set count {}
foreach item $work {
  lassign $item net channel loads
  lassign $channel x0 y0 x1 y1 name
  set sum 0
  foreach load $loads {
    set box [$load getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$sum / [llength $loads] - [$master getWidth] / 2}]
  set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
  set y [expr {($y0 + $y1) / 2}]
  set inst [odb::dbInst_create $block $master ane_chfan_${number}_buf]
  set out [odb::dbNet_create $block ane_chfan_$number]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr count $name
  puts "Channel fanout: [$net getName] in the channel under $name, [llength $loads] loads"
  incr number
}

# Tree buffers left without a load go, and then their drivers' own if
# those are left without one.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![ane_is_buffer $inst] || [string match ane_chfan_* [$inst getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set changed 1
  }
}
puts "Channel fanout: $removed tree buffers left without a load removed"
dict for {name placed} $count {
  puts "Channel fanout: $placed buffers in the channel under $name"
}
puts "Channel fanout: $number buffers in all"
