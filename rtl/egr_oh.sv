// Egress overhead insertion, path BIP-8 and output register.
module egr_oh #(
  parameter int CONTAINERS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // OVERHEAD PATH
  input  logic         oh_valid,
  input  logic [2:0]   oh_tag,
  input  logic [7:0]   oh_word,
  input  logic         oh_ais,
  input  logic [511:0] oh_data,
  input  logic [7:0]   oh_mfas,
  input  logic [6:0]   oh_omfi,
  input  logic [7:0]   oh_msi,

  // CONFIGURATION
  input  logic [7:0]   cfg_pt,
  input  logic         out_enable,

  // EGRESS
  output logic         out_valid,
  output logic         out_sof,
  output logic [2:0]   out_tag,
  output logic [511:0] out_data
);

  // Byte n of a word is bits 511 - 8n down to 504 - 8n.
  localparam int MFAS_BYTE = 6;
  localparam int BIP_BYTE = 42;
  localparam int PSI_BYTE = 30;
  localparam int OMFI_BYTE = 31;

  logic         insert_valid;
  logic         insert_sof;
  logic [2:0]   insert_tag;
  logic [511:0] insert_data;
  logic [3:0]   insert_row_start;
  logic [7:0]   psi;
  logic [7:0]   bip_insert;
  logic [7:0]   bip_two_back [CONTAINERS];
  logic [7:0]   bip_one_back [CONTAINERS];
  logic [7:0]   bip_sum [CONTAINERS];
  logic [63:0]  opu_mask;
  logic [7:0]   word_bip;
  logic         out_valid_q;

  // PSI BYTE
  always_comb begin
    if (oh_mfas == 8'd0) begin
      psi = cfg_pt;
    end else if (oh_mfas >= 8'd2 && oh_mfas <= 8'd81) begin
      psi = oh_msi;
    end else begin
      psi = 8'd0;
    end
  end

  always_comb begin
    bip_insert = '0;
    for (int c = 0; c < CONTAINERS; c++) begin
      if (oh_tag == 3'(c)) begin
        bip_insert = bip_two_back[c];
      end
    end
  end

  // INSERTION STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_sof <= 1'b0;
    end else begin
      insert_valid <= oh_valid;
      insert_sof <= oh_valid && oh_word == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    insert_tag <= oh_tag;
    insert_row_start[0] <= oh_word == 8'd0;
    insert_row_start[1] <= oh_word == 8'd59;
    insert_row_start[2] <= oh_word == 8'd119;
    insert_row_start[3] <= oh_word == 8'd179;
    insert_data <= oh_data;
    if (!oh_ais) begin
      if (oh_word == 8'd0) begin
        insert_data[511 - 8 * MFAS_BYTE -: 8] <= oh_mfas;
      end
      if (oh_word == 8'd119) begin
        insert_data[511 - 8 * BIP_BYTE -: 8] <= bip_insert;
      end
      if (oh_word == 8'd179) begin
        insert_data[511 - 8 * PSI_BYTE -: 8] <= psi;
        insert_data[511 - 8 * OMFI_BYTE -: 8] <= {1'b0, oh_omfi};
      end
    end
  end

  // OPU AREA OF THE WORD
  // The row overhead is columns 1 to 14, so rows 1 to 4 exclude bytes 0 to 13
  // of word 0, 48 to 61 of word 59, 32 to 45 of word 119 and 16 to 29 of
  // word 179.
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      opu_mask[n] = 1'b1;
      if (insert_row_start[0] && n < 14) begin
        opu_mask[n] = 1'b0;
      end
      if (insert_row_start[1] && n >= 48 && n <= 61) begin
        opu_mask[n] = 1'b0;
      end
      if (insert_row_start[2] && n >= 32 && n <= 45) begin
        opu_mask[n] = 1'b0;
      end
      if (insert_row_start[3] && n >= 16 && n <= 29) begin
        opu_mask[n] = 1'b0;
      end
    end
  end

  always_comb begin
    word_bip = '0;
    for (int n = 0; n < 64; n++) begin
      word_bip = word_bip ^ (insert_data[511 - 8 * n -: 8] & {8{opu_mask[n]}});
    end
  end

  // BIP-8 HISTORY PER CONTAINER
  // The sum of frame n moves to the history at word 0 of frame n + 1 and is
  // sent in word 119 of frame n + 2.
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_bip
    logic update;

    assign update = insert_valid && insert_tag == 3'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        bip_sum[c] <= '0;
        bip_one_back[c] <= '0;
        bip_two_back[c] <= '0;
      end else if (update) begin
        if (insert_sof) begin
          bip_sum[c] <= word_bip;
          bip_one_back[c] <= bip_sum[c];
          bip_two_back[c] <= bip_one_back[c];
        end else begin
          bip_sum[c] <= bip_sum[c] ^ word_bip;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid_q <= insert_valid;
      out_sof <= insert_sof;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= insert_tag;
    out_data <= insert_data;
  end

  assign out_valid = out_valid_q & out_enable;

endmodule
