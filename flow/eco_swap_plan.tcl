# Setup paths below the margin in FULL on the ECO's extracted wires, for threshold swaps
# that need no new wires (flow/eco_swap.py). Writes the paths in the timer's full format.
source flow/load.tcl
load_stage $::env(INPUT)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -slack_max $::env(SETUP_MARGIN_PS) -group_path_count 3000 -endpoint_path_count 10 \
  -format full -digits 1 > $::env(OUTPUT)
puts "swap plan written"
