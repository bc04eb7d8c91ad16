source flow/load.tcl
load_stage $::env(INPUT)
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# Parasitics before the SDC, whose port budgets measure the tree
estimate_parasitics -placement
read_sdc $::env(SDC)

if {$::env(STEP) eq "setup"} {
  source flow/port_skew.tcl
  estimate_parasitics -placement
}

# ELECTRICAL
# scan_en is held by case analysis in every mode, and repair_design leaves constant nets
# alone. The gate copies share their original's scan enable net, so it is released here
# to have its slew repaired (2.8 ns at the copies' SE pins without it).
if {$::env(STEP) eq "setup"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  report_design_area
}

# TIMING
# The full mode times setup and hold at both corners. The shift mode follows with hold
# alone, because its chains cross from the core to the register port clock through
# lockup latches that the functional constraints leave unchecked.
if {$::env(STEP) eq "setup"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
}
# The routed database's ECO mends the few shift hold misses left after routing
# (flow/eco_hold_plan.tcl): 15 ps here took 11,301 buffers in shift against 3,401 at 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
report_design_area

# The cells are mirrored in a process of their own (flow/mirror.tcl): in the session of
# the repair, optimize_mirroring mirrored a different few of some 26,200 cells each run
detailed_placement
check_placement
write_db $::env(OUTPUT)
