# Timing ECO on the routed database: setup and hold repair in FULL at both corners on the
# extracted wires, and delay buffers at the scan inputs that the shift mode's plan lists
# (flow/eco_hold_plan.tcl). Only new and changed cells move, only the nets whose pins
# changed or moved get new global routes, and the block is routed again in detail.
source flow/load.tcl
source flow/extract.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# INCREMENTAL GLOBAL ROUTE
# The router holds the routed nets' guides and follows every cell change through its
# callback, so that only the changed nets get new guides. Fillers go first: removed after
# the parasitics were read, they left the estimator's state inconsistent (EST-0104).
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# PARASITICS OF THE ROUTED WIRES
# Changed nets are estimated from placement; every other net keeps its extracted wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set spef [file rootname $::env(OUTPUT)]_start.spef
extract_routed $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "eco start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SHIFT HOLD
# Each scan input below the margin in the shift mode gets delay buffers in front of it,
# one for every 12 ps missing (a BUFx2 in RVT adds about that at the fast corner).
set plan_margin $::env(HOLD_MARGIN_PS)
set inserted 0
set file [open $::env(HOLD_PLAN)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name slack
  # The timer shows the brackets of flattened instance names unescaped; a pin's own
  # name (a macro's bus pin) keeps them as they are
  set split [string last / $name]
  set pin [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]][string range $name $split end]
  set count [expr {int(ceil(($plan_margin - $slack) / 12.0))}]
  for {set k 0} {$k < $count} {incr k} {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: pin $pin of the hold plan is not in the database"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$term getNet] getName] -load_pins [list $pin] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_net
    incr inserted
  }
}
close $file
puts "eco: $inserted shift hold buffers"

# LONG WIRES (flow/eco_split.tcl): nets whose extracted wire to a load takes more than
# WIRE_SPLIT_PS on a setup path below the margin, or that break the slew limit, get a
# buffer at each group of far loads within 15 um
source flow/eco_split.tcl
eco_split_nets 20 $::env(WIRE_SPLIT_PS) 15 BUFx4f_ASAP7_75t_R

# CLOCK PINS
# Registers hung far out on branch wires move to a near leaf (flow/clock_pins.tcl); then
# port registers, scan chain ends included, are held near the mean arrival on the
# extracted wires at both corners, the figures that sign-off judges
# (flow/port_skew_eco.tcl)
source flow/clock_pins.tcl
clock_pins_from_branches ln6 25
source flow/port_skew_eco.tcl
port_skew_routed ln6

# ELECTRICAL
# Slew and capacitance on the extracted wires, the scan enable nets included, which the
# SDC holds constant and repair_design would otherwise leave alone
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# FULL MODE
# The resizer estimates each net that it touches from placement, which was 16 ps kind to
# the long clock gate enable nets once routed: the margin covers that
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10000
# The full route after the last ECO moved hold by up to 7 ps (+5.0 estimated, -2.1 routed)
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
puts "eco repaired (placement estimates on changed nets)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew input_pins}
  report_check_types -max_slew -max_capacitance -violators -digits 3
  puts "eco: plan only, stopped before legalization"
  exit
}

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS AND WIRES
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
# New guides for the changed nets; the router's callbacks saw each change
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The detailed router, given the routed nets' wires with the changed nets' new guides,
# went from 0 to 2,339,005 violations within its first iteration (stopped). Every signal
# wire is therefore removed and the whole block is routed again on its kept guides.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $dirty] changed nets, $destroyed wires removed"

# DETAILED ROUTE AND FILL
detailed_route -output_drc $reports/eco_route_drc.rpt -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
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

# SLACK ON THE NEW WIRES
set spef [file rootname $::env(OUTPUT)]_end.spef
extract_routed $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco end"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
