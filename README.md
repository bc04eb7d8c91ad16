# HOB slice

`hob_slice` is a 600G high-order ODU4 bypass slice for an OTN switch chip, in
ASAP7 at 1.228 GHz. It takes six ODU4 containers from a line framer on a
512-bit word stream, finds and byte-aligns each frame, aligns it to the system
frame pulse in a 1,024-bit SRAM buffer (eight 256x128 macros), rewrites the
justification control of moved tributary slots from a per-slot state (two
256x64 macros) and a slot map (one 128x64 macro), renumbers MFAS and OMFI,
regenerates the PSI, recomputes the path BIP-8 and sends the containers to the
fabric adapter on a second 512-bit stream. It runs FULL on ln6, HALF on ln3 and
scan shift on one layout and one clock tree. The system frame is one ODU4
frame, 1,434 ln6 cycles (1.1677 us), which six containers fill exactly.

![Routed six-container slice: ingress red, alignment buffer blue, justification and slot map green, egress orange, macros pale blue with their pin edges in orange (13_route of runs/six_containers.rst)](runs/routed_c6.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Status

Release 1.0 is not yet made, and the design is **not signed off**. The
six-container layout is routed clean through every ECO stage to its final
stage `19_swap`, with setup +5.3 ps and hold +4.1 ps on the flow's own
extraction (`runs/six_containers.rst`, commit `5ca0453`); its whole sign-off
run and own checks were running when this README was written. The
function checks pass at six containers (below). Sign-off's checks run so far
on the six-container layout, each with `--only` and not recorded, are the
slack, clocks and electrical checks on `13_route` and the clocks check on the
sizing-only `17_clock_slew`; the faults they found (setup, hold, clock pin
slew, data pin slew) are each fixed by a scripted ECO stage since. The earlier
build carried four containers with a 956-cycle system frame, which is not the
ODU4 frame rate (review finding R9), and its layout, which passed sign-off, is
superseded; its figures are kept in `runs/` as a record.

| target | limit | measured at six containers | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` (commit `064949c`) |
| latency beyond D + offset | at most 14 cycles | 13 | sign-off bench check, all eleven runs (`064949c`) |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` (`064949c`) |
| shortest core clock pulse in a switch, RTL | at least 407 ps | 407.15 ps, no glitch | `scripts/switch_sim.py --only rtl` (`064949c`) |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` (`064949c`) |
| coverage | 90% of lines and branches | pass | sign-off coverage check (`064949c`) |
| mutants | 26 of 30, 14 of 20 in control | pass, 3 control survivors explained in `runs/mutants_c6.rst` | sign-off mutants check (`064949c`) |
| cells at synthesis | planned 82,000 (statement of work about 50,000) | 82,506 | synthesis log, `build/flow/main/synth` (`064949c`) |
| global route overflow | none | none | `runs/six_containers.rst` |
| routing DRC, antennas | clean | 0 violations, 0 antenna violations on `13_route`, and 0 after each ECO route up to `18_hold` | detailed router, `runs/six_containers.rst` |
| setup and hold on the final stage, flow's extraction | no negative slack | setup +5.3 ps, hold +4.1 ps on `19_swap` | `19_swap.log`, `runs/six_containers.rst` (`5ca0453`) |
| setup and hold | no negative slack | setup +8.8 ps FULL SS, hold +3.7 ps FF on the sizing-only `17_clock_slew` | sign-off timing reports of `--only clocks`, not recorded |
| clock pin slew at TT | 60 ps | 70.949 ps at one pin on the sizing-only `17_clock_slew`; leaf copies added since | sign-off clocks check, `--only`, not recorded |
| flops behind clock gates, SLVT share | at least 90%, at most 32% | 97.9%, 10.9% on `16_hold` | `scripts/cell_mix.py`, by hand |
| setup, hold, clocks, electrical, DRC deck, LVS, IR drop on the final stage | sign-off limits | not yet measured | |
| core clock insertion and skew at SS | 350 ps, 80 ps | not yet measured | `scripts/clock_latency.tcl` |
| idle standard-cell power | at most 15% of FULL | not yet measured | `scripts/idle_power.py` |
| shortest core clock pulse, laid-out mux | at least 407 ps | 400.19 ps SS, 404.65 ps FF on `10_cts` with estimated wires; 405.41 and 406.48 ps with the best of three attempts on a copy (open) | `scripts/switch_sim.py`, `runs/core_mux_pulse_c6.rst` |

Figures that rest on the SRAM macros' timing come from their typical-only
Liberty views with a 10% derate, so they are estimates.

## RTL freeze

The RTL is frozen at six containers. Its last change is commit `064949c` (the
pair drop of review finding T1), and the freeze is declared at commit
`531dfe0`. At that RTL, synthesis gives 82,506 cells, and the floorplan's 53%
starting utilization at an aspect of 1.4 gives a core of 267.570 x 191.160 um
(51,149 um2) in a die of 271.890 x 195.480 um (53,149.06 um2), which
`signoff/hob_slice.toml` holds as a goal. An RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

## Closed and open

Closed: the specification and interface notes at six containers, the reference
model, the RTL, the self-checking bench (eleven runs), coverage and mutants in
CI, the constraints for `full`, `half` and `shift`, the standalone hand-off SDC
writer and its check (run so far on the superseded four-container layout only),
and the flow from synthesis through scan, the balanced clock tree,
repair after the tree, global and detailed routing, the ECO stages, fill, GDS
and the hand-off views.

Open, each with its figure and cause in `signoff/pending` where it has one:

- The six-container layout's last ECO and swap stages, views and whole sign-off
  run, and the own checks of the routed layout (clock insertion and skew, idle
  power, cell mix, scan flush, the laid-out switchover). Release 1.0 waits on
  them.
- The laid-out core mux pulse: 400.19 ps at SS against the 407 ps shortest
  pulse, which is the ideal half period (407.15 ps). The ln3 clock toggling on
  the unselected AO222 leg distorts the ln6 phase. Three attempts missed, the
  best (an AND2 that holds that leg low in FULL) by 1.6 ps at SS.
- CI takes 53 minutes on a clean clone, against an aim of 20. Global placement
  takes 34 of them, mostly in the resizer runs inside the timing-driven
  passes.
- `flow/port_skew.tcl` at the tree and global route leaves out scan chain ends
  and `reg_` outputs; the ECO step (`flow/port_skew_eco.tcl`) covers them.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout, Verilator 5, Icarus
Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

## Use

    make test          # the CI: model tests, bench, coverage and mutants through
                       # sign-off, four-state and switchover runs of the RTL,
                       # then the flow through global placement with its checks
    make place         # synthesis to detailed placement, reports per mode
    make cts           # clock tree and its latency report per mode
    make route         # repair after the tree, global and detailed routing, ECOs
    make gds views     # GDS, netlist, LEF, SPEF, a standalone SDC per mode and a
                       # Liberty model per mode and corner in build/views
    make signoff       # all of the above from a clean checkout, the sign-off
                       # run and every own check with its failing case

Every OpenROAD stage runs at the one thread count `THREADS` in
`flow/flow.mk` (12), so a rebuild from a clean checkout repeats the layout.
Yosys runs on one thread.

The own checks, each with a failing case that `make bad-checks` shows:

| script | measures |
|---|---|
| `scripts/check_floorplan.py` | utilization, aspect, macro places, pins and chains against the floorplan |
| `scripts/check_handoff_sdc.tcl` | each hand-off SDC read alone by OpenSTA on the routed netlist |
| `scripts/clock_latency.tcl` | core clock insertion and skew at SS in `full` and `half` |
| `scripts/mux_live_sta.tcl` | the core mux timed with its select live at SS and FF |
| `scripts/switch_sim.py` | switchover on the RTL mux and on the laid-out mux with its delays |
| `scripts/scan_flush.py` | a flush pattern through every scan chain of the routed netlist |
| `scripts/four_state.py` | no unknown control output after reset in a four-state run |
| `scripts/cell_mix.py` | flops behind a clock gate and the SLVT share |
| `scripts/idle_power.py` | idle standard-cell power against FULL load at SS |

`ROUTE_ITERATIONS=N` bounds the detailed router (default 64). `FINAL_STAGE`
(default `19_swap`) names the database that the GDS, views and own checks read;
`CTS_TCL` (default `flow/cts_grouped.tcl`) the tree step.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
