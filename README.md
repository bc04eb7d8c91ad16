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

![Routed slice, four containers, metal layers (18_hold of runs/clock_slew_c4.rst)](runs/clock_slew_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.


## Status

The design passes sign-off (**SIGNOFF PASS**, below) and meets the statement
of work's clock insertion and skew targets; the laid-out mux pulse and the cell
count are still open. The layout of record is `18_hold` of `build/flow/main`
(flow at `02964f3`): the grouped, balanced clock tree with leaf-ordered scan
chains (`flow/cts_grouped.tcl`, `flow/tree_balance.tcl`,
`flow/scan_reorder.py`; `runs/tree_balanced_c4.rst`), routed with no
violations and taken through the ECO, the threshold swaps and a hold ECO
(`16_hold`), then through a clock pin slew ECO on the routed wires
(`17_clock_slew`: 38 leaf clock gates sized up for slew at TT, 89 nets routed
again with no violations) and its hold check (`18_hold`: no endpoint below
4 ps in any mode, so the database is kept); `runs/clock_slew_c4.rst`.

The whole sign-off run on it, `signoff run -j 10 signoff/hob_slice.toml
--record --out build/signoff` at commit `02964f3`, gave **SIGNOFF PASS: 28
passed** (not applicable: frozen, antenna, rebuilt, levels, faults, record),
with its figures recorded in `runs/signoff.csv`. The own checks ran on
`18_hold` (`make own-checks bad-checks`).

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | sign-off bench check |
| setup, routed, every mode and corner | met | +7.9 ps worst (FULL SS) | sign-off slack check on `18_hold` |
| hold, routed, every mode and corner | met | +4.6 ps worst (FF) | sign-off slack check on `18_hold` |
| core clock insertion at SS | at most 350 ps | 258.5 to 313.1 ps FULL, 257.9 to 311.8 ps HALF | `scripts/clock_latency.tcl` on `18_hold` |
| core clock skew at SS | at most 80 ps | 54.6 ps FULL, 53.9 ps HALF | `scripts/clock_latency.tcl` on `18_hold` |
| shortest core clock pulse in a switch | at least 407 ps | 407.15 ps on the RTL; 394.4 ps SS and 401.3 ps FF on the routed mux, no glitch (open) | `scripts/switch_sim.py` on `18_hold` |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` |
| live-select mux timing, SS and FF | met | setup, hold and gating met (+669.5, +43.8, +143.2 ps SS; +723.2, +21.0, +68.9 ps FF); pulse slack -12.9 ps SS, -5.9 ps FF (open) | `scripts/mux_live_sta.tcl` on `18_hold` |
| scan chains | every chain flushes | 16 of 16 on the routed netlist | `scripts/scan_flush.py` on `18_hold` |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` |
| gated flops | at least 90% | 97.6% | `scripts/cell_mix.py` on `18_hold` |
| SLVT share | at most 32% | 10.2% of 77,372 cells | `scripts/cell_mix.py` on `18_hold` |
| idle standard-cell power | at most 15% of FULL | 4.8% (2.54 mW against 53.27 mW) | `scripts/idle_power.py` on `18_hold` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 | `scripts/check_floorplan.py` |
| cells | about 50,000 | 77,372 routed, 5,733 of them hold buffers (open) | `scripts/cell_mix.py` on `18_hold` |
| coverage | 90% of lines and branches | pass | sign-off coverage check in CI |
| mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants check |
| global route overflow | none | none | `runs/tree_balanced_c4.rst` |
| routing DRC | clean | clean: 0 violations (route after five iterations, ECO route, hold ECO and slew ECO each to 0), 0 antenna | sign-off routing check on `18_hold` |
| LVS, kit DRC deck | clean | clean | sign-off lvs and drc checks on `18_hold` |
| clocks | pass | every item passed: clock pin slew 55.1 ps against 60 at TT (none of 19,778 pins over), port skew 16.2 ps against 40.7 at SS (none of 1,126 port registers over) | sign-off clocks check on `18_hold` |
| power, IR drop, grid, placement, macros, equivalence, gate-level bench, crossings, structure, corners, parasitics | pass | pass (power 116.4 mW, IR drop 1.13%) | sign-off run on `18_hold` |
| electrical | pass | every item passed: worst slew 0.308 ns against 0.32 | sign-off electrical check on `18_hold` |

The own checks above ran on `18_hold` (`make own-checks bad-checks`, each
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
for `full`, `half` and `shift`, and the flow from synthesis through scan, the
balanced clock tree, repair after the tree, global and detailed routing, the
ECO stages, fill, GDS and the hand-off views, with `make signoff` running
sign-off and every own check. Sign-off passes; the core clock insertion and
skew targets are met.

Open, each with its figure and cause in `signoff/pending`:

- The routed mux passes a steady ln6 phase of 394.4 ps at SS and 401.3 ps at
  FF, below the 407 ps shortest pulse, which is the ideal half period
  (407.15 ps): duty-cycle distortion, no glitch in any switch.
- Cells: 77,372 on `18_hold` against the planned 50,000 (synthesis gives
  66,757; sign-off counts 61,961 without buffers and ties), with 19,778 flops
  and 5,733 hold buffers.
- The locked limits file plans 100,000 cells while the statement of work plans
  50,000 (project row `lock_cells`).
- `flow/port_skew.tcl` at the tree and global route leaves out scan chain ends
  and `reg_` outputs; the ECO step (`flow/port_skew_eco.tcl`) covers them.

The layout of the earlier, builder-balanced tree (`CTS_TCL=flow/cts.tcl`,
`runs/eco_split_c4.rst`) also signed off, but missed the clock targets
(insertion 347.4 to 475.7 ps, skew 122.0 ps) with 91,502 cells.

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

`ROUTE_ITERATIONS=N` bounds the detailed router (default 64). The layout of
record was built in `build/flow/main`: synthesis to detailed placement at
`THREADS=14`, the tree (`10_cts`) at `THREADS=3`, repair and global route at
`THREADS=8`, the route and the ECO stages (`13_route` to `16_hold`) at
`THREADS=14`, the slew plan at `THREADS=4` and the slew ECO at `THREADS=14`.
The router's results depend on the thread count, so a rebuild at other counts
is not bit-identical. `FINAL_STAGE` (default `18_hold`) names the database that
the GDS, views and own checks read; `CTS_TCL` (default
`flow/cts_grouped.tcl`) the tree step.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
