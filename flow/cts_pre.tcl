# MACRO CLOCK PINS
# The macros come off the clock net before the tree is built, so that the
# tree builder balances the registers alone. cts_post.tcl hangs them on a
# branch of their own that clocks them ahead of the registers.
set block [ord::get_db_block]
set ::ane_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    utl::error FLW 910 "[$inst getName]/A_CLK is not on the clock port's net"
  }
  $pin disconnect
  lappend ::ane_macro_clocks [$inst getName]
}
puts "Macro clock pins taken off the tree: [llength $::ane_macro_clocks]"

# CLOCK GATE CLONES
# The tree builder balances every branch to its slowest, and the largest
# gated groups set that: 738 registers 1.7 to 2.0 ns below the path's data
# gate, which padded the ungated tree with nine sg13g2_buf_16 in series
# (runs/clock_tree.rst). A gate with more than 192 registers is therefore
# cloned, one copy for each cluster of up to 96 of its registers, found by
# k-means on their locations, and each copy stands at its cluster's centre.
# The copies share the gate's clock, enable and test enable.
proc ane_clusters {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {($i * [llength $sorted] + [llength $sorted] / 2) / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] == 0} continue
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      lset centres $i [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $centres $groups]
}

set clones 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $points] <= 192} continue
  set count [expr {([llength $points] + 95) / 96}]
  lassign [ane_clusters $points $count] centres groups
  for {set i 1} {$i < $count} {incr i} {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$i]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_clone$i]
    [$clone findITerm GCLK] connect $net
    foreach point [lindex $groups $i] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [lindex $centres $i] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  lassign [lindex $centres 0] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  puts [format "Clock gate %s: %d registers in %d clusters" [$inst getName] [llength $points] $count]
}
global_connect
detailed_placement
puts "Clock gate clones: $clones"
