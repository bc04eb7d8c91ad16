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

![Routed slice after the ECO, four containers, metal layers](runs/eco_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.


## Status

The design is **not signed off**. The layout of record is the route of
`runs/routed_eco_c4.rst` (flow at commit `a41c1ac`, 2 router violations)
repaired by this flow's ECO stages in `build/flow/ecodev`: delay buffers at the
scan inputs that the shift mode's hold plan lists, setup and hold repair in
FULL on the extracted wires, the block routed again in detail on its kept
guides (`flow/eco.tcl` at `6567b7a`), and threshold swaps for the setup paths
that the new route moved (`flow/eco_swap.py` at `60c1832`); see
`runs/eco_c4.rst`. A whole sign-off run on it (`build/signoff-ecodev`, not
recorded in `runs/signoff.csv`) passes slack in every mode and corner for the
first time, with LVS, DRC, the RTL check and equivalence; routing, clocks and
electrical stay open in `signoff/pending`.

The flow at this commit also holds the east column's macros 2.16 um apart, keeps
clock leaf groups within one macro region, buffers `scan_clk` and repairs slew
in the ECO. Those changes have not been routed yet (`runs/rebuild_gap_c4.rst`):
`make signoff` rebuilds with them, so its result is not the layout of record.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | sign-off bench check, `test=workload` |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | sign-off bench check |
| setup, routed, every mode and corner | met | met | sign-off slack check on the ECO database |
| hold, routed, every mode and corner | met | met (+2.8 ps shift and FULL in the flow's timer after the ECO route, +1.5 ps FULL after the swaps) | sign-off slack check; `runs/eco_c4.rst` |
| core clock insertion at SS | at most 350 ps | 391.7 to 517.2 ps FULL, 386.3 to 514.2 ps HALF (open) | `scripts/clock_latency.tcl` |
| core clock skew at SS | at most 80 ps | 125.5 ps FULL, 128.0 ps HALF (open) | `scripts/clock_latency.tcl` |
| shortest core clock pulse in a switch | at least 407 ps | 407.15 ps on the RTL; 397.7 ps SS and 403.3 ps FF on the routed mux, no glitch (open) | `scripts/switch_sim.py` |
| egress realignment after a switch | within two frames | 0 frames late | sign-off bench check, `test=switch` |
| live-select mux timing, SS and FF | met | setup, hold and gating met (+669.5, +43.9, +164.4 ps SS; +722.7, +21.1, +80.6 ps FF); pulse 398.8 ps (open) | `scripts/mux_live_sta.tcl` |
| scan chains | every chain flushes | 16 of 16 on the routed netlist | `scripts/scan_flush.py` |
| control outputs after reset | none unknown | 10 outputs, none unknown | `scripts/four_state.py` |
| gated flops | at least 90% | 97.6% | `scripts/cell_mix.py`, routed |
| SLVT share | at most 32% | 12.6% | `scripts/cell_mix.py`, routed |
| idle standard-cell power | at most 15% of FULL | 7.6% (5.46 mW against 71.93 mW) | `scripts/idle_power.py` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 | `scripts/check_floorplan.py` |
| cells | about 50,000 | 94,046 routed, about 18,000 of them hold buffers (open) | `scripts/cell_mix.py` |
| coverage | 90% of lines and branches | pass | sign-off coverage check in CI |
| mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants check |
| global route overflow | none | none (22.3% usage) | `runs/routed_eco_c4.rst` |
| routing DRC | clean | 2 M4 spacing at the abutted column macros (open) | sign-off routing check |
| LVS, kit DRC deck | clean | clean | sign-off lvs and drc checks |
| final netlist against the RTL | equal | every register, output and macro input proved | sign-off rtl check |
| power, IR drop, grid, placement, macros, equivalence, gate-level bench, crossings, structure, exceptions, constraints | pass | pass | sign-off run on the ECO database |
| electrical | pass | slew to 0.42 ns at 38 pins, `scan_clk` unbuffered (open) | sign-off electrical check |
| clocks | pass | port skew 43.3 ps against 40.7 at 1 register, clock pin slew 105.7 ps at 12 pins (open) | sign-off clocks check |

The own checks above ran on the ECO database (`make own-checks
VARIANT=ecodev`, views extracted from it). Figures that rest on the SRAM macros' timing come from their typical-only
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
Timing on the routed wires is closed by the ECO stages (sign-off slack passes on
the ECO database).

Open, each with its figure and cause in `signoff/pending`:

- Routing: 2 M4 spacing violations where the east column's macros abut in the
  layout of record. The flow now leaves 2.16 um between them (1.08 um put the
  pins between M4 tracks and stopped the router); not yet routed.
- Clock tree: insertion 386 to 517 ps against 350 and skew 126 to 128 ps
  against 80. Macro-bound gate copies give 387.0 to 485.9 ps and 98.9 ps at
  placement; the grouped tree 289.0 to 399.5 ps but 90 ps of clock pin slew at
  SS (`runs/rebuild_gap_c4.rst`).
- Clocks and electrical: one port register 43.3 ps from the mean, clock pin
  slew 105.7 ps at 12 pins on leaves that run round a buffer macro, data slew to
  0.42 ns at 38 pins, `scan_clk` without a port buffer. Each has a flow change
  that is not yet routed.
- On the rebuilt floorplan the first global route put 233 west-edge port
  registers about 48 ps after the mean; cause not yet found. After the port
  register step moved 104 of them the repair stops with EST-0104, even with a
  second global route between (`runs/rebuild_gap_c4.rst`).
- The routed mux passes a steady ln6 phase of 398 to 403 ps, below the 407 ps
  shortest pulse, from duty-cycle distortion (no glitch in any switch).
- Cells: 94,046 against the planned 50,000, with about 18,000 hold buffers.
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
record was built in `build/flow/main` at `THREADS=8`, with `13_route` at
`THREADS=10`; its ECO (`14_eco`) ran at `THREADS=4` and the swaps (`15_swap`) at
`THREADS=6` in `build/flow/ecodev`. `FINAL_STAGE` (default `15_swap`) names the
database that the GDS, views and own checks read.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
