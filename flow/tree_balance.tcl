# TREE BALANCE (sourced by flow/cts_grouped.tcl once the tree is built, with the clock
# wires estimated on M5)
# The builder balances the leaf drivers' clock inputs, not the sinks: behind the gate
# copies and the register group buffers the leaf stage takes 15 to 65 ps with its load,
# and the leaf drivers' inputs spread over 60 ps between the root gates' trees. Scan
# lockup latches open on the falling edge, about 25 ps after the rising one. Three steps
# take the spread out at the sinks:
#   1. each lockup latch takes its clock from the input of its leaf driver;
#   2. leaf drivers whose sinks arrive late are sized up, one size a round;
#   3. from the top of each root tree down, a clock node whose every sink arrives early
#      gets delay buffers at its input, as many as the earliest margin allows, and a sink
#      that is still early gets them at its own pin.
# Each round estimates the tree again. The figures are the clock_arrival latencies at
# SS (midway between early and late, as sign-off's port budgets take them).
set balance_clock [expr {[info exists ::env(BALANCE_CLOCK)] ? $::env(BALANCE_CLOCK) : "ln6"}]
set balance_delay_cell BUFx2_ASAP7_75t_SL
set balance_rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 1}]

# Sink pin name -> latency in ps, at SS, for the core sinks of the clock
proc balance_sinks {clock} {
  set sinks {}
  set latencies [::clock_arrival::latencies {}]
  if {![dict exists $latencies $clock]} { return $sinks }
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners slow]} continue
    set name [get_full_name $pin]
    if {[string match u_core_mux/* $name]} continue
    dict set sinks $name [expr {[dict get $corners slow] * 1e12}]
  }
  return $sinks
}

# The clock input of a clock tree instance, or "" for a sink
proc balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[string match BUF* $master] || [string match INV* $master]} { return [$inst findITerm A] }
  return ""
}

# The tree above the sinks: node -> parent node, node -> sink latencies under it
proc balance_tree {sinks} {
  set block [ord::get_db_block]
  set parent {}
  set under {}
  dict for {name latency} $sinks {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set inst ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set node [$driver getInst]
      dict lappend under [$node getName] $latency
      if {$inst ne "" && ![dict exists $parent $inst]} {
        dict set parent $inst [$node getName]
      }
      set input [balance_clock_input $node]
      if {$input eq "" || [string match u_core_mux/* [$node getName]]} break
      set inst [$node getName]
      set net [$input getNet]
    }
  }
  return [list $parent $under]
}

proc balance_measure {clock label} {
  set sinks [balance_sinks $clock]
  set values [dict values $sinks]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "balance %s: %d sinks %.1f to %.1f ps, spread %.1f" $label [llength $values] $low $high [expr {$high - $low}]]
  return $sinks
}

set block [ord::get_db_block]
set sinks [balance_measure $balance_clock "built"]

# 1. LOCKUP LATCHES
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set input [balance_clock_input [$driver getInst]]
  if {$input eq "" || [$input getNet] eq "NULL"} continue
  $clk disconnect
  $clk connect [$input getNet]
  incr moved
}
puts "balance: $moved lockup latches on their leaf drivers' inputs"
estimate_parasitics -placement

# 2. LATE LEAF DRIVERS
set upsize {
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
set late_margin [expr {[info exists ::env(BALANCE_LATE)] ? $::env(BALANCE_LATE) : 15.0}]
for {set round 0} {$round < 2} {incr round} {
  set sinks [balance_sinks $balance_clock]
  set values [lsort -real [dict values $sinks]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  lassign [balance_tree $sinks] parent under
  set sized 0
  dict for {node latencies} $under {
    set inst [$block findInst $node]
    # Leaf drivers only: a node that drives sinks directly
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set leaf 0
    foreach term [[[$inst findITerm $out] getNet] getITerms] {
      if {[$term isInputSignal] && [balance_clock_input [$term getInst]] eq ""} { set leaf 1; break }
    }
    if {!$leaf || [tcl::mathfunc::max {*}$latencies] < $median + $late_margin} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $upsize $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
      incr sized
    }
  }
  estimate_parasitics -placement
  puts "balance: $sized late leaf drivers sized up in round $round (median $median)"
}
set sinks [balance_measure $balance_clock "after sizing"]

# 3. DELAY AT EARLY NODES
# The target is the latest sink; a node gets delay buffers only where all its sinks have
# at least one buffer's delay to spare, less what its ancestors already took
set delay_step [expr {[info exists ::env(BALANCE_STEP)] ? $::env(BALANCE_STEP) : 16.0}]
set delay_margin [expr {[info exists ::env(BALANCE_MARGIN)] ? $::env(BALANCE_MARGIN) : 4.0}]
set delay_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set sinks [balance_sinks $balance_clock]
  set target [tcl::mathfunc::max {*}[dict values $sinks]]
  lassign [balance_tree $sinks] parent under
  # Nodes from the top down: a node's depth is its count of ancestors
  set depth {}
  dict for {node latencies} $under {
    set d 0
    set up $node
    while {[dict exists $parent $up]} { set up [dict get $parent $up]; incr d }
    lappend depth [list $d $node]
  }
  set taken {}
  set inserted 0
  foreach entry [lsort -integer -index 0 $depth] {
    set node [lindex $entry 1]
    set inst [$block findInst $node]
    set master [[$inst getMaster] getName]
    # Above the root gates and the side buffer, every sink shares the node
    if {[string match u_core_mux/* $node] || [string match core_* $node] || [string match u_gate_*/u_icg $node]} continue
    set above 0.0
    set up $node
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      if {[dict exists $taken $up]} { set above [expr {$above + [dict get $taken $up]}] }
    }
    set spare [expr {$target - [tcl::mathfunc::max {*}[dict get $under $node]] - $above - $delay_margin}]
    set count [expr {int($spare / $delay_step)}]
    if {$count < 1} continue
    set input [balance_clock_input $inst]
    if {$input eq ""} continue
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set k 0} {$k < $count} {incr k} {
      set net [$input getNet]
      insert_buffer -buffer_cell $balance_delay_cell -net [$net getName] -load_pins [list "$node/[[$input getMTerm] getName]"] \
        -location $location -buffer_name balance_delay_$delay_count -net_name balance_delay_${delay_count}_net
      [$input getNet] setSigType CLOCK
      incr delay_count
      incr inserted
    }
    dict set taken $node [expr {$count * $delay_step}]
  }
  # Sinks on a node whose other loads are late (SRAM clock pins on the builder's leaf
  # buffers among the leaf drivers) take their delay at their own pin
  dict for {name latency} $sinks {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set above 0.0
    set up [$driver getName]
    while {1} {
      if {[dict exists $taken $up]} { set above [expr {$above + [dict get $taken $up]}] }
      if {![dict exists $parent $up]} break
      set up [dict get $parent $up]
    }
    set count [expr {int(($target - $latency - $above - $delay_margin) / $delay_step)}]
    if {$count < 1} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $balance_delay_cell -net [[$iterm getNet] getName] -load_pins [list $name] \
        -location $location -buffer_name balance_delay_$delay_count -net_name balance_delay_${delay_count}_net
      [$iterm getNet] setSigType CLOCK
      incr delay_count
      incr inserted
    }
  }
  estimate_parasitics -placement
  set sinks [balance_measure $balance_clock "delay round $round: $inserted buffers"]
  if {!$inserted} break
}
puts "balance: $delay_count delay buffers"
