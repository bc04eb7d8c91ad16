# HOB slice

`hob_slice` is a high-order ODU4 bypass slice for an OTN switch chip, in ASAP7
at 1.228 GHz. It takes ODU4 containers from a line framer on a 512-bit word
stream, finds and byte-aligns each frame, aligns it to the system frame pulse in
a 1,024-bit SRAM buffer (eight 256x128 macros), rewrites the justification
control of moved tributary slots from a per-slot state (two 256x64 macros) and
a slot map (one 128x64 macro), renumbers MFAS and OMFI, regenerates the PSI,
recomputes the path BIP-8 and sends the containers to the fabric adapter on a
second 512-bit stream. It runs FULL on ln6, HALF on ln3 and scan shift on one
layout and one clock tree. The slice is built for four containers, the legal
count nearest the planned size (see `runs/synth_clock_gates.rst`).

![Routed slice, four containers, metal layers (13_route of runs/rebuild_trim_c4.rst)](runs/route_trim_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.


## Status

The design is **not signed off**. The layout of record is `13_route` of
`build/flow/main`, rebuilt from synthesis with the flow at commit `f358e7a`
(`runs/rebuild_trim_c4.rst`): the east column's macros 2.16 um apart, tree
leaves of at most 16 sinks within 30 um, the builder's balancing delay buffers
above the late ingress port registers taken out, and no timing repair on global
routes. Detailed routing ended with **no violations** after five iterations, and
no antenna violations. A whole sign-off run on it (`build/signoff-route`, not
recorded in `runs/signoff.csv`) passes routing, LVS and every check listed
below, with the figures in the table; setup and hold miss, since this route
has not yet had the ECO that repairs timing on its extracted wires
(`14_eco`, `15_swap`). The ECO then ran on this route: it routed clean again,
but on its own extraction setup is still -84.2 ps (73 endpoints; hold -2.1 ps),
since the repair estimated the nets that it touched from placement and one
wire after a placement buffer takes about 200 ps (`runs/rebuild_trim_c4.rst`).
The 13_route run's verdict: SIGNOFF FAIL, 24 passed (drc, mutants,
sdc, constrained, exceptions and goals among them); failed routing (only on its
stale pending row, removed since), slack and record (the run was not recorded,
and its power, setup and wire length differ from the recorded run); open clocks
and electrical. 

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | sign-off bench check |
| setup, routed, every mode and corner | met | -88.0 ps FULL SS on `13_route` before the ECO, 188 endpoints (open); the ECO's repair reached +19.9 ps on its estimates | sign-off slack check; `14_eco.log` |
| hold, routed, every mode and corner | met | -12.4 ps FULL FF, -3.7 ps shift SS on `13_route` before the ECO (open) | sign-off slack check |
| core clock insertion at SS | at most 350 ps | 354.1 to 475.2 ps FULL, 347.6 to 468.6 ps HALF (open) | `scripts/clock_latency.tcl` on `13_route` |
| core clock skew at SS | at most 80 ps | 121.1 ps FULL and HALF (open) | `scripts/clock_latency.tcl` on `13_route` |
| shortest core clock pulse in a switch | at least 407 ps | 407.15 ps on the RTL; 397.7 ps SS and 403.4 ps FF on the routed mux, no glitch (open) | `scripts/switch_sim.py` on `13_route` |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` |
| live-select mux timing, SS and FF | met | setup, hold and gating met (+669.6, +43.7, +155.7 ps SS; +723.3, +21.0, +85.4 ps FF); pulse 398.8 ps (open) | `scripts/mux_live_sta.tcl` on `13_route` |
| scan chains | every chain flushes | 16 of 16 on the routed netlist | `scripts/scan_flush.py` on `13_route` |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` |
| gated flops | at least 90% | 97.6% | `scripts/cell_mix.py` on `13_route` |
| SLVT share | at most 32% | 12.3% | `scripts/cell_mix.py` on `13_route` |
| idle standard-cell power | at most 15% of FULL | 7.8% (5.22 mW against 66.97 mW) | `scripts/idle_power.py` on `13_route` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 | `scripts/check_floorplan.py` |
| cells | about 50,000 | 91,048 routed, about 15,000 of them hold buffers (open) | `scripts/cell_mix.py` on `13_route` |
| coverage | 90% of lines and branches | pass | sign-off coverage check in CI |
| mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants check |
| global route overflow | none | none (21.79% usage) | `runs/rebuild_trim_c4.rst` |
| routing DRC | clean | clean: 0 violations after five iterations, 0 antenna | sign-off routing check on `13_route` |
| port registers within 5% of the period of the mean arrival (flow's own step) | all | all 1,300 on the global routes (none moved) | `flow/port_skew.tcl` |
| LVS, kit DRC deck | clean | clean | sign-off lvs and drc checks on `13_route` |
| clocks | pass | port skew 64.3 ps against 40.7 at 5 of 1,126 port registers (`u_cfg_regs.alarm_pending[14]` the worst, against sign-off's mean of 407.3 ps at SS); clock pin slew 78.4 ps against 60 at 3 pins (open) | sign-off clocks check on `13_route` |
| power, IR drop, grid, placement, macros, equivalence, gate-level bench, crossings, structure, corners, parasitics | pass | pass | sign-off run on `13_route` |
| electrical | pass | slew to 0.48 ns at up to 30 pins on `13_route` before the ECO, whose slew repair has not yet been judged (open) | sign-off electrical check |

The own checks above ran on `13_route` (`make own-checks VARIANT=route13
FINAL_STAGE=13_route VIEWS=build/views-route13`, with the route copied to
`build/flow/route13`). Figures that rest on the SRAM macros' timing come from
their typical-only Liberty views with a 10% derate, so they are estimates.

## RTL freeze

The RTL is frozen. Its last change is commit `c0bfe4f`, and the freeze is
declared at commit `d709fc9`. Synthesis changed after the freeze (commit
`28a7d22`) so that every RTL register keeps its own flop. At that netlist the
floorplan's starting utilization of 53% at an aspect of 1.4 gives a core of
253.746 x 181.170 um (45,971 um2) in a die of 258.066 x 185.490 um (47,869 um2),
and synthesis gives 66,757 cells. An RTL change needs a reason from a report, a
review finding or a failing test.

## Closed and open

Closed: the specification and interface notes, the reference model, the RTL,
the self-checking bench (ten runs, about 5 s), coverage in CI, the constraints
for `full`, `half` and `shift`, and the flow from synthesis through scan, clock
tree, repair after the tree, global and detailed routing, fill, GDS and the
hand-off views, with `make signoff` running sign-off and every own check. The
detailed route is clean, and the port registers sit within their window of the
mean clock arrival.

Open, each with its figure and cause in `signoff/pending`:

- Timing on the routed wires: the ECO (`14_eco`), which closed slack on the
  earlier layout (`runs/eco_c4.rst`), leaves setup at -84.2 ps on this route.
  The worst path has a wire of about 200 ps after the placement buffer
  `place6494`, which the repair saw only as a placement estimate.
- Clock tree: insertion 347.6 to 475.2 ps against 350 and skew 121.1 ps
  against 80. The earliest sinks are `u_abuf.wdata_q` registers, the latest
  `u_cfg_regs.snapshot_*` registers.
- Electrical: data slew to 0.48 ns at up to 30 pins before the ECO's slew
  repair.
- Clocks: on the routed wires 5 port registers (`u_cfg_regs.alarm_pending`)
  arrive up to 64.3 ps after sign-off's mean of 407.3 ps, against 40.7; the
  flow's own step, on global routes and with its own mean (435 to 439 ps),
  found none outside. Clock pin slew 78.4 ps at 3 pins.
- The routed mux passes a steady ln6 phase of 398 to 403 ps, below the 407 ps
  shortest pulse, from duty-cycle distortion (no glitch in any switch).
- Cells: 91,048 against the planned 50,000, with about 15,000 hold buffers.
- The locked limits file plans 100,000 cells while the statement of work plans
  50,000 (project row `lock_cells`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python
3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

    make test          # the CI: model tests, bench, coverage and mutants through
                       # sign-off, four-state and switchover runs of the RTL,
                       # then the flow through global placement with its checks
    make place         # synthesis to detailed placement, reports per mode
    make cts           # clock tree and its latency report per mode
    make route         # repair after the tree, global and detailed routing, fill
    make gds views     # GDS, netlist, LEF, SPEF, SDC and a Liberty model per
                       # mode and corner in build/views
    make signoff       # all of the above from a clean checkout, the sign-off
                       # run and every own check with its failing case

The own checks, each with a failing case that `make bad-checks` shows:

| script | measures |
|---|---|
| `scripts/check_floorplan.py` | utilization, aspect, macro places, pins and chains against the floorplan |
| `scripts/clock_latency.tcl` | core clock insertion and skew at SS in `full` and `half` |
| `scripts/mux_live_sta.tcl` | the core mux timed with its select live at SS and FF |
| `scripts/switch_sim.py` | switchover on the RTL mux and on the laid-out mux with its delays |
| `scripts/scan_flush.py` | a flush pattern through every scan chain of the routed netlist |
| `scripts/four_state.py` | no unknown control output after reset in a four-state run |
| `scripts/cell_mix.py` | flops behind a clock gate and the SLVT share |
| `scripts/idle_power.py` | idle standard-cell power against FULL load at SS |

`ROUTE_ITERATIONS=N` bounds the detailed router (default 64). The route of
record was built in `build/flow/main` at `THREADS=14` to detailed placement, the
tree and global route at `THREADS=4` and `13_route` at `THREADS=14`; the ECO
(`14_eco`) ran at `THREADS=10`. `FINAL_STAGE` (default `15_swap`) names the
database that the GDS, views and own checks read.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
