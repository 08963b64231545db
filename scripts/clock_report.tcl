# Usage: openroad -exit -no_init scripts/clock_report.tcl with ANE_ODB, ANE_SDC,
# ANE_SPEF and ANE_LIBS (Liberty files) of one corner, and ANE_OUT set.

proc fail {message} {
  puts "clock report: FAIL $message"
  exit 1
}

# INPUTS
foreach name {ANE_ODB ANE_SDC ANE_SPEF ANE_LIBS ANE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ANE_ODB) $::env(ANE_SDC) $::env(ANE_SPEF) {*}$::env(ANE_LIBS)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
file delete -force $::env(ANE_OUT)

# DESIGN
if {[catch {read_db $::env(ANE_ODB)} message]} {
  fail "cannot load $::env(ANE_ODB): $message"
}
foreach lib $::env(ANE_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot load $lib: $message"
  }
}
set ::env(ANE_CONSTRAINTS) [file normalize [file dirname [info script]]/../constraints]
if {[catch {read_sdc $::env(ANE_SDC)} message]} {
  fail "cannot load $::env(ANE_SDC): $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(ANE_SPEF)} message]} {
  fail "cannot load $::env(ANE_SPEF): $message"
}

# ARRIVALS
# The property reads -INF on a pin that no clock reaches, which Tcl would
# take for a number, so only a plain decimal is accepted.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $value]} {
    fail "no numeric arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc summary {arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    return [format "%9d %8s %8s %8s %8s" 0 - - - -]
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  return [format "%9d %8.3f %8.3f %8.3f %8.3f" $count $low $mean $high [expr {$high - $low}]]
}

# REGISTERS BY CLOCK
set clock_names {clk pclk}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is not defined in $::env(ANE_SDC)"
  }
  set registers($name) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      set macro_clock([get_full_name $pin]) $name
      continue
    }
    set pin_arrival($pin) [arrival $pin]
    lappend registers($name) $pin
  }
  if {[llength $registers($name)] == 0} {
    fail "clock $name reaches no register clock pins"
  }
}

# CLOCK SOURCES
# Each clock net is traced back through buffers and inverters to the
# nearest clock gate or port, and the answer is kept for every net passed.
proc clock_source {pin} {
  global source_of
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "[get_full_name $pin] has no net"
  }
  set passed {}
  while {true} {
    set name [get_full_name $net]
    if {[info exists source_of($name)]} {
      set found $source_of($name)
      break
    }
    lappend passed $name
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      set found [list port [get_full_name [lindex $ports 0]]]
      break
    }
    set drivers {}
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] != 1} {
      fail "clock net $name has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[get_property $cell is_clock_gate]} {
      set found [list gate [get_full_name $cell]]
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      fail "clock net $name is driven by [get_full_name $cell] ([get_property $cell ref_name]), neither a buffer nor a clock gate"
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {[llength $net] != 1} {
      fail "[get_full_name $cell] has no single input net"
    }
  }
  foreach name $passed {
    set source_of($name) $found
  }
  return $found
}

# GATED GROUPS
set gates {}
foreach cell [get_cells *] {
  if {[get_property $cell is_clock_gate]} {
    lappend gates [get_full_name $cell]
  }
}
foreach gate $gates {
  set clock_pin [get_pins -quiet $gate/CLK]
  if {$clock_pin eq ""} {
    fail "clock gate $gate has no CLK pin"
  }
  set gate_arrival($gate) [arrival $clock_pin]
  set gate_feed($gate) [lindex [clock_source $clock_pin] 1]
  set behind($gate) {}
  set gate_clock($gate) -
}
foreach name $clock_names {
  set ungated($name) {}
  foreach pin $registers($name) {
    lassign [clock_source $pin] kind source
    if {$kind eq "gate"} {
      lappend behind($source) $pin_arrival($pin)
      set gate_clock($source) $name
    } else {
      lappend ungated($name) $pin_arrival($pin)
    }
  }
}

# MACROS
set macros [get_pins -quiet -hierarchical */u_macro/A_CLK]
if {[llength $macros] == 0} {
  fail "no macro clock pins (*/u_macro/A_CLK)"
}
foreach pin $macros {
  set name [get_full_name $pin]
  set macro_arrival($name) [arrival $pin]
  if {![info exists macro_clock($name)]} {
    fail "$name is reached by no clock"
  }
}
set clk_arrivals {}
foreach pin $registers(clk) {
  lappend clk_arrivals $pin_arrival($pin)
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]

# REPORT
if {[catch {open $::env(ANE_OUT) w} report]} {
  fail "cannot write $::env(ANE_OUT): $report"
}
puts $report "Clock insertion delay and skew: late arrival from the clock port, in ns"
puts $report "corner [file rootname [file tail [lindex $::env(ANE_LIBS) 0]]]"
puts $report "database $::env(ANE_ODB)"
puts $report "parasitics $::env(ANE_SPEF)"
puts $report ""

puts $report "CLOCKS"
puts $report [format "%-6s %9s %8s %8s %8s %8s" clock registers min mean max skew]
foreach name $clock_names {
  set arrivals {}
  foreach pin $registers($name) {
    lappend arrivals $pin_arrival($pin)
  }
  puts $report [format "%-6s %s" $name [summary $arrivals]]
}
foreach name $clock_names {
  set pairs {}
  foreach pin $registers($name) {
    lappend pairs [list $pin_arrival($pin) [get_full_name $pin]]
  }
  set pairs [lsort -real -index 0 $pairs]
  lassign [lindex $pairs 0] early_arrival early_pin
  lassign [lindex $pairs end] late_arrival late_pin
  puts $report [format "%-6s earliest %s (%.3f), latest %s (%.3f)" $name $early_pin $early_arrival $late_pin $late_arrival]
}
puts $report ""

# Worst skew first within each clock. A gate with no register behind it
# has no clock of its own and comes last.
set width 7
foreach gate $gates {
  set width [expr {max($width, [string length $gate])}]
}
set row_format "%-6s %-${width}s %-${width}s %8s %s"
puts $report "GATED GROUPS ([llength $gates] clock gates)"
puts $report [format $row_format clock group "fed by" gate [format "%9s %8s %8s %8s %8s" registers min mean max skew]]
foreach name [concat $clock_names -] {
  set rows {}
  foreach gate $gates {
    if {$gate_clock($gate) eq $name} {
      set figures [summary $behind($gate)]
      set skew [lindex $figures end]
      if {$skew eq "-"} {
        set skew -1
      }
      lappend rows [list $skew [format $row_format $name $gate $gate_feed($gate) [format %.3f $gate_arrival($gate)] $figures]]
    }
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $report [lindex $row 1]
  }
  if {$name ne "-"} {
    puts $report [format $row_format $name ungated $name - [summary $ungated($name)]]
  }
}
puts $report ""

puts $report "MACRO CLOCK PINS"
puts $report [format "%-28s %-6s %8s %8s" pin clock arrival lead]
foreach pin $macros {
  set name [get_full_name $pin]
  puts $report [format "%-28s %-6s %8.3f %8.3f" $name $macro_clock($name) $macro_arrival($name) [expr {$clk_mean - $macro_arrival($name)}]]
}
puts $report [format "lead: mean clk register arrival (%.3f) minus the macro's" $clk_mean]
close $report
puts "clock report: written to $::env(ANE_OUT)"
