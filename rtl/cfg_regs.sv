// Register port, register file and the handshakes between the cfg and core clocks.
module cfg_regs #(
  parameter int CONTAINERS = 6
) (
  // Register port
  input  logic                  cfg_clk,
  input  logic                  cfg_rst,
  input  logic                  cfg_rst_n_async,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [11:2]           reg_addr,        // bits 1:0 are ignored
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Clock mux recovery
  input  logic                  core_rst_n,
  input  logic                  mode_half,
  output logic                  clear_ln6,
  output logic                  clear_ln3,

  // Core side
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  frame_start,
  input  logic                  half,
  input  logic [7:0]            sys_mfas,
  input  logic [6:0]            sys_omfi,

  output logic [CONTAINERS-1:0] cfg_prov,
  output logic [8:0]            cfg_delay,
  output logic [7:0]            cfg_pt,
  output logic [12:0]           cfg_jc_thresh,
  output logic                  cfg_sys_mf_load,
  output logic [14:0]           cfg_sys_mf,
  output logic                  prov_wake,        // a container is or will be provisioned

  output logic                  map_cmd_valid,
  output logic                  map_cmd_write,
  output logic                  map_cmd_active,
  output logic [5:0]            map_cmd_word,
  output logic [63:0]           map_cmd_data,
  input  logic                  map_cmd_done,
  input  logic [63:0]           map_rdata,
  output logic                  map_swap_req,
  output logic                  map_wake,         // map command or swap on its way
  input  logic                  map_busy,
  input  logic                  map_pending,
  input  logic                  map_bank,

  input  logic [CONTAINERS-1:0] st_in_frame,
  input  logic [CONTAINERS-1:0] st_mfas_lock,
  input  logic [CONTAINERS-1:0] st_omfi_lock,
  input  logic [CONTAINERS-1:0] st_aligned,
  input  logic [CONTAINERS-1:0] al_oof,
  input  logic [CONTAINERS-1:0] al_mf_loss,
  input  logic [CONTAINERS-1:0] al_sof,
  input  logic [CONTAINERS-1:0] al_offset,
  input  logic [CONTAINERS-1:0] al_realign,
  input  logic                  er_tag,
  input  logic                  er_fp
);

  localparam int C = CONTAINERS;
  localparam int REGION = 256 / C;
  localparam logic [8:0] DELAY_MIN = 9'(4 * C);
  localparam logic [8:0] DELAY_MAX = 9'(C * (2 * REGION - 60) - 14);
  localparam logic [8:0] DELAY_RESET = 9'd60;
  localparam logic [7:0] PT_RESET = 8'h21;
  localparam logic [31:0] ID_VALUE = {24'h484F01, 8'(C)};
  localparam int STATUS_BITS = 4 * C;
  localparam int ALARM_BITS = 5 * C + 2;
  localparam int CLEAR_STAGES = 13;

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PROV = 10'h001;
  localparam logic [9:0] ADDR_DELAY = 10'h002;
  localparam logic [9:0] ADDR_PT = 10'h003;
  localparam logic [9:0] ADDR_JC_THRESH = 10'h004;
  localparam logic [9:0] ADDR_SYS_MF = 10'h005;
  localparam logic [9:0] ADDR_MAP_WDATA_LO = 10'h008;
  localparam logic [9:0] ADDR_MAP_WDATA_HI = 10'h009;
  localparam logic [9:0] ADDR_MAP_CMD = 10'h00A;
  localparam logic [9:0] ADDR_MAP_SWAP = 10'h00B;
  localparam logic [9:0] ADDR_MAP_STATUS = 10'h00C;
  localparam logic [9:0] ADDR_MAP_RDATA_LO = 10'h00E;
  localparam logic [9:0] ADDR_MAP_RDATA_HI = 10'h00F;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_ALARM = 10'h020;
  localparam logic [9:0] ADDR_ERR = 10'h028;
  localparam logic [9:0] ADDR_MODE = 10'h029;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COMMAND,
    PORT_ACK
  } port_state_t;

  logic                   core_running;
  logic                   core_held;
  logic [CLEAR_STAGES-1:0] ln6_timer;
  logic [CLEAR_STAGES-1:0] ln3_timer;

  port_state_t            port_state;
  logic                   ack_q;
  logic [31:0]            rdata_q;
  logic [9:0]             word_addr;
  logic                   access;
  logic                   write_access;
  logic                   read_access;
  logic [31:0]            read_value;
  logic                   command_write;
  logic                   swap_write;
  logic                   command_drop;
  logic                   swap_drop;
  logic                   command_sent;

  logic [C-1:0]           prov_q;
  logic [8:0]             delay_q;
  logic [7:0]             pt_q;
  logic [12:0]            jc_thresh_q;
  logic [14:0]            sys_mf_q;
  logic [63:0]            map_wdata_q;
  logic [63:0]            map_rdata_q;
  logic [4:0]             alarm_q [C];
  logic                   tag_error_q;
  logic                   fp_error_q;
  logic                   cmd_dropped_q;
  logic [4:0]             alarm_clear [C];
  logic [ALARM_BITS-1:0]  alarm_set;
  logic [2:0]             err_clear;         // cmd_dropped, fp_error, tag_error

  logic [C-1:0]           seen_in_frame;
  logic [C-1:0]           seen_mfas_lock;
  logic [C-1:0]           seen_omfi_lock;
  logic [C-1:0]           seen_aligned;
  logic                   seen_busy;
  logic                   seen_pending;
  logic                   seen_bank;
  logic [7:0]             seen_mfas;
  logic [6:0]             seen_omfi;
  logic                   seen_half;

  logic                   config_write;
  logic                   sys_mf_write;
  logic                   config_dirty;
  logic                   sys_mf_new;
  logic                   copy_req;
  logic                   copy_ack_seen;
  logic                   copy_launch;
  logic [C-1:0]           copy_prov;
  logic [8:0]             copy_delay;
  logic [7:0]             copy_pt;
  logic [12:0]            copy_jc_thresh;
  logic [14:0]            copy_sys_mf;
  logic                   copy_sys_mf_load;

  logic                   command_req;
  logic                   command_ack_seen;
  logic                   command_idle;
  logic                   command_launch;
  logic                   command_finish;
  logic                   command_is_write;
  logic                   command_is_active;
  logic [5:0]             command_word;
  logic [63:0]            command_data;

  logic                   swap_toggle;

  logic                   status_req_seen;
  logic                   status_ack;
  logic                   status_load;

  // Core side values read by the cfg side while their handshake holds them
  logic [63:0]            command_rdata;
  logic [STATUS_BITS-1:0] snapshot_status;
  logic [ALARM_BITS-1:0]  snapshot_alarm;
  logic                   snapshot_busy;
  logic                   snapshot_pending;
  logic                   snapshot_bank;
  logic [7:0]             snapshot_mfas;
  logic [6:0]             snapshot_omfi;
  logic                   snapshot_half;

  logic                   copy_req_seen;
  logic                   copy_ack_q;
  logic [C-1:0]           prov_next;
  logic [8:0]             delay_next;
  logic [7:0]             pt_next;

  logic                   command_req_seen;
  logic                   command_ack_q;

  logic                   swap_toggle_seen;
  logic                   swap_toggle_last;
  logic                   swap_new;

  logic                   status_req_q;
  logic                   status_ack_seen;
  logic                   status_launch;
  logic [ALARM_BITS-1:0]  alarm_pulses;
  logic [ALARM_BITS-1:0]  alarm_pending;
  logic [STATUS_BITS-1:0] status_now;

  // CORE RESET AS SEEN FROM CFG
  // This runs through a cfg reset, because the mux recovery must not wait for it.
  sync_2ff u_sync_core_run (
    .clk (cfg_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_held = ~core_running;

  // CLOCK MUX RECOVERY TIMERS
  // The unselected chain is cleared 16 cfg cycles after core_rst_n falls, once its
  // timer has seen the core reset for 13 cycles. mode_half resets the timer and the
  // clear of the chain that it selects asynchronously, however briefly it selects
  // it, because that chain can start within a few line cycles. The count then
  // starts again when the selection ends.
  always_ff @(posedge cfg_clk or negedge mode_half) begin
    if (!mode_half) begin
      ln6_timer <= '0;
      clear_ln6 <= 1'b0;
    end else begin
      ln6_timer <= {ln6_timer[CLEAR_STAGES-2:0], 1'b1} & {CLEAR_STAGES{core_held}};
      clear_ln6 <= ln6_timer[CLEAR_STAGES-1] & core_held;
    end
  end

  always_ff @(posedge cfg_clk or posedge mode_half) begin
    if (mode_half) begin
      ln3_timer <= '0;
      clear_ln3 <= 1'b0;
    end else begin
      ln3_timer <= {ln3_timer[CLEAR_STAGES-2:0], 1'b1} & {CLEAR_STAGES{core_held}};
      clear_ln3 <= ln3_timer[CLEAR_STAGES-1] & core_held;
    end
  end

  // REGISTER PORT
  assign word_addr = reg_addr;
  assign access = (port_state == PORT_IDLE) & reg_req;
  assign write_access = access & reg_we;
  assign read_access = access & ~reg_we;
  assign command_write = write_access & (word_addr == ADDR_MAP_CMD);
  assign swap_write = write_access & (word_addr == ADDR_MAP_SWAP) & reg_wdata[0];
  assign config_write = write_access & ((word_addr == ADDR_PROV) | (word_addr == ADDR_DELAY) |
                                        (word_addr == ADDR_PT) | (word_addr == ADDR_JC_THRESH) |
                                        (word_addr == ADDR_SYS_MF));
  assign sys_mf_write = write_access & (word_addr == ADDR_SYS_MF);
  assign swap_drop = swap_write & core_held;
  assign command_drop = ((command_write & core_held) | ((port_state == PORT_COMMAND) & core_held));

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_state <= PORT_IDLE;
      ack_q <= 1'b0;
      rdata_q <= '0;
      command_sent <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (command_write & ~core_held) begin
            port_state <= PORT_COMMAND;
          end else if (access) begin
            port_state <= PORT_ACK;
            ack_q <= 1'b1;
            rdata_q <= read_access ? read_value : 32'd0;
          end
        end
        PORT_COMMAND: begin
          if (core_held) begin
            port_state <= PORT_ACK;
            ack_q <= 1'b1;
            command_sent <= 1'b0;
          end else if (command_launch) begin
            command_sent <= 1'b1;
          end else if (command_sent & command_finish) begin
            port_state <= PORT_ACK;
            ack_q <= 1'b1;
            command_sent <= 1'b0;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            ack_q <= 1'b0;
            rdata_q <= '0;
          end
        end
      endcase
    end
  end

  // The async term drops reg_ack at once when cfg_rst_n falls
  assign reg_ack = ack_q & cfg_rst_n_async;
  assign reg_rdata = rdata_q & {32{cfg_rst_n_async}};

  // READ MUX
  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PROV: read_value[C-1:0] = prov_q;
      ADDR_DELAY: read_value[8:0] = delay_q;
      ADDR_PT: read_value[7:0] = pt_q;
      ADDR_JC_THRESH: read_value[12:0] = jc_thresh_q;
      ADDR_SYS_MF: read_value[14:0] = {seen_omfi, seen_mfas};
      ADDR_MAP_WDATA_LO: read_value = map_wdata_q[31:0];
      ADDR_MAP_WDATA_HI: read_value = map_wdata_q[63:32];
      ADDR_MAP_STATUS: read_value = {23'd0, cmd_dropped_q, 5'd0, seen_bank, seen_pending, seen_busy};
      ADDR_MAP_RDATA_LO: read_value = map_rdata_q[31:0];
      ADDR_MAP_RDATA_HI: read_value = map_rdata_q[63:32];
      ADDR_ERR: read_value = {23'd0, cmd_dropped_q, 6'd0, fp_error_q, tag_error_q};
      ADDR_MODE: read_value = {30'd0, core_held, seen_half};
      default: read_value = '0;
    endcase
    for (int c = 0; c < C; c++) begin
      if (word_addr == ADDR_STATUS + 10'(c)) begin
        read_value = {28'd0, seen_aligned[c], seen_omfi_lock[c], seen_mfas_lock[c], seen_in_frame[c]};
      end
      if (word_addr == ADDR_ALARM + 10'(c)) begin
        read_value = {27'd0, alarm_q[c]};
      end
    end
  end

  // CONFIGURATION REGISTERS
  function automatic logic [8:0] delay_limit(input logic [8:0] value);
    if (value < DELAY_MIN) begin
      return DELAY_MIN;
    end
    if (value > DELAY_MAX) begin
      return DELAY_MAX;
    end
    return value;
  endfunction

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      prov_q <= '0;
      delay_q <= DELAY_RESET;
      pt_q <= PT_RESET;
      jc_thresh_q <= '0;
      sys_mf_q <= '0;
      map_wdata_q <= '0;
    end else if (write_access) begin
      case (word_addr)
        ADDR_PROV: prov_q <= reg_wdata[C-1:0];
        ADDR_DELAY: delay_q <= delay_limit(reg_wdata[8:0]);
        ADDR_PT: pt_q <= reg_wdata[7:0];
        ADDR_JC_THRESH: jc_thresh_q <= reg_wdata[12:0];
        ADDR_SYS_MF: sys_mf_q <= reg_wdata[14:0];
        ADDR_MAP_WDATA_LO: map_wdata_q[31:0] <= reg_wdata;
        ADDR_MAP_WDATA_HI: map_wdata_q[63:32] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // MAP READ DATA
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      map_rdata_q <= '0;
    end else if (command_finish & ~command_is_write) begin
      map_rdata_q <= command_rdata;
    end
  end

  // STICKY BITS
  // A set and a write of 1 in the same cycle leave the bit set.
  always_comb begin
    err_clear = '0;
    alarm_set = '0;
    for (int c = 0; c < C; c++) begin
      alarm_clear[c] = '0;
      if (write_access & (word_addr == ADDR_ALARM + 10'(c))) begin
        alarm_clear[c] = reg_wdata[4:0];
      end
    end
    if (write_access & (word_addr == ADDR_ERR)) begin
      err_clear = {reg_wdata[8], reg_wdata[1:0]};
    end
    if (status_load) begin
      alarm_set = snapshot_alarm;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      for (int c = 0; c < C; c++) begin
        alarm_q[c] <= '0;
      end
      tag_error_q <= 1'b0;
      fp_error_q <= 1'b0;
      cmd_dropped_q <= 1'b0;
    end else begin
      for (int c = 0; c < C; c++) begin
        alarm_q[c] <= (alarm_q[c] & ~alarm_clear[c]) | alarm_set[5*c +: 5];
      end
      tag_error_q <= (tag_error_q & ~err_clear[0]) | alarm_set[5*C];
      fp_error_q <= (fp_error_q & ~err_clear[1]) | alarm_set[5*C+1];
      cmd_dropped_q <= (cmd_dropped_q & ~err_clear[2]) | command_drop | swap_drop;
    end
  end

  // STATUS MIRROR
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst | core_held) begin
      seen_in_frame <= '0;
      seen_mfas_lock <= '0;
      seen_omfi_lock <= '0;
      seen_aligned <= '0;
      seen_busy <= 1'b0;
      seen_pending <= 1'b0;
      seen_bank <= 1'b0;
      seen_mfas <= '0;
      seen_omfi <= '0;
      seen_half <= 1'b0;
    end else if (status_load) begin
      for (int c = 0; c < C; c++) begin
        seen_in_frame[c] <= snapshot_status[4*c];
        seen_mfas_lock[c] <= snapshot_status[4*c+1];
        seen_omfi_lock[c] <= snapshot_status[4*c+2];
        seen_aligned[c] <= snapshot_status[4*c+3];
      end
      seen_busy <= snapshot_busy;
      seen_pending <= snapshot_pending;
      seen_bank <= snapshot_bank;
      seen_mfas <= snapshot_mfas;
      seen_omfi <= snapshot_omfi;
      seen_half <= snapshot_half;
    end
  end

  // STATUS HANDSHAKE, CFG SIDE
  // Every handshake on this side is reset with the core, not with the register
  // file, so a cfg reset never leaves the two sides out of step.
  sync_2ff u_sync_status_req (
    .clk (cfg_clk),
    .rst (core_held),
    .d   (status_req_q),
    .q   (status_req_seen)
  );

  assign status_load = status_req_seen & ~status_ack & ~core_held & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (core_held) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (~status_req_seen & status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // CONFIGURATION COPY, CFG SIDE
  sync_2ff u_sync_copy_ack (
    .clk (cfg_clk),
    .rst (core_held),
    .d   (copy_ack_q),
    .q   (copy_ack_seen)
  );

  assign copy_launch = ~copy_req & ~copy_ack_seen & config_dirty & ~core_held & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (core_held) begin
      copy_req <= 1'b0;
    end else if (copy_launch) begin
      copy_req <= 1'b1;
    end else if (copy_req & copy_ack_seen) begin
      copy_req <= 1'b0;
    end
  end

  // A load of SYS_MF that a core reset cut off is sent again after the reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      config_dirty <= 1'b1;
      sys_mf_new <= 1'b0;
    end else begin
      if (core_held | config_write) begin
        config_dirty <= 1'b1;
      end else if (copy_launch) begin
        config_dirty <= 1'b0;
      end
      if (sys_mf_write | (core_held & copy_req & copy_sys_mf_load)) begin
        sys_mf_new <= 1'b1;
      end else if (copy_launch) begin
        sys_mf_new <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (copy_launch) begin
      copy_prov <= prov_q;
      copy_delay <= delay_q;
      copy_pt <= pt_q;
      copy_jc_thresh <= jc_thresh_q;
      copy_sys_mf <= sys_mf_q;
      copy_sys_mf_load <= sys_mf_new;
    end
  end

  // MAP COMMAND, CFG SIDE
  sync_2ff u_sync_command_ack (
    .clk (cfg_clk),
    .rst (core_held),
    .d   (command_ack_q),
    .q   (command_ack_seen)
  );

  assign command_idle = ~command_req & ~command_ack_seen;
  assign command_launch = (port_state == PORT_COMMAND) & ~command_sent & command_idle & ~core_held & ~cfg_rst;
  assign command_finish = command_req & command_ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (core_held) begin
      command_req <= 1'b0;
    end else if (command_launch) begin
      command_req <= 1'b1;
    end else if (command_finish) begin
      command_req <= 1'b0;
    end
  end

  // Writes always go to the shadow, so the active flag is kept for reads only
  always_ff @(posedge cfg_clk) begin
    if (command_launch) begin
      command_is_write <= reg_wdata[8];
      command_is_active <= reg_wdata[9] & ~reg_wdata[8];
      command_word <= reg_wdata[5:0];
      command_data <= map_wdata_q;
    end
  end

  // MAP SWAP, CFG SIDE
  always_ff @(posedge cfg_clk) begin
    if (core_held) begin
      swap_toggle <= 1'b0;
    end else if (swap_write & ~cfg_rst) begin
      swap_toggle <= ~swap_toggle;
    end
  end

  // CONFIGURATION COPY, CORE SIDE
  sync_2ff u_sync_copy_req (
    .clk (core_clk),
    .rst (core_rst),
    .d   (copy_req),
    .q   (copy_req_seen)
  );

  // PROV, DELAY and PT change at a frame start, JC_THRESH at once
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_ack_q <= 1'b0;
      prov_next <= '0;
      delay_next <= DELAY_RESET;
      pt_next <= PT_RESET;
      cfg_prov <= '0;
      cfg_delay <= DELAY_RESET;
      cfg_pt <= PT_RESET;
      cfg_jc_thresh <= '0;
      cfg_sys_mf_load <= 1'b0;
      cfg_sys_mf <= '0;
    end else begin
      cfg_sys_mf_load <= 1'b0;
      if (copy_req_seen & ~copy_ack_q) begin
        copy_ack_q <= 1'b1;
        prov_next <= copy_prov;
        delay_next <= copy_delay;
        pt_next <= copy_pt;
        cfg_jc_thresh <= copy_jc_thresh;
        if (copy_sys_mf_load) begin
          cfg_sys_mf_load <= 1'b1;
          cfg_sys_mf <= copy_sys_mf;
        end
      end else if (~copy_req_seen & copy_ack_q) begin
        copy_ack_q <= 1'b0;
      end
      if (frame_start) begin
        cfg_prov <= prov_next;
        cfg_delay <= delay_next;
        cfg_pt <= pt_next;
      end
    end
  end

  assign prov_wake = (|cfg_prov) | (|prov_next);

  // MAP COMMAND, CORE SIDE
  // The command fields come straight from the cfg side, which holds them
  // from the request until the acknowledge returns.
  sync_2ff u_sync_command_req (
    .clk (core_clk),
    .rst (core_rst),
    .d   (command_req),
    .q   (command_req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      map_cmd_valid <= 1'b0;
      command_ack_q <= 1'b0;
    end else if (~map_cmd_valid & ~command_ack_q & command_req_seen) begin
      map_cmd_valid <= 1'b1;
    end else if (map_cmd_valid & map_cmd_done) begin
      map_cmd_valid <= 1'b0;
      command_ack_q <= 1'b1;
    end else if (command_ack_q & ~command_req_seen) begin
      command_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (map_cmd_valid & map_cmd_done) begin
      command_rdata <= map_rdata;
    end
  end

  assign map_cmd_write = command_is_write;
  assign map_cmd_active = command_is_active;
  assign map_cmd_word = command_word;
  assign map_cmd_data = command_data;

  // MAP SWAP, CORE SIDE
  sync_2ff u_sync_swap (
    .clk (core_clk),
    .rst (core_rst),
    .d   (swap_toggle),
    .q   (swap_toggle_seen)
  );

  assign swap_new = swap_toggle_seen ^ swap_toggle_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swap_toggle_last <= 1'b0;
      map_swap_req <= 1'b0;
    end else begin
      swap_toggle_last <= swap_toggle_seen;
      map_swap_req <= swap_new;
    end
  end

  assign map_wake = command_req_seen | map_cmd_valid | swap_new | map_swap_req;

  // STATUS HANDSHAKE, CORE SIDE
  // Alarm pulses collect between transfers and travel with the next snapshot.
  sync_2ff u_sync_status_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  function automatic logic [5*C-1:0] alarm_vector(
    input logic [C-1:0] oof,
    input logic [C-1:0] mf_loss,
    input logic [C-1:0] sof,
    input logic [C-1:0] offset,
    input logic [C-1:0] realign
  );
    logic [5*C-1:0] vector;
    for (int c = 0; c < C; c++) begin
      vector[5*c +: 5] = {realign[c], offset[c], sof[c], mf_loss[c], oof[c]};
    end
    return vector;
  endfunction

  assign alarm_pulses = {er_fp, er_tag, alarm_vector(al_oof, al_mf_loss, al_sof, al_offset, al_realign)};
  assign status_launch = ~status_req_q & ~status_ack_seen & ~core_rst;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      status_now[4*c] = st_in_frame[c];
      status_now[4*c+1] = st_mfas_lock[c];
      status_now[4*c+2] = st_omfi_lock[c];
      status_now[4*c+3] = st_aligned[c];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req_q <= 1'b0;
      alarm_pending <= '0;
    end else if (status_launch) begin
      status_req_q <= 1'b1;
      alarm_pending <= '0;
    end else begin
      if (status_req_q & status_ack_seen) begin
        status_req_q <= 1'b0;
      end
      alarm_pending <= alarm_pending | alarm_pulses;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_launch) begin
      snapshot_status <= status_now;
      snapshot_alarm <= alarm_pending | alarm_pulses;
      snapshot_busy <= map_busy;
      snapshot_pending <= map_pending;
      snapshot_bank <= map_bank;
      snapshot_mfas <= sys_mfas;
      snapshot_omfi <= sys_omfi;
      snapshot_half <= half;
    end
  end

endmodule
