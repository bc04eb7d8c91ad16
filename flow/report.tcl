source flow/load.tcl
load_stage $::env(INPUT)
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TREE_BUILT)]} {
  set_wire_rc -clock -layer M5
}
# Parasitics before the SDC, whose port budgets measure the tree
if {[info exists ::env(SPEF)]} {
  # One read for each corner: read once, the fast corner kept the slow corner's
  # parasitics and its hold read up to 7 ps off sign-off's
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC)

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach {name value} [list setup_wns [sta::worst_slack_scene $scene max] setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
                             hold_wns [sta::worst_slack_scene $scene min] hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
    lappend figures $name [format %.1f [sta::time_sta_ui $value]]
  }
  puts "SUMMARY $::env(MODE) $corner $figures"
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
if {[info exists ::env(TREE_BUILT)]} {
  source flow/latency.tcl
}
