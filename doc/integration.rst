=======================
HOB slice: integration
=======================

The chip holds eight slices, each between a line framer (west) and the fabric
adapter (east). A slice is delivered as GDS, LEF, a Liberty timing model per
mode, the netlist, SPEF and one SDC per mode.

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
centre of the north edge.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each is
released inside the slice through its own synchronizer. The shortest low times
are 32 ``cfg_clk`` cycles for ``core_rst_n`` (with ``cfg_clk`` running) and 8
for ``cfg_rst_n``. Either may be asserted alone.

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
     - up to 6 on ln6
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

``mode_half`` is asynchronous. Before FULL goes to HALF, containers 3 to 5 are
deprovisioned by software.

Port timing
===========

Budgets count from the mean clock arrival at the slice's registers.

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

Pins
====

Ingress pins are on the west edge on M4 and M6, egress pins on the east edge on
M4 and M6, and everything else on the north edge on M5, with the clock pins at
its centre. Signals use M1 to M7. The block's supply pins are its M7 straps.
