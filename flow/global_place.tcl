source flow/load.tcl
load_stage $::env(INPUT)
read_sdc $::env(SDC)
# Scan flops were rebuilt after the grid
global_connect

# Synthesis buffers go; repair_design buffers again with placement in view
remove_buffers

# scan_en reaches every scan flop and clock gate. Its tree is built by location after
# placement, so the placer neither buffers it into a chain nor chases its paths.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -density 0.62 -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven
global_connect
unset_dont_touch [get_nets scan_en]
write_db $::env(OUTPUT)
