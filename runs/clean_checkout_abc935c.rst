==================================================
Clean-checkout make signoff after the hold ECO stop
==================================================

``make signoff`` from a clean checkout of ``abc935c`` stopped in the hold ECO
(``16_hold``)::

    [ERROR DRT-1231] Pin u_abuf_write.hold_word\[2\]\[65\]$_DFFE_PP_/SE does not have access point
    Error: eco_hold.tcl, 101 DRT-1231
    make: *** [flow/flow.mk:256: build/flow/main/16_hold.odb] Error 1

So the layout of record, whose figures ``runs/signoff.csv`` holds, was not
rebuilt from the committed flow, and no sign-off followed.

Cause
=====

The ECO stages keep every wire that they do not change and route the block
again in detail. The router then rebuilds its pin access, and it can find a
pin that the ECO did not touch whose via lies where no access point of the
new pin access is, in a routing window that holds none of the pin's access
points. It stops with DRT-1231 at the first such pin it meets. The router's
own wire can do this: in the run below, one scan enable pin stopped every ECO
route, although its net had been routed again by the route before.
``flow/eco_route.tcl`` removed the wires of the nets named in those messages
and routed again, at most twice. The layout of record met two such pins in
its ``16_hold`` and routed on the third attempt; the clean run met a third
and stopped.

The layout also differs a little from one clean run to the next:
``optimize_mirroring``, run in the session of the repair after the tree
(``11_cts_repair``), mirrored a different few of some 26,200 cells each time
(``runs/clean_rebuild_c6.rst``), so the ECO stages met other pins in each
build.

Changes
=======

- ``8d1f329`` (with ``edd0a31``): ``flow/eco_route.tcl`` retries as long as
  each attempt names a net whose wire is still in place, up to eight
  attempts. After those, or when a message names a net whose wire it already
  removed, it removes every signal wire and routes the block in full on the
  kept guides, as the timing ECO (``flow/eco.tcl``) does. Any other stop ends
  the stage with an error, as before. Every ECO route of the flow goes
  through it: ``16_hold``, ``17_clock_slew``, ``18_hold``, the three clean
  stages, ``20_final``, ``21_rtl_eco`` and ``22_load_eco``.
- ``b2db558``: ``11_cts_repair`` writes its database after each repair
  without mirroring, and ``flow/mirror.tcl`` mirrors it in a process of its
  own. Run twice on the clean run's ``9_placed.odb``, it wrote the same
  database both times (4,839 cells mirrored).

The clean run
=============

The run began at 04:53 UTC on 2026-12-28 from a clean checkout of
``abc935c`` with ``build/`` linked to an empty folder, at the pinned 12
threads. Make was stopped in ``4_pdn`` to take the two changes and started
again, and stopped once more as ``11_cts_repair`` began, to go on as ``make
-j3 signoff`` (the hold plans of each mode side by side). Each start kept the
stages already written, whose inputs had not changed; the stopped stages were
run again in full.

.. figure:: clean_checkout_19.png

   ``19_swap`` of this run (flow/picture.py): ingress red, alignment buffer
   blue, justification and slot map green, egress orange.

Stages up to the detailed route
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - layout of record (``runs/fixed_rtl_layout.rst``)
   * - ``2_floorplan``, ``3_pins``
     - MD5 ``9a832f13...``, ``4ca8a060...``
     - the same
   * - ``10_cts``
     - 24,668 sinks at 291.3 to 329.0 ps on the tree's estimate (spread 37.7
       ps) after 1,782 delay buffers
     - the same
   * - ``11_cts_repair``
     - 312 hold buffers; 27,252 and 27,405 cells mirrored after the two
       repairs, HPWL 743,933 um
     - 312 hold buffers; HPWL not recorded
   * - ``12_global_route``
     - overflow 0, 1,046,905 um; setup -59.4 ps, hold -8.7 ps on global-route
       parasitics
     - overflow 0, 1,046,904 um; -59.4 and -8.7 ps
   * - ``13_route``
     - 0 violations (32,541, 4,831, 3,118, 108, 6, 1, 1, 0), 857,751 um, 42
       minutes
     - 0 violations, 857,750 um

Repeatability: the four commands of ``11_cts_repair`` were run a second time
on this run's ``10_cts.odb`` in another folder, beside the main run, and
wrote the same four databases byte for byte (``4b98c6cc...`` for the stage).
``12_global_route`` run a second time on that database wrote the same
database too (``3250df5b...``). The later stages have not been run twice.

ECO stages
----------

Slacks are those of the flow's own extraction at both corners in FULL.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - layout of record
   * - ``14_eco``
     - 109 shift hold buffers, 97 split buffers on 27 nets; the block routed
       again from 32,601 to 0 violations in eight iterations (43 minutes),
       858,770 um; setup -25.1 ps, hold +2.7 ps
     - 97 split buffers, 257 hold buffers; 32,522 to 0 violations; -24.6 and
       +3.0 ps
   * - ``15_swap``
     - 60 threshold swaps on 110 paths; setup +8.0 ps, hold +2.7 ps
     - 57 swaps on 95 paths; +5.3 and +3.0 ps
   * - ``16_hold``
     - 2 delay buffers (an SRAM write data pin at 2.7 ps, a scan input at 3.1
       ps, the same two in every mode's plan); 4 nets routed again; 8
       violations kept for 44 iterations (3 eolKeepOut and 1 short on M2, 3
       eolKeepOut and 1 EOL on M4); 858,774 um; setup +8.0 ps, hold +4.7 ps
     - 2 delay buffers; 5 violations kept; +5.3 and +4.4 ps

The route of ``16_hold`` stopped twice on DRT-1231, both times at the scan
enable pin of an SDFHx1 flop that the ECO did not touch, far from its two new
cells:

.. code-block:: text

    [ERROR DRT-1231] Pin u_abuf_read.second\[3\]\[140\]$_DFFE_PP_/SE does not have access point
    eco route: attempt 1 stopped on DRT-1231, wires of scan_en_tree_0_327_out removed
    [ERROR DRT-1231] Pin u_ing_rotate.coarse_q\[89\]$_DFF_P_/SE does not have access point
    eco route: attempt 2 stopped on DRT-1231, wires of scan_en_tree_0_425_out removed
    eco route: routed on attempt 3 after removing the wires of 2 nets

Each stopped attempt took about nine minutes. The first pin is the one that
the layout of record met first too. This run would also have passed under
the earlier limit of two retries; the checkout that stopped had met a third
pin (``u_abuf_write.hold_word[2][65]``, scan enable), which the new limit
covers.

Later stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - layout of record
   * - ``16_clean``
     - the 3 nets of the 8 violations routed again, 0 violations
     - 0 violations
   * - ``17_clock_slew``
     - 115 sizings of 109 clock drivers, four copies of
       ``clkbuf_leaf_5_clk_ingress`` (62.5 ps); 267 nets routed again, 3,067,
       90, 52, 11, 9, then 0 violations; 859,017 um
     - the same sizings and copies (62.7 ps); 66 violations left to
       ``17_clean``
   * - ``17_clean``
     - nothing to route
     - 59 nets routed again
   * - ``18_hold``
     - 1 hold endpoint below 4 ps in each mode (the same flop's D pin at 2.0
       ps), 1 delay buffer; 2 data nets split for pin slew (6 pins over 290
       ps), 4 buffers; 158, 8, 5, 2, 0 violations; 859,179 um; setup +8.1 ps,
       hold +4.7 ps
     - no hold endpoint; 2 nets split, 4 buffers; +5.7 and +4.4 ps
   * - ``18_clean``, ``19_swap``
     - nothing to route; no setup path below the 5 ps margin; setup +8.1 ps,
       hold +4.7 ps
     - the same; +5.7 and +4.4 ps
   * - ``20_final`` plan
     - worst clock pin slew 58.9 ps at TT on these wires, at
       ``_129529__copy68``, an ICGx5 with no larger size; no sizing
     - one clock gate sized to ICGx5 (62.6 ps at sign-off)

The routes of ``17_clock_slew``, ``18_hold`` and ``20_final`` each stopped once
on DRT-1231 at the same pin, ``u_abuf_read.second[3][140]`` SE, and routed on
the second attempt after its net, ``scan_en_tree_0_327_out``, lost its wire
again. Each such stop costs about nine minutes.

Not yet run at the time of writing: the rest of ``20_final``, ``21_rtl_eco``,
``22_load_eco``, the GDS and views, and the sign-off run and own checks. The
sign-off figures of this layout are therefore not known, and its clock pin
slew at TT (58.9 ps on the flow's estimate, limit 60) has the least room.
