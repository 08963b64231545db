read_db $::env(ANE_ODB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(ANE_VIEWS)
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
  utl::error FLW 960 "$::env(ANE_ODB) holds no instance"
}

# ABSTRACT
# The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid,
# and the chip routes over it on TopMetal2 alone. Each layer that holds a
# shape is therefore one obstruction over the block (-bloat_occupied_layers)
# rather than the block's own shapes, whose gaps a chip router would take.
# The supply pins are the grid's TopMetal1 stripes, which the database
# holds as pins of VDD and VSS.
write_abstract_lef -bloat_occupied_layers $out/$top.lef.raw

# The writer ends each obstruction at the block's farthest shape, about
# 1.8 um short of the east edge, so each one is widened to the outline.
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""
}]
set input [open $out/$top.lef.raw]
set lines [split [read $input] "\n"]
close $input
set result {}
set obstruction 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$line eq "  OBS"} {
    set obstruction 1
  } elseif {$obstruction && $line eq "  END"} {
    set obstruction 0
  } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
    lappend result $line "     RECT  $outline ;"
    continue
  } elseif {$obstruction && [lindex $words 0] eq "RECT"} {
    continue
  } elseif {$obstruction} {
    utl::error FLW 961 "Unexpected obstruction line in the abstract: $line"
  }
  lappend result $line
}
set output [open $out/$top.lef w]
puts -nonewline $output [join $result "\n"]
close $output
file delete $out/$top.lef.raw

# NETLISTS
# Fill and decap cells have no signal pin and are left out of the timing
# netlist, as sign-off leaves them out. Antenna diodes stay, since they
# load their nets and the SPEF names their pins.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "Views: physical-only masters [lsort $physical]"
write_verilog -remove_cells $physical $out/${top}_timing.v
write_verilog -include_pwr_gnd $out/${top}_lvs.v
