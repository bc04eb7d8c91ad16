=====================================
SYS_MF load at every pulse (ECO)
=====================================

A SYS_MF write loads the system MFAS and OMFI at the next ``sys_fp``. A pulse
one to three core cycles after a free-running wrap restarts the phase without
a frame start, and ``sys_phase`` loaded the counters only inside ``restart``
and cleared ``load_pending`` only at a pulse that was not late. Such a pulse
therefore left the load pending: the counters had already stepped at the
wrap, the load waited a whole frame for the next pulse, and every later frame
stayed one behind the loaded sequence until the next load. Payload, JC and BIP
stayed consistent with the numbers sent. Since the core-mode fix the core
runs two more HALF cycles after a HALF-to-FULL handover, so the first FULL
pulse often lands just after the wrap.

RTL ``7675d45`` loads the counters at every pulse with a load pending and
clears ``load_pending`` at every pulse. The frame parity has a register block
of its own that still toggles on ``restart``, so the parity and the count of
frame starts are unchanged. The model keeps the frame that such a pulse
restarts checked, and three runs of the bench gained sections:

- ``test=half`` and ``test=mfoffset`` end with four SYS_MF loads each, three
  of them at a pulse grid moved later by one, two and three core cycles (HALF
  with ln6 stopped, and FULL with six containers), the fourth at a pulse on
  the wrap.
- ``test=switch`` writes SYS_MF early in a HALF frame eight times and switches
  to FULL before the pulse that loads it. A switch alone brings the phase out
  of the handover level with the pulses or one cycle behind them with this
  bench's clock phases, so the first FULL pulse comes 0, 1 or 2 units after
  the grid of the HALF pulses before it, and at four of the eight switches it
  reaches the phase just after the wrap. The two FULL frames after each
  switch are checked, and an ERR read shows that none of these first pulses
  sets ``fp_error``.

On the RTL before the fix each run fails on the first loaded frame::

    frame 64 container 0 MFAS is 0a, expected e2     (test=half, 72 mismatches)
    frame 258 container 0 MFAS is c2, expected e2    (test=mfoffset, 171 mismatches)
    frame 134 container 0 MFAS is 45, expected 46    (test=switch, 119 mismatches)

and on the fixed RTL all twelve runs pass with unchanged figures (shortest
core pulse 407 ps, switch gap 8,150 ps, recovery 0 frames, latency 13,
throughput 1,000 per mille). The loads on the wrap and the four switches that
do not slip pass on both.

The ECO
=======

The fix changes the enable of 15 counter flops and the clear of one, so a
last scripted stage, ``22_load_eco`` (``flow/eco_load.tcl``), makes it on the
routed ``21_rtl_eco``, as the mode fixes were made (``runs/mode_fix_eco.rst``).
In the routed netlist the counters' D cones read ``restart`` only as an
enable: through the net ~restart (an AND2 of ~wrap and ~clear), through its
inverter, and in one OMFI bit through an AO21 of ~clear and ~wrap. Old
function ``restart ? (load ? value : step) : hold`` with ``restart`` replaced
by ``restart | load`` is the new function, where ``load`` is
``load_pending & fp_q``. The stage therefore:

.. list-table::
   :header-rows: 1

   * - RTL
     - routed netlist before
     - ECO
   * - counters load at ``load_pending & fp_q``, step at ``restart``
     - 14 pins on ~restart, 15 on restart, one AO21 A1 on ~clear
     - AND2 ``eco_count_hold`` (~restart, ~load) drives the 14 pins and the
       AO21 A1, INVx2 ``eco_count_enable`` of it the 15
   * - ``load_pending`` clears at every pulse
     - its NAND2 B on a buffer of ~clear = ~(fp_q & ~late_fp)
     - the NAND2 takes the QN of ``fp_q``; the buffer goes

Before it changes anything the script finds each net from
``load_pending``'s cone and checks the cell types, walks the 15 D cones,
checks that they read no register but the counters, ``load_value`` and the
core reset, and no ~clear or ~wrap but at that AO21, and checks that the gates
behind every pin it moves drive only cone gates and the counters' D pins.
Every other cell is locked while the two new ones are legalized, and only the
seven nets they touch are routed again::

    load eco: 117 gates in the counter cones, 14 pins on _058270_ (~restart), 15 on _058271_ (restart), 1 on net6507 (~clear)
    load eco: eco_count_hold AND2 of _058270_ and _058280_ drives 15 pins, eco_count_enable drives 15
    load eco: _129441_ B from net6507 (place6507 of _058269_) to _025083_ (fp_q QN); place6507 removed
    load eco: 2 cells added, 1 removed, 7 nets routed again (_058270_, _058271_, _058269_, _025083_, _058280_, eco_count_hold_n, eco_count_step), every other wire kept
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

A trial of the script took 20 minutes beside other runs; make's run of the
committed stage took 12 minutes at the pinned 12 threads and gave a database
equal to the trial's byte for byte (``cmp``). ``flow/base_rtl.patch`` is now
``git diff 7675d45 c6bf935 -- rtl``, and its synthesis equals the placed
netlist byte for byte. Make ran the stage, the DEF, GDS, views and routed
reports with ``-o build/flow/main/base/hob_slice.v``; without it, the new
date of that synthesis started the flow again from ``1_netlist``, which was
stopped after ``3_pins`` (equal byte for byte to the earlier stage databases,
whose dates were then set back).

.. list-table:: Paths through the changed cells, flow's extraction
   :header-rows: 1

   * - endpoints
     - mode
     - setup slack, SS (ps)
     - hold slack, FF (ps)
   * - counters through ``eco_count_hold`` and ``eco_count_enable``
     - full
     - +70.3 (+138.7 before)
     - +87.4
   * - every counter and the frame parity
     - full
     - +70.3
     - +43.1 (+43.3 before)
   * - ``load_pending``
     - full
     - +499.3
     - +42.6 (+43.9 before)
   * - counters through the new cells
     - half
     - +859.7
     - +87.4

.. figure:: load_eco.png

   ``22_load_eco`` (flow/picture.py), the layout of record: ingress red,
   alignment buffer blue, justification and slot map green, egress orange.
   The two new cells stand at (191.0, 173.9) and (191.9, 173.9) um, beside
   the counters that they drive.

Sign-off and own checks
=======================

Make wrote the views of ``22_load_eco`` at ``b9e1943``, and the sign-off run
and the own checks were started with the commands of ``make signoff``. The
sign-off run took 18:56 to 19:35 UTC::

    SIGNOFF PASS hob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``22_load_eco``
     - ``21_rtl_eco``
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
     - the same
   * - power, workload (estimate)
     - 125.40 mW, 75.69 mW of it macros
     - the same
   * - IR drop (estimate)
     - 1.568% (9.876 mV)
     - the same
   * - wire, vias
     - 859,172 um, 1,042,246
     - 859,193 um, 1,042,219
   * - cells at synthesis (sign-off's count)
     - 82,030 (the present RTL)
     - 82,273
   * - bench: latency, throughput, recovery, switch gap; simulation time
     - 13, 1,000, 0 frames, 8,150 ps; 19.2 s
     - the same; 16.7 s
   * - coverage, mutants
     - 99.5% lines, 98.8% branches; 28 of 30 and 18 of 20
     - the same
   * - flops behind a clock gate, SLVT
     - 24,599 of 25,130; 9,085 of 95,652
     - 24,599 of 25,130; 9,085 of 95,651

The equivalence check proved the next state of all 25,151 registers of the
routed block equal to the present RTL's synthesis, with scan held off (a run
of that check alone on the trial database had proved the same before make's
run). The RTL check proved 25,148 of 25,178 against the RTL itself; the other
30 (the ``u_abuf_read.frame_record`` bits) rest on 64 random runs of 20,000
cycles, as before. Gate-level simulation passed its 24 runs on the synthesis
and on the routed netlist, the new bench sections among them. The mutant
survivors are the four that ``runs/mutants_c6.rst`` explains. Scan flush
passed on 16 of 16 chains, the four-state run left none of 10 outputs
unknown, the six hand-off SDCs passed on their own with unchanged mean
arrivals, and every bad case of ``make bad-checks`` failed as it must. The
own checks that fail are those of the open mux pulse
(``scripts/switch_sim.py``, and the pulse part of ``scripts/mux_live_sta.tcl``).
``.ci/run`` on a clean clone of ``4f4af8a`` with an empty HOME passed in
1,700 s, beside the release run. ``signoff run --release`` on the same
layout at ``4f4af8a`` (19:37 to 20:16 UTC) printed::

    SIGNOFF PASS hob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record check comparing the 22 figures of ``runs/signoff.csv``.

What was not run or is weak
===========================

- The layout is still placed from the RTL before the mode fixes and the load
  fix. Two ECO stages carry them, and sign-off's equivalence check with the
  present RTL's synthesis is the proof that they carry all of them in
  functional mode.
- The ECO script relies on the counters' cones reading ``restart`` only as an
  enable, which holds for any netlist of ``restart ? (load ? value : step) :
  hold``; the script checks the structure it relies on, and the equivalence
  check proves the result.
- With this bench's clock phases a HALF-to-FULL switch alone brings the
  phase out level with the pulses or one cycle behind them, never ahead, so
  the switch run moves the first FULL pulse by up to two units to reach the
  slip. The defect report's run saw the phase one ahead.
- The model exempts the first pulse after any mode event since the previous
  pulse from ``fp_error``. A mode change inside the handover just before a
  pulse is not modelled exactly, and no run makes one.
- The earlier bench weaknesses stand: mismatches in frames that the model
  leaves open after a switch feed only the recovery figure, a ``mode_half``
  pulse train leaves later frames unchecked, and free-run frames are checked
  by word counts and captures only.
