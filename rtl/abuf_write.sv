// Alignment buffer write side: frame assignment, word pairing and pair queue.
module abuf_write #(
  parameter int CONTAINERS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [10:0]               phase,
  input  logic                      frame_par,
  input  logic                      half,
  input  logic                      slot_wr,
  input  logic [CONTAINERS-1:0]     cfg_prov,

  input  logic                      aw_valid,
  input  logic [2:0]                aw_tag,
  input  logic                      aw_emit,
  input  logic [7:0]                aw_word,
  input  logic                      aw_good,
  input  logic [7:0]                aw_mfas,
  input  logic [6:0]                aw_omfi,
  input  logic [511:0]              aw_data,

  output logic                      mem_wr_en,
  output logic [7:0]                mem_wr_addr,
  output logic [1023:0]             mem_wr_data,

  output logic [2*CONTAINERS-1:0]   rec_valid,   // index frame parity * C + container
  output logic [16*CONTAINERS-1:0]  rec_entry,
  output logic [16*CONTAINERS-1:0]  rec_mfas,
  output logic [14*CONTAINERS-1:0]  rec_omfi,
  output logic [48*CONTAINERS-1:0]  rec_jc,      // JC1, JC2, JC3 as received
  output logic [16*CONTAINERS-1:0]  rec_psi,

  output logic [CONTAINERS-1:0]     st_aligned,
  output logic [CONTAINERS-1:0]     al_offset
);

  localparam int C      = CONTAINERS;
  localparam int R      = 256 / C;
  localparam int P      = 239 * C;
  localparam int WINDOW = 60 * C;
  localparam int QDEPTH = (C + 1) / 2 + 1;
  localparam int QW     = $clog2(QDEPTH);

  // Phase is zero PHASE_LAG cycles after sys_fp at its pin, and an aligned word reaches
  // this unit ARRIVE cycles after its ingress cycle. The window bounds below place the
  // frame start 0 to 60C FULL cycles ahead of the pulse at the pins.
  localparam int PHASE_LAG = 2;
  localparam int ARRIVE    = 4;
  localparam int CUR_FULL  = ARRIVE - PHASE_LAG;
  localparam int CUR_HALF  = 2 * (ARRIVE - PHASE_LAG);
  localparam int NEXT_FULL = P + ARRIVE - PHASE_LAG - WINDOW;
  localparam int NEXT_HALF = P + 2 * (ARRIVE - PHASE_LAG) - WINDOW;

  // The records of the next frame are cleared half a frame ahead of its window.
  localparam int CLEAR_PHASE = 2 * (P / 4);

  // OFFSET WINDOW
  logic win_cur;
  logic win_next;
  logic par_assigned;

  assign win_cur      = half ? phase <= 11'(CUR_HALF) : phase <= 11'(CUR_FULL);
  assign win_next     = half ? phase >= 11'(NEXT_HALF) : phase >= 11'(NEXT_FULL);
  assign par_assigned = win_cur ? frame_par : !frame_par;

  // PER-CONTAINER STATE
  logic         assigned   [C];      // current container frame has a system frame
  logic         hold_full  [C];
  logic [7:0]   hold_entry [C];
  logic [511:0] hold_word  [C];
  logic [7:0]   entry      [C];      // next word address, as entry and odd half
  logic         odd        [C];

  logic         sel_assigned;
  logic         sel_full;
  logic [7:0]   sel_hold_entry;
  logic [511:0] sel_hold_word;
  logic [7:0]   sel_entry;
  logic         sel_odd;
  logic [7:0]   sel_base;
  logic [7:0]   sel_last;

  always_comb begin
    sel_assigned   = 1'b0;
    sel_full       = 1'b0;
    sel_hold_entry = '0;
    sel_hold_word  = '0;
    sel_entry      = '0;
    sel_odd        = 1'b0;
    sel_base       = '0;
    sel_last       = '0;
    for (int c = 0; c < C; c++) begin
      if (aw_tag == 3'(c)) begin
        sel_assigned   = assigned[c];
        sel_full       = hold_full[c];
        sel_hold_entry = hold_entry[c];
        sel_hold_word  = hold_word[c];
        sel_entry      = entry[c];
        sel_odd        = odd[c];
        sel_base       = 8'(c * R);
        sel_last       = 8'(c * R + R - 1);
      end
    end
  end

  // PAIRING
  logic         word0;
  logic         take;
  logic         keep;
  logic         need_odd;
  logic         pos_odd;
  logic [7:0]   pos_entry;
  logic [7:0]   next_entry;
  logic         insert;
  logic [7:0]   ins_entry;
  logic         hold;
  logic         broken;

  always_comb begin
    word0    = aw_emit && aw_word == 8'd0;
    take     = word0 && aw_good && (win_cur || win_next);
    keep     = aw_emit && (word0 ? take : sel_assigned);
    need_odd = par_assigned ^ aw_tag[0];

    pos_odd   = sel_odd;
    pos_entry = sel_entry;
    if (take) begin
      pos_odd = need_odd;
      if (sel_odd && !need_odd) begin
        pos_entry = sel_entry == sel_last ? sel_base : sel_entry + 8'd1;
      end
    end
    next_entry = pos_entry == sel_last ? sel_base : pos_entry + 8'd1;

    // A pair broken while the container writes without a gap would cost a write
    // slot, and every slot is used at full load. So the lone word is dropped
    // instead: the held last word of the old frame, or a new word 0 at an odd
    // position.
    broken    = take && sel_assigned && (sel_full ? !need_odd : need_odd);
    insert    = aw_valid && !broken && (sel_full || (keep && pos_odd));
    ins_entry = sel_full ? sel_hold_entry : pos_entry;
    hold      = aw_valid && keep && !pos_odd;
  end

  for (genvar c = 0; c < C; c++) begin : g_container
    logic mine;

    assign mine = aw_valid && aw_tag == 3'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        assigned[c]  <= 1'b0;
        hold_full[c] <= 1'b0;
        entry[c]     <= 8'(c * R);
        odd[c]       <= 1'b0;
        al_offset[c] <= 1'b0;
      end else begin
        al_offset[c] <= mine && word0 && aw_good && !(win_cur || win_next);
        if (mine) begin
          hold_full[c] <= hold;
          assigned[c]  <= keep;
          if (keep) begin
            entry[c] <= pos_odd ? next_entry : pos_entry;
            odd[c]   <= !pos_odd;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mine && hold) begin
        hold_word[c]  <= aw_data;
        hold_entry[c] <= pos_entry;
      end
    end
  end

  // RECORDS FOR THE READ SIDE
  // When a pulse ends a frame before CLEAR_PHASE, the records of the next frame
  // still hold the frame of two system frames earlier. The next frame then clears
  // them in its first cycle. None of them can be new, because the next-frame
  // window opens after CLEAR_PHASE.
  logic clear_next;
  logic clear_late;
  logic cleared_par;           // parity of the records cleared last

  assign clear_next = phase[10:1] == 10'(CLEAR_PHASE / 2);
  assign clear_late = frame_par != cleared_par && phase[10:1] < 10'(CLEAR_PHASE / 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared_par <= 1'b0;
    end else if (clear_next) begin
      cleared_par <= !frame_par;
    end else if (clear_late) begin
      cleared_par <= frame_par;
    end
  end

  for (genvar i = 0; i < 2 * C; i++) begin : g_record
    localparam int PAR       = i / C;
    localparam int CONTAINER = i % C;

    logic write;
    logic clear;

    assign write = aw_valid && take && aw_tag == 3'(CONTAINER) && par_assigned == 1'(PAR);
    assign clear = frame_par == 1'(PAR) ? clear_late : clear_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        rec_valid[i] <= 1'b0;
      end else if (write) begin
        rec_valid[i] <= 1'b1;
      end else if (clear) begin
        rec_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        rec_entry[8 * i +: 8] <= pos_entry;
        rec_mfas[8 * i +: 8]  <= aw_mfas;
        rec_omfi[7 * i +: 7]  <= aw_omfi;
      end
    end
  end

  // STATUS
  // A frame assigned through win_cur writes its record up to the end of that window,
  // after the frame start. Until the window closes the status shows the frame before.
  logic status_par;

  assign status_par = win_cur ? !frame_par : frame_par;
  assign st_aligned = (status_par ? rec_valid[2*C-1:C] : rec_valid[C-1:0]) & cfg_prov;

  // PAIR QUEUE
  logic [1023:0] queue_data  [QDEPTH];
  logic [7:0]    queue_entry [QDEPTH];
  logic [QW-1:0] head;
  logic [QW-1:0] tail;
  logic [QW:0]   count;
  logic          pop;

  assign pop = !slot_wr && count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (insert) begin
        tail <= tail == QW'(QDEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head == QW'(QDEPTH - 1) ? '0 : head + 1'b1;
      end
      count <= count + (QW+1)'(insert) - (QW+1)'(pop);
    end
  end

  for (genvar i = 0; i < QDEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (insert && tail == QW'(i)) begin
        queue_data[i]  <= {aw_data, sel_hold_word};
        queue_entry[i] <= ins_entry;
      end
    end
  end

  assign mem_wr_en   = pop;
  assign mem_wr_addr = queue_entry[head];
  assign mem_wr_data = queue_data[head];

  // OVERHEAD BYTES FOR THE CAPTURES
  // The slot state captures take the JC and PSI bytes from the record and not
  // from the egress words, because a mode switch can misplace the egress words
  // of the frame in progress.
  localparam logic [7:0] WORD_JC2 = 8'd59;
  localparam logic [7:0] WORD_JC3 = 8'd119;
  localparam logic [7:0] WORD_PSI = 8'd179;

  logic       record_par [C];      // record of the container's current frame
  logic [7:0] byte_jc1;
  logic [7:0] byte_jc2;
  logic [7:0] byte_jc3;
  logic [7:0] byte_psi;

  assign byte_jc1 = aw_data[511 - 8 * 15 -: 8];
  assign byte_jc2 = aw_data[511 - 8 * 63 -: 8];
  assign byte_jc3 = aw_data[511 - 8 * 47 -: 8];
  assign byte_psi = aw_data[511 - 8 * 30 -: 8];

  for (genvar c = 0; c < C; c++) begin : g_record_par
    always_ff @(posedge clk) begin
      if (aw_valid && take && aw_tag == 3'(c)) begin
        record_par[c] <= par_assigned;
      end
    end
  end

  for (genvar i = 0; i < 2 * C; i++) begin : g_record_bytes
    localparam int PAR       = i / C;
    localparam int CONTAINER = i % C;

    logic first;
    logic later;

    assign first = aw_valid && take && aw_tag == 3'(CONTAINER) && par_assigned == 1'(PAR);
    assign later = aw_valid && aw_emit && aw_tag == 3'(CONTAINER) && sel_assigned &&
                   record_par[CONTAINER] == 1'(PAR);

    always_ff @(posedge clk) begin
      if (first) begin
        rec_jc[24 * i + 16 +: 8] <= byte_jc1;
      end
      if (later && aw_word == WORD_JC2) begin
        rec_jc[24 * i + 8 +: 8] <= byte_jc2;
      end
      if (later && aw_word == WORD_JC3) begin
        rec_jc[24 * i +: 8] <= byte_jc3;
      end
      if (later && aw_word == WORD_PSI) begin
        rec_psi[8 * i +: 8] <= byte_psi;
      end
    end
  end

endmodule
