// Frame search, frame tracking and multiframe tracking for each ingress container.
module ing_frame #(
  parameter int CONTAINERS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  half,
  input  logic [CONTAINERS-1:0] cfg_prov,

  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic [2:0]            in_tag,
  input  logic [511:0]          in_data,

  input  logic                  aw_valid,      // aligned stream, multiframe bytes only
  input  logic                  aw_emit,
  input  logic [2:0]            aw_tag,
  input  logic [7:0]            aw_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]          aw_data,       // bytes 6 and 31 are used
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  fr_valid,
  output logic [2:0]            fr_tag,
  output logic [511:0]          fr_data,
  output logic [5:0]            fr_offset,
  output logic                  fr_emit,
  output logic [7:0]            fr_word,
  output logic                  fr_good,
  output logic [7:0]            fr_mfas,
  output logic [6:0]            fr_omfi,

  output logic [CONTAINERS-1:0] st_in_frame,
  output logic [CONTAINERS-1:0] st_mfas_lock,
  output logic [CONTAINERS-1:0] st_omfi_lock,
  output logic [CONTAINERS-1:0] al_oof,
  output logic [CONTAINERS-1:0] al_mf_loss,
  output logic [CONTAINERS-1:0] al_sof,
  output logic [CONTAINERS-1:0] al_realign,
  output logic                  er_tag
);

  localparam int C = CONTAINERS;

  localparam logic [1:0] SEARCH    = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] IN_FRAME  = 2'd2;

  localparam int LAST_WORD = 238;
  localparam int OMFI_WORD = 179;

  // PROVISIONED TAGS
  logic [7:0] prov_by_tag;
  logic       tag_ok;

  always_comb begin
    prov_by_tag = '0;
    for (int c = 0; c < C; c++) begin
      prov_by_tag[c] = cfg_prov[c] && (!half || c < C / 2);
    end
  end

  assign tag_ok = prov_by_tag[in_tag];

  // FAS BYTE COMPARES
  logic [63:0] byte_f6;
  logic [63:0] byte_28;
  logic [58:0] fas_in_word;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      byte_f6[b] = in_data[511 - 8 * b -: 8] == 8'hF6;
      byte_28[b] = in_data[511 - 8 * b -: 8] == 8'h28;
    end
    for (int p = 0; p < 59; p++) begin
      fas_in_word[p] = byte_f6[p] && byte_f6[p + 1] && byte_f6[p + 2]
                    && byte_28[p + 3] && byte_28[p + 4] && byte_28[p + 5];
    end
  end

  // INPUT REGISTER
  logic [C-1:0] hit;
  logic         sof_q;
  logic [2:0]   tag_q;
  logic [511:0] data_q;
  logic [58:0]  fas_q;
  logic [1:0]   head_f6_q;    // bytes 0 and 1
  logic [4:0]   head_28_q;    // bytes 0 to 4
  logic [4:0]   tail_f6_q;    // bytes 59 to 63
  logic [1:0]   tail_28_q;    // bytes 62 and 63

  always_ff @(posedge clk) begin
    if (rst) begin
      hit    <= '0;
      er_tag <= 1'b0;
    end else begin
      for (int c = 0; c < C; c++) begin
        hit[c] <= in_valid && tag_ok && in_tag == 3'(c);
      end
      er_tag <= in_valid && !tag_ok;
    end
  end

  always_ff @(posedge clk) begin
    sof_q     <= in_sof;
    tag_q     <= in_tag;
    data_q    <= in_data;
    fas_q     <= fas_in_word;
    head_f6_q <= byte_f6[1:0];
    head_28_q <= byte_28[4:0];
    tail_f6_q <= byte_f6[63:59];
    tail_28_q <= byte_28[63:62];
  end

  // FIRST IN-WORD MATCH
  // Eight groups of eight keep the priority encoder shallow.
  logic [7:0]  group_any;
  logic [2:0]  group_low [8];
  logic [7:0]  group_first;
  logic [5:0]  word_first;
  logic        word_any;
  logic [63:0] fas_wide;

  assign fas_wide = {5'b0, fas_q};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |fas_wide[8 * g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (fas_wide[8 * g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group_first = group_any & ~(group_any - 8'd1);
    word_first = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) begin
        word_first = {3'(g), group_low[g]};
      end
    end
    word_any = |group_any;
  end

  // MULTIFRAME BYTES OF THE ALIGNED STREAM
  logic [7:0] mfas_byte;
  logic [7:0] omfi_byte;

  always_ff @(posedge clk) begin
    mfas_byte <= aw_data[511 - 8 * 6 -: 8];
    omfi_byte <= aw_data[511 - 8 * 31 -: 8];
  end

  // PER-CONTAINER TRACKERS
  logic [1:0] state      [C];
  logic [5:0] offset     [C];
  logic [7:0] word_count [C];    // ingress word within the frame
  logic [7:0] aligned    [C];    // aligned word completed by the ingress word
  logic [2:0] miss       [C];
  logic [5:0] ref_offset [C];
  logic [7:0] ref_count  [C];
  logic       had_frame  [C];
  logic [4:0] tail_f6    [C];
  logic [1:0] tail_28    [C];

  logic [7:0] mfas_exp   [C];
  logic [1:0] mfas_run   [C];
  logic [2:0] mfas_miss  [C];
  logic [6:0] omfi_exp   [C];
  logic [1:0] omfi_run   [C];
  logic [2:0] omfi_miss  [C];
  logic       mfas_known [C];    // mfas_exp taken in this in-frame period
  logic       omfi_known [C];

  logic [7:0] aligned_cur [C];
  logic       emit        [C];
  logic       good        [C];

  for (genvar c = 0; c < C; c++) begin : g_track

    logic [4:0]  straddle;
    logic [63:0] match;
    logic        straddle_any;
    logic [2:0]  straddle_low;
    logic        found;
    logic [5:0]  found_offset;
    logic        check_now;
    logic        fas_seen;
    logic [1:0]  state_next;
    logic [2:0]  miss_next;
    logic        lost;
    logic        acquired;
    logic        mfas_lock;
    logic        omfi_lock;
    logic        mfas_lock_next;
    logic        omfi_lock_next;

    // FAS across the word boundary
    always_comb begin
      straddle[0] = tail_f6[c][0] && tail_f6[c][1] && tail_f6[c][2] && tail_28[c][0] && tail_28[c][1]
                 && head_28_q[0];
      straddle[1] = tail_f6[c][1] && tail_f6[c][2] && tail_f6[c][3] && tail_28[c][1]
                 && head_28_q[0] && head_28_q[1];
      straddle[2] = tail_f6[c][2] && tail_f6[c][3] && tail_f6[c][4]
                 && head_28_q[0] && head_28_q[1] && head_28_q[2];
      straddle[3] = tail_f6[c][3] && tail_f6[c][4] && head_f6_q[0]
                 && head_28_q[1] && head_28_q[2] && head_28_q[3];
      straddle[4] = tail_f6[c][4] && head_f6_q[0] && head_f6_q[1]
                 && head_28_q[2] && head_28_q[3] && head_28_q[4];
      straddle_any = |straddle;
      straddle_low = 3'd0;
      for (int i = 4; i >= 0; i--) begin
        if (straddle[i]) begin
          straddle_low = 3'(i);
        end
      end
    end

    assign match = {straddle, fas_q};

    // Search and tracking
    // The search result only selects constants behind the counter increments, which
    // keeps the priority encoder off the adders.
    logic       search_hit;
    logic       in_frame_next;
    logic [7:0] count_inc;
    logic [7:0] aligned_inc;
    logic [7:0] ref_inc;
    logic [7:0] count_next;
    logic [7:0] aligned_next;
    logic [7:0] ref_next;

    always_comb begin
      found        = straddle_any || word_any;
      found_offset = straddle_any ? 6'd59 + 6'(straddle_low) : word_first;
      check_now    = offset[c] >= 6'd59 ? word_count[c] == 8'd1 : word_count[c] == 8'd0;
      fas_seen     = match[offset[c]];
      search_hit   = state[c] == SEARCH && found;

      state_next = state[c];
      miss_next  = miss[c];
      lost       = 1'b0;

      case (state[c])
        SEARCH: begin
          if (found) begin
            state_next = CANDIDATE;
          end
        end
        CANDIDATE: begin
          if (check_now) begin
            state_next = fas_seen ? IN_FRAME : SEARCH;
            miss_next  = 3'd0;
          end
        end
        default: begin
          if (check_now) begin
            if (fas_seen) begin
              miss_next = 3'd0;
            end else if (miss[c] == 3'd4) begin
              state_next = SEARCH;
              lost       = 1'b1;
            end else begin
              miss_next = miss[c] + 3'd1;
            end
          end
        end
      endcase

      in_frame_next = state[c] == CANDIDATE ? check_now && fas_seen : state[c] == IN_FRAME && !lost;
      acquired      = state[c] == CANDIDATE && check_now && fas_seen;

      count_inc   = word_count[c] == 8'(LAST_WORD) ? 8'd0 : word_count[c] + 8'd1;
      aligned_inc = aligned[c] == 8'(LAST_WORD) ? 8'd0 : aligned[c] + 8'd1;
      ref_inc     = ref_count[c] == 8'(LAST_WORD) ? 8'd0 : ref_count[c] + 8'd1;
      ref_next    = state[c] == IN_FRAME ? count_inc : ref_inc;

      // A straddling match makes this word 1 of the candidate frame, an in-word match word 0.
      count_next   = count_inc;
      aligned_next = aligned_inc;
      if (search_hit) begin
        count_next   = straddle_any ? 8'd2 : 8'd1;
        aligned_next = (straddle_any || fas_q[0]) ? 8'd1 : 8'd0;
      end

      aligned_cur[c] = aligned[c];
      emit[c]        = state[c] == IN_FRAME || in_frame_next;
      good[c]        = in_frame_next && mfas_lock && omfi_lock;
    end

    always_ff @(posedge clk) begin
      if (rst || !prov_by_tag[c]) begin
        state[c]     <= SEARCH;
        miss[c]      <= '0;
        had_frame[c] <= 1'b0;
        al_oof[c]     <= 1'b0;
        al_sof[c]     <= 1'b0;
        al_realign[c] <= 1'b0;
      end else begin
        al_oof[c]     <= hit[c] && lost;
        al_sof[c]     <= hit[c] && state[c] == IN_FRAME && sof_q != (word_count[c] == 8'd0);
        al_realign[c] <= hit[c] && acquired && had_frame[c]
                         && (offset[c] != ref_offset[c] || word_count[c] != ref_count[c]);
        if (hit[c]) begin
          state[c] <= state_next;
          miss[c]  <= miss_next;
          if (acquired) begin
            had_frame[c] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hit[c]) begin
        word_count[c] <= count_next;
        aligned[c]    <= aligned_next;
        ref_count[c]  <= ref_next;
        tail_f6[c]    <= tail_f6_q;
        tail_28[c]    <= tail_28_q;
        if (search_hit) begin
          offset[c] <= found_offset;
        end
        if (acquired) begin
          ref_offset[c] <= offset[c];
        end
      end
    end

    // Multiframe lock from the aligned stream
    logic       mf_hit;
    logic       om_hit;
    logic [7:0] mfas_rx;
    logic [7:0] omfi_rx;
    logic       mfas_ok;
    logic       omfi_ok;

    always_ff @(posedge clk) begin
      if (rst) begin
        mf_hit <= 1'b0;
        om_hit <= 1'b0;
      end else begin
        mf_hit <= aw_valid && aw_emit && aw_tag == c && aw_word == 8'd0;
        om_hit <= aw_valid && aw_emit && aw_tag == c && aw_word == 8'(OMFI_WORD);
      end
    end

    assign mfas_rx = mfas_byte;
    assign omfi_rx = omfi_byte;
    // The first frame in frame only sets the expected values. Values left from an
    // earlier acquisition are stale and could pass that frame as a successor.
    assign mfas_ok = mfas_known[c] && mfas_rx == mfas_exp[c];
    assign omfi_ok = omfi_known[c] && omfi_rx == {1'b0, omfi_exp[c]};

    assign mfas_lock = mfas_run[c] == 2'd2;
    assign omfi_lock = omfi_run[c] == 2'd2;

    always_comb begin
      mfas_lock_next = mfas_lock;
      omfi_lock_next = omfi_lock;
      if (state[c] != IN_FRAME) begin
        mfas_lock_next = 1'b0;
        omfi_lock_next = 1'b0;
      end else begin
        if (mf_hit && !mfas_ok && mfas_lock && mfas_miss[c] == 3'd4) begin
          mfas_lock_next = 1'b0;
        end else if (mf_hit && mfas_ok && mfas_run[c] == 2'd1) begin
          mfas_lock_next = 1'b1;
        end
        if (om_hit && !omfi_ok && omfi_lock && omfi_miss[c] == 3'd4) begin
          omfi_lock_next = 1'b0;
        end else if (om_hit && omfi_ok && omfi_run[c] == 2'd1) begin
          omfi_lock_next = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !prov_by_tag[c]) begin
        mfas_run[c]   <= '0;
        mfas_miss[c]  <= '0;
        mfas_known[c] <= 1'b0;
        omfi_run[c]   <= '0;
        omfi_miss[c]  <= '0;
        omfi_known[c] <= 1'b0;
        al_mf_loss[c] <= 1'b0;
      end else begin
        al_mf_loss[c] <= (mfas_lock && !mfas_lock_next) || (omfi_lock && !omfi_lock_next);
        if (state[c] != IN_FRAME) begin
          mfas_run[c]   <= '0;
          mfas_miss[c]  <= '0;
          mfas_known[c] <= 1'b0;
          omfi_run[c]   <= '0;
          omfi_miss[c]  <= '0;
          omfi_known[c] <= 1'b0;
        end else begin
          if (mf_hit) begin
            mfas_known[c] <= 1'b1;
            if (mfas_lock) begin
              mfas_miss[c] <= mfas_ok ? 3'd0 : mfas_miss[c] + 3'd1;
              mfas_run[c]  <= mfas_lock_next ? 2'd2 : 2'd0;
            end else begin
              mfas_miss[c] <= 3'd0;
              mfas_run[c]  <= mfas_ok ? mfas_run[c] + 2'd1 : 2'd0;
            end
          end
          if (om_hit) begin
            omfi_known[c] <= 1'b1;
            if (omfi_lock) begin
              omfi_miss[c] <= omfi_ok ? 3'd0 : omfi_miss[c] + 3'd1;
              omfi_run[c]  <= omfi_lock_next ? 2'd2 : 2'd0;
            end else begin
              omfi_miss[c] <= 3'd0;
              omfi_run[c]  <= omfi_ok ? omfi_run[c] + 2'd1 : 2'd0;
            end
          end
        end
      end
    end

    // Expected values of the next frame: counted on in lock, taken from the byte otherwise.
    always_ff @(posedge clk) begin
      if (mf_hit) begin
        mfas_exp[c] <= (mfas_lock && mfas_lock_next) ? mfas_exp[c] + 8'd1 : mfas_rx + 8'd1;
      end
      if (om_hit) begin
        if (omfi_lock && omfi_lock_next) begin
          omfi_exp[c] <= omfi_exp[c] == 7'd79 ? 7'd0 : omfi_exp[c] + 7'd1;
        end else begin
          omfi_exp[c] <= omfi_rx[6:0] == 7'd79 ? 7'd0 : omfi_rx[6:0] + 7'd1;
        end
      end
    end

    assign st_in_frame[c]  = state[c] == IN_FRAME;
    assign st_mfas_lock[c] = mfas_lock;
    assign st_omfi_lock[c] = omfi_lock;

  end

  // OUTPUT REGISTER
  logic [5:0] offset_sel;
  logic [7:0] word_sel;
  logic       emit_sel;
  logic       good_sel;
  logic [7:0] mfas_sel;
  logic [6:0] omfi_sel;

  always_comb begin
    offset_sel = '0;
    word_sel   = '0;
    emit_sel   = 1'b0;
    good_sel   = 1'b0;
    mfas_sel   = '0;
    omfi_sel   = '0;
    for (int c = 0; c < C; c++) begin
      offset_sel = offset_sel | (hit[c] ? offset[c] : 6'd0);
      word_sel   = word_sel | (hit[c] ? aligned_cur[c] : 8'd0);
      emit_sel   = emit_sel | (hit[c] && emit[c]);
      good_sel   = good_sel | (hit[c] && good[c]);
      mfas_sel   = mfas_sel | (hit[c] ? mfas_exp[c] : 8'd0);
      omfi_sel   = omfi_sel | (hit[c] ? omfi_exp[c] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      fr_emit  <= 1'b0;
      fr_good  <= 1'b0;
    end else begin
      fr_valid <= |hit;
      fr_emit  <= emit_sel;
      fr_good  <= good_sel;
    end
  end

  always_ff @(posedge clk) begin
    fr_tag    <= tag_q;
    fr_data   <= data_q;
    fr_offset <= offset_sel;
    fr_word   <= word_sel;
    fr_mfas   <= mfas_sel;
    fr_omfi   <= omfi_sel;
  end

endmodule
