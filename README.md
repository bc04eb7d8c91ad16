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

![Routed slice, four containers, metal layers (16_hold of runs/eco_split_c4.rst)](runs/eco_split_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.


## Status

The design passes sign-off (**SIGNOFF PASS**, below); the statement of work's
clock-tree, mux-pulse and cell-count targets are still open. The layout of record is `16_hold` of
`build/flow/main`: the clean route of `runs/rebuild_trim_c4.rst` (flow at
`f358e7a`) taken through the ECO with long extracted wires split, clock pins on
branch wires mended and port registers held to the mean on the routed wires
(`14_eco`, flow at `3aeb17c`), threshold swaps (`15_swap`) and a hold ECO that
keeps the wires (`16_hold`, flow at `c9e5740`); `runs/eco_split_c4.rst`. Both
routes ended with **no violations**.

A first whole sign-off run on it (`--record`) gave SIGNOFF FAIL with 25
passed: slack, clocks and electrical failed only on their own stale pending
rows, every item of theirs passing. With those rows removed (commit
`6978203`), the second whole run, `signoff run -j 11 signoff/hob_slice.toml
--record --out build/signoff`, gave **SIGNOFF PASS: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record), with its figures
recorded in `runs/signoff.csv`. The statement of work's own targets that
sign-off does not measure are still missed in part (clock insertion and skew,
the laid-out mux pulse, the cell count): see below. The own checks ran on
`16_hold` (`make own-checks`).

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | sign-off bench check |
| setup, routed, every mode and corner | met | +7.8 ps worst (FULL SS) | sign-off slack check on `16_hold` |
| hold, routed, every mode and corner | met | +4.2 ps worst | sign-off slack check on `16_hold` |
| core clock insertion at SS | at most 350 ps | 353.7 to 475.7 ps FULL, 347.4 to 469.4 ps HALF (open) | `scripts/clock_latency.tcl` on `16_hold` |
| core clock skew at SS | at most 80 ps | 122.0 ps FULL and HALF (open) | `scripts/clock_latency.tcl` on `16_hold` |
| shortest core clock pulse in a switch | at least 407 ps | 407.15 ps on the RTL; 397.7 ps SS and 403.4 ps FF on the routed mux, no glitch (open) | `scripts/switch_sim.py` on `16_hold` |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` |
| live-select mux timing, SS and FF | met | setup, hold and gating met (+669.6, +43.7, +151.3 ps SS; +723.3, +21.0, +87.7 ps FF); pulse slack -8.2 ps SS, -3.5 ps FF (open) | `scripts/mux_live_sta.tcl` on `16_hold` |
| scan chains | every chain flushes | 16 of 16 on the routed netlist | `scripts/scan_flush.py` on `16_hold` |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` |
| gated flops | at least 90% | 97.6% | `scripts/cell_mix.py` on `16_hold` |
| SLVT share | at most 32% | 12.4% of 91,502 cells | `scripts/cell_mix.py` on `16_hold` |
| idle standard-cell power | at most 15% of FULL | 7.8% (5.26 mW against 67.09 mW) | `scripts/idle_power.py` on `16_hold` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 | `scripts/check_floorplan.py` |
| cells | about 50,000 | 91,502 routed, about 15,000 of them hold buffers (open) | `scripts/cell_mix.py` on `16_hold` |
| coverage | 90% of lines and branches | pass | sign-off coverage check in CI |
| mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants check |
| global route overflow | none | none (21.79% usage) | `runs/rebuild_trim_c4.rst` |
| routing DRC | clean | clean: 0 violations (ECO route after seven iterations, hold ECO after two), 0 antenna | sign-off routing check on `16_hold` |
| port registers within 5% of the period of the mean arrival (flow's own step on the extracted wires) | all | 1,330 of 1,331 (the one left is the mux chain's reset flop on the port clock, which sign-off does not count) | `flow/port_skew_eco.tcl` in `14_eco` |
| LVS, kit DRC deck | clean | clean | sign-off lvs and drc checks on `16_hold` |
| clocks | pass | every item passed: port skew 28.4 ps against 40.7 at SS (none of 1,126 port registers over), clock pin slew 51.2 ps against 60 (failed only on its stale pending row, removed since) | sign-off clocks check on `16_hold` |
| power, IR drop, grid, placement, macros, equivalence, gate-level bench, crossings, structure, corners, parasitics | pass | pass (power 127.5 mW) | sign-off run on `16_hold` |
| electrical | pass | every item passed: worst slew 0.297 ns against 0.32 (failed only on its stale pending row, removed since) | sign-off electrical check on `16_hold` |

The own checks above ran on `16_hold` (`make own-checks bad-checks`, each
failing case seen to fail). Figures that rest on the SRAM macros' timing come from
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
detailed route is clean; setup, hold, port skew, clock pin slew and the
electrical limits pass sign-off on the routed wires in every mode and corner.

Open, each with its figure and cause in `signoff/pending`:

- Clock tree: insertion 347.4 to 475.7 ps against 350 and skew 122.0 ps
  against 80 (`scripts/clock_latency.tcl` on `16_hold`).
- The routed mux passes a steady ln6 phase of 398 to 403 ps, below the 407 ps
  shortest pulse, from duty-cycle distortion (no glitch in any switch).
- Cells: 91,502 on `16_hold` against the planned 50,000 (sign-off counts
  61,961 without buffers and ties), with about 15,000 hold buffers.
- The locked limits file plans 100,000 cells while the statement of work plans
  50,000 (project row `lock_cells`).

In progress: a balanced tree with leaf-ordered scan chains
(`CTS_TCL=flow/cts_grouped.tcl`, `runs/tree_balanced_c4.rst`, flow at
`5a24d31`), taken to a routed, clean `16_hold` in `build/flow/balanced`. It
meets the clock targets (`scripts/clock_latency.tcl`: 258.3 to 313.3 ps and
55.1 ps of skew in FULL, 257.6 to 312.0 ps and 54.4 ps in HALF) with 77,372
cells, but its whole sign-off run gave SIGNOFF FAIL with 27 passed: clock pin
slew at TT is 64.4 ps against 60 on 103 of 19,778 pins, at leaf drivers that
drive up to 24 sinks with no tree below them. Slack, drc, lvs, routing and
the rest passed. The layout of record stays the one above until this one
signs off.

Resolved: the flow's own routed report (`reports/routed_*.txt`) read HALF hold
-2.9 ps at FF where sign-off reads +4.2 ps. Its extraction in `build/views`
was left over from `15_swap` (16 nets changed since, STA-1651 warnings); on a
fresh extraction from `16_hold`, with the parasitics read for each corner, it
reads +4.2 ps, as sign-off does. The own checks ran again on that extraction
with unchanged figures. The timing views are now written without the ports'
driving cells, which the model otherwise counts into every arc.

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
                       # mode and corner in build/views (a variant's in its
                       # own build/flow/VARIANT/views)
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
(`14_eco`) and the hold ECO (`16_hold`) at `THREADS=14`. `FINAL_STAGE` (default `16_hold`) names the
database that the GDS, views and own checks read.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
