=====================================
Mode fixes on the routed block (ECO)
=====================================

Two mode-change defects were found by driving the slice at its pins, and both
sit in the system phase:

- A FULL-to-HALF switch that left the phase odd kept it odd, because HALF
  stepped it by two from whatever FULL left. The read grid sync and
  ``frame_start`` compare the phase with even values, so the frame of that
  pulse was not sent and its JC and MSI captures were lost. In a free run no
  frame left and no configuration write landed until a pulse came.
- The core took its mode from ``mode_half`` through a plain two-flop
  synchronizer, so a ``mode_half`` pulse that the mux never handed over ran the
  core in HALF on ln6. Two such pulses in a frame put the phase four counts
  ahead, and the next regular pulse started a second frame.

RTL ``5c6967f`` steps the HALF phase from its value with bit 0 cleared, so the
phase stays even, and feeds the mode synchronizer from the ln3 chain's enable,
so the core runs HALF only once ln3 drives ``core_clk``. The switch run of the
bench has a section for each case (FULL to HALF 2.4 ns after a pulse at D =
105, the same switch followed by eight missing pulses with a PROV write, and
two 1.03 ns ``mode_half`` pulses in one FULL frame). On the RTL before the fix
it fails in each::

    frame 94 container 0 JC2 is 80, expected 8a
    container 0 sends 0 words in units 164032 to 165418 of a free run, where 229 to 233 are due
    frame 90 container 0 MFAS is 4b, expected 4a

and on the fixed RTL all twelve runs pass with unchanged figures (shortest
core pulse 407 ps, switch gap 8,150 ps, recovery 0 frames, latency 13,
throughput 1,000 per mille).

Why an ECO
==========

Both fixes come down to two cells of the routed netlist, while the last
layout from synthesis took about seven hours of stage runs (the record of the
fixed RTL's layout). The flow therefore
places and routes the RTL before the fixes, as before, and a last scripted
stage, ``21_rtl_eco`` (``flow/eco_rtl.tcl``), changes the routed block:

.. list-table::
   :header-rows: 1

   * - RTL
     - routed netlist before
     - ECO
   * - ``phase_base = {phase[10:1], phase[0] & ~half}``
     - ``phase[0]`` D from NOR2 (A, XNOR(~phase[0], half))
     - NAND2 ``eco_phase_even`` (~phase[0], ~half) in place of the XNOR2, with
       ~half from the new inverter ``eco_half_inverter``: HALF holds bit 0 low
   * - ``u_sync_mode.d = ln3_selected`` (the ln3 chain's enable)
     - first stage D from NOR2 (rst, INV(``mode_half``))
     - the NOR2 takes ~ln3_enable (the enable flop's QN) through buffer
       ``eco_ln3_enable_tap``; the inverter goes

The script checks each pin it expects (cell types, the QN of ``phase[0]``, and
that the nets are buffered copies of ``half`` and ``mode_half``) before it
changes anything, locks every other cell while it legalizes the three new
ones, and routes only the seven nets they touch. The table and the log lines
below are of the third and last version of the stage; the first two are
described after them. ``flow/base_rtl.patch`` turns the
present RTL back into the RTL that is placed (``c6bf935``), and its synthesis
equals the layout's netlist byte for byte (``cmp`` on a fresh synthesis).
Sign-off reads the synthesis of the present RTL, so its equivalence check
compares the ECO'd block with the fixed RTL register by register.

The stage ran in a copy of the build folder of the previous layout of
record. The third version's database is that of a trial run of the committed
script with the rule's command, copied into the build folder; make's run of
the second version had given a database equal byte for byte to its trial's::

    rtl eco: _110987_ XNOR2x2_ASAP7_75t_R -> eco_phase_even NAND2x1_ASAP7_75t_R of _000295_ and eco_half_n (eco_half_inverter of net10109)
    rtl eco: u_sync_mode/_8_ B from u_sync_mode/_4_ (u_sync_mode/_7_ of net11457) to eco_ln3_enable_n (eco_ln3_enable_tap of u_core_mux/_02_)
    rtl eco: 3 cells added, 2 removed, 7 nets routed again (_000295_, _058419_, net10109, u_core_mux/_02_, net11457, eco_half_n, eco_ln3_enable_n), every other wire kept
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Each version's route took about 20 minutes at 12 threads. Make then wrote the DEF, GDS,
parasitics, timing models and hand-off SDCs of ``21_rtl_eco`` with
``-o build/flow/main/base/hob_slice.v``, which keeps the placed netlist's
synthesis, checked equal above, from being made again with new dates; every
stage up to ``20_final`` was up to date.

First version: the tap beside the mux
=====================================

The first two versions put a NOR3 (``NOR3x1``) in place of the NOR2 at
``phase[0]``, with ``half`` as its third input. The first placed
``eco_ln3_enable_tap`` beside the ln3 enable flop, so that the mux's own net
kept its short wire. ``signoff run --record`` on it gave
``SIGNOFF PASS hob_slice: 28 passed``, with every check's figures within a few
femtoseconds of ``20_final``'s (setup +5.699 ps full SS, hold +4.377 ps FF,
clock pin slew 59.073 ps, port skew 22.5 ps, IR 1.568%, power 125.40 mW). Its
own checks then showed two things:

- The live-mux check (``scripts/mux_live_sta.tcl``) read hold slacks of
  -133.7 ps at FF and -159.0 ps at SS. Its SDC gives the mux output one
  generated clock per line clock and had no exception between ln3 and
  ``core_ln6``, so it timed the new path from the ln3 enable into the
  synchronizer as a synchronous hold. ``sdc/mux_live.sdc`` now bounds it to
  one ln6 period with no hold check, as it already did between ln3 and ln6.
- The FULL insertion read 268.3 to 321.7 ps against 321.6 ps before. Every core
  sink came 0.027 to 0.029 ps later (``scan_lockup_8/CLK`` 321.635 to 321.664
  ps): the buffer's 30 um output wire ran beside the mux output net
  (``net11497``, 0.0055 fF of new coupling, 0.248 to 0.258 fF in all).

Second version: the tap beside the synchronizer
===============================================

The second version places the buffer beside the synchronizer's NOR2, so that
the long wire is the enable flop's own QN net. A trial of that script gave
268.26 to 321.62 ps in FULL and 266.5 to 320.7 ps in HALF, skews 53.4 and 54.2
ps, and the laid-out mux pulse stayed 400.22 ps at SS and 404.67 ps at FF
(``scripts/switch_sim.py``). Make's run of the committed script gave a
database equal byte for byte to the trial's, and ``signoff run --record`` on
it gave ``SIGNOFF PASS hob_slice: 28 passed`` again. Its idle power, however,
read 3.421 mW against 3.420 mW (``scripts/idle_power.py``), as the first
version's had: the NOR3 is a larger cell than the NOR2 and switches every
cycle in the idle slice too.

Third version: a NAND2 in place of the XNOR2
============================================

The NOR2's other input was XNOR(~phase[0], half). NAND(~phase[0], ~half)
gives the same value in FULL and 1 in HALF, so the NOR2 stays and a NAND2
and an inverter of ``half``, which switches only at a mode change, take the
place of the XNOR2x2. A trial gave an idle power of 3.420 mW and 58.561 mW
under FULL load (58.562 before), the same insertion, skew and mux pulse as
the second version, and the path slacks below.

.. list-table:: Paths through the new cells, flow's extraction
   :header-rows: 1

   * - path
     - mode
     - setup slack, SS (ps)
     - hold slack, FF (ps)
   * - to ``phase[0]`` through ``eco_phase_even``
     - full
     - +530.0
     - +43.5
   * - to ``phase[0]`` through ``eco_phase_even``
     - half
     - +1,319.4
     - +43.5
   * - ``ln3_enable`` to ``u_sync_mode.stage1`` (max delay, ln3 to ln6)
     - full
     - +632.2
     - none (asynchronous)
   * - ``ln3_enable`` to ``u_sync_mode.stage1`` (ln3 fall to rise)
     - half
     - +796.8
     - +680.8

.. list-table:: Paths through the new cells, second version, flow's extraction
   :header-rows: 1

   * - path
     - mode
     - setup slack, SS (ps)
     - hold slack, FF (ps)
   * - to ``phase[0]`` through ``eco_phase_even``
     - full
     - +351.5
     - +54.0
   * - to ``phase[0]`` through ``eco_phase_even``
     - half
     - +1,140.9
     - +54.0
   * - ``ln3_enable`` to ``u_sync_mode.stage1`` (max delay, ln3 to ln6)
     - full
     - +632.2
     - none (asynchronous)
   * - ``ln3_enable`` to ``u_sync_mode.stage1`` (ln3 fall to rise)
     - half
     - +796.8
     - +680.8

.. figure:: final_eco.png

   ``21_rtl_eco`` (flow/picture.py), the layout of record: ingress red,
   alignment buffer blue, justification and slot map green, egress orange.

Sign-off and own checks on the third version
============================================

Make wrote the views of ``21_rtl_eco`` at ``3d9f740``, and the sign-off run
and the own checks were started with the commands of ``make signoff``. The
sign-off run took 15:44 to 16:18 UTC::

    SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``21_rtl_eco``
     - ``20_final``
   * - setup, full SS; half and shift SS (register paths)
     - +5.699 ps; +475.7 ps, +4.291 ns
     - the same
   * - hold, FF
     - +4.377 ps
     - the same
   * - clock pin slew at TT, port skew (full SS)
     - 59.073 ps, 22.4 ps
     - the same
   * - FULL insertion and skew at SS
     - 268.3 to 321.6 ps, 53.4 ps
     - the same
   * - HALF insertion and skew at SS
     - 266.5 to 320.7 ps, 54.2 ps
     - the same
   * - laid-out mux pulse, SS and FF
     - 400.22 ps, 404.67 ps (open)
     - the same
   * - idle against FULL standard-cell power at SS
     - 3.420 against 58.561 mW, 5.8%
     - 3.420 against 58.562 mW
   * - power, workload (estimate)
     - 125.40 mW, 75.69 mW of it macros
     - the same
   * - IR drop (estimate)
     - 1.568% (9.876 mV)
     - the same
   * - wire, vias
     - 859,193 um, 1,042,219
     - 859,168 um, 1,042,217
   * - cells at synthesis (sign-off's count)
     - 82,273 (the fixed RTL)
     - 82,445
   * - bench: latency, throughput, recovery, switch gap
     - 13, 1,000, 0 frames, 8,150 ps
     - the same
   * - coverage, mutants
     - 99.5% lines, 98.8% branches; 28 of 30 and 18 of 20
     - the same
   * - flops behind a clock gate, SLVT
     - 24,599 of 25,130; 9,085 of 95,651
     - 24,599 of 25,130; 9,086 of 95,650

Gate-level simulation passed its 24 runs on the synthesis of the fixed RTL
and on the routed netlist, with the new switch run sections among them. The
equivalence check proved the next state of all 25,151 registers of the routed
block equal to the fixed RTL's synthesis, with scan held off, and the RTL
check proved 25,148 of 25,178 against the RTL itself; the other 30 (the
``u_abuf_read.frame_record`` bits) rest on 64 random runs of 20,000 cycles,
as on ``20_final``. Crossings passed 33 of 33 with the synchronizer entry
from ``u_core_mux.ln3_enable``. Scan flush passed on 16 of 16 chains (1,565
to 1,567 stages), the four-state run left none of 10 outputs unknown, and the
six hand-off SDCs passed on their own. Every bad case of ``make bad-checks``
failed as it must. The own checks that fail are those of the open mux pulse
(``scripts/switch_sim.py``, and the pulse part of ``scripts/mux_live_sta.tcl``
at 394.3 ps SS and 401.1 ps FF with unconditional arcs; its hold part now
reads +40.5 and +19.9 ps).

The hand-off SDCs' mean arrivals moved by at most 0.1 ps in their last digit:
ln6 at SS 290.9 ps (291.0 before) and scan at FF 215.0 ps (214.9 before).
``.ci/run`` on a clean clone of ``3d9f740`` with an empty HOME passed in
26 minutes 15 seconds, beside the sign-off run. ``signoff run --release`` on
the same layout at ``8699fd6`` (16:26 to 17:05 UTC) printed::

    SIGNOFF PASS hob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record check comparing the 22 figures of ``runs/signoff.csv``.

What was not run or is weak
===========================

- The layout is not placed from the fixed RTL's own synthesis. The ECO
  carries the fixes, and sign-off's equivalence check with the fixed RTL's
  synthesis is the proof that it carries all of them in functional mode.
- The third version's database is the trial run's, copied into the build
  folder, and was not made again by make.
- Item 2's inputs in the defect report are pulses of 0.75 and 1.03 ns. With
  the bench's clock phases those gain three counts on the RTL before the
  fix, which the three-cycle rule absorbs, so the bench uses two 1.03 ns
  pulses that each span two ln6 edges.
- The free-run windows assume that the wrap stays within three core cycles of
  the missing pulse, which the design note does not state.
- Mismatches in a frame that the model leaves open after a switch only feed
  the recovery figure and never fail a run, and a ``mode_half`` pulse train
  leaves the later frames of a run unchecked, so the new sections come before
  it. The payload and overhead bytes of free-run frames are not compared word
  by word; only their word counts and the captures used afterwards are.
