# GLOBAL-ROUTE ESTIMATE AGAINST EXTRACTION
# Writes each signal net's wire capacitance as the flow's repair after
# global routing reads it: the global-routed database routed again and the
# platform's layer RC. scripts/grt_calibrate.py sets these figures against
# signoff's extraction of the routed database. A report, not a check: it
# fails only when it cannot read its inputs. Run through the flow's run
# target with ANE_ODB=5_1_grt.odb and ANE_OUT=<file>.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANE_ODB) [file rootname $::env(ANE_ODB)].sdc
# Guides read from a file give no parasitics, so the database is routed
# globally again with the flow's layer adjustments and those of its
# global-route stage.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.3
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

set scene [sta::find_scene slow]
if {$scene eq "NULL" || $scene eq ""} {
  utl::error FLW 920 "grt_calibrate: no slow scene"
}
set out [open $::env(ANE_OUT) w]
puts $out "# net wire_ff pins (scene slow, global-route estimate)"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} continue
  set wire [sta::Net_wire_capacitance $sta_net $scene max]
  puts $out [format "%s %.3f %d" [$net getName] [expr {$wire * 1e15}] [llength [$net getITerms]]]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 921 "grt_calibrate: no signal net written"
}
puts "grt_calibrate: $count nets written to $::env(ANE_OUT)"
