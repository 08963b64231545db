# CHANNEL MOUTHS
# The last overflow of the first runs lay in the channel mouths, where
# each anchor macro's buses leave east-west on Metal3 and Metal5. Metal3
# keeps back less of its tracks here than at placement. A residue of
# overflow is left to the detailed router.
set_global_routing_layer_adjustment Metal3 0.3
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The flow's later incremental rounds fail on that residue unless they
# allow it too.
rename global_route ane_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  ane_global_route {*}$args
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree's repair reads placement estimates, which miss the detours round
# the macro rows: the first routed database missed setup by 3.7 ns and the
# capacitance limit on 165 pins at sign-off, on nets whose extracted load
# was up to twice the estimate. The flow's repair after global routing sees
# those detours. Its margins cover what global-route parasitics still read
# short of extraction on the same database (setup read 1.2 ns better there).
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.05

# The flow leaves the scan enable and test mode free, so that shift paths
# get hold repair. Sign-off holds both constant in each mode, so no setup
# path starts at them there; here their setup paths would only draw the
# repair onto the scan enable's tree, whose slew repair_design handles.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Antenna repair reroutes incrementally too, so it waits for the detailed
# router's own repair loop.
set ::env(SKIP_ANTENNA_REPAIR) 1

# MACRO ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so the router cannot judge
# nets that cross a macro edge. Each macro input gets a diode beside its
# pin, and each gate that a macro output drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::ane_diode_count 0

proc ane_add_diode {name net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ _ ] _} $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::ane_diode_count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set base [string map {/ _} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      ane_add_diode ane_diode_${base}_$pin $net [$box xMin] [expr {[$box yMin] - round(6.0 * $dbu)}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        ane_add_diode ane_diode_${base}_${pin}_$::ane_diode_count $net $x $y
      }
    }
  }
}
puts "Antenna diodes at macro pins: $::ane_diode_count"

source $::env(ANE_FLOW_DIR)/place_connect.tcl
detailed_placement
check_placement -verbose
