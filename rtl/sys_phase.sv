// System frame phase, multiframe counters and slot parity.
module sys_phase #(
  parameter int CONTAINERS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sys_fp,
  input  logic        half_sync,
  input  logic        cfg_sys_mf_load,
  input  logic [14:0] cfg_sys_mf,
  output logic [10:0] phase,
  output logic        frame_start,
  output logic        frame_par,
  output logic [7:0]  sys_mfas,
  output logic [6:0]  sys_omfi,
  output logic        slot_wr,
  output logic        half,
  output logic        er_fp
);

  localparam int PERIOD = 239 * CONTAINERS;

  logic        fp_q;
  logic        fp_seen;
  logic        half_q;
  logic        load_pending;
  logic [14:0] load_value;
  logic [10:0] phase_base;
  logic [11:0] phase_step;
  logic [10:0] phase_next;
  logic        wrap;
  logic        restart;
  logic [1:0]  since_wrap;
  logic        late_fp;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      fp_q <= 1'b0;
    end else begin
      fp_q <= sys_fp;
    end
  end

  assign half = half_sync;

  // PHASE COUNT
  // HALF steps by two from an even phase. A switch from FULL at an odd phase rounds
  // it up, because the frame start and the read grid sync compare it with even values.
  assign phase_base = {phase[10:1], phase[0] & ~half};
  assign phase_step = {1'b0, phase_base} + (half ? 12'd2 : 12'd1);
  assign wrap = phase_step >= 12'(PERIOD);
  assign phase_next = wrap ? 11'(phase_step - 12'(PERIOD)) : phase_step[10:0];
  assign late_fp = fp_q & ~wrap & (since_wrap != 2'd3);
  assign restart = (fp_q & ~late_fp) | wrap;

  // A pulse up to three cycles after a free-running wrap (the first pulse on a
  // new clock after a mode switch) restarts the phase but starts no frame, so
  // the frame parity and the multiframe counters advance once per frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      since_wrap <= 2'd3;
    end else if (wrap & ~fp_q) begin
      since_wrap <= 2'd0;
    end else if (fp_q) begin
      since_wrap <= 2'd3;
    end else if (since_wrap != 2'd3) begin
      since_wrap <= since_wrap + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (fp_q) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  assign frame_start = phase == '0;

  // Only a pulse that lands off the free-running wrap is an error. The first
  // pulse after reset or after a mode change only sets the phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      fp_seen <= 1'b0;
      half_q <= 1'b0;
      er_fp <= 1'b0;
    end else begin
      half_q <= half;
      er_fp <= fp_q & fp_seen & ~wrap;
      if (half != half_q) begin
        fp_seen <= 1'b0;
      end else if (fp_q) begin
        fp_seen <= 1'b1;
      end
    end
  end

  // MULTIFRAME COUNTERS
  // A SYS_MF load waits for a pulse, so that it aligns to the system frame
  // pulse and not to a free-running wrap. A late pulse takes it too and
  // overwrites the step of the wrap just before, so the frame it restarts
  // carries the loaded values.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_value <= '0;
    end else if (cfg_sys_mf_load) begin
      load_pending <= 1'b1;
      load_value <= cfg_sys_mf;
    end else if (fp_q) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_par <= 1'b0;
    end else if (restart) begin
      frame_par <= ~frame_par;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sys_mfas <= '0;
      sys_omfi <= '0;
    end else if (load_pending & fp_q) begin
      sys_mfas <= load_value[7:0];
      sys_omfi <= (load_value[14:8] >= 7'd80) ? 7'd0 : load_value[14:8];
    end else if (restart) begin
      sys_mfas <= sys_mfas + 8'd1;
      sys_omfi <= (sys_omfi == 7'd79) ? 7'd0 : sys_omfi + 7'd1;
    end
  end

  // SLOT PARITY
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_wr <= 1'b0;
    end else begin
      slot_wr <= ~slot_wr;
    end
  end

endmodule
