proc fail {message} {
  puts "check liberty: FAIL $message"
  exit 1
}

# ARCS
# Kind, clock and ports of each group that is compared.
set groups {
  {output clk {smp_i[*] smp_q[*] smp_valid smp_sof rpt_ready}}
  {setup clk {rpt_data[*] rpt_valid sys_time[*] sys_slot}}
  {output pclk {prdata[*] pready pslverr}}
  {setup pclk {paddr[*] pwdata[*] psel penable pwrite}}
}
# Inputs that no register reads, as the sign-off configuration allows. Neither
# the block nor its model may have an arc from them.
set unread {paddr[0] paddr[1] rpt_data[56] rpt_data[57] rpt_data[58] rpt_data[59]
  rpt_data[60] rpt_data[61] rpt_data[62] rpt_data[63]}

# The larger of 1% and 5 ps. A right model's setup values equal the block's,
# and its output tables, which are the port driver's own tables shifted to the
# block's delay, read within 1.5 ps of it at 10 fF at either corner, because
# they are interpolated between their 1 and 23 fF points. The faults that the
# check is for are far larger: a clock driver counted in moves every arc by
# 66 ps (pclk) to 171 ps (clk) at the slow corner, and a corner mixed up by
# about half the delay.
set relative 0.01
set absolute 0.005

foreach name {ANE_LIBS ANE_SDC ANE_MODEL ANE_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ANE_LIBS) $::env(ANE_SDC) $::env(ANE_MODEL)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
set work $::env(ANE_WORK)
file mkdir $work
set script [file normalize [info script]]

# The constraints as both sessions read them. The model carries the block's
# delays without the SDC's derates (write_timing_model leaves them out, and
# the top applies its own), so the derates are taken off in both sessions.
proc constrain {} {
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source $::env(ANE_SDC)]} message]} {
    fail "cannot read $::env(ANE_SDC): $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  unset_timing_derate
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      fail "no port matches $pattern"
    }
    foreach port $found {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Latest arrival at an output port from the clock's rising edge.
proc output_delay {clock port edge} {
  set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  ns [expr {[$end data_arrival_time] - [[get_clocks $clock] time rise]}]
}

# Every check that the port's edge reaches on the clock's rising edge, as
# data path from the port, plus the check's own margin, minus the clock
# arrival at the capturing pin. The block's figure is the largest.
proc setup_need {clock port edge} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
    -path_delay max -group_path_count 100 -endpoint_path_count 1]
  set need ""
  foreach end $ends {
    if {![$end is_check]} continue
    set path [$end path]
    set value [ns [expr {[$end data_arrival_time] - [[$path start_path] arrival] + [$end margin] - [$end target_clk_delay]}]]
    if {$need eq "" || $value > $need} {
      set need $value
    }
  }
  return $need
}

# Figures as "kind clock port edge value" lines.
proc figures {file measure} {
  set out [open $file w]
  foreach group $::groups {
    lassign $group kind clock patterns
    foreach port [port_names $patterns] {
      foreach edge {rise fall} {
        puts $out [list $kind $clock $port $edge [$measure $kind $clock $port $edge]]
      }
    }
  }
  close $out
}

proc read_figures {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set figures {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    if {[catch {lassign $line kind clock port edge value}] || [llength $line] != 5} {
      fail "cannot read the line '$line' of $file"
    }
    dict set figures [list $kind $clock $port $edge] $value
  }
  close $in
  return $figures
}

# MODEL SESSION
# The model is timed in a wrapper that holds one ane_top and nothing else,
# with the same constraints, because OpenSTA then reads the Liberty, picks
# the arc and interpolates its table exactly as the top will. It runs in
# sta, since openroad links only cells that have a LEF.
if {[info exists ::env(ANE_CHECK_MODEL)]} {
  foreach lib $::env(ANE_LIBS) {
    if {[catch {read_liberty $lib} message]} {
      fail "cannot read $lib: $message"
    }
  }
  if {[catch {read_liberty $::env(ANE_MODEL)} message]} {
    fail "cannot read the model $::env(ANE_MODEL): $message"
  }
  set cell [sta::find_liberty_cell ane_top]
  if {$cell eq "NULL"} {
    fail "$::env(ANE_MODEL) holds no cell ane_top"
  }

  # Arcs of the model, by clock, pin, role and edge of the pin.
  set arcs {}
  foreach set [$cell timing_arc_sets] {
    if {[$set from] eq "NULL"} continue
    foreach arc [$set timing_arcs] {
      if {[$arc from_edge_name] ne "rise"} continue
      dict set arcs [list [[$set from] name] [[$set to] name] [$set role] [$arc to_edge_name]] 1
    }
  }

  # WRAPPER
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set direction [sta::liberty_port_direction $port]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file join $::work model_top.v]
  set out [open $wrapper w]
  puts $out "module model_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  ane_top u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design model_top
  constrain

  # The model's own value: the arrival at the wrapper's output, which holds
  # the SDC's load, and the margin of the setup check at its input.
  proc measure {kind clock port edge} {
    set role [expr {$kind eq "output" ? "Reg Clk to Q" : "setup"}]
    if {![dict exists $::arcs [list $clock $port $role $edge]]} {
      return ""
    }
    if {$kind eq "output"} {
      return [output_delay $clock $port $edge]
    }
    set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends] || ![[lindex $ends 0] is_check]} {
      return ""
    }
    ns [[lindex $ends 0] margin]
  }
  figures [file join $::work model.tsv] measure

  # Arcs from the unread inputs, which should not be there.
  set out [open [file join $::work unread.tsv] w]
  foreach port $unread {
    foreach key [dict keys $arcs [list * $port * *]] {
      puts $out $key
    }
  }
  close $out
  exit 0
}

# BLOCK SESSION
# The model's figures come first, from a session of their own, so that a
# model that can't be read stops the check at once.
file delete -force [file join $work model.tsv] [file join $work unread.tsv] [file join $work block.tsv]
set env(ANE_CHECK_MODEL) 1
set log [file join $work model.log]
if {[catch {exec sta -no_init -no_splash -exit $script > $log 2>@1} message]} {
  fail "the model session failed ([string trim [exec tail -n 3 $log]]), see $log"
}
unset env(ANE_CHECK_MODEL)
set model [read_figures [file join $work model.tsv]]

foreach name {ANE_ODB ANE_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "cannot read $::env($name)"
  }
}
foreach lib $::env(ANE_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(ANE_ODB)} message]} {
  fail "cannot read $::env(ANE_ODB): $message"
}

# Sign-off's extraction names the tree builder's escaped names plainly.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
proc read_parasitics {} {
  if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ANE_SPEF)] 1]
    read_spef $::env(ANE_SPEF)
    sta::set_path_divider /
  } message]} {
    fail "cannot read $::env(ANE_SPEF): $message"
  }
}
read_parasitics
constrain
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "the SPEF leaves nets of the database partly unannotated"
}

proc measure {kind clock port edge} {
  if {$kind eq "output"} {
    return [output_delay $clock $port $edge]
  }
  setup_need $clock $port $edge
}
figures [file join $work block.tsv] measure
set block [read_figures [file join $work block.tsv]]

# COMPARISON
set rows {}
set failed 0
set compared 0
dict for {key value} $block {
  lassign $key kind clock port edge
  set arc [expr {$kind eq "output" ? "$clock -> $port" : "setup $port -> $clock"}]
  if {![dict exists $model $key]} {
    lappend rows [list $arc $edge $value "" "" "not read"]
    incr failed
    continue
  }
  set other [dict get $model $key]
  if {$value eq "" && $port in $unread} {
    if {$other ne ""} {
      lappend rows [list $arc $edge "" $other "" "unread input with an arc"]
      incr failed
    }
    continue
  }
  if {$value eq ""} {
    lappend rows [list $arc $edge "" $other "" "no path in the block"]
    incr failed
    continue
  }
  if {$other eq ""} {
    lappend rows [list $arc $edge $value "" "" "missing"]
    incr failed
    continue
  }
  incr compared
  set difference [expr {$other - $value}]
  set limit [expr {max($absolute, $relative * abs($value))}]
  set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [list $arc $edge $value $other $difference $verdict]
}
set in [open [file join $work unread.tsv]]
foreach line [split [string trim [read $in]] \n] {
  if {$line ne ""} {
    lappend rows [list "[lindex $line 0] [lindex $line 1]" [lindex $line 3] "" "" "" "unread input with an arc"]
    incr failed
  }
}
close $in

# TABLE
proc shown {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}
set table [open [file join $work check.txt] w]
puts $table "model $::env(ANE_MODEL)"
puts $table "block $::env(ANE_ODB), $::env(ANE_SPEF)"
puts $table [format "tolerance %.0f%% or %.0f ps, whichever is larger" [expr {$relative * 100}] [expr {$absolute * 1000}]]
puts $table [format "%-34s %-5s %10s %10s %10s  %s" arc edge "block ns" "model ns" difference result]
foreach row $rows {
  puts $table [format "%-34s %-5s %10s %10s %10s  %s" {*}[lmap value $row { shown $value }]]
}
close $table

# Printed: the largest difference of each group and edge, and every failure.
puts [format "check liberty: %s" $::env(ANE_MODEL)]
puts [format "%-34s %-5s %10s %10s %10s  %s" arc edge "block ns" "model ns" difference result]
set worst {}
foreach row $rows {
  lassign $row arc edge value other difference verdict
  if {$verdict ni {pass FAIL}} {
    puts [format "%-34s %-5s %10s %10s %10s  %s" {*}[lmap value $row { shown $value }]]
    continue
  }
  set group "[regsub {\[\d+\]} $arc {}] $edge"
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 4])} {
    dict set worst $group $row
  }
  if {$verdict eq "FAIL"} {
    puts [format "%-34s %-5s %10s %10s %10s  %s" {*}[lmap value $row { shown $value }]]
  }
}
puts "largest difference of each port group and edge:"
dict for {group row} $worst {
  puts [format "%-34s %-5s %10s %10s %10s  %s" {*}[lmap value $row { shown $value }]]
}
puts [format "check liberty: %d arcs compared within %.0f%% or %.0f ps, %d failed; table in %s" \
  $compared [expr {$relative * 100}] [expr {$absolute * 1000}] $failed [file join $work check.txt]]
if {$failed > 0 || $compared == 0} {
  puts "check liberty: FAIL"
  exit 1
}
puts "check liberty: PASS"
