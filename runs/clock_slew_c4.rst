=====================================================
Clock pin slew ECO on the balanced tree, 4 containers
=====================================================

The balanced tree of ``runs/tree_balanced_c4.rst`` met the clock insertion and
skew targets on a clean routed ``16_hold``, but its whole sign-off run failed
on clock pin slew at the typical corner: 64.4 ps against 60 at
``u_abuf_write.hold_word[1][77]``, 103 of 19,778 clock pins. These runs take
that ``16_hold`` (flow at ``5a24d31``) through two new stages (flow at
``02964f3``) and sign-off. The layout is now the layout of record, in
``build/flow/main``; the earlier tree's layout is kept aside.

Cause
=====

Read from sign-off's TT extraction of ``16_hold``, every register and macro
clock pin timed at TT: 40 leaf drivers had a sink over 52 ps, 38 of them leaf
clock gates ``ICGx3`` driving 17 to 24 sinks each (the worst,
``_103652__copy4``, 23 sinks at 64.4 ps), one ``ICGx5`` (24 sinks, 55.1 ps)
and one ``BUFx12`` (17 sinks, 53.4 ps). The tree step sizes leaf drivers for
arrival on the placement estimate only; the routed leaf wires add the rest.
An ICG's clock input keeps about 0.51 fF at every size (the SEQ Liberty
views), so sizing a leaf gate up loads the tree above it no more.

In-memory trial
===============

Sizing every leaf driver whose SS slew was over 52 ps (277 drivers) on the
same wires moved FULL setup from +7.9 to +6.4 ps and hold from +5.7 to
+4.4 ps, and shift hold to +4.4 ps: sizing at TT, which touches far fewer
drivers, leaves the timing within the ECO margins.

Stages
======

``17_clock_slew`` (``flow/eco_clock_slew_plan.tcl`` at ``THREADS=4``, then
``flow/eco_clock_slew.tcl`` at ``THREADS=14``):

* Plan: 20,976 clock pins timed at TT on the extraction, worst 64.4 ps, 40
  drivers over 52 ps; 39 sizings of 38 drivers (37 ICGx3 to ICGx4, one ICGx3
  to ICGx4 to ICGx5); worst 55.1 ps after on the same wires (the ICGx5 and
  the BUFx12, which have no larger size, keep 55.1 and 53.4 ps).
* Apply: the sized cells legalized with every other cell locked, their 89
  nets routed again with every other wire kept: 1,012, 22, 23 and 0
  violations, 16.5 minutes of detailed route; no antenna violation.
* A first try ran the extraction in the same session as the route: the router
  then found 2,527 nets with broken connectivity and crashed (signal 11). The
  extractor's wire ordering breaks the router's view of kept wires (the ECO of
  ``runs/eco_split_c4.rst`` had met the same, as 2,339,005 violations), so the
  plan runs in a session of its own.

``18_hold``: the hold plans of ``full``, ``half`` and ``shift`` on
``17_clock_slew``, each on its own extraction, found no endpoint below 4 ps
(worst hold +4.6 ps in each mode), so the database is kept as it is.

Clock pin slew at TT on ``18_hold``'s own extraction (the hold plan's): worst
55.1 ps at the ``ICGx5`` above, no other leaf over 53.4 ps.

Sign-off and own checks
=======================

Whole sign-off run on ``18_hold`` (``signoff run -j 10 signoff/hob_slice.toml
--record --out build/signoff``, commit ``02964f3``, 44 minutes, the own checks
running beside it at ``THREADS=2``): **SIGNOFF PASS: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Excerpts:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
     slew/full/TT 55.07 ps (at most 60), u_abuf_read.second[2][115]$_DFFE_PP_/CLK; 0 of 19778 pins over
     port_skew/full/SS/ln6 0.016245 ns (at most 0.040715), u_egr_oh.out_data[234]$_DFF_P_/CLK at 0.2732, mean 0.2895; 0 of 1126 port registers over
   PASS  slack        63 of 63 items passed
     setup +7.9 ps (full SS), hold +4.6 ps (full, half and shift FF)
   PASS  routing      5 of 5 items passed      (0 router violations)
   PASS  drc          3 of 3 items passed      (0 violations)
   PASS  electrical   19 of 19 items passed    (worst slew 0.308 ns FF against 0.32, a clock gate's scan enable pin)
   PASS  power        6 of 6 items passed      (116.4 mW)
   PASS  ir           2 of 2 items passed      (1.13%, 7.1 mV)
   SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup +7.9 ps, hold +4.6 ps, 12,675
um2 of cells, 698,126 um of wire, 116.4 mW. The SRAM macros have typical-only
timing views (held with a 10% derate), so every figure through them is an
estimate.

Own checks on ``18_hold`` with its extraction in ``build/views`` (``make -k
own-checks bad-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - ``scripts/clock_latency.tcl`` FULL
     - 258.5 to 313.1 ps, skew 54.6 ps (limits 350 and 80)
     - PASS
   * - ``scripts/clock_latency.tcl`` HALF
     - 257.9 to 311.8 ps, skew 53.9 ps
     - PASS
   * - ``scripts/switch_sim.py``
     - RTL 407.15 ps; routed 394.4 ps SS (other phase 419.9), 401.3 ps FF
       (413.0), no glitch; the switch bench realigns in 0 frames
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
     - 4.8% (2.54 mW against 53.27 mW)
     - PASS

Every failing case of ``make bad-checks`` on ``18_hold`` failed as it must (nine
of nine): the flipped and the off-track macro, the bypassed root gates (70.9%
gated), the broken mux (128 glitches), the placed database (no tree), the
undriven register-port reset (4 outputs unknown), the cut period (gating
-33.9 ps), the cut chain 5, and FULL activity taken as idle (ratio 1.000).

The flow's routed reports on the same extraction: FULL setup +7.9 ps (SS),
hold +4.6 ps (FF); shift hold +5.8 ps (SS) and +4.6 ps (FF).

Open
====

* The laid-out mux pulse (394.4 and 401.3 ps against 407 ps, the ideal half
  period; duty-cycle distortion, no glitch) and the cell count (77,372
  against about 50,000) stay open in ``signoff/pending``.
* ``flow/port_skew.tcl`` at the tree and global route still leaves out scan
  chain ends and ``reg_`` outputs; the ECO step covers them.
* The build folder's stages of this layout were made at mixed thread counts
  (tree ``THREADS=3``, repair and global route 8, route and ECO stages 14,
  slew plan 4); a rebuild at other counts is not bit-identical.
