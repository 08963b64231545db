# The placer's filler_placement fills over fill cells that are already
# placed, so the remaining gaps are filled here, widest cell first.
proc fill_gaps {prefix masters} {
  set block [ord::get_db_block]
  set sizes {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    lappend sizes [list $master [$master getWidth]]
  }
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Hard blockages keep the macros' edges clear of cells, fill included.
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }
  set count 0
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set site [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $spans [$box yMin]]} {
      set taken [dict get $spans [$box yMin]]
    }
    foreach area $blocked {
      if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend taken [list [$area xMin] [$area xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    lappend taken [list $row_x1 $row_x1]
    set x $row_x0
    foreach span $taken {
      lassign $span x0 x1
      if {$x1 < $row_x0 || $x0 > $row_x1} continue
      while {$x < $x0} {
        set fit ""
        foreach size $sizes {
          if {[lindex $size 1] <= $x0 - $x} {
            set fit $size
            break
          }
        }
        if {$fit eq ""} break
        # A database that an earlier round filled already holds some names.
        while {[$block findInst $prefix$index] ne "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block [lindex $fit 0] $prefix$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        incr x [lindex $fit 1]
        incr count
        incr index
      }
      set x [expr {max($x, $x1)}]
      set x [expr {$row_x0 + ($x - $row_x0 + $site - 1) / $site * $site}]
    }
  }
  return $count
}
