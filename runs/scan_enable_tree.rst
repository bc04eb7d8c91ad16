=====================
Scan enable as a tree
=====================

The first repair run on the stitched database (six containers) started at a
setup slack of -2,103 ps, with 24,274 failing endpoints, all on the SE pins of
scan flops. scan_en drives 24,401 scan flops and 117 clock gates. The
timing-driven global placement had buffered that net for slew as one long
chain of BUFx16f, about 45 deep::

    26   33.3   35.5   52.2 1295.4 v load_slew2390/Y (BUFx16f_ASAP7_75t_R)
    ...
    27   37.3   40.8   52.8 2814.4 v load_slew2314/Y (BUFx16f_ASAP7_75t_R)
                67.4   18.6 2833.0 v u_abuf_read.cap_data[899]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                          -2103.4   slack (VIOLATED)

Repair could not undo that in reasonable time, so we stopped it.

We now keep scan_en away from the placer (dont_touch, and its paths are left out
of the timing-driven weights in the placement step only), and the stitch step
builds a tree by location: the loads are halved by position down to groups of
24, each gets a BUFx4 at its centre, and those are grouped by 12 under BUFx8
up to the port. The SDC is unchanged: scan_en keeps its 40% input budget
against the core clock.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en buffers
     - WNS at repair start (ps)
     - failing endpoints at start
     - WNS after repair_timing (ps)
   * - placer's chain
     - about 2,400 in chains
     - -2,103.4
     - 24,274
     - stopped
   * - tree after placement
     - 1,170 in 4 levels
     - -156.5
     - 12,867
     - -12.2 (16 endpoints)

Figures are the full mode at the worst of SS and FF, with the OCV derates and
uncertainty, before detailed placement.
