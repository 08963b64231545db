# MACRO CLOCK LEAD
# The tree step sets each macro's lead on placement estimates, which read
# the macro branch's trunk-to-leaf wires 10 to 25 times faster than
# extraction does, so on extracted wires most macros lead the registers by
# only 0.4 to 0.6 ns at the slow corner (runs/clock_tree.rst). With
# ANE_ECO_MACRO_LEAD set to the lowest and highest lead (ns, slow corner),
# a macro outside that window loses or gains sg13g2_buf_2 delay stages at
# its clock pin. Each stage counts as the mean extracted delay of the
# stages already there, and the count chosen lands nearest the window's
# middle.
proc macro_delay_stages {pin} {
  set stages {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    if {![string match *ane_macro_delay_* [get_full_name $inst]]} break
    lappend stages $inst
    set pin [get_pins -of_objects $inst -filter "direction==input"]
  }
  return [list $stages $pin]
}

proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match */u_macro/* [get_full_name $pin]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

if {[info exists ::env(ANE_ECO_MACRO_LEAD)]} {
  lassign $::env(ANE_ECO_MACRO_LEAD) lead_low lead_high
  set lead_target [expr {($lead_low + $lead_high) / 2.0}]
  set mean [register_mean_arrival]
  set dbu [$block getDbUnitsPerMicron]
  foreach clock_pin [get_pins -hierarchical */u_macro/A_CLK] {
    set name [get_full_name $clock_pin]
    lassign [macro_delay_stages $clock_pin] stages first_input
    set count [llength $stages]
    if {$count == 0} {
      utl::error FLW 927 "$name has no delay stage"
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set stage_delay [expr {($arrival - [get_property $first_input arrival_max_rise]) / $count}]
    set lead [expr {$mean - $arrival}]
    set change 0
    if {$lead < $lead_low || $lead > $lead_high} {
      set change [expr {round(($lead - $lead_target) / $stage_delay)}]
      if {$change < -$count} {
        set change [expr {-$count}]
      }
    }
    puts [format "ECO macro lead %s %.3f ns with %d stages of %.3f ns, change %+d" \
      $name $lead $count $stage_delay $change]

    # Stages nearest the pin go first
    for {set i 0} {$i < -$change} {incr i} {
      set stage [sta::sta_to_db_inst [lindex $stages $i]]
      set input_net [[$stage findITerm A] getNet]
      set output_net [[$stage findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $stage} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output_net
    }

    set box [[[sta::sta_to_db_pin $clock_pin] getInst] getBBox]
    set location [[sta::sta_to_db_pin $clock_pin] getBBox]
    set x [expr {double([$location xMin] + [$location xMax]) / 2.0 / $dbu}]
    set y [expr {double([$box yMin]) / $dbu - 14.0}]
    set base [string map {/ _} [string range $name 0 end-6]]
    for {set i 0} {$i < $change} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -location [list $x $y] \
        -buffer_name ane_macro_delay_${base}_lead_$i -net_name ane_macro_delay_${base}_lead_$i
    }
  }
  legalize
  update_parasitics
  set mean [register_mean_arrival]
  foreach clock_pin [get_pins -hierarchical */u_macro/A_CLK] {
    puts [format "ECO macro lead %s %.3f ns after the change (new wires unextracted)" \
      [get_full_name $clock_pin] [expr {$mean - [get_property $clock_pin arrival_max_rise]}]]
  }
}
