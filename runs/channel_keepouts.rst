=======================
SRAM channel keep-outs
=======================

The first floorplan put a partial blockage (50% density) over each 12 um
channel between the buffer macros and over the channel in front of the SRAM
column. Global placement filled the channels to about that density, but
detailed placement then failed on every cell in them::

    Total Placement Failures:       2820
    [ERROR DPL-0036] Detailed placement failed.

Of the first 1,000 failed cells, 962 were SDFHx1 (mostly the SRAM read capture
flops of u_abuf_read), all between x = 84 and 250 um and below y = 65 um, that
is inside the channels. The legalizer takes a partial blockage as a hard one,
so the channels had no legal site at all. The run with four containers failed
the same way (2,960 cells). Raising the legalizer's displacement limit to the
whole die only moved the problem: it ran for over 25 minutes without an end,
and we stopped it.

The channels are now open to placement. Only a strip of 2.16 um past the
1.08 um row halo along each SRAM pin edge carries a blockage, and that one is
soft: global placement keeps standard cells out of it, and the legalizer may
still put repair and hold buffers next to the pins.

.. list-table::
   :header-rows: 1

   * - floorplan
     - blockages
     - cells failed in detailed placement
   * - partial, 50%, whole channel
     - 5
     - 2,820 (six containers), 2,960 (four)
   * - soft strip along each pin edge
     - 9
     - see the placement record

Not checked yet: routing congestion at the channel mouths, which only global
routing will show.
