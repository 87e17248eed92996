// Allocation-map bank with the page check and the map-command read-modify-write.
module dcu_map_bank #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // LOOKUP IN THE ISSUE CYCLE
  input  logic       lookup_valid,
  input  logic [1:0] lookup_head,
  input  logic [7:0] lookup_row,
  input  logic [2:0] lookup_page,
  input  logic       lookup_bad_op,

  input  logic       release_active,
  input  logic [1:0] release_head,

  // VERDICT AND HOLD
  output logic       verdict_deny,
  output logic [1:0] verdict_reason,
  output logic       hold,

  // MAP COMMANDS
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  logic [2:0] cmd_op,
  input  logic [7:0] cmd_row,
  input  logic [7:0] cmd_mask,
  input  logic [1:0] cmd_head,
  input  logic       cmd_clean,
  output logic       rsp_valid,
  output logic [7:0] rsp_mask
);

  localparam logic [2:0] OP_GRANT = 3'd1;
  localparam logic [2:0] OP_MARK  = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_FREE  = 3'd4;
  localparam logic [2:0] OP_INIT  = 3'd5;

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] ALLOCATED = 2'd1;
  localparam logic [1:0] RELEASING = 2'd2;
  localparam logic [1:0] ZEROING   = 2'd3;

  localparam int          COUNT_BITS   = $clog2(BUFFER_DEPTH + 2);
  localparam logic [5:0]  STARVE_LIMIT = 6'd63;

  // Entry of seven bits with even parity over all of them.
  function automatic logic [6:0] map_entry(input logic [3:0] access, input logic [1:0] state);
    map_entry = {^{state, access}, state, access};
  endfunction

  // COMMAND SLOT
  logic       command_busy;
  logic       command_waiting;
  logic       init_active;
  logic [2:0] command_op;
  logic [7:0] command_row;
  logic [7:0] command_mask;
  logic [1:0] command_head;
  logic       command_clean;
  logic [7:0] init_row;
  logic       command_accept;

  // PORT SCHEDULE
  logic                  port_free;
  logic                  room;
  logic                  init_write;
  logic                  command_read;
  logic                  drain;
  logic                  init_last;
  logic [COUNT_BITS-1:0] entry_count;
  logic [5:0]            starve_count;
  logic                  background_pending;
  logic                  background_served;
  logic                  starved;

  // SRAM PORT
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;                  // bits 63:56 are written zero
  logic [55:0] init_word;

  // CHECK STAGE
  logic       check_lookup;
  logic       check_command;
  logic [7:0] check_row;
  logic [1:0] check_head;
  logic [2:0] check_page;
  logic       check_bad_op;

  // PENDING-UPDATE BUFFER
  logic                    write_valid;
  logic [7:0]              write_row;
  logic [55:0]             write_word;
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [7:0]              entry_row [BUFFER_DEPTH];
  logic [55:0]             entry_word [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] entry_clock;
  logic [BUFFER_DEPTH-1:0] entry_write;
  logic [BUFFER_DEPTH-1:0] entry_match;
  logic [BUFFER_DEPTH-1:0] entry_free_first;
  logic [BUFFER_DEPTH-1:0] drain_select;
  logic [7:0]              drain_row;
  logic [55:0]             drain_word;

  // MERGE AND RESULTS
  logic [BUFFER_DEPTH-1:0] lookup_hit;
  logic                    write_hit;
  logic                    write_match;
  logic [7:0]              next_row;
  logic [55:0]             buffered_word;
  logic [55:0]             merged_word;
  logic [6:0]              page_entry;
  logic                    deny;
  logic [1:0]              reason;
  logic [55:0]             command_word;
  logic [7:0]              command_result;
  logic [7:0]              command_changed;
  logic [3:0]              command_head_bit;
  logic                    command_change;

  // COMMAND ACCEPT
  assign cmd_ready = ~command_busy;
  assign command_head_bit = 4'b0001 << command_head;
  assign command_accept = cmd_valid & ~command_busy;

  // PORT SCHEDULE
  always_comb begin
    entry_count = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      entry_count = entry_count + COUNT_BITS'(entry_valid[i]);
    end
  end

  assign port_free = ~lookup_valid;
  assign room = (entry_count + COUNT_BITS'(write_valid)) < COUNT_BITS'(BUFFER_DEPTH);
  assign init_write = port_free & init_active;
  assign command_read = port_free & ~init_active & command_waiting & room;
  assign drain = port_free & ~init_active & ~command_read & (|entry_valid);
  assign init_last = init_write & (init_row == 8'hFF);

  assign background_pending = init_active | command_waiting | (|entry_valid);
  assign background_served = init_write | command_read | drain;
  assign starved = starve_count == STARVE_LIMIT;

  // A full buffer, counting the staged write, holds off lookups so that an entry drains, and background
  // work that has waited 64 cycles holds them off for one port slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      hold <= 1'b0;
    end else begin
      if (background_served || !background_pending) begin
        starve_count <= '0;
      end else if (!starved) begin
        starve_count <= starve_count + 6'd1;
      end
      hold <= (entry_count + COUNT_BITS'(write_valid) >= COUNT_BITS'(BUFFER_DEPTH))
            | (starved & ~hold & ~background_served);
    end
  end

  // COMMAND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      command_waiting <= 1'b0;
      init_active <= 1'b0;
      init_row <= '0;
    end else begin
      if (command_accept) begin
        command_busy <= 1'b1;
        command_waiting <= cmd_op != OP_INIT;
        init_active <= cmd_op == OP_INIT;
        init_row <= '0;
      end else begin
        if (command_read) begin
          command_waiting <= 1'b0;
        end
        if (init_write) begin
          init_row <= init_row + 8'd1;
        end
        if (init_last) begin
          init_active <= 1'b0;
        end
        if (check_command || init_last) begin
          command_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_op <= cmd_op;
      command_row <= cmd_row;
      command_mask <= cmd_mask;
      command_head <= cmd_head;
      command_clean <= cmd_clean;
    end
  end

  // SRAM PORT
  assign init_word = command_clean ? '0 : {8{map_entry(4'b0000, ZEROING)}};

  always_comb begin
    drain_row = '0;
    drain_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      drain_row = drain_row | (entry_row[i] & {8{drain_select[i]}});
      drain_word = drain_word | (entry_word[i] & {56{drain_select[i]}});
    end
  end

  assign sram_ce = lookup_valid | init_write | command_read | drain;
  assign sram_we = init_write | drain;

  always_comb begin
    if (lookup_valid) begin
      sram_addr = lookup_row;
    end else if (init_active) begin
      sram_addr = init_row;
    end else if (command_read) begin
      sram_addr = command_row;
    end else begin
      sram_addr = drain_row;
    end
  end

  assign sram_wdata = {8'h00, init_active ? init_word : drain_word};

  dcu_sram_256x64 sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // CHECK STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_lookup <= 1'b0;
      check_command <= 1'b0;
    end else begin
      check_lookup <= lookup_valid;
      check_command <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    check_row <= next_row;
    check_head <= lookup_head;
    check_page <= lookup_page;
    check_bad_op <= lookup_bad_op;
  end

  // BUFFER MERGE
  // The staged write is the buffer's write port, and a read of its row returns the data being
  // written, as the write-through Register class of "Specialist Regfiles" does. Only the newest
  // copy of a row is kept, so at most one source matches. The row matches are found a cycle
  // early, against the entries as they stand after the edge.
  assign next_row = lookup_valid ? lookup_row : command_row;

  always_ff @(posedge clk) begin
    write_match <= check_row == next_row;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (entry_write[i]) begin
        lookup_hit[i] <= write_row == next_row;
      end else begin
        lookup_hit[i] <= entry_valid[i] & ~drain_select[i] & (entry_row[i] == next_row);
      end
    end
  end

  assign write_hit = write_valid & write_match;

  always_comb begin
    buffered_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffered_word = buffered_word | (entry_word[i] & {56{lookup_hit[i]}});
    end
    if (write_hit) begin
      buffered_word = write_word;
    end
  end

  assign merged_word = (write_hit | (|lookup_hit)) ? buffered_word : sram_rdata[55:0];

  // PAGE CHECK
  assign page_entry = merged_word[7*check_page +: 7];

  always_comb begin
    deny = 1'b1;
    reason = 2'd0;
    if (check_bad_op) begin
      reason = 2'd3;
    end else if (^page_entry) begin
      reason = 2'd2;
    end else if (page_entry[5:4] == FREE || page_entry[5:4] == ZEROING) begin
      reason = 2'd1;
    end else if (!page_entry[{1'b0, check_head}]) begin
      reason = 2'd0;
    end else if (page_entry[5:4] == RELEASING && release_active && release_head == check_head) begin
      reason = 2'd1;
    end else begin
      deny = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_deny <= 1'b0;
      verdict_reason <= '0;
    end else begin
      verdict_deny <= check_lookup & deny;
      verdict_reason <= reason;
    end
  end

  // COMMAND UPDATE
  // Each page's change is known from its condition alone, which keeps a word compare off the
  // path to the write port.
  always_comb begin
    logic [6:0] old_entry;
    logic [3:0] access;
    logic [3:0] remaining;
    logic [1:0] state;
    logic       usable;

    command_word = merged_word;
    command_result = '0;
    command_changed = '0;
    for (int p = 0; p < 8; p++) begin
      old_entry = merged_word[7*p +: 7];
      access = old_entry[3:0];
      state = old_entry[5:4];
      usable = command_mask[p] & ~^old_entry;
      remaining = access & ~command_head_bit;
      case (command_op)
        OP_GRANT: begin
          command_result[p] = command_mask[p] & ~(usable & (state == FREE || state == ALLOCATED));
          command_changed[p] = usable & (state == FREE || (state == ALLOCATED && (access & command_head_bit) == 4'b0000));
          command_word[7*p +: 7] = map_entry(access | command_head_bit, ALLOCATED);
        end
        OP_MARK: begin
          command_changed[p] = usable & (state == ALLOCATED) & ((access & command_head_bit) != 4'b0000);
          command_result[p] = command_changed[p];
          command_word[7*p +: 7] = map_entry(access, RELEASING);
        end
        OP_CLEAR: begin
          command_changed[p] = usable & (state == RELEASING);
          command_result[p] = command_changed[p];
          command_word[7*p +: 7] = map_entry(remaining, (remaining != 4'b0000) ? ALLOCATED : ZEROING);
        end
        OP_FREE: begin
          command_changed[p] = usable & (state == ZEROING);
          command_result[p] = command_changed[p];
          command_word[7*p +: 7] = map_entry(4'b0000, FREE);
        end
        // READ ignores the mask and reports every ZEROING page of the word.
        default: begin
          command_result[p] = ~^old_entry & (state == ZEROING);
        end
      endcase
      if (!command_changed[p]) begin
        command_word[7*p +: 7] = old_entry;
      end
    end
  end

  assign command_change = |command_changed;

  // WRITE PORT AND RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_mask <= '0;
    end else begin
      write_valid <= check_command & command_change;
      rsp_valid <= check_command | init_last;
      rsp_mask <= check_command ? command_result : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= check_row;
    write_word <= command_word;
  end

  // ENTRY ENABLES
  always_comb begin
    logic found;
    logic draining;

    found = 1'b0;
    draining = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      entry_match[i] = entry_valid[i] & (entry_row[i] == write_row);
      entry_free_first[i] = ~entry_valid[i] & ~found;
      found = found | ~entry_valid[i];
      drain_select[i] = drain & entry_valid[i] & ~draining;
      draining = draining | entry_valid[i];
    end
    entry_write = {BUFFER_DEPTH{write_valid}} & ((|entry_match) ? entry_match : entry_free_first);
  end

  // A write into an entry that drains in the same cycle keeps the entry, whose newer word
  // still has to reach the SRAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~drain_select);
    end
  end

  // PENDING-UPDATE REGISTER ARRAY
  // One-hot entry enables on gated clocks, the register array of "Specialist Regfiles",
  // the Register class.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    dcu_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [7:0]  stored_row;
    logic [55:0] stored_word;

    always_ff @(posedge entry_clock[i]) begin
      stored_row <= write_row;
      stored_word <= write_word;
    end

    assign entry_row[i] = stored_row;
    assign entry_word[i] = stored_word;
  end

endmodule
