// Self-checking bench of hob_slice, driven and checked from the model's case files.
`timescale 1ns/1ps

module hob_slice_tb;

  localparam int C = 6;
  localparam int WORDS = 239;
  localparam int PERIOD = C * WORDS;
  localparam int MAXS = 1024;
  localparam int MAXN = 512;
  localparam int MAXEV = 8192;
  localparam int MAXPAT = 256;
  localparam int QRING = 4096;
  localparam int MAXWIN = 256;

  // DUT PORTS
  logic         ln6_clk = 0, ln3_clk = 0, cfg_clk = 0, scan_clk = 0;
  logic         core_rst_n = 0, cfg_rst_n = 0;
  logic         mode_half = 0, scan_mode = 0, scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         in_valid = 0, in_sof = 0;
  logic [2:0]   in_tag = '0;
  logic [511:0] in_data = '0;
  wire          out_valid, out_sof;
  wire  [2:0]   out_tag;
  wire  [511:0] out_data;
  logic         sys_fp = 0;
  wire          core_clk;
  logic         reg_req = 0, reg_we = 0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  hob_slice dut (
    .in_valid, .in_sof, .in_tag, .in_data,
    .out_valid, .out_sof, .out_tag, .out_data,
    .sys_fp, .core_clk,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .mode_half, .ln6_clk, .ln3_clk, .cfg_clk, .scan_clk,
    .core_rst_n, .cfg_rst_n, .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // CASE DATA
  string        test_name;
  int           case_count, n_frames, init_half, check_latency;
  int           stopped_clock;            // line clock that never runs: 1 ln6, 2 ln3
  logic [31:0]  seed_key [C];

  int           era_rs [16], era_half [16], era_cnt [16], era_base [16], n_eras;
  int           pat [MAXPAT][C];
  int           n_pats;

  int           seg_rs [C][8], seg_q0 [C][8], seg_words [C][8], seg_cnt [C];
  int           fr_pos [C][MAXS], fr_sof [C][MAXS], fr_cnt [C];
  logic [47:0]  fr_fas [C][MAXS];
  logic [47:0]  fr_oh  [C][MAXS];          // mfas omfi jc1 jc2 jc3 psi

  int           ti_r [256], ti_p [256], ti_tag [256], n_ti;

  int           p_unit [MAXN], p_half [MAXN], p_delay [MAXN], n_pulses;
  bit           p_absent [MAXN];            // pulse stays away, the phase runs free
  int           e_kind [MAXN][C], e_pos [MAXN][C], e_mask [MAXN][C];
  int           cut_rounds [MAXN];          // idle rounds before the next frame at a DELAY decrease
  logic [47:0]  e_oh [MAXN][C];             // mfas omfi psi jc1 jc2 jc3

  int           win_u0 [MAXWIN], win_u1 [MAXWIN], win_c [MAXWIN], win_least [MAXWIN], win_most [MAXWIN];
  int           win_count [MAXWIN];
  bit           win_closed [MAXWIN];
  int           n_win;

  byte          ev_type [MAXEV];
  int           ev_u [MAXEV];
  longint       ev_a [MAXEV], ev_b [MAXEV], ev_c [MAXEV], ev_d [MAXEV], ev_e [MAXEV];
  int           n_ev;
  int           stop_unit = -1;

  localparam int K_IDLE = 0, K_AIS = 1, K_DATA = 2, K_EITHER = 3, K_IDLE_AIS = 4, K_ANY = 5,
                 K_RECOVER = 6;

  // RESULTS
  int           errors = 0;
  int           printed = 0;
  int           recover_bad [MAXN];

  localparam int CAT_TAG = 0, CAT_SOF = 1, CAT_IDLE = 2, CAT_VALID = 3, CAT_AIS = 4, CAT_PAYLOAD = 5,
                 CAT_MFAS = 6, CAT_OMFI = 7, CAT_PSI = 8, CAT_JC1 = 9, CAT_JC2 = 10, CAT_JC3 = 11,
                 CAT_BIP = 12, CAT_REG = 13, CAT_OTHER = 14, NCAT = 15;
  int cat_count [NCAT];
  bit verbose = 0;

  initial begin
    verbose = $test$plusargs("verbose");
    for (int k = 0; k < NCAT; k++) cat_count[k] = 0;
  end
  string cat_name [NCAT] = '{"out_tag", "out_sof", "missing word", "word in idle slot", "ODU-AIS",
                             "payload", "MFAS", "OMFI", "PSI", "JC1", "JC2", "JC3", "BIP-8",
                             "register", "other"};

  task automatic fail_cat(input int cat, input string msg);
    errors++;
    cat_count[cat]++;
    if ((cat_count[cat] <= 6 && printed < 60) || verbose) begin
      $display("BENCH MISMATCH t=%0t %s", $realtime, msg);
      printed++;
    end
  endtask

  task automatic fail(input string msg);
    fail_cat(CAT_OTHER, msg);
  endtask

  // Block the caller, because $finish takes effect only at the end of the time
  // step and a parse loop would otherwise run on.
  task automatic fatal(input string msg);
    $display("BENCH FAIL %s", msg);
    $finish(0);
    wait (0);
  endtask

  // CASE FILE
  task automatic load_case(input string path);
    int fd, got, i, c, n, x;
    logic [8*40-1:0] word;
    logic [8*64-1:0] name;
    logic [47:0] fas;
    int a0, a1, a2, a3, a4, a5, a6, a7, a8, a9;
    longint l0, l1, l2, l3, l4;
    bit done;
    fd = $fopen(path, "r");
    if (fd == 0) fatal({"cannot open ", path});
    n_eras = 0; n_pats = 0; n_ti = 0; n_pulses = 0; n_ev = 0; n_win = 0;
    for (c = 0; c < C; c++) begin
      seg_cnt[c] = 0;
      fr_cnt[c] = 0;
    end
    for (n = 0; n < MAXN; n++) begin
      cut_rounds[n] = 0;
      p_absent[n] = 0;
    end
    done = 0;
    while (!done) begin
      got = $fscanf(fd, " %s", word);
      if (got != 1) fatal("case file ends without Z");
      case (word)
        "H": begin
          got = $fscanf(fd, " %s %d %d %d %d %d", name, case_count, n_frames, init_half, stopped_clock,
                        check_latency);
          if (got != 6) fatal("bad H line");
          if (case_count != C)
            fatal($sformatf("case file is written for %0d containers, the bench for %0d", case_count, C));
          for (c = 0; c < C; c++) begin
            got = $fscanf(fd, " %h", seed_key[c]);
            if (got != 1) fatal("bad H seeds");
          end
          if (n_frames + 2 > MAXN) fatal("too many frames");
        end
        "O": begin
          got = $fscanf(fd, " %d %d %d", a0, a1, a2);
          if (got != 3 || n_eras >= 16 || n_pats + a2 > MAXPAT) fatal("bad O line");
          era_rs[n_eras] = a0; era_half[n_eras] = a1; era_cnt[n_eras] = a2;
          era_base[n_eras] = n_pats;
          n_eras++;
        end
        "Q": begin
          if (n_pats >= MAXPAT) fatal("bad Q line");
          for (i = 0; i < C; i++) begin
            got = $fscanf(fd, " %d", a0);
            if (got != 1) fatal("bad Q line");
            pat[n_pats][i] = a0;
          end
          n_pats++;
        end
        "G": begin
          got = $fscanf(fd, " %d %d %d %d", c, a0, a1, a2);
          if (got != 4 || c < 0 || c >= C || seg_cnt[c] >= 8) fatal("bad G line");
          seg_rs[c][seg_cnt[c]] = a0; seg_q0[c][seg_cnt[c]] = a1; seg_words[c][seg_cnt[c]] = a2;
          seg_cnt[c]++;
        end
        "S": begin
          got = $fscanf(fd, " %d %d %h %h %h %h %h %h %h %d", c, a0, fas, a1, a2, a3, a4, a5, a6, a7);
          if (got != 10 || c < 0 || c >= C || fr_cnt[c] >= MAXS) fatal("bad S line");
          i = fr_cnt[c];
          if (i > 0 && a0 <= fr_pos[c][i-1]) fatal("S lines out of order");
          fr_pos[c][i] = a0;
          fr_fas[c][i] = fas;
          fr_oh[c][i] = {a1[7:0], a2[7:0], a3[7:0], a4[7:0], a5[7:0], a6[7:0]};
          fr_sof[c][i] = a7;
          fr_cnt[c]++;
        end
        "T": begin
          got = $fscanf(fd, " %d %d %d", a0, a1, a2);
          if (got != 3 || n_ti >= 256) fatal("bad T line");
          ti_r[n_ti] = a0; ti_p[n_ti] = a1; ti_tag[n_ti] = a2;
          n_ti++;
        end
        "P": begin
          got = $fscanf(fd, " %d %d %d %d", n, a0, a1, a2);
          if (got != 4 || n != n_pulses || n >= MAXN) fatal("bad P line");
          p_unit[n] = a0; p_half[n] = a1; p_delay[n] = a2;
          n_pulses++;
        end
        "E": begin
          got = $fscanf(fd, " %d %d %d %d %h %h %h %h %h %h %h", n, c, a0, a1, a2, a3, a4, a5, a6, a7, a8);
          if (got != 11 || n < 0 || n >= MAXN || c < 0 || c >= C) fatal("bad E line");
          e_kind[n][c] = a0; e_pos[n][c] = a1; e_mask[n][c] = a2;
          e_oh[n][c] = {a3[7:0], a4[7:0], a5[7:0], a6[7:0], a7[7:0], a8[7:0]};
        end
        "L": begin
          got = $fscanf(fd, " %d %d", n, a0);
          if (got != 2 || n < 0 || n >= MAXN || a0 < 1) fatal("bad L line");
          cut_rounds[n] = a0;
        end
        "N": begin
          got = $fscanf(fd, " %d", n);
          if (got != 1 || n < 0 || n >= MAXN) fatal("bad N line");
          p_absent[n] = 1;
        end
        "V": begin
          got = $fscanf(fd, " %d %d %d %d %d", a0, a1, c, a2, a3);
          if (got != 5 || n_win >= MAXWIN || c < 0 || c >= C || a1 <= a0 || a3 < a2) fatal("bad V line");
          if (n_win > 0 && a0 < win_u0[n_win-1]) fatal("V lines out of order");
          win_u0[n_win] = a0; win_u1[n_win] = a1; win_c[n_win] = c;
          win_least[n_win] = a2; win_most[n_win] = a3;
          win_count[n_win] = 0; win_closed[n_win] = 0;
          n_win++;
        end
        "W", "R", "M", "K", "Y", "X", "A", "F", "I": begin
          if (n_ev >= MAXEV) fatal("too many events");
          ev_type[n_ev] = word[7:0];
          ev_a[n_ev] = 0; ev_b[n_ev] = 0; ev_c[n_ev] = 0; ev_d[n_ev] = 0; ev_e[n_ev] = 0;
          case (word)
            "W": got = $fscanf(fd, " %d %h %h", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev]) - 3;
            "R": got = $fscanf(fd, " %d %h %h %h", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev], ev_c[n_ev]) - 4;
            "M": got = $fscanf(fd, " %d %d", ev_u[n_ev], ev_a[n_ev]) - 2;
            "K": got = $fscanf(fd, " %d %d %d", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev]) - 3;
            "Y": got = $fscanf(fd, " %d %d", ev_u[n_ev], ev_a[n_ev]) - 2;
            "X": got = $fscanf(fd, " %d %d %h %h %h %h", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev],
                               ev_c[n_ev], ev_d[n_ev], ev_e[n_ev]) - 6;
            "I": got = $fscanf(fd, " %d %d %d", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev]) - 3;
            default: got = $fscanf(fd, " %d %d", ev_u[n_ev], ev_a[n_ev]) - 2;
          endcase
          if (got != 0) fatal({"bad event line ", word[7:0]});
          if (n_ev > 0 && ev_u[n_ev] < ev_u[n_ev-1]) fatal("events out of order");
          n_ev++;
        end
        "C", "D", "J": load_mux_event(fd, word[7:0]);
        "B": begin
          got = $fscanf(fd, " %d", stop_unit);
          if (got != 1) fatal("bad B line");
        end
        "Z": done = 1;
        default: fatal({"unknown case line ", word});
      endcase
    end
    $fclose(fd);
    if (n_pulses != n_frames + 2 || n_eras == 0) fatal("case file incomplete");
    for (c = 0; c < C; c++)
      if (seg_cnt[c] > 0 && fr_cnt[c] == 0) fatal("segment without frames");
  endtask

  // PAYLOAD AND STREAM BYTES
  function automatic logic [31:0] fmix32(input logic [31:0] v);
    logic [31:0] x;
    x = v;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int frame_index(input int c, input int p);
    int lo, hi, mid;
    lo = 0;
    hi = fr_cnt[c] - 1;
    if (hi < 0 || fr_pos[c][0] > p) return -1;
    while (lo < hi) begin
      mid = (lo + hi + 1) / 2;
      if (fr_pos[c][mid] <= p) lo = mid;
      else hi = mid - 1;
    end
    return lo;
  endfunction

  function automatic logic [511:0] put_byte(input logic [511:0] w, input int b, input logic [7:0] v);
    logic [511:0] out;
    out = w;
    out[511 - 8*b -: 8] = v;
    return out;
  endfunction

  function automatic logic [7:0] get_byte(input logic [511:0] w, input int b);
    return w[511 - 8*b -: 8];
  endfunction

  // Byte offsets of the overhead within a frame
  localparam int OFF_MFAS = 6, OFF_JC1 = 15, OFF_JC2 = 3839, OFF_JC3 = 7663;
  localparam int OFF_PSI = 11486, OFF_OMFI = 11487;

  function automatic logic [511:0] overlay_byte(input logic [511:0] w, input int lo, input int p,
                                                input logic [7:0] v);
    if (p >= lo && p < lo + 64) return put_byte(w, p - lo, v);
    return w;
  endfunction

  function automatic logic [511:0] stream_word(input int c, input int q);
    logic [511:0] w;
    logic [31:0] base;
    int lo, j, pos;
    base = seed_key[c];
    for (int i = 0; i < 16; i++)
      w[511 - 32*i -: 32] = fmix32(base + 32'(q) * 32'd16 + 32'(i));
    lo = 64 * q;
    j = frame_index(c, lo + 63);
    if (j >= 0) begin
      pos = fr_pos[c][j];
      if (pos + OFF_OMFI >= lo) begin
        for (int i = 0; i < 6; i++) w = overlay_byte(w, lo, pos + i, fr_fas[c][j][47 - 8*i -: 8]);
        w = overlay_byte(w, lo, pos + OFF_MFAS, fr_oh[c][j][47:40]);
        w = overlay_byte(w, lo, pos + OFF_OMFI, fr_oh[c][j][39:32]);
        w = overlay_byte(w, lo, pos + OFF_JC1, fr_oh[c][j][31:24]);
        w = overlay_byte(w, lo, pos + OFF_JC2, fr_oh[c][j][23:16]);
        w = overlay_byte(w, lo, pos + OFF_JC3, fr_oh[c][j][15:8]);
        w = overlay_byte(w, lo, pos + OFF_PSI, fr_oh[c][j][7:0]);
      end
    end
    return w;
  endfunction

  function automatic logic stream_sof(input int c, input int q);
    int j;
    j = frame_index(c, 64 * q + 63);
    if (j >= 0 && fr_pos[c][j] / 64 == q && fr_sof[c][j] == 0) return 1;
    j = frame_index(c, 64 * q - 1);
    if (j >= 0 && fr_pos[c][j] / 64 + 1 == q && fr_sof[c][j] == 2) return 1;
    return 0;
  endfunction

  function automatic logic [511:0] stream_span(input int c, input int p);
    logic [1023:0] two;
    int q, r;
    q = p / 64;
    r = p % 64;
    two = {stream_word(c, q), stream_word(c, q + 1)};
    two = two << (8 * r);
    return two[1023:512];
  endfunction

  // OPU AREA MASKS AND BIP
  logic [511:0] opu_mask [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      opu_mask[w] = '0;
      for (int i = 0; i < 64; i++)
        if (((64 * w + i) % 3824) + 1 >= 15) opu_mask[w][511 - 8*i -: 8] = 8'hFF;
    end
  end

  function automatic logic [7:0] fold_bytes(input logic [511:0] v);
    logic [255:0] a;
    logic [127:0] b;
    logic [63:0] d;
    logic [31:0] e;
    logic [15:0] f;
    a = v[511:256] ^ v[255:0];
    b = a[255:128] ^ a[127:0];
    d = b[127:64] ^ b[63:0];
    e = d[63:32] ^ d[31:0];
    f = e[31:16] ^ e[15:0];
    return f[15:8] ^ f[7:0];
  endfunction

  // CLOCKS
  real ln6_half_ns = 0.8143 / 2.0;
  real ln3_half_ns = 1.6287 / 2.0;
  realtime last_ln6 = -1.0, last_ln3 = -1.0;

  initial begin
    real p;
    if ($value$plusargs("period_ns=%f", p)) ln6_half_ns = p / 2.0;
  end

  initial begin
    #0.05;
    forever begin
      #(ln6_half_ns);
      if (stopped_clock != 1) begin
        if (!ln6_clk) last_ln6 = $realtime;
        ln6_clk = !ln6_clk;
      end
    end
  end

  initial begin
    #0.3;
    forever begin
      #(ln3_half_ns);
      if (stopped_clock != 2) begin
        if (!ln3_clk) last_ln3 = $realtime;
        ln3_clk = !ln3_clk;
      end
    end
  end

  always #5.0 cfg_clk = !cfg_clk;

  initial begin
    #2.5;
    forever #5.0 scan_clk = !scan_clk;
  end

  // CORE CLOCK PULSES
  realtime last_core_edge = 0.0;
  realtime min_pulse = 1.0e9;
  realtime max_gap_in_reset = 0.0;
  realtime last_core_rise = 0.0;
  int      core_edges = 0;

  always @(core_clk) begin
    if (core_edges > 4 && $realtime - last_core_edge < min_pulse) min_pulse = $realtime - last_core_edge;
    last_core_edge = $realtime;
    core_edges++;
  end

  realtime watch_gap = 0.0;        // longest interval between rising edges in a watch window

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges > 4 && $realtime - last_core_rise > max_gap_in_reset)
      max_gap_in_reset = $realtime - last_core_rise;
    if (core_edges > 4 && $realtime - last_core_rise > watch_gap) watch_gap = $realtime - last_core_rise;
    last_core_rise = $realtime;
  end

  // CLOCK MUX HANDOVERS
  // A core reset restarts the enable chain of the selected line clock, so core_clk
  // misses two of its cycles soon after core_rst_n falls. A mode change must hand
  // over to the other line clock within eight ln3 cycles.
  realtime reset_pause_min = 1.0e9, switch_gap_max = 0.0;
  int      reset_pauses = 0, switches = 0;

  always @(negedge core_rst_n) begin
    real period;
    if (core_edges > 4) begin
      period = mode_half ? 2.0 * ln3_half_ns : 2.0 * ln6_half_ns;
      watch_gap = 0.0;
      #(40.0 * period);
      reset_pauses++;
      if (watch_gap < reset_pause_min) reset_pause_min = watch_gap;
      if (watch_gap < 2.5 * period)
        fail($sformatf("core reset at %0t: core_clk runs on without the restart pause (longest interval %0.3f ns)",
                       $realtime - 40.0 * period, watch_gap));
    end
  end

  always @(mode_half) begin
    if (core_edges > 4) begin
      watch_gap = 0.0;
      #100.0;
      switches++;
      if (watch_gap > switch_gap_max) switch_gap_max = watch_gap;
      if (watch_gap > 16.0 * ln3_half_ns)
        fail($sformatf("mode change at %0t: core_clk stops for %0.3f ns", $realtime - 100.0, watch_gap));
    end
  end

  // REGISTER PORT
  int reg_queue [$];
  int reg_busy = 0;
  int reg_done = 0;
  logic [31:0] cfg_reset_value [4096];

  initial begin
    for (int a = 0; a < 4096; a++) cfg_reset_value[a] = '0;
    cfg_reset_value[12'h008] = 32'd60;
    cfg_reset_value[12'h00C] = 32'h21;
  end

  // One four-phase transfer. A cfg reset can be placed rst_at cycles after the
  // request rises; the request then stays up through the reset, as a master would.
  task automatic transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input int rst_at, input int rst_len,
                          output bit acked_before_reset);
    int cycles, limit, rst_left, since;
    bit acked, in_rst, rst_done;
    limit = (addr[11:2] == 10'h00A) ? 400000 : 4;
    acked = 0;
    acked_before_reset = 0;
    in_rst = 0;
    rst_done = (rst_at < 0);
    rst_left = 0;
    cycles = 0;
    since = 0;
    @(posedge cfg_clk);
    #1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    rdata = '0;
    while (!acked || reg_ack === 1'b1 || !rst_done) begin
      @(posedge cfg_clk);
      #1;
      cycles++;
      if (in_rst && reg_ack === 1'b1) fail_cat(CAT_REG, "reg_ack high during cfg reset");
      if (!acked) begin
        if (reg_ack === 1'b1) begin
          acked = 1;
          rdata = reg_rdata;
          reg_req = 0;
        end else begin
          if (reg_rdata !== '0) fail_cat(CAT_REG, $sformatf("reg_rdata %h while reg_ack low", reg_rdata));
          if (!in_rst) since++;
          if (since > limit) begin
            fail_cat(CAT_REG, $sformatf("no reg_ack for address %h within %0d cycles", addr, limit));
            reg_req = 0;
            acked = 1;
          end
        end
      end else if (reg_ack === 1'b1) begin
        if (!in_rst) since++;
        if (since > limit + 8) begin
          fail_cat(CAT_REG, $sformatf("reg_ack stays high for address %h", addr));
          break;
        end
      end
      if (rst_at >= 0 && cycles == rst_at + 1 && !rst_done && !in_rst) begin
        acked_before_reset = acked;
        cfg_rst_n = 0;
        in_rst = 1;
        rst_left = rst_len;
      end else if (in_rst) begin
        rst_left--;
        if (rst_left == 0) begin
          cfg_rst_n = 1;
          in_rst = 0;
          rst_done = 1;
          since = 0;
        end
      end
      if (cycles > 500000) fatal("register transfer hangs");
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    bit ab;
    transfer(1, addr, data, rd, -1, 0, ab);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ab;
    transfer(0, addr, 32'h0, data, -1, 0, ab);
  endtask

  task automatic do_event_reg(input int i);
    logic [31:0] rd, expect_v, mask;
    bit ab;
    case (ev_type[i])
      "W": reg_write(ev_a[i][11:0], ev_b[i][31:0]);
      "R": begin
        reg_read(ev_a[i][11:0], rd);
        expect_v = ev_b[i][31:0];
        mask = ev_c[i][31:0];
        if ((rd & mask) !== (expect_v & mask))
          fail_cat(CAT_REG, $sformatf("read %03h = %08h, expected %08h under mask %08h (unit %0d)",
                         ev_a[i][11:0], rd, expect_v, mask, ev_u[i]));
      end
      "X": begin
        if (ev_a[i] == 1) begin
          // cfg reset during a write, b cycles after the request rises
          transfer(1, ev_b[i][11:0], ev_c[i][31:0], rd, int'(ev_d[i]), 8, ab);
          reg_read(ev_b[i][11:0], rd);
          expect_v = ab ? cfg_reset_value[ev_b[i][11:0]] : ev_c[i][31:0];
          if (rd !== expect_v)
            fail_cat(CAT_REG, $sformatf("after cfg reset in cycle %0d of a write: %03h = %08h, expected %08h",
                           ev_d[i], ev_b[i][11:0], rd, expect_v));
        end else if (ev_a[i] == 2) begin
          // core reset d cycles after the reg_ack of a configuration write
          reg_write(ev_b[i][11:0], ev_c[i][31:0]);
          repeat (int'(ev_d[i])) @(posedge cfg_clk);
          #1;
          core_rst_n = 0;
          repeat (int'(ev_e[i])) @(posedge cfg_clk);
          #1;
          core_rst_n = 1;
        end else if (ev_a[i] == 3) begin
          // core reset released, then an access in the first cycle after
          core_rst_n = 0;
          repeat (int'(ev_b[i])) @(posedge cfg_clk);
          #1;
          core_rst_n = 1;
          reg_write(ev_c[i][11:0], ev_d[i][31:0]);
        end else if (ev_a[i] == 4) begin
          // cfg reset released with a request already waiting
          cfg_rst_n = 0;
          @(posedge cfg_clk);
          #1;
          reg_we = 1;
          reg_addr = ev_c[i][11:0];
          reg_wdata = ev_d[i][31:0];
          reg_req = 1;
          repeat (int'(ev_b[i]) - 1) begin
            @(posedge cfg_clk);
            #1;
            if (reg_ack === 1'b1) fail_cat(CAT_REG, "reg_ack high during cfg reset");
          end
          cfg_rst_n = 1;
          begin
            int k;
            for (k = 1; k <= 4; k++) begin
              @(posedge cfg_clk);
              #1;
              if (reg_ack === 1'b1) break;
            end
            if (reg_ack !== 1'b1) fail_cat(CAT_REG, "request waiting at cfg reset release is not served in 4 cycles");
            reg_req = 0;
            for (k = 0; k < 8 && reg_ack === 1'b1; k++) begin
              @(posedge cfg_clk);
              #1;
            end
          end
          reg_read(ev_c[i][11:0], rd);
          if (rd !== ev_d[i][31:0])
            fail_cat(CAT_REG, $sformatf("write waiting at cfg reset release: %03h = %08h", ev_c[i][11:0], rd));
        end else if (ev_a[i] == 5) begin
          // core reset together with a cfg reset, released apart
          core_rst_n = 0;
          cfg_rst_n = 0;
          repeat (int'(ev_b[i])) @(posedge cfg_clk);
          #1;
          cfg_rst_n = 1;
          repeat (int'(ev_c[i])) @(posedge cfg_clk);
          #1;
          core_rst_n = 1;
        end else if (ev_a[i] == 6) begin
          // MODE core_reset reads one during a core reset, STATUS reads zero
          core_rst_n = 0;
          repeat (6) @(posedge cfg_clk);
          reg_read(12'h0A4, rd);
          if (rd[1] !== 1'b1) fail_cat(CAT_REG, $sformatf("MODE %08h during core reset", rd));
          reg_read(12'h040, rd);
          if (rd !== '0) fail_cat(CAT_REG, $sformatf("STATUS 0 %08h during core reset", rd));
          reg_write(12'h028, 32'h0000_0105);
          reg_write(12'h02C, 32'h1);
          repeat (int'(ev_b[i]) - 20) @(posedge cfg_clk);
          #1;
          core_rst_n = 1;
        end else if (ev_a[i] == 7) begin
          // One word of an unbuilt tag on core edge c after the core reset is
          // released. The synchronized reset ends on the third edge, so only a word
          // from the fourth edge on is taken and sets tag_error.
          core_rst_n = 0;
          repeat (int'(ev_b[i])) @(posedge cfg_clk);
          @(negedge core_clk);
          #0.05;
          core_rst_n = 1;
          repeat (int'(ev_c[i]) - 1) @(posedge core_clk);
          #0.2;
          in_valid = 1'b1;
          in_sof = 1'b0;
          in_tag = 3'd7;
          in_data = '0;
          @(posedge core_clk);
          #0.2;
          in_valid = 1'b0;
          repeat (120) @(posedge cfg_clk);
          reg_read(12'h0A0, rd);
          if (rd[0] !== ev_d[i][0])
            fail_cat(CAT_REG, $sformatf("word on core edge %0d after core reset release: ERR %08h", ev_c[i], rd));
          reg_write(12'h0A0, 32'h0000_0103);
          reg_read(12'h0A0, rd);
          if (rd !== '0) fail_cat(CAT_REG, $sformatf("ERR %08h after clear", rd));
        end else fatal("unknown special event");
      end
      default: fatal("register queue holds a non-register event");
    endcase
  endtask

  // SCHEDULE STATE
  bit      running = 0;
  bit      finished = 0;
  int      U = 0;
  int      cyc = 0;
  int      ev_next = 0;
  int      pulse_cyc [MAXN];
  int      pulses_seen = 0;
  int      eg_n = -1;
  int      next_q [C];
  int      cur_seg [C];
  int      last_round [C];
  int      in_cyc [C][QRING];
  int      sent_words [C];
  int      era_idx = 0;
  int      ti_next = 0;

  // egress bookkeeping
  int      frame_choice [C];         // 0 undecided, 1 idle, 2 AIS, 3 data
  int      frame_choice_n [C];
  int      last_class [C];
  logic [7:0] bip_acc [C];
  int      bip_words [C], bip_frame [C];
  logic [7:0] bip_hist [C][4];
  int      bip_hist_n [C][4];
  int      lat_max_diff [C], lat_min_rel [C], lat_words [C];
  int      worst_latency = -1000000;
  int      data_frames_checked = 0, words_checked = 0, bip_checked = 0, oh_checked = 0;
  int      steady = 0, steady_cycles = 0, steady_words = 0;

  function automatic int frame_start(input int n);
    int d;
    d = p_half[n] ? (p_delay[n] + 1) / 2 : p_delay[n];
    return pulse_cyc[n] + d + 13;
  endfunction

  function automatic int frame_len(input int n);
    return p_half[n] ? PERIOD / 2 : PERIOD;
  endfunction

  // EGRESS CHECK
  task automatic check_egress();
    int i, w, c, cn, kind, pos, m, slot_kind;
    logic [511:0] expect_w, obs;
    bit is_ais, is_data_ok, is_idle;
    if (!core_rst_n) begin
      if (out_valid !== 1'b0) fail_cat(CAT_VALID, "out_valid high during core reset");
      return;
    end
    while (eg_n + 1 < n_frames && eg_n + 1 < pulses_seen && cyc >= frame_start(eg_n + 1)) eg_n++;
    if (eg_n < 0) return;
    i = cyc - frame_start(eg_n);
    if (i >= frame_len(eg_n)) return;
    cn = p_half[eg_n] ? C / 2 : C;
    w = i / cn;
    c = i % cn;
    kind = e_kind[eg_n][c];
    if (steady) begin
      steady_cycles++;
      if (out_valid === 1'b1) steady_words++;
    end
    if (kind == K_ANY) return;
    if (cut_rounds[eg_n] > 0 && eg_n + 1 < pulses_seen
        && i >= frame_start(eg_n + 1) - frame_start(eg_n) - cut_rounds[eg_n] * cn) begin
      check_cut(c, w);
      return;
    end
    obs = out_data;
    is_idle = (out_valid === 1'b0);
    is_ais = (out_valid === 1'b1) && (obs === {512{1'b1}});
    if (!is_idle) begin
      if (out_tag !== 3'(c))
        fail_cat(CAT_TAG, $sformatf("frame %0d word %0d: out_tag %0d in the slot of container %0d", eg_n, w, out_tag, c));
      if (out_sof !== (w == 0))
        fail_cat(CAT_SOF, $sformatf("frame %0d word %0d container %0d: out_sof %b", eg_n, w, c, out_sof));
    end
    words_checked++;
    // frames that may go either way are decided by their first word
    if (w == 0 || frame_choice_n[c] != eg_n) begin
      frame_choice_n[c] = eg_n;
      if (!is_idle && !is_ais && last_class[c] != 3)
        $display("BENCH INFO container %0d carries data from frame %0d", c, eg_n);
      frame_choice[c] = is_idle ? 1 : (is_ais ? 2 : 3);
      last_class[c] = frame_choice[c];
      if (w != 0 && kind != K_IDLE) fail($sformatf("frame %0d container %0d starts at word %0d", eg_n, c, w));
    end
    slot_kind = kind;
    if (kind == K_EITHER) slot_kind = (frame_choice[c] == 2) ? K_AIS : K_DATA;
    if (kind == K_IDLE_AIS) slot_kind = (frame_choice[c] == 1) ? K_IDLE : K_AIS;
    case (slot_kind)
      K_IDLE: begin
        if (!is_idle) fail_cat(CAT_VALID, $sformatf("frame %0d word %0d: container %0d not provisioned but out_valid high",
                                     eg_n, w, c));
      end
      K_AIS: begin
        if (!is_ais) fail_cat(is_idle ? CAT_IDLE : CAT_AIS, $sformatf("frame %0d word %0d container %0d: expected ODU-AIS, got valid=%b data %h",
                                    eg_n, w, c, out_valid, obs[511:448]));
        bip_word(c, w, obs);
      end
      K_DATA, K_RECOVER: begin
        pos = e_pos[eg_n][c];
        expect_w = stream_span(c, pos + 64 * w);
        m = e_mask[eg_n][c];
        if (w == 0) begin
          expect_w = put_byte(expect_w, 6, m[0] ? e_oh[eg_n][c][47:40] : get_byte(obs, 6));
          expect_w = put_byte(expect_w, 15, m[3] ? e_oh[eg_n][c][23:16] : get_byte(obs, 15));
          if (m[0]) oh_checked++;
          if (m[3]) oh_checked++;
        end else if (w == 59) begin
          expect_w = put_byte(expect_w, 63, m[4] ? e_oh[eg_n][c][15:8] : get_byte(obs, 63));
          if (m[4]) oh_checked++;
        end else if (w == 119) begin
          expect_w = put_byte(expect_w, 47, m[5] ? e_oh[eg_n][c][7:0] : get_byte(obs, 47));
          if (m[5]) oh_checked++;
          if (m[6] && bip_hist_n[c][(eg_n + 2) % 4] == eg_n - 2) begin
            expect_w = put_byte(expect_w, 42, bip_hist[c][(eg_n + 2) % 4]);
            bip_checked++;
          end else expect_w = put_byte(expect_w, 42, get_byte(obs, 42));
        end else if (w == 179) begin
          expect_w = put_byte(expect_w, 30, m[2] ? e_oh[eg_n][c][31:24] : get_byte(obs, 30));
          expect_w = put_byte(expect_w, 31, m[1] ? e_oh[eg_n][c][39:32] : get_byte(obs, 31));
          if (m[1]) oh_checked++;
          if (m[2]) oh_checked++;
        end
        if (is_idle || obs !== expect_w) begin
          if (slot_kind == K_RECOVER) recover_bad[eg_n]++;
          else report_word(c, w, obs, expect_w, is_idle);
        end
        if (slot_kind == K_DATA && !is_idle && out_tag === 3'(c)) latency_word(c, w, pos);
        bip_word(c, w, obs);
      end
      default: ;
    endcase
  endtask

  // DELAY DECREASE
  // The earlier frame leaves its last rounds before the later frame idle.
  task automatic check_cut(input int c, input int w);
    words_checked++;
    if (out_valid !== 1'b0)
      fail_cat(CAT_VALID, $sformatf("frame %0d container %0d word %0d: out_valid high in the %0d rounds before frame %0d",
                                    eg_n, c, w, cut_rounds[eg_n], eg_n + 1));
  endtask

  task automatic report_word(input int c, input int w, input logic [511:0] obs, input logic [511:0] exp_w,
                             input bit idle);
    int first;
    if (idle) begin
      fail_cat(CAT_IDLE, $sformatf("frame %0d container %0d word %0d: out_valid low", eg_n, c, w));
      return;
    end
    first = -1;
    for (int b = 0; b < 64; b++)
      if (get_byte(obs, b) !== get_byte(exp_w, b)) begin
        if (byte_cat(w, b) != CAT_PAYLOAD)
          fail_cat(byte_cat(w, b), $sformatf("frame %0d container %0d %s is %02h, expected %02h",
                                             eg_n, c, cat_name[byte_cat(w, b)], get_byte(obs, b),
                                             get_byte(exp_w, b)));
        else if (first < 0) first = b;
      end
    if (first >= 0)
      fail_cat(CAT_PAYLOAD, $sformatf("frame %0d container %0d word %0d: byte %0d is %02h, expected %02h",
                                      eg_n, c, w, first, get_byte(obs, first), get_byte(exp_w, first)));
  endtask

  function automatic int byte_cat(input int w, input int b);
    if (w == 0 && b == 6) return CAT_MFAS;
    if (w == 0 && b == 15) return CAT_JC1;
    if (w == 59 && b == 63) return CAT_JC2;
    if (w == 119 && b == 47) return CAT_JC3;
    if (w == 119 && b == 42) return CAT_BIP;
    if (w == 179 && b == 30) return CAT_PSI;
    if (w == 179 && b == 31) return CAT_OMFI;
    return CAT_PAYLOAD;
  endfunction

  task automatic bip_word(input int c, input int w, input logic [511:0] obs);
    if (w == 0) begin
      bip_acc[c] = 8'h00;
      bip_words[c] = 0;
      bip_frame[c] = eg_n;
    end
    if (bip_frame[c] != eg_n || bip_words[c] != w) return;
    bip_acc[c] ^= fold_bytes(obs & opu_mask[w]);
    bip_words[c]++;
    if (w == WORDS - 1) begin
      bip_hist[c][eg_n % 4] = bip_acc[c];
      bip_hist_n[c][eg_n % 4] = eg_n;
    end
  endtask

  task automatic latency_word(input int c, input int w, input int pos);
    int q, t_in, cn, d, off, l;
    q = (pos + 64 * w + 63) / 64;
    if (q >= sent_words[c] || sent_words[c] - q >= QRING) begin
      fail($sformatf("frame %0d container %0d word %0d left before its ingress word", eg_n, c, w));
      return;
    end
    t_in = in_cyc[c][q % QRING];
    cn = p_half[eg_n] ? C / 2 : C;
    if (w == 0) begin
      lat_max_diff[c] = -1000000;
      lat_min_rel[c] = 1000000000;
      lat_words[c] = 0;
    end
    if (cyc - t_in > lat_max_diff[c]) lat_max_diff[c] = cyc - t_in;
    if (t_in - cn * w < lat_min_rel[c]) lat_min_rel[c] = t_in - cn * w;
    lat_words[c]++;
    if (w == WORDS - 1 && lat_words[c] == WORDS && steady) begin
      d = p_half[eg_n] ? (p_delay[eg_n] + 1) / 2 : p_delay[eg_n];
      off = pulse_cyc[eg_n] + c - lat_min_rel[c];
      l = lat_max_diff[c] - d - off;
      if (l > worst_latency) worst_latency = l;
      data_frames_checked++;
    end
  endtask

  // out_valid is held low while core reset is asserted
  always @(negedge core_rst_n) begin
    for (int c = 0; c < C; c++)
      for (int k = 0; k < 4; k++) bip_hist_n[c][k] = -10;
    #0.02;
    if (out_valid === 1'b1) fail_cat(CAT_VALID, "out_valid high right after core reset assertion");
  end

  // DOWNSTREAM RECEIVER
  // A receiver follows each container by out_sof alone and takes a justification
  // step from every frame whose JC1, JC2 and JC3 all reach it with a good CRC.
  // The words between two frames at a DELAY increase must be idle.
  int          rx_word [C];
  logic [7:0]  rx_jc1 [C], rx_jc2 [C];
  int          rx_steps [C];
  int          gap_frame = -1;

  initial
    for (int c = 0; c < C; c++) begin
      rx_word[c] = -1;
      rx_steps[c] = 0;
    end

  function automatic logic [7:0] jc_crc(input logic [7:0] jc1, input logic [7:0] jc2);
    logic [7:0] crc;
    logic [15:0] bits;
    crc = 8'h00;
    bits = {jc1, jc2};
    for (int i = 15; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h0D : 8'h00);
    return crc;
  endfunction

  task automatic receiver_watch();
    int c;
    logic [7:0] jc3;
    if (!core_rst_n) begin
      for (c = 0; c < C; c++) rx_word[c] = -1;
      return;
    end
    if (gap_frame > 0 && eg_n == gap_frame - 1 && cyc - frame_start(eg_n) >= frame_len(eg_n)
        && out_valid === 1'b1)
      fail_cat(CAT_VALID, $sformatf("container %0d sends a word between frames %0d and %0d at a DELAY increase",
                                    out_tag, eg_n, gap_frame));
    if (out_valid !== 1'b1 || out_tag >= 3'(C)) return;
    c = int'(out_tag);
    if (out_sof === 1'b1) rx_word[c] = 0;
    else if (rx_word[c] >= 0) rx_word[c]++;
    case (rx_word[c])
      0: rx_jc1[c] = get_byte(out_data, 15);
      59: rx_jc2[c] = get_byte(out_data, 63);
      119: begin
        jc3 = get_byte(out_data, 47);
        if (jc3 === jc_crc(rx_jc1[c], rx_jc2[c]) && rx_jc2[c][1] !== rx_jc2[c][0])
          rx_steps[c] += rx_jc2[c][1] ? 1 : -1;
      end
      default: ;
    endcase
  endtask

  // A negative count only starts the next span
  task automatic receiver_count(input int c, input int expect_n);
    if (expect_n >= 0 && rx_steps[c] != expect_n)
      fail($sformatf("container %0d: the receiver took %0d justification steps where %0d are due",
                     c, rx_steps[c], expect_n));
    rx_steps[c] = 0;
  endtask

  // FREE RUN
  // Without pulses a frame starts at the free-running wrap, a few cycles from
  // where its pulse was due, so each window counts one container's words
  // against a least and a most count.
  int win_first = 0;

  task automatic window_watch();
    for (int i = win_first; i < n_win && win_u0[i] <= U; i++) begin
      if (win_closed[i]) continue;
      if (U < win_u1[i]) begin
        if (core_rst_n && out_valid === 1'b1 && out_tag === 3'(win_c[i])) win_count[i]++;
      end else begin
        win_closed[i] = 1;
        if (win_count[i] < win_least[i] || win_count[i] > win_most[i])
          fail_cat(win_count[i] < win_least[i] ? CAT_IDLE : CAT_VALID,
                   $sformatf("container %0d sends %0d words in units %0d to %0d of a free run, where %0d to %0d are due",
                             win_c[i], win_count[i], win_u0[i], win_u1[i], win_least[i], win_most[i]));
      end
    end
    while (win_first < n_win && win_closed[win_first]) win_first++;
  endtask

  // INGRESS DRIVE
  task automatic drive_ingress(input bit half_edge);
    int r, p, c, e, q, s;
    bit sent;
    in_valid <= 1'b0;
    in_sof <= 1'b0;
    r = U / C;
    p = half_edge ? (U % C) / 2 : U % C;
    while (era_idx + 1 < n_eras && era_rs[era_idx + 1] <= r) era_idx++;
    e = era_idx;
    sent = 0;
    c = pat[era_base[e] + ((r - era_rs[e]) % era_cnt[e])][p];
    if (half_edge && p >= C / 2) c = 7;
    if (c < C && last_round[c] != r) begin
      s = cur_seg[c];
      while (s + 1 < seg_cnt[c] && seg_rs[c][s + 1] <= r) begin
        s++;
        next_q[c] = seg_q0[c][s];
      end
      if (s != cur_seg[c]) cur_seg[c] = s;
      if (seg_cnt[c] > 0 && seg_rs[c][s] <= r && next_q[c] < seg_q0[c][s] + seg_words[c][s]) begin
        q = next_q[c];
        in_valid <= 1'b1;
        in_tag <= 3'(c);
        in_data <= stream_word(c, q);
        in_sof <= stream_sof(c, q);
        in_cyc[c][q % QRING] = cyc;
        sent_words[c] = q + 1;
        next_q[c] = q + 1;
        last_round[c] = r;
        sent = 1;
      end
    end
    while (ti_next < n_ti && ti_r[ti_next] < r) ti_next++;
    if (!sent && ti_next < n_ti && ti_r[ti_next] == r && ti_p[ti_next] == p) begin
      in_valid <= 1'b1;
      in_tag <= 3'(ti_tag[ti_next]);
      in_data <= {16{fmix32(32'(r))}};
      in_sof <= 1'b0;
      ti_next++;
    end
  endtask

  // EVENTS ON THE CORE TIMELINE
  task automatic core_reset_now(input int cycles, input int phase);
    fork
      begin
        bit a, b;
        a = (phase == 1 || phase == 2);
        b = (phase == 1 || phase == 3);
        if (phase > 0) begin
          int guard;
          guard = 0;
          while (!(ln6_clk == a && ln3_clk == b) && guard < 100000) begin
            #0.013;
            guard++;
          end
          #0.02;
        end
        core_rst_n = 0;
        repeat (cycles) @(posedge cfg_clk);
        #1;
        core_rst_n = 1;
      end
    join_none
  endtask

  task automatic cfg_reset_now(input int cycles);
    fork
      begin
        cfg_rst_n = 0;
        repeat (cycles) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1;
      end
    join_none
  endtask

  task automatic run_events(input int u_end);
    while (ev_next < n_ev && ev_u[ev_next] < u_end) begin
      case (ev_type[ev_next])
        "W", "R", "X": reg_queue.push_back(ev_next);
        "M": mode_half = ev_a[ev_next][0];
        "K": core_reset_now(int'(ev_a[ev_next]), int'(ev_b[ev_next]));
        "Y": cfg_reset_now(int'(ev_a[ev_next]));
        "A": steady = (ev_a[ev_next] == 1);
        "C": reset_switch_now(int'(ev_a[ev_next]), int'(ev_b[ev_next]), int'(ev_c[ev_next]), ev_d[ev_next][0]);
        "D": mode_pulses_now(int'(ev_a[ev_next]), int'(ev_b[ev_next]), int'(ev_c[ev_next]), int'(ev_d[ev_next]),
                             int'(ev_e[ev_next]));
        "J": mode_glitch_now(int'(ev_a[ev_next]), int'(ev_b[ev_next]));
        "F": gap_frame = int'(ev_a[ev_next]);
        "I": receiver_count(int'(ev_a[ev_next]), int'(ev_b[ev_next]));
        default: fatal("unknown event");
      endcase
      ev_next++;
    end
  endtask

  // CORE CYCLE LOOP
  initial begin
    bit half_edge;
    int inc;
    forever begin
      @(posedge core_clk);
      if (last_ln6 == $realtime && !(last_ln3 == $realtime && mode_half)) half_edge = 0;
      else if (last_ln3 == $realtime) half_edge = 1;
      else half_edge = mode_half;
      inc = half_edge ? 2 : 1;
      #0.1;
      sys_fp <= 1'b0;
      if (running && !finished) begin
        check_egress();
        receiver_watch();
        window_watch();
        run_events(U + inc);
        // a frame of a free run keeps the cycle of its missing pulse
        if (pulses_seen < n_pulses && p_unit[pulses_seen] < U + inc) begin
          if (!p_absent[pulses_seen]) sys_fp <= 1'b1;
          pulse_cyc[pulses_seen] = cyc;
          pulses_seen++;
        end
        drive_ingress(half_edge);
        cyc++;
        U += inc;
        if (stop_unit >= 0 && U >= stop_unit) finished = 1;
        if (eg_n == n_frames - 1 && cyc >= frame_start(eg_n) + frame_len(eg_n)) finished = 1;
      end else begin
        in_valid <= 1'b0;
        in_sof <= 1'b0;
      end
    end
  end

  // REGISTER PROCESS
  initial begin
    logic [31:0] rd;
    int guard;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_case({"tests/cases/", test_name, ".case"});
    mode_half = init_half[0];
    for (int c = 0; c < C; c++) begin
      next_q[c] = seg_cnt[c] > 0 ? seg_q0[c][0] : 0;
      cur_seg[c] = 0;
      last_round[c] = -1;
      sent_words[c] = 0;
      frame_choice_n[c] = -1;
      last_class[c] = 0;
      bip_frame[c] = -1;
      for (int k = 0; k < 4; k++) bip_hist_n[c][k] = -10;
    end
    for (int n = 0; n < MAXN; n++) recover_bad[n] = 0;
    repeat (10) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1;

    // BUILT COUNT
    reg_read(12'h000, rd);
    if (rd[7:0] !== 8'(C))
      fatal($sformatf("ID %08h: the design is built for %0d containers, the bench for %0d", rd, rd[7:0], C));

    repeat (30) @(posedge cfg_clk);
    #1;
    core_rst_n = 1;
    // identity maps are written after core reset
    guard = 0;
    do begin
      repeat (20) @(posedge cfg_clk);
      reg_read(12'h030, rd);
      guard++;
    end while (rd[0] && guard < 100);
    if (rd[0]) fail("MAP_STATUS busy does not clear after core reset");
    while (ev_next < n_ev && ev_u[ev_next] < 0) begin
      if (ev_type[ev_next] inside {"W", "R", "X"}) do_event_reg(ev_next);
      else fatal("only register events and sequences may precede the run");
      ev_next++;
    end
    repeat (160) @(posedge cfg_clk);
    running = 1;
    forever begin
      @(posedge cfg_clk);
      if (reg_queue.size() > 0) begin
        int i;
        i = reg_queue.pop_front();
        reg_busy = 1;
        do_event_reg(i);
        reg_busy = 0;
        reg_done++;
      end else if (finished) break;
    end
    final_report();
  end

  task automatic final_report();
    int recovery, run_start;
    bit any_window;
    recovery = 0;
    run_start = -1;
    any_window = 0;
    for (int n = 0; n < n_frames; n++) begin
      bit in_window;
      in_window = 0;
      for (int c = 0; c < C; c++) if (e_kind[n][c] == K_RECOVER) in_window = 1;
      if (!in_window) begin
        run_start = -1;
        continue;
      end
      any_window = 1;
      if (run_start < 0) run_start = n;
      if (recover_bad[n] > 0) begin
        $display("BENCH NOTE frame %0d: %0d words differ in the recovery window", n, recover_bad[n]);
        if (n - run_start + 1 > recovery) recovery = n - run_start + 1;
      end
    end
    if (any_window) $display("FIGURE recovery_frames %0d", recovery);
    while (ev_next < n_ev && ev_type[ev_next] == "A") ev_next++;
    if (ev_next != n_ev) fail($sformatf("only %0d of %0d events ran", ev_next, n_ev));
    if (win_first != n_win) fail($sformatf("only %0d of %0d free-run windows closed", win_first, n_win));
    if (words_checked == 0) fail("no egress word was checked");
    $display("BENCH INFO %s: %0d slots checked, %0d overhead bytes, %0d BIP bytes, %0d frames timed",
             test_name, words_checked, oh_checked, bip_checked, data_frames_checked);
    $display("FIGURE core_pulse_min_ps %0d", int'(min_pulse * 1000.0));
    if (min_pulse < 0.4065) fail($sformatf("core clock pulse of %0.3f ns", min_pulse));
    if (reset_pauses > 0) $display("FIGURE core_reset_pause_ps %0d", int'(reset_pause_min * 1000.0));
    if (switches > 0) $display("FIGURE core_switch_gap_ps %0d", int'(switch_gap_max * 1000.0));
    if (max_gap_in_reset > 0.0) begin
      $display("FIGURE core_gap_in_reset_ps %0d", int'(max_gap_in_reset * 1000.0));
      if (max_gap_in_reset > 20.0) fail("core clock stops during core reset");
    end
    if (steady_cycles > 0)
      $display("FIGURE throughput_permille %0d", (steady_words * 1000) / steady_cycles);
    if (check_latency) begin
      if (data_frames_checked == 0) fail("no frame timed for latency");
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > 14) fail($sformatf("latency %0d cycles", worst_latency));
    end
    for (int k = 0; k < NCAT; k++)
      if (cat_count[k] > 0) $display("BENCH SUMMARY %0d mismatches in %s", cat_count[k], cat_name[k]);
    if (errors > 0) $display("BENCH FAIL %0d mismatches", errors);
    else $display("BENCH PASS");
    $finish(0);
  endtask

  // MODE CHANGES AT THE CLOCK MUX
  // C u cycles edge offset half: a core reset of `cycles` cfg cycles, with mode_half
  // set offset ps before the edge-th cfg rising edge after the fall.
  // D u count spacing low high ln3: short pulses of mode_half away from its level,
  // with ln3 slowed meanwhile so that they sweep its phase against ln6.
  // J u offset width: one pulse of mode_half away from its level, offset ps after
  // the unit's cycle, too short for the mux to hand over.
  task automatic load_mux_event(input int fd, input byte kind);
    int got;
    if (n_ev >= MAXEV) fatal("too many events");
    ev_type[n_ev] = kind;
    ev_e[n_ev] = 0;
    if (kind == "C")
      got = $fscanf(fd, " %d %d %d %d %d", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev], ev_c[n_ev], ev_d[n_ev]) - 5;
    else if (kind == "J")
      got = $fscanf(fd, " %d %d %d", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev]) - 3;
    else
      got = $fscanf(fd, " %d %d %d %d %d %d", ev_u[n_ev], ev_a[n_ev], ev_b[n_ev], ev_c[n_ev], ev_d[n_ev],
                    ev_e[n_ev]) - 6;
    if (got != 0) fatal({"bad event line ", kind});
    if (n_ev > 0 && ev_u[n_ev] < ev_u[n_ev-1]) fatal("events out of order");
    n_ev++;
  endtask

  task automatic reset_switch_now(input int cycles, input int cfg_edge, input int offset_ps, input bit half);
    fork
      begin
        int back;
        back = (offset_ps + 9999) / 10000;
        if (cfg_edge - back < 1 || cfg_edge > cycles) fatal("mode change outside its core reset");
        core_rst_n = 0;
        fork
          begin
            repeat (cfg_edge - back) @(posedge cfg_clk);
            #(real'(10000 * back - offset_ps) / 1000.0);
            mode_half = half;
          end
        join_none
        repeat (cycles) @(posedge cfg_clk);
        #1;
        core_rst_n = 1;
      end
    join_none
  endtask

  task automatic mode_pulses_now(input int count, input int spacing_ps, input int low_ps, input int high_ps,
                                 input int ln3_ps);
    fork
      begin
        real ln3_saved;
        bit level;
        ln3_saved = ln3_half_ns;
        ln3_half_ns = real'(ln3_ps) / 2000.0;
        level = mode_half;
        for (int i = 0; i < count; i++) begin
          #(real'(spacing_ps) / 1000.0);
          mode_half = !level;
          #(real'(low_ps + (high_ps - low_ps) * ((7 * i) % 17) / 16) / 1000.0);
          mode_half = level;
        end
        #(real'(spacing_ps) / 1000.0);
        ln3_half_ns = ln3_saved;
      end
    join_none
  endtask

  task automatic mode_glitch_now(input int offset_ps, input int width_ps);
    fork
      begin
        bit level;
        level = mode_half;
        #(real'(offset_ps) / 1000.0);
        mode_half = !level;
        #(real'(width_ps) / 1000.0);
        mode_half = level;
      end
    join_none
  endtask

  // Each short phase is reported where it happens, besides the run's shortest.
  realtime phase_start = 0.0;

  always @(core_clk) begin
    string level;
    level = core_clk ? "low" : "high";
    if (core_edges > 5 && $realtime - phase_start < 0.4065)
      fail($sformatf("core_clk %s phase of %0.3f ns at %0t, mode_half %b", level, $realtime - phase_start,
                     $realtime, mode_half));
    phase_start = $realtime;
  end

  // Every mode change that mode_half then holds for eight ln3 cycles must have
  // core_clk running on the newly selected line clock by then.
  realtime last_mode_change = -1.0, core_rise_ln6 = -1.0, core_rise_ln3 = -1.0;

  always @(posedge core_clk) begin
    if (last_ln6 == $realtime) core_rise_ln6 = $realtime;
    if (last_ln3 == $realtime) core_rise_ln3 = $realtime;
  end

  // Each change forks its own check, so its time and level are automatic.
  always @(mode_half) begin
    automatic realtime changed;
    automatic bit half;
    changed = $realtime;
    half = mode_half;
    last_mode_change = changed;
    if (core_edges > 4) begin
      fork
        begin
          #(8.0 * 1.6287);
          if (last_mode_change == changed && (half ? core_rise_ln3 : core_rise_ln6) <= changed)
            fail($sformatf("mode change to %s at %0t: core_clk not on %s within %0.3f ns",
                           half ? "HALF" : "FULL", changed, half ? "ln3" : "ln6", 8.0 * 1.6287));
        end
      join_none
    end
  end

  // WATCHDOG
  initial begin
    #200000;
    wait (n_pulses > 0);
    #(real'(p_unit[n_pulses - 1]) * 2.0 * ln6_half_ns * 1.2 + 20000.0);
    $display("BENCH FAIL watchdog at %0t: %0d of %0d events, frame %0d", $realtime, ev_next, n_ev, eg_n);
    $finish(0);
  end

endmodule
