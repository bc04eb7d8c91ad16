source flow/load.tcl
load_stage $::env(INPUT)
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
read_sdc $::env(SDC)
set block [ord::get_db_block]

# LAYERS
# M2 carries the cell pins and the rails' vias, so it keeps half its tracks for them.
# The clock tree runs on M5 and M6, whose resistance is a third of the lower layers'.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK RULE
# Tree nets above the leaves take double spacing on M5 and M6. At double width their
# wires met the vias in shapes that are not rectangles, which the kit forbids there.
# The rule and its nets are kept in the database, so the second session finds them there
if {[$block findNonDefaultRule clock_wide] eq "NULL"} {
  create_ndr -name clock_wide -spacing {M5:M6 *2}
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr trunks
  }
}
puts "clock trunk nets with the wide rule: $trunks"

# PORT REGISTERS (STEP skew)
# Port registers are checked again on routed clock wires, and those outside their window
# move to a leaf nearer the mean arrival. Their clock pins then leave the global routes
# stale: the repair that followed in the same session stopped with EST-0104 even after the
# block was routed again, so this session only writes the database and the repair runs in
# a session of its own.
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
if {$::env(STEP) eq "skew"} {
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_0.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  source flow/port_skew.tcl
  write_db $::env(OUTPUT)
  exit
}

# ROUTE AND REPAIR (STEP repair)
# Incremental routing during the repair overflowed its edge counters (GRT-0228), so each
# round routes every net, repairs on those wires and legalizes. The second round sees the
# first round's buffers on real routes, and a last route gives the guides.
foreach round {1 2} {
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_$round.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  # scan_en and scan_mode are held by case analysis, and repair_design leaves constant nets
  # alone: released here, their routed nets had slews to 0.41 ns at the gate copies
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  detailed_placement
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
check_placement
write_db $::env(OUTPUT)
