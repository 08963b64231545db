source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]

proc step {label} {
  puts [format "ECO step %-24s %5d s" $label [expr {[clock seconds] - $::started}]]
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO slack %-16s %-4s setup WNS %7.3f TNS %9.2f  hold WNS %7.3f TNS %9.2f ns" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# START DATABASE
read_db $::env(ANE_ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The tree builder names its buffers clkbuf_*, so their presence marks a
# database with a built tree.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(ANE_FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# As at global routing (flow/grt_pre.tcl): sign-off holds the scan enable
# and test mode constant in each mode, so no setup path starts at them.
set_false_path -setup -from [get_ports {scan_en test_mode}]
puts "ECO start $::env(ANE_ECO_START): routed $routed, clock tree $::clock_tree_built"

# An unrouted start serves only as a trial, which stops before routing.
set trial [expr {[info exists ::env(ANE_ECO_TRIAL)] && $::env(ANE_ECO_TRIAL)}]
if {!$routed && !$trial} {
  utl::error FLW 923 "$::env(ANE_ECO_START) is not routed, and ANE_ECO_TRIAL is not set"
}

# Each cell and, on a routed start, each net as it stands at the start, for
# locking and for finding the nets to route again.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set start_nets [$net getName] [net_pins $net]
    }
  }
}

# PARASITICS
# Repair works on placement estimates with the update's wire capacitance.
# The routed result is extracted with the update's rules only after
# detailed routing, because extraction reorders the wires, which the
# detailed router then reads as non-orthogonal (DRT-1010).
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
# Repair on a routed start may instead read extracted parasitics, one SPEF
# for each corner (ANE_ECO_SPEF_<corner>), which see the real wires. The
# resizer then gives each net that it changes no wire at all, so those nets
# read short until the next extraction; the setup margin covers part of it.
set ::ane_parasitics -placement
if {[info exists ::env(ANE_ECO_PARASITICS)]} {
  switch $::env(ANE_ECO_PARASITICS) {
    placement {}
    global_routing { set ::ane_parasitics -global_routing }
    spef { set ::ane_parasitics spef }
    default { utl::error FLW 924 "Unknown ANE_ECO_PARASITICS $::env(ANE_ECO_PARASITICS)" }
  }
}
proc update_parasitics {} {
  if {$::ane_parasitics ne "spef"} {
    estimate_parasitics $::ane_parasitics
  }
}
if {$::ane_parasitics eq "spef"} {
  foreach corner $::env(CORNERS) {
    set name ANE_ECO_SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      utl::error FLW 925 "ANE_ECO_PARASITICS is spef, and $name names no file"
    }
    read_spef -corner $corner $::env($name)
  }
} else {
  estimate_parasitics -placement
}
report_slack start
step start

# FILL
# Fill goes back where the ECO leaves room, under its own name, so that
# the unchanged rows stay as they were.
set fills {}
if {$routed} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fills [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# BANNED CELLS
# A master without a cell in the update's Liberty is banned. Each banned
# cell is rebuilt from the remaining cells. The cell that drives the old
# output keeps the old name, origin and orientation, and a second cell goes
# into the rest of the old footprint where it fits. Cells placed so are
# legal and stay locked. Repair falls back to the rebuilt master, never to
# the banned one.
set fitted {}
set rebuilt {}

proc add_cell {name master_name x y orient connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc pin_nets {inst pins} {
  set nets {}
  foreach pin $pins {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  return $nets
}

proc width {master_name} {
  return [[[ord::get_db] findMaster $master_name] getWidth]
}

# Inputs by setup slack, the most critical first.
proc by_slack {inst pins} {
  set ranked {}
  foreach pin $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      return {}
    }
    set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    lappend ranked [list $pin $slack]
  }
  return [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]
}

# A four-input NAND or NOR becomes a three-input gate of the same kind
# with the two least critical inputs joined first by an AND or OR.
proc rebuild_wide_gate {inst order output_master pair_master} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set footprint [[$inst getMaster] getWidth]
  lassign $order first second third fourth
  lassign [pin_nets $inst [list $first $second $third $fourth Y]] net1 net2 net3 net4 output
  odb::dbInst_destroy $inst

  set joined [odb::dbNet_create [ord::get_db_block] ${name}_eco]
  add_cell $name $output_master $x $y $orient [list A $joined B $net1 C $net2 Y $output]
  dict set ::rebuilt $name $output_master
  set pair_x $x
  if {[width $output_master] + [width $pair_master] <= $footprint} {
    set pair_x [expr {$x + [width $output_master]}]
    dict set ::fitted ${name}_eco1 1
  }
  add_cell ${name}_eco1 $pair_master $pair_x $y $orient [list A $net3 B $net4 X $joined]
}

# A 4:1 multiplexer becomes three 2:1 multiplexers, S0 first and S1 last,
# as the cell's function gives.
proc rebuild_mux {inst} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set footprint [[$inst getMaster] getWidth]
  set mux_width [width sg13g2_mux2_1]
  lassign [pin_nets $inst {A0 A1 A2 A3 S0 S1 X}] a0 a1 a2 a3 s0 s1 output
  odb::dbInst_destroy $inst

  set low [odb::dbNet_create [ord::get_db_block] ${name}_eco_low]
  set high [odb::dbNet_create [ord::get_db_block] ${name}_eco_high]
  add_cell $name sg13g2_mux2_1 $x $y $orient [list A0 $low A1 $high S $s1 X $output]
  dict set ::rebuilt $name sg13g2_mux2_1
  set low_x $x
  if {2 * $mux_width <= $footprint} {
    set low_x [expr {$x + $mux_width}]
    dict set ::fitted ${name}_eco1 1
  }
  add_cell ${name}_eco1 sg13g2_mux2_1 $low_x $y $orient [list A0 $a0 A1 $a1 S $s0 X $low]
  add_cell ${name}_eco2 sg13g2_mux2_1 $x $y $orient [list A0 $a2 A1 $a3 S $s0 X $high]
}

# A delay cell becomes two buffers in its footprint, the output buffer at
# the old origin. Hold repair adds buffers where the pair is shorter than
# the delay cell was.
proc rebuild_delay {inst} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set buffer_width [width sg13g2_buf_1]
  lassign [pin_nets $inst {A X}] input output
  odb::dbInst_destroy $inst

  set middle [odb::dbNet_create [ord::get_db_block] ${name}_eco]
  add_cell $name sg13g2_buf_1 $x $y $orient [list A $middle X $output]
  add_cell ${name}_eco1 sg13g2_buf_1 [expr {$x + $buffer_width}] $y $orient [list A $input X $middle]
  dict set ::rebuilt $name sg13g2_buf_1
  dict set ::fitted ${name}_eco1 1
}

# Slack is read before the first edit, which would start a new timing update.
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend banned $inst [by_slack $inst {A B C D}]
  }
}
set replaced {}
foreach {inst order} $banned {
  set master [[$inst getMaster] getName]
  dict incr replaced $master
  switch $master {
    sg13g2_nand4_1 { rebuild_wide_gate $inst $order sg13g2_nand3_1 sg13g2_and2_1 }
    sg13g2_nor4_1 { rebuild_wide_gate $inst $order sg13g2_nor3_1 sg13g2_or2_1 }
    sg13g2_nor4_2 { rebuild_wide_gate $inst $order sg13g2_nor3_2 sg13g2_or2_2 }
    sg13g2_mux4_1 { rebuild_mux $inst }
    sg13g2_dlygate4sd1_1 -
    sg13g2_dlygate4sd2_1 -
    sg13g2_dlygate4sd3_1 { rebuild_delay $inst }
    default { utl::error FLW 920 "No rebuild for banned cell [$inst getName] ($master)" }
  }
}
dict for {master count} $replaced {
  puts "ECO replaced $count $master"
}
puts "ECO replaced [expr {[llength $banned] / 2}] banned cells, [dict size $fitted] new cells fit the old footprints"
global_connect
step replace

# LEGALIZATION
# Every start cell and every cell fitted into an old footprint is locked,
# so only the other new cells move, and the start cells that setup repair
# had to let grow past their room.
set moving {}
# Start cells that a step moved on purpose, with their new legal location,
# which repair keeps as their home.
set relocated {}
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} continue
    set name [$inst getName]
    if {[dict exists $::moving $name]} continue
    if {[dict exists $::start_cells $name] || [dict exists $::fitted $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize
update_parasitics
report_slack replaced
step legalize

# REPAIR
# Slew, capacitance and setup at both corners, then hold with buffers only,
# since the update has no delay cell. Hold is left alone before the tree,
# where the clocks are ideal. Buffer removal is off, so that no start cell
# goes.

# A start cell that repair enlarges keeps its start location and grows
# into the room on its right. Where that room is too small, the cell takes
# the largest size of its kind that fits, is kept from further sizing, and
# the repair runs again, so that no start cell has to move.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set held {}

proc room {inst occupied} {
  set box [$inst getBBox]
  set x [$box xMin]
  set limit $x
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span row_x0 row_x1
    if {$x >= $row_x0 && $x < $row_x1} {
      set limit $row_x1
    }
  }
  foreach span [dict get $occupied [$box yMin]] {
    lassign $span other_x0 other_x1 other
    if {$other ne [$inst getName] && $other_x1 > $x && $other_x0 < $limit} {
      set limit [expr {max($x, $other_x0)}]
    }
  }
  return [expr {$limit - $x}]
}

# Sizes of a kind share the name up to the drive strength.
proc sizes {master_name} {
  regsub {_[0-9]+$} $master_name {} kind
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${kind}_\[0-9\]+\$" [$master getName]] &&
          [llength [get_lib_cells -quiet */[$master getName]]] > 0} {
        lappend found [list $master [$master getWidth]]
      }
    }
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Start cells that grew past the room on their right, after each grown
# start cell is put back at its start location.
proc overgrown {} {
  set block [ord::get_db_block]
  set grown {}
  set occupied {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $::start_cells $name] && ![dict exists $::fitted $name]} continue
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] master x y orient width
      if {[dict exists $::relocated $name]} {
        lassign [dict get $::relocated $name] x y
      }
      if {[$inst getLocation] ne [list $x $y]} {
        $inst setLocation $x $y
      }
      if {[[$inst getMaster] getWidth] > $width} {
        lappend grown $inst
      }
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
  }
  set found {}
  foreach inst $grown {
    set room [room $inst $occupied]
    if {[[$inst getMaster] getWidth] > $room} {
      lappend found [list $inst $room]
    }
  }
  return $found
}

# The ECO level keeps every start cell in place. A repair of the level's
# own routed database (ANE_ECO_IN_PLACE = 0) lets grown cells move instead.
set ::in_place [expr {![info exists ::env(ANE_ECO_IN_PLACE)] || $::env(ANE_ECO_IN_PLACE)}]
proc fit_grown {} {
  set refitted {}
  if {!$::in_place} {
    foreach item [overgrown] {
      dict set ::moving [[lindex $item 0] getName] 1
    }
    return {}
  }
  foreach item [overgrown] {
    lassign $item inst room
    set name [$inst getName]
    if {[dict exists $::moving $name]} continue
    lassign [dict get $::start_cells $name] master x y
    if {[dict exists $::rebuilt $name]} {
      set master [dict get $::rebuilt $name]
    }
    set best [[ord::get_db] findMaster $master]
    foreach size [sizes $master] {
      if {[$size getWidth] <= $room && [$size getWidth] >= [$best getWidth]} {
        set best $size
      }
    }
    if {$best ne [$inst getMaster]} {
      $inst swapMaster $best
    }
    $inst setLocation $x $y
    lappend refitted $inst
  }
  return $refitted
}

# Each round holds the cells that it cut back, so the rounds end. On the
# layout of d8df496 the kit update's setup repair cut back one more cell in
# each of its first four rounds, so the bound stops only a runaway.
proc repair_in_place {args} {
  for {set round 1} {$round <= 12} {incr round} {
    {*}$args
    set refitted [fit_grown]
    puts "ECO $args, round $round: [llength $refitted] cells cut back to fit their row"
    if {[llength $refitted] == 0} {
      return
    }
    foreach inst $refitted {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  utl::error FLW 922 "Repair still enlarges start cells past their room: $args"
}

# CLOCK BUFFERS ACROSS A MACRO
# The tree builder set a few buffers of the register tree on the far side
# of a stat macro from their driver and every load, so that the branch
# crosses the macro twice. clkbuf_5_28_0_clk_regs stood above u_stat_b,
# 144 um from the seven leaves in the channel below it that it drives, and
# the two scan-out registers on two of those leaves reached the port
# registers' mean 0.47 ns late at the slow corner of 5fcffc5, against the
# 0.5 ns that the clocks check allows (runs/clock_tree.rst). With
# ANE_ECO_CLOCK_DETOUR set (um), a buffer on a clock net that stands
# further than that outside the box of its driver's pin and its loads'
# pins moves to the nearest point of that box, to be legalized with the
# new cells, and then stays there as its home. The rounds repeat while a
# move changes another buffer's box.
# A moved buffer's nets keep their extracted wires until the next
# extraction, so the repair that follows reads the old, later arrivals;
# the second routed pass reads the new ones.
proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_detours {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$inst getITerms]] > 4} continue
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} continue
    set points {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_center $iterm]
      }
    }
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [pin_center $iterm]
      }
    }
    foreach bterm [$in_net getBTerms] {
      lappend points [pin_center $bterm]
    }
    if {[llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [pin_center $output] x y
    set to_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set to_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set outside [expr {double(abs($to_x - $x) + abs($to_y - $y)) / $dbu}]
    if {$outside > $limit} {
      lappend moves $inst [expr {$to_x - $x}] [expr {$to_y - $y}] $outside
    }
  }
  foreach {inst dx dy outside} $moves {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    dict set ::moving [$inst getName] 1
    dict set ::detoured [$inst getName] 1
    puts [format "ECO clock buffer %s moved %.1f um into the box of its pins" [$inst getName] $outside]
  }
  return [expr {[llength $moves] / 4}]
}
if {[info exists ::env(ANE_ECO_CLOCK_DETOUR)]} {
  set ::detoured {}
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set count [clock_detours $::env(ANE_ECO_CLOCK_DETOUR)]
    incr total $count
    if {$count == 0} break
  }
  if {$count != 0} {
    utl::error FLW 928 "Clock buffers still stand outside the box of their pins after $round rounds"
  }
  puts "ECO clock buffers moved: $total"
  legalize
  foreach name [dict keys $::detoured] {
    dict set ::relocated $name [[$block findInst $name] getLocation]
    dict unset ::moving $name
  }
  update_parasitics
}

source $::env(ANE_FLOW_DIR)/eco/macro_lead.tcl

# CLOCK LEAVES
# A register clock pin whose slew at the slow corner exceeds
# ANE_ECO_CLOCK_SLEW (ns) gets a leaf buffer of its own net, one for each
# group of such pins on that net within 100 um of the group's first pin,
# placed at the group's mean. The tree builder fed some channel registers
# straight from a higher level of the tree over a long wire. On the layout
# of d8df496 it fed two gate clones about 890 um apart from one delay
# buffer, and a single leaf at their mean left both on long wires, which
# the next pass buffered again.
if {[info exists ::env(ANE_ECO_CLOCK_SLEW)]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set far {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::env(ANE_ECO_CLOCK_SLEW)} {
      set net [get_nets -of_objects $pin]
      dict lappend far [get_full_name $net] $pin
      puts [format "ECO clock pin %s slew %.3f ns on %s" [get_full_name $pin] $slew [get_full_name $net]]
    }
  }

  # Groups of pins, each within reach of its group's first pin
  set leaf 0
  dict for {net pins} $far {
    set groups {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {double([$box yMin])}]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] x0 y0 members
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
          lset groups $i [list $x0 $y0 [concat $members [list [list $pin $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $pin $x $y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set xs 0.0
      set ys 0.0
      set loads {}
      foreach member $members {
        lassign $member pin x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend loads $pin
      }
      set x [expr {$xs / [llength $members] / $dbu}]
      set y [expr {$ys / [llength $members] / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name ane_clock_leaf_$leaf -net_name ane_clock_leaf_$leaf
      incr leaf
    }
  }
  puts "ECO clock leaves added: $leaf"
  legalize
  update_parasitics
}

# With extracted parasitics a new buffer's nets read as bare pins, so
# repair_design placed buffers blind: on the routed database of 329bc2b it
# took setup from -0.775 to -3.144 ns and slew misses from 42 to 92.
if {$::ane_parasitics ne "spef"} {
  repair_in_place repair_design -verbose
}

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# The global-route repair reads some long nets short of extraction, so
# their drivers miss Liberty's slew or capacitance limit at sign-off
# (runs/route_repair.rst). With ANE_ECO_ELECTRICAL set, each such net is
# mended at every corner. With ANE_ECO_ELECTRICAL = 1 the driver takes the
# next size of its kind, which keeps the net and its extracted wire, so the
# next report judges the change exactly; a driver with no larger size gets
# a sg13g2_buf_8. With ANE_ECO_ELECTRICAL = buffer no cell is sized and
# every such net gets the buffer. A net whose loads all stand in one
# channel between two macros gets it at the channel's mouth on the side
# away from the die edge, where the wire enters, so that driver and buffer
# each drive about half of the detour; any other net gets it beside the
# driver's pin. A buffered net still reads its old wire at the driver, so
# it is not judged again here; the extraction after routing judges it. In
# the first trial of the sizing branch on the routed database, detailed
# routing did not converge (runs/route_repair.rst).
proc electrical_misses {round} {
  set file $::env(REPORTS_DIR)/eco_electrical_$round.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set misses {}
  while {[gets $stream line] >= 0} {
    if {[string first VIOLATED $line] < 0} continue
    set name [lindex [split [string trim $line]] 0]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 926 "Electrical miss on an unknown pin: $line"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    dict lappend misses [$net getName] $line
  }
  close $stream
  return $misses
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The resizer's insert_buffer stops with EST-0104 once a cell has been
# swapped in the same session, so the buffer is added in the database: it
# takes the net's loads onto a new net of its own name. It stands at the
# driver's pin, or, behind a driver of drive 8 or more, whose wire is then
# the cause, halfway to the loads' centre.
# The channels between vertically stacked macros, as boxes, each with the
# x of its mouth: the end away from the nearer die edge.
proc macro_channels {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set channels {}
  foreach upper $boxes {
    foreach lower $boxes {
      if {$upper eq $lower} continue
      set x0 [expr {max([$upper xMin], [$lower xMin])}]
      set x1 [expr {min([$upper xMax], [$lower xMax])}]
      set y0 [$lower yMax]
      set y1 [$upper yMin]
      if {$x1 - $x0 < 100 * $dbu || $y1 <= $y0 || $y1 - $y0 > 100 * $dbu} continue
      if {$x0 - [$die xMin] > [$die xMax] - $x1} {
        set mouth [expr {$x0 + 10 * $dbu}]
      } else {
        set mouth [expr {$x1 - 10 * $dbu - [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]}]
      }
      lappend channels [list $x0 $y0 $x1 $y1 $mouth]
    }
  }
  return $channels
}

# The channel that holds every load of the net, the given instance's pins
# left out, and not the driver, or none. A net that already ends on a
# drive buffer at a mouth misses on its driver's side, so it has none.
proc load_channel {net driver skip} {
  set inside {}
  foreach channel $::ane_channels {
    lassign $channel x0 y0 x1 y1
    set all 1
    set count 0
    set drive_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $skip} continue
      if {[regexp {^ane_drive_[0-9]+_buf$} [[$iterm getInst] getName]]} {
        set drive_load 1
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set all 0
        break
      }
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_inside [expr {$dx >= $x0 && $dx <= $x1 && $dy >= $y0 && $dy <= $y1}]
    if {$all && $count > 0 && !$driver_inside && !$drive_load && [llength [$net getBTerms]] == 0} {
      return $channel
    }
  }
  return {}
}

proc add_drive_buffer {net driver name} {
  set block [ord::get_db_block]
  # The buffer and its net take different names: signoff reads a SPEF
  # name map where an instance and a net of one name meet, and counts
  # such a net as without parasitics (runs/route_repair.rst).
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buf]
  set out [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  set box [$driver getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set channel [load_channel $out $driver $inst]
  if {$channel ne ""} {
    # The buffers of one channel take its rows in turn, a row pitch apart
    # and clear of the macro edges, and a further column of 8 um into the
    # channel for each full set of rows. At one point, 32 buffers legalized
    # into a knot where two Metal5 stripes also cross the channel, and
    # detailed routing did not converge there (runs/power_grid.rst).
    lassign $channel x0 y0 x1 y1 mouth
    set dbu [$block getDbUnitsPerMicron]
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {max(1, ($y1 - $y0 - 10 * $dbu) / $pitch)}]
    set index [expr {[dict exists $::ane_mouth_index $channel] ? [dict get $::ane_mouth_index $channel] : 0}]
    dict set ::ane_mouth_index $channel [expr {$index + 1}]
    set inward [expr {$mouth < ($x0 + $x1) / 2 ? 1 : -1}]
    set x [expr {$mouth + $inward * ($index / $rows) * 8 * $dbu}]
    set y [expr {$y0 + 5 * $dbu + ($index % $rows) * $pitch}]
    incr ::ane_mouth_buffers
    puts "ECO electrical: $name at the channel mouth ([expr {$x / 1000.0}], [expr {$y / 1000.0}] um)"
  } elseif {[regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive] && $drive >= 8} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set load [$iterm getBBox]
      set sx [expr {$sx + [$load xMin]}]
      set sy [expr {$sy + [$load yMin]}]
      incr count
    }
    if {$count > 0} {
      set x [expr {round(($x + $sx / $count) / 2.0)}]
      set y [expr {round(($y + $sy / $count) / 2.0)}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::moving ${name}_buf 1
}

# The smallest size of the master's kind with at least the given drive,
# read from the name's suffix, or none.
proc larger_size {master drive} {
  foreach item [sizes [$master getName]] {
    if {[regexp {_([0-9]+)$} [$item getName] -> size] && $size >= $drive && $size > 0 &&
        [$item getWidth] > [$master getWidth] &&
        ![get_property [lindex [get_lib_cells */[$item getName]] 0] dont_use]} {
      return $item
    }
  }
  return ""
}

# A closing pass may judge the first round with a margin (percent,
# ANE_ECO_ELECTRICAL_MARGIN): each wire then reads that much heavier, so
# that a net just under a limit, which a neighbour's new wire can push
# over, gets its buffer too. The margin is read from copies of the SPEFs
# with a larger capacitance unit, and the true SPEFs are read back before
# any edit, so that timing repair sees the real wires.
set ::ane_electrical_margin [expr {[info exists ::env(ANE_ECO_ELECTRICAL_MARGIN)] ? $::env(ANE_ECO_ELECTRICAL_MARGIN) : 0}]
if {![string is double -strict $::ane_electrical_margin] || $::ane_electrical_margin < 0 || $::ane_electrical_margin >= 50} {
  utl::error FLW 928 "ANE_ECO_ELECTRICAL_MARGIN must be a percentage under 50"
}
proc read_scaled_spefs {scale} {
  foreach corner $::env(CORNERS) {
    set path $::env(ANE_ECO_SPEF_[string toupper $corner])
    if {$scale != 1.0} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> value unit]} {
        utl::error FLW 929 "No *C_UNIT line in $path"
      }
      regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
      set path $::env(OBJECTS_DIR)/eco_margin_$corner.spef
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
    }
    read_spef -corner $corner $path
  }
  puts [format "ECO electrical: parasitics read at %.3f times their capacitance" $scale]
}

set ::electrical_mode [expr {[info exists ::env(ANE_ECO_ELECTRICAL)] ? $::env(ANE_ECO_ELECTRICAL) : 0}]
if {$::electrical_mode ni {0 1 buffer ""}} {
  utl::error FLW 927 "Unknown ANE_ECO_ELECTRICAL $::electrical_mode"
}
if {$::ane_parasitics eq "spef" && $::electrical_mode ni {0 ""}} {
  set ::ane_channels [macro_channels]
  set ::ane_mouth_buffers 0
  set ::ane_mouth_index {}
  set ::ane_drive_index 0
  puts "ECO electrical: [llength $::ane_channels] macro channels"
  set buffered {}
  set sized 0
  for {set round 1} {$round <= 4} {incr round} {
    if {$round == 1 && $::ane_electrical_margin > 0} {
      read_scaled_spefs [expr {1.0 / (1.0 - $::ane_electrical_margin / 100.0)}]
      set misses [electrical_misses $round]
      read_scaled_spefs 1.0
    } else {
      set misses [electrical_misses $round]
    }
    set open 0
    dict for {name lines} $misses {
      if {[dict exists $buffered $name]} continue
      incr open
      set net [$block findNet $name]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        # A port's slew comes from its set_driving_cell; no cell here mends it.
        puts "ECO electrical round $round: $name is driven by a port, left as it is: [lindex $lines 0]"
        dict set buffered $name port
        continue
      }
      # The drive that the worst line asks for, with a quarter to spare:
      # slew and load both fall about in proportion to the drive.
      set ratio 1.0
      foreach line $lines {
        lassign [split [regsub -all {\s+} [string trim $line] " "]] pin limit value
        set ratio [expr {max($ratio, 1.25 * $value / $limit)}]
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      regexp {_([0-9]+)$} [$master getName] -> drive
      set larger [expr {$::electrical_mode eq "buffer" ? "" : [larger_size $master [expr {$drive * $ratio}]]}]
      puts [format "ECO electrical round %d: %s from %s (%s), %d pins, drive x%.2f: %s" \
        $round $name [$inst getName] [$master getName] [llength $lines] $ratio [lindex $lines 0]]
      if {$larger ne ""} {
        $inst swapMaster $larger
        dict set moving [$inst getName] 1
        incr sized
      } else {
        # A later pass or level finds the earlier drive buffers in place,
        # so each new one takes the first free index.
        while {[$block findNet ane_drive_$::ane_drive_index] ne "NULL" ||
               [$block findInst ane_drive_${::ane_drive_index}_buf] ne "NULL"} {
          incr ::ane_drive_index
        }
        add_drive_buffer $net $driver ane_drive_$::ane_drive_index
        dict set buffered $name ane_drive_$::ane_drive_index
      }
    }
    puts "ECO electrical round $round: $open nets with a miss"
    if {$open == 0} break
  }
  puts "ECO electrical: $sized drivers sized up, [dict size $buffered] drive buffers added or ports left, $::ane_mouth_buffers of them at a channel mouth"
  legalize
  report_slack electrical
  step electrical
}

# New buffers land beside locked cells, which costs some of the repaired
# slack, so repair and legalization alternate.
proc setup_slack {} {
  update_parasitics
  return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) \
    {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]}]]
}
set setup_repair [list repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffer_removal -verbose]
# With extracted parasitics the resizer cannot rebuffer a net (RSZ-0075),
# so setup is repaired by sizing and pin swaps alone.
if {$::ane_parasitics eq "spef"} {
  lappend setup_repair -skip_buffering -skip_gate_cloning
}
for {set round 1} {$round <= 3} {incr round} {
  repair_in_place {*}$setup_repair
  legalize
  if {[setup_slack] >= 0} break
}

# Where setup still fails, the held cells are freed and may grow and move,
# because the period outranks the start placement.
if {[setup_slack] < 0} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set held {}
  {*}$setup_repair
  foreach item [overgrown] {
    dict set moving [[lindex $item 0] getName] 1
  }
  puts "ECO setup repair lets [dict size $moving] start cells move"
  legalize
}
if {$::clock_tree_built} {
  repair_in_place repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
}
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
global_connect
update_parasitics
report_slack repaired
step repair

# CHANGED CELLS
set changed {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_cells $name]} {
    dict set changed $name added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed $name resized
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    dict set changed $name moved
    incr moved
  }
}
puts "ECO cells: [dict size $start_cells] at the start, [llength [lsearch -all [dict values $changed] added]] added, $resized with a new master, $moved moved"

if {!$routed} {
  write_db $::env(RESULTS_DIR)/eco_placed.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_placed.sdc
  step done
  exit
}

# ROUTING
# Every net that is new, has other pins or reaches a changed cell loses its
# wires and is routed again from the incremental global route.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name change} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
step global_route

# The globally routed database stays for a look at the router's input,
# and each iteration writes its violations.
write_db $::env(RESULTS_DIR)/6_0_groute.odb


set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
step detailed_route
write_db $::env(RESULTS_DIR)/6_0_routed.odb

# FILL
# Changed and new cells are filed by row, and a saved fill cell goes back
# unless one of them now covers it.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $start_cells $name]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set restored 0
foreach fill $fills {
  lassign $fill name master x y orient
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
puts "ECO fill: $restored of [llength $fills] cells back in place"

source $::env(ANE_FLOW_DIR)/eco/fill.tcl
puts "ECO fill: [fill_gaps ECOFILL_ $::env(FILL_CELLS)] new fill cells"
global_connect
check_placement -verbose
step fill

# RESULT
if {![design_is_routed]} {
  utl::error FLW 921 "The ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
extract eco_final
report_slack extracted
step done
