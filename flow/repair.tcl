source flow/load.tcl
load_stage $::env(INPUT)
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every signal port meets a buffer at its pin, so that the block's edge has one driver and
# one load a port for the timing views and the integrator. buffer_ports skips the clock
# inputs and the ports that the SDC holds by case analysis: scan_mode and scan_clk, whose
# net meets the two test clock muxes, are buffered by name. The line and register clocks
# get their buffers from the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {scan_mode scan_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ELECTRICAL
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
# 10 ps of hold margin for the SRAM inputs and the change from placement to routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
report_design_area
write_db $::env(OUTPUT)
