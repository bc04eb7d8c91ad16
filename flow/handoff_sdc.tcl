proc fail {message} {
  puts "HANDOFF_SDC FAIL: $message"
  exit 1
}

# Times to 0.01 ps, without trailing zeros
proc number {value} {
  return [regsub {\.?0+$} [format %.2f $value] ""]
}

foreach name {INPUT SPEF MODE CORNER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {full half shift}} {
  fail "MODE must be full, half or shift, not $mode"
}

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER must be slow or fast, not $corner"
}

# LOAD
# One corner a session, so that the mean arrivals are that corner's own
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc

# CLOCKS OF THE MODE
# The text below follows sdc/common.sdc clock by clock, so a clock added or renamed there
# stops the script rather than leaving it out of the file.
set functional [expr {$mode ne "shift"}]
set core [dict get {full ln6 half ln3 shift scan} $mode]
set expected [expr {$functional ? {cfg core_out ln3 ln6} : {core_out scan}}]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated on the routed block"
  }
}
if {[lsort $clocks] ne $expected} {
  fail "sdc/$mode.sdc has clocks [lsort $clocks] but the hand-off text has $expected"
}
foreach clock [lsearch -all -inline -not $expected core_out] {
  set period($clock) [number [get_property [get_clocks $clock] period]]
}
set core_period [get_property [get_clocks $core] period]

# MEAN ARRIVALS
# Rounded to 0.1 ps, and the budgets are computed from the rounded values, so that the
# file adds up as printed.
set budget_clocks [expr {$functional ? [list $core cfg] : [list scan]}]
foreach clock $budget_clocks {
  set arrival($clock) [expr {round([mean_clock_arrival $clock] * 10) / 10.0}]
  if {$arrival($clock) <= 0} {
    fail "no mean arrival of $clock on [file tail $::env(INPUT)], which has no clock tree or no register on $clock"
  }
}
set block [file tail $::env(INPUT)]
set arrivals {}
foreach clock $budget_clocks {
  lappend arrivals "[number $arrival($clock)] ps for $clock"
}
set arrivals [join $arrivals " and "]

# PORT BUDGETS
if {$functional} {
  set mean $arrival($core)
  set core_in_min [number $mean]
  set core_in_max [number [expr {0.40 * $core_period + $mean}]]
  set frame_in_max [number [expr {0.45 * $core_period + $mean}]]
  set core_out_max [number [expr {0.50 * $core_period - $mean}]]
  set core_out_min [number [expr {-$mean}]]
  set mean $arrival(cfg)
  set cfg_in_min [number $mean]
  set cfg_in_max [number [expr {4500 + $mean}]]
  set cfg_out_max [number [expr {4500 - $mean}]]
  set cfg_out_min [number [expr {-$mean}]]
} else {
  set mean $arrival(scan)
  set scan_in_min [number $mean]
  set scan_in_max [number [expr {0.40 * $core_period + $mean}]]
  set scan_out_max [number [expr {0.50 * $core_period - $mean}]]
  set scan_out_min [number [expr {-$mean}]]
}
set core_period [number $core_period]

# TEXT
# The text is braced and takes variables only, so the SDC's own brackets stay as written
set design [[ord::get_db_block] getName]
set text {}
lappend text {# Written by flow/handoff_sdc.tcl from sdc/$mode.sdc and the routed block $block at the $corner corner}
lappend text {set_units -time ps -capacitance fF}
lappend text {current_design $design}

if {$functional} {
  lappend text {
# CLOCKS
create_clock -name ln6 -period $period(ln6) [get_ports ln6_clk]
create_clock -name ln3 -period $period(ln3) [get_ports ln3_clk]
create_clock -name cfg -period $period(cfg) [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks ln6]
set_clock_uncertainty -setup 50 [get_clocks ln3]
set_clock_uncertainty -setup 300 [get_clocks cfg]}
} else {
  lappend text {
# CLOCKS
create_clock -name scan -period $period(scan) [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan]}
}
lappend text {set_clock_uncertainty -hold 8 [all_clocks]
# The core clock leaves the block on core_clk
create_generated_clock -name core_out -source [get_ports ${core}_clk] -divide_by 1 [get_ports core_clk]
set_propagated_clock [all_clocks]}

if {$mode eq "full"} {
  lappend text {
# CLOCK SELECTION
# Core mux held on ln6, so ln3 clocks only its own enable chain
set_case_analysis 1 [get_pins u_core_mux/u_out/A2]
set_case_analysis 0 [get_pins u_core_mux/u_out/B2]
set_case_analysis 0 [get_pins u_core_mux/u_out/C2]}
} elseif {$mode eq "half"} {
  lappend text {
# CLOCK SELECTION
# Core mux held on ln3, so ln6 clocks only its own enable chain
set_case_analysis 0 [get_pins u_core_mux/u_out/A2]
set_case_analysis 1 [get_pins u_core_mux/u_out/B2]
set_case_analysis 0 [get_pins u_core_mux/u_out/C2]}
} else {
  lappend text {
# CLOCK SELECTION
# Scan clock through the core mux
set_case_analysis 0 [get_pins u_core_mux/u_out/A2]
set_case_analysis 0 [get_pins u_core_mux/u_out/B2]
set_case_analysis 1 [get_pins u_core_mux/u_out/C2]}
}
if {$functional} {
  lappend text {# Register port clock is cfg_clk in operation
set_case_analysis 0 [get_pins u_cfg_mux/u_mux/A2]
set_case_analysis 1 [get_pins u_cfg_mux/u_mux/B2]
# Test mode strap, static in every mode
set_case_analysis 0 [get_ports scan_mode]
# The tester leaves scan_clk low and scan_en deasserted in operation. Shift paths are
# timed in the shift mode's file.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]}
} else {
  lappend text {# Register port clock is scan_clk in scan
set_case_analysis 1 [get_pins u_cfg_mux/u_mux/A2]
set_case_analysis 0 [get_pins u_cfg_mux/u_mux/B2]
# Test mode strap, static in every mode
set_case_analysis 1 [get_ports scan_mode]
# Shift runs on scan_clk alone, with the line and register clocks held low
set_case_analysis 0 [get_ports {ln6_clk ln3_clk cfg_clk}]
set_case_analysis 1 [get_ports scan_en]}
}

lappend text {
# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {ln6_clk ln3_clk cfg_clk scan_clk}]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers. These delays count from the clock
# port, as the block's Liberty model does, so inputs add the mean arrival and outputs take it off.
# These delays hold at the $corner corner only, where the mean arrival of $block is $arrivals}

if {$functional} {
  lappend text {# Core ports get 40% of the $core period in, 45% for sys_fp and 50% out
set_input_delay -clock $core -min $core_in_min [get_ports {in_* scan_in* scan_en}]
set_input_delay -clock $core -max $core_in_max [get_ports {in_* scan_in* scan_en}]
set_input_delay -clock $core -min $core_in_min [get_ports sys_fp]
set_input_delay -clock $core -max $frame_in_max [get_ports sys_fp]
set_output_delay -clock $core -min $core_out_min [get_ports {out_* scan_out*}]
set_output_delay -clock $core -max $core_out_max [get_ports {out_* scan_out*}]
# Register ports get 4500 ps each way
set_input_delay -clock cfg -min $cfg_in_min [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay -clock cfg -max $cfg_in_max [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock cfg -min $cfg_out_min [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock cfg -max $cfg_out_max [get_ports {reg_ack reg_rdata*}]}
} else {
  lappend text {# Every timed port runs on scan, with 40% of the period in and 50% out
set_input_delay -clock scan -min $scan_in_min [get_ports {in_* sys_fp reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set_input_delay -clock scan -max $scan_in_max [get_ports {in_* sys_fp reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set_output_delay -clock scan -min $scan_out_min [get_ports {out_* reg_ack reg_rdata* scan_out*}]
set_output_delay -clock scan -max $scan_out_max [get_ports {out_* reg_ack reg_rdata* scan_out*}]}
}

lappend text {
# ASYNCHRONOUS INPUTS
# mode_half and both resets have no clock at the pins. Each reaches a synchronizer (the resets
# also clear rst_sync asynchronously), so only their delay is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {mode_half core_rst_n cfg_rst_n}]
# The same synchronizers take them, so they have no hold check
set_false_path -hold -from [get_ports {mode_half core_rst_n cfg_rst_n}]}

if {$functional} {
  lappend text {
# CLOCK CROSSINGS
# The register set crosses from cfg to the core clock through a handshake that copies it whole,
# and cfg clears the idle line clock's mux enable asynchronously. Bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg] -to [get_clocks {ln6 ln3}]
# Asynchronous crossing behind the handshake and the mux enable, so no hold check
set_false_path -hold -from [get_clocks cfg] -to [get_clocks {ln6 ln3}]
# The handshake's return from the core clock to cfg, bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {ln6 ln3}] -to [get_clocks cfg]
# Asynchronous return of the handshake, so no hold check
set_false_path -hold -from [get_clocks {ln6 ln3}] -to [get_clocks cfg]
# Inside clk_core_mux each enable chain waits for the other chain's enable on its own falling
# edge. The two line clocks are asynchronous, so the ln6 to ln3 wait is bounded to one ln6 period.
set_max_delay -ignore_clock_latency $period(ln6) -from [get_clocks ln6] -to [get_clocks ln3]
# Asynchronous line clocks, so no hold check from ln6 to ln3
set_false_path -hold -from [get_clocks ln6] -to [get_clocks ln3]
# The ln3 to ln6 wait of the same mux, bounded to one ln6 period
set_max_delay -ignore_clock_latency $period(ln6) -from [get_clocks ln3] -to [get_clocks ln6]
# Asynchronous line clocks, so no hold check from ln3 to ln6
set_false_path -hold -from [get_clocks ln3] -to [get_clocks ln6]}
}

# WRITE
set channel [open $::env(OUTPUT) w]
foreach part $text {
  puts $channel [subst -nocommands $part]
}
close $channel
puts "HANDOFF_SDC $mode $corner written to $::env(OUTPUT): mean arrivals $arrivals"
