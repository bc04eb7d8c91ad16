======================================
Placement and trial tree, 4 containers
======================================

This is the first run at the built count of four containers, with the soft
keep-outs along the SRAM pin edges (see the channel record) and the scan enable
tree built after placement. Synthesis gave 66,570 cells. The floorplan sized
the core from 11,355 um2 of cells (with scan flops) and 13,002 um2 of macros at
53%, which is 253.638 x 181.170 um, in a die of 257.958 x 185.490 um.

.. image:: placed_c4.png

Legend: grey for cell density, blue for the SRAMs with their pin edge in
orange, pink outlines for the keep-outs.

Placement
=========

repair_timing found 9,541 failing endpoints after global placement and
closed them all with 215 resizes. Hold repair at both corners added 1,765
buffers, most on SRAM data inputs::

    final | 1 | 215 | 3 | 0 | 1 | +0.0% |  2.421 | ... | u_abuf_read.rd_data\[154\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1765 hold buffers.

After detailed placement there are 68,781 cells (taps aside) and the
utilization is 54%. Slack with the 5% and 10% derates and the locked
uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - full
     - 1.6
     - 0
     - 156.6
     - 22.2
     - 9.0
   * - half
     - 474.1
     - 0
     - 620.3
     - 22.2
     - 9.0
   * - shift
     - 4,200.0
     - 0
     - 4,433.7
     - 22.2
     - 9.0

The targets of -41 ps (full) and -81 ps (half) are met. The worst ln6 paths
are two high-fanout selects:

* u_abuf_read.stage_jpar[0][4] to u_abuf_read.rd_data[154]: 4 logic levels
  (INV, OR3, OA211, OAI22) behind 7 buffers, which carry the select to all 512
  bits of the read word.
* u_ing_rotate.aw_tag[2] to u_abuf_write.queue_data[0..2][288]: the container
  tag fans out to every pair queue entry (3.6 ps).

A run at six containers on the same floorplan rules met the targets as well
(full -30.4 ps, TNS -327.6 ps, half +467.6 ps, hold +23.2 ps at SS and
+6.9 ps at FF).

Trial clock tree
================

The tree was built on the placed database with the core mux output gate and
the four root gates moved to the centre of their sinks, the SRAM clock pins off
the tree during the build, and clock wires on M5. Figures are at SS, from the
clock pin to each sink, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - insertion max (ps)
     - insertion min (ps)
     - spread (ps)
     - limit
   * - ln6, full
     - 19,278
     - 840.2
     - 526.6
     - 313.5
     - 350 and 80
   * - ln3, half
     - 19,278
     - 752.2
     - 102.1
     - 650.1
     - 350 and 80
   * - scan, shift
     - 19,702
     - 717.1
     - 240.7
     - 476.4
     -
   * - cfg, full
     - 429
     - 244.1
     - 218.2
     - 25.9
     -

The trial misses both limits. The sink lists hold the five mux chain flops of
each line clock (the ln6 ones near 830 ps in full, the ln3 ones near 102 ps in
half), so the spread over the core sinks alone is smaller, but the core
insertion still starts at 527 ps. The SRAMs read 527 to 768 ps: all eight
buffer macros hang on one leaf of the ungated clk_write branch, up to 144 um
from its buffer, because that branch has few leaves of its own. Setup and hold
after the tree are not repaired yet (full -622 ps, hold -186 ps at SS), and
are not a result.

Not checked: routing, the clock tree's slew and the port budgets with the
tree's reference pins. The six-container run's worst paths were not kept.

Review paths
============

The paths that the design review singled out, at SS in ``full`` on the placed
database (ideal clocks, placement parasitics), from a report_checks session on
``9_placed.odb``:

.. list-table::
   :header-rows: 1

   * - path
     - worst endpoint
     - slack (ps)
   * - JC decision (R12), into the JC1 byte of ``oh_data``
     - u_just_unit.oh_data[386]
     - 20.3
   * - FAS byte compares ahead of the input register (R13)
     - in_data[60] to u_ing_frame.fas_q[55]
     - 83.7
   * - frame tracker state (R13)
     - u_ing_frame.state[0][0]
     - 45.4

These are placed figures, not signed off: no tree, no extracted parasitics.
