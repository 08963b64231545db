# MACRO INTERIORS
# The SRAM abstracts obstruct Metal2 and Metal4 shape by shape, so the
# global router finds tracks over each macro and along its edges that the
# detailed router can hardly use. Long nets were estimated straight past
# the macros (truth_wdata[60] at 70 fF, extracted at 468 fF after the
# detour that detailed routing took), and a routed repair left its last
# violations where such routes ran up the west edge of u_stat_b. Every
# macro outline keeps no Metal2 or Metal4 capacity, except the first
# global-routing cell (7.2 um) along its pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell_height 7.2
set macro_regions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + $gcell_height}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  incr macro_regions
}
puts "Global routing: no Metal2 or Metal4 capacity over $macro_regions macros"
