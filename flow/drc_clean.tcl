# The nets that an ECO's detailed route left in violation lose their wires and are routed
# again; the hold ECO after the first threshold swaps ended with 11 shorts and end-of-line
# keep-outs among input port nets at the west edge, which its 60 later iterations did not
# clear. A database without violations is written as it is.
source flow/load.tcl
source flow/extract.tcl
source flow/eco_route.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports

set channel [open $::env(DRC_REPORT)]
set text [read $channel]
close $channel
set violations [regexp -all -line {^violation type:} $text]
set nets [dict create]
# The report escapes bus brackets as the database does, so its names are split on
# spaces and not read as a Tcl list, which would drop the backslashes.
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [regexp -all -inline {\S+} $names] {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "drc clean: net $name of $::env(DRC_REPORT) is not in the database"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
    }
  }
}
puts "drc clean: $violations violations in $::env(DRC_REPORT), [dict size $nets] nets"
if {$violations && ![dict size $nets]} {
  error "drc clean: violations without a signal net in $::env(DRC_REPORT)"
}

if {[dict size $nets]} {
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M5-M6
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/[file rootname [file tail $::env(OUTPUT)]]_congestion.rpt
  puts "drc clean: [join [dict keys $nets] {, }] routed again"
  set report $reports/[file rootname [file tail $::env(OUTPUT)]]_route_drc.rpt
  eco_detailed_route $report [file rootname $::env(OUTPUT)].log
  check_antennas -report_file $reports/[file rootname [file tail $::env(OUTPUT)]]_antenna.rpt
  set fillers {}
  foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}
write_db $::env(OUTPUT)
if {[info exists ::env(SPEF)]} {
  extract_routed $::env(SPEF)
}
