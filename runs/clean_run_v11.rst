=====================================================
Clean-checkout make signoff after the scan reorder fix
=====================================================

``make signoff`` was started at 18:13 UTC on 2026-12-25 from a clean checkout
of ``2a18432`` (the scan reorder in name order), with ``build/`` linked to an
empty folder and the flow's 12 threads. It was to give the figures of the next
release. It stopped twice on faults of the ECO routes that the layout of
record never met, and each stop became a fix. Make resumed in the same folder
after each fix, and because stages are keyed on the content of their inputs,
it redid only the stages whose scripts changed.

Stages up to the first stop
===========================

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - layout of record
   * - ``12_global_route``
     - overflow 0, 1,051,706 um
     - overflow 0
   * - ``13_route``
     - 0 violations (36,651 to 0 in six iterations), 864,103 um
     - 0 violations, 864,250 um
   * - ``14_eco``
     - 0 violations (36,210 to 0), setup -46.0 ps, hold +0.3 ps
     - 0 violations, setup -27.1 ps
   * - ``15_swap``
     - 486 threshold swaps, setup +6.2 ps, hold +0.3 ps
     - setup +9.1 ps, hold +1.0 ps

Slacks are those of the flow's own extraction at both corners in FULL.

First stop: a pin without access
================================

The hold ECO of ``16_hold`` placed two delay buffers and kept every other wire.
Its detailed route stopped half way through the first iteration::

    [ERROR DRT-1231] Pin u_abuf_write.queue_data\[2\]\[183\]$_DFFE_PP_/SE does not have access point
    Error: eco_hold.tcl, 101 DRT-1231

The scan enable pin named there belongs to a flop that the ECO did not touch.
Its old wire ended where the router no longer found an access point once the
new cells stood beside it. Commit ``dfd172e`` routes the three hold and slew
ECOs through ``flow/eco_route.tcl``, which on DRT-1231 removes the wires of the
nets named in the messages and routes again, at most twice. The stage then
passed::

    eco route: attempt 1 stopped on DRT-1231, wires of scan_en_tree_0_297_out removed

Second stop: violations that the router keeps
=============================================

The second attempt of ``16_hold`` ended its route with 11 violations, which
its 60 later iterations left as they were::

    Viol/Layer          M2     M3     M4     M5
    Short                1      1      1      2
    eolKeepOut           0      3      3      0

All lie within 4.1 um of the west edge, between y = 111 and 124 um, among the
nets of the input ports and their buffers: a port buffer's net that runs 100
um up the edge (``net11293``), ``in_data[315]`` and the new hold buffer
``eco_hold2_0`` at x = 4.05 um. The stage did not fail, so the next stage
started on a database that sign-off would have rejected. Commit ``1d01308``
adds a stage after each of the three ECO routes (``16_clean``, ``17_clean``,
``18_clean``, ``flow/drc_clean.tcl``). It reads the route's violation report,
removes the wires of every signal net named in it and routes those nets again,
and writes the database unchanged when the report is empty. On ``16_hold`` it
took the six nets from 11 violations to 6 after the first iteration and to 0
after the second (``16_clean``, 50 minutes, 865,073 um).

.. list-table:: Hold ECO and clean stage
   :header-rows: 1

   * - stage
     - violations
     - setup (ps)
     - hold (ps)
   * - ``16_hold``
     - 11
     - +6.2
     - +4.4
   * - ``16_clean``
     - 0
     - not timed
     - not timed

The clock slew ECO that followed (``17_clock_slew``, six leaf copies planned)
held 9 violations over several iterations too, but its router cleared them
(3,070, 129, 73, 9, 9 and on to 0), so ``17_clean`` found an empty report.
The last hold ECO (``18_hold``) added 7 delay buffers, and its route ended with
0 violations too. ``19_swap`` found no setup path below its margin.

.. list-table:: Last stages, flow's own extraction at both corners in FULL
   :header-rows: 1

   * - stage
     - violations
     - setup (ps)
     - hold (ps)
   * - ``18_hold`` and ``18_clean``
     - 0
     - +9.6
     - +4.3
   * - ``19_swap``
     - 0
     - +9.6
     - +4.3

GDS, views and the routed reports followed, and the sign-off run was started.

What is not yet known: the sign-off run and the own checks of this run. The layout of record never met either fault,
because its hold and slew ECOs placed their cells elsewhere.
