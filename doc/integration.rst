=======================
HOB slice: integration
=======================

The chip holds eight slices, each between a line framer (west) and the fabric
adapter (east). A slice is a hard block of 272.808 x 196.020 um. It is
delivered as the views below, all written by ``make views`` from the routed
database into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``hob_slice.gds``
     - routed and filled block, with the SRAM macros as abstracts
   * - LEF
     - ``hob_slice.lef``
     - abstract with pins on their layers and edges, obstructions, and the
       supply pins on the M7 straps
   * - Liberty
     - ``hob_slice_MODE_CORNER.lib``
     - one timing model per mode (``full``, ``half``, ``shift``) and corner
       (``slow``, ``fast``), from the extracted routed block
   * - netlist
     - ``hob_slice.v``, ``hob_slice_power.v``
     - routed gate netlist, without and with supply pins
   * - SPEF
     - ``hob_slice.spef``
     - parasitics of the routed block
   * - SDC
     - ``hob_slice_MODE_CORNER.sdc``
     - one standalone file per mode and corner, to be read with the Liberty
       model of the same corner

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - source
     - note
   * - ``ln6_clk``
     - line synthesizer output A, 1.228 GHz
     - may stop on a HALF card
   * - ``ln3_clk``
     - line synthesizer output B, 614 MHz
     - asynchronous to ``ln6_clk``
   * - ``cfg_clk``
     - register bus, 100 MHz
     - asynchronous to all, must run during core reset
   * - ``scan_clk``
     - tester, 100 MHz
     - used only with ``scan_mode`` high
   * - ``core_clk`` (out)
     - the slice's core clock after its mux
     - clocks the framer's ingress outputs, the adapter's egress inputs and
       the ``sys_fp`` source

The framer, the adapter and the frame-pulse source must take ``core_clk`` at
this boundary. Their own mux would resolve a mode switch at another edge, and
the slice has no backpressure, so a word would be lost or taken twice. Each
clock input is driven by a BUFx8 or stronger, and the clock pins sit at the
centre of the north edge. ``core_clk`` leaves the mux before the root clock
gates, so the neighbours see the core clock at the mux output, and the port
budgets below count from the mean arrival at the slice's registers behind the
root gates.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each is
released inside the slice through its own synchronizer. Either may be asserted
alone.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest low time
     - what the neighbours see
   * - ``core_rst_n``
     - 32 ``cfg_clk`` cycles (320 ns), with ``cfg_clk`` running
     - ``out_valid`` low at once, ingress words dropped, ``core_clk`` misses
       two line cycles and then runs on
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (80 ns)
     - ``reg_ack`` low, requests not taken

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``mode_half``
     - ``scan_mode``
     - ``scan_en``
     - containers
   * - FULL
     - 0
     - 0
     - 0
     - 0 to 5 on ln6
   * - HALF
     - 1
     - 0
     - 0
     - 0 to 2 on ln3
   * - scan shift
     - any
     - 1
     - 1
     - none

``mode_half`` is asynchronous. Before FULL goes to HALF, software deprovisions
containers 3 to 5. The mux then hands the core over to the other line clock
within eight ln3 cycles (13 ns), with no core pulse shorter than half an ln6
period, and the carried containers are correct at egress again within two
frames. A container returning after HALF to FULL carries data within five
frames of valid ingress. The steps are in the design note.

On the laid-out mux the shortest core clock pulse is 400.24 ps at SS and
404.68 ps at FF, below the 407 ps of the requirement (the RTL mux gives
407.15 ps). The low phase of the steady ln6 clock is shortened while ln3
toggles on the mux gate's unselected leg. No glitch was seen in any switch.
This is open. Until it is closed, the neighbours' core clock pins must accept
a 400 ps phase.

Scan
====

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]`` on ``scan_clk`` with
``scan_mode`` and ``scan_en`` high. Each chain passes from the core section to
the register port section through a lockup latch. ``scan_mode`` replaces the
core and register clocks by ``scan_clk`` and must be static in every mode.

Port timing
===========

Budgets count from the mean clock arrival at the slice's registers. The
standalone SDC of each mode and corner gives them as plain delays against the
clock at the port, with that corner's mean arrival folded in and named in a
comment. The tree is about a third faster at FF than at SS, so the port delays
of one corner's file do not hold at the other. On the layout of record the
mean arrivals are:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
   * - ln6 (FULL)
     - 291.0
     - 191.4
   * - ln3 (HALF)
     - 289.1
     - 190.1
   * - cfg
     - 290.4
     - 181.9
   * - scan (shift)
     - 349.3
     - 214.8

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget inside the slice
     - load or driver
   * - ``in_*``
     - core
     - 60% of the period after a 40% input delay (326 ps in FULL)
     - BUFx4 driver
   * - ``out_*``
     - core
     - 50% of the period (407 ps in FULL)
     - 10 fF
   * - ``sys_fp``
     - core
     - 55% after a 45% input delay
     - BUFx4 driver
   * - ``reg_*``
     - cfg
     - 4.5 ns each way
     - 4 fF
   * - ``scan_*``
     - scan
     - 40% in, 50% out in shift
     - 4 fF

The Liberty model of a mode is written from that mode's constraints, without
the ports' driving cells, so the top level times the ports with its own
drivers. The slow model is at SS, 0.63 V, 100 C and the fast one at FF.

Pins and supply
===============

Ingress pins are on the west edge on M4 and M6, egress pins on the east edge on
M4 and M6, and everything else on the north edge on M5, with the clock pins at
its centre. Signals use M1 to M7. The block's supply pins are its M7 straps,
and the top grid connects to them from M8 down.

Power and supply drop
=====================

From the sign-off run on the routed layout of record (final stage
``22_load_eco`` of the clean run, sign-off started by ``make signoff`` at
``a109616``) at SS, with the workload bench's activity and no glitch power:

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - standard cells (clock 16.05, sequential 18.39, combinational 15.27)
     - 49.71
   * - of it leakage
     - 3.18
   * - SRAM macros, from their Liberty views and the assumed 4, 2 and 1 mW per
       256x128, 256x64 and 128x64 macro (estimate)
     - 75.69
   * - total (estimate)
     - 125.40

The idle slice, with no container provisioned and the clocks and frame pulses running,
draws 3.420 mW of standard-cell power against 58.564 mW under FULL load at SS
(5.8%), from ``scripts/idle_power.py`` on the gate-level activity of the
routed netlist. That check's window starts at 8,000 ns of the workload bench,
so its FULL figure differs from sign-off's.

The static supply drop is 9.876 mV (1.568%) on the worse rail, with ideal
supplies on the block's M7 pin shapes (26 for VDD, 26 for VSS) and the same
assumed macro powers, so it is an estimate. The top level's own grid and bumps
come on top.

Timing models and SRAM views
============================

The SRAM macros have typical-only Liberty views, read at every corner with a
10% derate. Every figure on a path through a macro, the macros' power and the
supply drop are therefore estimates. The block's Liberty models carry those
estimates into the top level.

Views on this machine
=====================

``make views`` wrote every view of the table above from the routed database
of record. No view had to be left out.
