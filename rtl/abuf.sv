// Alignment buffer of eight 256x128 macros with registered macro inputs.
module abuf (
  input  logic          clk,
  input  logic          rst,
  input  logic          slot_wr,

  input  logic          mem_wr_en,
  input  logic [7:0]    mem_wr_addr,
  input  logic [1023:0] mem_wr_data,

  input  logic          mem_rd_en,
  input  logic [7:0]    mem_rd_addr,
  output logic [1023:0] mem_rd_data
);

  // MACRO INPUT REGISTERS
  // A cycle with slot_wr high loads the read of the next cycle, and the other parity
  // loads the write, so the macro writes while slot_wr is high.
  logic          ce_q;
  logic          we_q;
  logic [7:0]    addr_q;
  logic [1023:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else if (slot_wr) begin
      ce_q <= mem_rd_en;
      we_q <= 1'b0;
    end else begin
      ce_q <= mem_wr_en;
      we_q <= mem_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= slot_wr ? mem_rd_addr : mem_wr_addr;
    if (!slot_wr && mem_wr_en) begin
      wdata_q <= mem_wr_data;
    end
  end

  // MACROS
  // Macros 0 to 3 hold the even word of a pair (bits 511:0), macros 4 to 7 the odd word.
  for (genvar i = 0; i < 8; i++) begin : g_macro
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q[128 * i +: 128]),
      .rdata (mem_rd_data[128 * i +: 128])
    );
  end

endmodule
