# CLOCKS
# A scale below 1 tightens both line periods, to prove that the mux check can fail.
set period_scale [expr {[info exists ::mux_period_scale] ? $::mux_period_scale : 1.0}]
if {$period_scale <= 0.0 || $period_scale > 1.0} {
  error "mux_period_scale must lie in (0, 1], not $period_scale"
}
set ln6_period [expr {814.3 * $period_scale}]
set ln3_period [expr {1628.7 * $period_scale}]
create_clock -name ln6 -period $ln6_period [get_ports ln6_clk]
create_clock -name ln3 -period $ln3_period [get_ports ln3_clk]
create_clock -name cfg -period 10000 [get_ports cfg_clk]
set ln6_uncertainty 25
set ln3_uncertainty 50
set_clock_uncertainty -setup $ln6_uncertainty [get_clocks ln6]
set_clock_uncertainty -setup $ln3_uncertainty [get_clocks ln3]
set_clock_uncertainty -setup 300 [get_clocks cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# CORE CLOCK
# Both line clocks pass the AO222 with its select live. Each gets its own generated clock
# at the gate output. The generated clocks are combinational, because a divide-by-one
# clock takes its source latency through the enable flops.
set mux_out [get_pins u_core_mux/u_out/Y]
create_generated_clock -name core_ln6 -source [get_ports ln6_clk] -master_clock ln6 -combinational -add $mux_out
create_generated_clock -name core_ln3 -source [get_ports ln3_clk] -master_clock ln3 -combinational -add $mux_out
set_clock_groups -logically_exclusive -group core_ln6 -group core_ln3
set_propagated_clock [all_clocks]

# No core clock phase may be shorter than half the ln6 period, in either mode
set mux_pulse_limit [dict create core_ln6 407.0 core_ln3 407.0]

# Test mode strap, static in operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]

# GATING CHECKS ON THE AO222
# OpenSTA infers no gating check on an AO222, so each select is checked against its own
# line clock with data checks. The select must settle before the next rising edge and
# must not move before the falling edge that launched it.
set gates {
  u_core_mux/u_out/A1 u_core_mux/u_out/A2
  u_core_mux/u_out/B1 u_core_mux/u_out/B2
}
foreach {clock_pin select_pin} $gates {
  set_data_check -rise_from [get_pins $clock_pin] -to [get_pins $select_pin] -setup 0
  set_data_check -fall_from [get_pins $clock_pin] -to [get_pins $select_pin] -hold 0
  # Data checks are zero-cycle by default. OpenSTA warns that a select pin is no
  # endpoint, but applies both multicycles to its data checks.
  set_multicycle_path -setup 1 -to [get_pins $select_pin]
  set_multicycle_path -hold -1 -to [get_pins $select_pin]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {ln6_clk ln3_clk cfg_clk scan_clk}]

# ASYNCHRONOUS INPUTS
set async_ports [get_ports {mode_half core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $ln6_period -from $async_ports
set_false_path -hold -from $async_ports

# CLOCK CROSSINGS
# The cfg side clears the idle chain asynchronously, and each chain waits for the other
# chain's enable on its own falling edge. Each crossing is bounded to one ln6 period and
# has no hold check.
set_max_delay -ignore_clock_latency $ln6_period -from [get_clocks cfg] -to [get_clocks {ln6 ln3}]
set_false_path -hold -from [get_clocks cfg] -to [get_clocks {ln6 ln3}]
set_max_delay -ignore_clock_latency $ln6_period -from [get_clocks ln6] -to [get_clocks ln3]
set_false_path -hold -from [get_clocks ln6] -to [get_clocks ln3]
set_max_delay -ignore_clock_latency $ln6_period -from [get_clocks ln3] -to [get_clocks ln6]
set_false_path -hold -from [get_clocks ln3] -to [get_clocks ln6]
# The core mode synchronizer samples the ln3 enable on core_clk, which is asynchronous to
# it while ln6 drives core_clk. Bounded to one ln6 period, with no hold check.
set_max_delay -ignore_clock_latency $ln6_period -from [get_clocks ln3] -to [get_clocks core_ln6]
set_false_path -hold -from [get_clocks ln3] -to [get_clocks core_ln6]
