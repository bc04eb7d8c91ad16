source flow/load.tcl
load_stage $::env(INPUT)
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ROOT PLACEMENT
# The core mux output gate and each root gate go to the centre of the sinks they drive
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
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set roots [list [$block findInst u_core_mux/u_out]]
foreach inst [$block getInsts] {
  if {[string match u_gate_*/u_icg [$inst getName]]} {
    lappend roots $inst
  }
}
foreach inst $roots {
  set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  lassign [sink_centre [$output getNet]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "root [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# CORE MUX ENABLE CHAIN
# These flops run on the line clocks ahead of the core mux. Left on the tree, they were
# balanced against the whole core tree behind the mux with a chain of delay buffers, so
# they come off the port nets while the tree is built and go back afterwards.
set core_mux [$block findInst u_core_mux/u_out]
set chain_pins {}
foreach port {ln6_clk ln3_clk} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term getInst] eq $core_mux} continue
    lappend chain_pins [list $term $port]
    $term disconnect
  }
}

# TREE
# SLVT buffers take about 60 ps off the insertion. The SRAM clock pins stay on the tree,
# whose delay buffers balance them against the registers behind their own gate.
detailed_placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -apply_ndr none

foreach entry $chain_pins {
  lassign $entry term port
  $term connect [[$block findBTerm $port] getNet]
}

detailed_placement
global_connect
check_placement
write_db $::env(OUTPUT)
