============================================
Core clock mux pulse width, 6 containers
============================================

The core clock of ``hob_slice`` leaves the mux ``rtl/clk_core_mux.sv`` through
``u_core_mux/u_out``, an AO222x2 that the flow swaps to the SLVT flavour
``AO222x2_ASAP7_75t_SL``. The ln6 clock enters on A1 with its select on A2,
ln3 on B1 with its select on B2, and the scan clock on C1 and C2. The
specification asks that a simulation switching FULL to HALF and back shows no
core clock phase shorter than 407 ps. The ln6 period is 814.3 ps (1.228 GHz),
so the ideal phase is 407.15 ps and the limit leaves 0.15 ps of duty-cycle
distortion at the mux output.

All trials below ran on copies of the tree database
``build/flow/main/10_cts.odb`` with placement-estimated parasitics (clock nets
on M5, ``--tree-built``), not on the routed layout. ``13_route.odb`` did not
exist yet when we ran them. The design itself was not changed.

Model of the output gate
========================

``scripts/switch_sim.py`` used to keep only the unconditional IOPATH of each
mux cell. For the AO222 that is the Liberty arc without ``when``, the worst
over all pin states. Its A1 fall of 50.4 ps at SS (15 ps slew, 6 fF) comes
from the states with C1 high, which FULL never reaches.

The script now times each path with the conditional IOPATHs whose COND can
hold in the state simulated, and takes the latest of them per output edge.
The constant pins of a state come from OpenSTA's constant propagation of the
case analysis of ``sdc/mux_live.sdc`` (``scan_mode`` and ``scan_clk`` at 0)
together with a case on the outputs of ``u_ln6_select`` and ``u_ln3_select``.
Pins that toggle, such as B1 in FULL, stay free. A path with no condition
that fits keeps its unconditional IOPATH, and a COND the script cannot parse
fails the check.

Each corner now runs the bench three times. The ``full`` run holds the
selects at 1 and 0 and gives the steady ln6 phase, the ``half`` run holds
them at 0 and 1 and gives the steady ln3 phase, and the ``switch`` run allows
FULL, both selects low and HALF and gives ``min_high`` and ``min_low`` over
the whole sequence. Before this change the hand-over and both steady states
were timed in one run with the same unconditional arcs. Every core clock edge
falls in the FULL or the HALF state, because each select moves only while its
own line clock is low. In every run below the shortest phase of the switch run
equals the steady ln6 phase of the full run, so the hand-over never gives the
shortest pulse.

On the unchanged tree database::

    /usr/bin/python3 scripts/switch_sim.py --only routed_ss,routed_ff --odb build/flow/main/10_cts.odb --tree-built

    before  SWITCH routed_ss min_high 419.84 min_low 394.46 glitches 0
            SWITCH routed_ff min_high 412.97 min_low 401.33 glitches 0
    after   SWITCH routed_ss min_high 414.11 min_low 400.19 glitches 0
            SWITCH routed_ff min_high 409.65 min_low 404.65 glitches 0

The check took 2 to 2.5 min at three CPUs, against 1.5 min before. The RTL
check with the ln6 chain on the rising edge still fails, as it must::

    SWITCH rtl min_high 0.00 min_low 407.15 glitches 128
    FAIL rtl: pulse of 0.0 ps, below 407.0 ps
    FAIL rtl: 128 glitches

Cause
=====

In FULL the ln3 clock keeps toggling on B1. With B1 high the A1 to Y fall is
slower, state ``(A2 * B1 * !B2 * !C1 * !C2)``, and with B1 low it is close to
the rise, state ``(A2 * !B1 * !B2 * !C1 * !C2)``. The simulated phases are the
ideal 407.15 ps plus or minus the fall-minus-rise difference of the A1 to Y
arc in the worst state that FULL reaches. In the full SDF of the SS run that
arc is 32.13 ps rise and 39.09 ps fall (port wire included), so the low phase
loses 6.96 ps. At FF it is 19.43 and 21.94 ps, and the low phase loses 2.50 ps.

The timed A1 slew is 15 ps at SS and 7.3 ps at FF, and the load on Y is
2.7 fF and 3.2 fF (the trunk driver's input). At these values the Liberty
gives the following fall-minus-rise for A1 to Y in ps:

.. list-table:: A1 to Y fall minus rise, Liberty at the timed slew and load
   :header-rows: 1

   * - u_out flavour
     - B1 toggling, SS
     - B1 toggling, FF
     - B1 low, SS
     - B1 low, FF
   * - SL
     - +6.79
     - +2.52
     - +1.57
     - -0.63
   * - L
     - +10.52
     - +3.78
     - +3.63
     - +0.01
   * - R
     - +16.70
     - +5.75
     - +6.97
     - +0.98

Trials
======

Attempt A swaps ``u_core_mux/u_out`` to ``AO222x2_ASAP7_75t_L`` and to
``AO222x2_ASAP7_75t_R`` with ``dbInst.swapMaster``. The three flavours share
one footprint. The Liberty predicts both to be worse than SL at both corners,
since the slower flavours distort more, and the simulation agrees within
0.3 ps.

Attempt B makes the unselected leg static. An ``AND2x2_ASAP7_75t_SL``,
``u_core_mux/u_ln3_leg``, takes ``ln3_clk`` on A and ``u_core_mux/ln3_select``
on B and drives u_out B1 through a new net ``u_core_mux/ln3_leg``. We chose
the SL flavour and the x2 drive to match u_out and its select gates, and the
gate's own delay does not enter FULL at all. Its output is a constant 0 in
FULL, so B1 stays low. The select still moves only while ln3 is low, so the
gate adds no glitch path. It sits at (132.678, 190.620) um, R0 in ``ROW_698``,
0.972 um from u_out, on a free stretch of the site grid. ``check_placement``
on the copy reports only the 16 ``scan_lockup`` cells off the site grid that
the unchanged ``10_cts.odb`` reports too (``11_cts_repair.odb`` has none). The
Liberty predicts 405.6 ps at SS and 406.5 ps at FF, and the simulation gives
405.41 and 406.48 ps. At FF the fall is now faster than the rise, so the
shortest phase there is the high one.

A gave no flavour better than SL. We still ran B with u_out on L, the flavour
whose B1-low arc is balanced at FF, to see both corners of the trade.

.. list-table:: Shortest core clock phases in ps, bench ``tb/switch_mux_tb.sv``
   :header-rows: 1

   * - model or trial
     - database
     - SS min_high
     - SS min_low
     - FF min_high
     - FF min_low
   * - unconditional arcs, u_out SL
     - 10_cts.odb
     - 419.84
     - 394.46
     - 412.97
     - 401.33
   * - reachable conditions, u_out SL
     - 10_cts.odb
     - 414.11
     - 400.19
     - 409.65
     - 404.65
   * - A, u_out L
     - a_L.odb
     - 417.88
     - 396.42
     - 410.91
     - 403.39
   * - A, u_out R
     - a_R.odb
     - 424.14
     - 390.16
     - 412.87
     - 401.43
   * - B, AND2 on B1, u_out SL
     - b_sl.odb
     - 408.89
     - 405.41
     - 406.48
     - 407.82
   * - A and B, AND2 on B1, u_out L
     - ab_l.odb
     - 411.00
     - 403.30
     - 407.11
     - 407.19

The first row is the script before this change, every other row the script
after it, each as ``switch_sim.py --only routed_ss,routed_ff --odb <database>
--tree-built``. The databases a_L, a_R, b_sl and ab_l are copies of
``10_cts.odb`` changed with OpenDB and kept outside the repository. No run had
a glitch, a stall or a wrong clock.

Result
======

No trial reaches 407 ps at both corners. The gated leg removes 5.2 ps of the
6.96 ps at SS and leaves the SL gate with +1.74 ps at SS and -0.67 ps at FF.
The L gate with the gated leg meets FF (407.11 ps) and misses SS by 3.7 ps.
The distortion left changes sign between the corners, and each flavour is
balanced at one corner only. The specification's limit asks for less than
0.15 ps at both, which no choice among these cells gives.

The gated leg is still the largest gain of the trials. Taken into the design
it needs an ``AND2x2_ASAP7_75t_SL`` kit cell in ``rtl/clk_core_mux.sv`` from
``ln3_clk`` and ``ln3_select`` into u_out B1, placed next to u_out. It adds
about 20 ps at SS and 12 ps at FF to the ln3 path in HALF, where the steady
ln3 phase at SS goes from 806.5 to 803.4 ps.
