=====================
HOB slice: interfaces
=====================

The slice has three interfaces that carry traffic or control: the ingress and
egress word streams on the core clock, and the register port on ``cfg_clk``.
Everything here is seen at the block's pins. The behaviour behind it is in the
design note.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``in_valid``
     - in
     - 1
     - core
     - west
     - ingress word present
   * - ``in_sof``
     - in
     - 1
     - core
     - west
     - framer's frame start mark (checked only)
   * - ``in_tag``
     - in
     - 3
     - core
     - west
     - container of the word
   * - ``in_data``
     - in
     - 512
     - core
     - west
     - ingress word, byte 0 in bits [511:504]
   * - ``out_valid``
     - out
     - 1
     - core
     - east
     - egress word present
   * - ``out_sof``
     - out
     - 1
     - core
     - east
     - word 0 of a frame
   * - ``out_tag``
     - out
     - 3
     - core
     - east
     - container of the word
   * - ``out_data``
     - out
     - 512
     - core
     - east
     - egress word
   * - ``sys_fp``
     - in
     - 1
     - core
     - north
     - system frame pulse, one cycle high per frame
   * - ``core_clk``
     - out
     - 1
     - (core)
     - north
     - core clock after the mux, for the framer, adapter and pulse source
   * - ``reg_req``
     - in
     - 1
     - cfg
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - cfg
     - north
     - write when high
   * - ``reg_addr``
     - in
     - 12
     - cfg
     - north
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - north
     - request done
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``mode_half``
     - in
     - 1
     - none
     - north
     - 1 selects ln3 (HALF), asynchronous
   * - ``ln6_clk``, ``ln3_clk``, ``cfg_clk``, ``scan_clk``
     - in
     - 1 each
     -
     - north
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     - none
     - north
     - resets, active low, asynchronous assertion
   * - ``scan_mode``
     - in
     - 1
     - none
     - north
     - 1 puts every flop on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan
     - north
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan
     - north
     - scan chains (``scan_out`` is low until the chains are stitched)

``scan_mode`` and ``scan_en`` must be low in functional operation.

Register port
=============

A transfer is a four-phase handshake on ``cfg_clk``. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds them
until the slice raises ``reg_ack``, then drops ``reg_req``. The slice drops
``reg_ack`` after it sees ``reg_req`` low. ``reg_rdata`` is valid while
``reg_ack`` is high and zero otherwise. A read of an address that is not in the
map returns zero, and a write there has no effect. Accesses complete in at most
four ``cfg_clk`` cycles, except MAP_CMD, which waits while the map is busy and
otherwise completes in at most eight.

While ``cfg_rst_n`` is low, ``reg_ack`` stays low and requests are not taken.
While ``core_rst_n`` is low, every register still answers. STATUS, SYS_MF,
MAP_STATUS and MODE then read zero except MODE ``core_reset`` and MAP_STATUS
bit 8, and ALARM and ERR keep their bits. A MAP_CMD or MAP_SWAP is dropped and
sets ``cmd_dropped`` (a MAP_CMD already waiting is acknowledged and dropped the
same way), and configuration writes and SYS_MF loads are copied to the core
after its reset ends. A cfg reset does not cancel a map command that has
already reached the core. Alarms raised in about the last 100 ns before a core
reset, not yet copied, are lost.

Configuration reaches the core through a handshake that copies the whole
register set, so the core always sees a consistent set. A new value takes
effect in the core within 0.5 us of its ``reg_ack`` (PROV, DELAY and PT then at
the next system frame start). Status is sampled in the core and copied to the
cfg side the same way, so a read returns a value at most 0.5 us old. After a
cfg reset, STATUS, SYS_MF, MAP_STATUS and MODE read zero (MODE ``core_reset``
aside, which follows ``core_rst_n``) until the first status copy, at most 0.5 us
after ``cfg_rst_n`` rises. After a core reset, containers
are provisioned again from the first system frame start after the configuration
copy arrives, which is within 0.5 us of ``core_rst_n`` rising.

Register map
============

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x484F_0106 (the low byte is the container count)
     - constant
   * - 0x004
     - PROV
     - RW
     - [5:0] container provisioned (bit c for container c)
     - 0
   * - 0x008
     - DELAY
     - RW
     - [8:0] D in FULL cycles; a write outside ``D_MIN`` to ``D_MAX`` is
       clamped, and a read returns the clamped value
     - 60
   * - 0x00C
     - PT
     - RW
     - [7:0] payload type sent in PSI[0]
     - 0x21
   * - 0x010
     - JC_THRESH
     - RW
     - [12:0] fill threshold T
     - 0
   * - 0x014
     - SYS_MF
     - RW
     - write: [7:0] MFAS, [14:8] OMFI, loaded at the next ``sys_fp``; read:
       the current system MFAS and OMFI
     - 0
   * - 0x020
     - MAP_WDATA_LO
     - RW
     - [31:0] map word bits 31:0
     - 0
   * - 0x024
     - MAP_WDATA_HI
     - RW
     - [31:0] map word bits 63:32
     - 0
   * - 0x028
     - MAP_CMD
     - WO (reads return zero)
     - [5:0] map word 0 to 59 (60 to 63 reach neither map, and a read of them
       returns an undefined word), [8] 1 write shadow, 0 read, [9] read the
       active map instead of the shadow (reads only; writes always go to the
       shadow)
     -
   * - 0x02C
     - MAP_SWAP
     - WO (reads return zero)
     - [0] 1 requests a swap at the next system multiframe boundary
     -
   * - 0x030
     - MAP_STATUS
     - RO
     - [0] busy, [1] swap pending, [2] active map (0 the lower, 1 the upper),
       [8] ``cmd_dropped`` (sticky, cleared by a write of 1 to ERR bit 8)
     - 0
   * - 0x038
     - MAP_RDATA_LO
     - RO
     - [31:0] word from the last MAP_CMD read, kept through a core reset
     - 0
   * - 0x03C
     - MAP_RDATA_HI
     - RO
     - [31:0]
     - 0
   * - 0x040 + 4c
     - STATUS c
     - RO
     - [0] in frame, [1] MFAS lock, [2] OMFI lock, [3] aligned
     - 0
   * - 0x080 + 4c
     - ALARM c
     - W1C
     - [0] OOF seen, [1] multiframe lock lost, [2] ``sof_error``,
       [3] ``offset_error``, [4] ``realign``
     - 0
   * - 0x0A0
     - ERR
     - W1C
     - [0] ``tag_error``, [1] ``fp_error``, [8] ``cmd_dropped``
     - 0
   * - 0x0A4
     - MODE
     - RO
     - [0] core runs HALF, [1] ``core_reset``
     - 0

Sticky bits are set in the core and cleared by a write of 1 from the register
port. A set and a clear in the same transfer leave the bit set.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - MAP_CMD write and a swap decided in the same core cycle
     - the decision wins; the write waits until the copy ends and writes the
       new shadow
   * - MAP_CMD write that reaches the core before the decision
     - writes the current shadow, which becomes active at the boundary
   * - two MAP_SWAP requests before one boundary
     - one swap
   * - MAP_SWAP while a swap is pending
     - no effect
   * - map read, prefetch and copy on the one map macro
     - prefetch first, then copy, then the register command; order is free
       otherwise and never visible at the pins
   * - prefetch, write-back, JC capture and MSI capture on a state macro
     - each has its own fixed word of the container's frame, so they never
       meet
   * - configuration copy during a frame
     - PROV, DELAY and PT take effect in the cycle after the next system frame
       start; JC_THRESH when the copy arrives
   * - register access during core reset
     - see the register port above
   * - core reset and cfg reset together
     - each side does as it does alone; the handshakes restart cleanly
