# FILL FROM THE SAVED ROUTED DATABASE
# Completes an ECO round whose fill step stopped after detailed routing:
# reads the round's 6_0_routed.odb, puts back each fill cell of the start
# database (ANE_ECO_FILLS, written by flow/eco/fill_list.tcl) that no cell
# now covers, fills the remaining gaps, and writes 6_1_fill.odb and its SDC
# as flow/eco/eco.tcl does.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ANE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    utl::error FLW 930 "6_0_routed.odb already holds fill cell [$inst getName]"
  }
}

# Rows of the cells that stand now, as spans.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set stream [open $::env(ANE_ECO_FILLS)]
set restored 0
set total 0
while {[gets $stream line] >= 0} {
  lassign $line name master_name x y orient
  incr total
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "Unknown fill master $master_name"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span bx0 bx1
      if {$bx0 < $x1 && $x < $bx1} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
close $stream
if {$total == 0} {
  utl::error FLW 932 "$::env(ANE_ECO_FILLS) lists no fill cell"
}
puts "ECO fill: $restored of $total cells back in place"

source $::env(ANE_FLOW_DIR)/eco/fill.tcl
puts "ECO fill: [fill_gaps ECOFILL_ $::env(FILL_CELLS)] new fill cells"
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 921 "The ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
