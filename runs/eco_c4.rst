==========================================
ECO with new cells on the routed database
==========================================

These runs build the timing ECO stage (flow/eco_hold_plan.tcl, flow/eco.tcl)
on the routed database of runs/routed_eco_c4.rst (``13_route.odb`` of commit
``a41c1ac``, before its threshold swaps), at four threads, in a build folder of
its own. They decide how the stage of record works; the layout of record is
described in runs/routed_gap_c4.rst.

Why the earlier ECO fell short
==============================

The sign-off run on that ECO (runs/signoff.csv at ``85b1bc9``) found setup
-10.8 ps at clock gate enables where the ECO's own session had reported
+5.1 ps. The flow's timer on the ECO's database, with the wires extracted,
gives exactly sign-off's figure::

    worst slack max -10.8
    Endpoint: _103650_ (rising clock gating-check end-point clocked by ln6)
    ... wire10343/Y (BUFx16f) wire10341/Y (BUFx16f) wire10340/Y (BUFx16f)
        rebuffer25829/Y (BUFx2_ASAP7_75t_L)  54.2 ps
    -10.8435   slack (VIOLATED)

So the timer agrees with sign-off; the ECO session was optimistic because the
resizer estimates every net that it touches from placement, and the gate enable
nets that it touched are long. The new stage therefore repairs setup with a
20 ps margin. The shift mode's hold plan on the same extracted wires gives
-14.2 ps, sign-off's figure to 0.1 ps.

Steps and what failed
=====================

* Shift hold plan (flow/eco_hold_plan.tcl): 1,432 endpoints below 10 ps
  (22 negative, 44 from 0 to 3 ps, 159 from 3 to 6 ps, 1,207 from 6 to 10 ps).
  At the plan margin of 4 ps the ECO adds 104 delay buffers.
* ``insert_buffer`` on names from the timer failed until the flattened
  instance names were escaped (``\[``) and a macro's bus pin name was left as
  it is.
* ``remove_fillers`` after the parasitics were read stopped ``insert_buffer``
  with EST-0104 (inconsistent parasitics state). Fillers now go first.
* The repair on the extracted wires (both corners, FULL)::

      eco start:  worst slack max -31.3, min -14.2
      setup: 73 endpoints, 19 resized, 5 buffers, 7 pin swaps  -> +5.6 ps
      hold:  58 buffers                                           -> +5.0 ps
      legalized with unchanged cells locked: 184 cells moved, at most 2.2 um
      382 changed nets

* Detailed routing with the unchanged nets' wires kept and the changed nets
  given new global routes (``global_route -start_incremental`` and
  ``-end_incremental``): the router's first iteration went from 0 to 2,339,005
  violations by 80% of the die. Stopped; an earlier ECO had met the same
  (1,064,524).
* Every signal wire removed, the guides kept, the whole block routed again:
  29,473 / 4,146 / 2,714 / 94 violations in the first four iterations, about
  the course of the first route (29,973 / 4,246 / 3,043 / 64).

The stage of record does the last of these, and repairs slew and capacitance on
the extracted wires (scan enable nets released from case analysis) before the
timing repair; that step was added after this run.

Threshold swaps after the route
===============================

The ECO's route moved setup by up to 15 ps either way, so the repair's +5.6 ps
came out as -10.3 ps on the new wires (the flow's timer on the ECO's own
extraction), at ingress frame registers behind four hold buffers each and at
SRAM read data. Hold stayed at +2.8 ps in FULL and in shift. Threshold swaps
change no wire, so the extraction stays valid: ``15_swap`` lists the setup
paths below 5 ps (ten a endpoint), gives each of their combinational cells that
is not yet SLVT its SLVT twin (flops, latches, clock gates and hold buffers
keep theirs), and times again::

    round 1: 106 paths, 192 cells on them, 62 swaps   -10.3 -> +0.5 ps (hold +1.5)
    round 2:   4 paths,  32 cells on them,  2 swaps    +0.5 -> +1.7 ps
    round 3:   1 path,   20 cells on it,    0 swaps

One path a endpoint was not enough: the first run of the stage fixed the worst
path of the worst endpoint and left its twin from the next input bit at the
same slack.

.. image:: eco_c4.png

Metal layers M1 to M7 of the GDS of ``15_swap`` (flow/gds_picture.py).

Sign-off on the ECO database
============================

``signoff run signoff/hob_slice.toml -D variant=ecodev -j 11 --out
build/signoff-ecodev`` on ``15_swap`` (not recorded in runs/signoff.csv), 34 min
beside other runs::

    SIGNOFF FAIL hob_slice (not signed off): 25 passed; failed: slack; open:
    routing, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults


* slack: every setup, hold, gating and pulse width item of the three modes at
  SS, TT and FF passes; the check failed only on its pending row, removed
  since.
* lvs, drc, rtl, equiv, crossings, structure, gatesim, bench, coverage,
  mutants, power, ir, grid, macros, placement, size, parasitics, corners,
  exceptions, constrained and sdc pass.
* electrical: slew up to 0.42 ns at 38 pins (SE pins of gate copies) and
  ``scan_clk`` unbuffered, as on the route before; this ECO ran before its
  slew repair step was added.
* clocks: port skew 43.3 ps against 40.7 at ``u_cfg_regs.cfg_sys_mf_load``,
  clock pin slew 105.7 ps at 12 pins at the typical corner.
* routing: the two M4 spacing violations of the abutted column.

Own checks on it (``make own-checks VARIANT=ecodev``): clock latency 391.7 to
517.2 ps and 125.5 ps of skew in FULL, 386.3 to 514.2 ps and 128.0 ps in HALF
(FAIL); switch simulation 397.7 ps at SS and 403.3 ps at FF against 407 (FAIL,
no glitch); mux live +669.5 / +43.9 / +164.4 ps at SS, +722.7 / +21.1 /
+80.6 ps at FF, pulse 398.8 ps; scan flush 16 of 16; four-state 10 outputs
none unknown; gated 97.6%; SLVT 12.6% of 94,046 cells; idle 5.46 mW against
71.93 mW (7.6%).

Provenance
==========

``13_route.odb`` comes from the flow at ``a41c1ac``; ``14_eco`` from
flow/eco.tcl at ``6567b7a`` with a plan margin of 4 ps and a setup margin of
5 ps; ``15_swap`` from the swap stage at ``60c1832``. The stage of record now
repairs slew first and uses a setup margin of 20 ps; those settings have not
been run.
