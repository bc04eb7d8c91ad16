source flow/load.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
remove_fillers

# GLOBAL ROUTES
# The global router follows every cell change through its database callback, which
# crashes (signal 11 in addDirtyNet) unless the router holds routes of its own. The
# resizer estimates the nets that it changes from placement, since it could not rebuild
# some routed nets from their global routes (RSZ-0074). This session plans the changes
# only; the routed database is never written from it.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
# The kit has one set of extraction rules, read for each corner
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP BY THRESHOLD SWAPS
# The three flavours of a cell share one layout but for the implants, so a swap needs no
# new wires. Size changes and new cells would need a detailed route of their own.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 2000 -sequence vt_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set file [open $::env(OUTPUT) w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[regsub {_ASAP7_75t_[A-Z]+$} $before ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $after ""]} continue
  puts $file "$name $after"
  incr swaps
}
close $file
puts "eco: $swaps threshold swaps"
