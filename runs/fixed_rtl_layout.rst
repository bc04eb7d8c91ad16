=========================
Layout of the fixed RTL
=========================

The fixes of the defects found at the pins (``runs/port_defects.rst``) change
the RTL, so the block is laid out again from synthesis. ``make signoff`` was
started from a clean checkout of ``a8f8c94`` (the RTL, constraints and flow
scripts of the fixes) with ``build/`` linked to an empty folder, at the pinned
12 threads. CI's own run in the same folder built synthesis to ``7_stitch``
(33.6 minutes, every check passing), and ``make signoff`` went on from there
at 21:23 UTC on 2026-12-26.

.. figure:: global_route_fixed.png

   ``12_global_route`` of the fixed RTL (flow/picture.py): ingress red,
   alignment buffer blue, justification and slot map green, egress orange.

Stages so far
=============

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.0 layout
   * - synthesis
     - 82,285 cells (Yosys), 25,188 um2 with the macros
     - 82,506 cells, 25,028 um2
   * - ``8_repair``
     - setup -61.4 to +0.9 ps at placement, 1,063 hold buffers, 54%
     - not recorded
   * - ``10_cts``
     - 24,668 sinks at 291.3 to 329.0 ps on the tree's estimate (spread 37.7
       ps) after 1,782 delay buffers; register port mean 309.2 against the
       core's 309.7 ps
     - spread 36.1 ps
   * - ``11_cts_repair``
     - 312 hold buffers, 56%
     - not recorded
   * - ``12_global_route``
     - overflow 0, 1,046,904 um; 1,341 port registers inside their 40.7 ps
       window, none moved; setup -59.4 ps and hold -8.7 ps on global-route
       parasitics, which the ECO stage repairs on extracted wires
     - overflow 0, 1,051,706 um (clean run of ``1d01308``)
   * - ``13_route``
     - 0 violations (32,555, 4,823, 3,099, 113, 6, 1, 1, 0), 857,750 um, 38
       minutes
     - 0 violations (36,651 to 0 in six iterations), 864,103 um

.. list-table:: ECO stages, flow's own extraction at both corners in FULL
   :header-rows: 1

   * - stage
     - violations
     - setup (ps)
     - hold (ps)
     - clean run of ``1d01308``
   * - ``14_eco`` start (routed, extracted)
     - 0
     - -51.6
     - -7.9
     - not recorded
   * - ``14_eco`` (97 split buffers, 279 resized, 257 hold buffers, routed again
       from 32,522 to 0 violations)
     - 0
     - -24.6
     - +3.0
     - -46.0 and +0.3
   * - ``15_swap`` (57 threshold swaps on 95 paths)
     - 0
     - +5.3
     - +3.0
     - +6.2 and +0.3 (486 swaps)
   * - ``16_hold`` (2 delay buffers; route 22, 6, 8, 7, then 5 for 40
       iterations)
     - 5
     - +5.3
     - +4.4
     - +6.2 and +4.4, 11 violations

The hold ECO's route stopped twice on DRT-1231 at scan enable pins it had not
touched (``u_abuf_read.second[3][140]`` and ``u_abuf.wdata_q[504]``), and
``flow/eco_route.tcl`` removed those nets' wires and ran it again, as it allows
twice. The third attempt routed. Its 5 violations were left to ``16_clean``,
which routed the 3 nets named in the report again (5, 32, then 0 violations,
858,777 um, 30 minutes).

.. figure:: hold16_fixed.png

   ``16_hold`` of the fixed RTL (flow/picture.py).

The global route reads setup on estimated wires, which the flow does not
repair (``flow/global_route.tcl``). The clean run of ``1d01308`` read -46.0 ps
after the ECO stage and +6.2 ps after its threshold swaps.

Early sign-off checks
=====================

Sign-off's structure and crossings checks were run on ``13_route`` ahead of
the last stage. Structure passed. Crossings failed 32 of 33::

    fail synchroniser/u_cfg_regs.command_ack_q: u_cfg_regs.swap_toggle reaches scan_out[6], which is no flip-flop

Scan chain 6 now ends on ``u_cfg_regs.swap_toggle``, the source flop of the
swap synchronizer, and the check took its path to ``scan_out[6]`` under the
synchronizer entry, the first that matched. The entry for the paths from the
register port flops to ``scan_out``, which are read only in shift, now comes
first in ``signoff/hob_slice.toml``, and crossings passed 33 of 33 on the same
database.

Clock slew ECO and a stop in its clean stage
============================================

``17_clock_slew`` sized 109 clock drivers and copied the leaf buffer
``clkbuf_leaf_5_clk_ingress`` four times (62.7 ps of pin slew). Its route
stopped once on DRT-1231 and routed on the second attempt, but kept 66
violations for 42 iterations (3,044, 131, then 3,117, 193, 109, 67, 66). The
clean stage then stopped at once::

    Error: drc_clean.tcl, 29 drc clean: net u_ing_rotate.merged[226] of build/flow/main/reports/eco_clock_slew_route_drc.rpt is not in the database

The report writes the net as ``u_ing_rotate.merged\[226\]``, as the database
names it, and the script read the field as a Tcl list, which dropped the
backslashes. Commit ``8c63578`` splits the field on spaces. On the same report
all 116 net names are then found. The fix changes the script of the three clean
stages, so make redoes the layout from ``16_clean``, which it started again at
02:06 UTC in the same folder.

Stamps rewritten by two makes
=============================

When make was started again in that folder, it redid ``14_eco`` although no
input of it had changed: the stamp of ``flow/clock_pins.tcl`` had a new time
with the same content. A second start redid ``2_floorplan`` and ``3_pins``, and
six more stamps of unchanged files had new times. Each start followed a
``make -n`` piped into ``head``, whose recursive make was still running. Both
ran the stamp loop at once on one temporary file per stamp, and one of them
moved a truncated copy over the stamp. Both runs were stopped. The rebuilt
``2_floorplan.odb`` and ``3_pins.odb`` have the same MD5 sums as those of CI's
separate clone of the same RTL (``9a832f13...``, ``4ca8a060...``), as do
``1_netlist``, ``4_pdn`` and ``7_stitch``. So the stamps and the two databases
were given back their earlier times by hand, and make went on from
``16_clean``. The stopped run overwrote the log of ``14_eco``, so this record
is the only copy of its figures. Commit ``a0e2cdd`` gives each make its own
temporary file. In a clean clone, fifteen makes started in threes then rewrote
no stamp, against 34 stamps with the shared name.

Not yet run: the stages from ``16_clean`` on, again, the GDS, the views, the sign-off
run and the own checks of the routed block.
