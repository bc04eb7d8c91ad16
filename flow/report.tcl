source flow/load.tcl
load_stage $::env(INPUT)
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TREE_BUILT)]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "SUMMARY $::env(MODE) $corner setup_wns [format %.1f [sta::worst_slack_corner [sta::find_corner $corner] max]] \
    setup_tns [format %.1f [sta::total_negative_slack_corner_cmd [sta::find_corner $corner] max]] \
    hold_wns [format %.1f [sta::worst_slack_corner [sta::find_corner $corner] min]] \
    hold_tns [format %.1f [sta::total_negative_slack_corner_cmd [sta::find_corner $corner] min]]"
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
