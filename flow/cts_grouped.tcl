source flow/load.tcl
load_stage $::env(INPUT)
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ROOT PLACEMENT
# The line clock pins sit at the middle of the north edge. The core mux goes just below
# them with its enable chains, so the unbuffered port nets and the core_clk output stay
# short. The four root gates stand together at the centre of all core sinks, so the core
# net is one buffered trunk and each root gate's tree starts from the middle of the die.
proc sink_centre {net} {
  set xs {}
  set ys {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend waiting [[$inst findITerm GCLK] getNet]
      } else {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set core_mux [$block findInst u_core_mux/u_out]
set port_box [[$block findBTerm ln6_clk] getBBox]
set core_box [$block getCoreArea]
set mux_x [$port_box xMin]
set mux_y [expr {[$core_box yMax] - 3000}]
foreach inst [$block getInsts] {
  if {[string match u_core_mux/* [$inst getName]]} {
    $inst setLocation $mux_x $mux_y
    $inst setPlacementStatus PLACED
  }
}
puts "core mux at [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]"

set roots {}
foreach inst [$block getInsts] {
  if {[string match u_gate_*/u_icg [$inst getName]]} {
    lappend roots $inst
  }
}
lassign [sink_centre [[$core_mux findITerm Y] getNet]] root_x root_y
set offset 0
foreach inst $roots {
  $inst setLocation [expr {$root_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  incr offset 2000
  puts "root [$inst getName] at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]"
}

# CLOCK PATH CELLS
# The core mux output gate and the root gates take the SLVT flavour of their cell, about
# 15 ps each off an insertion budget that both modes share
proc use_flavour {inst flavour} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  $inst swapMaster [[ord::get_db] findMaster $name]
}
foreach inst [concat [list $core_mux] $roots] {
  use_flavour $inst SL
}

# GATE CLONING
# Synthesis gives each enable one ICGx1, and some of them clock up to 1,000 registers across
# the die through a five-level tree of their own. Each busy gate is split by location into
# copies of at most 24 sinks within 40 um, placed at their group's centre, so that every
# gate sits near the leaves of its root gate's tree and the gated branches have about the
# depth of the ungated ones.
set gate_limit [expr {[info exists ::env(CTS_GATE_LIMIT)] ? $::env(CTS_GATE_LIMIT) : 24}]
set gate_span 40000
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]

source flow/cts_groups.tcl
set macro_boxes [macro_boxes $block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $roots $inst] < 0} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {![$term isInputSignal]} continue
    set box [$term getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  $gate swapMaster $gate_master
  set groups [split_sinks $macro_boxes $sinks $gate_limit $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "gates [llength $gates] copies $copies limit $gate_limit"

# CORE MUX ENABLE CHAIN
# These flops run on the line clocks ahead of the core mux. Left on the tree, they were
# balanced against the whole core tree behind the mux with a chain of delay buffers, so
# they come off the port nets while the tree is built and go back afterwards.
set chain_pins {}
foreach port {ln6_clk ln3_clk} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term getInst] eq $core_mux} continue
    lappend chain_pins [list $term $port]
    $term disconnect
  }
}

# CORE NET
# The core net keeps only the four root gates and one buffer beside them for its other
# sinks, so the builder places its root at the centre and the trunk from the mux is one wire.
set core_net [[$core_mux findITerm Y] getNet]
set side_loads {}
foreach term [$core_net getITerms] {
  if {![$term isInputSignal] || [lsearch -exact $roots [$term getInst]] >= 0} continue
  lappend side_loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$core_net getName] -load_pins $side_loads \
  -location [list [ord::dbu_to_microns [expr {$root_x + $offset}]] [ord::dbu_to_microns $root_y]] \
  -buffer_name core_side_buffer -net_name core_side
set core_side [[[[$block findITerm [lindex $side_loads 0]] getNet] getFirstOutput] getInst]
[[$core_side findITerm Y] getNet] setSigType CLOCK
puts "core net: [llength $side_loads] sinks behind [$core_side getName]"

# TRUNK DRIVER
# The AO222 drove the 80 um trunk to the centre itself, with a 100 ps edge at SS, and the
# builder's first buffer there took 45 ps on that edge. A BUFx16f just below the mux drives
# the trunk instead.
set trunk_driver ""
if {![info exists ::env(CTS_TRUNK_DRIVER)] || $::env(CTS_TRUNK_DRIVER)} {
  set trunk_loads {}
  foreach term [$core_net getITerms] {
    if {![$term isInputSignal]} continue
    lappend trunk_loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$core_net getName] -load_pins $trunk_loads \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns [expr {$mux_y - 2160}]]] \
    -buffer_name core_trunk_driver -net_name core_trunk
  set trunk_driver [[[[$block findITerm [lindex $trunk_loads 0]] getNet] getFirstOutput] getInst]
  [[$trunk_driver findITerm Y] getNet] setSigType CLOCK
  puts "trunk driver [$trunk_driver getName] for [llength $trunk_loads] loads"
}

# REGISTER GROUPS
# The registers that hang on a root gate or on the core side buffer go behind buffers of
# their own, grouped like the gate copies, so every branch of a root gate's tree ends in one
# leaf driver (a gate copy or a group buffer) above at most 24 sinks. The SRAM clock pins
# join the groups of the registers around them, since on the tree itself they came a leaf
# driver early.
set group_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set group_count 0
foreach source [concat $roots [list $core_side]] {
  set out [expr {$source eq $core_side ? "Y" : "GCLK"}]
  set net [[$source findITerm $out] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set box [$term getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $sinks]} continue
  foreach group [split_sinks $macro_boxes $sinks $gate_limit $gate_span] {
    set buffer [odb::dbInst_create $block $group_master "clkgroup_$group_count"]
    set group_net [odb::dbNet_create $block "clkgroup_${group_count}_net"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $group_net
    }
    lassign [group_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr group_count
  }
}
puts "register groups: $group_count buffers"

# TREE
# SLVT buffers take about 60 ps off the insertion. The SRAM clock pins stay on the tree,
# whose delay buffers balance them against the registers behind their own gate.
detailed_placement
# The builder's gate cloning moves every gate driver, the AO222 and the root gates included,
# to the centre of its sinks. Holding them firm keeps the placement above.
set held [concat [list $core_mux $core_side] $roots]
if {$trunk_driver ne ""} {
  lappend held $trunk_driver
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
# A leaf driver reaches its 24 sinks within 40 um without help, and the builder would
# otherwise put a root buffer and a branching level under each one
set leaf_nets 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && [lsearch -exact $roots $inst] < 0} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[string match clkgroup_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {$net eq "NULL"} continue
  cts::set_skip_clock_nets $net
  incr leaf_nets
}
puts "leaf nets left to their driver: $leaf_nets"
set cluster_size [expr {[info exists ::env(CTS_SINK_SIZE)] ? $::env(CTS_SINK_SIZE) : 16}]
set cluster_diameter [expr {[info exists ::env(CTS_SINK_DIAMETER)] ? $::env(CTS_SINK_DIAMETER) : 40}]
puts "builder: clusters of $cluster_size within $cluster_diameter um"
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -apply_ndr none

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Back on their port, behind one clock buffer a port beside the mux, so that no register
# hangs on a clock pin's net with no tree between
set chain_loads {ln6_clk {} ln3_clk {}}
foreach entry $chain_pins {
  lassign $entry term port
  $term connect [[$block findBTerm $port] getNet]
  dict lappend chain_loads $port "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
dict for {port loads} $chain_loads {
  if {![llength $loads]} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[[$block findBTerm $port] getNet] getName] \
    -load_pins $loads -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns [expr {$mux_y - 1080}]]] \
    -buffer_name ${port}_chain_buffer -net_name ${port}_chain
  puts "$port: [llength $loads] enable chain clock pins behind ${port}_chain_buffer"
}

# REGISTER PORT TREE DELAY
# In the shift mode the scan clock reaches the core registers through the core tree and the
# register port registers through their own, much shorter tree. Their crossings then need
# about 300 ps of hold buffers, which break the one-period bound of the same crossings in
# operation. Buffers after the register port clock mux bring that tree's mean arrival to
# the core tree's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {![info exists ::env(CTS_BALANCE)] || $::env(CTS_BALANCE)} {
  source flow/tree_balance.tcl
}
set cfg_mux [$block findInst u_cfg_mux/u_mux]
set mux_box [$cfg_mux getBBox]
set delay_cells 0
for {set round 0} {$round < 8} {incr round} {
  set core_mean [mean_clock_arrival ln6 slow]
  set cfg_mean [mean_clock_arrival cfg slow]
  set missing [expr {$core_mean - $cfg_mean}]
  puts [format "tree means: core %.1f register port %.1f after %d delay buffers" $core_mean $cfg_mean $delay_cells]
  if {$missing < 15} break
  set count [expr {max(1, int($missing / 25))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[[$cfg_mux findITerm Y] getNet] getName] \
      -location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]] \
      -buffer_name cfg_tree_delay_$delay_cells -net_name cfg_tree_delay_${delay_cells}_out
    incr delay_cells
  }
  estimate_parasitics -placement
}

detailed_placement
global_connect
check_placement
write_db $::env(OUTPUT)
