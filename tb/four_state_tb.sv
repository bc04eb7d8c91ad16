// Four-state reset bench of hob_slice with every input known and the resets as specified.
`timescale 1ns/1ps

module four_state_tb;

  localparam int C = 6;
  localparam int PERIOD = C * 239;
  localparam int FRAMES = 3;
  localparam int SIGNALS = 38;
  localparam int OUTPUTS = 10;

  // DUT PORTS
  logic         ln6_clk = 0, ln3_clk = 0, cfg_clk = 0, scan_clk = 0;
  logic         core_drive = 0, cfg_drive = 0;
  logic         core_float = 0, cfg_float = 0;
  wire          core_rst_n = core_float ? 1'bz : core_drive;
  wire          cfg_rst_n = cfg_float ? 1'bz : cfg_drive;
  logic         mode_half = 0, scan_mode = 0, scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         in_valid = 0, in_sof = 0;
  logic [2:0]   in_tag = '0;
  logic [511:0] in_data = '0;
  wire          out_valid, out_sof;
  wire  [2:0]   out_tag;
  wire  [511:0] out_data;
  logic         sys_fp = 0;
  wire          core_clk;
  logic         reg_req = 0, reg_we = 0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  hob_slice #(.CONTAINERS (C)) dut (
    .in_valid (in_valid), .in_sof (in_sof), .in_tag (in_tag), .in_data (in_data),
    .out_valid (out_valid), .out_sof (out_sof), .out_tag (out_tag), .out_data (out_data),
    .sys_fp (sys_fp), .core_clk (core_clk),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .mode_half (mode_half), .ln6_clk (ln6_clk), .ln3_clk (ln3_clk), .cfg_clk (cfg_clk),
    .scan_clk (scan_clk), .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CLOCKS
  // scan_clk stays low, as the tester leaves it in operation
  always #0.40715 ln6_clk = ~ln6_clk;
  always #0.81435 ln3_clk = ~ln3_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // CHECK TABLE
  // The first OUTPUTS entries are ports, the rest the state behind them.
  string  names [SIGNALS];
  int     unknown [SIGNALS];
  int     checks [SIGNALS];
  realtime first_seen [SIGNALS];
  logic   core_checking = 0, cfg_checking = 0;

  task automatic judge(input int index, input string name, input logic bad);
    names[index] = name;
    checks[index]++;
    if (bad) begin
      if (unknown[index] == 0) begin
        first_seen[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Core side, sampled in the low phase of core_clk
  always @(negedge core_clk) begin
    if (core_checking) begin
      judge(0, "out_valid", $isunknown(out_valid));
      judge(1, "out_sof", $isunknown(out_sof));
      judge(2, "out_tag", $isunknown(out_tag));
      judge(3, "out_data (valid words)", out_valid === 1'b1 && $isunknown(out_data));
      judge(4, "scan_out", $isunknown(scan_out));
      judge(10, "core_rst (synchronized)", $isunknown(dut.core_rst));
      judge(11, "half_sync", $isunknown(dut.half_sync));
      judge(12, "phase", $isunknown(dut.phase));
      judge(13, "frame_start", $isunknown(dut.frame_start));
      judge(14, "frame_par", $isunknown(dut.frame_par));
      judge(15, "slot_wr", $isunknown(dut.slot_wr));
      judge(16, "sys_mfas, sys_omfi", $isunknown({dut.sys_mfas, dut.sys_omfi}));
      judge(17, "drain_count", $isunknown(dut.drain_count));
      judge(18, "datapath_enable", $isunknown(dut.datapath_enable));
      judge(19, "overhead_enable", $isunknown(dut.overhead_enable));
      judge(20, "root gate latches", $isunknown({dut.u_gate_ingress.u_icg.enable_latch,
                                                 dut.u_gate_write.u_icg.enable_latch,
                                                 dut.u_gate_read.u_icg.enable_latch,
                                                 dut.u_gate_overhead.u_icg.enable_latch}));
      judge(21, "cfg_prov", $isunknown(dut.cfg_prov));
      judge(22, "cfg_delay, cfg_pt, cfg_jc_thresh", $isunknown({dut.cfg_delay, dut.cfg_pt, dut.cfg_jc_thresh}));
      judge(23, "cfg_sys_mf_load", $isunknown(dut.cfg_sys_mf_load));
      judge(24, "map_busy, map_pending, map_bank", $isunknown({dut.map_busy, dut.map_pending, dut.map_bank}));
      judge(25, "map_cmd_valid, map_swap_req", $isunknown({dut.map_cmd_valid, dut.map_swap_req}));
      judge(26, "rd_valid, rd_ais", $isunknown({dut.rd_valid, dut.rd_ais}));
      judge(27, "rd_tag (valid words)", dut.rd_valid === 1'b1 && $isunknown(dut.rd_tag));
      judge(28, "oh_valid, oh_ais", $isunknown({dut.oh_valid, dut.oh_ais}));
      judge(29, "egress valid and sof registers", $isunknown({dut.u_egr_oh.insert_valid, dut.u_egr_oh.insert_sof,
                                                               dut.u_egr_oh.out_valid_q}));
      judge(30, "alarm and error pulses", $isunknown({dut.al_oof, dut.al_mf_loss, dut.al_sof, dut.al_offset,
                                                      dut.al_realign, dut.er_tag, dut.er_fp}));
      judge(31, "status bits", $isunknown({dut.st_in_frame, dut.st_mfas_lock, dut.st_omfi_lock, dut.st_aligned}));
      judge(32, "ingress valid", $isunknown({dut.fr_valid, dut.aw_valid}));
      judge(33, "buffer enables", $isunknown({dut.mem_wr_en, dut.mem_rd_en}));
    end
  end

  // Register side, sampled in the low phase of cfg_clk
  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      judge(5, "reg_ack", $isunknown(reg_ack));
      judge(6, "reg_rdata", $isunknown(reg_rdata));
      judge(34, "register port state", $isunknown({dut.u_cfg_regs.port_state, dut.u_cfg_regs.ack_q}));
      judge(35, "clear_ln6, clear_ln3", $isunknown({dut.clear_ln6, dut.clear_ln3}));
      judge(36, "cfg_rst (synchronized)", $isunknown(dut.cfg_rst));
      judge(37, "clock mux enables", $isunknown({dut.u_core_mux.ln6_enable, dut.u_core_mux.ln3_enable}));
    end
  end

  // Both gated outputs must be low for the whole of their reset, from the first cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (core_rst_n !== 1'b1) begin
      judge(8, "out_valid low in core reset", out_valid !== 1'b0);
    end
    if (cfg_rst_n !== 1'b1) begin
      judge(9, "reg_ack low in cfg reset", reg_ack !== 1'b0);
    end
  end

  // The core clock must never be unknown once the resets are released
  always @(core_clk) begin
    if (core_checking) begin
      judge(7, "core_clk", $isunknown(core_clk));
    end
  end

  // FRAME PULSE
  int core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(negedge core_clk) begin
    sys_fp <= core_checking && (core_cycles % PERIOD == 0);
  end

  // REGISTER ACCESS
  // Every register in the map and one address outside it
  logic [11:0] read_list [22] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024,
                                  12'h030, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h080,
                                  12'h084, 12'h088, 12'h08C, 12'h0A0, 12'h0A4, 12'h0FC};

  logic [31:0] read_value;
  int          port_errors = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("PORT no reg_ack for %s of 0x%03h", write ? "write" : "read", address);
      port_errors++;
    end
    read_value = reg_rdata;
    reg_req = 0;
    reg_we = 0;
    while (reg_ack === 1'b1 && waited < 128) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // REPORT
  int finished = 0;
  int valid_words = 0;
  always @(negedge core_clk) begin
    if (core_checking && out_valid === 1'b1) begin
      valid_words++;
    end
  end

  task automatic report();
    int outputs_bad;
    int state_bad;
    outputs_bad = 0;
    state_bad = 0;
    for (int n = 0; n < SIGNALS; n++) begin
      if (n < OUTPUTS && unknown[n] > 0) begin
        $display("UNKNOWN output %s: %0d of %0d samples, first at %.3f ns", names[n], unknown[n], checks[n],
                 first_seen[n]);
        outputs_bad++;
      end else if (n < OUTPUTS) begin
        $display("KNOWN output %s: %0d samples", names[n], checks[n]);
      end else if (unknown[n] > 0) begin
        $display("UNKNOWN state %s: %0d of %0d samples, first at %.3f ns", names[n], unknown[n], checks[n],
                 first_seen[n]);
        state_bad++;
      end else begin
        $display("KNOWN state %s: %0d samples", names[n], checks[n]);
      end
    end
    $display("CORE_CYCLES %0d VALID_WORDS %0d PORT_ERRORS %0d", core_cycles, valid_words, port_errors);
    if (finished) begin
      $display("DONE at %.1f ns", $realtime);
    end else begin
      $display("INCOMPLETE at %.1f ns", $realtime);
    end
  endtask

  // SEQUENCE
  string variant;
  int    core_low;
  int    cfg_low;

  initial begin
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "none";
    end
    if (!$value$plusargs("core_low=%d", core_low)) begin
      core_low = 32;
    end
    if (!$value$plusargs("cfg_low=%d", cfg_low)) begin
      cfg_low = 8;
    end
    if (variant == "float_cfg_reset") begin
      cfg_float = 1;
    end else if (variant == "float_core_reset") begin
      core_float = 1;
    end else if (variant == "no_core_reset") begin
      core_drive = 1;
    end else if (variant == "no_cfg_reset") begin
      cfg_drive = 1;
    end else if (variant != "none") begin
      $display("FATAL: unknown variant %s", variant);
      $finish;
    end

    // Both resets low from time zero with every clock running, each released on the
    // falling cfg_clk edge that ends its low time
    fork
      begin
        repeat (cfg_low) @(posedge cfg_clk);
        @(negedge cfg_clk) cfg_drive = 1;
      end
      begin
        repeat (core_low) @(posedge cfg_clk);
        @(negedge cfg_clk) core_drive = 1;
      end
    join
    cfg_checking = 1;
    @(negedge core_clk or posedge cfg_clk);
    core_checking = 1;

    // Every register once, then container 0 provisioned so egress sends ODU-AIS
    foreach (read_list[n]) begin
      access(0, read_list[n], 32'h0);
      $display("READ 0x%03h = 0x%08h", read_list[n], read_value);
    end
    access(1, 12'h008, 32'd100);
    access(0, 12'h008, 32'h0);
    $display("READ 0x008 = 0x%08h after a write of 100", read_value);
    access(1, 12'h004, 32'h1);
    repeat (FRAMES * PERIOD) @(posedge core_clk);
    access(0, 12'h040, 32'h0);
    $display("READ 0x040 = 0x%08h", read_value);
    finished = 1;
    report();
    $finish;
  end

  // Guard against a run that never gets the clocks or the register port going
  initial begin
    #200000;
    $display("FATAL: timeout at %0t", $realtime);
    report();
    $finish;
  end

endmodule
