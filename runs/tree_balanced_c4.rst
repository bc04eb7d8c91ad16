=======================================================
Balanced grouped tree and leaf-ordered scan chains, 4 containers
=======================================================

These runs look for the core clock insertion (at most 350 ps at SS) and skew (at
most 80 ps) that the layout of record misses (353.7 to 475.7 ps, 122.0 ps on
``16_hold``), and for the hold buffers behind most of its cell count. Each starts
from the ``9_placed.odb`` of the layout of record (``build/flow/main``) and
changes only the tree step, with ``CTS_TCL=flow/cts_grouped.tcl`` (commit
``5a24d31``). The trees were built at ``THREADS=3`` or ``4``, repair and global
route at ``THREADS=8``. Latencies are at SS, midway between early and late
arrival at each core register, lockup latch and SRAM clock pin (the active edge,
as the sign-off port budgets take it), on the placement estimate with the clock
wires on M5; the five mux enable-chain flops are left out. None of these trees
has been routed in detail yet.

Causes found on the routed tree of record
=========================================

Read from the routed ``16_hold`` with its extraction (full clock paths of the
earliest, the latest and the median sink):

* The builder balances the four root gates' trees and the ungated registers
  against the latest branch with chains of delay buffers: 16 BUFx12 in a row
  (330 ps) ahead of the ungated register group that holds ``u_cfg_regs`` and
  ``u_sys_phase``, which then arrive at 450 to 476 ps, the tail of 729 sinks.
* A gated branch passes the root gate, a five-level tree under it, the gate
  copy and a two-level tree under the copy: about 400 ps.

The grouped tree (``runs/tree_grouped_c4.rst``) takes the per-copy trees and the
delay chains out. On this placement it gave 262.8 to 398.0 ps and 135.2 ps of
skew (run 0 below), for these reasons, read from its paths and from every leaf
driver's input arrival and load:

* The AO222 drove the 80 um trunk to the centre itself: 16.8 fF, a 96 to 104 ps
  edge, 53 to 60 ps in the AO222 and 42 to 48 ps in the builder's first buffer
  on that edge.
* The leaf drivers' clock inputs spread from 243 to 333 ps between and within
  the root gates' trees, and the leaf stage (a gate copy or group buffer and its
  1 to 24 sinks) took 15 to 65 ps with its load.
* The scan lockup latches open on the falling edge, about 25 ps after the
  rising one, and were the latest sinks.

Changes
=======

* A BUFx16f just below the core mux drives the trunk (``core_trunk_driver``).
* ``flow/tree_balance.tcl``, after the builder:

  1. each lockup latch takes its clock from its leaf driver's input;
  2. leaf drivers whose sinks arrive over 15 ps after the median are sized up,
     one size a round, two rounds (193 drivers);
  3. from the top of each root tree down, a clock node whose every sink has
     spare time to the latest sink gets BUFx2 (SLVT) delay buffers at its input,
     one per 16 ps of the smallest spare less what its ancestors took, and a
     sink that is still early gets them at its own pin.

* ``flow/scan_reorder.py``: each chain keeps its flops, its first flop, its
  lockup latch and its register port segment, and its core flops are walked
  leaf by leaf (leaves in nearest-neighbour order from the first flop, flops of a
  leaf in nearest-neighbour order from the walk's entry). The latch follows the
  new last core flop and takes its leaf driver's input as clock. The traced
  chain is compared with the written order for every chain.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion SS (ps)
     - skew SS (ps)
     - delay buffers
   * - 0
     - flow/cts_grouped.tcl as of ``0e447bc``
     - 262.8 to 398.0
     - 135.2
     - 
   * - 1
     - run 0, trunk driver, builder clusters of 8 within 30 um
     - 245.1 to 379.9
     - 134.8
     - 
   * - 3
     - run 1, gate copies of at most 16 sinks
     - 248.4 to 375.4
     - 126.9
     - 
   * - 4
     - trunk driver, balance steps 1 to 3 without sink pins, two rounds of step 3
     - 273.7 to 326.9
     - 53.1
     - 1,352
   * - 5
     - run 4 with sink pins in step 3
     - 298.7 to 338.7
     - 40.0
     - 2,302
   * - 6
     - run 5 with one round of step 3 (the committed defaults)
     - 293.0 to 339.0 (FF 187.3 to 233.2)
     - 46.0 (FF 45.9)
     - 1,254
   * - 7
     - run 6, builder clusters of 8 within 30 um
     - 318.0 to 351.9 (FF 203.5 to 249.5)
     - 33.9 (FF 46.1)
     - 1,353

Run 2 (run 1 with ``-balance_levels``) gave exactly run 1. The second round of
step 3 in run 5 took 1,048 more buffers for 4.2 ps less spread at the balance
step and 6 ps at the end; run 6 keeps one round. Run 7's smaller clusters made
the tree deeper and 13 ps later. The latencies that the balance step prints are
3 to 15 ps below the final ones: the register port's delay chain and the
legalisation of the delay buffers come after it.

Repair after the tree and global route
=======================================

Run 6 and run 6 with the scan reorder (``build/flow/tree6r``), against the
layout of record at the same stages:

.. list-table::
   :header-rows: 1

   * - stage
     - record (``main``)
     - run 6
     - run 6 and reorder
   * - hops between leaves in the chains
     - 
     - 15,161
     - 3,019
   * - scan wire (hop length sum)
     - 
     - 30.6 mm
     - 59.2 mm
   * - FULL endpoints with hold misses after the tree
     - 10,547
     - 9,676
     - 2,912
   * - hold buffers, FULL then shift
     - 11,150 + 3,600
     - 11,722 + 645
     - 4,104 + 277
   * - global route
     - 0 overflow
     - 0 overflow, 827,642 um
     - 0 overflow, 846,319 um
   * - port registers outside the window after global route
     - 
     - 0 of 1,300
     - 0 of 1,300
   * - cells at global route (fill and taps aside)
     - 91,059
     - 
     - 77,143 (5,590 hold, 1,254 balance delay)

``scripts/clock_latency.tcl`` on ``tree6r/12_global_route.odb`` (placement
estimate): FULL 278.9 to 327.6 ps, skew 48.7 ps; HALF 278.5 to 326.7 ps, skew
48.2 ps; both PASS at this stage.

Why hold buffers fell
=====================

A direct QN-to-SI hop between flops on two leaves carries the on-chip
variation of both clock paths below their common point (5% of about 80 ps at
FF), the 8 ps hold uncertainty, the SI hold time (7.7 ps) and the repair's 10 ps
margin, against a clock-to-output of about 30 ps: most such hops took a buffer.
Within one leaf the paths share everything but the leaf wire, and the hop
passes unaided. The tighter tree alone did not lower the count (run 6: 11,722
against 11,150), the leaf order did.

Detailed route
==============

``13_route`` of ``tree6r`` (``THREADS=14``, the flow's 64-iteration route):
25,781, 3,558, 2,360, 62 and 0 violations in five iterations, 41.8 minutes
(the layout of record's took 1 h 28 min); 697,471 um of wire; no antenna
violation.

``scripts/clock_latency.tcl`` on ``13_route`` with its OpenRCX extraction (the
ECO's ``14_eco_start.spef``):

.. list-table::
   :header-rows: 1

   * - mode
     - insertion SS (ps)
     - skew SS (ps)
     - verdict
   * - FULL
     - 258.7 to 312.1
     - 53.4
     - PASS
   * - HALF
     - 258.0 to 310.8
     - 52.7
     - PASS

against 353.7 to 475.7 ps and 122.0 ps on the layout of record.

The ECO (``14_eco``, ``THREADS=14``) read worst setup -56.1 ps and hold -1.6 ps
on the extracted wires before its changes: 31 shift hold buffers from the plan
(32 endpoints below 4 ps), 18 nets split by 51 buffers (23 nets with a wire
over 40 ps on 275 paths below 20 ps), then repair to +20.5 ps setup and
+8.0 ps hold on the estimate, 642 nets changed.

The ECO's full route on the kept guides: 26,078, 3,579, 2,349, 75, 2, 1, 1 and
0 violations (55 minutes for the stage). On its own extraction: setup -8.3 ps,
hold +5.7 ps (FULL). The swaps (``15_swap``): 40 threshold swaps on 63 cells
of 116 paths in the first round, none in the next two; setup +7.9 ps, hold
+5.7 ps.

Hold ECO, sign-off and own checks
=================================

The hold plans on ``15_swap`` found no endpoint below 4 ps in FULL or HALF and
one in shift (``u_ing_frame.data_q[57]`` at +3.9 ps): one buffer, two nets
routed again with every other wire kept, 27, 11, 1 and 0 violations (36
minutes for the stage); setup +7.9 ps, hold +5.7 ps on its extraction. 77,372
cells (``scripts/cell_mix.py``), against 91,502 on the earlier layout.

Whole sign-off run on this ``16_hold`` (``signoff run -j 12``, 36 minutes):
**SIGNOFF FAIL, 27 passed; failed: clocks** (not applicable: frozen, antenna,
rebuilt, levels, faults, record). Slack passed all 63 items (setup and hold in
every mode and corner), and drc, lvs, routing, electrical, power, ir, equiv,
gatesim, crossings and the rest passed. The clocks check failed on clock pin
slew at TT only: 64.4 ps against 60 at ``u_abuf_write.hold_word[1][77]``, 103
of 19,778 clock pins over, in all three modes. The leaf drivers here drive up
to 24 sinks over 40 um with no tree below them, where the earlier layout had a
two-level tree under each gate copy; the balance step sized up only the leaf
drivers that arrived late. The run was recorded with ``--record``; since it did
not sign off, ``runs/signoff.csv`` was set back to the record of the layout of
record, and the figures stand here.

Own checks on this ``16_hold`` (its own extraction in its views):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - ``scripts/clock_latency.tcl`` FULL
     - 258.3 to 313.3 ps, skew 55.1 ps
     - PASS
   * - ``scripts/clock_latency.tcl`` HALF
     - 257.6 to 312.0 ps, skew 54.4 ps
     - PASS
   * - ``scripts/switch_sim.py``
     - RTL 407.15 ps; routed 394.4 ps SS (high 419.9), 401.3 ps FF (high
       413.0), no glitch, 0 frames late
     - FAIL (407 ps)
   * - ``scripts/mux_live_sta.tcl``
     - setup, hold, gating +669.5, +43.8, +143.2 ps SS and +723.2, +21.0,
       +68.9 ps FF; pulse slack -12.9 ps SS, -5.9 ps FF
     - FAIL (pulse)
   * - ``scripts/scan_flush.py``
     - 16 of 16 chains
     - PASS
   * - ``scripts/four_state.py``
     - 10 outputs, none unknown
     - PASS
   * - ``scripts/cell_mix.py``
     - gated 97.6%, SLVT 10.2% of 77,372 cells
     - PASS
   * - ``scripts/idle_power.py``
     - 4.8% (2.54 mW against 53.26 mW)
     - PASS

Every failing case of ``make bad-checks`` failed as it must.

Not yet done
============

Clock pin slew at TT on the leaf nets: the next step sizes or splits the leaf
drivers by their sinks' slew in the tree step (or as an ECO on the routed
database), and runs the flow and sign-off again. Until it signs off, the
layout of record stays the earlier ``16_hold`` of ``build/flow/main`` (flow
default ``CTS_TCL=flow/cts.tcl``); this layout is kept in
``build/flow/balanced``.

Since then: the clock pin slew was fixed by an ECO on this layout's routed
wires (``17_clock_slew``, ``18_hold``), which then signed off and became the
layout of record in ``build/flow/main``, with ``CTS_TCL=flow/cts_grouped.tcl``
the flow's default (``runs/clock_slew_c4.rst``). The earlier tree's layout is
kept aside in ``build/flow/oldtree``.
