// Test mux that puts the register port on the scan clock in scan mode.
module clk_test_mux (
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic select_scan;
  logic select_cfg;

  // The kit has no two-input mux, so the select is the A2 and B2 pair of an AO22
  BUFx2_ASAP7_75t_R u_sel_scan (
    .Y (select_scan),
    .A (scan_mode)
  );

  INVx1_ASAP7_75t_R u_sel_cfg (
    .Y (select_cfg),
    .A (scan_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk),
    .A1 (scan_clk),
    .A2 (select_scan),
    .B1 (cfg_clk),
    .B2 (select_cfg)
  );

endmodule
