// Byte alignment of each container's words to its frame.
module ing_rotate #(
  parameter int CONTAINERS = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         fr_valid,
  input  logic [2:0]   fr_tag,
  input  logic [511:0] fr_data,
  input  logic [5:0]   fr_offset,
  input  logic         fr_emit,
  input  logic [7:0]   fr_word,
  input  logic         fr_good,
  input  logic [7:0]   fr_mfas,
  input  logic [6:0]   fr_omfi,

  output logic         aw_valid,
  output logic [2:0]   aw_tag,
  output logic         aw_emit,
  output logic [7:0]   aw_word,
  output logic         aw_good,
  output logic [7:0]   aw_mfas,
  output logic [6:0]   aw_omfi,
  output logic [511:0] aw_data
);

  localparam int C = CONTAINERS;

  // COARSE ROTATION
  // Byte b of the rotated word is byte b + offset of the ingress word.
  logic [511:0] coarse;
  logic [63:0]  from_residual;

  always_comb begin
    coarse = fr_data;
    for (int i = 0; i < 8; i++) begin
      if (fr_offset[5:3] == 3'(i)) begin
        coarse = (fr_data << (64 * i)) | (fr_data >> ((512 - 64 * i) % 512));
      end
    end
    for (int b = 0; b < 64; b++) begin
      from_residual[63 - b] = fr_offset != 6'd0 && b + int'(fr_offset) < 64;
    end
  end

  logic         valid_q;
  logic [2:0]   tag_q;
  logic         emit_q;
  logic [7:0]   word_q;
  logic         good_q;
  logic [7:0]   mfas_q;
  logic [6:0]   omfi_q;
  logic [2:0]   fine_q;
  logic [63:0]  from_residual_q;   // bit 63 - b for byte b
  logic [511:0] coarse_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q           <= fr_tag;
    emit_q          <= fr_emit;
    word_q          <= fr_word;
    good_q          <= fr_good;
    mfas_q          <= fr_mfas;
    omfi_q          <= fr_omfi;
    fine_q          <= fr_offset[2:0];
    from_residual_q <= from_residual;
    coarse_q        <= coarse;
  end

  // FINE ROTATION AND MERGE
  logic [511:0] fine;
  logic [503:0] residual [C];     // bytes 0 to 62 of the previous word, rotated
  logic [503:0] residual_sel;
  logic [511:0] merged;

  always_comb begin
    fine = coarse_q;
    for (int i = 0; i < 8; i++) begin
      if (fine_q == 3'(i)) begin
        fine = (coarse_q << (8 * i)) | (coarse_q >> ((512 - 8 * i) % 512));
      end
    end
    residual_sel = '0;
    for (int c = 0; c < C; c++) begin
      residual_sel = residual_sel | (tag_q == 3'(c) ? residual[c] : 504'd0);
    end
    for (int b = 0; b < 64; b++) begin
      if (b < 63 && from_residual_q[63 - b]) begin
        merged[511 - 8 * b -: 8] = residual_sel[503 - 8 * b -: 8];
      end else begin
        merged[511 - 8 * b -: 8] = fine[511 - 8 * b -: 8];
      end
    end
  end

  for (genvar c = 0; c < C; c++) begin : g_residual
    always_ff @(posedge clk) begin
      if (valid_q && tag_q == 3'(c)) begin
        residual[c] <= fine[511:8];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      aw_emit  <= 1'b0;
    end else begin
      aw_valid <= valid_q;
      aw_emit  <= valid_q && emit_q;
    end
  end

  always_ff @(posedge clk) begin
    aw_tag  <= tag_q;
    aw_word <= word_q;
    aw_good <= good_q;
    aw_mfas <= mfas_q;
    aw_omfi <= omfi_q;
    aw_data <= merged;
  end

endmodule
