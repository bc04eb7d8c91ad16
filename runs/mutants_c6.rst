==========================================
Mutant survivors at six containers
==========================================

The mutants check ran on the six-container RTL with the pair drop
(``signoff run --only lock,design,bench,coverage,mutants`` at ``-j 3``, commit
after ``4740e14``, 700 s). It passed both items: 26 of 30 in the whole draw
and 14 of 20 in control logic were needed, and 12 mutants were set aside by
rule (idle RAM pins, unused reads, word order or scan mode). Three control
mutants survived:

.. code-block:: text

   survivor 102 (control): rtl/ing_frame.sv:338: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_ing_frame.g_track[5].mf_hit
   survivor 104 (control): rtl/just_unit.sv:352: u_just_unit.g_container[1].frame_active stuck at 1
   survivor 107 (control): rtl/just_unit.sv:318: u_just_unit.init_active stuck at 0 in '!init_active', in the logic of u_just_unit.hit

The four-container draw had its ``frame_active`` survivors at numbers 25 and
100 (the reset value). At six the draw places the same register at 104, now
stuck at 1. No input sequence makes any of the three differ at an output, for
the reasons below. They are not answered by a new test, and they stay listed
here.

Why no test reaches them
========================

Every case rests on one property of the design: after a core reset, and
whenever a container is provisioned, the container's frame tracker starts
from reset, and its first frame assigned to the system comes at least four
frames after its first FAS. Until then every egress word of that container is
ODU-AIS.

* 104, ``frame_active`` stuck at 1. The register is 0 only between a core
  reset or a provisioning and the container's first word 0 at the
  justification unit, and after its last word of a frame when no word 0
  follows. Slots in which it is 0 and the container still has read words are
  the tail of the frame before provisioning took effect. Those words carry
  ODU-AIS. In them the mutant starts map lookups and a PSI read, but every
  state write is masked by AIS, and the lookup and PSI registers are loaded
  again in each of the following AIS frames before the first aligned frame
  uses them. Outputs are all ones in those frames either way.
* 102, the reset value of ``mf_hit`` inverted. The mutant raises ``mf_hit``
  in the first cycle after reset, which loads ``mfas_exp`` of container 5.
  That register has no reset, so the load only replaces one arbitrary value
  with another, and the lock counters are held at zero out of frame. Every
  start state of the mutant is a start state of the design.
* 107, ``init_active`` left out of ``hit``. The state clear takes 256
  cycles after a core reset. The read side has no record for any container
  until one is aligned, thousands of cycles later, so ``rd_valid`` is low for
  the whole clear and ``hit`` is 0 with or without the term.

The ``test=resets`` run already resets the core alone in mid-traffic with the
register port keeping every container provisioned, with a word in the first
cycle after the reset ends. It passes on the design and on all three
mutants, as the argument above expects.

Survivors after the port fixes
==============================

The first run on the RTL with the port fixes passed with 27 of 30 and 17 of
20 and left six survivors. Mutants 8 and 100 invert ``aw_tag == 3'(c)`` in
the logic of ``u_abuf_write.record_par``, for containers 4 and 2, so that a
container's record parity follows the frames taken by the other containers.
In every scenario several containers took their frames in each offset window,
and those takes all carry one parity, so the bench could not tell the two
apart. ``test=fplate`` and ``test=pulses`` now end with one container
carrying traffic alone, and both mutants fail there. The run after that
change (``--only mutants`` at ``-j 3``, commit ``3271766``, 582 s) passed
with 28 of 30 and 18 of 20. Four mutants survive:

.. code-block:: text

   survivor 24 (all): rtl/abuf_read.sv:189: bit 1 of a constant inverted in 'if (!position[0]) begin', in the logic of u_abuf_read.next_early (Yosys's $mux, pin A, bit 1 of 2)
   survivor 30 (all): rtl/just_unit.sv:354: bit 0 of a constant inverted in 'frame_active <= 1'b0;', in the logic of u_just_unit.g_container[2].frame_active
   survivor 106 (control): rtl/ing_frame.sv:340: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_ing_frame.g_track[5].mf_hit
   survivor 109 (control): rtl/just_unit.sv:342: u_just_unit.g_container[1].frame_active stuck at 1

* 109 is the register of 104 above, stuck at 1 again. The argument for 104
  holds unchanged.
* 30 keeps ``frame_active`` at 1 after word 238 instead of clearing it. It
  differs from the design only between a frame's last word and the
  container's next word 0, and there it acts as 109 does. The read side
  presents no word of the container in that gap except the tail of a frame
  read before provisioning took effect, which carries ODU-AIS, so the
  argument for 104 covers it as well.
* 106 is 102 above at its new line. Core reset holds the tracker out of
  frame, so the extra load of ``mfas_exp`` in the first cycle after reset is
  replaced at the first ``mf_hit`` in frame, before ``mfas_known`` lets the
  value be compared or recorded.
* 24 sets the early count of the even positions of the second read grid to
  2 where the round is odd, that is in HALF, where every pair starts on an
  even position. The second grid runs only when a sync lands in words 237 and
  238 while they are sent, as after a DELAY increase of less than two rounds.
  The mutant then adds a pick at position 2 or 4 of its word 238 round, which
  takes effect only when even positions are read slots. In that phase the
  main grid reads every first word on time and has no pick in that slot, so
  the shared two-stage delay holds no word that the added read could replace.
  The pair read is the word 0 pair that the main grid reads again from its
  record, and the container's second-word hold is rewritten at least one cycle
  after its last word of the old frame has been presented. ``test=delay`` now
  raises DELAY in HALF by each size from one to five ln3 cycles in frames of
  both parities, and it passes on this mutant.
