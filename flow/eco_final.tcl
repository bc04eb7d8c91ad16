# LAST ECO on the routed database: the core mux input and the clock pins left above the
# slew target by the stages after the clock slew ECO.
# 1. The AO222 that passes ln6 to the core clock (u_core_mux/u_out, A1) falls slower than it
# rises while ln3 toggles on its unselected B1 leg, which shortens the steady ln6 low phase
# (the design note's Results, Switchover). In the kit's Liberty that fall-minus-rise
# difference shrinks as the A1 input slew grows: at SS, 2.9 fF, from 7.50 ps at a 10 ps
# slew to 6.18 ps at 20 ps. The ln6 port net drives A1 and the buffer of the ln6 enable
# chain, so that buffer takes the larger input pin of MUX_CHAIN_MASTER (BUFx4f, 1.00
# against 0.54 fF at SS), which slows the A1 edge a little.
# 2. Each line "instance master" of SLEW_PLAN (flow/eco_clock_slew_plan.tcl on this
# database) sizes a clock driver; the plan may not copy a leaf buffer here.
# Only the changed cells move, and only their nets lose their wires and are routed again;
# every other wire stays.
source flow/load.tcl
source flow/eco_route.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# The chain buffer is the only cell of u_core_mux other than u_out on the ln6 port net
set port_net [$block findNet ln6_clk]
if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} { error "mux eco: no port net ln6_clk" }
set chain {}
set out_seen 0
foreach term [$port_net getITerms] {
  set name [[$term getInst] getName]
  if {$name eq "u_core_mux/u_out" && [[$term getMTerm] getName] eq "A1"} { set out_seen 1; continue }
  if {[string match u_core_mux/ln6_clk_chain_buffer* $name]} { lappend chain [$term getInst] }
}
if {!$out_seen || [llength $chain] != 1} {
  error "mux eco: expected u_core_mux/u_out A1 and one ln6 chain buffer on ln6_clk, found $out_seen and [llength $chain]"
}
set inst [lindex $chain 0]
set from [[$inst getMaster] getName]
set cell [[ord::get_db] findMaster $::env(MUX_CHAIN_MASTER)]
if {$cell eq "NULL"} { error "mux eco: no master $::env(MUX_CHAIN_MASTER)" }
if {$from ne $::env(MUX_CHAIN_FROM)} {
  error "mux eco: [$inst getName] is $from, not $::env(MUX_CHAIN_FROM)"
}
set sizes [list $inst $cell]
set file [open $::env(SLEW_PLAN)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} { error "clock slew: line of $::env(SLEW_PLAN) is not a sizing: $line" }
  lassign $line name master
  set driver [$block findInst $name]
  set driver_cell [[ord::get_db] findMaster $master]
  if {$driver eq "NULL" || $driver_cell eq "NULL" || $driver eq $inst} { error "clock slew: $name or $master of the plan is not in the database" }
  lappend sizes $driver $driver_cell
}
close $file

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
foreach {sized sized_cell} $sizes {
  puts "last eco: [$sized getName] [[$sized getMaster] getName] -> [$sized_cell getName]"
  $sized swapMaster $sized_cell
}
set changed [dict keys [dict create {*}$sizes]]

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

set dirty [dict create]
foreach other [$block getInsts] {
  set name [$other getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]]} {
    continue
  }
  if {$other ni $changed} { error "last eco: legalisation moved [$other getName]" }
  foreach term [$other getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_final_congestion.rpt
puts "last eco: [llength $changed] cells sized, [dict size $dirty] nets routed again ([join [dict keys $dirty] {, }]), every other wire kept"

eco_detailed_route $reports/eco_final_route_drc.rpt [file rootname $::env(OUTPUT)].log
check_antennas -report_file $reports/eco_final_antenna.rpt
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
