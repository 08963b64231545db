# CHANNEL CELLS
# Each anchor and statistics wrapper's pin registers, read-data registers
# and ties are moved under their macro pins, into the channel that the
# soft blockage keeps free of other logic. The macro's own wires then stay
# in the channel, and only the registered buses cross the gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0

# Cells reached from a macro pin through at most three buffers or
# inverters, which timing-driven placement may already have added: the
# driver chain of an input pin, the sinks of an output pin.
proc ane_pin_cells {net depth output} {
  set cells {}
  foreach other [$net getITerms] {
    set cell [$other getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$cell isFixed]} continue
    if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    lappend cells $cell
    if {$depth == 0 || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    if {!$output} {
      set next [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set next [[$cell findITerm X] getNet]
    } else {
      set next [[$cell findITerm Y] getNet]
    }
    if {$next ne "NULL"} {
      lappend cells {*}[ane_pin_cells $next [expr {$depth - 1}] $output]
    }
  }
  return $cells
}

proc ane_private_fanin {net depth} {
  set driver ""
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[$pin isInputSignal]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks != 1 || [[$driver getMaster] isBlock]
      || [$driver findITerm CLK] ne "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return {}
  }
  set cells [list $driver]
  if {$depth > 1} {
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        lappend cells {*}[ane_private_fanin [$pin getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_anc_*/u_macro* [$inst getName]]
      && ![string match u_stat_*/u_macro* [$inst getName]]} continue
  set bottom [[$inst getBBox] yMin]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # Drivers of the macro inputs sit nearest the pins, read registers below
    set depth [expr {[$pin isInputSignal] ? 12.0 : 30.0}]
    set cells [lsort -unique [ane_pin_cells $net 3 [$pin isOutputSignal]]]
    # The enable feedback of each register goes along: the gates that feed
    # its D pin and nothing else, two levels deep, and the inverters on its
    # output that feed them.
    foreach cell $cells {
      set data [$cell findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set cone [ane_private_fanin [$data getNet] 2]
      lappend cells {*}$cone
      set output [$cell findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        set gate [$sink getInst]
        if {![string match sg13g2_inv_* [[$gate getMaster] getName]]} continue
        foreach next [[[$gate findITerm Y] getNet] getITerms] {
          if {[$next getInst] in $cone} {
            lappend cells $gate
            break
          }
        }
      }
    }
    # The ties of each register's unused reset go along
    foreach cell $cells {
      foreach input [$cell getITerms] {
        set tie_net [$input getNet]
        if {$tie_net eq "NULL" || ![$input isInputSignal]} continue
        foreach tie [$tie_net getITerms] {
          if {[string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            lappend cells [$tie getInst]
          }
        }
      }
    }
    foreach cell [lsort -unique $cells] {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
        [expr {$bottom - round($depth * $dbu)}]
      incr moved
    }
  }
}
puts "Channel cells: $moved moved under their macros"

# The legalizer treats soft blockages as hard, so they go once global
# placement is done.
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr blockages
  }
}
puts "Channel cells: $blockages soft blockages removed"
