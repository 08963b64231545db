set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACRO CLOCK BRANCH
# The macros are clocked from the clock port through a buffer chain of
# their own, about 1 ns ahead of the register tree at the slow corner. Their
# inputs then meet the macros' hold times of up to 1.05 ns without delay
# cells, and the read data gains the same time.
proc ane_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc ane_macro_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pin [$inst findITerm A_CLK]
  set box [$pin getBBox]
  return [list $inst $pin [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

set root_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x_root [expr {double([$core xMin]) / $dbu + 20.0}]
set y_root [expr {double([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk [ane_clock_buffer ane_macro_root sg13g2_buf_16 $x_root $y_root $root_net]

# Columns: a trunk buffer under each, one leaf buffer under each macro pin
set columns {west {} east {} south {}}
foreach name $::ane_macro_clocks {
  lassign [ane_macro_pin $name] inst pin x y
  if {[string match u_wave* $name]} {
    dict lappend columns south $name
  } elseif {$x < ([$core xMin] + [$core xMax]) / 2} {
    dict lappend columns west $name
  } else {
    dict lappend columns east $name
  }
}

set leaf_nets {}
foreach side {west east south} {
  set names [dict get $columns $side]
  if {[llength $names] == 0} continue
  set xs {}
  set ys {}
  foreach name $names {
    lassign [ane_macro_pin $name] inst pin x y
    lappend xs $x
    lappend ys $y
  }
  set x_mean [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
  set y_mean [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
  set feed $trunk
  if {$side ne "south"} {
    # A mid-way repeater keeps the far column's trunk slew down
    if {abs($x_mean - $x_root) > 800.0} {
      set feed [ane_clock_buffer ane_macro_${side}_repeater sg13g2_buf_16 \
        [expr {($x_mean + $x_root) / 2.0}] [expr {($y_mean + $y_root) / 2.0}] $feed]
    }
    set feed [ane_clock_buffer ane_macro_${side}_trunk sg13g2_buf_16 $x_mean $y_mean $feed]
  }
  foreach name $names {
    lassign [ane_macro_pin $name] inst pin x y
    set leaf [ane_clock_buffer ane_macro_leaf_[string map {/ _} $name] sg13g2_buf_8 \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 8.0}] $feed]
    $pin connect $leaf
    dict set leaf_nets $name $leaf
  }
}
source $::env(ANE_FLOW_DIR)/place_connect.tcl
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which only the
# built tree gives.
set ::clock_tree_built 1
source $::env(ANE_FLOW_SDC)
estimate_parasitics -placement

# MACRO CLOCK ADVANCE
# Each macro's branch is lengthened by a buffer at a time until the macro is
# clocked no more than 1.1 ns ahead of the mean register arrival at the slow
# corner.
report_wns
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match *u_macro* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
proc ane_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set register_arrival [ane_mean_arrival $register_pins]
foreach name $::ane_macro_clocks {
  set stages 0
  while {1} {
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set advance [expr {$register_arrival - $arrival}]
    if {$advance <= 1.1 || $stages >= 12} break
    lassign [ane_macro_pin $name] inst pin x y
    set net [$pin getNet]
    set base [string map {/ _} $name]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins [get_pins $name/A_CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 14.0}]] \
      -buffer_name ane_macro_delay_${base}_$stages -net_name ane_macro_delay_${base}_$stages
    incr stages
    estimate_parasitics -placement
  }
  puts [format "Macro clock: %s arrives %.3f ns, %.3f ns ahead of the registers' mean, %d added stages" \
    $name $arrival $advance $stages]
}
source $::env(ANE_FLOW_DIR)/place_connect.tcl
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with buffers, since the kit update removes the delay
# cells.
set_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(ANE_FLOW_DIR)/place_connect.tcl
estimate_parasitics -placement

# REPORTS
set report [open $::env(REPORTS_DIR)/cts_macro_clock.txt w]
puts $report [format "register tree mean arrival (slow, late): %.3f ns over %d registers" \
  $register_arrival [llength $register_pins]]
foreach name $::ane_macro_clocks {
  set pin [get_pins $name/A_CLK]
  puts $report [format "%-24s clock late %.3f early %.3f ns, advance %.3f ns" $name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {$register_arrival - [get_property $pin arrival_max_rise]}]]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner \
      -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    if {[llength $paths] > 0} {
      puts $report [format "  %s hold slack at inputs %.3f ns" $corner [get_property [lindex $paths 0] slack]]
    }
  }
}
close $report
report_wns
report_tns
