=================================
Trial clock tree, four containers
=================================

The core clock enters at ``ln6_clk``, passes the AO222 output gate of the
core mux (``u_core_mux/u_out``), one of four ICGx4 root gates
(``u_gate_*/u_icg``), the tree and about 80 inferred ICGx1 gates before it
reaches 19,262 flops and latches and the 11 SRAM clock pins. "HOB slice: the design"
(section Clock tree) budgets 350 ps of insertion at SS and 80 ps of skew over
the core sinks. The first tree on the placed database missed both, with
527 to 840 ps of insertion and 313.5 ps of spread in the latency report.

Where the delay went
====================

We traced the clock path of each sink back to the port on ``10_cts.odb``,
using the same midpoint latencies as the latency report. The levels of the
latest and the earliest core sink (ps at SS):

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - latest flop (765.4)
     - earliest SRAM (526.6)
   * - port to the mux input, two BUFx12
     - 60
     - 93.0
     - 93.0
   * - AO222
     - 50
     - 63.8
     - 63.8
   * - core net to the root gate, two BUFx12 and a delay buffer
     - (tree)
     - 111.3
     - 111.3
   * - ICGx4 root gate (write branch)
     - 45
     - 31.0
     - 31.0
   * - tree to the ICGx1, including a delay buffer
     - (tree)
     - 197.3
     - 174.8 (to the SRAM leaf)
   * - ICGx1
     - (tree)
     - 60.0
     - none
   * - leaf tree below the ICGx1, five levels
     - (tree)
     - 209.0
     - 52.7 (leaf wire)

Four causes account for the picture:

* The five enable-chain flops of the core mux (``u_core_mux/ln6_*``) sit on
  ``ln6_clk`` ahead of the mux and were the latest sinks at 826 to 840 ps.
  The builder split ``ln6_clk`` into a branch to the mux and a branch to these
  flops, and balanced the second against the whole core tree with 27 delay
  buffers (``delaybuf_100_ln6`` to ``delaybuf_126_ln6``, 630 ps). That also
  puts their clock 700 ps after the mux input that their enables control.
  They are ln6 sinks but not core sinks, yet the latency report counts them.
* All eight buffer SRAMs were hung on one BUFx8 leaf
  (``clkbuf_leaf_4_clk_write``), 53 to 144 um from each pin. That leaf also
  drives the four ICGx1 gates of the large write branches. Its slew rose to
  406 ps against the 320 ps limit, so those four gates took 60 ps instead of
  25, and their 500 to 1,000 flops each became the latest group (720 to
  765 ps). The eight SRAMs spread from 527 to 693 ps by wire alone. The
  builder balanced the tree before this load existed, so it never saw it.
* Gated branches of different depth were balanced coarsely. Small ICGx1
  branches were padded with seven or eight delay buffers and the ungated
  registers on the core net with 14 to 17. The deepest branches are the
  ICGx1 gates with 500 to 1,030 registers spread over the die (average sink
  wire 114 um), whose trees are four to five levels deep.
* The builder put two BUFx12 levels on ``ln6_clk`` for what it saw as one
  macro sink, the mux input, so the port level took 93 ps against 60.

The wire RC setting (M5) was already in place, and the root placement at the
sink centres was sound.

Runs
====

Each run starts from the same ``9_placed.odb`` and changes only the tree
step. "Core" leaves out the five mux enable-chain flops, the latency report
line keeps them. Figures are SS unless marked FF.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core insertion (ps)
     - core skew (ps)
     - flops 1% to 99% (ps)
     - SRAMs (ps)
     - latency report skew (ps)
   * - trial
     - none
     - 526.6 to 767.6
     - 240.9
     - 563.3 to 754.3
     - 526.6 to 767.6
     - 313.5
   * - a
     - level balancing, one SRAM to a leaf
     - 476.5 to 762.6
     - 286.1
     - 563.3 to 673.3
     - 476.5 to 762.6
     - 363.6
   * - b
     - run a with SLVT clock buffers
     - 435.9 to 673.7
     - 237.8
     - 498.8 to 591.1
     - 435.9 to 673.7
     - 274.5
   * - c
     - enable chain off the tree
     - 472.5 to 713.4
     - 240.9
     - 509.1 to 700.1
     - 472.5 to 713.4
     - 700.4
   * - d
     - run c, busy ICGx1 gates moved and upsized to ICGx4
     - 469.7 to 711.9
     - 242.2
     - 503.4 to 694.5
     - 469.7 to 691.5
     - 698.8
   * - e
     - enable chain off, level balancing, SLVT
     - 428.3 to 634.1
     - 205.8
     - 454.3 to 620.0
     - 428.3 to 612.6
     - 621.1
   * - f
     - run e with the SRAM pins left on the tree
     - 459.3 to 593.2
     - 133.9
     - 464.6 to 559.6
     - 494.2 to 540.3
     - 579.5
   * - g
     - run f with the ICGx1 change of run d
     - 457.5 to 619.3
     - 161.9
     - 462.8 to 576.3
     - 480.5 to 550.0
     - 605.6

At FF, run f has 283.9 to 378.2 ps of core insertion and 94.3 ps of skew,
against 304.2 to 478.1 ps and 173.9 ps for the trial tree.

Run f is the proposed tree step, and a rerun of the final script reproduced
it exactly. Its changes are:

* The enable-chain pins on ``ln6_clk`` and ``ln3_clk`` (three flops and the
  clock inverter on each) come off the port nets while the tree is built and
  go back on them afterwards. They then see 13 to 38 ps, and the builder no
  longer buffers ``ln6_clk``, so the port level drops from 93 to 33 ps.
* The SRAM clock pins stay connected. With level balancing this builder pads
  the write branch's macro tree, SRAMs and ICGx1 gates together, to the
  registers behind the same root gate, so the macro tree no longer runs early
  (494 to 540 ps, against 527 to 768 when hung afterwards).
* ``-balance_levels`` is set. Together with the SRAMs taken off the shared
  leaf, it cut the flop spread from 191 to 110 ps (run a).
* SLVT clock buffers take 40 to 80 ps off every path (run a against b).

Upsizing the busy ICGx1 gates helped a little on its own (run d) and hurt
combined with the rest (run g), so it was dropped. Hanging one SRAM per leaf
(run a) sent SRAMs to leaves up to 173 um away and made them worse.

Tool lines
==========

Trial tree::

    LATENCY ln6 slow sinks 19278 insertion_max 840.2 insertion_min 526.6 skew 313.5
    LATENCY ln6 slow srams 11 from 526.6 to 767.6
    SUMMARY full slow setup_wns -622.1 setup_tns -1022924.7 hold_wns -186.2 hold_tns -440669.5
    clkbuf_leaf_4_clk_write/Y             320.00  406.39  -86.39 (VIOLATED)

Run f::

    LATENCY ln6 slow sinks 19278 insertion_max 593.2 insertion_min 13.7 skew 579.5
    LATENCY ln6 slow srams 11 from 494.2 to 540.3
    CORE slow sinks 19273 insertion_max 593.2 insertion_min 459.3 skew 133.9 p1 464.6 p99 559.6
    SUMMARY full slow setup_wns -491.7 setup_tns -539589.2 hold_wns -93.4 hold_tns -89184.6

In the half mode the same tree gives ln3 sinks from 13.0 (the ln3 enable
chain) to 594.2 ps, with SRAMs from 491.0 to 537.2 ps. Half-mode slack before
repair moves from -117.6 to -0.2 ps for setup and from -186.2 to -94.0 ps for
hold at SS::

    SUMMARY half slow setup_wns -0.2 setup_tns -0.2 hold_wns -94.0 hold_tns -89510.7

Run f has no clock pin among the slew violators (the trial tree had five),
115 delay buffers against 126, and 3,328 tree buffers against 3,393. The worst
setup path is still the scan enable input, which the tree does not touch.

What is left
============

Run f still misses both limits: 459 to 593 ps against 350, and 134 ps of
skew against 80. Below the root gate the earliest flop needs 255 ps against
the 195 budgeted for the tree, through an ICGx1 with about 1,030 registers
and five buffer levels. The latest sinks are the DLLx1 scan lockup latches
(578 to 593 ps), whose latency appears to be taken on the falling edge, and
registers on shallow branches padded with 15 delay buffers. The AO222
now takes 74 ps against 50. The next steps we see
are splitting each busy ICGx1 gate by location, so that each copy drives a
shallower tree, and a stronger core mux output gate.

Not checked
===========

* The scan-shift mode was not rerun on the new tree. The tree is built with
  the full-mode constraints only.
* The effect of ``-balance_levels`` alone. It was never run without the
  SRAM change of the same run.
* Hold repair, timing repair and routing after the tree.
* The latency report still counts the mux enable-chain flops as ln6 sinks.
  Its ln6 figure is therefore the chain's 13.7 ps against the core's 593.2 ps
  until the report leaves them out.
