proc fail {message} {
  puts "HANDOFF_SDC FAIL: $message"
  exit 1
}

foreach name {NETLIST LIBS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc $::env(SDC)
if {![file readable $sdc]} {
  fail "can't read $sdc"
}

# PLAIN SDC
# The file is read as Tcl, so its text is checked before the read. Braced names are set
# aside first, because a bus bit such as {in_data[0]} looks like a command.
set sdc_commands {
  set_units current_design create_clock create_generated_clock set_clock_groups
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_case_analysis set_timing_derate set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_data_check set_max_transition
  set_max_capacitance set_max_fanout
}
set object_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set channel [open $sdc]
set text [read $channel]
close $channel
set lines [split [regsub -all {\\\n} $text " "] "\n"]
if {![regexp {^# Written by flow/handoff_sdc.tcl from sdc/(full|half|shift)\.sdc .* at the (slow|fast) corner$} [lindex $lines 0] -> mode corner]} {
  fail "the first line of $sdc does not name flow/handoff_sdc.tcl, the mode's SDC and the corner"
}
set problems {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  set bare [regsub -all {\{[^{}]*\}} $line "{}"]
  regexp {^\s*(\S+)} $bare -> command
  if {$command eq "source"} {
    regexp {^\s*source\s+(\S+)} $line -> sourced
    lappend problems "line $number sources $sourced, and the file must stand alone"
  } elseif {$command ni $sdc_commands} {
    lappend problems "line $number runs $command, which is no SDC command"
  }
  foreach {match inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$inner ni $object_commands} {
      lappend problems "line $number runs $inner inside brackets"
    }
  }
  if {[string first "\$" $bare] >= 0} {
    lappend problems "line $number reads a Tcl variable"
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "HANDOFF_SDC FAIL: $problem"
  }
  exit 1
}

# LOAD
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "reading $lib: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  fail "reading $::env(NETLIST): $message"
}
if {[catch {link_design hob_slice} message] || !$message} {
  fail "can't link hob_slice: $message"
}

# READ
# Warnings are caught with the read's output, since OpenSTA goes on past an object it
# can't find and leaves that constraint out.
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$code} {
  fail "read_sdc $sdc stopped: $message"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {[llength $warnings]} {
  fail "read_sdc $sdc: [lindex $warnings 0]"
}

# PORTS
# The resets and mode_half have no clock, so they carry a max delay and no port delay.
# Clock ports and ports held by case analysis are left out by OpenSTA itself.
set asynchronous {mode_half core_rst_n cfg_rst_n}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $error 1 end] {
    if {$port ni $asynchronous} {
      lappend missing "input $port"
    }
  }
}
foreach error [sta::check_timing_cmd 0 1 0 0 0 0 0] {
  foreach port [lrange $error 1 end] {
    if {$port ni $clock_ports} {
      lappend missing "output $port"
    }
  }
}
foreach port $asynchronous {
  set bounded 0
  set pins [get_ports -quiet $port]
  if {![llength $pins]} {
    lappend missing "input $port, which the netlist lacks"
    continue
  }
  foreach end [find_timing_paths -from $pins -path_delay max] {
    if {[$end is_path_delay]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend missing "input $port, which has no max delay"
  }
}
if {[llength $missing] > 10} {
  fail "unconstrained [join [lrange $missing 0 9] {, }] and [expr {[llength $missing] - 10}] more"
} elseif {[llength $missing]} {
  fail "unconstrained [join $missing {, }]"
}

# RESULT
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
# One path comes back for each path group, in no order of slack
set slacks {}
foreach end [find_timing_paths -path_delay max] {
  lappend slacks [get_property $end slack]
}
if {![llength $slacks]} {
  fail "no timed setup path"
}
puts [format "HANDOFF_SDC PASS mode=%s corner=%s clocks=%s worst setup slack=%.1f ps" \
  $mode $corner [join [lsort $clocks] ,] [tcl::mathfunc::min {*}$slacks]]
