// Justification control rewrite of moved tributary slots.
module just_unit #(
  parameter int CONTAINERS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // BUFFER PATH
  input  logic         rd_valid,
  input  logic [2:0]   rd_tag,
  input  logic [7:0]   rd_word,
  input  logic         rd_ais,
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_mfas_in,
  input  logic [6:0]   rd_omfi_in,
  input  logic [23:0]  rd_jc_in,
  input  logic [7:0]   rd_psi_in,

  // SYSTEM PHASE AND CONFIGURATION
  input  logic [7:0]   sys_mfas,
  input  logic [6:0]   sys_omfi,
  input  logic [12:0]  cfg_jc_thresh,

  // SLOT MAP LOOKUP
  input  logic         map_bank,
  input  logic         map_bank_next,
  output logic         map_lookup_valid,
  output logic         map_lookup_bank,
  output logic [8:0]   map_lookup_index,
  input  logic [6:0]   map_lookup_slot,

  // OVERHEAD PATH
  output logic         oh_valid,
  output logic [2:0]   oh_tag,
  output logic [7:0]   oh_word,
  output logic         oh_ais,
  output logic [511:0] oh_data,
  output logic [7:0]   oh_mfas,
  output logic [6:0]   oh_omfi,
  output logic [7:0]   oh_msi
);

  // Words of the container frame at the input of this unit. Every state or
  // map access is started by one word of its own container and runs with the
  // same latency, so two accesses never meet on a macro whatever the
  // interleave.
  localparam logic [7:0] WORD_FIRST = 8'd0;
  localparam logic [7:0] WORD_OWED_READ = 8'd1;
  localparam logic [7:0] WORD_PSI_LOOKUP = 8'd2;
  localparam logic [7:0] WORD_OWED_WRITE = 8'd5;
  localparam logic [7:0] WORD_PSI_READ = 8'd6;
  localparam logic [7:0] WORD_JC2 = 8'd59;
  localparam logic [7:0] WORD_JC3 = 8'd119;
  localparam logic [7:0] WORD_JC_WRITE = 8'd123;
  localparam logic [7:0] WORD_STEP_READ = 8'd124;
  localparam logic [7:0] WORD_STEP_WRITE = 8'd128;
  localparam logic [7:0] WORD_PSI = 8'd179;
  localparam logic [7:0] WORD_MSI_WRITE = 8'd183;
  localparam logic [7:0] WORD_PREFETCH_LOOKUP = 8'd184;
  localparam logic [7:0] WORD_PREFETCH_READ = 8'd188;
  localparam logic [7:0] WORD_LAST = 8'd238;

  localparam int JC1_BYTE = 15;
  localparam int JC2_BYTE = 63;
  localparam int JC3_BYTE = 47;

  // Access words after the decode register
  localparam int AT_STEP_READ = 0;
  localparam int AT_PSI_LOOKUP = 1;
  localparam int AT_PSI_READ = 2;
  localparam int AT_JC_READ = 3;
  localparam int AT_JC_WRITE = 4;
  localparam int AT_MSI_READ = 5;
  localparam int AT_MSI_WRITE = 6;
  localparam int AT_PREFETCH_LOOKUP = 7;
  localparam int AT_PREFETCH_READ = 8;
  localparam int AT_STEP_WRITE = 9;

  // State reads in flight
  localparam int KIND_PSI = 0;
  localparam int KIND_JC = 1;
  localparam int KIND_MSI = 2;
  localparam int KIND_PREFETCH = 3;
  localparam int KIND_STEP = 4;

  localparam int LOOKUP_PSI = 0;
  localparam int LOOKUP_PREFETCH = 1;

  function automatic logic [7:0] jc_crc(input logic [15:0] jc);
    logic [7:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ jc[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [23:0] jc_encode(input logic [13:0] cm, input logic inc, input logic dec);
    logic [15:0] jc;
    jc = {cm, inc, dec};
    return {jc, jc_crc(jc)};
  endfunction

  // Justification state entry
  typedef struct packed {
    logic        seen;
    logic [7:0]  msi;
    logic [13:0] fill;
    logic [13:0] cm;
  } slot_state_t;

  logic         init_active;
  logic [7:0]   init_count;
  logic [14:0]  thresh_high;
  logic [14:0]  thresh_low;

  logic         word_first;
  logic         word_jc2;
  logic         word_jc3;
  logic [CONTAINERS-1:0] hit;

  // Decode register of the access words
  logic         access_valid;
  logic [2:0]   access_tag;
  logic [9:0]   access_at;
  logic         access_ais;
  logic [6:0]   access_omfi;
  logic [7:0]   access_mfas;
  logic [7:0]   access_psi;
  logic [13:0]  access_cm;
  logic         access_crc_ok;

  // Per-container requests, merged by OR because one container has the word
  logic [CONTAINERS-1:0] active;
  logic [CONTAINERS-1:0] request_state;
  logic [CONTAINERS-1:0] request_write;
  logic [7:0]   request_addr [CONTAINERS];
  logic [63:0]  request_wdata [CONTAINERS];
  logic [4:0]   request_kind [CONTAINERS];
  logic [CONTAINERS-1:0] request_lookup;
  logic         request_lookup_bank [CONTAINERS];
  logic [8:0]   request_lookup_index [CONTAINERS];
  logic [CONTAINERS-1:0] rewrite;
  logic [7:0]   rewrite_byte [CONTAINERS];
  logic [7:0]   frame_mfas [CONTAINERS];
  logic [6:0]   frame_omfi [CONTAINERS];
  logic [7:0]   frame_msi [CONTAINERS];

  logic         any_state;
  logic         any_write;
  logic [7:0]   any_addr;
  logic [63:0]  any_wdata;
  logic [4:0]   any_kind;
  logic         any_bank_high;
  logic         any_lookup;
  logic         any_lookup_bank;
  logic [8:0]   any_lookup_index;
  logic         jc_rewrite;
  logic [7:0]   jc_byte;
  logic [7:0]   sel_mfas;
  logic [6:0]   sel_omfi;
  logic [7:0]   sel_msi;

  // STATE MACRO PORT
  logic         state_ce_low;
  logic         state_ce_high;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [63:0]  state_wdata;
  // Entry bits 63:37 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  state_rdata_low;
  logic [63:0]  state_rdata_high;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_state_t  read_state;

  // Read tags through issue, macro and capture
  logic [4:0]   issue_kind;
  logic [4:0]   macro_kind;
  logic [4:0]   capture_kind;
  logic [2:0]   issue_tag;
  logic [2:0]   macro_tag;
  logic [2:0]   capture_tag;
  logic         issue_bank_high;
  logic         macro_bank_high;
  logic [15:0]  issue_aux;
  logic [15:0]  macro_aux;
  logic [15:0]  capture_aux;

  // Lookup tags through slot_map
  logic [1:0]   lookup_kind;
  logic [2:0]   lookup_tag;
  logic [1:0]   lookup_kind_pipe [3];
  logic [2:0]   lookup_tag_pipe [3];

  // Read results, one register after the capture
  logic [4:0]   result_kind;
  logic [2:0]   result_tag;
  logic         result_crc_ok;
  slot_state_t  result_state;

  // JC capture result
  slot_state_t  captured_state;
  logic signed [15:0] fill_sum;
  logic signed [13:0] fill_capped;

  // INPUT DECODE
  assign word_first = rd_word == WORD_FIRST;
  assign word_jc2 = rd_word == WORD_JC2;
  assign word_jc3 = rd_word == WORD_JC3;

  // Threshold is registered here with its negative, so the word 0 cycle holds
  // only the two compares.
  always_ff @(posedge clk) begin
    thresh_high <= {2'b00, cfg_jc_thresh};
    thresh_low <= -{2'b00, cfg_jc_thresh};
  end

  // RESET CLEAR OF THE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  // ACCESS DECODE
  // The word number is decoded into a register first, so the access cycle
  // starts from flops and not from the buffer read path. The JC and PSI bytes
  // come from the frame's record, as received.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= rd_valid && !init_active;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= rd_tag;
    access_at[AT_STEP_READ] <= rd_word == WORD_STEP_READ || rd_word == WORD_OWED_READ;
    access_at[AT_PSI_LOOKUP] <= rd_word == WORD_PSI_LOOKUP;
    access_at[AT_PSI_READ] <= rd_word == WORD_PSI_READ;
    access_at[AT_JC_READ] <= rd_word == WORD_JC3;
    access_at[AT_JC_WRITE] <= rd_word == WORD_JC_WRITE;
    access_at[AT_MSI_READ] <= rd_word == WORD_PSI;
    access_at[AT_MSI_WRITE] <= rd_word == WORD_MSI_WRITE;
    access_at[AT_PREFETCH_LOOKUP] <= rd_word == WORD_PREFETCH_LOOKUP;
    access_at[AT_PREFETCH_READ] <= rd_word == WORD_PREFETCH_READ;
    access_at[AT_STEP_WRITE] <= rd_word == WORD_STEP_WRITE || rd_word == WORD_OWED_WRITE;
    access_ais <= rd_ais;
    access_omfi <= rd_omfi_in;
    access_mfas <= rd_mfas_in;
    access_psi <= rd_psi_in;
    access_cm <= rd_jc_in[23:10];
    access_crc_ok <= jc_crc(rd_jc_in[23:8]) == rd_jc_in[7:0];
  end

  // PER-CONTAINER FRAME STATE
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    localparam logic [7:0] BASE = 8'(80 * (c % 3));
    localparam logic [8:0] MAP_BASE = 9'(80 * c);

    logic         frame_active;
    logic [7:0]   egress_mfas;
    logic [6:0]   egress_omfi;
    logic         bank;
    logic         bank_next;
    logic         moved;
    logic         step_up;
    logic         step_down;
    logic         prefetch_pending;
    logic         prefetch_ok;
    logic [6:0]   prefetch_slot;
    logic [6:0]   prefetch_omfi;
    logic         psi_pending;
    logic [6:0]   psi_slot;
    logic [7:0]   psi_msi;
    logic         jc_write;
    logic         msi_write;
    logic         step_owed;    // a step sent whole and not yet written back
    logic         owed_up;
    logic [6:0]   owed_slot;
    logic         owed_read;    // the owed entry was read in this frame
    logic         step_sent;
    slot_state_t  state;
    logic [71:0]  encoding;

    logic         fill_high;
    logic         fill_low;
    logic         moved_now;
    logic         up_now;
    logic         down_now;
    logic         use_up;
    logic         use_down;
    logic [23:0]  chosen;
    logic         returned;
    logic         psi_in_range;
    logic         msi_in_range;
    logic [6:0]   next_omfi;
    slot_state_t  write_back;

    assign hit[c] = rd_valid && rd_tag == 3'(c) && !init_active;
    assign active[c] = access_valid && access_tag == 3'(c);
    assign returned = result_tag == 3'(c);

    // Decision of the word 0 cycle
    assign fill_high = $signed({state.fill[13], state.fill}) > $signed(thresh_high);
    assign fill_low = $signed({state.fill[13], state.fill}) < $signed(thresh_low);
    assign up_now = state.seen && fill_high;
    assign down_now = state.seen && fill_low;
    assign moved_now = prefetch_ok && prefetch_omfi == sys_omfi &&
                       prefetch_slot != rd_omfi_in && !rd_ais;
    assign use_up = word_first ? up_now : step_up;
    assign use_down = word_first ? down_now : step_down;

    always_comb begin
      if (use_up) begin
        chosen = encoding[47:24];
      end else if (use_down) begin
        chosen = encoding[71:48];
      end else begin
        chosen = encoding[23:0];
      end
    end

    assign rewrite[c] = hit[c] && (word_first ? moved_now : moved && (word_jc2 || word_jc3));
    assign rewrite_byte[c] = hit[c] ? (word_first ? chosen[23:16] : word_jc2 ? chosen[15:8] : chosen[7:0]) : 8'd0;

    assign frame_mfas[c] = hit[c] ? egress_mfas : 8'd0;
    assign frame_omfi[c] = hit[c] ? egress_omfi : 7'd0;
    assign frame_msi[c] = hit[c] ? psi_msi : 8'd0;

    // Frame values latched at word 0
    always_ff @(posedge clk) begin
      if (rst) begin
        frame_active <= 1'b0;
        moved <= 1'b0;
        step_up <= 1'b0;
        step_down <= 1'b0;
      end else if (hit[c] && word_first) begin
        frame_active <= 1'b1;
        moved <= moved_now;
        step_up <= up_now;
        step_down <= down_now;
      end else if (hit[c] && rd_word == WORD_LAST) begin
        frame_active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (hit[c] && word_first) begin
        egress_mfas <= sys_mfas;
        egress_omfi <= sys_omfi;
        bank <= map_bank;
        bank_next <= map_bank_next;
      end
    end

    // Map lookups
    assign psi_in_range = egress_mfas >= 8'd2 && egress_mfas <= 8'd81;
    assign next_omfi = egress_omfi == 7'd79 ? 7'd0 : egress_omfi + 7'd1;

    always_comb begin
      request_lookup[c] = 1'b0;
      request_lookup_bank[c] = 1'b0;
      request_lookup_index[c] = '0;
      if (active[c] && frame_active && access_at[AT_PSI_LOOKUP] && psi_in_range) begin
        request_lookup[c] = 1'b1;
        request_lookup_bank[c] = bank;
        request_lookup_index[c] = MAP_BASE + 9'(egress_mfas - 8'd2);
      end
      if (active[c] && frame_active && access_at[AT_PREFETCH_LOOKUP]) begin
        request_lookup[c] = 1'b1;
        request_lookup_bank[c] = bank_next;
        request_lookup_index[c] = MAP_BASE + 9'(next_omfi);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        psi_pending <= 1'b0;
        prefetch_pending <= 1'b0;
      end else begin
        if (active[c] && frame_active && access_at[AT_PSI_LOOKUP]) begin
          psi_pending <= psi_in_range;
        end else if (active[c] && access_at[AT_PSI_READ]) begin
          psi_pending <= 1'b0;
        end
        if (active[c] && frame_active && access_at[AT_PREFETCH_LOOKUP]) begin
          prefetch_pending <= 1'b1;
        end else if (active[c] && access_at[AT_PREFETCH_READ]) begin
          prefetch_pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (active[c] && frame_active && access_at[AT_PREFETCH_LOOKUP]) begin
        prefetch_omfi <= next_omfi;
      end
      if (lookup_tag_pipe[2] == 3'(c) && lookup_kind_pipe[2][LOOKUP_PSI]) begin
        psi_slot <= map_lookup_slot;
      end
      if (lookup_tag_pipe[2] == 3'(c) && lookup_kind_pipe[2][LOOKUP_PREFETCH]) begin
        prefetch_slot <= map_lookup_slot;
      end
    end

    // State accesses
    assign msi_in_range = access_mfas >= 8'd2 && access_mfas <= 8'd81;

    always_comb begin
      write_back = state;
      write_back.fill = owed_up ? state.fill - 14'd1 : state.fill + 14'd1;
    end

    always_comb begin
      request_state[c] = 1'b0;
      request_write[c] = 1'b0;
      request_addr[c] = '0;
      request_wdata[c] = '0;
      request_kind[c] = '0;
      if (active[c]) begin
        if (access_at[AT_STEP_READ]) begin
          request_state[c] = step_owed;
          request_addr[c] = BASE + 8'(owed_slot);
          request_kind[c][KIND_STEP] = 1'b1;
        end
        if (access_at[AT_STEP_WRITE]) begin
          request_state[c] = step_owed && owed_read;
          request_write[c] = 1'b1;
          request_addr[c] = BASE + 8'(owed_slot);
          request_wdata[c] = 64'(write_back);
        end
        if (access_at[AT_PSI_READ]) begin
          request_state[c] = psi_pending;
          request_addr[c] = BASE + 8'(psi_slot);
          request_kind[c][KIND_PSI] = 1'b1;
        end
        if (access_at[AT_JC_READ]) begin
          request_state[c] = frame_active && !access_ais;
          request_addr[c] = BASE + 8'(access_omfi);
          request_kind[c][KIND_JC] = 1'b1;
        end
        if (access_at[AT_JC_WRITE]) begin
          request_state[c] = jc_write && frame_active && !access_ais;
          request_write[c] = 1'b1;
          request_addr[c] = BASE + 8'(access_omfi);
          request_wdata[c] = 64'(state);
        end
        if (access_at[AT_MSI_READ]) begin
          request_state[c] = !access_ais && msi_in_range;
          request_addr[c] = BASE + 8'(access_mfas - 8'd2);
          request_kind[c][KIND_MSI] = 1'b1;
        end
        if (access_at[AT_MSI_WRITE]) begin
          request_state[c] = msi_write && frame_active && !access_ais && msi_in_range;
          request_write[c] = 1'b1;
          request_addr[c] = BASE + 8'(access_mfas - 8'd2);
          request_wdata[c] = 64'(state);
        end
        if (access_at[AT_PREFETCH_READ]) begin
          request_state[c] = prefetch_pending;
          request_addr[c] = BASE + 8'(prefetch_slot);
          request_kind[c][KIND_PREFETCH] = 1'b1;
        end
      end
    end

    // Read returns
    // A read returns before the next word 0 of its container, so clearing
    // the write flags there keeps every write in the frame of its read.
    always_ff @(posedge clk) begin
      if (rst) begin
        prefetch_ok <= 1'b0;
        jc_write <= 1'b0;
        msi_write <= 1'b0;
        owed_read <= 1'b0;
      end else begin
        if (returned && result_kind[KIND_PREFETCH]) begin
          prefetch_ok <= 1'b1;
        end else if (hit[c] && word_first) begin
          prefetch_ok <= 1'b0;
        end
        if (returned && result_kind[KIND_JC]) begin
          jc_write <= result_crc_ok;
        end else if ((hit[c] && word_first) || (active[c] && access_at[AT_JC_WRITE])) begin
          jc_write <= 1'b0;
        end
        if (returned && result_kind[KIND_MSI]) begin
          msi_write <= 1'b1;
        end else if ((hit[c] && word_first) || (active[c] && access_at[AT_MSI_WRITE])) begin
          msi_write <= 1'b0;
        end
        if (returned && result_kind[KIND_STEP]) begin
          owed_read <= 1'b1;
        end else if ((hit[c] && word_first) || (active[c] && access_at[AT_STEP_WRITE])) begin
          owed_read <= 1'b0;
        end
      end
    end

    // Step write-back
    // A step is owed once JC3 has passed here, so a frame cut earlier writes
    // nothing back. The owed entry is read at word 124 and written at word
    // 128, or at words 1 and 5 of the next frame if a cut came in between.
    assign step_sent = hit[c] && word_jc3 && moved && (step_up || step_down);

    always_ff @(posedge clk) begin
      if (rst) begin
        step_owed <= 1'b0;
      end else if (step_sent) begin
        step_owed <= 1'b1;
      end else if (active[c] && access_at[AT_STEP_WRITE] && owed_read) begin
        step_owed <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (step_sent) begin
        owed_up <= step_up;
        owed_slot <= prefetch_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (returned && result_kind[KIND_PREFETCH]) begin
        encoding <= {jc_encode(result_state.cm - 14'd1, 1'b0, 1'b1),
                     jc_encode(result_state.cm + 14'd1, 1'b1, 1'b0),
                     jc_encode(result_state.cm, 1'b0, 1'b0)};
      end
      if (returned && (result_kind[KIND_PREFETCH] || result_kind[KIND_JC] || result_kind[KIND_MSI] ||
                       result_kind[KIND_STEP])) begin
        state <= result_state;
      end
    end

    always_ff @(posedge clk) begin
      if (active[c] && frame_active && access_at[AT_PSI_LOOKUP] && !psi_in_range) begin
        psi_msi <= 8'd0;
      end else if (returned && result_kind[KIND_PSI]) begin
        psi_msi <= result_state.msi;
      end
    end
  end

  // MERGE OF THE CONTAINER REQUESTS
  always_comb begin
    any_state = 1'b0;
    any_write = 1'b0;
    any_addr = '0;
    any_wdata = '0;
    any_kind = '0;
    any_bank_high = 1'b0;
    any_lookup = 1'b0;
    any_lookup_bank = 1'b0;
    any_lookup_index = '0;
    jc_rewrite = 1'b0;
    jc_byte = '0;
    sel_mfas = '0;
    sel_omfi = '0;
    sel_msi = '0;
    for (int c = 0; c < CONTAINERS; c++) begin
      any_state = any_state | request_state[c];
      any_write = any_write | (request_state[c] & request_write[c]);
      any_addr = any_addr | (request_state[c] ? request_addr[c] : 8'd0);
      any_wdata = any_wdata | (request_state[c] ? request_wdata[c] : 64'd0);
      any_kind = any_kind | (request_state[c] ? request_kind[c] : 5'd0);
      any_bank_high = any_bank_high | (request_state[c] && c >= 3);
      any_lookup = any_lookup | request_lookup[c];
      any_lookup_bank = any_lookup_bank | request_lookup_bank[c];
      any_lookup_index = any_lookup_index | request_lookup_index[c];
      jc_rewrite = jc_rewrite | rewrite[c];
      jc_byte = jc_byte | rewrite_byte[c];
      sel_mfas = sel_mfas | frame_mfas[c];
      sel_omfi = sel_omfi | frame_omfi[c];
      sel_msi = sel_msi | frame_msi[c];
    end
  end

  // STATE MACROS
  always_ff @(posedge clk) begin
    if (rst) begin
      state_ce_low <= 1'b0;
      state_ce_high <= 1'b0;
      state_we <= 1'b0;
      issue_kind <= '0;
    end else if (init_active) begin
      state_ce_low <= 1'b1;
      state_ce_high <= 1'b1;
      state_we <= 1'b1;
      issue_kind <= '0;
    end else begin
      state_ce_low <= any_state && !any_bank_high;
      state_ce_high <= any_state && any_bank_high;
      state_we <= any_write;
      issue_kind <= any_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      state_addr <= init_count;
      state_wdata <= '0;
    end else begin
      state_addr <= any_addr;
      state_wdata <= any_wdata;
    end
    issue_tag <= access_tag;
    issue_bank_high <= any_bank_high;
    if (any_kind[KIND_JC]) begin
      issue_aux <= {access_cm, 1'b0, access_crc_ok};
    end else begin
      issue_aux <= {8'd0, access_psi};
    end
  end

  sram_256x64 u_state_low (
    .clk   (clk),
    .ce    (state_ce_low),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata_low)
  );

  sram_256x64 u_state_high (
    .clk   (clk),
    .ce    (state_ce_high),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata_high)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_kind <= '0;
      capture_kind <= '0;
    end else begin
      macro_kind <= issue_kind;
      capture_kind <= macro_kind;
    end
  end

  always_ff @(posedge clk) begin
    macro_tag <= issue_tag;
    capture_tag <= macro_tag;
    macro_bank_high <= issue_bank_high;
    macro_aux <= issue_aux;
    capture_aux <= macro_aux;
  end

  always_ff @(posedge clk) begin
    if (macro_kind != '0) begin
      read_state <= slot_state_t'(macro_bank_high ? state_rdata_high[36:0] : state_rdata_low[36:0]);
    end
  end

  // JC CAPTURE
  // A good CRC takes the received Cm. Fill grows by the change from the last
  // Cm, held at the 14-bit signed range.
  assign fill_sum = 16'($signed(read_state.fill)) +
                    $signed({2'b00, capture_aux[15:2]}) - $signed({2'b00, read_state.cm});
  assign fill_capped = fill_sum > 16'sd8191 ? 14'sd8191 :
                       fill_sum < -16'sd8192 ? -14'sd8192 : fill_sum[13:0];

  always_comb begin
    captured_state = read_state;
    captured_state.cm = capture_aux[15:2];
    captured_state.seen = 1'b1;
    if (read_state.seen) begin
      captured_state.fill = fill_capped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_kind <= '0;
    end else begin
      result_kind <= capture_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_kind != '0) begin
      result_tag <= capture_tag;
      result_crc_ok <= capture_aux[0];
      result_state <= read_state;
      if (capture_kind[KIND_JC]) begin
        result_state <= captured_state;
      end
      if (capture_kind[KIND_MSI]) begin
        result_state.msi <= capture_aux[7:0];
      end
    end
  end

  // MAP LOOKUP PORT
  // Lookups leave from flops. The slot returns three cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_lookup_valid <= 1'b0;
      lookup_kind <= '0;
    end else begin
      map_lookup_valid <= any_lookup;
      lookup_kind <= '0;
      if (any_lookup) begin
        lookup_kind[LOOKUP_PSI] <= access_at[AT_PSI_LOOKUP];
        lookup_kind[LOOKUP_PREFETCH] <= access_at[AT_PREFETCH_LOOKUP];
      end
    end
  end

  always_ff @(posedge clk) begin
    map_lookup_bank <= any_lookup_bank;
    map_lookup_index <= any_lookup_index;
    lookup_tag <= access_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        lookup_kind_pipe[i] <= '0;
      end
    end else begin
      lookup_kind_pipe[0] <= lookup_kind;
      lookup_kind_pipe[1] <= lookup_kind_pipe[0];
      lookup_kind_pipe[2] <= lookup_kind_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag_pipe[0] <= lookup_tag;
    lookup_tag_pipe[1] <= lookup_tag_pipe[0];
    lookup_tag_pipe[2] <= lookup_tag_pipe[1];
  end

  // WORD PATH
  always_ff @(posedge clk) begin
    if (rst) begin
      oh_valid <= 1'b0;
    end else begin
      oh_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    oh_tag <= rd_tag;
    oh_word <= rd_word;
    oh_ais <= rd_ais;
    oh_mfas <= word_first ? sys_mfas : sel_mfas;
    oh_omfi <= word_first ? sys_omfi : sel_omfi;
    oh_msi <= sel_msi;
    oh_data <= rd_data;
    if (jc_rewrite && word_first) begin
      oh_data[511 - 8 * JC1_BYTE -: 8] <= jc_byte;
    end
    if (jc_rewrite && word_jc2) begin
      oh_data[511 - 8 * JC2_BYTE -: 8] <= jc_byte;
    end
    if (jc_rewrite && word_jc3) begin
      oh_data[511 - 8 * JC3_BYTE -: 8] <= jc_byte;
    end
    if (rd_ais) begin
      oh_data <= '1;
    end
  end

endmodule
