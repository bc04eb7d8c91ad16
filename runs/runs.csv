run,containers,floorplan,stage,cells,std_cell_area_um2,utilization,full_ss_wns_ps,full_ss_tns_ps,half_ss_wns_ps,shift_ss_wns_ps,hold_ss_wns_ps,hold_ff_wns_ps,overflow,drc_count,result
synth-coarse-gates,6,,synthesis,121994,15500,,,,,,,,not routed,not routed,clock gates on coarse cells converted 8 flops
synth,6,,synthesis,81484,11961,,,,,,,,not routed,not routed,113 clock gates
synth,5,,synthesis,73862,10920,,,,,,,,not routed,not routed,97 clock gates
synth,4,,synthesis,66570,9615,,,,,,,,not routed,not routed,80 clock gates
scan-en-chain,6,partial channel blockages,repair,,,0.54,-2103.4,,,,,,not routed,not routed,scan_en chained by the placer; repair stopped
scan-en-tree,6,partial channel blockages,repair,,,0.54,-12.2,,,,,,not routed,not routed,detailed placement failed on 2820 channel cells
keepout,6,soft pin-edge keep-outs,detailed placement,,,0.535,-30.4,-327.6,467.6,4311.5,23.2,6.9,not routed,not routed,met the placed targets
keepout,4,soft pin-edge keep-outs,detailed placement,68781,11792,0.54,1.6,0.0,474.1,4200.0,22.2,9.0,not routed,not routed,met the placed targets
trial-tree,4,soft pin-edge keep-outs,clock tree,74598,,,,,,,,,not routed,not routed,ln6 insertion 527 to 840 ps and spread 313.5 ps at SS against 350 and 80
tree-fix,4,soft pin-edge keep-outs,clock tree,,,,,,,,,,not routed,not routed,core insertion 459 to 593 ps and skew 134 ps at SS (mux chain off the port nets; SRAMs balanced with registers; SLVT clock buffers)
tree-clones,4,soft pin-edge keep-outs,clock tree,,,,,,,,,,not routed,not routed,core insertion 461 to 542 ps and skew 80.2 ps at SS (gate copies of 24 sinks; mux at the pins; root gates at the centre)
repair-after-tree,4,soft pin-edge keep-outs,repair after the tree,,,0.60,-27.8,-53.4,435.3,4149.7,14.0,8.7,not routed,not routed,10704 hold buffers in full and shift; register port tree delayed to the core tree
global-route,4,soft pin-edge keep-outs,global route,92012,14548,0.60,-12.7,,,,-32.6,,0,not routed,two repair rounds on full routes; GR parasitics; hold figure over both corners
detail-route-64,4,soft pin-edge keep-outs,detailed route,92012,,,,,,,,,0,1424 after 11 iterations,stopped; fill step would fail on LVT rows
detail-route-4,4,soft pin-edge keep-outs,detailed route and GDS,92012,14360,,-13.7,-45.2,465.7,4186.7,-40.7,-21.1,0,9346,sign-off FAIL: 19 passed and 10 failed; 8857 Rect Only on double-width trunks
trunk-reroute,4,soft pin-edge keep-outs,trunks routed again,,,,,,,,,,0,not finished,stopped on DRT-1231 at a pin without an access point
detail-route-eco,4,soft pin-edge keep-outs,detailed route ECO and GDS,93890,14595,,-10.8,-22.7,,,-6.6,-14.2,0,2,sign-off FAIL: 23 passed; open routing slack clocks electrical; lvs failed only on a stale pending row since removed
detail-route-eco-cells,4,soft pin-edge keep-outs,ECO with new cells and threshold swaps on the route of detail-route-eco,94046,,,met,,met,met,met,met,0,2,sign-off (not recorded): slack passes in every mode and corner; open routing (2 M4 spacing) clocks electrical
eco-split-hold,4,soft pin-edge keep-outs,ECO with split wires and port taps then hold ECO on kept wires,,14361,,7.8,0.0,,,,4.2,0,0,sign-off FAIL: 25 passed; slack clocks electrical failed only on stale pending rows (all items pass)
balanced-tree,4,soft pin-edge keep-outs,grouped balanced tree with leaf-ordered scan chains through the ECO stages,77372,,,7.9,0.0,,,,5.7,0,0,sign-off FAIL: 27 passed; clocks failed on clock pin slew at TT (64.4 ps; 103 pins); own clock insertion and skew met
clock-slew-eco,4,soft pin-edge keep-outs,balanced tree with 38 leaf clock gates sized for TT clock pin slew on the routed wires (17_clock_slew; 18_hold kept it),77372,12675,56.3,7.9,0.0,432.6,4205.0,6.8,4.6,0,0,SIGNOFF PASS: 28 passed; clock pin slew 55.1 ps at TT; own clock insertion 258.5 to 313.1 ps and skew 54.6 ps met
six-containers,6,soft pin-edge keep-outs,global route,94579,14097,0.53,0.0,,,,,,0,not routed,RTL 064949c with the pair drop; tree spread 36.1 ps on its estimate; no overflow; all 1314 port registers inside their window
six-containers-route,6,soft pin-edge keep-outs,detailed route,,,,,,,,,,0,0,routed clean in six iterations (71 min at 12 threads); 0 antenna; ECO hold plan 192 shift endpoints below 4 ps (worst -12.8 ps)
six-containers-swap,6,soft pin-edge keep-outs,ECO and threshold swaps (15_swap),,,,9.1,,,,1.0,,0,0,"ECO route 0 violations; setup -27.1 ps after the ECO, +9.1 ps after 177 swaps, on the flow's extraction"
six-containers-hold16,6,soft pin-edge keep-outs,hold ECO (16_hold),,,,9.1,,,,,5.1,0,0,2 hold buffers; route 22 then 0 violations; flow's extraction
six-containers-slew17,6,soft pin-edge keep-outs,clock slew sizing only (first 17_clock_slew),,,,8.8,,,,,3.7,0,0,sign-off --only clocks FAIL: clock pin slew 70.949 ps at TT on scan_lockup_1/CLK (1 pin); 71 data pins over 320 ps (net21410); replaced
six-containers-copies17,6,soft pin-edge keep-outs,clock slew sizing and six leaf buffer copies (17_clock_slew),,,,0.7,,,,,-6.6,0,0,route 2850 to 0 violations in 32 min; setup and hold on the 18_hold plans' extraction
six-containers-hold18,6,soft pin-edge keep-outs,last hold and pin slew ECO (18_hold),,,,0.7,,,,,4.1,0,0,5 nets over 290 ps split by 17 buffers; 8 hold buffers; route 298 to 0 violations in 27 min
six-containers-swap19,6,soft pin-edge keep-outs,threshold swaps (19_swap),,,,5.3,,,,,4.1,0,0,20 swaps on 17 paths; on 18_hold's extraction; final stage
six-containers-signoff,6,soft pin-edge keep-outs,sign-off on 19_swap (flow 5ca0453),82495,15727,,5.3,,427.6,4243.1,11.3,4.1,0,0,SIGNOFF PASS: 28 passed; clock pin slew 57.6 ps; IR 1.565%; insertion 270.6 to 324.2 ps and skew 53.6 ps; idle 5.7%; laid-out mux pulse 400.10 ps SS (open)
clean-rebuild-v1.0,6,soft pin-edge keep-outs,stopped in 13_route,82495,,,,,,,,,,,"synthesis to 9_placed and the tree step equal to the record by MD5; scan reorder and every stage after it differ (hash-ordered buffer removal, fixed in 2a18432)"
clean-v11-route,6,soft pin-edge keep-outs,13_route,,,,,,,,,,0,0,"clean checkout of 2a18432 in an empty folder; 864,103 um"
clean-v11-swap15,6,soft pin-edge keep-outs,threshold swaps (15_swap),,,,6.2,,,,,,,0,"486 swaps; flow extraction, hold +0.3 ps at the worse corner"
clean-v11-hold16,6,soft pin-edge keep-outs,hold ECO (16_hold),,,,6.2,,,,,,,11,"stopped on DRT-1231 at an untouched scan enable pin (fixed in dfd172e), then 11 violations at the west edge pins kept by 60 iterations; hold +4.4 ps"
clean-v11-clean16,6,soft pin-edge keep-outs,violation clean (16_clean),,,,,,,,,,,0,"six nets routed again, 11 to 6 to 0 violations (stage added in 1d01308)"
clean-v11-swap19,6,soft pin-edge keep-outs,threshold swaps (19_swap),,,,9.6,,,,,,,0,"after 7 hold buffers in 18_hold (route clean); no swap needed; flow extraction, hold +4.3 ps; sign-off not yet run"
fixed-rtl-synth,6,,synthesis,82285,12460,,,,,,,,not routed,not routed,"RTL of the fixes found at the pins (merged in 45eaa08); CI passed at a8f8c94 in 33.6 min"
fixed-rtl-global-route,6,soft pin-edge keep-outs,global route,,,0.57,-59.4,,,,-8.7,,0,not routed,"make signoff from a clean checkout of a8f8c94; 1,046,904 um; GR parasitics, repaired at 14_eco"
fixed-rtl-route,6,soft pin-edge keep-outs,13_route,,,,,,,,,,0,0,"clean checkout of a8f8c94; 857,750 um in 38 min at 12 threads"
fixed-rtl-eco14,6,soft pin-edge keep-outs,ECO (14_eco),,,,-24.6,,,,,,0,0,"97 split buffers, 257 hold buffers; route 32,522 to 0 violations; flow extraction, hold +3.0 ps at the worse corner"
fixed-rtl-swap15,6,soft pin-edge keep-outs,threshold swaps (15_swap),,,,5.3,,,,,,0,0,"57 swaps on 95 paths; flow extraction, hold +3.0 ps at the worse corner"
fixed-rtl-hold16,6,soft pin-edge keep-outs,hold ECO (16_hold),,,,5.3,,,,,,,5,"2 hold buffers; route stopped twice on DRT-1231 at untouched scan enable pins, third attempt routed, 5 violations left to 16_clean; hold +4.4 ps"
fixed-rtl-clean16,6,soft pin-edge keep-outs,violation clean (16_clean),,,,,,,,,,,0,"three nets routed again, 5 to 32 to 0 violations, 858,777 um"
fixed-rtl-clockslew17,6,soft pin-edge keep-outs,clock slew ECO (17_clock_slew),,,,,,,,,,,66,"109 drivers sized, 4 leaf copies; DRT-1231 once, second attempt routed; 66 violations left to 17_clean"
fixed-rtl-clean17,6,soft pin-edge keep-outs,violation clean (17_clean),,,,,,,,,,,0,"59 nets routed again, 700 to 0 violations"
fixed-rtl-hold18,6,soft pin-edge keep-outs,hold and pin slew ECO (18_hold),,,,5.7,,,,,4.4,,0,"no hold endpoint below 4 ps; 2 nets split for pin slew, 4 buffers; 859,168 um"
fixed-rtl-swap19,6,soft pin-edge keep-outs,threshold swaps (19_swap),,,,5.7,,,,,4.4,,0,"no path below 5 ps, no swap"
fixed-rtl-signoff19,6,soft pin-edge keep-outs,sign-off on 19_swap,,15943,,5.699,,,,,4.377,,0,"SIGNOFF FAIL: clocks (7 clock pins of one gate at 62.59 ps, limit 60), goals (die 53,476 against 53,149); 26 passed; mux pulse 400.08 ps SS, 404.61 ps FF"
fixed-rtl-final20,6,soft pin-edge keep-outs,last ECO (20_final),,,,,,,,,,,0,"clock gate _129537__copy47 to ICGx5 and the ln6 chain buffer to BUFx4f; 6 nets routed again, 100 to 0 violations; 859,168 um"
fixed-rtl-signoff20,6,soft pin-edge keep-outs,sign-off on 20_final,82445,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF FAIL on the goal alone (die 53,475.824 against a goal rounded to 53,475.82); 27 passed; clock pin slew 59.073 ps; mux pulse 400.22 ps SS, 404.67 ps FF (open)"
fixed-rtl-signoff20b,6,soft pin-edge keep-outs,sign-off on 20_final at 4ba0c76,82445,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF PASS: 28 passed; figures equal to the first run; mux pulse 400.22 ps SS, 404.67 ps FF (open, pending row)"
mode-fix-eco21a,6,soft pin-edge keep-outs,RTL ECO (21_rtl_eco) with a NOR3 at phase[0] and the ln3 enable tap beside the mux,82273,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF PASS: 28 passed; FULL insertion 321.66 ps (321.7 against 321.6, tap wire beside the mux output); idle 3.421 mW; live-mux hold -133.7 ps until its SDC took ln3 to core_ln6 as asynchronous"
mode-fix-eco21b,6,soft pin-edge keep-outs,RTL ECO with the tap beside the synchronizer,82273,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF PASS: 28 passed; FULL insertion 268.3 to 321.6 ps; idle 3.421 against 3.420 mW (the NOR3)"
mode-fix-eco21c,6,soft pin-edge keep-outs,RTL ECO with a NAND2 and an inverter of half in place of the XNOR2 (layout of record),82273,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF PASS: 28 passed at 3d9f740; idle 3.420 against 58.561 mW; mux pulse 400.22 ps SS, 404.67 ps FF (open, pending row)"
load-eco22,6,soft pin-edge keep-outs,load ECO (22_load_eco): counters enabled at restart or load_pending & fp_q (layout of record until the clean run),82030,15943,,5.699,,475.7,4291,,4.377,,0,"SIGNOFF PASS: 28 passed at b9e1943; counter setup +70.3 ps (+138.7 before); mux pulse 400.22 ps SS, 404.67 ps FF (open, pending row)"
clean-abc935c-route13,6,soft pin-edge keep-outs,13_route (clean checkout with the ECO route retry and mirroring in its own process),82445,,,,,,,,,0,0,"857,751 um in 42 minutes; 11_cts_repair and 12_global_route run twice, equal byte for byte"
clean-abc935c-hold16,6,soft pin-edge keep-outs,hold ECO (16_hold),,,,8.0,,,,,4.7,,8,"route stopped twice on DRT-1231 at untouched scan enable pins and routed on attempt 3; 8 violations to 16_clean (then 0); flow extraction"
clean-abc935c-swap19,6,soft pin-edge keep-outs,threshold swaps (19_swap),,,,8.1,,,,,4.7,,0,"17_clock_slew, 18_hold each stopped once on DRT-1231 at the same pin and routed on attempt 2; no swap; clock pin slew 58.9 ps at TT on the 20_final plan; sign-off in row clean-abc935c-load22"
clean-abc935c-load22,6,soft pin-edge keep-outs,load ECO (22_load_eco) of the clean checkout (layout of record),82030,15943,,8.087,,475.0,4290,,4.657,,0,"SIGNOFF PASS: 28 passed at a109616; 20_final, 21_rtl_eco, 22_load_eco each stopped once on DRT-1231 at the same pin and routed on attempt 2; 859,184 um; clock pin slew 58.91 ps; mux pulse 400.24 ps SS, 404.68 ps FF (open, pending row)"
