=====================================
Functional defects found at the pins
=====================================

Ten functional defects were found by driving the slice at its pins with legal
input: the core mux and its recovery clear, the DELAY change, the egress grid
and the justification write-back, the buffer records after an irregular pulse,
the state writes of a cut frame, the captures across a mode switch, the map bank
after a SYS_MF load, the multiframe locks and STATUS aligned. Each got a bench
test first, written from the design note and the interface note, and then an
RTL fix. A twelfth bench run, ``test=pulses``, was added in HALF.

Tests on the old RTL
====================

The final bench and case files were run on the RTL of ``8668642`` (the RTL of
release 1.0 and of the clean run). Ten of the twelve runs fail, and each new
test fails on its own defect:

.. list-table::
   :header-rows: 1

   * - defect
     - run
     - first failing line on the old RTL
   * - mode change in a core reset cuts a pulse or delays the handover
     - ``test=resets``
     - ``core_clk high phase of 0.157 ns at 91005000``, ``mode change at
       90470000: core_clk stops for 24.420 ns``
   * - short ``mode_half`` pulse enables both line clocks
     - ``test=resets``
     - ``core_clk low phase of 0.355 ns at 125121159``
   * - DELAY one frame late
     - ``test=delay``, ``test=msi``
     - ``frame 15 word 0: out_tag 4 in the slot of container 0``
   * - DELAY increase replays words, steps lost
     - ``test=delay``
     - ``container 0 sends a word between frames 14 and 15 at a DELAY
       increase``, ``container 1: the receiver took 12 justification steps
       where 14 are due``
   * - stale record after an irregular pulse
     - ``test=fplate``, ``test=pulses``
     - ``frame 10 word 0 container 0: expected ODU-AIS, got valid=1``
   * - state write of a cut frame on another slot
     - ``test=mfoffset``, ``test=pulses``
     - ``frame 74 container 3 JC1 is 75, expected ad``
   * - captures lost at a mode switch
     - ``test=switch``
     - ``frame 22 container 1 JC1 is 00, expected 73``
   * - new map used before the swap after a SYS_MF load
     - ``test=map``
     - ``frame 29 container 0 JC1 is 2f, expected a8``
   * - MFAS and OMFI lock one frame early
     - ``test=search``, ``test=pulses``
     - ``read 040 = 00000003, expected 00000000 under mask 00000006``
   * - STATUS aligned reads 0 after a pulse
     - ``test=mfoffset``, ``test=pulses``
     - ``read 04c = 00000007, expected 0000000f`` (18 of 243 reads)

The mismatch counts of the old RTL were 37,623 (delay), 4,387 (msi), 4,074
(fplate), 1,945 (switch), 1,686 (pulses), 282 (mfoffset), 241 (search), 95
(resets) and 27 (map); workload, half and errors pass on both.

Fixes
=====

- Core mux: each enable chain has two stages, a chain starts only while every
  flop of the other chain is low, and the enable needs both stages. Each chain
  has its own recovery count on the register side, which ``mode_half`` resets
  asynchronously together with the clear of the chain it selects.
- ``abuf_read`` follows ``cfg_delay`` every cycle, so DELAY takes effect with
  PROV and PT. The grid is armed by its sync and no longer runs on into the next
  frame, and a small increase starts a second grid so that the old frame ends
  whole.
- ``just_unit`` writes the step back once JC3 has left, clears its write flags
  at word 0, writes nothing for a cut or ODU-AIS frame and limits the MSI write
  to MFAS 2 to 81. The JC and MSI captures take the ingress bytes from the
  frame's record, which a mode switch does not disturb.
- ``abuf_write`` clears the records of a frame that an irregular pulse ended
  before phase 716, keeps the ingress JC and PSI bytes in each record, and shows
  STATUS aligned from the old record until the window write has landed.
- ``slot_map`` points the next map at the new bank only for the prefetch of
  OMFI 0.
- ``ing_frame`` takes the expected MFAS and OMFI afresh from the first frame in
  frame.

Synthesis gives 82,285 cells (82,506 before) and 25,188 um2 (25,028 before).

A DELAY decrease
================

The model first expected every word of the earlier frame up to the first slot
of the later frame. The fixed grid leaves the last two rounds before that slot
idle at every decrease tried (12 slots in FULL, 6 in HALF, for decreases of
1 to 95 cycles). At full load every buffer read slot carries a pair, and the
seam needs reads that give one useful word, so some slots before it are lost
whatever the read order. The design note now states the two-round rule, and the
bench checks those slots idle and every other word of both frames. We did not
prove that two rounds is the least that can be lost.

Bench fault found on the way
============================

The handover check forked one process per ``mode_half`` change but kept the
change time in a static variable, so the check of a short pulse's start judged
the pulse's end 7 ns later and reported a 7.04 ns handover as over 13.03 ns.
The variables are automatic now.

Result
======

On the joined RTL all twelve runs pass (12.6 s of simulation before, about
20 s now). Latency stays 13 cycles, throughput 1,000 per mille and the RTL
core pulse 407 ps. The handover gap in ``test=switch`` grows from 3.9 to 8.2
ns with the extra stage, within the 13 ns limit.

The exclusion of the two enables is proved by ``scripts/mux_exclusion.py``
(SymbiYosys, ABC's PDR), with both clocks, ``mode_half``, ``core_rst_n`` and
the clears free and every chain flop starting at zero. It passes on the new
mux and fails on the mux of ``8668642`` and on a copy whose chains wait only for
the other chain's enable. It proves the logic only: metastability and pulse
widths are left to the bench and ``scripts/switch_sim.py``. The crossings of
the two chains are declared as scheme ``other``, which sign-off lists without
proving, because the first stage now feeds the enable and the other chain.
