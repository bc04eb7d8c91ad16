=============
Design review
=============

Each row below is a case in which the plan failed, found by working concrete
cases through it before design work (R1 to R13), in a second reading of the
plan against the requirements (S1 to S4), and in a reading of the plan after
it was fixed at six containers (T1 to T5). A row gives the case, its severity,
the fix now in the design (or the reason for none), and the bench run or script
that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame is 239 words, so pairs taken from a continuous word count and
       sent back to back make a container's egress frame alternate 1,429 and
       1,439 cycles against the 1,434 of ``sys_fp``.
     - high
     - Fixed egress slot per container and word (round robin on the system
       phase), shared first-word delay and per-container second-word hold in
       ``abuf_read``.
     - ``test=workload``: every ``out_sof`` checked against ``sys_fp`` in
       every frame
   * - R2
     - In HALF the frame has 717 cycles. With the slot parity taken from the
       frame phase, phases 716 and 0 are both write slots and the writer
       overruns the reader after about 20 frames.
     - high
     - Free-running slot parity, read schedule from the system phase and
       frame parity, pair phase chosen per container so the grid runs through
       the frame edge.
     - ``test=half``: 40 frames, ``out_sof`` phase and data
   * - R3
     - A container whose multiframe runs ahead of the system's, with an
       identity map, has every slot's JC in the wrong frame after OMFI
       renumbering, and the PSI is misplaced the same way.
     - high
     - A slot is moved when its JC lands in another frame for either reason;
       ``just_unit`` rewrites every moved slot and ``egr_oh`` regenerates the
       PSI at the system MFAS.
     - ``test=mfoffset``
   * - R4
     - A latency measured against a bare D hides about 6 cycles of pair wait
       and 5 of write-slot wait.
     - medium
     - ``D_MIN`` derived from the stated interleave, latency defined per word
       against D plus the container's offset, smallest latency stated.
     - ``test=delay``: ``latency_cycles`` at ``D_MIN`` and ``D_MAX``, round
       robin and permuted rounds
   * - R5
     - Flipping map banks leaves the old map in the new shadow, so a second
       move loses the first; a 32-bit write into a 64-bit word straddles a
       swap.
     - medium
     - Whole 64-bit staged map writes, copy of the active map into the shadow
       after each swap behind ``busy``.
     - ``test=map``: two swaps in a row, a map write in the cycle a swap is
       decided
   * - R6
     - Resetting the mux chains from ``core_rst_n`` can cut a pulse and stops
       the core clock for the whole reset, so the synchronous reset never acts
       and egress offers its last word throughout.
     - high
     - Reset reaches each chain through a synchronizer in its line clock on
       the low phase; the selected clock restarts while reset is low;
       ``out_valid`` gated by the asynchronously asserted reset.
     - ``test=resets``: core reset in each phase of ln6 and ln3
   * - R7
     - D = 100 with a container one row early uses 79 of 84 words in FULL but
       95 in HALF.
     - medium
     - D counts FULL cycles in both modes; ``D_MAX`` stated.
     - ``test=switch`` at ``D_MAX`` with one container one row early
   * - R8
     - Case analysis holds both mux enables constant, so no mode times the
       enable-to-gate paths, and at FF a late enable can cut the last pulse.
     - medium
     - Own STA script times the mux with its select live at SS and FF; the
       switch is simulated on the routed mux with its delays.
     - ``test=switch`` (shortest core pulse on RTL);
       ``scripts/mux_live_sta.tcl`` at SS and FF and ``scripts/switch_sim.py``
       on the laid-out mux, both run by ``make signoff`` (runs/routed_c4.rst)
   * - R9
     - Choosing the container count by cell count gives up capacity, and below
       six it breaks the frame rate. At four containers the system frame was
       239 x 4 = 956 ln6 cycles, but an ODU4 frame is 1,434 cycles (1.1677 us)
       at every count. A framer carrying four ODU4 at line rate sends 956 words
       in every 1,434 cycles and the pulse source pulses every 1,434 cycles, so
       the slice read each container 1.5 times faster than it was written. The
       bench passed because it drove the same wrong period.
     - high
     - Adopted. The slice is built at six containers, the RTL stops at
       elaboration on any other count, and the model refuses other counts. The
       planned size is corrected to 82,000 cells from the first synthesis at
       six. The plan states what a four- or five-container derivative must
       keep.
     - ``test=workload`` at six: 1,000 words per 1,000 cycles over whole
       frames with every container provisioned; model test of the 1,434-cycle
       period; ``runs/six_containers.rst``
   * - R10
     - After HALF to FULL, returning containers need FAS, multiframe lock, a
       buffer fill and two frames of BIP history, more than two frames.
     - medium
     - Stated switch procedure; lock and BIP history kept through the gap for
       carried containers, which realign within two frames; a separate
       acquisition bound for returning containers.
     - ``test=switch``
   * - R11
     - Port, two-level mux, separate test mux, ICGx1 root gate and tree sum to
       380 to 445 ps against 350 ps at SS.
     - high
     - Test mux merged into the AO222 output gate, ICGx4 root gates, BUFx8
       clock drivers, budget 60 + 50 + 45 + 195 ps, trial tree on the first
       placement.
     - ``scripts/clock_latency.tcl`` in ``make signoff``; runs/tree_c4.rst
       gives 461 to 542 ps and 80.2 ps of skew at SS after placement, and
       runs/routed_c4.rst the routed figures. Insertion is missed and open.
   * - R12
     - The JC decision from the SRAM output (clock-to-output, 14-bit compare,
       Cm plus or minus one, CRC-8) needs about 720 ps against 477.
     - high
     - State prefetched a frame ahead, three encodings registered, only the
       compare and a 3:1 select in the word-0 cycle.
     - placed setup on the JC path in runs/placed_c4.rst (+20.3 ps at SS)
   * - R13
     - FAS byte compares, the 6-byte match, the 64-to-6 encode and the
       tracker update are about 15 levels in one stage.
     - medium
     - In-word compares ahead of the input register inside the 40% input
       budget; the registered match vector travels with the word.
     - placed setup on the input and tracker paths in runs/placed_c4.rst
       (+83.7 and +45.4 ps at SS)
   * - S1
     - An 8-bit map entry names the source slot, but an MSI byte is an
       occupied bit and a tributary port. Built from the map, eight slots of
       one client on port 3 would report eight different ports.
     - high
     - Map entries keep source slots; each slot's ingress MSI byte is kept in
       its justification state, and egress sends the byte of the mapped
       source.
     - ``test=msi``
   * - S2
     - A HALF card powers up with ln6 stopped and the ln6 enable flop at one.
       Its reset synchronizer gets no edges, so the ln3 chain never starts.
     - high
     - After ``core_rst_n`` has been low for 16 ``cfg_clk`` cycles the
       unselected source's enable is cleared asynchronously.
     - ``test=half`` starts with ln6 stopped and ``test=msi`` with ln3
       stopped; ``test=switch`` checks the hand-over time
   * - S3
     - The prefetch for frame 0 after a swap reads the old map, so the move
       shows a multiframe late in the one affected slot.
     - medium
     - A pending swap is decided in OMFI 79 before the prefetch, which reads
       the map that becomes active in frame 0.
     - ``test=map``: a move whose JC sits in frame 0
   * - S4
     - The datapath ports are on the core clock but no port carries it; the
       framer's own mux resolves the switch at another edge, so a word is lost
       or taken twice.
     - high
     - Output ``core_clk`` after the mux and before the root gates; the
       framer, adapter and pulse source use it.
     - ``test=switch``: the bench drives the ingress from ``core_clk``
   * - T1
     - At six containers every write slot carries a pair (6 x 239 pairs in
       1,434 slots every two frames). A pulse ten cycles late starts a short
       frame, each container's frame moves on by two system frames and its
       pairs break. Each lone word took a write slot, so the four-entry pair
       queue overfilled, and containers 1 and 3 came out wrong in every later
       frame.
     - high
     - A pair broken while the container writes without a gap drops its lone
       word. Only the frame that loses the word goes unchecked.
     - ``test=fplate``: 5,736 mismatches on the earlier RTL, none now
   * - T2
     - The plan said the egress phase stays the same across a mode switch. In
       HALF the 13 pipeline cycles run on ln3, so at D = 60 word 0 leaves
       73 ln6 cycles (59.4 ns) after the pulse in FULL and 70.0 ns in HALF.
     - low
     - Plan corrected: HALF egress is 13 FULL cycles (10.6 ns) later.
     - ``test=switch`` checks egress against the model in both modes
   * - T3
     - The plan's derivative with fewer containers changed only the count
       check. Built with ``CONTAINERS`` at 4, the phase wraps at 956 cycles
       and pulses every 1,434 cycles give two frame starts per pulse.
     - medium
     - Plan corrected: a derivative is the six-container RTL with the PROV
       bits of the missing containers held at 0.
     - Elaboration stops on any count but 6; model test of the refused counts
   * - T4
     - The read schedule text used C for the round and said HALF frames
       alternate between rows of the table. At M = 3 every first word is on
       an even grid position, so no row changes.
     - low
     - Plan restated in terms of the round length M.
     - ``test=half``
   * - T5
     - The plan addressed the justification state at 80c + slot, which is
       399 for container 4, slot 79, past a 256-entry macro.
     - low
     - Plan corrected to 80 (c mod 3) + slot, as the RTL does.
     - ``test=map`` and ``test=mfoffset`` on containers 3 to 5

The reading at six containers also worked these cases through, and they hold:

* Frame phase: FULL egress slots run from D + 13 to D + 13 + 1,433 after the
  pulse and the next frame starts at 1,434. The 11-bit phase holds 1,433, and
  in HALF it wraps from 1,432 to 0.
* Pair grid: the region is 84 words, which is even, and 239 is odd, so the
  parity rule survives the wrap of the region. A pair is one entry, so no pair
  straddles the region end. Entries 252 to 255 are unused.
* ``D_MIN`` and ``D_MAX``: 11 + 8 + 3 = 22 is below 24, and
  6 x (84 - 60) - 14 = 130. A timing model of the buffer with offsets from 0
  to 360 cycles kept at least 11 cycles between write and read at ``D_MIN``
  and 15 cycles before an overwrite at ``D_MAX`` (7 and 9 in HALF).
* HALF at three containers: first words fall on grid positions 0, 4 and 2,
  so three pairs are read in every six cycles, one word per cycle.
* Mode switch: the shortest high pulse is one ln6 high phase, 407.15 ps, and
  the hand-over takes 8 ln3 cycles (13.0 ns).
