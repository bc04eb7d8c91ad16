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
``scan_lockup_0`` at +2.8 ps) and began to route their four nets again, with
every other wire kept. That route had not finished when this record was
written.

Not yet run
===========

The hold ECO and the stages after it, the views, the whole sign-off run and the
own checks of the routed layout had not run when this record was written.
