=============================================
Core clock mux pulse width, NAND output gate
=============================================

The three attempts of ``runs/core_mux_pulse_c6.rst`` kept the AO222 as the one
gate between the ln6 port and the core clock. Every transition of ln6 then
passes one AO222 arc, and its fall minus rise delay (6.96 ps at SS with ln3
toggling on B1, 1.57 ps with B1 held low) is taken straight off the low phase.
The fourth attempt removes that single stage.

Change
======

Each clock gets a NAND2 leg with its select (clock on A, select on B), and a
NAND3 joins the three legs. The function is the AO222's, and each select still
moves only while its own clock is low, so the legs add no glitch path. A rising
ln6 edge leaves the leg falling and the NAND3 rising, a falling edge the
reverse, so the distortion at the output is the leg's rise minus fall less the
NAND3's rise minus fall. The unselected legs sit at 1 in FULL, so ln3 no longer
reaches the ln6 path at all.

Trial
=====

The AO222 of a copy of the layout of record (``19_swap``) was replaced with
OpenDB by three ``NAND2x1`` legs and a ``NAND3x1``, placed at its site and
legalized with every other cell locked. The new nets have no routes, so all
runs below use placement-estimated parasitics (``switch_sim.py --tree-built``),
and the unchanged layout is shown under the same estimate.

.. list-table:: Shortest core clock phases in ps, ``scripts/switch_sim.py --tree-built``
   :header-rows: 1

   * - output gate
     - SS high
     - SS low
     - FF high
     - FF low
   * - AO222x2 SL (layout of record)
     - 414.11
     - 400.19
     - 409.65
     - 404.65
   * - NAND2x1 R legs, NAND3x1 L
     - 407.71
     - 406.59
     - 407.07
     - 407.23
   * - NAND2x1 SL legs, NAND3x1 SL
     - 407.34
     - 406.96
     - 407.04
     - 407.26

No run had a glitch, a stall or a wrong clock. The ln3 phase in HALF is 811.5
ps at SS, far above the limit.

Prediction by timing
====================

The simulation takes its delays from OpenSTA, so the same numbers come from a
timing session alone. With one corner loaded, no derate, the ln6 clock driven
as in the switchover check and the mux held in FULL, the fall minus rise
arrival from the leg's A pin to the NAND3 output is the amount that the high
phase gains and the low phase loses. For the SL pair it is +0.190 ps at SS and
-0.116 ps at FF, which predicts 406.96 and 407.04 ps, as simulated.

.. list-table:: Fall minus rise in ps of the ln6 path, leg to NAND3 output, by flavour
   :header-rows: 1

   * - leg, NAND3
     - SS
     - FF
   * - R, R
     - +0.881
     - +0.125
   * - R, L
     - +0.558
     - -0.079
   * - R, SL
     - -0.005
     - -0.352
   * - L, R
     - +0.347
     - +0.157
   * - L, L
     - +0.410
     - +0.019
   * - L, SL
     - +0.176
     - -0.216
   * - SL, R
     - -0.021
     - +0.206
   * - SL, L
     - +0.254
     - +0.097
   * - SL, SL
     - +0.190
     - -0.116

A swapped cell's nets lose their estimate in OpenROAD, so each row was timed
after a fresh ``estimate_parasitics -placement`` of the whole block. On
extracted wires the swap keeps the parasitics, and one session times every
candidate.

Result
======

The NAND gate takes the distortion from 6.96 ps at SS to 0.19 ps, but at
``NAND2x1`` and ``NAND3x1`` no flavour pair reaches the 0.15 ps that the
specification's 407 ps leaves at both corners: the best leaves 0.176 ps. We swept
stand-alone two-gate netlists in OpenSTA (leg sizes xp33 to x2, NAND3 sizes
xp33 to x2, every flavour, output loads of 2 to 5 fF and 0.3 or 0.6 fF between
the gates). With the sizes fixed, the nine flavour pairs came within 0.12 ps
at both corners in at most 3 of 14 load cases for any size pair. With the
sizes free as well, the best pair stayed within 0.15 ps in 10 of the 14. The
distortion moves by about 2 ps per fF of load between the two gates at SS and
0.3 ps per fF at FF, so the pick has to be made on the routed wires.

The change therefore needs the NAND gate in ``rtl/clk_core_mux.sv``, the case
analysis on the legs' select pins, and a last flow stage that picks the size
and flavour of the ln6 leg and of the NAND3 from the routed block's timing at
both corners, routes the two cells' nets again after a size change, and then
picks the flavours alone. It keeps the ln6 path delay within 3 ps of the cells
in place, since the NAND3 carries the scan clock and the last hold ECO left the
shift mode 4 ps of margin. That is a new layout, which this release does not
have.

On the trial copy itself, the same timing over all 135 pairs that the stage
offers (NAND2 ``xp5`` to ``x2`` and NAND3 ``xp33`` to ``x2``, each in every
flavour) found none better than the SL pair, and 22 pairs within 3 ps of its
delay. The SL pair misses by 0.04 ps at SS on the estimate. The estimate puts
the clock wire between the two gates on M5 (1.45 fF on the leg's output with
the NAND3 pin), and in the stand-alone sweep the SS distortion of this pair
fell by about 0.75 ps per fF taken off that net, so the routed wire decides the outcome. Only the
new layout can show it.

What was not checked: no run routed the new nets, and the copy was not signed
off. The miss stays open with the NAND gate as the fourth attempt.
