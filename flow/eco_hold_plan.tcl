# Hold endpoints of one mode on the extracted wires, at both corners, for the ECO.
# Writes one line per endpoint below the margin: pin and worst slack in ps.
source flow/load.tcl
source flow/extract.tcl
load_stage $::env(INPUT)
set spef [file rootname $::env(OUTPUT)].spef
extract_routed $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -min -digits 1

set margin $::env(HOLD_MARGIN_PS)
# The worst path of each endpoint over both corners
set worst [dict create]
foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin * 1.0}] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set file [open $::env(OUTPUT) w]
dict for {pin slack} $worst {
  puts $file [format "%s %.1f" $pin $slack]
}
close $file
puts "eco plan: [dict size $worst] hold endpoints below $margin ps in $::env(SDC)"
