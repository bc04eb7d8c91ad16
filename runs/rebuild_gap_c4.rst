==================================================
Rebuild with the column gap and macro-bound groups
==================================================

These runs rebuild the slice from the floorplan with the flow of commits
``a2301ec`` (gap 1.08 um) and ``d234536`` to ``4543925`` (gap 2.16 um), at eight
or ten threads (the global route rerun at four). None of them has reached a routed database yet; the layout of
record is still the one of runs/routed_eco_c4.rst, repaired by the ECO of
runs/eco_c4.rst.

Changes
=======

* The east column's macros stand apart (``column_gap_um``), with a hard
  placement blockage in each gap: abutted, the lowest read-data pin of one macro
  met the obstruction of the macro below on M4 at less than the spacing rule
  (the two routing violations of runs/routed_eco_c4.rst).
* Clock gate copies and group buffers take sinks from one macro region only
  (flow/cts_groups.tcl). A routed leaf of runs/routed_eco_c4.rst whose two sinks
  stood 21 um apart across a buffer macro (``clknet_1_0__leaf__056749__copy12``,
  from (42.0, 52.4) to (63.3, 52.7)) had 115.7 um of wire, and its clock pin
  slew was 105 ps at the typical corner against 60.
* ``scan_clk`` has a port buffer (inserted by name, since buffer_ports skips
  clock inputs).
* Global route repairs slew with ``scan_en`` and ``scan_mode`` released from
  case analysis, as the repair after the tree does.

Clock tree at placement
=======================

Estimates at SS from scripts/clock_latency.tcl on ``10_cts.odb`` (FULL), and the
worst clock pin slew at SS from the same estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - clock pin slew at SS
   * - flow/cts.tcl, runs/tree_c4.rst (before)
     - 414.4 to 534.6
     - 120.3
     -
   * - flow/cts.tcl with macro-bound gate copies
     - 387.0 to 485.9
     - 98.9
     - at most 68.9 ps (gate copy clock pins)
   * - flow/cts_grouped.tcl with macro-bound groups
     - 289.0 to 399.5
     - 110.4
     - 89.7 ps; 3,973 of 20,955 pins over 60 ps

The grouped tree is about 95 ps earlier but its unbuffered leaf nets miss the
clock slew limit by far at SS (sign-off judges 60 ps at the typical corner), so
it was not carried on. Its latest sinks are again the scan lockup latches
(384 to 399 ps); the bulk of its sinks arrive between 310 and 360 ps.

Repair after the tree
=====================

* Hold margin 15 ps in shift (instead of 10) inserted 11,301 hold buffers in
  that step alone, against 3,684 at 10 ps: stopped, and the shift mode's few
  misses after routing are left to the ECO's plan (runs/eco_c4.rst).
* At 10 ps: 6,692 hold buffers in FULL and 4,869 in shift at the gap of
  2.16 um; setup -398.3 ps at a gate copy enable before the repair, +0.5 ps
  after it.

Global route and detailed route
===============================

* Gap 1.08 um (commit ``a2301ec``): global route without overflow (22.73%),
  setup -163.9 ps and hold -23.7 ps on the global routes after two repair
  rounds, -40.8 ps on the placement estimate at the SRAM read data. Detailed
  routing stopped in its first iteration with DRT-0255 (no path to
  ``u_just_unit.u_state_low/u_ram/wd_in[8]`` and others): at 1.08 um the upper
  macros' pins left their M4 tracks (0.048 um pitch). The gap is now 2.16 um
  (eight rows, 45 tracks), and the floorplan check holds it to the pitch
  (``make check-floorplan-track-bad`` shows it failing on a macro moved by one
  row).
* Gap 2.16 um: the first global route round found 233 port registers beyond
  the 40.7 ps window, the ingress registers along the west edge at 484 to
  489 ps against a mean of 438.5 ps. The port register step moved 104 of them
  and found no leaf within 80 um for 129; the repair after it stopped with
  EST-0104, since the moved clock pins left their global routes stale. The
  stage now routes again after the step; the rerun (commit ``4543925``, four
  threads) moved the same 104, left the same 129, and stopped with EST-0104
  again, now at the slew repair after the second route. Not yet solved.

Still open
==========

The west-edge ingress registers are ungated, so the tree builder clusters them
itself. On ``11_cts_repair.odb`` of this floorplan, ``u_ing_frame.data_q[459]``
hangs on ``clkbuf_leaf_13_clk_read_regs`` (BUFx8 at (35.9, 110.7)), whose 29
sinks span x 2.5 to 40.1 um and y 102.3 to 159.3 um. Its leaf wire takes 60.1 ps
at FF on the placement estimate (39.3 ps on global routes), against 10 to 15 ps
for the gate copies' leaves; the builder's leaf clusters are not bounded as the
gate copies are (24 sinks within 40 um). Bounding them (its cluster diameter,
or group buffers as in flow/cts_grouped.tcl) is the next step; it has not been
tried on this floorplan. Routing, the ECO, GDS and sign-off
have not been run on this floorplan.
