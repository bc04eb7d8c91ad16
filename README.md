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

![Placed slice, four containers](runs/placed_c4.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Status

The design is **not signed off**. It is placed at full size on its floorplan and
meets the placed timing targets in every mode. The clock tree misses its
insertion and skew limits, and routing, GDS and the full sign-off run have not
been done yet. Figures below come from commit `9838ccb` and the run records it
names.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench `test=workload` (sign-off bench check) |
| latency beyond D + offset | at most 14 cycles | 13 (worst over all runs) | bench, every run |
| setup, placed, FULL at SS | WNS -41 ps or better | +1.6 ps, TNS 0 | `runs/placed_c4.rst` |
| setup, placed, HALF at SS | WNS -81 ps or better | +474.1 ps | `runs/placed_c4.rst` |
| setup, placed, shift at SS | met | +4,200 ps | `runs/placed_c4.rst` |
| hold, placed, SS and FF | met | +22.2 ps, +9.0 ps | `runs/placed_c4.rst` |
| core clock insertion at SS | at most 350 ps | 459 to 593 ps (open; first trial 527 to 840) | `runs/tree_trial_c4.rst` |
| core clock skew at SS | at most 80 ps | 134 ps (open; first trial 313.5) | `runs/tree_trial_c4.rst` |
| shortest core clock pulse in a switch | at least 407 ps | 407 ps (RTL) | bench `test=switch` |
| egress realignment after a switch | within two frames | 0 frames late | bench `test=switch` |
| starting utilization, aspect | 53%, 1.4 to 1 | 53.0%, 1.40 (core 253.6 x 181.2 um) | `scripts/check_floorplan.py` |
| cells | about 50,000 | 68,781 placed (66,570 synthesized) | `runs/placed_c4.rst` |
| coverage | 90% of lines and branches | 98.8% and 97.4% | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants check |
| SLVT share, gated flops, idle power | 32%, 90%, 15% | not measured yet | |
| IR drop, DRC, LVS, antennas | 2% per rail, clean | not run (no routed layout) | |

Figures that rest on the SRAM macros' timing come from their typical-only
Liberty views with a 10% derate, so they are estimates.

## Closed and open

Closed: the specification and interface notes, the reference model, the whole
RTL at its planned structure, the self-checking bench (ten runs, about 5 s), the
constraints for `full`, `half` and `shift`, and the flow from synthesis through
detailed placement and a trial clock tree, with the placed targets met.

Open, each listed in `signoff/pending` where sign-off judges it:

- Clock tree insertion and skew (459 to 593 ps and 134 ps against 350 and 80).
  The busiest ICGx1 gates drive about 1,000 registers across the die and the
  AO222 takes 74 ps; splitting those gates by location is the next step.
  `flow/latency.tcl` still counts the five mux-chain flops as ln6 sinks.
- Timing repair after the tree, global and detailed routing, fill, GDS, and the
  whole `signoff run` in every mode.
- Own scripts for insertion and skew, the live-select mux timing, the routed
  switch simulation, idle power, gated flops, SLVT share, the scan flush and the
  four-state run.
- The cell count is above the planned 50,000 even at four containers, because
  the buffer path holds about 19,500 flops.
- The locked limits file plans 100,000 cells while the statement of work plans
  50,000 (project row `lock_cells` in `signoff/pending`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

    make test          # the CI: model tests, bench, coverage and mutants
                       # through sign-off, then the flow through global placement
    make place         # synthesis to detailed placement, reports per mode
    make cts           # the trial clock tree and its latency report
    make model-test    # the reference model's own tests

`build/` holds every result and is not committed; each flow stage writes its
database to `build/flow/VARIANT/`. `.ci/run` installs what it needs and runs
`make test`.
