# CLOCK PIN SLEW ECO on the routed database
# The leaf drivers that flow/eco_clock_slew_plan.tcl sized for clock pin slew at TT take
# their new cells, and each planned copy of a leaf buffer is placed on the input net of the
# buffer it copies and takes its sinks; only these cells move, and only their nets and the
# leaf nets that lost sinks lose their wires and are routed again; every other wire stays. The hold plans after this stage take the earlier leaf
# arrivals.
source flow/load.tcl
source flow/eco_route.tcl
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

set sized 0
set copies 0
# Nets whose pins change without a cell moving: the leaf nets that lose sinks to a copy
set split_nets [dict create]
set file [open $::env(SLEW_PLAN)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[lindex $line 0] eq "split"} {
    if {[llength $line] < 6} { error "clock slew: unparsed line in $::env(SLEW_PLAN): $line" }
    lassign $line - name copy x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$block findInst $copy] ne "NULL"} { error "clock slew: $name missing or $copy already in the database" }
    set in ""; set out ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set in $term }
      if {[$term isOutputSignal]} { set out $term }
    }
    if {$in eq "" || $out eq "" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} { error "clock slew: $name has no input or output net" }
    set leaf [$out getNet]
    set new_inst [odb::dbInst_create $block [$inst getMaster] $copy]
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${copy}_net]
    $new_net setSigType CLOCK
    foreach term [$new_inst getITerms] {
      if {[$term isInputSignal]} { $term connect [$in getNet] }
      if {[$term isOutputSignal]} { $term connect $new_net }
    }
    foreach pin [lrange $line 5 end] {
      set cut [string last / $pin]
      set sink [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      set term [expr {$sink eq "NULL" ? "NULL" : [$sink findITerm [string range $pin [expr {$cut + 1}] end]]}]
      if {$term eq "NULL" || [$term getNet] ne $leaf} { error "clock slew: $pin is not a sink of [$leaf getName]" }
      $term disconnect
      $term connect $new_net
    }
    dict set split_nets [$leaf getName] $leaf
    puts "clock slew: $copy copies $name at ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}]) and takes [expr {[llength $line] - 5}] sinks of [$leaf getName]"
    incr copies
    continue
  }
  if {[llength $line] != 2} { error "clock slew: unparsed line in $::env(SLEW_PLAN): $line" }
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} { error "clock slew: $name or $master of the plan is not in the database" }
  puts "clock slew: $name [[$inst getMaster] getName] -> $master"
  $inst swapMaster $cell
  incr sized
}
close $file
puts "clock slew: $sized drivers sized, $copies leaf buffer copies"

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
dict for {name net} $split_nets {
  dict set dirty $name $net
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_clock_slew_congestion.rpt
puts "clock slew: [dict size $dirty] changed nets routed again, every other wire kept"

eco_detailed_route $reports/eco_clock_slew_route_drc.rpt [file rootname $::env(OUTPUT)].log
check_antennas -report_file $reports/eco_clock_slew_antenna.rpt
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

