// Glitch-free core clock mux of ln6 and ln3 with the scan clock on its output gate.
module clk_core_mux (
  input  logic ln6_clk,
  input  logic ln3_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic mode_half,
  input  logic core_rst_n,
  input  logic clear_ln6,
  input  logic clear_ln3,
  output logic core_clk,
  output logic ln3_selected
);

  logic ln6_reset_meta;
  logic ln6_reset_sync;
  logic ln6_reset_seen;
  logic ln6_wipe;
  logic ln6_request;
  logic ln6_stage1;
  logic ln6_stage2;
  logic ln6_enable;

  logic ln3_reset_meta;
  logic ln3_reset_sync;
  logic ln3_reset_seen;
  logic ln3_wipe;
  logic ln3_request;
  logic ln3_stage1;
  logic ln3_stage2;
  logic ln3_enable;

  logic functional;
  logic ln6_select;
  logic ln3_select;
  logic scan_select;

  // RESET WIPE
  // Core reset empties stage 2 and the enable of each chain for one low phase of
  // its own clock, so the chains restart from a known state while the selected
  // clock keeps running. Stage 1 goes on sampling, so the selected clock misses
  // two cycles, not three.
  always_ff @(negedge ln6_clk) begin
    ln6_reset_meta <= ~core_rst_n;
    ln6_reset_sync <= ln6_reset_meta;
    ln6_reset_seen <= ln6_reset_sync;
  end

  assign ln6_wipe = ln6_reset_sync & ~ln6_reset_seen;

  always_ff @(negedge ln3_clk) begin
    ln3_reset_meta <= ~core_rst_n;
    ln3_reset_sync <= ln3_reset_meta;
    ln3_reset_seen <= ln3_reset_sync;
  end

  assign ln3_wipe = ln3_reset_sync & ~ln3_reset_seen;

  // ENABLE CHAINS
  // A chain starts only while every flop of the other chain is low, and its enable
  // rises only when both stages hold the request. A start that loses a race between
  // close edges of the two clocks is then withdrawn before its enable rises.
  assign ln6_request = ~mode_half & ~ln3_stage1 & ~ln3_stage2 & ~ln3_enable;
  assign ln3_request = mode_half & ~ln6_stage1 & ~ln6_stage2 & ~ln6_enable;

  always_ff @(negedge ln6_clk or posedge clear_ln6) begin
    if (clear_ln6) begin
      ln6_stage1 <= 1'b0;
      ln6_stage2 <= 1'b0;
      ln6_enable <= 1'b0;
    end else if (ln6_wipe) begin
      ln6_stage1 <= ln6_request;
      ln6_stage2 <= 1'b0;
      ln6_enable <= 1'b0;
    end else begin
      ln6_stage1 <= ln6_request;
      ln6_stage2 <= ln6_stage1;
      ln6_enable <= ln6_stage1 & ln6_stage2;
    end
  end

  always_ff @(negedge ln3_clk or posedge clear_ln3) begin
    if (clear_ln3) begin
      ln3_stage1 <= 1'b0;
      ln3_stage2 <= 1'b0;
      ln3_enable <= 1'b0;
    end else if (ln3_wipe) begin
      ln3_stage1 <= ln3_request;
      ln3_stage2 <= 1'b0;
      ln3_enable <= 1'b0;
    end else begin
      ln3_stage1 <= ln3_request;
      ln3_stage2 <= ln3_stage1;
      ln3_enable <= ln3_stage1 & ln3_stage2;
    end
  end

  assign ln3_selected = ln3_enable;

  // OUTPUT GATE
  // Case analysis goes on u_out pins A2, B2 and C2, so each has its own driver.
  INVx1_ASAP7_75t_R u_functional (
    .Y (functional),
    .A (scan_mode)
  );

  AND2x2_ASAP7_75t_R u_ln6_select (
    .Y (ln6_select),
    .A (ln6_enable),
    .B (functional)
  );

  AND2x2_ASAP7_75t_R u_ln3_select (
    .Y (ln3_select),
    .A (ln3_enable),
    .B (functional)
  );

  BUFx2_ASAP7_75t_R u_scan_select (
    .Y (scan_select),
    .A (scan_mode)
  );

  AO222x2_ASAP7_75t_R u_out (
    .Y  (core_clk),
    .A1 (ln6_clk),
    .A2 (ln6_select),
    .B1 (ln3_clk),
    .B2 (ln3_select),
    .C1 (scan_clk),
    .C2 (scan_select)
  );

endmodule
