name,figure,value
hob_slice,bench_core_gap_in_reset_ps,814
hob_slice,bench_core_pulse_min_ps,407
hob_slice,bench_core_reset_pause_ps,4884
hob_slice,bench_core_switch_gap_ps,8150
hob_slice,bench_latency_cycles,13
hob_slice,bench_recovery_frames,0
hob_slice,bench_throughput_permille,1000
hob_slice,cell_area_um2,15943.4
hob_slice,core_area_um2,51469.1
hob_slice,die_area_um2,53475.8
hob_slice,excepted_endpoints,1460
hob_slice,exceptions,26
hob_slice,hold_slack_ns,0.004657
hob_slice,max_delays_ns,12.443
hob_slice,period_ns,0.8143
hob_slice,power_mw,125.4
hob_slice,setup_slack_ns,0.008087
hob_slice,synth_cells,82030
hob_slice,timed_endpoints,160854
hob_slice,wire_length_um,859184
