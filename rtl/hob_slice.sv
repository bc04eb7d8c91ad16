// Top of the HOB slice: clocking, resets, register port and the datapath units.
module hob_slice #(
  parameter int CONTAINERS = 6
) (
  // Ingress
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [2:0]   in_tag,
  input  logic [511:0] in_data,

  // Egress
  output logic         out_valid,
  output logic         out_sof,
  output logic [2:0]   out_tag,
  output logic [511:0] out_data,

  // Frame pulse and core clock out
  input  logic         sys_fp,
  output logic         core_clk,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Clocks, resets and mode
  input  logic         mode_half,
  input  logic         ln6_clk,
  input  logic         ln3_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  // The core reset is also sampled as data by the mux and register port timers
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         cfg_rst_n,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int C = CONTAINERS;

  // The system frame is 239 words for each of six containers, 1,434 ln6 cycles
  // or one ODU4 frame (1.1677 us), so no other count can be built.
  if (CONTAINERS != 6) begin : g_count_check
    $error("hob_slice is built for six containers, not %0d", CONTAINERS);
  end

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic clk_ingress;
  logic clk_write;
  logic clk_read;
  logic clk_overhead;
  logic clear_ln6;
  logic clear_ln3;
  logic core_rst;
  logic core_rst_n_async;
  logic cfg_rst;
  logic cfg_rst_n_async;
  logic ln3_selected;
  logic half_sync;

  // ROOT GATE CONTROL
  logic [1:0] drain_count;
  logic       datapath_enable;
  logic       overhead_enable;
  logic       datapath_clocked;
  logic       prov_wake;
  logic       map_wake;

  // SYSTEM PHASE
  logic [10:0] phase;
  logic        frame_start;
  logic        frame_par;
  logic [7:0]  sys_mfas;
  logic [6:0]  sys_omfi;
  logic        slot_wr;
  logic        half;
  logic        er_fp;

  // CONFIGURATION
  logic [C-1:0] cfg_prov;
  logic [8:0]   cfg_delay;
  logic [7:0]   cfg_pt;
  logic [12:0]  cfg_jc_thresh;
  logic         cfg_sys_mf_load;
  logic [14:0]  cfg_sys_mf;

  // STATUS AND ALARMS
  logic [C-1:0] st_in_frame;
  logic [C-1:0] st_mfas_lock;
  logic [C-1:0] st_omfi_lock;
  logic [C-1:0] st_aligned;
  logic [C-1:0] al_oof;
  logic [C-1:0] al_mf_loss;
  logic [C-1:0] al_sof;
  logic [C-1:0] al_offset;
  logic [C-1:0] al_realign;
  logic         er_tag;

  // INGRESS
  logic         fr_valid;
  logic [2:0]   fr_tag;
  logic [511:0] fr_data;
  logic [5:0]   fr_offset;
  logic         fr_emit;
  logic [7:0]   fr_word;
  logic         fr_good;
  logic [7:0]   fr_mfas;
  logic [6:0]   fr_omfi;
  logic         aw_valid;
  logic [2:0]   aw_tag;
  logic         aw_emit;
  logic [7:0]   aw_word;
  logic         aw_good;
  logic [7:0]   aw_mfas;
  logic [6:0]   aw_omfi;
  logic [511:0] aw_data;

  // BUFFER
  logic            mem_wr_en;
  logic [7:0]      mem_wr_addr;
  logic [1023:0]   mem_wr_data;
  logic            mem_rd_en;
  logic [7:0]      mem_rd_addr;
  logic [1023:0]   mem_rd_data;
  logic [2*C-1:0]  rec_valid;
  logic [16*C-1:0] rec_entry;
  logic [16*C-1:0] rec_mfas;
  logic [14*C-1:0] rec_omfi;
  logic [48*C-1:0] rec_jc;
  logic [16*C-1:0] rec_psi;

  // BUFFER TO OVERHEAD
  logic         rd_valid;
  logic [2:0]   rd_tag;
  logic [7:0]   rd_word;
  logic         rd_ais;
  logic [511:0] rd_data;
  logic [7:0]   rd_mfas_in;
  logic [6:0]   rd_omfi_in;
  logic [23:0]  rd_jc_in;
  logic [7:0]   rd_psi_in;

  // OVERHEAD
  logic         map_lookup_valid;
  logic         map_lookup_bank;
  logic [8:0]   map_lookup_index;
  logic [6:0]   map_lookup_slot;
  logic         map_cmd_valid;
  logic         map_cmd_write;
  logic         map_cmd_active;
  logic [5:0]   map_cmd_word;
  logic [63:0]  map_cmd_data;
  logic         map_cmd_done;
  logic [63:0]  map_rdata;
  logic         map_swap_req;
  logic         map_busy;
  logic         map_pending;
  logic         map_bank;
  logic         map_bank_next;
  logic         oh_valid;
  logic [2:0]   oh_tag;
  logic [7:0]   oh_word;
  logic         oh_ais;
  logic [511:0] oh_data;
  logic [7:0]   oh_mfas;
  logic [6:0]   oh_omfi;
  logic [7:0]   oh_msi;

  // CLOCKS
  clk_core_mux u_core_mux (
    .ln6_clk      (ln6_clk),
    .ln3_clk      (ln3_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .mode_half    (mode_half),
    .core_rst_n   (core_rst_n),
    .clear_ln6    (clear_ln6),
    .clear_ln3    (clear_ln3),
    .core_clk     (core_clk),
    .ln3_selected (ln3_selected)
  );

  clk_test_mux u_cfg_mux (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_cfg)
  );

  // Root gates, one per datapath unit group
  clk_gate u_gate_ingress (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_ingress)
  );

  clk_gate u_gate_write (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  clk_gate u_gate_read (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  clk_gate u_gate_overhead (
    .clk       (core_clk),
    .enable    (overhead_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_overhead)
  );

  // RESETS AND MODE
  rst_sync u_rst_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rst         (core_rst),
    .rst_n_async (core_rst_n_async)
  );

  rst_sync u_rst_cfg (
    .clk         (clk_cfg),
    .rst_n       (cfg_rst_n),
    .rst         (cfg_rst),
    .rst_n_async (cfg_rst_n_async)
  );

  // The core runs HALF only once ln3 drives core_clk, so a mode_half pulse that the
  // mux never hands over leaves the phase step and the schedule alone.
  sync_2ff u_sync_mode (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ln3_selected),
    .q   (half_sync)
  );

  // ROOT GATE ENABLES
  // The datapath gates stay open through reset, while a container is or is
  // about to be provisioned, and for three frame starts after both end. That
  // covers the map and state initialisation and drains egress to out_valid low.
  always_ff @(posedge core_clk) begin
    if (core_rst | prov_wake) begin
      drain_count <= 2'd3;
    end else if (frame_start & (drain_count != 2'd0)) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  // The overhead gate also opens for a map command or swap, one cycle ahead
  // of the request so that slot_map sees it.
  always_ff @(posedge core_clk) begin
    datapath_enable <= core_rst | prov_wake | (drain_count != 2'd0);
    overhead_enable <= core_rst | prov_wake | (drain_count != 2'd0) | map_wake | map_busy | map_pending;
    datapath_clocked <= datapath_enable;
  end

  // SYSTEM PHASE AND REGISTERS
  // sys_phase, the core side of cfg_regs, the synchronizers and the gate
  // enables take core_clk ahead of the root gates. An always-enabled gate is
  // not used, because OpenSTA propagates no clock through an ICG whose ENA or
  // SE is constant.
  sys_phase #(
    .CONTAINERS (C)
  ) u_sys_phase (
    .clk             (core_clk),
    .rst             (core_rst),
    .sys_fp          (sys_fp),
    .half_sync       (half_sync),
    .cfg_sys_mf_load (cfg_sys_mf_load),
    .cfg_sys_mf      (cfg_sys_mf),
    .phase           (phase),
    .frame_start     (frame_start),
    .frame_par       (frame_par),
    .sys_mfas        (sys_mfas),
    .sys_omfi        (sys_omfi),
    .slot_wr         (slot_wr),
    .half            (half),
    .er_fp           (er_fp)
  );

  // Alarm pulses from a gated unit count only in the cycle after a clock edge
  // reached it, because a pulse register holds its value while the gate is shut.
  cfg_regs #(
    .CONTAINERS (C)
  ) u_cfg_regs (
    .cfg_clk         (clk_cfg),
    .cfg_rst         (cfg_rst),
    .cfg_rst_n_async (cfg_rst_n_async),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr[11:2]),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_rst_n      (core_rst_n),
    .mode_half       (mode_half),
    .clear_ln6       (clear_ln6),
    .clear_ln3       (clear_ln3),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .frame_start     (frame_start),
    .half            (half),
    .sys_mfas        (sys_mfas),
    .sys_omfi        (sys_omfi),
    .cfg_prov        (cfg_prov),
    .cfg_delay       (cfg_delay),
    .cfg_pt          (cfg_pt),
    .cfg_jc_thresh   (cfg_jc_thresh),
    .cfg_sys_mf_load (cfg_sys_mf_load),
    .cfg_sys_mf      (cfg_sys_mf),
    .prov_wake       (prov_wake),
    .map_cmd_valid   (map_cmd_valid),
    .map_cmd_write   (map_cmd_write),
    .map_cmd_active  (map_cmd_active),
    .map_cmd_word    (map_cmd_word),
    .map_cmd_data    (map_cmd_data),
    .map_cmd_done    (map_cmd_done),
    .map_rdata       (map_rdata),
    .map_swap_req    (map_swap_req),
    .map_wake        (map_wake),
    .map_busy        (map_busy),
    .map_pending     (map_pending),
    .map_bank        (map_bank),
    .st_in_frame     (st_in_frame),
    .st_mfas_lock    (st_mfas_lock),
    .st_omfi_lock    (st_omfi_lock),
    .st_aligned      (st_aligned),
    .al_oof          (al_oof & {C{datapath_clocked}}),
    .al_mf_loss      (al_mf_loss & {C{datapath_clocked}}),
    .al_sof          (al_sof & {C{datapath_clocked}}),
    .al_offset       (al_offset & {C{datapath_clocked}}),
    .al_realign      (al_realign & {C{datapath_clocked}}),
    .er_tag          (er_tag & datapath_clocked),
    .er_fp           (er_fp)
  );

  // INGRESS
  ing_frame #(
    .CONTAINERS (C)
  ) u_ing_frame (
    .clk          (clk_ingress),
    .rst          (core_rst),
    .half         (half),
    .cfg_prov     (cfg_prov),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_tag       (in_tag),
    .in_data      (in_data),
    .aw_valid     (aw_valid),
    .aw_emit      (aw_emit),
    .aw_tag       (aw_tag),
    .aw_word      (aw_word),
    .aw_data      (aw_data),
    .fr_valid     (fr_valid),
    .fr_tag       (fr_tag),
    .fr_data      (fr_data),
    .fr_offset    (fr_offset),
    .fr_emit      (fr_emit),
    .fr_word      (fr_word),
    .fr_good      (fr_good),
    .fr_mfas      (fr_mfas),
    .fr_omfi      (fr_omfi),
    .st_in_frame  (st_in_frame),
    .st_mfas_lock (st_mfas_lock),
    .st_omfi_lock (st_omfi_lock),
    .al_oof       (al_oof),
    .al_mf_loss   (al_mf_loss),
    .al_sof       (al_sof),
    .al_realign   (al_realign),
    .er_tag       (er_tag)
  );

  ing_rotate #(
    .CONTAINERS (C)
  ) u_ing_rotate (
    .clk       (clk_ingress),
    .rst       (core_rst),
    .fr_valid  (fr_valid),
    .fr_tag    (fr_tag),
    .fr_data   (fr_data),
    .fr_offset (fr_offset),
    .fr_emit   (fr_emit),
    .fr_word   (fr_word),
    .fr_good   (fr_good),
    .fr_mfas   (fr_mfas),
    .fr_omfi   (fr_omfi),
    .aw_valid  (aw_valid),
    .aw_tag    (aw_tag),
    .aw_emit   (aw_emit),
    .aw_word   (aw_word),
    .aw_good   (aw_good),
    .aw_mfas   (aw_mfas),
    .aw_omfi   (aw_omfi),
    .aw_data   (aw_data)
  );

  // ALIGNMENT BUFFER
  abuf_write #(
    .CONTAINERS (C)
  ) u_abuf_write (
    .clk         (clk_write),
    .rst         (core_rst),
    .phase       (phase),
    .frame_par   (frame_par),
    .half        (half),
    .slot_wr     (slot_wr),
    .cfg_prov    (cfg_prov),
    .aw_valid    (aw_valid),
    .aw_tag      (aw_tag),
    .aw_emit     (aw_emit),
    .aw_word     (aw_word),
    .aw_good     (aw_good),
    .aw_mfas     (aw_mfas),
    .aw_omfi     (aw_omfi),
    .aw_data     (aw_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .rec_valid   (rec_valid),
    .rec_entry   (rec_entry),
    .rec_mfas    (rec_mfas),
    .rec_omfi    (rec_omfi),
    .rec_jc      (rec_jc),
    .rec_psi     (rec_psi),
    .st_aligned  (st_aligned),
    .al_offset   (al_offset)
  );

  abuf u_abuf (
    .clk         (clk_write),
    .rst         (core_rst),
    .slot_wr     (slot_wr),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_addr (mem_rd_addr),
    .mem_rd_data (mem_rd_data)
  );

  abuf_read #(
    .CONTAINERS (C)
  ) u_abuf_read (
    .clk         (clk_read),
    .rst         (core_rst),
    .phase       (phase),
    .frame_par   (frame_par),
    .half        (half),
    .slot_wr     (slot_wr),
    .cfg_prov    (cfg_prov),
    .cfg_delay   (cfg_delay),
    .rec_valid   (rec_valid),
    .rec_entry   (rec_entry),
    .rec_mfas    (rec_mfas),
    .rec_omfi    (rec_omfi),
    .rec_jc      (rec_jc),
    .rec_psi     (rec_psi),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_addr (mem_rd_addr),
    .mem_rd_data (mem_rd_data),
    .rd_valid    (rd_valid),
    .rd_tag      (rd_tag),
    .rd_word     (rd_word),
    .rd_ais      (rd_ais),
    .rd_data     (rd_data),
    .rd_mfas_in  (rd_mfas_in),
    .rd_omfi_in  (rd_omfi_in),
    .rd_jc_in    (rd_jc_in),
    .rd_psi_in   (rd_psi_in)
  );

  // OVERHEAD
  just_unit #(
    .CONTAINERS (C)
  ) u_just_unit (
    .clk              (clk_overhead),
    .rst              (core_rst),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_word          (rd_word),
    .rd_ais           (rd_ais),
    .rd_data          (rd_data),
    .rd_mfas_in       (rd_mfas_in),
    .rd_omfi_in       (rd_omfi_in),
    .rd_jc_in         (rd_jc_in),
    .rd_psi_in        (rd_psi_in),
    .sys_mfas         (sys_mfas),
    .sys_omfi         (sys_omfi),
    .cfg_jc_thresh    (cfg_jc_thresh),
    .map_bank         (map_bank),
    .map_bank_next    (map_bank_next),
    .map_lookup_valid (map_lookup_valid),
    .map_lookup_bank  (map_lookup_bank),
    .map_lookup_index (map_lookup_index),
    .map_lookup_slot  (map_lookup_slot),
    .oh_valid         (oh_valid),
    .oh_tag           (oh_tag),
    .oh_word          (oh_word),
    .oh_ais           (oh_ais),
    .oh_data          (oh_data),
    .oh_mfas          (oh_mfas),
    .oh_omfi          (oh_omfi),
    .oh_msi           (oh_msi)
  );

  slot_map #(
    .CONTAINERS (C)
  ) u_slot_map (
    .clk              (clk_overhead),
    .rst              (core_rst),
    .frame_start      (frame_start),
    .sys_omfi         (sys_omfi),
    .map_lookup_valid (map_lookup_valid),
    .map_lookup_bank  (map_lookup_bank),
    .map_lookup_index (map_lookup_index),
    .map_lookup_slot  (map_lookup_slot),
    .map_cmd_valid    (map_cmd_valid),
    .map_cmd_write    (map_cmd_write),
    .map_cmd_active   (map_cmd_active),
    .map_cmd_word     (map_cmd_word),
    .map_cmd_data     (map_cmd_data),
    .map_cmd_done     (map_cmd_done),
    .map_rdata        (map_rdata),
    .map_swap_req     (map_swap_req),
    .map_busy         (map_busy),
    .map_pending      (map_pending),
    .map_bank         (map_bank),
    .map_bank_next    (map_bank_next)
  );

  egr_oh #(
    .CONTAINERS (C)
  ) u_egr_oh (
    .clk        (clk_overhead),
    .rst        (core_rst),
    .oh_valid   (oh_valid),
    .oh_tag     (oh_tag),
    .oh_word    (oh_word),
    .oh_ais     (oh_ais),
    .oh_data    (oh_data),
    .oh_mfas    (oh_mfas),
    .oh_omfi    (oh_omfi),
    .oh_msi     (oh_msi),
    .cfg_pt     (cfg_pt),
    .out_enable (core_rst_n_async),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_tag    (out_tag),
    .out_data   (out_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
