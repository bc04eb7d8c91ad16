==================================================
Clean-checkout make signoff after the hold ECO stop
==================================================

``make signoff`` from a clean checkout of ``abc935c`` stopped in the hold ECO
(``16_hold``)::

    [ERROR DRT-1231] Pin u_abuf_write.hold_word\[2\]\[65\]$_DFFE_PP_/SE does not have access point
    Error: eco_hold.tcl, 101 DRT-1231
    make: *** [flow/flow.mk:256: build/flow/main/16_hold.odb] Error 1

So the layout of record of that commit, whose figures ``runs/signoff.csv``
held, was not rebuilt from the committed flow, and no sign-off followed.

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

Final stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - layout of record before it
   * - ``20_final``
     - the ln6 chain buffer ``u_core_mux/ln6_clk_chain_buffer13385`` from
       BUFx4 to BUFx4f (SL); 2 nets routed again, 10, 3, 3, 2, then 0
       violations; 859,180 um
     - the same chain buffer; one clock gate sized to ICGx5
   * - ``21_rtl_eco``
     - 3 cells added, 2 removed, 7 nets routed again; 23 to 0 violations;
       859,206 um
     - the same edit
   * - ``22_load_eco``
     - 2 cells added, 1 removed, 7 nets routed again; 30 to 0 violations;
       859,184 um
     - the same edit

Each of the three routes stopped once on DRT-1231 at
``u_abuf_read.second[3][140]`` SE and routed on the second attempt, as in
``17_clock_slew`` and ``18_hold``. The session that ran the stages up to
``19_swap`` ended while ``20_final`` was routing; ``make -j3 signoff`` at
``f2d8ccb``, in the same build folder, ran ``20_final`` again from its
start, then ``21_rtl_eco``, ``22_load_eco``, the GDS and the views, from
14:33 to 15:50 UTC.

.. figure:: clean_checkout_22.png

   ``22_load_eco`` of this run (flow/picture.py), the final stage.

Sign-off
--------

The first sign-off run of that ``make signoff`` failed three checks with an
error, and no others::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/flow/main/synth/hob_slice.v
    ERROR equiv        0 of 1 items passed, 40 s
    ERROR gatesim      12 of 13 items passed, 1082 s
    SIGNOFF FAIL hob_slice (not signed off): 25 passed; failed: gatesim, size, equiv

Sign-off compares the routed block with the synthesis of the present RTL,
which the stages, placed from the base RTL's synthesis, do not build, and the
``signoff`` target did not ask for it. The earlier layouts of record were
signed off in build folders that already held that synthesis. Since ``a109616``
``make signoff`` builds it first. Its record from the failed run was not
kept. ``make -j3 signoff`` at ``a109616`` then built the synthesis (61 s) and
ran sign-off again, from 16:49 to 17:37 UTC::

    SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make -n signoff`` at ``a109616`` runs no flow stage: every stage of this
build folder is what the committed flow makes from the committed files.

.. list-table:: Sign-off (``--record``, ``a109616``) and own checks on ``22_load_eco``
   :header-rows: 1

   * - figure
     - this run
     - layout of record before it (``b9e1943``)
   * - setup, full SS / half SS / shift SS
     - +8.087 ps / +475.0 ps / +4.290 ns
     - +5.699 ps / +475.7 ps / +4.291 ns
   * - hold, worst (FF)
     - +4.657 ps
     - +4.377 ps
   * - port skew; clock pin slew at TT
     - 22.5 ps; 58.91 ps
     - 22.4 ps; 59.073 ps
   * - static IR drop (estimate)
     - 1.568% (9.876 mV)
     - 1.568% (9.876 mV)
   * - power at SS, workload (estimate); of it macros
     - 125.40 mW; 75.69 mW
     - 125.40 mW; 75.69 mW
   * - wire length
     - 859,184 um
     - 859,172 um
   * - kit DRC deck
     - 112 of 560 windows, 47,103 markers in 15 rules not judged
     - 112 of 560 windows
   * - core clock insertion and skew at SS (``scripts/clock_latency.tcl``)
     - full 268.3 to 321.3 ps, 53.0 ps; half 266.4 to 320.3 ps, 53.8 ps
     - full 268.3 to 321.6 ps, 53.4 ps; half 266.5 to 320.7 ps, 54.2 ps
   * - idle power (``scripts/idle_power.py``)
     - 3.420 of 58.564 mW, 5.8%
     - 3.420 of 58.561 mW, 5.8%
   * - flops behind clock gates; SLVT (``scripts/cell_mix.py``)
     - 97.9% (24,599 of 25,130); 9.5% (9,086 of 95,654)
     - 97.9%; 9.5% (9,085 of 95,652)
   * - scan flush (``scripts/scan_flush.py``)
     - 16 chains pass, 1,565 to 1,567 stages
     - the same
   * - four-state reset (``scripts/four_state.py``)
     - 10 outputs, none unknown
     - the same
   * - hand-off SDCs (``scripts/check_handoff_sdc.tcl``)
     - all six pass
     - pass
   * - laid-out core mux pulse (``scripts/switch_sim.py``)
     - **400.24 ps SS, 404.68 ps FF, below 407 ps (fails)**
     - 400.22 ps SS, 404.67 ps FF (fails)
   * - core mux pulse, unconditional arcs (``scripts/mux_live_sta.tcl``)
     - **394.4 ps SS, 401.2 ps FF (fails)**
     - 394.3 ps SS, 401.1 ps FF (fails)

Every failing case of ``make bad-checks`` was rejected as it must be. The
own checks ``switch_sim`` and ``mux_live`` fail on the open core mux pulse,
listed in ``signoff/pending``, so ``make signoff`` exits with an error after
the sign-off run passes.

Not repeated: this run is one build folder that make resumed after each
stop (in ``4_pdn`` and at ``11_cts_repair`` to take the two changes, at
``20_final`` at ``f2d8ccb``, and for the synthesis and sign-off at
``a109616``), each time redoing only stages whose inputs' content had
changed or whose database was missing. No second clean run has been made,
and the stages after ``12_global_route`` have not been run twice.
