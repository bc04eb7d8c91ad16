# Load ECO on the routed database: a pending SYS_MF load is taken at every pulse.
# The multiframe counters step where restart is high, and load load_value there when
# load_pending and fp_q are both high. Their cones read restart only as an enable: the
# net ~restart (an AND2 of ~wrap and ~clear), the net restart (its inverter), and in one
# bit an AO21 of ~clear and ~wrap. Those inputs now take ~enable = ~restart & ~load and
# enable = ~~enable, with load = load_pending & fp_q, so the counters load at a late pulse
# as well. The frame parity keeps restart.
# load_pending cleared on ~clear = ~(fp_q & ~late_fp). Its NAND2 now takes the QN of fp_q,
# so every pulse clears it, and the buffer of ~clear that fed it goes.
# Each pin is checked against the netlist it expects before anything changes. Only the
# new cells move, and only the nets they touch lose their wires and are routed again.
source flow/load.tcl
source flow/eco_route.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "load eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "load eco: [$inst getName]/$pin has no net" }
  return [$term getNet]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "load eco: net [$net getName] has no cell driver"
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  error "load eco: [$inst getName] has no output"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "load eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Follows buffers back to the net that the first non-buffer or a port drives
proc buffered_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [pin_net $driver A]
  }
  error "load eco: more than 16 buffers ahead of [$net getName]"
}

proc new_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "load eco: no master $name" }
  return $master
}

# Input pins of the cells on the net's loads, as "inst pin" pairs
proc load_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { lappend pins [list [$term getInst] [[$term getMTerm] getName]] }
  }
  return $pins
}

# FLOPS
set pending_flop [find_inst {u_sys_phase.load_pending$_SDFFE_PP0P_}]
set pulse_flop [find_inst {u_sys_phase.fp_q$_SDFF_PP0_}]
set parity_flop [find_inst {u_sys_phase.frame_par$_SDFFE_PP0P_}]
set counters {}
for {set bit 0} {$bit < 8} {incr bit} { lappend counters [find_inst "u_sys_phase.sys_mfas\\\[$bit\\\]\$_SDFFE_PP0P_"] }
for {set bit 0} {$bit < 7} {incr bit} { lappend counters [find_inst "u_sys_phase.sys_omfi\\\[$bit\\\]\$_SDFFE_PP0P_"] }
set pulse_n [pin_net $pulse_flop QN]
set pending_n [pin_net $pending_flop QN]

# LOAD PENDING: D = AOI21(~cfg_sys_mf_load, NAND2(load_pending, ~clear), rst)
set pending_aoi [net_driver [pin_net $pending_flop D]]
expect_master $pending_aoi AOI21x*
set pending_nand [net_driver [pin_net $pending_aoi A2]]
expect_master $pending_nand NAND2x*
set pending_inverter [net_driver [pin_net $pending_nand A]]
expect_master $pending_inverter INVx*
if {[pin_net $pending_inverter A] ne $pending_n} {
  error "load eco: [$pending_nand getName] A is not load_pending"
}
set clear_buffered [pin_net $pending_nand B]
set clear_buffer [net_driver $clear_buffered]
expect_master $clear_buffer BUFx*
set clear_n [pin_net $clear_buffer A]
set clear_oai [net_driver $clear_n]
expect_master $clear_oai OAI21x*

# ENABLE: ~restart = AND2(~wrap, ~clear), restart = INV(~restart)
set restart_n ""
foreach pair [load_pins $clear_n] {
  lassign $pair inst pin
  if {[string match AND2x* [[$inst getMaster] getName]] && $pin eq "B"} { set restart_n [output_net $inst] }
}
if {$restart_n eq ""} { error "load eco: no AND2 of ~wrap and ~clear on [$clear_n getName]" }
set wrap_n [pin_net [net_driver $restart_n] A]
set restart ""
foreach pair [load_pins $restart_n] {
  lassign $pair inst pin
  if {[string match INVx* [[$inst getMaster] getName]]} { set restart [output_net $inst] }
}
if {$restart eq ""} { error "load eco: no inverter of [$restart_n getName]" }

# LOAD SELECT: NOR2(~load_pending, ~fp_q) and its inverter
set load_select ""
foreach pair [load_pins $pending_n] {
  lassign $pair inst pin
  if {[string match NOR2x* [[$inst getMaster] getName]] && [pin_net $inst [expr {$pin eq "A" ? "B" : "A"}]] eq $pulse_n} {
    set load_select [output_net $inst]
  }
}
if {$load_select eq ""} { error "load eco: no NOR2 of ~load_pending and ~fp_q" }
set load_select_n ""
foreach pair [load_pins $load_select] {
  lassign $pair inst pin
  if {[string match INVx* [[$inst getMaster] getName]]} { set load_select_n [output_net $inst] }
}
if {$load_select_n eq ""} { error "load eco: no inverter of [$load_select getName]" }

# COUNTER CONES: the gates between the counters' D pins and registers or the enable nets
set wrap_copies {}
foreach pair [load_pins $wrap_n] {
  set inst [lindex $pair 0]
  if {[string match BUF* [[$inst getMaster] getName]]} { lappend wrap_copies [output_net $inst] }
}
set stops [concat [list $restart_n $restart $load_select $load_select_n $clear_n $clear_buffered $wrap_n] $wrap_copies]
set sources [dict create]
set cone [dict create]
set frontier {}
foreach flop $counters { lappend frontier [pin_net $flop D] }
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net in $stops || [llength [$net getBTerms]]} continue
  if {[[buffered_source $net] getName] eq "core_rst"} {
    dict set sources core_rst 1
    continue
  }
  set driver [net_driver $net]
  if {[is_register $driver]} {
    dict set sources [$driver getName] 1
    continue
  }
  if {[dict exists $cone [$driver getName]]} continue
  dict set cone [$driver getName] $driver
  foreach term [$driver getITerms] {
    if {![$term isOutputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend frontier [$term getNet]
    }
  }
}
# The cones read the counters, load_value and the core reset besides the enable nets
dict for {name value} $sources {
  if {![regexp {^u_sys_phase\.(sys_mfas|sys_omfi|load_value)\\?\[[0-9]+\\?\]\$|^core_rst$} $name]} {
    error "load eco: the counter cones read the register $name"
  }
}
# Enable pins to move: every cone load of ~restart and restart, and the AO21 of ~clear and ~wrap
set hold_pins {}
set step_pins {}
foreach pair [load_pins $restart_n] {
  if {[dict exists $cone [[lindex $pair 0] getName]]} { lappend hold_pins $pair }
}
foreach pair [load_pins $restart] {
  if {[dict exists $cone [[lindex $pair 0] getName]]} { lappend step_pins $pair }
}
set split_pins {}
foreach pair [load_pins $clear_buffered] {
  lassign $pair inst pin
  if {$inst eq $pending_nand} continue
  if {![dict exists $cone [$inst getName]]} {
    error "load eco: [$clear_buffered getName] drives [$inst getName]/$pin outside the counters"
  }
  expect_master $inst AO21x*
  if {$pin ne "A1" || [pin_net $inst A2] ni [concat [list $wrap_n] $wrap_copies]} {
    error "load eco: [$inst getName] is not an AO21 of ~clear and ~wrap"
  }
  lappend split_pins $pair
}
# No cone gate reads ~clear or ~wrap other than through that AO21, whose ~wrap input
# stays: ~enable implies ~wrap
dict for {name inst} $cone {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal]} continue
    set pin [[$term getMTerm] getName]
    if {$net in [list $clear_n $clear_buffered $wrap_n] || $net in $wrap_copies} {
      set split [expr {[lsearch -exact $split_pins [list $inst A1]] >= 0}]
      if {!$split} { error "load eco: cone gate $name/$pin reads [$net getName]" }
    }
  }
}
# The gates behind the moved pins drive only cone gates and the counters' D pins, so no
# other register sees the change
set affected {}
foreach pair [concat $hold_pins $step_pins $split_pins] { lappend affected [lindex $pair 0] }
set seen [dict create]
while {[llength $affected]} {
  set affected [lassign $affected inst]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  foreach pair [load_pins [output_net $inst]] {
    lassign $pair load pin
    if {$load in $counters && $pin eq "D"} continue
    if {![dict exists $cone [$load getName]]} {
      error "load eco: [$inst getName] behind a moved pin also drives [$load getName]/$pin"
    }
    lappend affected $load
  }
}
puts "load eco: [dict size $cone] gates in the counter cones, [llength $hold_pins] pins on [$restart_n getName] (~restart), [llength $step_pins] on [$restart getName] (restart), [llength $split_pins] on [$clear_buffered getName] (~clear)"
if {[llength $hold_pins] < 10 || [llength $step_pins] < 10 || [llength $split_pins] != 1} {
  error "load eco: the enable pins are not the ones expected"
}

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
foreach net [list $restart_n $restart $clear_n $pulse_n $load_select_n] {
  dict set dirty [$net getName] $net
}

# Places a new cell at the centre of the pins it will drive
proc place_at_loads {cell pairs} {
  set xs 0
  set ys 0
  foreach pair $pairs {
    lassign [[lindex $pair 0] getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $pairs]
  $cell setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $cell setOrient R0
  $cell setPlacementStatus PLACED
}

# ~enable and enable
set enable_n [odb::dbNet_create $block eco_count_hold_n]
set enable [odb::dbNet_create $block eco_count_step]
set hold_gate [odb::dbInst_create $block [new_master AND2x2_ASAP7_75t_R] eco_count_hold]
set step_gate [odb::dbInst_create $block [new_master INVx2_ASAP7_75t_R] eco_count_enable]
place_at_loads $hold_gate [concat $hold_pins $split_pins]
place_at_loads $step_gate $step_pins
[$hold_gate findITerm A] connect $restart_n
[$hold_gate findITerm B] connect $load_select_n
[$hold_gate findITerm Y] connect $enable_n
[$step_gate findITerm A] connect $enable_n
[$step_gate findITerm Y] connect $enable
foreach {pairs net} [list $hold_pins $enable_n $split_pins $enable_n $step_pins $enable] {
  foreach pair $pairs {
    lassign $pair inst pin
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $net
  }
}
dict set dirty [$enable_n getName] $enable_n
dict set dirty [$enable getName] $enable
puts "load eco: [$hold_gate getName] AND2 of [$restart_n getName] and [$load_select_n getName] drives [llength [concat $hold_pins $split_pins]] pins, [$step_gate getName] drives [llength $step_pins]"

# load_pending clears at every pulse
[$pending_nand findITerm B] disconnect
[$pending_nand findITerm B] connect $pulse_n
if {[llength [$clear_buffered getITerms]] != 1} {
  error "load eco: [$clear_buffered getName] keeps loads"
}
puts "load eco: [$pending_nand getName] B from [$clear_buffered getName] ([$clear_buffer getName] of [$clear_n getName]) to [$pulse_n getName] (fp_q QN); [$clear_buffer getName] removed"
odb::dbInst_destroy $clear_buffer
odb::dbNet_destroy $clear_buffered
set changed [list $hold_gate $step_gate]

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
    error "load eco: legalisation changed $name"
  }
}
foreach cell $changed {
  puts "load eco: [$cell getName] at [$cell getLocation]"
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_load_congestion.rpt
puts "load eco: [llength $changed] cells added, 1 removed, [dict size $dirty] nets routed again ([join [dict keys $dirty] {, }]), every other wire kept"

eco_detailed_route $reports/eco_load_route_drc.rpt [file rootname $::env(OUTPUT)].log
check_antennas -report_file $reports/eco_load_antenna.rpt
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
