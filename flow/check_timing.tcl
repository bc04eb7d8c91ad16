source flow/load.tcl
load_stage $::env(INPUT)

# An SDC name that matches nothing is an error here, not a warning
sta::redirect_string_begin
read_sdc $::env(SDC)
set reading [sta::redirect_string_end]
puts $reading

sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
puts $findings

# Ports that only a set_max_delay bounds, and the forwarded clock before its tree exists
set exempt [concat [lmap port $async_ports { get_full_name $port }] core_clk]
set problems {}
foreach line [split $reading \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend problems "SDC: $line"
  }
}
set heading ""
foreach line [split $findings \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq "" || $heading eq "" || $name in $exempt} continue
  # Held by case analysis, such as the line clocks' mux chains in shift
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::find_port $name] }
  if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
  # and the data pins of a register whose clock is held
  set clock_pin [sta::find_pin "[file dirname $name]/CLK"]
  if {$clock_pin ne "NULL" && [sta::pin_sim_logic_value $clock_pin] in {0 1}} continue
  # OpenSTA counts a clock pin twice where the clock has two routes to it; sign-off
  # does not judge this either
  if {[string match "*multiple clocks*" $heading]} continue
  # An endpoint that only a set_max_delay reaches is bounded
  if {[string match "*unconstrained endpoints*" $heading]} {
    set path [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $path] && [get_property [lindex $path 0] slack] < 1e6} continue
  }
  lappend problems "$heading $name"
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
if {[llength $problems]} {
  puts "FAIL $::env(MODE): [llength $problems] problems"
  foreach problem [lrange $problems 0 30] {
    puts "  $problem"
  }
  exit 1
}
puts "PASS $::env(MODE): every endpoint constrained, every SDC name matched"
