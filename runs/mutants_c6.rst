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
