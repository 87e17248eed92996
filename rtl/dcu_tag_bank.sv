// Line-tag bank with the four-way compare, victim choice, tag updates and the release sweep.
module dcu_tag_bank #(
  parameter int BUFFER_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP IN THE ISSUE CYCLE
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_head,
  input  logic [2:0]  lookup_map_bank,
  input  logic [2:0]  lookup_op,
  input  logic [7:0]  lookup_set,
  input  logic [20:0] lookup_tag,

  // MAP VERDICTS IN THE COMPARE CYCLE
  input  logic [7:0]  map_deny,
  input  logic [15:0] map_reason,

  output logic        hold,

  // RESULT
  output logic        result_valid,
  output logic [1:0]  result_head,
  output logic        result_deny,
  output logic [1:0]  result_reason,
  output logic        result_hit,
  output logic [1:0]  result_way,
  output logic        result_dirty,
  output logic [20:0] result_victim_tag,

  // JOBS
  input  logic        job_start,
  input  logic        job_op,
  input  logic [1:0]  job_head,
  input  logic [13:0] job_first,
  input  logic [14:0] job_count,
  output logic        job_done
);

  localparam logic [2:0] OP_READ  = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;

  localparam int         COUNT_BITS   = $clog2(BUFFER_DEPTH + 6);
  localparam logic [5:0] STARVE_LIMIT = 6'd63;

  // TRANSPORT STAGE
  logic        read_lookup;
  logic        read_sweep;
  logic [1:0]  read_head;
  logic [2:0]  read_map_bank;
  logic [2:0]  read_op;
  logic [7:0]  read_set;
  logic [20:0] read_tag;

  // COMPARE STAGE
  logic        compare_lookup;
  logic        compare_sweep;
  logic [1:0]  compare_head;
  logic [2:0]  compare_map_bank;
  logic [2:0]  compare_op;
  logic [7:0]  compare_set;
  logic [20:0] compare_tag;

  // JOBS
  logic        job_active;
  logic        job_sweep;
  logic        job_issued;
  logic [7:0]  job_set;
  logic [14:0] job_end;
  logic        init_pending;
  logic        sweep_pending;
  logic        job_pending;
  logic        job_served;
  logic [5:0]  starve_count;
  logic        starved;

  // PORT SCHEDULE
  logic                  inject;
  logic                  inject_allowed;
  logic                  port_read;
  logic                  drain;
  logic                  init_write;
  logic [COUNT_BITS-1:0] entry_count;
  logic [COUNT_BITS-1:0] tickets;

  // SRAM PORT
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  // PENDING-UPDATE BUFFER
  logic                    write_valid;
  logic [7:0]              write_set;
  logic [127:0]            write_word;
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [7:0]              entry_set [BUFFER_DEPTH];
  logic [127:0]            entry_word [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] entry_clock;
  logic [BUFFER_DEPTH-1:0] entry_write;
  logic [BUFFER_DEPTH-1:0] entry_match;
  logic [BUFFER_DEPTH-1:0] entry_free_first;
  logic [BUFFER_DEPTH-1:0] drain_select;
  logic [7:0]              drain_set;
  logic [127:0]            drain_word;

  // COMPARE
  logic [BUFFER_DEPTH-1:0] compare_hit_entry;
  logic                    write_hit;
  logic                    write_match;
  logic                    buffer_hit;
  logic [127:0]            buffered_word;
  logic [127:0]            merged_word;
  logic [3:0]              way_valid;
  logic [3:0]              way_dirty;
  logic [3:0]              way_match;
  logic                    hit;
  logic [1:0]              hit_way;
  logic [1:0]              victim_way;
  logic [1:0]              round_robin;
  logic [3:0]              head_bit;
  logic [3:0]              job_head_bit;
  logic                    allowed;
  logic                    fill;
  logic                    write_change;
  logic [3:0]              way_written;
  logic [3:0]              victim_select;
  logic                    is_write;
  logic [31:0]             fill_way;
  logic [127:0]            lookup_word;
  logic [127:0]            sweep_word;
  logic [3:0]              sweep_hit;

  // JOB STATE
  assign init_pending = job_active & ~job_sweep & ~job_issued;
  assign sweep_pending = job_active & job_sweep & ~job_issued;
  assign job_pending = init_pending | sweep_pending;
  assign job_served = inject | init_write;
  assign starved = starve_count == STARVE_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_sweep <= 1'b0;
      job_issued <= 1'b0;
      job_set <= '0;
      job_done <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_sweep <= job_op;
      job_issued <= 1'b0;
      job_set <= '0;
      job_done <= 1'b0;
    end else begin
      if (job_served) begin
        job_set <= job_set + 8'd1;
        job_issued <= job_set == 8'hFF;
      end
      if (job_active && job_issued && !read_sweep && !compare_sweep) begin
        job_active <= 1'b0;
        job_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_end <= {1'b0, job_first} + job_count;
    end
  end

  // BUFFER OCCUPANCY
  // Every lookup from the issue register to the compare stage may still add an entry, and
  // another may issue in the next cycle unless the hold is up, so each counts as taken.
  always_comb begin
    entry_count = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      entry_count = entry_count + COUNT_BITS'(entry_valid[i]);
    end
    tickets = entry_count
            + COUNT_BITS'(write_valid)
            + COUNT_BITS'(compare_lookup | compare_sweep)
            + COUNT_BITS'(read_lookup | read_sweep)
            + COUNT_BITS'(lookup_valid)
            + COUNT_BITS'(!hold);
  end

  assign inject_allowed = tickets < COUNT_BITS'(BUFFER_DEPTH);
  assign inject = ~lookup_valid & sweep_pending & inject_allowed & (starved | ~(|entry_valid));

  // HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      hold <= 1'b0;
    end else begin
      if (job_served || !job_pending) begin
        starve_count <= '0;
      end else if (!starved) begin
        starve_count <= starve_count + 6'd1;
      end
      hold <= (tickets + COUNT_BITS'(inject) >= COUNT_BITS'(BUFFER_DEPTH))
            | (starved & ~hold & ~job_served);
    end
  end

  // TRANSPORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_sweep <= 1'b0;
    end else begin
      read_lookup <= lookup_valid;
      read_sweep <= inject;
    end
  end

  always_ff @(posedge clk) begin
    read_head <= lookup_head;
    read_map_bank <= lookup_map_bank;
    read_op <= lookup_op;
    read_set <= lookup_valid ? lookup_set : job_set;
    read_tag <= lookup_tag;
  end

  // SRAM PORT
  assign port_read = read_lookup | read_sweep;
  assign drain = ~port_read & (|entry_valid) & ~(init_pending & starved);
  assign init_write = ~port_read & ~drain & init_pending;

  always_comb begin
    drain_set = '0;
    drain_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      drain_set = drain_set | (entry_set[i] & {8{drain_select[i]}});
      drain_word = drain_word | (entry_word[i] & {128{drain_select[i]}});
    end
  end

  assign sram_ce = port_read | drain | init_write;
  assign sram_we = drain | init_write;
  assign sram_wdata = drain ? drain_word : '0;

  always_comb begin
    if (port_read) begin
      sram_addr = read_set;
    end else if (drain) begin
      sram_addr = drain_set;
    end else begin
      sram_addr = job_set;
    end
  end

  dcu_sram_256x128 sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // COMPARE STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
      compare_sweep <= 1'b0;
    end else begin
      compare_lookup <= read_lookup;
      compare_sweep <= read_sweep;
    end
  end

  always_ff @(posedge clk) begin
    compare_head <= read_head;
    compare_map_bank <= read_map_bank;
    compare_op <= read_op;
    compare_set <= read_set;
    compare_tag <= read_tag;
  end

  // BUFFER MERGE
  // The staged write is the buffer's write port, and a read of its set returns the data being
  // written, as the write-through Register class of "Specialist Regfiles" does. A newer update
  // of a set replaces the older entry, so at most one source matches. The set matches are
  // found a cycle early, against the entries as they stand after the edge.
  always_ff @(posedge clk) begin
    write_match <= compare_set == read_set;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (entry_write[i]) begin
        compare_hit_entry[i] <= write_set == read_set;
      end else begin
        compare_hit_entry[i] <= entry_valid[i] & ~drain_select[i] & (entry_set[i] == read_set);
      end
    end
  end

  assign write_hit = write_valid & write_match;

  always_comb begin
    buffered_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffered_word = buffered_word | (entry_word[i] & {128{compare_hit_entry[i]}});
    end
    if (write_hit) begin
      buffered_word = write_word;
    end
  end

  assign buffer_hit = write_hit | (|compare_hit_entry);
  assign merged_word = buffer_hit ? buffered_word : sram_rdata;

  // FOUR-WAY COMPARE
  assign head_bit = 4'b0001 << compare_head;
  assign job_head_bit = 4'b0001 << job_head;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = merged_word[32*w + 21];
      way_dirty[w] = merged_word[32*w + 22];
      way_match[w] = way_valid[w] & (merged_word[32*w +: 21] == compare_tag);
      way_written[w] = way_dirty[w] & ((merged_word[32*w + 23 +: 4] & head_bit) != 4'b0000);
    end
  end

  assign hit = |way_match;
  assign hit_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  // VICTIM CHOICE
  always_comb begin
    if (!way_valid[0]) begin
      victim_way = 2'd0;
    end else if (!way_valid[1]) begin
      victim_way = 2'd1;
    end else if (!way_valid[2]) begin
      victim_way = 2'd2;
    end else if (!way_valid[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = round_robin;
    end
  end

  assign victim_select = 4'b0001 << victim_way;

  // TAG UPDATE
  // The map verdict arrives in this cycle, and a denied lookup changes no tag.
  assign allowed = ~map_deny[compare_map_bank];
  assign is_write = compare_op == OP_WRITE;
  assign fill = ~hit & (compare_op == OP_READ || is_write);
  assign write_change = is_write & ((way_match & ~way_written) != 4'b0000);
  assign fill_way = {5'b00000, head_bit, is_write, 1'b1, compare_tag};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (way_match[w]) begin
        lookup_word[32*w +: 32] = {merged_word[32*w + 27 +: 5], merged_word[32*w + 23 +: 4] | head_bit, 1'b1, merged_word[32*w +: 22]};
      end else if (victim_select[w] && !hit) begin
        lookup_word[32*w +: 32] = fill_way;
      end else begin
        lookup_word[32*w +: 32] = merged_word[32*w +: 32];
      end
    end
  end

  // SWEEP
  always_comb begin
    logic [3:0]  writers;
    logic [13:0] page;

    sweep_word = merged_word;
    for (int w = 0; w < 4; w++) begin
      writers = merged_word[32*w + 23 +: 4];
      page = merged_word[32*w + 7 +: 14];
      sweep_hit[w] = way_valid[w] & (page >= job_first) & ({1'b0, page} < job_end) & ((writers & job_head_bit) != 4'b0000);
      if (sweep_hit[w] && writers == job_head_bit) begin
        sweep_word[32*w +: 32] = '0;
      end else if (sweep_hit[w]) begin
        sweep_word[32*w + 23 +: 4] = writers & ~job_head_bit;
      end
    end
  end

  // WRITE PORT AND ROUND ROBIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      round_robin <= '0;
    end else begin
      write_valid <= (compare_lookup & allowed & (fill | write_change)) | (compare_sweep & (|sweep_hit));
      if (compare_lookup && allowed && fill && (&way_valid)) begin
        round_robin <= round_robin + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_set <= compare_set;
    write_word <= compare_sweep ? sweep_word : lookup_word;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_lookup;
    end
  end

  always_ff @(posedge clk) begin
    result_head <= compare_head;
    result_deny <= map_deny[compare_map_bank];
    result_reason <= map_reason[2*compare_map_bank +: 2];
    result_hit <= hit;
    result_way <= hit ? hit_way : (fill ? victim_way : 2'd0);
    result_dirty <= fill & way_valid[victim_way] & way_dirty[victim_way];
    result_victim_tag <= merged_word[32*victim_way +: 21];
  end

  // ENTRY ENABLES
  always_comb begin
    logic found;
    logic draining;

    found = 1'b0;
    draining = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      entry_match[i] = entry_valid[i] & (entry_set[i] == write_set);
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

    logic [7:0]   stored_set;
    logic [127:0] stored_word;

    always_ff @(posedge entry_clock[i]) begin
      stored_set <= write_set;
      stored_word <= write_word;
    end

    assign entry_set[i] = stored_set;
    assign entry_word[i] = stored_word;
  end

endmodule
