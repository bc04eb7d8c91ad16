================================
Synthesis: clock gates and count
================================

The first synthesis of the full RTL (six containers) gave 121,994 cells. Yosys
``clockgate`` had run on the coarse cells, right after ``synth -run :fine``, and
converted only 8 registers. The register arrays (per-container residual, first
word and second-word hold) were still ``$mem`` cells at that point, so they were
mapped later into flops with a hold mux on every bit (21,000 AO21 and 12,000
OA21).

We moved ``clockgate`` after ``synth -run fine:``, where every flop is a single
bit and the memories are mapped. It then converted 18,664 flops behind 113
ICGx1 gates (at least 8 flops a gate), and the hold muxes went away.

.. list-table::
   :header-rows: 1

   * - CONTAINERS
     - clock gates
     - cells
     - flops
     - std cell area (um2)
     - area with macros (um2)
   * - 6, gates on coarse cells
     - 1
     - 121,994
     - 24,407
     - 15,500
     - 28,501
   * - 6
     - 113
     - 81,484
     - 24,413
     - 11,961
     - 24,962
   * - 5
     - 97
     - 73,862
     - 22,489
     - 10,920
     - 23,921
   * - 4
     - 80
     - 66,570
     - 19,533
     - 9,615
     - 22,616

The counts include 4,700 to 5,600 BUFx2 from synthesis, which are removed before
placement. No build reaches 50,000 cells: four containers comes nearest. The
flops are a fixed 512-bit datapath plus the per-container holds, so each
container costs about 1,500 flops and 7,400 cells.

Not checked: the area of the two smaller builds after placement.
