// Reset synchronizer with asynchronous assertion and synchronous release.
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_n_async
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_async = stage2;

  // Registered copy so the reset tree starts at a plain flop
  always_ff @(posedge clk) begin
    rst <= ~stage2;
  end

endmodule
