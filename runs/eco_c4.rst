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
