source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(ANE_ODB)]
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# Every name in the flow's constraints must match, and every endpoint must
# be constrained.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    puts "Check: unmatched constraint: $line"
    incr failures
  }
}

# Chains are stitched after global placement, so endpoints are judged once
# scan_in[0] drives a chain. An endpoint that only a set_max_delay bounds
# is constrained, though check_setup lists it.
set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
set stitched [expr {$scan_in ne "NULL" && [llength [$scan_in getITerms]] > 0}]
if {$stitched} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  foreach line [split $messages "\n"] {
    if {![regexp {^  (\S+)$} $line - name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      puts "Check: unconstrained: $name"
      incr failures
    }
  }
}

# MACROS
# Each macro is placed and fixed, on the manufacturing grid, inside the
# core and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Check: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "Check: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Check: macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "Check: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}

# SUPPLIES
# Every supply pin is on a supply net, and both nets reach every pin
# through the grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Check: $net grid: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 910 "$failures flow checks failed on $::env(ANE_ODB)"
}
puts "Flow checks passed on $::env(ANE_ODB)"
