name,figure,value
hob_slice,bench_core_gap_in_reset_ps,814
hob_slice,bench_core_pulse_min_ps,407
hob_slice,bench_core_reset_pause_ps,4884
hob_slice,bench_core_switch_gap_ps,3913
hob_slice,bench_latency_cycles,13
hob_slice,bench_recovery_frames,0
hob_slice,bench_throughput_permille,1000
hob_slice,synth_cells,82495
