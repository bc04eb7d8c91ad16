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
# The rule and its nets are kept in the database, so a session on a routed database finds them there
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

# ROUTE AND PORT REGISTERS
# Port registers are checked again on routed clock wires, and those outside their window
# move to a leaf nearer the mean arrival, after which the block is routed again for the
# moved clock pins.
# Timing is repaired on the extracted wires of the detailed route (flow/eco.tcl), not here.
# On global routes the worst setup read 150 to 500 ps below what the resizer saw while it
# repaired on the same routes, and the second hold round of the former repair rounds
# (4,209 endpoints) routed each buffer's nets again, at one buffer every few seconds; it
# had not finished after 40 minutes.
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source flow/port_skew.tcl
if {$moved > 0} {
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_moved.rpt -allow_congestion -verbose
}
report_design_area
check_placement
write_db $::env(OUTPUT)
