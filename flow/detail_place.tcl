source flow/load.tcl
load_stage $::env(INPUT)

# Lockups and repair buffers
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
write_db $::env(OUTPUT)
