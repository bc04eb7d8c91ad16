=====================================================
ECO on the extracted wires: long wires split, hold ECO
=====================================================

These runs take the clean route of runs/rebuild_trim_c4.rst (``13_route`` in
``build/flow/main``, flow at commit ``f358e7a``) through the ECO again with the
flow of commit ``3aeb17c`` (``14_eco``, ``THREADS=14``), the threshold swaps
(``15_swap``) and a hold ECO that keeps the wires (``16_hold``, ``THREADS=14``).

Why the last ECO left -84.2 ps
==============================

On the last ECO's own extraction the worst setup path ran from
``u_abuf_read.stage_cont[4][1]`` to ``u_abuf_read.rd_data[123]`` (-84.2 ps, 73
endpoints). The net after the placement buffer ``place6494`` (BUFx5 at
69.4, 39.8 um) reaches 22 loads, 20 of them 26 to 50 um away at x 31 to 44 um,
over 214 um of routed wire (M2 36 um, M3 162 um, M4 16 um, 182 vias). Its far
pins see about 215 ps of wire delay and 0.46 ns of slew; the same pins were 20
of the 30 slew violations of the electrical check. The resizer estimates a net
that it touches from placement, so its repair counted these paths as met.

Changes
=======

* flow/eco_split.tcl: on the extracted wires, every net whose wire to a load
  takes more than 40 ps on a setup path below 20 ps, and every net with a pin
  over the slew limit, gets a buffer (BUFx4f) at the middle of each group of its
  far loads (loads within 15 um of the farthest one). The new nets are short, so
  the repair's placement estimate holds for them.
* flow/clock_pins.tcl: the builder hung six registers straight on branch nets,
  43 to 92 um from the branch driver (``u_abuf_read.rd_data[395]``: 91.8 um,
  78.4 ps clock pin slew at the typical corner). Each moves to a leaf within
  25 um behind the same gate, or gets a clock buffer beside it.
* flow/port_skew_eco.tcl: port registers found forward from every input and
  back from every output, scan ports included, and judged at both corners
  against the mean on the extracted wires. Sign-off counts the scan chain heads
  and tails as port registers: its five late registers were chain ends in
  ``u_cfg_regs`` (``alarm_pending[14]`` on ``scan_in[7]``), 469.6 to 471.6 ps
  at SS against its mean of 407.3 ps. The flow's step at the tree and at global
  route leaves the scan ports out and never walks back from the ``reg_``
  outputs; it is an input of the routed stages and was left as it ran. The late
  group hangs on a tree whose every leaf is late, so each register is fed from
  higher up its own clock path: four by a new clock buffer on ``net8191_regs``,
  ``snapshot_alarm[18]`` by a copy of its clock gate on ``delaynet_243_ln6``.
* The ECO's hold margin is 8 ps (5 before).
* flow/eco_hold.tcl (``16_hold``): the hold plans of all three modes on the
  swapped database; a delay buffer at each endpoint below 4 ps; only the 16
  nets whose pins changed lose their wires and are routed again.

Figures
=======

ECO (``14_eco.log``):

* start on the 13_route extraction: setup -88.0 ps, hold -12.4 ps (FULL).
* shift hold plan of 13_route: 95 buffers at 89 scan inputs.
* split: 355 paths below 20 ps, 19 nets with a wire over 40 ps and 2 more with
  pins over the slew limit; 13 nets split by 51 buffers.
* clock pins on branch wires: 6 beyond 25 um, 1 moved, 5 buffered.
* port registers: 1,331, means 407.3 ps (SS) and 264.5 ps (FF), 6 beyond the
  28.5 ps target, 5 moved (2 taps), 1 left: ``u_core_mux/ln6_reset_meta``, a
  falling-edge flop of the mux's reset chain clocked at the port (40.2 ps),
  which sign-off does not count.
* repair_design: 10 slew violations, 9 buffers. repair_timing setup: 213
  endpoints, -62.4 ps to +20.1 ps (205 resized, 157 of them threshold swaps;
  24 buffers; 35 pin swaps; 1 clone). Hold: 237 endpoints, 49 buffers.
  Estimate after repair: setup +13.1 ps, hold +8.0 ps. Legalization moved 580
  cells, at most 13.1 um; 1,234 changed nets.
* detailed route of the whole block on its kept guides (every wire removed):
  29,098 / 4,081 / 2,756 / 78 / 3 / 3 / 0 violations, about 1 h 40 min at 14
  threads.
* on its own extraction: **setup +2.1 ps, hold -2.4 ps** (FULL), against
  -84.2 ps and -2.1 ps after the last ECO.

Threshold swaps (``15_swap``): 3 paths, 3 swaps; setup +2.8 to +7.8 ps;
hold -3.0 ps. Hold plans on 15_swap (4 ps margin): FULL 2 endpoints
(``u_ing_frame.data_q[38]`` -3.0 ps, an input port register), HALF 2 (-3.2 ps),
shift 8 (-7.3 ps at ``u_cfg_regs.alarm_q[3][3]``, launched by the re-fed
``snapshot_alarm[18]``; -7.1 ps at ``data_q[38]``). Threshold swaps could not
cover shift: the capture flop in RVT gave -6.1 ps, and the path's cells are RVT
already.

Hold ECO (``16_hold.log``): 8 endpoints, 8 buffers, 16 nets routed again with
every other wire kept.
On its own extraction: setup +7.8 ps, hold +4.2 ps (FULL). Detailed route
with the other wires kept: 78 violations after the first iteration (about
20 min), none after the second (about 25 min); no explosion of violations as in
the ECO of runs/eco_c4.rst, whose edits touched 727 nets.

Layout picture: runs/eco_split_c4.png (GDS of 16_hold).

Sign-off on 16_hold
===================

``signoff run -j 12 signoff/hob_slice.toml --record --out build/signoff``
(about 70 minutes, beside the views at two threads). Verdict: SIGNOFF FAIL,
25 passed. slack, clocks and electrical failed only with "nothing fails under
the pending row ...: remove the row"; every item of theirs passed:

* slack: 63 of 64 items pass (the 64th is the pending row); setup +7.788 ps
  (FULL SS, ``u_abuf_read.cap_early[1]`` to ``rd_data[260]``), hold +4.162 ps.
* clocks: port skew 28.4 ps at SS and 22.7 ps at TT against 40.7, none of
  1,126 port registers over (``u_cfg_regs.alarm_pending[14]`` at 435.3 ps
  against the mean of 407.0 ps); clock pin slew 51.2 ps against 60 at TT
  (``u_abuf_read.rd_data[14]``), none over.
* electrical: no slew or capacitance over; worst slew 0.297 ns against 0.32.
* drc, lvs, routing, rtl, equiv, gatesim, crossings, bench, coverage, mutants,
  power (127.5 mW), ir, grid, macros, placement, size (61,961 cells, buffers and
  ties aside), structure, design, corners, parasitics, sdc, constrained,
  exceptions, goals and lock pass. record wrote 20 figures to runs/signoff.csv.

The three pending rows are removed since; a whole run after that has not been
made. The own checks (scripts/) were not run on 16_hold.

The flow's own routed report on the views' extraction (reports/routed_*.txt)
reads hold -2.9 ps in HALF at FF, where sign-off and the hold ECO's own
extraction read +4.2 ps at worst; the difference is not explained yet.

Second whole sign-off run, after the rows were removed
======================================================

``signoff run -j 11 signoff/hob_slice.toml --record --out build/signoff`` on
16_hold at commit ``6978203``: **SIGNOFF PASS, 28 passed** (not applicable:
frozen, antenna, rebuilt, levels, faults, record). Figures in runs/signoff.csv
(setup +7.788 ps, hold +4.162 ps, power 127.52 mW, 696,750 um of wire).

Own checks on 16_hold (``make own-checks bad-checks``, beside the sign-off run
at two threads): clock latency FAIL, 353.7 to 475.7 ps and skew 122.0 ps in
FULL, 347.4 to 469.4 ps and 122.0 ps in HALF, against 350 and 80; mux live
setup, hold and gating met (+669.6 / +43.7 / +151.3 ps SS, +723.3 / +21.0 /
+87.7 ps FF), pulse slack -8.2 ps SS and -3.5 ps FF (FAIL); switch FAIL on the
routed mux, 397.7 ps SS and 403.4 ps FF against 407, no glitch, 0 frames late;
scan flush 16 of 16; four-state 10 outputs, none unknown; gated 97.6%; SLVT
12.4% of 91,502 cells; idle 7.8% (5.26 / 67.09 mW). Each bad case failed as it
must.
