# Usage: openroad -exit -no_init scripts/macro_lead.tcl with ANE_ODB, ANE_SDC,
# ANE_SPEF and ANE_LIBS (Liberty files) of one corner, and ANE_OUT set.

foreach name {ANE_ODB ANE_SDC ANE_SPEF ANE_LIBS ANE_OUT} {
  if {![info exists ::env($name)]} {
    puts "macro lead: $name is not set"
    exit 1
  }
}
foreach name {ANE_ODB ANE_SDC ANE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "macro lead: cannot read $::env($name)"
    exit 1
  }
}

# DESIGN
read_db $::env(ANE_ODB)
foreach lib $::env(ANE_LIBS) {
  read_liberty $lib
}
set ::env(ANE_CONSTRAINTS) [file normalize [file dirname [info script]]/../constraints]
read_sdc $::env(ANE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ANE_SPEF)

# LEAD
# Each macro's clock arrival against the mean late arrival of the registers
# on the core clock, at the corner of the Liberty files and SPEF given.
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match */u_macro/* [get_full_name $pin]]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  puts "macro lead: no register clock pins found"
  exit 1
}
set total 0.0
foreach pin $registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]

set report [open $::env(ANE_OUT) w]
puts $report "corner of [file tail $::env(ANE_SPEF)], [file tail $::env(ANE_ODB)]"
puts $report [format "register mean arrival %.3f ns over %d registers" $mean [llength $registers]]
set macros [get_pins -hierarchical */u_macro/A_CLK]
if {[llength $macros] == 0} {
  puts "macro lead: no macro clock pins found"
  exit 1
}
foreach pin $macros {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "macro lead: no arrival at [get_full_name $pin]"
    exit 1
  }
  puts $report [format "%-26s arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
close $report
puts "macro lead: written to $::env(ANE_OUT)"
