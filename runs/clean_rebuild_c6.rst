===========================================
Clean-checkout rebuild of release 1.0
===========================================

Release 1.0 (tag ``v1.0``, commit ``9f4dfa4``) was checked out into a new
folder, with ``build/`` linked to a new empty folder, and ``make signoff`` was
started there at 16:04 UTC on 2026-12-25. After each stage we compared the
new database with the one of the layout of record by MD5 sum.

Result
======

.. list-table:: Stage outputs of the clean rebuild against the layout of record
   :header-rows: 1

   * - stage
     - output
     - against the record
   * - synthesis
     - ``synth/hob_slice.v``, ``stat.txt``, ``check.txt``
     - equal
   * - ``1_netlist`` to ``5_scan``
     - ODB
     - equal
   * - ``6_global_place`` to ``9_placed``
     - ODB (12 threads)
     - equal
   * - ``10_cts``, tree step
     - ``10_cts_tree.odb``
     - equal
   * - ``10_cts``, scan reorder
     - ``10_cts.odb``
     - differs, though its log is the same line for line
   * - ``11_cts_repair``, ``12_global_route``
     - ODB
     - differ (HPWL after detailed placement 746,603.1 against 746,603.7 um,
       26,346 against 26,344 cells mirrored)

The layout of record therefore cannot be repeated bit for bit from its own
commit. We stopped the rebuild in ``13_route``.

Cause
=====

``flow/scan_reorder.py`` collects the nets that lost their scan load in a
Python set of net names, and then removes the buffers left without loads in
the order in which that set is walked. Python seeds its string hash afresh in
every process, so the order, and with it the order in which OpenDB frees and
reuses its objects, changes from run to run. The netlist that comes out is
the same (90 buffers removed in both runs), but the detailed placement after
the tree sees its cells in another order and places a few differently.

Run three times on the same ``10_cts_tree.odb`` of the record with
``PYTHONHASHSEED`` at 1, 2 and 3, the old script wrote a different database
for each seed, and the fixed one the same database three times
(``0f8aecab...``).

Fix
===

Commit ``2a18432`` walks the nets in name order, and ``flow/flow.mk`` exports
``PYTHONHASHSEED=0`` for every stage as well. No other flow script walks a set.
The same commit has ``make signoff`` run the own checks beside the sign-off run
and keeps ``make -n signoff`` from starting a real sign-off run, which the old
recipe did because its one shell line named ``$(MAKE)``.

A clean-checkout ``make signoff`` at ``2a18432`` was started at 18:13 UTC
into another new empty folder. A second clean checkout of the same commit
builds up to ``12_global_route`` beside it with ``PYTHONHASHSEED=1``, to show
that the stages now repeat whatever the seed.

Sign-off repeated on the layout of record
=========================================

``make -n signoff`` under the old recipe started a real sign-off run on the
unchanged layout of record at 17:37 UTC, beside the rebuild. It printed the
same verdict as the recorded run, and its ``--record`` left
``runs/signoff.csv`` unchanged::

    SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So sign-off repeats on one layout, while the flow, before ``2a18432``, did
not repeat the layout.

A second source in 11_cts_repair
================================

The side build at ``2a18432`` with ``PYTHONHASHSEED=1`` came out equal to the
clean run up to ``10_cts.odb`` (``0f8aecab...``, the database of the fixed
reorder above), and differed again from ``11_cts_repair`` on. To find the
step, we ran the setup half of ``flow/cts_repair.tcl`` twice more on that
``10_cts.odb``, side by side, writing the database after the hold repair and
after ``detailed_placement``.

.. list-table:: The setup half of 11_cts_repair on one 10_cts.odb, four runs
   :header-rows: 1

   * - run
     - after hold repair
     - after detailed placement
     - cells mirrored by ``optimize_mirroring``
     - HPWL after, um
   * - clean run
     - not written
     - not written
     - 26,200
     - 745,922.9
   * - side build
     - not written
     - not written
     - 26,197
     - 745,923.6
   * - A
     - ``185ab49a...``
     - ``18a3bfa6...``
     - 26,198
     - 745,923.4
   * - B
     - ``185ab49a...``
     - ``18a3bfa6...``
     - 26,196
     - 745,923.3

Every step up to the detailed placement repeats, and OpenROAD's
``optimize_mirroring`` in the same session does not. Run alone on the
database written after the detailed placement, in a new process, it mirrored
26,198 cells and wrote the same database four times out of four (twice at one
thread, twice at 12). So its result depends on the session's memory state
after the repair, not on the thread count. The same command in ``9_placed``
repeated in all four builds so far.

This is left open for release 1.1. The clean run at ``2a18432`` goes on, and
its figures will be those of the release, since they come from a
clean-checkout ``make signoff`` at one commit. A rebuild at that commit can
give a layout that differs in the mirroring of a few of the 94,246 cells and
in every stage after it. The planned fix writes the database after the
detailed placement and mirrors it in a process of its own, which repeated in
the runs above; it changes the layout, so it waits for the run after the
release.

The run at 2a18432 so far
=========================

Its detailed route (``13_route``) ended clean, close to the record's:

.. list-table:: 13_route, clean run at 2a18432 against the layout of record
   :header-rows: 1

   * - build
     - violations after each iteration
     - wire length, um
   * - clean run at ``2a18432``
     - 36,651, 5,448, 3,994, 101, 7, 0
     - 864,103
   * - layout of record
     - 36,129, 5,645, 3,847, 128, 1, 0
     - 864,250

Its global route had no overflow (1,051,706 um). The stages from ``14_eco``
on, the sign-off run and the own checks had not run when this record was
written.
