# Nets that cross the mouth of each channel between stacked macros, by
# class and by the root of their buffer tree.
# openroad -no_init -exit scripts/channel_nets.tcl with ANE_ODB set
read_db $::env(ANE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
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
  puts "FAIL: no channel between stacked macros in $::env(ANE_ODB)"
  exit 1
}

proc root_of {net} {
  for {set hops 0} {$hops < 30} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# CROSSING NETS
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 name
  set classes {}
  set roots {}
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set inside 0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside == 0 || $outside == 0} continue
    incr total
    set net_name [$net getName]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $net_name]} {
      dict incr classes clock
    } elseif {[string match *rdata* $net_name]} {
      dict incr classes read_data
    } elseif {[string match *wdata* $net_name]} {
      dict incr classes write_data
    } else {
      dict incr classes other
      dict incr roots [root_of $net]
    }
  }
  puts "Channel under $name: $total crossing nets, $classes"
  foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
    if {$count > 1} {
      puts "  $count nets of the tree of $root"
    }
  }
}
