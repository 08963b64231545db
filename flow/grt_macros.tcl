# MACRO INTERIORS
# The SRAM abstracts obstruct Metal2 and Metal4 shape by shape, so the
# global router finds tracks over each macro and along its edges that the
# detailed router can hardly use. Long nets were estimated straight past
# the macros (truth_wdata[60] at 70 fF, extracted at 468 fF after the
# detour that detailed routing took), and a routed repair left its last
# violations where such routes ran up the west edge of u_stat_b. Every
# macro outline gets a Metal2 and a Metal4 obstruction, except the first
# global-routing cell (7.2 um) along its pin edge. A region adjustment of
# the global router to the same end changed no route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set gcell_height [expr {round(7.2 * $dbu)}]
set macro_regions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $gcell_height}] [$box xMax] [$box yMax]
  }
  incr macro_regions
}
puts "Global routing: Metal2 and Metal4 obstructed over $macro_regions macros"
