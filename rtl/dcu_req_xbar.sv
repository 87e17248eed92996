// Issue arbiter and transport from the four queue heads to the sixteen bank controllers.
module dcu_req_xbar #(
  parameter int CREDITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // QUEUE HEADS
  input  logic [3:0]                 head_valid,
  input  logic [4*3-1:0]             head_op,
  input  logic [4*32-1:0]            head_addr,
  input  logic [4*12-1:0]            head_tag,
  input  logic [4*8-1:0]             head_map_bank,
  input  logic [4*8-1:0]             head_tag_bank,
  output logic [3:0]                 head_pop,

  // BANK HOLDS AND CREDITS
  input  logic [7:0]                 map_hold,
  input  logic [7:0]                 tag_hold,
  input  logic [4*CREDITS-1:0]       credit_return,

  // ISSUE REGISTER
  output logic [3:0]                 issue_valid,
  output logic [4*3-1:0]             issue_op,
  output logic [4*32-1:0]            issue_addr,
  output logic [4*12-1:0]            issue_tag,
  output logic [4*$clog2(CREDITS)-1:0] issue_slot,

  // MAP BANKS
  output logic [7:0]                 map_lookup_valid,
  output logic [8*2-1:0]             map_lookup_head,
  output logic [8*8-1:0]             map_lookup_row,
  output logic [8*3-1:0]             map_lookup_page,
  output logic [7:0]                 map_lookup_bad_op,

  // TAG BANKS
  output logic [7:0]                 tag_lookup_valid,
  output logic [8*2-1:0]             tag_lookup_head,
  output logic [8*3-1:0]             tag_lookup_map_bank,
  output logic [8*3-1:0]             tag_lookup_op,
  output logic [8*8-1:0]             tag_lookup_set,
  output logic [8*21-1:0]            tag_lookup_tag
);

  localparam int SLOT_BITS = $clog2(CREDITS);

  // OPEN REQUESTS
  // A slot is one media credit. It holds the tag bank and set of its request from issue until
  // the media side takes the last beat or the lookup is denied.
  logic [CREDITS-1:0]   slot_valid [4];
  logic [10:0]          slot_key [4][CREDITS];
  logic [CREDITS-1:0]   slot_free_first [4];
  logic [SLOT_BITS-1:0] slot_free_index [4];
  logic [CREDITS-1:0]   slot_clock [4];

  // ARBITRATION
  logic [10:0] key [4];
  logic [3:0]  open_conflict;
  logic [3:0]  reserve_block;
  logic [3:0]  credit;
  logic [3:0]  bank_held;
  logic [3:0]  eligible;
  logic [3:0]  conflict [4];
  logic [3:0]  grant_order [4];
  logic [3:0]  grant;
  logic [1:0]  rotation;

  // RESERVATIONS
  logic [3:0] waiting;
  logic [3:0] older [4];

  // ISSUE REGISTER FIELDS
  logic [3:0]           issue_clock;
  logic [2:0]           issue_op_q [4];
  logic [31:0]          issue_addr_q [4];
  logic [11:0]          issue_tag_q [4];
  logic [SLOT_BITS-1:0] issue_slot_q [4];
  logic [7:0] issue_map_bank [4];
  logic [7:0] issue_tag_bank [4];

  // QUEUE HEAD FIELDS
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      key[h] = head_addr[32*h +: 11];
    end
  end

  // SAME-SET HOLD
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      open_conflict[h] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < CREDITS; s++) begin
          if (g != h && slot_valid[g][s] && slot_key[g][s] == key[h]) begin
            open_conflict[h] = 1'b1;
          end
        end
      end
    end
  end

  // A held head reserves its set. Heads that started waiting later, or do not wait, may not
  // issue to that set, so a stream from one head cannot starve another on the same set.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      reserve_block[h] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (g != h && waiting[g] && head_valid[g] && key[g] == key[h] && (older[g][h] || !waiting[h])) begin
          reserve_block[h] = 1'b1;
        end
      end
    end
  end

  // ELIGIBILITY
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      credit[h] = ~&slot_valid[h];
      bank_held[h] = |(head_map_bank[8*h +: 8] & map_hold) | |(head_tag_bank[8*h +: 8] & tag_hold);
      eligible[h] = head_valid[h] & credit[h] & ~open_conflict[h] & ~reserve_block[h] & ~bank_held[h];
      for (int g = 0; g < 4; g++) begin
        conflict[g][h] = |(head_map_bank[8*g +: 8] & head_map_bank[8*h +: 8])
                       | |(head_tag_bank[8*g +: 8] & head_tag_bank[8*h +: 8]);
      end
    end
  end

  // ROTATING ORDER
  // One order for all sixteen banks. Each head in turn takes both of its banks if no head
  // before it took either, so the first eligible head always issues.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      grant_order[r] = '0;
      for (int i = 0; i < 4; i++) begin
        grant_order[r][(r + i) % 4] = eligible[(r + i) % 4];
        for (int j = 0; j < i; j++) begin
          if (grant_order[r][(r + j) % 4] && conflict[(r + j) % 4][(r + i) % 4]) begin
            grant_order[r][(r + i) % 4] = 1'b0;
          end
        end
      end
    end
  end

  assign grant = grant_order[rotation];
  assign head_pop = grant;

  // The first place moves on by one head every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // WAITING ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int h = 0; h < 4; h++) begin
        older[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        waiting[h] <= head_valid[h] & ~grant[h] & (waiting[h] | open_conflict[h] | reserve_block[h]);
        for (int g = 0; g < 4; g++) begin
          if (g != h && waiting[g] != waiting[h]) begin
            older[g][h] <= waiting[g];
          end else if (g != h && !waiting[g]) begin
            older[g][h] <= g < h;
          end
        end
      end
    end
  end

  // SLOT ALLOCATION
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic found;

      found = 1'b0;
      slot_free_index[h] = '0;
      for (int s = 0; s < CREDITS; s++) begin
        slot_free_first[h][s] = ~slot_valid[h][s] & ~found;
        if (!slot_valid[h][s] && !found) begin
          slot_free_index[h] = SLOT_BITS'(s);
        end
        found = found | ~slot_valid[h][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        slot_valid[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        slot_valid[h] <= (slot_valid[h] & ~credit_return[CREDITS*h +: CREDITS])
                       | (slot_free_first[h] & {CREDITS{grant[h]}});
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= grant;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_head
    dcu_clock_gate issue_gate (
      .clk         (clk),
      .enable      (grant[h]),
      .test_enable (scan_en),
      .gclk        (issue_clock[h])
    );

    logic [2:0]           stored_op;
    logic [31:0]          stored_addr;
    logic [11:0]          stored_tag;
    logic [SLOT_BITS-1:0] stored_slot;
    logic [7:0]           stored_map_bank;
    logic [7:0]           stored_tag_bank;

    always_ff @(posedge issue_clock[h]) begin
      stored_op <= head_op[3*h +: 3];
      stored_addr <= head_addr[32*h +: 32];
      stored_tag <= head_tag[12*h +: 12];
      stored_slot <= slot_free_index[h];
      stored_map_bank <= head_map_bank[8*h +: 8];
      stored_tag_bank <= head_tag_bank[8*h +: 8];
    end

    assign issue_op_q[h] = stored_op;
    assign issue_addr_q[h] = stored_addr;
    assign issue_tag_q[h] = stored_tag;
    assign issue_slot_q[h] = stored_slot;
    assign issue_map_bank[h] = stored_map_bank;
    assign issue_tag_bank[h] = stored_tag_bank;

    assign issue_op[3*h +: 3] = issue_op_q[h];
    assign issue_addr[32*h +: 32] = issue_addr_q[h];
    assign issue_tag[12*h +: 12] = issue_tag_q[h];
    assign issue_slot[SLOT_BITS*h +: SLOT_BITS] = issue_slot_q[h];

    for (genvar s = 0; s < CREDITS; s++) begin : g_slot
      dcu_clock_gate slot_gate (
        .clk         (clk),
        .enable      (grant[h] & slot_free_first[h][s]),
        .test_enable (scan_en),
        .gclk        (slot_clock[h][s])
      );

      logic [10:0] stored_key;

      always_ff @(posedge slot_clock[h][s]) begin
        stored_key <= key[h];
      end

      assign slot_key[h][s] = stored_key;
    end
  end

  // TRANSPORT TO THE BANKS
  always_comb begin
    map_lookup_valid = '0;
    map_lookup_head = '0;
    map_lookup_row = '0;
    map_lookup_page = '0;
    map_lookup_bad_op = '0;
    tag_lookup_valid = '0;
    tag_lookup_head = '0;
    tag_lookup_map_bank = '0;
    tag_lookup_op = '0;
    tag_lookup_set = '0;
    tag_lookup_tag = '0;
    for (int b = 0; b < 8; b++) begin
      for (int h = 0; h < 4; h++) begin
        if (issue_valid[h] && issue_map_bank[h][b]) begin
          map_lookup_valid[b] = 1'b1;
          map_lookup_head[2*b +: 2] = 2'(h);
          map_lookup_row[8*b +: 8] = issue_addr_q[h][24 +: 8];
          map_lookup_page[3*b +: 3] = issue_addr_q[h][18 +: 3];
          map_lookup_bad_op[b] = issue_op_q[h] > 3'd2;
        end
        if (issue_valid[h] && issue_tag_bank[h][b]) begin
          tag_lookup_valid[b] = 1'b1;
          tag_lookup_head[2*b +: 2] = 2'(h);
          tag_lookup_map_bank[3*b +: 3] = issue_addr_q[h][21 +: 3];
          tag_lookup_op[3*b +: 3] = issue_op_q[h];
          tag_lookup_set[8*b +: 8] = issue_addr_q[h][3 +: 8];
          tag_lookup_tag[21*b +: 21] = issue_addr_q[h][11 +: 21];
        end
      end
    end
  end

endmodule
