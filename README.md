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

![Routed slice, four containers, metal layers](runs/routed_eco_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.


## Status

The design is **not signed off**. It is rebuilt from synthesis, routed at full
size to 2 router violations, repaired on its extracted wires by threshold
swaps, and streamed to GDS. The whole sign-off run on it passes 23 checks,
LVS, DRC, the RTL check and equivalence among them. Routing, slack, clocks and
electrical stay open in `signoff/pending`, and LVS failed in that run only on
its stale pending row, removed since. Figures below come from commit `a41c1ac`
(the flow that made the layout), the sign-off run recorded in `runs/signoff.csv`
at `85b1bc9`, and `runs/routed_eco_c4.rst`.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | sign-off bench check |
| setup, routed, FULL at SS | met | -10.8 ps at 3 clock gate enables (open) | sign-off slack check |
| hold, routed | met | -14.2 ps at FF (22 endpoints), -6.6 ps at SS (open) | sign-off slack check |
| core clock insertion at SS | at most 350 ps | 391.7 to 517.5 ps FULL, 386.3 to 514.6 ps HALF (open) | `scripts/clock_latency.tcl` |
| core clock skew at SS | at most 80 ps | 125.8 ps FULL, 128.3 ps HALF (open) | `scripts/clock_latency.tcl` |
| shortest core clock pulse in a switch | at least 407 ps | 407.15 ps on the RTL; 397.7 ps SS and 403.3 ps FF on the routed mux, no glitch (open) | `scripts/switch_sim.py` |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` |
| live-select mux timing, SS and FF | met | setup, hold and gating met (+670.1, +43.7, +163.7 ps SS); pulse 398.8 ps (open) | `scripts/mux_live_sta.tcl` |
| scan chains | every chain flushes | 16 of 16 on the routed netlist | `scripts/scan_flush.py` |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` |
| gated flops | at least 90% | 97.6% | `scripts/cell_mix.py`, routed |
| SLVT share | at most 32% | 12.6% | `scripts/cell_mix.py`, routed |
| idle standard-cell power | at most 15% of FULL | 7.6% (5.46 mW against 71.89 mW) | `scripts/idle_power.py` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 | `scripts/check_floorplan.py` |
| cells | about 50,000 | 93,890 routed, about 18,000 of them hold buffers (open) | `runs/routed_eco_c4.rst` |
| coverage | 90% of lines and branches | pass | sign-off coverage check in CI |
| mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants check |
| global route overflow | none | none (22.3% usage) | `runs/routed_eco_c4.rst` |
| routing DRC | clean | 2 M4 spacing at the abutted column macros (open) | sign-off routing check |
| LVS, kit DRC deck | clean | clean | sign-off lvs and drc checks |
| final netlist against the RTL | equal | every register, output and macro input proved | sign-off rtl check |
| power, IR drop, grid, placement, macros, equivalence, gate-level bench, crossings, structure | pass | pass (132.5 mW at the workload) | sign-off run |
| electrical | pass | slew to 0.41 ns at 38 pins, `scan_clk` unbuffered (open) | sign-off electrical check |
| clocks | pass | port skew 43.8 ps against 40.7 at 1 register, clock pin slew 105 ps at 12 pins (open) | sign-off clocks check |

Figures that rest on the SRAM macros' timing come from their typical-only
Liberty views with a 10% derate, so they are estimates.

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
hand-off views, with `make signoff` running sign-off and every own check.

Open, each with its figure and cause in `signoff/pending`:

- Routing: 2 M4 spacing violations where the east column's macros abut. The
  floorplan needs a gap between them.
- Timing: setup -10.8 ps at 3 gate enables, hold -14.2 ps at FF. The ECO swaps
  thresholds only, because the resizer's cell changes on the routed database
  crashed the global router or reopened every net (`runs/routed_eco_c4.rst`).
- Clock tree: insertion 386 to 518 ps against 350 and skew 126 to 128 ps
  against 80. The tree builder moves the mux and the root gates. The grouped
  tree (`CTS_TCL=flow/cts_grouped.tcl`, `runs/tree_grouped_c4.rst`) gives
  296.5 to 386.0 ps and 89.5 ps at placement, not yet repaired or routed.
- Clocks and electrical: one port register 43.8 ps from the mean, clock pin
  slew 105 ps at 12 pins, data slew to 0.41 ns at 38 pins, `scan_clk` without a
  port buffer.
- The routed mux passes a steady ln6 phase of 398 to 403 ps, below the 407 ps
  shortest pulse, from duty-cycle distortion (no glitch in any switch).
- Cells: 93,890 against the planned 50,000, with about 18,000 hold buffers.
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

`ROUTE_ITERATIONS=N` bounds the detailed router (default 64). The layout of
record was built in `build/flow/main` at `THREADS=8`, with `13_route` at
`THREADS=10` and `14_eco` at `THREADS=12`. `FINAL_STAGE` (default `14_eco`)
names the database that the GDS, views and own checks read.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
