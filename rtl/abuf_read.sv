// Alignment buffer read side: egress schedule, read capture and word holds.
module abuf_read #(
  parameter int CONTAINERS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [10:0]               phase,
  input  logic                      frame_par,
  input  logic                      half,
  input  logic                      slot_wr,
  input  logic [CONTAINERS-1:0]     cfg_prov,
  input  logic [8:0]                cfg_delay,

  input  logic [2*CONTAINERS-1:0]   rec_valid,
  input  logic [16*CONTAINERS-1:0]  rec_entry,
  input  logic [16*CONTAINERS-1:0]  rec_mfas,
  input  logic [14*CONTAINERS-1:0]  rec_omfi,
  input  logic [48*CONTAINERS-1:0]  rec_jc,
  input  logic [16*CONTAINERS-1:0]  rec_psi,

  output logic                      mem_rd_en,
  output logic [7:0]                mem_rd_addr,
  input  logic [1023:0]             mem_rd_data,

  output logic                      rd_valid,
  output logic [2:0]                rd_tag,
  output logic [7:0]                rd_word,
  output logic                      rd_ais,
  output logic [511:0]              rd_data,
  output logic [7:0]                rd_mfas_in,
  output logic [6:0]                rd_omfi_in,
  output logic [23:0]               rd_jc_in,
  output logic [7:0]                rd_psi_in
);

  localparam int C         = CONTAINERS;
  localparam int R         = 256 / C;
  localparam int LAST_WORD = 238;

  // The grid counter names the word presented on rd_* six cycles later. Word 0 of
  // container 0 is presented D + 10 FULL cycles (FULL) or ceil(D/2) + 10 cycles (HALF)
  // after sys_fp at its pin, and phase is zero two cycles after that pin. The grid is
  // loaded two rounds ahead of word 0, at word 237 of the previous frame, so a jump after
  // a mode switch or a new delay settles before the pair that holds word 0 is picked.
  // This needs D of 2C - 1 or more.
  localparam int SYNC_FULL = 2 * C - 1;
  localparam int SYNC_HALF = 2 * C - 2;

  // DELAY AND GRID SYNC
  logic [8:0]  delay_q;
  logic [10:0] target;
  logic        sync;

  // cfg_delay itself changes at a frame start, so the copy follows it at once
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_q <= 9'd60;
    end else begin
      delay_q <= cfg_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (half) begin
      target <= 11'(delay_q) + 11'(delay_q[0]) - 11'(SYNC_HALF);
    end else begin
      target <= 11'(delay_q) - 11'(SYNC_FULL);
    end
  end

  assign sync = phase == target;

  // GRID
  // A sync reloads the grid at word 237 of the frame before. Where the grid was
  // not there already (a new D or a moved pulse), the two rounds it replays are
  // not sent. The grid runs on into the next frame only after a sync has placed
  // it, otherwise its words are not sent until the next sync.
  logic [3:0] grid_size;       // containers in the grid
  logic [2:0] grid_cont;
  logic [7:0] grid_word;
  logic       grid_par;        // system frame parity of the word
  logic       grid_jpar;       // parity of the word count over frames
  logic       grid_armed;      // a sync has placed the next frame
  logic       grid_live;       // the words of the grid are sent
  logic       grid_in_step;
  logic       grid_tail;

  // A sync that lands in words 237 and 238 while they are sent (D raised by less
  // than two rounds) leaves the grid to finish its frame on the old schedule and
  // starts a second grid at word 237, which takes over at word 0.
  logic       next_run;
  logic [2:0] next_cont;
  logic       next_last;       // word 238, else 237
  logic       next_par;
  logic       next_jpar;
  logic       next_end;

  assign grid_size = half ? 4'(C / 2) : 4'(C);
  assign grid_in_step = 4'(grid_cont) == grid_size - 4'd1 && grid_word == 8'(LAST_WORD - 2) &&
                        grid_par != frame_par && grid_jpar != frame_par;
  assign grid_tail = grid_live && !next_run && grid_par != frame_par && grid_word >= 8'(LAST_WORD - 1);
  assign next_end = next_run && next_last && 4'(next_cont) >= grid_size - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_cont  <= '0;
      grid_word  <= '0;
      grid_par   <= 1'b0;
      grid_jpar  <= 1'b0;
      grid_armed <= 1'b0;
      grid_live  <= 1'b0;
    end else if (sync && !grid_tail) begin
      grid_cont  <= '0;
      grid_word  <= 8'(LAST_WORD - 1);
      grid_par   <= !frame_par;
      grid_jpar  <= frame_par;
      grid_armed <= 1'b1;
      if (!grid_in_step) begin
        grid_live <= 1'b0;
      end
    end else if (next_end) begin
      grid_cont  <= '0;
      grid_word  <= '0;
      grid_par   <= !next_par;
      grid_jpar  <= !next_jpar;
      grid_live  <= 1'b1;
    end else if (4'(grid_cont) >= grid_size - 4'd1) begin
      grid_cont <= '0;
      grid_jpar <= !grid_jpar;
      if (grid_word >= 8'(LAST_WORD)) begin
        grid_word  <= '0;
        grid_par   <= !grid_par;
        grid_armed <= 1'b0;
        grid_live  <= grid_armed;
      end else begin
        grid_word <= grid_word + 8'd1;
      end
    end else begin
      grid_cont <= grid_cont + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_run <= 1'b0;
    end else if (sync) begin
      next_run <= grid_tail;
    end else if (next_end) begin
      next_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sync) begin
      next_cont <= '0;
      next_last <= 1'b0;
      next_par  <= !frame_par;
      next_jpar <= frame_par;
    end else if (4'(next_cont) >= grid_size - 4'd1) begin
      next_cont <= '0;
      next_last <= 1'b1;
      next_jpar <= !next_jpar;
    end else begin
      next_cont <= next_cont + 3'd1;
    end
  end

  // READ SCHEDULE
  // The first word of a pair of container c sits at grid position c (c even) or
  // size + c (c odd) of the 2 x size cycle period. Each read slot takes the pair whose
  // first word is due 0, 1 or 2 cycles after the slot's own position. With an even size
  // and odd positions on the read parity, the odd containers are read two cycles early,
  // because reading them on time would leave container 0 without a slot.
  function automatic logic [6:0] schedule(input logic [2:0] cont, input logic jpar,
                                          input logic [3:0] size);
    logic [4:0] position;
    logic [1:0] ahead;
    logic [4:0] due;
    position = 5'(cont) + (jpar ? 5'(size) : 5'd0);
    if (size[0]) begin
      if (!position[0]) begin
        ahead = 2'd0;
        due   = position;
      end else begin
        ahead = 2'd1;
        due   = position == 5'(2 * size - 1) ? 5'd0 : position + 5'd1;
      end
    end else begin
      if (!position[0]) begin
        ahead = position < 5'(size) ? 2'd0 : 2'd1;
        due   = position < 5'(size) ? position : position + 5'd1;
      end else if (position == 5'(2 * size - 1)) begin
        ahead = 2'd1;
        due   = 5'd0;
      end else if (position + 5'd1 < 5'(size)) begin
        ahead = 2'd1;
        due   = position + 5'd1;
      end else begin
        ahead = 2'd2;
        due   = position + 5'd2;
      end
    end
    return {ahead, due};
  endfunction

  // The grid reads pairs of the next frame only when a sync has placed it, so the
  // second-word holds keep word 0 through a gap. The second grid reads only the
  // pairs that start in its word 0 round.
  logic [1:0] grid_early;
  logic [4:0] grid_first;
  logic       grid_advance;
  logic       grid_pick;
  logic [1:0] next_early;
  logic [4:0] next_first;
  logic       next_pick;
  logic [1:0] early;
  logic [4:0] first_pos;
  logic [2:0] pick_cont;
  logic [7:0] first_word;
  logic       first_par;

  assign {grid_early, grid_first} = schedule(grid_cont, grid_jpar, grid_size);
  assign {next_early, next_first} = schedule(next_cont, next_jpar, grid_size);
  assign grid_advance = 4'(grid_cont) + 4'(grid_early) >= grid_size;
  assign grid_pick = grid_armed || (grid_live && !(grid_advance && grid_word >= 8'(LAST_WORD)));
  assign next_pick = next_run && next_last && 4'(next_cont) + 4'(next_early) >= grid_size;

  always_comb begin
    if (next_pick) begin
      early      = next_early;
      first_pos  = next_first;
      first_word = 8'd0;
      first_par  = !next_par;
    end else begin
      early      = grid_early;
      first_pos  = grid_first;
      first_word = grid_word;
      first_par  = grid_par;
      if (grid_advance) begin
        first_word = grid_word >= 8'(LAST_WORD) ? 8'd0 : grid_word + 8'd1;
        first_par  = grid_word >= 8'(LAST_WORD) ? !grid_par : grid_par;
      end
    end
    pick_cont = first_pos >= 5'(grid_size) ? 3'(first_pos - 5'(grid_size)) : 3'(first_pos);
  end

  // Pick registers, loaded in the cycle ahead of the address
  logic       pick_valid;
  logic [2:0] pick_cont_q;
  logic [1:0] pick_early;
  logic       pick_load;       // the pair holds word 0 of a frame
  logic       pick_par;        // frame of that word 0

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= slot_wr && (grid_pick || next_pick);
    end
  end

  always_ff @(posedge clk) begin
    pick_cont_q <= pick_cont;
    pick_early  <= early;
    pick_load   <= first_word == 8'd0 || first_word == 8'(LAST_WORD);
    pick_par    <= first_word == 8'd0 ? first_par : !first_par;
  end

  // READ ADDRESS
  logic [7:0] read_ptr [C];    // entry of the next pair per container
  logic       pick_rec_valid;
  logic [7:0] pick_rec_entry;
  logic [7:0] pick_ptr;
  logic [7:0] pick_base;
  logic [7:0] pick_last;
  logic [7:0] read_entry;

  always_comb begin
    pick_rec_valid = 1'b0;
    pick_rec_entry = '0;
    pick_ptr       = '0;
    pick_base      = '0;
    pick_last      = '0;
    for (int i = 0; i < 2 * C; i++) begin
      if (pick_par == 1'(i / C) && pick_cont_q == 3'(i % C)) begin
        pick_rec_valid = rec_valid[i];
        pick_rec_entry = rec_entry[8 * i +: 8];
      end
    end
    for (int c = 0; c < C; c++) begin
      if (pick_cont_q == 3'(c)) begin
        pick_ptr  = read_ptr[c];
        pick_base = 8'(c * R);
        pick_last = 8'(c * R + R - 1);
      end
    end
    read_entry = (pick_load && pick_rec_valid) ? pick_rec_entry : pick_ptr;
  end

  for (genvar c = 0; c < C; c++) begin : g_ptr
    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr[c] <= 8'(c * R);
      end else if (pick_valid && pick_cont_q == 3'(c)) begin
        read_ptr[c] <= read_entry == pick_last ? pick_base : read_entry + 8'd1;
      end
    end
  end

  logic       addr_valid;
  logic [2:0] addr_cont;
  logic [1:0] addr_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_rd_en  <= 1'b0;
      addr_valid <= 1'b0;
    end else begin
      mem_rd_en  <= pick_valid;
      addr_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_rd_addr <= read_entry;
    addr_cont   <= pick_cont_q;
    addr_early  <= pick_early;
  end

  // READ PIPELINE
  logic         macro_valid;
  logic [2:0]   macro_cont;
  logic [1:0]   macro_early;
  logic         out_valid_q;
  logic [2:0]   out_cont_q;
  logic [1:0]   out_early_q;
  logic         cap_valid;
  logic [2:0]   cap_cont;
  logic [1:0]   cap_early;
  logic [1023:0] cap_data;
  logic         delay1_valid;
  logic [1:0]   delay1_early;
  logic [511:0] delay1_data;
  logic [511:0] delay2_data;
  logic [511:0] second [C];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid  <= 1'b0;
      out_valid_q  <= 1'b0;
      cap_valid    <= 1'b0;
      delay1_valid <= 1'b0;
    end else begin
      macro_valid  <= addr_valid;
      out_valid_q  <= macro_valid;
      cap_valid    <= out_valid_q;
      delay1_valid <= cap_valid && cap_early != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    macro_cont   <= addr_cont;
    macro_early  <= addr_early;
    out_cont_q   <= macro_cont;
    out_early_q  <= macro_early;
    cap_cont     <= out_cont_q;
    cap_early    <= out_early_q;
    delay1_early <= cap_early;
    if (out_valid_q) begin
      cap_data <= mem_rd_data;
    end
    if (cap_valid && cap_early != 2'd0) begin
      delay1_data <= cap_data[511:0];
    end
    if (delay1_valid && delay1_early == 2'd2) begin
      delay2_data <= delay1_data;
    end
  end

  for (genvar c = 0; c < C; c++) begin : g_second
    always_ff @(posedge clk) begin
      if (cap_valid && cap_cont == 3'(c)) begin
        second[c] <= cap_data[1023:512];
      end
    end
  end

  // OUTPUT GRID PIPELINE
  localparam int STAGES = 5;

  logic [2:0] stage_cont [STAGES];
  logic [7:0] stage_word [STAGES];
  logic       stage_par  [STAGES];
  logic       stage_jpar [STAGES];
  logic       stage_live [STAGES];

  always_ff @(posedge clk) begin
    stage_cont[0] <= grid_cont;
    stage_word[0] <= grid_word;
    stage_par[0]  <= grid_par;
    stage_jpar[0] <= grid_jpar;
    for (int s = 1; s < STAGES; s++) begin
      stage_cont[s] <= stage_cont[s - 1];
      stage_word[s] <= stage_word[s - 1];
      stage_par[s]  <= stage_par[s - 1];
      stage_jpar[s] <= stage_jpar[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_live[s] <= 1'b0;
      end
    end else begin
      stage_live[0] <= grid_live;
      for (int s = 1; s < STAGES; s++) begin
        stage_live[s] <= stage_live[s - 1];
      end
    end
  end

  // Frame information per container, taken one cycle ahead of word 0
  logic       frame_prov [C];
  logic       frame_ais  [C];
  logic [7:0] frame_mfas [C];
  logic [6:0] frame_omfi [C];
  logic [$clog2(2 * C)-1:0] frame_record [C];

  for (genvar c = 0; c < C; c++) begin : g_frame
    logic take;
    logic [$clog2(2 * C)-1:0] index;

    assign take  = stage_cont[STAGES - 2] == 3'(c) && stage_word[STAGES - 2] == 8'd0;
    assign index = stage_par[STAGES - 2] ? ($clog2(2 * C))'(C + c) : ($clog2(2 * C))'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_prov[c] <= 1'b0;
        frame_ais[c]  <= 1'b1;
      end else if (take) begin
        frame_prov[c] <= cfg_prov[c];
        frame_ais[c]  <= !rec_valid[index];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        frame_mfas[c] <= rec_mfas[8 * index +: 8];
        frame_omfi[c] <= rec_omfi[7 * index +: 7];
        frame_record[c] <= index;
      end
    end
  end

  // OUTPUT REGISTER
  logic [2:0]   last_cont;
  logic         first;
  logic [511:0] first_data;
  logic [511:0] word_data;
  logic         sel_prov;
  logic         sel_ais;
  logic [7:0]   sel_mfas;
  logic [6:0]   sel_omfi;
  logic [$clog2(2 * C)-1:0] sel_record;

  assign last_cont = stage_cont[STAGES - 1];
  assign first     = stage_jpar[STAGES - 1] == last_cont[0];

  always_comb begin
    if (cap_valid && cap_early == 2'd0) begin
      first_data = cap_data[511:0];
    end else if (delay1_valid && delay1_early == 2'd1) begin
      first_data = delay1_data;
    end else begin
      first_data = delay2_data;
    end
    word_data = first_data;
    sel_prov  = 1'b0;
    sel_ais   = 1'b1;
    sel_mfas  = '0;
    sel_omfi  = '0;
    sel_record = '0;
    for (int c = 0; c < C; c++) begin
      if (last_cont == 3'(c)) begin
        if (!first) begin
          word_data = second[c];
        end
        sel_prov = frame_prov[c];
        sel_ais  = frame_ais[c];
        sel_mfas = frame_mfas[c];
        sel_omfi = frame_omfi[c];
        sel_record = frame_record[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= sel_prov && stage_live[STAGES - 1];
    end
  end

  always_ff @(posedge clk) begin
    rd_tag     <= last_cont;
    rd_word    <= stage_word[STAGES - 1];
    rd_ais     <= sel_ais;
    rd_data    <= word_data;
    rd_mfas_in <= sel_mfas;
    rd_omfi_in <= sel_omfi;
    rd_jc_in   <= rec_jc[24 * sel_record +: 24];
    rd_psi_in  <= rec_psi[8 * sel_record +: 8];
  end

endmodule
