# GLOBAL ROUTE PROBE
# A quick global route of a placed database, to judge the floorplan and
# the layer adjustments before the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANE_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
set failed [catch {
  global_route -congestion_iterations 10 -congestion_report_iter_step 10 \
    -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt -verbose
} message]
puts "Probe: global route [expr {$failed ? "did not converge: $message" : "converged"}]"
