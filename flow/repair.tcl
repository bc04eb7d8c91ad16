source flow/load.tcl
load_stage $::env(INPUT)
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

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
