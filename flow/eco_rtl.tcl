# RTL ECO on the routed database: the two mode fixes of the RTL as cell and pin changes.
# 1. phase[0] takes NOR2(A, B) with B = XNOR(~phase[0], half), so HALF held bit 0 at its
# value. B = NAND(~phase[0], ~half) holds it low in HALF, which is the RTL's even phase:
# the first HALF cycle after a switch at an odd phase steps the phase by one. A NAND2 and
# a static inverter of half take the place of the XNOR2, which toggled every cycle; a NOR3
# in place of the NOR2 added 1 uW to the idle power.
# 2. The first stage of u_sync_mode takes NOR2(rst, ~mode_half) through an inverter of
# the mode_half input buffer. The ln3 enable flop's QN (~ln3_enable) now drives that NOR2
# input through a buffer beside the NOR2, and the inverter goes. A buffer beside the mux
# ran its long output wire along the mux output net, which delayed every core sink by
# 0.03 ps.
# Each pin is checked against the netlist it expects before anything changes. Only the
# new cells move, and only the nets they touch lose their wires and are routed again.
source flow/load.tcl
source flow/eco_route.tcl
load_stage $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "rtl eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "rtl eco: [$inst getName]/$pin has no net" }
  return [$term getNet]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "rtl eco: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "rtl eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# Follows buffers back to the net that the first non-buffer or a port drives
proc buffered_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [pin_net $driver A]
  }
  error "rtl eco: more than 16 buffers ahead of [$net getName]"
}

proc new_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "rtl eco: no master $name" }
  return $master
}

# PHASE BIT 0
set phase_flop [find_inst {u_sys_phase.phase\[0\]$_SDFF_PP0_}]
set phase_d [pin_net $phase_flop D]
set phase_nor [net_driver $phase_d]
expect_master $phase_nor NOR2x*
set phase_a [pin_net $phase_nor A]
set phase_b [pin_net $phase_nor B]
set phase_xnor [net_driver $phase_b]
expect_master $phase_xnor XNOR2x*
if {[pin_net $phase_xnor A] ne [pin_net $phase_flop QN]} {
  error "rtl eco: [$phase_xnor getName] A is not the QN of phase\[0\]"
}
set half_net [pin_net $phase_xnor B]
if {[[buffered_source $half_net] getName] ne "half"} {
  error "rtl eco: [$phase_xnor getName] B is not a buffered copy of half"
}

# MODE SYNCHRONIZER
set stage1 [find_inst {u_sync_mode/stage1$_SDFF_PP0_}]
set stage1_nor [net_driver [pin_net $stage1 D]]
expect_master $stage1_nor NOR2x*
set mode_inverter [net_driver [pin_net $stage1_nor B]]
expect_master $mode_inverter INVx*
set mode_net [pin_net $mode_inverter A]
if {[[buffered_source $mode_net] getName] ne "mode_half"} {
  error "rtl eco: [$mode_inverter getName] A is not a buffered copy of mode_half"
}
if {[llength [[pin_net $stage1_nor B] getITerms]] != 2} {
  error "rtl eco: the inverter [$mode_inverter getName] has other loads"
}
set enable_flop [find_inst {u_core_mux/ln3_enable$_DFF_NP0_}]
expect_master $enable_flop DFF*QN*
set enable_n [pin_net $enable_flop QN]

remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

set before [dict create]
foreach other [$block getInsts] {
  dict set before [$other getName] [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]]
}
set dirty [dict create]
set phase_qn [pin_net $phase_flop QN]
foreach net [list $phase_qn $phase_b $half_net $enable_n $mode_net] {
  dict set dirty [$net getName] $net
}

# NAND2 of ~phase[0] and ~half in place of the XNOR2
set half_n [odb::dbNet_create $block eco_half_n]
set half_inverter [odb::dbInst_create $block [new_master INVx1_ASAP7_75t_R] eco_half_inverter]
set phase_nand [odb::dbInst_create $block [new_master NAND2x1_ASAP7_75t_R] eco_phase_even]
lassign [$phase_xnor getLocation] x y
foreach cell [list $phase_nand $half_inverter] {
  $cell setLocation $x $y
  $cell setOrient [$phase_xnor getOrient]
  $cell setPlacementStatus PLACED
}
puts "rtl eco: [$phase_xnor getName] [[$phase_xnor getMaster] getName] -> [$phase_nand getName] NAND2x1_ASAP7_75t_R of [$phase_qn getName] and [$half_n getName] ([$half_inverter getName] of [$half_net getName])"
odb::dbInst_destroy $phase_xnor
[$half_inverter findITerm A] connect $half_net
[$half_inverter findITerm Y] connect $half_n
[$phase_nand findITerm A] connect $phase_qn
[$phase_nand findITerm B] connect $half_n
[$phase_nand findITerm Y] connect $phase_b
dict set dirty [$half_n getName] $half_n

# Buffer of ~ln3_enable into the synchronizer's NOR2
set tap_net [odb::dbNet_create $block eco_ln3_enable_n]
set tap [odb::dbInst_create $block [new_master BUFx2_ASAP7_75t_R] eco_ln3_enable_tap]
lassign [$stage1_nor getLocation] x y
$tap setLocation $x $y
$tap setOrient [$stage1_nor getOrient]
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $enable_n
[$tap findITerm Y] connect $tap_net
set old_net [pin_net $stage1_nor B]
[$stage1_nor findITerm B] disconnect
[$stage1_nor findITerm B] connect $tap_net
puts "rtl eco: [$stage1_nor getName] B from [$old_net getName] ([$mode_inverter getName] of [$mode_net getName]) to [$tap_net getName] ([$tap getName] of [$enable_n getName])"
odb::dbInst_destroy $mode_inverter
odb::dbNet_destroy $old_net
dict set dirty [$tap_net getName] $tap_net
set changed [list $phase_nand $half_inverter $tap]

# LEGALIZE: every other cell is locked
set locked {}
foreach other [$block getInsts] {
  if {$other ni $changed && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
}
detailed_placement
foreach other $locked {
  $other setPlacementStatus PLACED
}
check_placement

foreach other [$block getInsts] {
  set name [$other getName]
  if {$other in $changed} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]]} {
    error "rtl eco: legalisation changed $name"
  }
}
foreach cell $changed {
  puts "rtl eco: [$cell getName] at [$cell getLocation]"
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_rtl_congestion.rpt
puts "rtl eco: [llength $changed] cells added, 2 removed, [dict size $dirty] nets routed again ([join [dict keys $dirty] {, }]), every other wire kept"

eco_detailed_route $reports/eco_rtl_route_drc.rpt [file rootname $::env(OUTPUT)].log
check_antennas -report_file $reports/eco_rtl_antenna.rpt
set fillers {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(OUTPUT)
