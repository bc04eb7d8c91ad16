==========================================
Rebuilt slice, routed with ECO, 4 containers
==========================================

This pass rebuilds the slice from synthesis at commit ``a41c1ac`` and takes it
to a converged route, an ECO on the extracted wires, GDS and a whole sign-off
run. Stages ran at eight threads, detailed routing at ten and the ECO at
twelve. It replaces the four-iteration route of runs/routed_c4.rst.

.. image:: routed_eco_c4.png

Metal layers M1 to M7 of the GDS of ``14_eco`` (flow/gds_picture.py).

Changes since the four-iteration route
======================================

* Synthesis keeps every register of the RTL. Yosys had merged 18 equal flops
  without reset (five tag pipelines, a threshold and its negative) and folded
  register arrays padded to a power of two, so the sign-off rtl check found 817
  registers differing over random starts. With the steps of ``synth`` written
  out with ``-keepdc`` and the arrays mapped word by word, it proves every
  register, output and macro input. This costs 77 flops.
* Every signal port meets a buffer at its pin (549 inputs, 567 outputs).
* The mux enable-chain flops sit behind one clock buffer per line clock.
* Port registers beyond 70% of the 40.7 ps window move to a clock net of their
  own gate near the mean. After the tree this moved the core reset, mode and
  frame pulse synchronizers (+29 to +35 ps), and nothing on the first global
  route.
* The scan enable nets of the gate copies are repaired after the tree.
* The trunk nets take double spacing at the default width on M5 and M6.

Route
=====

Global routing has no overflow (22.3% of the resources). Setup and hold after
its two repair rounds and the last route were -89.6 ps and -27.5 ps, nearly all
on SRAM read data and on macro inputs whose hold buffers sit in the channels.

.. list-table:: Detailed route, ten threads
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6 to 47
   * - violations
     - 29,973
     - 4,246
     - 3,043
     - 64
     - 9
     - 2

The run took 51 min and 17.2 GB. The two violations left are M4 spacing at
(239.19, 44.16) and (239.19, 86.16), where the lowest read-data pin of a state
macro meets the obstruction of the macro abutted below it in the east column.
The floorplan stacks that column with no gap. Before this run the trunks at
double width had left 8,857 Rect Only violations after four iterations.

ECO
===

Three ways of repairing the routed database with the resizer failed:

* Resized cells made the global router's database callback crash (signal 11 in
  ``addDirtyNet``) when the session had no global routes.
* With a global route first, the resizer could not rebuild a routed net from it
  (RSZ-0074).
* With the resizer estimating from placement, the global route before the
  detailed router reopened every net, and the router's first iteration reached
  1,064,524 violations. That run was stopped.

The ECO of record plans the setup repair on the extracted wires (both corners)
and keeps only threshold swaps, which need no new wires, since the three
flavours share one layout. ``flow/eco_apply.py`` applies the 43 swaps to the
routed database::

    worst slack max -31.3      (before, FULL, extracted)
    worst slack min -14.2
    worst slack max 5.1        (after the swaps)
    eco: 43 threshold swaps applied

A hold pass by swaps to slower flavours stopped OpenSTA (an assertion in
``Path::prevArc``) and is not part of the flow. Hold is left as routed.

Cells
=====

The routed block holds 93,890 cells besides fill and taps (14,595 um2):
19,778 flops, about 18,000 hold buffers, 4,781 tree buffers and 1,168 clock
gates. About 1,300 SRAM inputs take some five hold buffers each at every corner.
The core is 253.746 x 181.170 um in a die of 258.066 x 185.490 um.

Sign-off
========

The whole run is ``signoff run signoff/hob_slice.toml -j 10 --record`` on
``14_eco``. Its results are in the README's table of targets and in
signoff/pending.
