# Last hold and pin slew ECO on the routed database (18_hold). As flow/eco_hold.tcl: the
# hold endpoints that the plans of each mode list (flow/eco_hold_plan.tcl on 17_clock_slew)
# get delay buffers. Before them, the nets with a pin above SLEW_SPLIT_PS on the plans'
# extraction are split (flow/eco_slew_split.tcl): on the six-container layout the earlier
# ECOs left a 121-load net at 394 ps against the 320 ps limit. Only the new cells move,
# and only the nets whose pins changed or moved lose their wires and are routed again.
source flow/load.tcl
source flow/eco_route.tcl
source flow/extract.tcl
source flow/eco_split.tcl
source flow/eco_slew_split.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# PIN SLEW on the plans' extraction of this database, both corners
read_spef -corner slow $::env(SLEW_SPEF)
read_spef -corner fast $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_check_types -max_slew -violators -digits 1
eco_slew_split_nets $::env(SLEW_SPLIT_PS) $::env(SLEW_SPLIT_LOADS) BUFx4f_ASAP7_75t_R
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The worst slack of each endpoint over the plans of every mode
set margin $::env(HOLD_MARGIN_PS)
set worst [dict create]
foreach plan $::env(HOLD_PLANS) {
  set file [open $plan]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "eco hold: unparsed line in $plan: $line"
    }
    lassign $line name slack
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  close $file
}

# One BUFx2 in RVT adds about 12 ps at the fast corner
set inserted 0
dict for {name slack} $worst {
  set split [string last / $name]
  set pin [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]][string range $name $split end]
  set count [expr {int(ceil(($margin - $slack) / 12.0))}]
  for {set k 0} {$k < $count} {incr k} {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      error "eco hold: pin $pin of the hold plans is not in the database"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$term getNet] getName] -load_pins [list $pin] \
      -buffer_name eco_hold3_$inserted -net_name eco_hold3_${inserted}_net
    incr inserted
  }
  puts [format "eco hold: %s at %.1f ps, %d buffers" $name $slack $count]
}
puts "eco hold: [dict size $worst] endpoints, $inserted buffers"

# LEGALIZE: cells that stayed as they were are locked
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
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_hold_slew_congestion.rpt
puts "eco hold: [dict size $dirty] changed nets routed again, every other wire kept"

eco_detailed_route $reports/eco_hold_slew_route_drc.rpt [file rootname $::env(OUTPUT)].log
check_antennas -report_file $reports/eco_hold_slew_antenna.rpt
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

set spef [file rootname $::env(OUTPUT)].spef
extract_routed $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "eco hold end"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
