========================================
Rebuild at six containers, RTL freeze
========================================

The slice was rebuilt from synthesis at six containers, the count whose system
frame is one ODU4 frame (1,434 ln6 cycles). The build folder started empty,
every OpenROAD stage ran at ``THREADS=12`` (pinned in ``flow/flow.mk``), and one
``make signoff`` drives the whole chain. The RTL is that of commit ``064949c``,
which adds the pair drop of review finding T1 to the six-container build.

A first start of the same chain on the RTL before the pair drop (``4740e14``)
was stopped during global placement, when the review at six containers showed
the pair queue fault. Nothing from it is kept.

Synthesis and floorplan
=======================

.. code-block:: text

   cells 82495, cell area 14097.2 um2 with scan flops, macro area 13001.5 um2
   core 267.570 x 191.160 um, utilization 0.530
   pins placed: west 517, east 517, north 122, total 1156
   scan flops 24634, left as plain flops 12 (synchronizers, resets, clock mux), clock gates joined to scan_en 114

Synthesis gives 82,506 cells (24,660 flops). The statement of work estimated
about 50,000, so the planned size is corrected to 82,000 (see the plan). The
die is 271.890 x 195.480 um, 53,149.06 um2, the area that the sign-off goal
holds from the RTL freeze on.

Placement
=========

Global placement took 34 minutes, mostly in its routability passes (weighted
congestion 1.14 to 1.16 over seven passes) and in the resizer runs inside the
timing-driven passes. Repair at placement started at -203.7 ps on the buffer
read data (``u_abuf_read.rd_data[293]``) and ended at +0.8 ps on the placement
estimate, with 1,093 hold buffers on the buffer macro inputs.

Clock tree
==========

The grouped tree balanced 24,226 sinks with 1,612 delay buffers to a spread of
36.1 ps on its own estimate. The flow's report on ``10_cts`` (placement
estimate, SS) gives:

.. code-block:: text

   LATENCY ln6 slow sinks 24226 insertion_max 343.7 insertion_min 286.0 skew 57.7 p1 304.7 p99 333.2
   LATENCY ln6 slow srams 11 from 308.1 to 321.1
   LATENCY cfg slow sinks 451 insertion_max 323.2 insertion_min 301.8 skew 21.4

The report's -1,457 ps setup on that database is the pair queue's write-slot
clock gate: the tree split it into 82 copies, and their enable net hung on one
NOR2x1 (195 fF, 3 ns slew) until the repair after the tree buffered it. The
scan chains were walked again leaf by leaf, which cut cross-leaf hops from
19,883 to 3,932.

Repair and global route
=======================

Repair after the tree met setup on the estimate (+0.001 ps) with 5,237 hold
buffers in FULL and 322 more in shift. Global route had no overflow (23.39% of
the resources, 1,051,734 um), and every one of the 1,314 port registers stayed
inside its window, so none was moved.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - minutes from the start of synthesis
   * - ``9_placed``
     - 84,794
     - 43
   * - ``10_cts``
     - 88,643
     - 61
   * - ``11_cts_repair``
     - 94,579
     - 74
   * - ``12_global_route``
     - 94,579
     - 81

Detailed route
==============

Detailed routing started 84 minutes after synthesis and routed clean in six
iterations, 71 minutes at 12 threads (peak 20.1 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36129.
   [INFO DRT-0199]   Number of violations = 5645.
   [INFO DRT-0199]   Number of violations = 3847.
   [INFO DRT-0199]   Number of violations = 128.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 864250 um.

The ECO's hold plan on the extracted wires of ``13_route`` found 192 shift
hold endpoints below its 4 ps margin (worst -12.8 ps), as the four-container
route had (89 endpoints, -14.2 ps), and the ECO stage started on it.

Sign-off items on the route
===========================

Before the ECO, we ran the slack, clocks and electrical checks on ``13_route``
(``signoff run -j 2 --only slack,clocks,electrical -D stage=13_route --out
build/signoff-route``, not recorded). Slack and electrical failed, as they did
on the four-container route before its ECO:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1497 s
           fail slew/full/SS: 43 pins over; worst _130172__copy45/ENA 0.4175 ns (at most 0.32)
   FAIL  slack        53 of 63 items passed, 1501 s
           fail setup/full/SS: -0.12311 ns (at least 0), u_abuf_read.cap_valid$_SDFF_PP0_/QN to u_abuf_read.rd_data[83]$_DFF_P_/D; 343 of 52230 endpoints miss
           fail hold/half/FF: -0.012778 ns (at least 0), u_slot_map.ram_wdata[21]$_DFFE_PP_/QN to u_abuf_read.second[4][478]$_DFFE_PP_/SI; 42 of 52210 endpoints miss

The worst setup path loses 203 ps in one buffer, ``place7825`` (BUFx10, 22
loads), whose routed wire the repair had estimated from placement. It is the
same class as the four-container route's worst path (``runs/eco_split_c4.rst``),
and the ECO splits such wires on the extracted parasitics. Its split step
found 35 nets and added 107 buffers, and its repair then reached +14.8 ps
setup and +8.0 ps hold on its estimates over 2,152 changed nets. The slew
misses are the enables of the pair queue's write-slot gate copies, which the
ECO's slew repair covers. The hold misses are on scan inputs, which the ECO's
shift hold plan covers. The clocks check had not finished when this record
was written.

ECO and threshold swaps
=======================

The ECO (``14_eco``) changed 2,152 nets and routed the block again on its kept
guides: 35,621 / 5,425 / 4,287 / 194 / 4 / 0 violations in about 70 minutes.
On its own extraction setup was -27.1 ps and hold +1.4 ps, worse on setup than
the four-container ECO (-10.3 ps). The threshold swaps (``15_swap``) took 177
cells on 209 paths to their SLVT twins in the first round, and the second round
found nothing left below the 5 ps margin:

.. code-block:: text

   15_swap_plan_1.log: worst slack max -27.1
   15_swap_plan_2.log: worst slack max 9.1
   15_swap.log:        worst slack max 9.1
   15_swap.log:        worst slack min 1.0

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - router violations
   * - ``13_route``, sign-off check
     - -123.1 (FULL SS)
     - -12.8 (FF)
     - 0
   * - ``14_eco``, own extraction
     - -27.1
     - +1.4
     - 0
   * - ``15_swap``, own extraction
     - +9.1
     - +1.0
     - 0

The hold ECO (``16_hold``) planned each mode on ``15_swap``, since hold was
below its 4 ps margin. Each plan found two endpoints below 4 ps, with worst
hold +1.0 ps in FULL, +0.5 ps in HALF and -1.5 ps in shift, and the stage then
placed two delay buffers (``u_ing_frame.data_q[32]`` at -1.5 ps and
``scan_lockup_0`` at +2.8 ps) and routed their four nets again, with every
other wire kept. The first attempt stopped with the session; ``make signoff``
then continued from ``15_swap``, since every earlier stage's inputs were
unchanged (the stamps compare content), and the route ended with 22 and then
0 violations:

.. code-block:: text

   16_hold.log: eco hold: 2 endpoints, 2 buffers
   16_hold.log: eco hold: 4 changed nets routed again, every other wire kept
   16_hold.log: worst slack max 9.1
   16_hold.log: worst slack min 5.1

Clock pin slew
==============

The clock slew plan (``17_clock_slew_plan``) extracts the routed wires and times
every register, clock gate and macro clock pin at TT, as sign-off does against
its 60 ps limit. On ``16_hold`` the worst pin was 70.9 ps and 100 leaf drivers
were above the 52 ps target. Two rounds of sizing took 93 of them one or two
steps up (ICGx3 to ICGx4 or ICGx5, 97 sizings), and seven drivers stayed above
the target with no larger size:

.. list-table::
   :header-rows: 1

   * - driver
     - cell
     - worst sink slew (ps)
     - slew at its own output (ps)
   * - ``clkbuf_leaf_9_clk_ingress``
     - BUFx12
     - 70.9
     - 35.8
   * - ``clkbuf_leaf_20_clk_ingress``
     - BUFx12
     - 66.5
     - 41.8
   * - ``core_trunk_driver13474``
     - BUFx16f
     - 57.9
     - 9.5
   * - ``clkbuf_leaf_47_clk_read``
     - BUFx12
     - 56.2
     - 41.0
   * - ``clkbuf_leaf_24_clk_write``
     - BUFx12
     - 55.1
     - 36.2
   * - ``clkbuf_leaf_39_clk_read``, ``clkbuf_leaf_2_clk_read``
     - BUFx12
     - 52.4, 52.2
     -

The two ingress leaves break the limit, and the slew at their drivers' own
outputs is 36 to 42 ps, so the wire makes the rest. ``clknet_leaf_9_clk_ingress``
spans 25.7 x 20.0 um but was routed on 15 um of M2, 36 um of M3 and 25 um of
M4 with 64 vias to 18 sinks in two directions (the scan lockup latch and two
port group buffers 20 um east at 70 to 72 ps, seven port group buffers
to the south-west at 60 to 65 ps). ``clknet_leaf_20_clk_ingress`` spans 63.2 x
23.5 um (140 um of M5 and M6) from seven clock gate copies at its west end
(59 to 66.5 ps) to two balance buffers at its east end (57.5 ps). A larger
driver does not shorten a wire, so the plan now copies such a leaf buffer: the
sinks above 56 ps are grouped by single linkage within 10 um, and each group
gets a copy of the buffer on the same input net at the centroid of the sinks
nearest to it (``flow/eco_clock_slew_plan.tcl``). Trunk drivers and clock
gates are never copied, since a copy there would unbalance the tree. On
``16_hold`` the plan made six copies:

.. code-block:: text

   clock slew: split clkbuf_leaf_9_clk_ingress at 70.9 ps: copy ..._split1 at (5.0, 126.2) takes 5 of 18 sinks
   clock slew: split clkbuf_leaf_9_clk_ingress at 70.9 ps: copy ..._split2 at (26.6, 131.2) takes 3 of 18 sinks
   clock slew: core_trunk_driver13474 at 57.9 ps is not a leaf buffer and is not split
   clock slew: split clkbuf_leaf_47_clk_read at 56.2 ps: copy ..._split1 at (44.7, 11.4) takes 4 of 18 sinks
   clock slew: split clkbuf_leaf_20_clk_ingress at 66.5 ps: copy ..._split1 at (143.3, 125.8) takes 3 of 17 sinks
   clock slew: split clkbuf_leaf_20_clk_ingress at 66.5 ps: copy ..._split2 at (146.9, 138.3) takes 5 of 17 sinks
   clock slew: split clkbuf_leaf_20_clk_ingress at 66.5 ps: copy ..._split3 at (200.8, 133.0) takes 2 of 17 sinks
   clock slew: 6 leaf buffer copies planned

A first ``17_clock_slew`` and ``18_hold`` had been built with the sizings
alone before the copies were added; that ``make signoff`` was stopped in the
hold ECO's extraction, and its databases were replaced. Sign-off's clocks check
on that sizing-only ``17_clock_slew`` (``signoff run --only clocks -D
stage=17_clock_slew``, not recorded, 104 minutes at ``-j 2``) confirmed the
cause: it counts register, latch and macro clock pins, and one of them, the
scan lockup latch on ``clknet_leaf_9_clk_ingress``, was over the limit:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 6244 s
     fail slew/full/TT: 70.949 ps (at most 60), scan_lockup_1/CLK; 1 of 24676 pins over

The same run's timing reports gave setup +8.8 ps (FULL SS) and hold +3.7 ps
(FF), within 0.3 ps of the flow's own figures on ``16_hold``, and pins over
the 320 ps Liberty slew limit at every corner (below).

With the copies, ``17_clock_slew`` sized 93 drivers, placed six copies and
routed the changed nets with 2,850, 81, 38, 6, 1 and 0 violations in 32
minutes. The hold plans on it (``18_hold_MODE``) found worst hold -6.6 ps in
every mode, on scan inputs near the copied leaves, with seven endpoints below
the 4 ps margin in FULL and HALF and eight in shift, and setup on the same
extraction was +0.7 ps.

Pin slew of data nets
=====================

Sign-off's timing of the sizing-only ``17_clock_slew`` and the flow's timing
of the copied one (its hold plan's extraction, both corners) list the same pins
over the 320 ps limit, 71 in the second, 66 of them on one net: ``net21410``, driven by the ECO repair's buffer
``wire21426`` (BUFx24) to 121 loads (NAND2 and OA211 inputs) in an 8.2 x 22.4
um box. Its driver's output has 14 ps of slew and its far loads 394 ps at FF,
354 ps at SS: the 18 fF of wire is mostly M1 and M2 with 9.5 kohm of
resistance in all, which the repair's placement estimate did not see. The
others were two buffers of the ECO's long-wire split (330 ps) and three clock
gate scan enables at 320.1 ps. The last ECO (``18_hold``,
``flow/eco_hold_slew.tcl``) now reads the full hold plan's extraction first,
lists every pin above 290 ps at either corner, and cuts each such net's loads
along the longer side of their box into groups of at most 24, each behind a
BUFx4f at its centroid (``flow/eco_slew_split.tcl``), before the hold buffers:

.. code-block:: text

   slew split: 103 pins over 290 ps on 5 nets
   slew split: net15082, 12 loads, 2 buffers
   slew split: net15372, 60 loads, 3 buffers
   slew split: net15376, 51 loads, 3 buffers
   slew split: net21410, 121 loads, 6 buffers
   slew split: net8125, 63 loads, 3 buffers
   eco hold: u_ing_rotate.aw_data[431]$_DFF_P_/SI at -6.6 ps, 1 buffers
   eco hold: 8 endpoints, 8 buffers
   eco hold: 38 changed nets routed again, every other wire kept

The route of the 38 changed nets ran 298, 12 and 0 violations in 27 minutes.
On ``18_hold``'s own extraction setup was +0.7 ps and hold +4.1 ps, and no pin
was left over the slew limit at either corner.

Since the copies left only +0.7 ps of setup, a last threshold swap stage
(``19_swap``) repeats the swaps of ``15_swap`` on ``18_hold``'s extraction; a
swap between flavours keeps every pin and wire, so nothing is routed again.
``19_swap`` is the stage that sign-off reads:

.. code-block:: text

   19_swap_plan_1.log:  worst slack max 0.7
   19_swap_apply_1.log: eco_swap: 17 paths, 35 cells on them, 20 threshold swaps
   19_swap_plan_2.log:  worst slack max 5.3
   19_swap.log:         worst slack max 5.3
   19_swap.log:         worst slack min 4.1

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - router violations
   * - ``16_hold``, own extraction
     - +9.1
     - +5.1
     - 0
   * - ``17_clock_slew``, sizing only, sign-off timing
     - +8.8
     - +3.7
     - 0
   * - ``17_clock_slew`` with the copies, hold plans' extraction
     - +0.7
     - -6.6
     - 0
   * - ``18_hold``, own extraction
     - +0.7
     - +4.1
     - 0
   * - ``19_swap``, ``18_hold``'s extraction
     - +5.3
     - +4.1
     - 0

The GDS was streamed from ``19_swap``. Its views, the whole sign-off run and
the own checks were started from it together: the sign-off run with the
command of ``make signoff`` (``signoff run -j 8 signoff/hob_slice.toml
--record --out build/signoff``), and beside it ``make -k -j3 THREADS=2 views
defs routed own-checks bad-checks``, with every stage up to ``19_swap`` up to
date (``make -n`` listed no stage), so the two thread counts change no layout.

Sign-off and own checks
=======================

Whole sign-off run on ``19_swap`` (``signoff run -j 8 signoff/hob_slice.toml
--record --out build/signoff``, signoff 1.6d, flow commit ``5ca0453``, 65
minutes): **SIGNOFF PASS: 28 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults, record). Excerpts of its printout and of
``report.json``:

.. code-block:: text

   PASS  clocks       21 of 21 items passed       clock pin slew 57.631 ps at TT (at most 60); port skew 19.8 ps
   PASS  slack        63 of 63 items passed       setup +5.305 ps (full SS), hold +4.071 ps (FF, every mode)
   PASS  electrical   19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
           note: 46212 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        6 of 6 items passed         126.53 mW at SS, of it 75.74 mW macros (estimate), 16.18 mW clock
   PASS  ir           2 of 2 items passed         9.862 mV, 1.565% (at most 2%)
           note: static, with ideal supplies: VDD over its 25 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 25 of 75912 compare points rest on 20000 random cycles
   SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power, IR drop and macro path figures rest on the SRAMs' typical-only
views and the assumed macro powers, so they are estimates.

The own checks ran beside it (``make -k -j3 THREADS=2 views defs routed
own-checks bad-checks``). Every failing case was rejected, as it must be.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``scripts/clock_latency.tcl`` FULL, SS
     - insertion 270.6 to 324.2 ps, skew 53.6 ps, 24,226 sinks and 11 SRAMs
     - pass (350, 80)
   * - ``scripts/clock_latency.tcl`` HALF, SS
     - insertion 269.6 to 323.7 ps, skew 54.0 ps
     - pass
   * - ``scripts/idle_power.py`` at SS
     - idle 3.373 mW against FULL 59.469 mW of standard cells, 5.7%
     - pass (15%)
   * - ``scripts/cell_mix.py``
     - 24,157 of 24,676 flops behind a gate (97.9%); 10,379 of 95,376 cells SLVT (10.9%)
     - pass (90%, 32%)
   * - ``scripts/scan_flush.py``
     - 16 chains of 1,538 to 1,540 stages flushed, 3,208 shift cycles
     - pass
   * - ``scripts/four_state.py``
     - 10 control outputs, none unknown
     - pass
   * - ``scripts/check_handoff_sdc.tcl``
     - each mode's hand-off SDC read alone on the routed netlist
     - pass in full, half and shift
   * - ``scripts/switch_sim.py``
     - RTL 407.15 ps; laid-out SS 400.10 ps, FF 404.61 ps; no glitch; egress realigned 0 frames late
     - **fail** (407 ps), the pending row ``core_pulse_laid_out``
   * - ``scripts/mux_live_sta.tcl``
     - setup, hold and gating met at SS and FF; pulse low 394.1 ps SS, 401.1 ps FF on the unconditional arcs
     - **fail** on the pulse only, the same cause

The idle check's FULL figure (59.5 mW) and sign-off's standard-cell power
(126.53 - 75.74 = 50.8 mW) come from different activity: the own check takes
the workload bench's gate-level activity from 8,000 ns to its end, and
sign-off its own run of the bench without cell delays.

The views of ``make views`` were all written from ``19_swap``: GDS, LEF,
netlists with and without supply pins, SPEF, a standalone SDC per mode and
six Liberty models. Each model was written in a session of one corner, and
the slow and fast models differ as they should (``out_valid`` rise from the
clock, first entry: 626.2 ps slow, 371.8 ps fast).

Release run: ``signoff run -j 10 signoff/hob_slice.toml --release --out
build/signoff-release`` on the same ``19_swap``, 69 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: final_c6.png

