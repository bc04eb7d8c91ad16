// Idle bench of hob_slice: clocks and frame pulses run, no container is provisioned.
`timescale 1ns/1ps

module idle_tb;

  localparam int C = 6;
  localparam int PERIOD = C * 239;

  // DUT PORTS
  logic         ln6_clk = 0, ln3_clk = 0, cfg_clk = 0, scan_clk = 0;
  logic         core_rst_n = 0, cfg_rst_n = 0;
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

  hob_slice dut (
    .in_valid, .in_sof, .in_tag, .in_data,
    .out_valid, .out_sof, .out_tag, .out_data,
    .sys_fp, .core_clk,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .mode_half, .ln6_clk, .ln3_clk, .cfg_clk, .scan_clk,
    .core_rst_n, .cfg_rst_n, .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // CLOCKS
  initial begin
    #0.05;
    forever #(0.8143 / 2.0) ln6_clk = !ln6_clk;
  end

  initial begin
    #0.3;
    forever #(1.6287 / 2.0) ln3_clk = !ln3_clk;
  end

  always #5.0 cfg_clk = !cfg_clk;

  initial begin
    #2.5;
    forever #5.0 scan_clk = !scan_clk;
  end

  // FRAME PULSE
  int cycle = 0;

  always @(posedge core_clk) begin
    #0.1;
    sys_fp <= (cycle % PERIOD == 400);
    cycle++;
  end

  // REGISTER PORT
  int errors = 0;

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    reg_we = 0;
    reg_addr = addr;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 8) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("IDLE FAIL no reg_ack for address %03h", addr);
      errors++;
    end
    reg_req = 0;
    while (reg_ack === 1'b1) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  // EGRESS
  // Every slot must stay empty once the reset and the map initialisation are over.
  bit quiet = 0;
  int busy_slots = 0;

  always @(posedge core_clk) if (quiet && out_valid !== 1'b0) busy_slots++;

  // SEQUENCE
  initial begin
    logic [31:0] data;
    real stop_ns;
    int guard;
    if (!$value$plusargs("stop_ns=%f", stop_ns)) stop_ns = 15000.0;

    repeat (10) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1;
    reg_read(12'h000, data);
    if (data !== 32'h484F_0100 + C) begin
      $display("IDLE FAIL ID reads %08h", data);
      errors++;
    end
    repeat (30) @(posedge cfg_clk);
    #1;
    core_rst_n = 1;

    guard = 0;
    do begin
      repeat (20) @(posedge cfg_clk);
      reg_read(12'h030, data);
      guard++;
    end while (data[0] && guard < 100);
    if (data[0]) begin
      $display("IDLE FAIL MAP_STATUS busy does not clear after core reset");
      errors++;
    end
    reg_read(12'h004, data);
    if (data !== 32'h0) begin
      $display("IDLE FAIL PROV reads %08h", data);
      errors++;
    end
    quiet = 1;

    #(stop_ns - $realtime);
    $finish(0);
  end

  // VERDICT
  // The verdict is given at the end of the simulation, because the bench can
  // also share one with the workload bench, whose end then stops both.
  final begin
    $display("IDLE INFO %0d core cycles, %0d egress words while idle", cycle, busy_slots);
    if (!quiet) $display("IDLE FAIL the simulation ended before the slice was idle");
    else if (errors > 0 || busy_slots > 0) $display("IDLE FAIL %0d errors", errors + busy_slots);
    else $display("IDLE PASS");
  end

endmodule
