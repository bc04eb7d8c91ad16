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

![Routed six-container slice, final stage 22_load_eco: ingress red, alignment buffer blue, justification and slot map green, egress orange, macros pale blue with their pin edges in orange](runs/clean_checkout_22.png)

The specification is `doc/plan.rst` (its results section gives the switchover
and clock tree figures), the ports and registers are in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the integration notes, with
the power and supply drop figures, in `doc/integration.rst`.

## Layout of record

The layout of record is the six-container block at final stage
`22_load_eco`, built by `make signoff` from a clean checkout into an empty
build folder at the pinned 12 threads, with the committed flow of `a109616`
(`runs/clean_checkout_abc935c.rst`). Make resumed that one folder after each
stop, redoing only the stages whose inputs' content had changed or whose
database was missing, and `make -n signoff` at `a109616` runs no flow stage.
Its RTL is `7675d45`. That RTL fixes two mode-change defects found at the
pins, so that the core mode follows the clock that the mux has selected and
the system phase stays even in HALF (`5c6967f`, `runs/mode_fix_eco.rst`),
and makes a pulse that restarts the phase just after a free-running wrap take
a pending SYS_MF load (`runs/load_eco.rst`). The block is placed and routed
from the RTL before those fixes (`c6bf935`, which `flow/base_rtl.patch` gives
back), and two last stages make the fixes on the routed database.
`21_rtl_eco` (`flow/eco_rtl.tcl`) puts a NAND2 and an inverter of `half` in
place of an XNOR2 at the phase's bit 0 and feeds the mode synchronizer from
the ln3 chain's enable through a new buffer. `22_load_eco`
(`flow/eco_load.tcl`) gives the 15 multiframe counter flops the enable
`restart | load_pending & fp_q` through an AND2 and an inverter, and clears
`load_pending` at every pulse. Five cells are added, three removed and 14
nets routed again. Sign-off compares that block with the synthesis of the
fixed RTL, and its equivalence check proves every register's next state
equal to it.

**`signoff run --record` on it, started by `make signoff` at `a109616`,
gives SIGNOFF PASS: 28 passed** (not applicable: frozen, antenna, rebuilt,
levels, faults, record), from 16:49 to 17:37 UTC on 2026-12-28. The laid-out
core mux pulse (400.24 ps at SS, 404.68 ps at FF) stays below the 407 ps
target, as listed in `signoff/pending`, so the design is not signed off on
that target, and `make signoff` exits with an error for its own checks
`switch_sim` and `mux_live`. No release tag has been cut from this layout.

The ECO routes can stop on DRT-1231, a pin that the ECO did not touch left
without an access point. `flow/eco_route.tcl` removes the wires of the nets
that the messages name and routes again, while each attempt names a new net,
up to eight attempts, and then routes the block in full on its kept guides.
In the run of record, `16_hold` routed on its third attempt, and each later
ECO route stopped once at the same scan enable pin
(`u_abuf_read.second[3][140]` SE) and routed on its second, about nine
minutes lost each time. The cause in the router is not removed.

| target | limit | layout of record (`22_load_eco`, clean run) | previous layout of record (`22_load_eco`, `b9e1943`) | release 1.0 (`19_swap` of `5ca0453`) | from |
|---|---|---|---|---|---|
| setup, full, half, shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +8.087 ps (full SS); half +475.0 ps, shift +4.290 ns | +5.699 ps (full SS); half +475.7 ps, shift +4.291 ns | +5.305 ps; +427.6 ps, +4.243 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +4.657 ps (FF) | +4.377 ps (FF) | +4.071 ps | sign-off slack |
| port budgets, port skew | locked limits | met; port skew 22.5 ps against 40.7 ps | met; port skew 22.4 ps against 40.7 ps | met; 19.8 ps | sign-off timing, clocks |
| clock pin slew at TT | 60 ps | 58.91 ps | 59.073 ps | 57.631 ps | sign-off clocks |
| core clock insertion at SS | at most 350 ps in full and half | 268.3 to 321.3 ps full, 266.4 to 320.3 ps half | 268.3 to 321.6 ps full, 266.5 to 320.7 ps half | 270.6 to 324.2, 269.6 to 323.7 ps | `scripts/clock_latency.tcl` |
| core clock skew at SS | at most 80 ps in full and half | 53.0 ps full, 53.8 ps half | 53.4 ps full, 54.2 ps half | 53.6, 54.0 ps | `scripts/clock_latency.tcl` |
| idle standard-cell power at SS | at most 15% of FULL | 3.420 against 58.564 mW, 5.8% | 3.420 against 58.561 mW, 5.8% | 3.373 against 59.469 mW, 5.7% | `scripts/idle_power.py` |
| flops behind clock gates | at least 90% | 97.9% (24,599 of 25,130) | 97.9% (24,599 of 25,130) | 97.9% (24,157 of 24,676) | `scripts/cell_mix.py` |
| SLVT share | at most 32% | 9.5% (9,086 of 95,654 logic cells) | 9.5% | 10.9% | `scripts/cell_mix.py` |
| static IR drop, 4, 2 and 1 mW per macro | at most 2% | 1.568% (9.876 mV), estimate | 1.568% (9.876 mV) | 1.565% (9.862 mV) | sign-off ir |
| power at SS, workload | figure | 125.40 mW, of it 75.69 mW macros (estimate) | 125.40, 75.69 mW | 126.53, 75.74 mW | sign-off power |
| routing DRC, antennas, LVS, kit DRC deck | clean | pass (the deck on 112 of 560 windows; the kit has no antenna rules and no LVS deck) | pass | pass | sign-off routing, drc, lvs |
| electrical (slew, capacitance) | Liberty and SDC limits | pass | pass | pass | sign-off electrical |
| scan flush, 16 chains | pass | pass, 1,565 to 1,567 stages each | pass, 1,565 to 1,567 stages each | pass, 1,538 to 1,540 | `scripts/scan_flush.py` |
| four-state reset | none unknown | 10 outputs, none unknown | 10 outputs, none unknown | the same | `scripts/four_state.py` |
| throughput | 1000 per mille | 1000 | 1000 | 1000 | sign-off bench |
| latency beyond D + offset | at most 14 cycles | 13 | 13 | 13 | sign-off bench |
| realignment after a switch | at most 2 frames | 0 | 0 | 0 | sign-off bench |
| mode switch gap | at most 13 ns | 8.15 ns | 8.15 ns | 3.9 ns | sign-off bench |
| shortest core clock pulse, RTL mux | at least 407 ps | 407.15 ps, no glitch | 407.15 ps, no glitch | 407.15 ps | `scripts/switch_sim.py` |
| shortest core clock pulse, laid-out mux | at least 407 ps | **400.24 ps SS, 404.68 ps FF (open)** | 400.22 ps SS, 404.67 ps FF (open) | 400.10, 404.61 ps | `scripts/switch_sim.py` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 in control | pass, 28 of 30 and 18 of 20 (survivors explained in `runs/mutants_c6.rst`) | pass, 28 of 30 and 18 of 20 | pass | sign-off coverage, mutants |
| cells at synthesis | 1.5 times the planned 82,000 | 82,030 without the 11 macros, 82,445 for the placed RTL before the fixes (statement of work about 50,000) | 82,030; 82,445 | 82,495 | sign-off size |
| die area | goal | 53,475.8 um2 | 53,475.8 um2 | 53,149.1 um2 | sign-off goals |

Every figure in the first figure column comes from the sign-off run that
`make signoff` started at `a109616` and from the own checks of that `make
signoff` on `22_load_eco` (`runs/clean_checkout_abc935c.rst`); those in the
second come from the sign-off run of `b9e1943` and its own checks on the
layout of record before it, which was built in copies of a build folder
with one stage from a trial run, and which the committed flow does not
repeat. The cells at synthesis count the present RTL. Figures on paths
through the SRAM macros, the macros' power and the supply drop rest on the
macros' typical-only Liberty views with a 10% derate, so they are estimates.
Figures worse than release 1.0's, each but the die within its limit: the
die, which the floorplan's 53% starting utilization takes from the fixed
RTL's synthesis (25,188 against 25,028 um2 of cells); the clock pin slew
(58.91 against 57.631 ps), the port skew (22.5 against 19.8 ps), from the
tree built again for the new netlist; the idle share (5.8 against 5.7%),
with 454 more flops; the IR drop (1.568 against 1.565%); and the switch gap,
which grew with the mux's second chain stage, within the 13 ns rule.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout was the
six-container block at final stage `19_swap`, built by `make signoff` at the
pinned thread count from flow commit `5ca0453` and RTL `064949c`, and
**`signoff run --record` on it gives SIGNOFF PASS: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record). One target of
the statement of work stays open: the laid-out core mux pulse (below, and in
`signoff/pending`). Its own check fails after three recorded attempts, so the
design is not signed off, and the release goes out from this layout with that
target listed. Its figures are in the table above. The release run is recorded in
`runs/six_containers.rst`; `signoff run --release` on the same layout printed `SIGNOFF PASS hob_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (its record check compared the 22 recorded figures).

How that layout was built: one build folder, linked to an empty
folder, was filled by `make signoff` from a clean checkout, and make resumed
it after each stop, redoing a stage only when the content of its inputs
changed. Stages `17_clock_slew` to `19_swap` were built again when their
scripts changed for the faults that sign-off found (clock pin slew, data pin
slew). The sign-off run and the own checks of that `make signoff` were
started by hand with the same commands, side by side, once every stage was up
to date. A second sign-off run on the same layout, at 17:37 UTC on the release
day, gave SIGNOFF PASS with 28 passed and left `runs/signoff.csv` unchanged.

A clean-checkout rebuild at `v1.0` does not repeat this layout bit for bit
(`runs/clean_rebuild_c6.rst`). Every stage up to the clock tree came out
equal, but the scan reorder after the tree removed its unloaded buffers in
the order of Python's per-process string hash, and every stage after it
differed slightly. Commit `2a18432` fixes that order. A second rebuild beside
it then showed that OpenROAD's `optimize_mirroring`, run in the session of
the repair after the tree, mirrors a few cells differently each time (26,196
to 26,200); since `b2db558` the stage mirrors in a process of its own. A clean-checkout `make signoff` started at `2a18432` stopped twice on
faults of the hold ECO's route that the layout of record never met: a pin
left without an access point next to the new cells, and 11 violations at the
west edge pins that the router kept for 60 iterations. Commits `dfd172e` and
`1d01308` fix both (a second route attempt, and a stage after each ECO route
that routes the nets left in violation again), and make resumed the same
build folder from the hold ECO (`runs/clean_run_v11.rst`). That run was lost
with the machine it ran on, and the layouts of the fixed RTL took its
place. The four-container layout of an earlier build, with a 956-cycle system
frame that is not the ODU4 frame rate (review finding R9), is superseded; the
records of both stay in `runs/`.

## RTL freeze

The RTL is frozen at six containers, and the freeze was declared at commit
`531dfe0` on RTL `064949c` (the pair drop of review finding T1). Its last
change fixes ten functional defects found by driving the slice at its pins,
each with a bench test that fails on the RTL before it (`runs/port_defects.rst`).
At the fixed RTL, synthesis gives 82,285 cells (82,506 before). At the freeze,
the floorplan's 53% starting utilization at an aspect of 1.4 gives a core of 267.570 x 191.160 um
(51,149 um2) in a die of 271.890 x 195.480 um (53,149.06 um2). On the fixed
RTL's synthesis the same rule gives a core of 268.488 x 191.700 um in a die of
272.808 x 196.020 um (53,475.824 um2), which `signoff/hob_slice.toml` holds
as a goal. A later change, `5c6967f`, fixes two mode-change defects, each
with a section of the bench's switch run that fails on the RTL before it
(`runs/mode_fix_eco.rst`), and `7675d45` makes a pulse just after a
free-running wrap take a pending SYS_MF load, with sections of the half,
mfoffset and switch runs that fail on the RTL before it
(`runs/load_eco.rst`). Its synthesis has 82,030 cells without the macros,
against 82,445 for the RTL that is placed, and the layout takes both fixes by
ECO. An RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

## Closed and open

Closed: the specification and interface notes at six containers, the reference
model, the RTL, the self-checking bench (twelve runs), coverage and mutants in
CI, the constraints for `full`, `half` and `shift`, the flow from synthesis
through scan, the balanced clock tree, repair after the tree, global and
detailed routing, the scripted ECO stages (long wires, hold, threshold swaps,
clock pin slew with leaf copies, data pin slew, and after each ECO route a
second route of the nets it left in violation, a stage for the core mux input
and clock pins left above the slew target, and two last stages that carry the
mode fixes and the SYS_MF load fix of the RTL into the routed block), fill and GDS, the hand-off
views with a standalone SDC per mode and corner, and sign-off (SIGNOFF PASS on
the layout of record, which a clean-checkout `make signoff` built, and at
release 1.0) with every own check but the laid-out mux pulse.

Open, each with its figure and cause in `signoff/pending` where it has one:

- The laid-out core mux pulse: 400.24 ps at SS and 404.68 ps at FF on the
  layout of record against the 407 ps shortest pulse, which is the ideal half
  period (407.15 ps). The single AO222 stage adds its fall minus rise delay to
  the ln6 phase, and ln3 toggling on its unselected leg makes that worse.
  Three recorded attempts missed (`runs/core_mux_pulse_c6.rst`). A fourth,
  NAND2 legs joined by a NAND3 so that the two levels' differences cancel,
  gave 406.96 ps at SS and 407.04 ps at FF on a copy of the release 1.0
  layout with estimated wires, 0.04 ps short (`runs/core_mux_nand_c6.rst`).
  It needs an RTL change, a stage that picks the two cells on the routed
  wires, and a new layout. The own checks `scripts/switch_sim.py` and the
  pulse part of `scripts/mux_live_sta.tcl` (394.4 ps SS with the unconditional
  arcs) fail on it, so `make signoff` exits with an error after sign-off.
- The layout of record comes from one clean-checkout `make signoff` that
  make resumed after each stop in the same build folder; no second clean run
  has been made, and the stages after `12_global_route` have not been run
  twice, so it is not shown that another clean run gives the same layout.
  Each ECO route after `16_hold` loses about nine minutes to one DRT-1231 stop
  at the same scan enable pin, which `flow/eco_route.tcl` routes past; its
  cause in the router is not removed. No release tag has been cut from this
  layout.
- The mode fixes and the SYS_MF load fix are carried by ECO, so the layout
  is placed from the RTL before them (`flow/base_rtl.patch`). A layout from
  the present RTL's own synthesis has not been run.
- CI takes 26 to 40 minutes (1,826 s for `.ci/run` on a clean clone of
  `a109616` with an empty HOME, alone on the machine; 2,368 s at `7f77612`
  beside the clean flow run at 12 threads; 1,700 s at `4f4af8a` beside a
  sign-off run),
  against an aim of 20. The bench,
  coverage and mutants run beside synthesis and placement. Global placement
  takes about 23 minutes,
  mostly in the resizer runs inside the timing-driven passes, and the early
  sign-off run on the placed database another 6. A faster placement changes
  the layout, so it waits for the next release.
- `flow/port_skew.tcl` at the tree and global route leaves out scan chain ends
  and `reg_` outputs; the ECO step (`flow/port_skew_eco.tcl`) covers them.
- Sign-off's notes on the layout of record: the kit DRC deck ran on 112 of the die's 560 windows, 47,103 markers in 15 rules that stock blocks also break are not judged, LVS traces metal and vias to the cells' pins with no device extraction, the IR drop is static with ideal supplies on the M7 pins, equivalence compares with scan off, and the rtl check's comparison rests 30 of 77,281 compare points on 20,000 random cycles rather than a proof.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, SymbiYosys with ABC, OpenROAD with OpenSTA, KLayout, Verilator 5, Icarus
Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

## Use

    make test          # the CI: model tests, bench, coverage and mutants through
                       # sign-off, four-state and switchover runs of the RTL,
                       # then the flow through global placement with its checks
    make place         # synthesis to detailed placement, reports per mode
    make cts           # clock tree and its latency report per mode
    make route         # repair after the tree, global and detailed routing, ECOs
    make gds views     # GDS, netlist, LEF, SPEF, a standalone SDC and a
                       # Liberty model per mode and corner in build/views
    make signoff       # all of the above from a clean checkout, the sign-off
                       # run and every own check with its failing case

`make synth` synthesizes the present RTL, which sign-off reads, and `make
signoff` builds it first. The flow
places the synthesis of the RTL that `flow/base_rtl.patch` gives back (the
RTL before the mode fixes and the load fix), and `21_rtl_eco` and
`22_load_eco` make the fixes on the routed block.

Every OpenROAD stage runs at the one thread count `THREADS` in
`flow/flow.mk` (12), and Python's string hash seed is fixed there. A rebuild
from a clean checkout repeats every stage up to `10_cts`. `11_cts_repair`
mirrors its cells in a process of its own (`flow/mirror.tcl`), since
`optimize_mirroring` in the session of the repair mirrored a different few
cells each run. A second run of `11_cts_repair` and of `12_global_route` on
the clean run's databases wrote the same databases byte for byte; the stages
after them have not been run twice (`runs/clean_checkout_abc935c.rst`). Yosys runs on one thread.
In the clean run of record, on 15 cores, synthesis to `19_swap` took about
five hours with its restarts, `20_final` to the views 77 minutes and the
sign-off run 48 minutes.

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
| `scripts/mux_exclusion.py` | a proof that the core mux never enables both line clocks at once |
| `scripts/cell_mix.py` | flops behind a clock gate and the SLVT share |
| `scripts/idle_power.py` | idle standard-cell power against FULL load at SS |

`ROUTE_ITERATIONS=N` bounds the detailed router (default 64). `FINAL_STAGE`
(default `22_load_eco`) names the database that the GDS, views and own checks read;
`CTS_TCL` (default `flow/cts_grouped.tcl`) the tree step.

`build/` holds every result and is not committed; each flow stage writes its
database and DEF to `build/flow/VARIANT/`. `.ci/run` installs what it needs and
runs `make test`.
