read_db $::env(INPUT)
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
source flow/extract.tcl
extract_routed $views/$::env(DESIGN).spef

# NETLIST AND ABSTRACT
write_verilog $views/$::env(DESIGN).v
write_verilog -include_pwr_gnd $views/$::env(DESIGN)_power.v
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
