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

# SRAM CLOCK PINS
# Off the tree while it is built, so the builder does not give them a macro tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set source [lindex [lmap term [[$pin getNet] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    lappend sram_pins [list $pin $source]
    $pin disconnect
  }
}

# TREE
detailed_placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# Each SRAM then hangs on the leaf net of the nearest buffer in its own branch
proc branch_leaves {net} {
  set leaves {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set buffers {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        # Dummy loads have no output net
        set output [[lindex [lmap t [$inst getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0] getNet]
        if {$output ne "NULL"} {
          lappend buffers $output
        }
      }
    }
    if {[llength $buffers]} {
      lappend waiting {*}$buffers
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_pins {
  lassign $entry pin source
  set macro_box [[$pin getInst] getBBox]
  set x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set best ""
  set distance 1e12
  foreach leaf [branch_leaves [$source getNet]] {
    set leaf_driver [lindex [lmap t [$leaf getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
    if {$leaf_driver eq ""} continue
    set box [[$leaf_driver getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName] clk on [$best getName], [expr {$distance / 1000.0}] um from its driver"
}

detailed_placement
global_connect
check_placement
write_db $::env(OUTPUT)
