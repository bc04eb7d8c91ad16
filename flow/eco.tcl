source flow/load.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)]_start.spef
write_spef $spef
# The kit has one set of extraction rules, read for each corner
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Cells already placed stay where they are; only new and resized cells are legalized
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
# The full mode repairs setup and hold, the shift mode hold alone
global_route -start_incremental
if {$::env(STEP) eq "setup"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 2000
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE THE CHANGES
# A cell pin beside new wires can lose its last access point (DRT-1231) on a net that was not
# touched. That cell's nets lose their wires too, and the route starts again.
set_routing_layers -signal M2-M7 -clock M5-M6
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_drc_$::env(STEP).rpt -via_in_pin_bottom_layer M1 \
                 -via_in_pin_top_layer M1 -droute_end_iter 64 -verbose 1} message]} break
  if {$attempt >= 4 || ![regexp {No access point for (\S+)/([^/\s]+) \(} $message -> cell pin]} {
    error $message
  }
  set inst [$block findInst [string map {\\ {}} $cell]]
  if {$inst eq "NULL"} { error $message }
  puts "route attempt $attempt: no access point at $cell/$pin, its nets routed again"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}
check_antennas -report_file $reports/eco_antenna.rpt

# FILL
# Each row segment takes the fillers of its neighbours' threshold flavour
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
