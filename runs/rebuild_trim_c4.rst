==========================================================
Rebuild with bounded leaves and the trimmed ingress branch
==========================================================

These runs rebuild the slice from synthesis on the floorplan with the 2.16 um
column gap, with the flow of commits ``553b158`` to ``0b3a4ab``. Synthesis to
detailed placement ran at ``THREADS=14``, the tree variants at four threads, the
repair after the tree and the global route at four, detailed routing at 14.

Changes
=======

* Tree leaves are bounded: at most 16 sinks within 30 um
  (``-sink_clustering_size``, ``-sink_clustering_max_diameter`` in
  flow/cts.tcl). Left to choose, the builder had hung 29 ungated west-edge
  ingress registers on one leaf over 38 x 57 um (runs/rebuild_gap_c4.rst).
* flow/tree_trim.tcl takes out the builder's balancing delay buffers above late
  port registers (below).
* The global route stage routes, checks the port registers on the routed clock
  wires and routes again only if one moved. Timing repair on global routes is
  gone: it read 150 to 500 ps worse setup than the resizer saw while repairing
  on the same routes, and its second hold round found 4,209 endpoints and routed
  each new buffer's nets again (one buffer every few seconds: a stack sample
  showed the resizer's parasitics update inside the global router's overflow
  count); it had not finished after 40 minutes and was stopped. Setup and hold
  are repaired by the ECO on the extracted wires of the detailed route, whose
  hold repair may now add 5% of the cells (2% before).

Why the port registers were late
================================

The clock path of a late ingress port register (``u_ing_frame.fas_q[7]``, SS,
placement estimate, 11_cts_repair.odb of the run before the trim) runs from the
core mux through four delay buffers (``delaybuf_244_ln6`` to ``_247``, 77 ps)
to the ingress root gate, and then through two more (``delaybuf_223_ln6``,
``delaybuf_224_ln6``, 37 ps) before its own tree. The builder adds such chains
to balance each root gate's tree against the latest one. The gate copies of the
other root trees arrive earlier since they were held within one macro region
(runs/rebuild_gap_c4.rst), so the mean clock arrival fell to about 439 ps while
the ingress tree, balanced to the latest gate copies, stayed at about 475 ps. The
port register step could not help: no leaf of the same tree near the west edge
arrives at the mean. The same tree's input paths took up to nine hold buffers
in a row (``in_data[409]`` to ``u_ing_frame.fas_q[7]``), and that path then
missed setup by 85.1 ps at placement.

The trim removes, one per round, the delay buffer above the most port registers
(at least eight) that arrive on average more than 12 ps after the mean, and
estimates the tree again:

.. code-block:: text

   tree trim: mean 440.1 ps, delaybuf_224_ln6 above 594 port registers 32.8 ps late: removed
   tree trim: mean 437.6 ps, delaybuf_223_ln6 above 594 port registers 15.9 ps late: removed
   tree trim: mean 435.5 ps, no delay buffer above late port registers after 2 removed

Figures
=======

Port register step (window 40.7 ps, move target 28.5 ps, 1,300 port registers):

.. list-table::
   :header-rows: 1

   * - run
     - after the tree (placement estimate)
     - on the global routes
   * - bounded leaves, no trim (build/flow/x)
     - 401 moved, 183 with no leaf near the mean (+31 to +37 ps)
     - 100 moved, 152 left, 128 of them beyond 40.7 ps (up to +49.6 ps)
   * - bounded leaves and trim
     - 3 moved, none left
     - none moved, none left

Clock tree at placement, scripts/clock_latency.tcl on ``10_cts.odb`` (FULL, SS):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - leaves of at most 16 sinks within 30 um
     - 380.7 to 501.1
     - 120.3
   * - leaves of at most 24 sinks within 40 um
     - 380.7 to 501.0
     - 120.3
   * - 16 within 30 um, trimmed
     - 380.7 to 495.7
     - 115.0

The longest leaf that drives flops spans 52.8 um (15 sinks) with 16 within
30 um, and 77.9 um (21 sinks) with 24 within 40 um. The earliest sinks are
``u_abuf.wdata_q`` registers (380.7 ps), the latest after the trim
``u_cfg_regs.snapshot_*`` (495 ps). Clock insertion and skew stay far from their
limits (350 ps, 80 ps).

Repair after the tree (trimmed tree): setup +1.0 ps after repair in FULL; 11,150
hold buffers in FULL (hold still -51.1 ps at a scan input when the buffer limit
was reached) and 3,600 in shift (hold +10.0 ps); 60% utilization.

Global route: no overflow, 21.79% usage, 855,202 um. Setup -143.3 ps and hold
-20.1 ps on the global routes, before any repair there.
