=====================
HOB slice: the design
=====================

The HOB slice (``hob_slice``) switches six ODU4 containers between a line
framer and the fabric adapter of an OTN switch chip. It takes the containers on
a 512-bit word stream, finds each container's frame, aligns every frame to the
system frame pulse in an SRAM buffer, rewrites the justification control of
moved tributary slots, renumbers the multiframe indicators, regenerates the PSI,
recomputes the path BIP-8 and sends the containers on a second 512-bit stream.
Payload bytes pass unchanged. The slice carries 600 Gb/s.

The slice is one flat block in ASAP7 at 1.228 GHz. Ports and registers are
specified in the interface note, and chip integration in the integration note.

Sizes and rates
===============

An ODU4 frame lasts 1.1677 us, which is 1,434 cycles of the 1.228 GHz ln6
clock. Six containers of 239 words fill exactly that period, so the slice is
built for six and the system frame is one ODU4 frame. ``CONTAINERS`` (C below)
is kept as a name in the RTL, and elaboration stops on any value but 6.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - word
     - 512 bits
     - 64 bytes
   * - ODU4 frame
     - 4 rows of 3,824 bytes
     - 239 words
   * - frame period P (FULL)
     - C x 239 cycles of ln6
     - 1,434 cycles, 1.1677 us
   * - frame period (HALF)
     - P / 2 cycles of ln3
     - 717 cycles, 1.1677 us
   * - containers in HALF
     - C / 2 (containers 0 to C/2 - 1)
     - 3
   * - tributary slots
     - 80 per container
     - 480
   * - multiframe
     - 80 frames (OMFI), 256 frames (MFAS)
     -
   * - buffer region
     - R = floor(256 / C) pairs, 2R words
     - 42 pairs, 84 words
   * - largest offset
     - 60 words of the container (one row, rounded up)
     - 360 cycles
   * - ``D_MIN``
     - 4C
     - 24 cycles
   * - ``D_MAX``
     - C x (2R - 60) - 14
     - 130 cycles

Every cycle of a full ingress stream carries a word, so the throughput is one
word per cycle in both modes.

Planned size
------------

The statement of work estimates about 50,000 cells. The first synthesis at six
containers gives 82,506 cells (``runs/six_containers.rst``), so the planned size
is corrected to 82,000. The difference is mostly flops: the 512-bit datapath is
registered at the input, after each rotator stage, at the buffer inputs and
outputs and at the output, and every container has its own residual, first-word
and second-word holds of 512 bits. Of the 82,506 cells, 24,660 are flops, and a
large share of the rest are the multiplexers and buffers that feed them.

Derivatives with fewer containers
---------------------------------

A four- or five-container slice must keep the system frame at 1,434 FULL cycles,
because the framer and the pulse source run at the ODU4 frame rate. The
derivative keeps the six-slot round, with the slots of the missing containers
idle at ingress and egress, the buffer regions and ``D_MIN`` and ``D_MAX`` of
the six-container build. It is the six-container RTL with the PROV bits of the
missing containers held at 0 in ``cfg_regs`` and its own count in the ID
register, so ``CONTAINERS`` stays 6. A build whose round is shorter than six cycles would read
each container faster than the framer writes it.

Frame format
============

The slice reads and writes only the overhead bytes below. Byte ``b`` of a frame
is row ``r`` and column ``j`` with b = 3824 (r - 1) + (j - 1), and it lies in
word b / 64 at byte b mod 64 of that word. Byte 0 of a word is bits [511:504]
of the data bus, so the bytes go out most significant first.

.. list-table::
   :header-rows: 1

   * - field
     - row, column
     - word, byte
     - use
   * - FAS
     - 1, 1 to 6
     - 0, 0 to 5
     - F6 F6 F6 28 28 28, frame search
   * - MFAS
     - 1, 7
     - 0, 6
     - 256-frame count, renumbered at egress
   * - PM BIP-8
     - 3, 11
     - 119, 42
     - recomputed at egress
   * - JC1
     - 1, 16
     - 0, 15
     - Cm bits 13 to 6
   * - JC2
     - 2, 16
     - 59, 63
     - Cm bits 5 to 0, II, DI
   * - JC3
     - 3, 16
     - 119, 47
     - CRC-8 over JC1 and JC2
   * - PSI
     - 4, 15
     - 179, 30
     - PSI byte MFAS (PT at 0, MSI of slot k at k + 2)
   * - OMFI
     - 4, 16
     - 179, 31
     - 80-frame count, renumbered at egress

The OPU area is columns 15 to 3,824 of every row. The JC bytes of a frame
belong to the tributary slot whose number (0 to 79) is the frame's own OMFI, as
G.709 lays out the OPU4 multiframe. The JC CRC-8 has the generator
x^8 + x^3 + x^2 + 1, starts at zero and takes JC1 then JC2, most significant bit
first.

Ingress
=======

Interleave
----------

The framer sends the words of the provisioned containers in rounds of C cycles
(FULL) or C/2 cycles (HALF). In each round every provisioned container has
exactly one word, in any order within the round. A container that is not
provisioned leaves its cycle idle (``in_valid`` low) or sends a word that is
dropped. The fixed round robin (0, 1, ..., C-1) is one such order. The pair
queue and ``D_MIN`` are sized for this rule.

Frame search and tracking
-------------------------

Each container's words form a byte stream. ``ing_frame`` compares every byte
position of the word with the six FAS bytes ahead of its input register, so the
registered word carries a 64-bit match vector. The five positions that straddle
two words of the container are matched in the next stage against the container's
held tail bytes.

* Out of frame, the first match starts a candidate at that byte offset. A match
  at the same offset one frame (239 words) later gives in-frame (IF). A miss
  drops the candidate and the search starts again at the next word.
* In frame, the FAS is checked only at the frame's offset. Five frames in a row
  with a FAS miss give out-of-frame (OOF), and the search restarts.
* A FAS at another offset is ignored while the container is in frame. The
  container re-acquires at the new offset after the five misses, and the ALARM
  bit ``realign`` is set when it does.
* MFAS and OMFI each lock when two frames in a row carry the expected successor
  (MFAS + 1 mod 256, OMFI + 1 mod 80) of the previous frame's value. While
  locked, the successor is counted on from the tracker's prediction, and each
  loses lock after five frames in a row that do not carry it. Only frames in
  frame count. OOF clears both locks and sets ALARM bit 1 (multiframe lock lost)
  if a lock was held. The tracker then predicts the MFAS and OMFI of every frame
  at its start, before the OMFI byte (word 179) arrives. Both bytes are read
  from the aligned stream after the rotator.
* The first frame assigned to the system comes four frames after the first FAS
  is found. Deprovisioning a container resets its tracker, and an alarm raised
  in the frame in which the deprovisioning takes effect may be lost.
* ALARM ``realign`` is set when a container re-acquires at another byte offset
  or word phase than its last in-frame alignment.

``in_sof`` marks the framer's own frame start. The slice does not need it. In
frame, an ``in_sof`` on any word but the one that holds the first FAS byte, or a
missing ``in_sof`` on that word, sets the sticky ``sof_error``.

Byte alignment
--------------

``ing_rotate`` keeps a residual of up to 63 bytes per container and rotates the
word in two 8-way stages, so that aligned word w of a frame holds frame bytes
64w to 64w + 63. An aligned word is complete when the ingress word that holds
its last byte arrives. That cycle is the word's ingress cycle in the latency
rule below.

Ingress errors
--------------

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - ``in_tag`` of a container that is not provisioned, at or above the
       built count, or (HALF) at or above C/2
     - word dropped, sticky ``tag_error`` (not detected while every root gate
       is shut, that is with nothing provisioned)
   * - ``in_valid`` during core reset
     - word dropped
   * - loss of frame (OOF)
     - container not aligned, egress sends ODU-AIS in its slots
   * - FAS at a new offset
     - ignored until OOF, then re-acquired (ALARM ``realign``)
   * - misplaced or missing ``in_sof``
     - ignored, sticky ``sof_error``
   * - frame start outside the offset window
     - container not aligned for that system frame, ODU-AIS, sticky
       ``offset_error``

A container is aligned when it is provisioned, in frame, MFAS and OMFI locked,
and its frame for the current system frame started inside the offset window.
ODU-AIS is all ones in every byte of the word, with ``out_valid`` and
``out_sof`` as for data.

Alignment buffer
================

Eight 256x128 macros form one memory of 256 entries of 1,024 bits. Each entry
holds a word pair: the lower four macros hold the word at the even word address
(bits [511:0] of the entry) and the upper four the one at the odd address.
A free-running slot parity, toggled every core cycle and cleared by core reset,
gives the write slot on one parity and the read slot on the other.

Container c owns entries cR to cR + R - 1. The buffer word address of word w of
the container frame assigned to system frame n is (A_n + w) mod 2R, and its
entry is cR plus half of that. The write side chooses A_n at acquisition so that
(A_n + n + c) is even, and then A_n+1 = (A_n + 239) mod 2R keeps that rule,
because 239 is odd. With this rule the first words of pairs fall due for
different containers on a regular grid (see the read schedule).

A container frame is assigned to the system frame whose pulse follows the
frame's start (aligned word 0 complete) by 0 to 60C FULL cycles. The write side
records A_n, the predicted MFAS and OMFI, the frame's JC1 to JC3 and PSI bytes as
received, and the assigned system frame for the read side. ``abuf_write`` holds the first word of a pair in a per-container
register, and a completed pair waits in the pair queue for a write slot. An
entry holds both words, because a container's next first word can arrive one
cycle after its second word. The queue has (C + 1)/2 + 1 entries; under the
stated interleave its measured occupancy never exceeded 4. At acquisition A_n
continues from the container's write pointer, one word later if the parity rule
needs it, and a lone word is written alone in a write slot that the container
left free before it acquired.

At full load every write slot carries a pair, 6 x 239 pairs in 1,434 slots every
two frames. A pair that breaks while the container writes without a gap, as
after a short system frame, would therefore leave the queue one entry fuller for
good, and a break in every container would overfill it. So such a lone word is
dropped: the held last word of the old frame, or word 0 of the new frame at an
odd position. The frame that loses a word is not checked at egress, and the
queue never holds more than its steady four entries.

Egress schedule
===============

Word w of container c in system frame n leaves at the egress pins in cycle

* FULL: t_fp + D + 13 + C w + c
* HALF: t_fp + ceil(D / 2) + 13 + 3w + c (containers 0 to 2)

where t_fp is the cycle in which ``sys_fp`` of frame n is high at its pin. So
word w of container c has one fixed slot in every frame, and ``out_sof`` of
every container keeps one phase against ``sys_fp`` although a frame has an odd
number of words. Slots of containers that are not provisioned carry
``out_valid`` low. ``out_tag`` gives the container and ``out_sof`` marks word 0.

``D`` is the DELAY register in FULL cycles in both modes. The system phase
counts FULL cycles, by one per cycle in FULL and by two per cycle in HALF, so
the buffer fill stays the same across a mode switch. In HALF the phase stays even,
so the first HALF cycle after a switch at an odd phase steps it by one. The 13 pipeline cycles
after the buffer run on the core clock, so in HALF a word leaves 13 FULL cycles
(10.6 ns) later against ``sys_fp`` than in FULL.

After a DELAY increase, the frame before the change leaves whole on the old D
and the next one whole on the new D. At a DELAY decrease, the later frame starts
on its own schedule. The earlier frame sends no word in the two rounds before the
first slot of the later frame (12 slots in FULL, 6 in HALF), and none from that
slot on. Those two rounds carry ``out_valid`` low. Because the buffer port has no
spare read slot at full load, the read schedule restarts two rounds ahead of the
later frame and the reads of the earlier frame end there. In HALF, a change of D
that leaves ceil(D / 2) the same changes nothing.

Read schedule
-------------

Each read slot reads one pair. M is the round length, C in FULL and C/2 in
HALF. The first word of a pair of container c falls due on the grid M j + c,
where j counts the container's words over frames and every pair starts at a j
of the parity of c. These due cycles are spread over the 2M-cycle grid, so each
container's pair can be read in its own read slot, at most two cycles before the
slot that its first word needs. The first word waits those cycles in a shared
two-stage delay, and the second word waits in the container's second-word hold
until its own slot M cycles later.

.. list-table::
   :header-rows: 1

   * - case
     - early cycles of the first word
   * - M odd
     - 0 or 1, by the parity of its grid position
   * - M even, even positions on the read parity
     - 0 for even c, 1 for odd c
   * - M even, odd positions on the read parity
     - 1 for even c, 2 for odd c

The schedule depends only on the system phase, the frame parity and D. The grid
runs on through the frame edge. In HALF (M = 3) every first word falls on an
even grid position, so each container keeps its row of the table.

Latency
-------

The offset of container c against the frame pulse is
offset(c) = t_fp + c - min over w of (t_in(w) - C w), with t_in(w) the ingress
cycle of its aligned word w (HALF: 3 in place of C). A word leaves at most
13 cycles after its ingress cycle + D + offset(c) under the stated interleave
(exactly 13 for round robin), for every D from ``D_MIN`` to ``D_MAX``. The
smallest end-to-end latency is therefore ``D_MIN`` + 13 cycles for a container
whose frame starts at the pulse: 37 cycles (30.1 ns).

A container whose ingress stops at a frame end (deprovisioning) may lose the
last word of that final frame, because it waits in the first-word hold for a
partner that never comes.

.. list-table:: Derivation of the delay range (FULL, six containers)
   :header-rows: 1

   * - term
     - cycles
   * - second word of a pair, up to one round late
     - 2C - 1 = 11
   * - pair queue wait
     - C/2 + 1 slots = 8
   * - first word read early, write before read
     - 3
   * - ``D_MIN`` (rounded up to 4C)
     - 24 (the buffer path passes from 13 up)
   * - region less the largest offset, 84 - 60 words
     - 24 words = 144
   * - less pair, queue and read margin
     - 14
   * - ``D_MAX``
     - 130 (the buffer path passes up to 141)

Overhead processing
===================

``sys_phase`` counts the system frame phase and the system MFAS (mod 256) and
OMFI (mod 80), which advance at every frame start. The phase is zero two cycles
after ``sys_fp`` is high at its pin. A write of SYS_MF loads both counters at
the next ``sys_fp`` (an OMFI of 80 or more loads 0), so the frame that pulse
starts or restarts carries the loaded values. A pulse at another phase
than P restarts the phase count and sets the sticky ``fp_error``, except the
first pulse after reset or after a mode change. The core sees a mode change
through its synchronizer, so a pulse in the first three core cycles on the new
clock may still set ``fp_error``. Without pulses the phase runs free and
wraps. A pulse up to three cycles after a wrap, as the first pulse on the new
clock after a mode switch arrives, restarts the phase without a second frame
start, so the frame parity and the multiframe counters advance exactly
once per system frame. A pulse later than that starts a second, short frame,
so the counters advance twice and every container's frame moves on by two
system frames, which breaks its word pairs once (see the pair queue above).
The frames that an irregular pulse cuts or shortens, and the frame that loses a
word, may lose their JC decision and their JC and MSI captures. Every other
frame keeps them.

At egress, the MFAS byte gets the system MFAS and the OMFI byte the system OMFI
of the frame. The remaining processing uses the justification state, 64 bits
per slot in two 256x64 macros (containers 0 to 2 in one, 3 to 5 in the other,
entry 80 (c mod 3) + slot):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``cm``, last Cm received with a good CRC
   * - 27:14
     - ``fill``, signed count of received Cm changes not yet passed on
   * - 35:28
     - ``msi``, last ingress MSI byte of the slot
   * - 36
     - ``seen``, a Cm has been received
   * - 63:37
     - zero

JC rewrite
----------

An egress frame with system OMFI k carries the JC of egress slot k. Its
container frame carries the JC of ingress slot k_in, its own OMFI. The active
map gives the source slot s = M[c][k]. The slot is moved when s differs from
k_in. This happens when the map moves the slot, or when the container's
multiframe is offset from the system's, with any map.

* A slot that is not moved keeps its three JC bytes.
* For a moved slot, ``just_unit`` prefetches the state of s during the previous
  egress frame (after that frame's captures) and precomputes the encodings of
  cm, cm + 1 and cm - 1 (modulo 2^14) with their CRC. In the cycle of word 0 it
  compares ``fill`` with the JC_THRESH register and selects cm + 1 when
  fill > T, cm - 1 when fill < -T, and cm otherwise, with II or DI set for the
  increment or decrement. JC2 and JC3 follow in words 59 and 119. Once JC3
  has left, the state of s is written back with fill reduced by the step sent,
  when the step is not zero. A frame whose JC3 does not leave writes no step
  back. A source with ``seen`` clear sends cm = 0 with no step. A slot is
  rewritten only when the prefetch of the container's previous frame was made
  for the OMFI that actually follows; otherwise (the first frame after reset or
  provisioning, or after a SYS_MF load that breaks the OMFI sequence) its JC
  passes unchanged.
* The Cm sent is the stored received Cm plus the step. One ingress increment
  (100 to 101) therefore goes out as 102 with II and then as 101, which drains
  the fill.
* Every frame's ingress JC, taken from its record, is captured for slot k_in
  after JC3. With a good CRC,
  cm takes the received Cm, fill grows by the change from the previous cm when
  ``seen`` is set (saturating at -8192 and 8191), and ``seen`` is set. With a
  bad CRC the state is kept. ODU-AIS frames are neither rewritten nor
  captured. Each state write belongs to the read of its own frame, so a frame
  cut between the two writes nothing.

PSI regeneration
----------------

The PSI byte of an egress frame with system MFAS m is the PT register at m = 0,
zero at m = 1, the ``msi`` field of source slot M[c][m - 2] for m from 2 to 81,
and zero above. The ingress PSI byte of a frame with ingress MFAS from 2 to 81
is captured from the frame's record into the ``msi`` field of slot m - 2 of its
container. The egress
MSI is read at word 6, so it holds the captures of the container's earlier
frames.

BIP-8
-----

``egr_oh`` computes the BIP-8 over the OPU area of every egress frame as sent,
after all rewrites, and inserts it into the PM BIP-8 byte of the container's
egress frame two frames later. ODU-AIS frames are included as sent, and they
are all ones in every byte, overhead included. The BIP history is cleared by
core reset, so the first two frames after it carry a BIP of zero.

Slot map
========

The 128x64 macro holds two maps, at entries 0 to 59 and 64 to 123. Entry byte
i = 80c + k of a map is at word i / 8, byte i mod 8 (bits 8(i mod 8) + 7 to
8(i mod 8)), and holds the source slot of egress slot k of container c in bits
6 to 0. A value of 80 to 127 is not allowed. One map is active and the other is
the shadow.

* Map writes are whole 64-bit words. The register port stages the word in
  MAP_WDATA_LO and MAP_WDATA_HI, and MAP_CMD writes it to a shadow word. No
  read-modify-write reaches the macro.
* MAP_SWAP requests a swap. A request is decided in the last frame of a system
  multiframe (OMFI 79), before the prefetch for OMFI 0, and that prefetch
  already reads the map that becomes active in frame 0. The swap takes effect at
  the multiframe boundary. A request in the decision cycle is included, and one after it
  waits for the next boundary. ``pending`` means requested or decided and not
  yet swapped.
* After a swap the core copies the new active map into the new shadow, so a
  second rearrangement starts from the first. MAP_STATUS ``busy`` is set from
  the decision until the copy ends. A MAP_CMD issued while busy waits (its
  ``reg_ack`` is held back) until the copy ends, and then writes the new shadow.
  A MAP_CMD that reaches the core before the decision writes the bank that is
  shadow at that time.
* Core reset writes the identity map (s = k) into both maps and clears every
  justification state. This takes 256 core cycles after the reset ends, during
  which ``busy`` is set.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``ln6``
     - ``ln6_clk``
     - 0.8143 ns
     - core in FULL
   * - ``ln3``
     - ``ln3_clk``
     - 1.6287 ns
     - core in HALF
   * - ``cfg``
     - ``cfg_clk``
     - 10 ns
     - register port
   * - ``scan``
     - ``scan_clk``
     - 10 ns
     - every flop in scan shift

``clk_core_mux`` is a glitch-free mux with a falling-edge enable chain in each
line domain, selected by ``mode_half``. Each chain has two stages and an
enable. A chain starts only while every flop of the other chain is low, and its
enable rises only when both stages hold the request, so a start whose request
has gone never reaches the output gate. Its output gate also takes ``scan_clk``
when ``scan_mode`` is high, so ln6, ln3 and scan meet in one AO222 level. The
mux output leaves the block as ``core_clk`` for the framer, the fabric adapter
and the frame-pulse source, and feeds the root clock gates (ICGx4 or larger, one
per unit), which drive every datapath flop and macro. The cfg clock passes its
own test mux and feeds the register port alone.

The core takes its mode from the mux, not from ``mode_half``. The ln3 chain's
enable passes a synchronizer in the core clock, so the core runs HALF only
once ln3 drives ``core_clk``, and a ``mode_half`` pulse that the mux does not
hand over leaves the core in FULL.

Mode switch
-----------

1. Software deprovisions containers 3 to 5 (PROV) before FULL goes to HALF.
2. ``mode_half`` changes. The mux stops the old clock at its low phase and
   starts the new one a few line cycles later. No core pulse is shorter than
   half an ln6 period (407 ps). The pulse is measured at the output of the
   mux gate ``u_core_mux/u_out``, the root of the core clock ahead of the
   trunk driver, in a simulation of the laid-out mux cells with their
   extracted delays, each arc taken in the pin states that the mode reaches.
3. The framer, the adapter and the pulse source run on ``core_clk``, so no
   ingress word is lost or repeated in the gap.
4. The carried containers keep frame and multiframe lock, their justification
   state and their BIP history through the gap. Their egress follows the new
   schedule from the first system frame that starts after the switch, and is
   correct again within two frames. A ``mode_half`` change undone within the
   handover counts as two switches, and the carried containers are correct
   again within two frames of the second.
5. HALF to FULL is the same in reverse. A returning container (3 to 5),
   provisioned once FULL runs, needs frame search (2 frames), multiframe lock
   (2 frames) and its first assigned frame, so its egress carries data within
   five frames of valid ingress, and its BIP is right from the frame after that.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously.
Each is released through ``rst_sync`` in its own clock. Flops use the
synchronized reset as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - shortest low time
   * - ``core_rst_n``
     - clears the datapath, trackers, pair queue, holds, BIP history and system
       phase, then writes the identity maps and clears the justification
       state. ``out_valid`` is held low asynchronously and ingress words are
       dropped. The register file keeps its contents and is copied to the core
       again after the reset.
     - 32 ``cfg_clk`` cycles (320 ns), with ``cfg_clk`` running
   * - ``cfg_rst_n``
     - returns every register to its reset value, clears the sticky bits and
       holds ``reg_ack`` low. The core keeps running on its copy until the
       reset values reach it after the release (so every container is
       deprovisioned then).
     - 8 ``cfg_clk`` cycles

A core reset never holds the core clock off. It reaches each mux chain through a
synchronizer in that line clock, which acts on the low phase, so the selected
clock runs again within a few line cycles while the reset is still low. After
``core_rst_n`` has been low for 16 ``cfg_clk`` cycles, the enable chain of the
unselected source is cleared asynchronously. A HALF card whose ``ln6`` is
stopped with its enable flop at one therefore still starts. Each chain has its
own count, and ``mode_half`` resets the count and the clear of the chain it
selects at once, however briefly it selects it. The clear then leaves a chain
before the chain can start, and comes back only after 13 cycles of core reset
from the end of the selection. That is far longer than a running line clock
needs to disable itself, so the clear never cuts a pulse. The 32-cycle minimum covers that count, the reset
synchronizers and about 100 core cycles of synchronous reset at ln3 (99 when
ln6 is stopped).

A core reset makes ``core_clk`` miss exactly two cycles of the selected line
clock soon after ``core_rst_n`` falls, because the reset empties the second
stage and the enable of both chains for one low phase. The clock then runs on while the reset is low. A mode
change hands over to the other line clock within eight ln3 cycles (13 ns).

No port accepts a transfer while the logic behind it is in reset. The
synchronized core reset ends on the third rising edge of ``core_clk`` after
``core_rst_n`` rises, and the first ingress word taken is the one sampled on
the fourth edge. The root clock gates are open right after a core reset, so a
word for an unprovisioned container then sets ``tag_error``. A request
that is high when ``cfg_rst_n`` rises is served from the first cycle after the
release, and ingress words are taken from the first core cycle after the
synchronized core reset ends.

Units and pipeline
==================

Data flows west to east. Every datapath unit is clocked by the core clock.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - contents
   * - ``ing_frame``
     - 2
     - FAS match vector before the input register, cross-word positions, frame
       and multiframe tracking per container
   * - ``ing_rotate``
     - 2
     - residual per container, rotation in two 8-way stages
   * - ``abuf_write``
     - 2
     - first-word hold per container, pair queue, write address
   * - ``abuf``
     - 1
     - eight ``sram_256x128``
   * - ``abuf_read``
     - 3
     - read schedule, read capture, first-word delay, second-word hold
   * - ``sys_phase``
     - 0
     - system phase, MFAS and OMFI
   * - ``just_unit``
     - 1
     - prefetch, three encodings, decision, write-back, two ``sram_256x64``
   * - ``slot_map``
     - 0
     - one ``sram_128x64``, swap, copy, register access
   * - ``egr_oh``
     - 2
     - MFAS, OMFI and PSI insertion, BIP-8, AIS, output register
   * - ``cfg_regs``
     -
     - register port, register file, handshakes
   * - ``clk_core_mux``, ``clk_gate``, ``clk_test_mux``, ``sync_2ff``,
       ``rst_sync``
     -
     - cell wrappers

The per-container holding registers (residual, first word and second-word
hold) are the largest register group. Each is written only for its own
container, so each container's group sits behind its own clock gate.

The JC decision is the tightest one-cycle path. SRAM clock-to-output with its
derate, a 14-bit compare, Cm plus or minus one and a CRC-8 would not fit, so
the state is prefetched a frame ahead and the three encodings are registered,
which leaves a compare and a 3:1 byte select in the cycle of word 0. The FAS
byte compares sit ahead of the input register for the same reason.

Floorplan
=========

The outline follows from the synthesized area. The standard cells take
14,283.3 um2 with every flop swapped for its scan twin (SDFHx1), and the eleven
macros take 13,001.5 um2. At 53% starting utilization the core is 51,469 um2,
which at 1.4 to 1 is 268.488 x 191.700 um, with a 2.16 um margin to the die
(272.808 x 196.020 um, 53,475.8 um2).

Synthesis keeps every register of the RTL under its own name. Equal registers
without a reset are not merged, a register with a constant input is not
replaced by that constant, and register arrays are mapped word by word. Every
signal port meets a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south edge
     - the eight 256x128 macros in one row (8 x 16.72 um plus four 12 um
       channels), as four mirrored pairs whose M4 pin edges face a shared
       channel; the channel holds the macro input flops, the read capture and
       the hold buffers of the macro inputs
   * - east end of that row
     - the two 256x64 macros and the 128x64 macro in a column, pins facing west,
       2.16 um (eight rows and 45 M4 tracks, no cells) apart, next to ``just_unit``, ``slot_map``
       and ``egr_oh``
   * - north band (about 105 um)
     - ingress units in the north-west near their pins, the pair queue and the
       read holds over the buffer, egress in the north-east
   * - north edge, centre
     - clock pins, with ``clk_core_mux`` and the root gates placed at the centre
       of their sinks

The macros block M1 to M4, so M5 to M7 cross them. Ingress pins are on the west
edge on M4 and M6, egress pins on the east edge, and the rest on the north edge
on M5. Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6
straps, M7 straps as the block's supply pins, and a macro grid to the fakeram
M4 supply pins.

Clock tree
==========

The core clock's insertion delay at SS is budgeted at 350 ps from the clock pin:
about 60 ps for the port and the wire to the mux, 50 for the AO222 output gate,
45 for an ICGx4 root gate and 195 for the tree. The skew budget is 80 ps over
every core sink, macros included. The SRAM clock pins hang on the register tree,
so the macros see the same insertion as the flops next to them. A clock gate
copy or leaf group never takes sinks on both sides of a macro, since its leaf
wire would run round the macro's end. Port registers
stay within 5% of the period (40 ps) or 30 ps of the mean arrival, so the
ingress and egress registers are part of the tree plan.

The port budgets leave the slice 60% of the period on ingress (489 ps), 50% on
egress (407 ps) and 55% on ``sys_fp``. The FAS byte compares sit ahead of the
ingress register inside that budget.

The tree is built as follows.

* The line clock pins sit together at the middle of the north edge. The core mux
  and its enable chains are placed just below them, so the unbuffered port nets
  and the ``core_clk`` output stay short.
* The four root gates stand together at the centre of all core sinks, so the
  core net is one buffered trunk from the mux.
* Each inferred clock gate is split by location into copies of at most 24 sinks
  within 40 um. A gated register then sits one gate below a leaf of its root
  gate's tree, as deep as an ungated one.
* The AO222, the root gates, the gate copies and the tree buffers are SLVT.
* The register port tree is delayed after its own clock mux to the core tree's
  mean arrival. In the shift mode the scan clock reaches both trees, and the
  chains and the crossings between the core and the register port would
  otherwise see the whole core insertion as skew.
* The mux enable-chain flops run on the line clocks ahead of the mux, each
  clock through one buffer placed beside the mux.
* A port register more than 70% of its window from the mean arrival moves to a
  clock net of the same gate whose arrival is near the mean, after the tree and
  again on the first global route.
* The tree nets above the leaves are routed on M5 and M6 at double spacing and
  the default width. At double width their wires met the vias in shapes that
  are not rectangles, which the kit forbids on those layers.

Results
=======

The results below are measured on the routed six-container layout of record,
final stage ``22_load_eco`` of a clean-checkout ``make signoff`` with the flow
of ``a109616`` (RTL ``7675d45``, whose mode fixes and SYS_MF load fix two ECO
stages carry into the block placed from RTL ``c6bf935``), by the own checks of
that ``make signoff``; the run record is the clean checkout's record in
``runs/``, with those of the mode fixes and the load fix.

Switchover
----------

``scripts/switch_sim.py`` switches FULL to HALF and back on the RTL mux and on
the laid-out mux cells with their extracted delays, each arc timed in the pin
states that its mode reaches, and runs the bench's ``test=switch``.

.. list-table::
   :header-rows: 1

   * - model
     - shortest high (ps)
     - shortest low (ps)
     - glitches
   * - RTL mux
     - 407.15
     - 407.15
     - 0
   * - laid-out mux, SS
     - 414.06
     - 400.24
     - 0
   * - laid-out mux, FF
     - 409.62
     - 404.68
     - 0

The egress of the carried containers is realigned 0 frames after the switch,
against the two frames allowed (bench ``test=switch``, recovery 0 frames).
The laid-out mux misses the 407 ps shortest pulse by 6.8 ps at SS and 2.3 ps
at FF: the low phase of the steady ln6 clock is shortened by the AO222's A1
arc while ln3 toggles on the unselected B1 leg. The buffer of the ln6 enable
chain, which shares the ln6 port net with A1, has a larger input pin than its
drive needs (BUFx4f), since the slower A1 edge shortens that difference. This stands open, with its
cause, in the sign-off pending list.

Idle power
----------

``scripts/idle_power.py`` simulates the routed gate netlist with the workload
bench (every container provisioned, full ingress) and the idle bench (clocks
and frame pulses running, no container provisioned) side by side, and times
their activity from 8,000 ns to the end of the workload at SS. The idle slice
draws 3.420 mW of standard-cell power against 58.564 mW under FULL load, 5.8%,
within the 15% allowed. The macros (37.900 mW under load, 1.418 mW idle) are
left out of both; their figures rest on typical-only views and are estimates.

Clock tree
----------

``scripts/clock_latency.tcl`` at SS on the extracted layout, 24,668 core sinks
with the 11 SRAM macros:

.. list-table::
   :header-rows: 1

   * - mode
     - insertion (ps)
     - skew (ps)
   * - FULL (ln6)
     - 268.3 to 321.3
     - 53.0
   * - HALF (ln3)
     - 266.4 to 320.3
     - 53.8

Both are within the 350 ps insertion and 80 ps skew budgets. Of 25,130 flops,
24,599 (97.9%) sit behind a clock gate, and 9,086 of 95,654 logic cells
(9.5%) are SLVT (``scripts/cell_mix.py``).

Internal interfaces
===================

Units meet at the signals below. All are on the core clock unless named
otherwise, and ``C`` is the parameter ``CONTAINERS``. Per-container buses are
packed, container 0 in the lowest bits.

System phase (``sys_phase`` to all)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``phase``
     - 11
     - system frame phase in FULL cycles, 0 to P - 1, zero in the cycle after
       ``sys_fp`` is registered
   * - ``frame_start``
     - 1
     - high when ``phase`` is zero
   * - ``frame_par``
     - 1
     - parity of the system frame number, toggled at each frame start
   * - ``sys_mfas``, ``sys_omfi``
     - 8, 7
     - system MFAS and OMFI of the current system frame
   * - ``slot_wr``
     - 1
     - free-running slot parity, 1 in write slots
   * - ``half``
     - 1
     - core runs HALF (the mux's ln3 enable, synchronized)

Buffer path to overhead path (``abuf_read`` to ``just_unit``)
---------------------------------------------------------------

``abuf_read`` presents each egress word three cycles before it reaches the
pins (``just_unit`` has one stage and ``egr_oh`` two).

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rd_valid``
     - 1
     - a slot of a provisioned container
   * - ``rd_tag``
     - 3
     - container
   * - ``rd_word``
     - 8
     - word of the frame, 0 to 238
   * - ``rd_ais``
     - 1
     - container not aligned for this frame, send ODU-AIS
   * - ``rd_data``
     - 512
     - the word as received
   * - ``rd_mfas_in``, ``rd_omfi_in``
     - 8, 7
     - ingress MFAS and OMFI of the container frame
   * - ``rd_jc_in``, ``rd_psi_in``
     - 24, 8
     - ingress JC1 to JC3 and PSI byte of the container frame, from its record

Configuration and status (``cfg_regs`` core side)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir from cfg_regs
     - meaning
   * - ``cfg_prov`` [C], ``cfg_delay`` [9], ``cfg_pt`` [8], ``cfg_jc_thresh``
       [13]
     - out
     - copied configuration
   * - ``cfg_sys_mf_load``, ``cfg_sys_mf`` [15]
     - out
     - one-cycle load request and value for ``sys_phase``
   * - ``map_cmd_valid``, ``map_cmd_write``, ``map_cmd_active``,
       ``map_cmd_word`` [6], ``map_cmd_data`` [64]
     - out
     - map command, held until ``map_cmd_done``
   * - ``map_cmd_done``, ``map_rdata`` [64]
     - in
     - command finished, read data
   * - ``map_swap_req``
     - out
     - one-cycle swap request
   * - ``map_busy``, ``map_pending``, ``map_bank``
     - in
     - MAP_STATUS bits
   * - ``st_in_frame``, ``st_mfas_lock``, ``st_omfi_lock``, ``st_aligned`` [C
       each]
     - in
     - STATUS bits
   * - ``al_oof``, ``al_mf_loss``, ``al_sof``, ``al_offset``, ``al_realign``
       [C each]
     - in
     - one-cycle ALARM set pulses
   * - ``er_tag``, ``er_fp``
     - in
     - one-cycle ERR set pulses
