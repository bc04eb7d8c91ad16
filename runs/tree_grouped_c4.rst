==================================
Grouped clock tree, 4 containers
==================================

These runs look for the insertion delay that the tree of record misses. Each
starts from the same ``9_placed.odb`` of commit ``28a7d22`` (synthesis that
keeps every register, ports buffered) and changes only the tree step. Figures
are at SS on the placement estimate with the clock wires on M5, from
scripts/clock_latency.tcl, over every core register and SRAM clock pin. None of
these trees has been repaired or routed. The best one is kept as
flow/cts_grouped.tcl, and the layout of record still uses flow/cts.tcl.

Cause
=====

The tree builder clones clock gates on its own, and that step moves every gate
driver to the centre of its sinks, the AO222 and the four root gates included.
In the tree of record the AO222 ends at (168, 130) instead of just below the
clock pins at (126, 180), and the root gates spread from 101 to 220 um in x
instead of standing together at the centre. The placement that
runs/tree_c4.rst describes therefore never reached the builder. Below each
root gate the builder also mixes the gate copies with the ungated registers,
so a gated branch waits on five or six levels of the ungated tree, and it puts
a root buffer and a branching level under each gate copy that drives 15 to 24
registers.

Changes
=======

* The AO222, the root gates and a new core side buffer are held FIRM while the
  tree is built, and set PLACED again afterwards.
* The core net keeps only the four root gates and one BUFx12f beside them, which
  takes the net's 178 other sinks. The trunk from the mux is then one wire.
* The registers and SRAM clock pins on a root gate or on the side buffer go
  behind BUFx6f group buffers of at most 24 sinks within 40 um, grouped like the
  gate copies. Every branch of a root tree then ends in one leaf driver.
* The builder skips every leaf net (``cts::set_skip_clock_nets``, 1,505 nets),
  builds clusters of 16 within 40 um, and uses BUFx16f at the root.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion FULL (ps)
     - skew FULL (ps)
   * - 0
     - flow/cts.tcl unchanged
     - 414.4 to 534.6
     - 120.3
   * - 1
     - mux and root gates held
     - 438.0 to 569.5
     - 131.5
   * - 2
     - run 1, core net on the root gates and one side buffer
     - 388.2 to 518.2
     - 130.0
   * - 3
     - run 2, ungated registers behind group buffers
     - 348.3 to 479.4
     - 131.1
   * - 4
     - run 3, leaf nets skipped by the builder
     - 317.0 to 428.9
     - 111.9
   * - 5
     - run 4, SRAM clock pins in the groups
     - 325.3 to 428.9
     - 103.6
   * - 6
     - run 5, clusters of 16 within 40 um
     - 311.2 to 402.5
     - 91.3
   * - 7
     - run 6, BUFx16f root; the side buffer, also BUFx16f, was then taken
       for a tree buffer and left unbuffered (CTS-0105)
     - 215.6 to 356.8
     - 141.2
   * - 8
     - run 7 with a BUFx12f side buffer
     - 296.5 to 386.0
     - 89.5

Run 8 gives 295.1 to 385.6 ps and 90.4 ps of skew in HALF. Its tree has 543
clock buffers against 4,829 in run 0, with the same 1,168 clock gates.

Still missed
============

Run 8 is 36 ps over the 350 ps insertion limit and 10 ps over the 80 ps skew
limit. Eleven of its twelve latest sinks are the scan lockup latches, timed on
their falling edge about 28 ps after the rising one. Without them the flops
span 296.5 to 365.9 ps. The leaf drivers see their clock between 269 and
327 ps, and the leaf stage takes 16 to 68 ps. Moving each lockup latch to an
earlier copy of its gate, smaller gate groups and placing each root gate at
the centre of its own sinks have not been tried. Repair, routing, the FF corner
and the shift mode have not been run on any of these trees.
