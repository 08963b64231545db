set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set chains 8

# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock net reaches through
# the clock gates and buffers.
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  dict set domain $inst [[lindex [$net getBTerms] 0] getName]
}

# GROUPS
# A flip-flop whose output feeds only the data input of one other
# flip-flop is followed by it in the chain. Each synchronizer's first stage
# then shifts straight into its second, and no chain ends on a first stage.
set next {}
set follows {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength [$net getBTerms]] == 0 && [llength $sinks] == 1} {
    set sink [lindex $sinks 0]
    set other [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [dict exists $domain $other] &&
        [dict get $domain $other] eq [dict get $domain $inst] && $other ne $inst &&
        ![dict exists $follows $other]} {
      dict set next $inst $other
      dict set follows $other 1
    }
  }
}

# ORDER
# Groups are taken in a serpentine through 2 * chains horizontal bands, so
# that each chain covers a compact area.
set band [expr {[$core dy] / (2 * $chains) + 1}]
set ordered {pclk {} clk {}}
foreach clock {pclk clk} {
  set keys {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || [dict exists $follows $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set groups {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    set group [list [lindex $key 2]]
    while {[dict exists $next [lindex $group end]]} {
      lappend group [dict get $next [lindex $group end]]
    }
    lappend groups $group
  }
  dict set ordered $clock $groups
}

# CHAINS
# The APB flip-flops lead the first chain. Chains are cut between groups
# once they reach their share.
set share [expr {([llength $flops] + $chains - 1) / $chains}]
set chain_members [lrepeat $chains {}]
set index 0
set lockup_after [llength [concat {*}[dict get $ordered pclk]]]
foreach group [concat [dict get $ordered pclk] [dict get $ordered clk]] {
  if {[llength [lindex $chain_members $index]] >= $share && $index < $chains - 1} {
    incr index
  }
  lset chain_members $index [concat [lindex $chain_members $index] $group]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {block master name near} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCHING
# Each chain runs from a buffered scan_in port through its flip-flops to a
# buffered scan_out port, which replaces the tie that held it low. The
# first chain crosses from pclk to clk through a lockup latch that is open
# while pclk is low.
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]
  set first [lindex $members 0]
  set last [lindex $members end]

  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$port_in getNet] eq "NULL"} {
    $port_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set buffer [new_cell $block sg13g2_buf_2 scan_in_buffer_$chain $first]
  [$buffer findITerm A] connect [$port_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach inst $members {
    if {$chain == 0 && $position == $lockup_after && $lockup_after > 0} {
      set source [lindex $members [expr {$position - 1}]]
      set latch [new_cell $block sg13g2_dllrq_1 scan_lockup $source]
      set tie [new_cell $block sg13g2_tiehi scan_lockup_tie $source]
      set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $block $latch Q]
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst Q]
    incr position
  }

  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port_out getNet]
  $port_out disconnect
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set buffer [new_cell $block sg13g2_buf_2 scan_out_buffer_$chain $last]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm X] connect $out_net
  $port_out connect $out_net
  puts "Scan chain $chain: [llength $members] flip-flops"
}
global_connect
