// Active and shadow slot maps with swap, copy and register access.
module slot_map #(
  parameter int CONTAINERS = 6
) (
  input  logic        clk,
  input  logic        rst,

  // SYSTEM PHASE
  input  logic        frame_start,
  input  logic [6:0]  sys_omfi,

  // LOOKUP
  input  logic        map_lookup_valid,
  input  logic        map_lookup_bank,
  input  logic [8:0]  map_lookup_index,
  output logic [6:0]  map_lookup_slot,

  // REGISTER COMMANDS
  input  logic        map_cmd_valid,
  input  logic        map_cmd_write,
  input  logic        map_cmd_active,
  input  logic [5:0]  map_cmd_word,
  input  logic [63:0] map_cmd_data,
  output logic        map_cmd_done,
  output logic [63:0] map_rdata,
  input  logic        map_swap_req,

  // STATUS
  output logic        map_busy,
  output logic        map_pending,
  output logic        map_bank,
  output logic        map_bank_next
);

  typedef enum logic [1:0] {
    COPY_READ,
    COPY_WAIT,
    COPY_WRITE
  } copy_step_t;

  logic        pending;
  logic        decided;
  logic        decide;
  logic        copying;
  copy_step_t  copy_step;
  logic [5:0]  copy_word;
  logic [63:0] copy_data;
  logic        init_active;
  logic [7:0]  init_count;
  logic        cmd_inflight;
  logic        cmd_hold;
  logic        cmd_read;
  logic        cmd_issue;
  logic        init_issue;
  logic        copy_issue;

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [63:0] read_data;

  // Read tags follow the macro access through the macro and the capture
  // register: issue, macro, capture.
  logic [2:0]  issue_kind;
  logic [2:0]  macro_kind;
  logic [2:0]  capture_kind;
  logic [2:0]  issue_byte;
  logic [2:0]  macro_byte;
  logic [2:0]  capture_byte;

  localparam int MAP_WORDS = 10 * CONTAINERS;
  localparam int KIND_LOOKUP = 0;
  localparam int KIND_COPY = 1;
  localparam int KIND_CMD = 2;

  function automatic logic [63:0] identity_word(input logic [5:0] word);
    logic [63:0] value;
    logic [9:0]  index;
    value = '0;
    for (int b = 0; b < 8; b++) begin
      index = {1'b0, word, 3'(b)};
      value[8 * b +: 8] = 8'(index % 10'd80);
    end
    return value;
  endfunction

  // SWAP DECISION AND BANK
  assign decide = frame_start && sys_omfi == 7'd79 && (pending || map_swap_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      decided <= 1'b0;
      map_bank <= 1'b0;
    end else begin
      if (decide) begin
        pending <= 1'b0;
        decided <= 1'b1;
      end else if (map_swap_req) begin
        pending <= 1'b1;
      end
      if (frame_start && sys_omfi == 7'd0 && decided) begin
        decided <= 1'b0;
        map_bank <= ~map_bank;
      end
    end
  end

  // Only the prefetch made in the frame with OMFI 79 reads the new map. A
  // SYS_MF load after the decision moves the swap to the next OMFI 0, and the
  // frames up to it keep the active map.
  assign map_bank_next = map_bank ^ (decided && sys_omfi == 7'd79);
  assign map_pending = pending | decided;
  assign map_busy = init_active | decided | copying;

  // MACRO ARBITRATION
  // Lookups from the justification unit come first, then the reset fill,
  // the copy and the register command.
  assign init_issue = !map_lookup_valid && init_active;
  assign copy_issue = !map_lookup_valid && !init_active && copying &&
                      (copy_step == COPY_READ || copy_step == COPY_WRITE);
  assign cmd_issue = !map_lookup_valid && !map_busy && !decide && map_cmd_valid &&
                     !cmd_inflight && !cmd_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      issue_kind <= '0;
    end else begin
      ram_ce <= map_lookup_valid || init_issue || copy_issue || cmd_issue;
      ram_we <= 1'b0;
      issue_kind <= '0;
      if (map_lookup_valid) begin
        issue_kind[KIND_LOOKUP] <= 1'b1;
      end else if (init_issue) begin
        ram_we <= 1'b1;
      end else if (copy_issue) begin
        ram_we <= copy_step == COPY_WRITE;
        issue_kind[KIND_COPY] <= copy_step == COPY_READ;
      end else if (cmd_issue) begin
        ram_we <= map_cmd_write;
        issue_kind[KIND_CMD] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_lookup_valid) begin
      ram_addr <= {map_lookup_bank, map_lookup_index[8:3]};
      issue_byte <= map_lookup_index[2:0];
    end else if (init_issue) begin
      ram_addr <= init_count[6:0];
      ram_wdata <= identity_word(init_count[5:0]);
    end else if (copy_issue) begin
      ram_addr <= {map_bank ^ (copy_step == COPY_WRITE), copy_word};
      ram_wdata <= copy_data;
    end else if (cmd_issue) begin
      ram_addr <= {map_bank ^ ~map_cmd_active, map_cmd_word};
      ram_wdata <= map_cmd_data;
    end
  end

  sram_128x64 u_map (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // READ CAPTURE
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
    macro_byte <= issue_byte;
    capture_byte <= macro_byte;
  end

  always_ff @(posedge clk) begin
    if (macro_kind != '0) begin
      read_data <= ram_rdata;
    end
  end

  assign map_lookup_slot = read_data[8 * capture_byte +: 7];

  // RESET FILL
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_issue) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  // COPY OF THE NEW ACTIVE MAP
  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      copy_step <= COPY_READ;
      copy_word <= '0;
    end else if (frame_start && sys_omfi == 7'd0 && decided) begin
      copying <= 1'b1;
      copy_step <= COPY_READ;
      copy_word <= '0;
    end else if (copying) begin
      case (copy_step)
        COPY_READ: begin
          if (copy_issue) begin
            copy_step <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (capture_kind[KIND_COPY]) begin
            copy_step <= COPY_WRITE;
          end
        end
        default: begin
          if (copy_issue) begin
            copy_step <= COPY_READ;
            copy_word <= copy_word + 6'd1;
            if (copy_word == 6'(MAP_WORDS - 1)) begin
              copying <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture_kind[KIND_COPY]) begin
      copy_data <= read_data;
    end
  end

  // REGISTER COMMAND
  // After map_cmd_done the command is taken again only once map_cmd_valid has
  // been low, so a slow release of the request is never run twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_inflight <= 1'b0;
      cmd_hold <= 1'b0;
      cmd_read <= 1'b0;
      map_cmd_done <= 1'b0;
    end else begin
      map_cmd_done <= 1'b0;
      if (cmd_issue) begin
        cmd_inflight <= 1'b1;
        cmd_read <= !map_cmd_write;
      end else if (capture_kind[KIND_CMD]) begin
        cmd_inflight <= 1'b0;
        cmd_hold <= 1'b1;
        map_cmd_done <= 1'b1;
      end else if (!map_cmd_valid) begin
        cmd_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_kind[KIND_CMD] && cmd_read) begin
      map_rdata <= read_data;
    end
  end

endmodule
