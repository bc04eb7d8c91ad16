# Cell mirroring for wire length on a placed database, in a process of its own. Run in
# the session of the repair after the tree, optimize_mirroring mirrored 26,196 to 26,200
# cells from one run to the next on the same database; run alone on the database that
# the repair wrote, it gave the same database every time, at 1 and at 12 threads.
source flow/load.tcl
load_stage $::env(INPUT)
optimize_mirroring
check_placement
write_db $::env(OUTPUT)
