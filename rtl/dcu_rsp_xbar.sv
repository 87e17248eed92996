// Join of each lookup's results, forward or deny, and the media output queues.
module dcu_rsp_xbar #(
  parameter int CREDITS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ISSUE REGISTER
  input  logic [3:0]                   issue_valid,
  input  logic [4*3-1:0]               issue_op,
  input  logic [4*32-1:0]              issue_addr,
  input  logic [4*12-1:0]              issue_tag,
  input  logic [4*$clog2(CREDITS)-1:0] issue_slot,
  input  logic [3:0]                   epoch,

  // TAG BANK RESULTS
  input  logic [7:0]                   result_valid,
  input  logic [8*2-1:0]               result_head,
  input  logic [7:0]                   result_deny,
  input  logic [8*2-1:0]               result_reason,
  input  logic [7:0]                   result_hit,
  input  logic [8*2-1:0]               result_way,
  input  logic [7:0]                   result_dirty,
  input  logic [8*21-1:0]              result_victim_tag,

  // DENIALS
  output logic [3:0]                   head_deny_valid,
  output logic [4*14-1:0]              head_deny_info,
  output logic [3:0]                   deny_valid,
  output logic [3:0]                   deny_epoch,

  // MEDIA CHANNELS
  output logic [3:0]                   media_req_valid,
  input  logic [3:0]                   media_req_ready,
  output logic [4*3-1:0]               media_req_op,
  output logic [4*32-1:0]              media_req_addr,
  output logic [4*12-1:0]              media_req_tag,
  output logic [3:0]                   media_req_hit,
  output logic [4*2-1:0]               media_req_way,
  output logic [3:0]                   media_req_dirty,
  output logic [3:0]                   media_req_epoch,

  // CREDITS
  output logic [4*CREDITS-1:0]         credit_return
);

  localparam int SLOT_BITS = $clog2(CREDITS);

  // A queue entry holds both beats of a dirty miss, and the output register holds one more.
  localparam int ENTRIES    = CREDITS - 1;
  localparam int ENTRY_BITS = 2 + 32 + 12 + 1 + 2 + 1 + 1 + SLOT_BITS + 21;

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  localparam logic [2:0] OP_VICTIM = 3'd4;

  // DELAY LINE FROM ISSUE TO JOIN
  // Packed, so that every stage register keeps a plain name in the netlist
  logic [2:0][3:0]                  stage_valid;
  logic [2:0][3:0][2:0]             stage_op;
  logic [2:0][3:0][31:0]            stage_addr;
  logic [2:0][3:0][11:0]            stage_tag;
  logic [2:0][3:0][SLOT_BITS-1:0]   stage_slot;
  logic [2:0][3:0]                  stage_epoch;

  // JOIN REGISTER
  logic                 join_valid [4];
  logic [2:0]           join_op [4];
  logic [31:0]          join_addr [4];
  logic [11:0]          join_tag [4];
  logic [SLOT_BITS-1:0] join_slot [4];
  logic                 join_epoch [4];
  logic                 join_deny [4];
  logic [1:0]           join_reason [4];
  logic                 join_hit [4];
  logic [1:0]           join_way [4];
  logic                 join_dirty [4];
  logic [20:0]          join_victim_tag [4];

  // RESULT OF EACH HEAD'S TAG BANK
  logic        select_deny [4];
  logic [1:0]  select_reason [4];
  logic        select_hit [4];
  logic [1:0]  select_way [4];
  logic        select_dirty [4];
  logic [20:0] select_victim_tag [4];

  // DELAY LINE
  // The epoch is taken in the cycle that the lookup sits in the issue register, the cycle in
  // which the sequencer counts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        for (int h = 0; h < 4; h++) begin
          stage_valid[d][h] <= 1'b0;
        end
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        stage_valid[0][h] <= issue_valid[h];
        stage_valid[1][h] <= stage_valid[0][h];
        stage_valid[2][h] <= stage_valid[1][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      stage_op[0][h] <= issue_op[3*h +: 3];
      stage_addr[0][h] <= issue_addr[32*h +: 32];
      stage_tag[0][h] <= issue_tag[12*h +: 12];
      stage_slot[0][h] <= issue_slot[SLOT_BITS*h +: SLOT_BITS];
      stage_epoch[0][h] <= epoch[h];
      for (int d = 1; d < 3; d++) begin
        stage_op[d][h] <= stage_op[d-1][h];
        stage_addr[d][h] <= stage_addr[d-1][h];
        stage_tag[d][h] <= stage_tag[d-1][h];
        stage_slot[d][h] <= stage_slot[d-1][h];
        stage_epoch[d][h] <= stage_epoch[d-1][h];
      end
    end
  end

  // JOIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        join_valid[h] <= 1'b0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        join_valid[h] <= stage_valid[2][h];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      select_deny[h] = 1'b0;
      select_reason[h] = '0;
      select_hit[h] = 1'b0;
      select_way[h] = '0;
      select_dirty[h] = 1'b0;
      select_victim_tag[h] = '0;
      for (int b = 0; b < 8; b++) begin
        if (result_valid[b] && result_head[2*b +: 2] == 2'(h)) begin
          select_deny[h] = select_deny[h] | result_deny[b];
          select_reason[h] = select_reason[h] | result_reason[2*b +: 2];
          select_hit[h] = select_hit[h] | result_hit[b];
          select_way[h] = select_way[h] | result_way[2*b +: 2];
          select_dirty[h] = select_dirty[h] | result_dirty[b];
          select_victim_tag[h] = select_victim_tag[h] | result_victim_tag[21*b +: 21];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      join_op[h] <= stage_op[2][h];
      join_addr[h] <= stage_addr[2][h];
      join_tag[h] <= stage_tag[2][h];
      join_slot[h] <= stage_slot[2][h];
      join_epoch[h] <= stage_epoch[2][h];
      join_deny[h] <= select_deny[h];
      join_reason[h] <= select_reason[h];
      join_hit[h] <= select_hit[h];
      join_way[h] <= select_way[h];
      join_dirty[h] <= select_dirty[h];
      join_victim_tag[h] <= select_victim_tag[h];
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_head
    logic                  deny_q;
    logic [13:0]           deny_info_q;
    logic                  deny_epoch_q;
    logic [CREDITS-1:0]    credit_q;
    logic                  forward;
    logic [CREDITS-1:0]    deny_credit;
    logic [CREDITS-1:0]    media_credit;
    logic [ENTRY_BITS-1:0] incoming;
    logic [ENTRY_BITS-1:0] array_out;
    logic [ENTRY_BITS-1:0] entry [ENTRIES];
    logic [ENTRIES-1:0]    entry_clock;
    logic [ENTRIES-1:0]    entry_write;
    logic [ENTRIES-1:0]    write_pointer;
    logic [ENTRIES-1:0]    read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic                  array_empty;
    logic                  array_push;
    logic                  array_pop;

    // OUTPUT REGISTER
    logic                 out_valid;
    logic [2:0]           out_op;
    logic [31:0]          out_addr;
    logic [11:0]          out_tag;
    logic                 out_hit;
    logic [1:0]           out_way;
    logic                 out_dirty;
    logic                 out_epoch;
    logic [SLOT_BITS-1:0] out_slot;
    logic [20:0]          out_victim_tag;
    logic                 accept;
    logic                 last_beat;
    logic                 out_free;
    logic                 out_load;
    logic                 victim_beat;
    logic [ENTRY_BITS-1:0] next_entry;

    // DECIDE
    assign forward = join_valid[h] & ~join_deny[h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deny_q <= 1'b0;
      end else begin
        deny_q <= join_valid[h] & join_deny[h];
      end
    end

    always_ff @(posedge clk) begin
      if (join_valid[h] && join_deny[h]) begin
        deny_info_q <= {join_reason[h], join_tag[h]};
        deny_epoch_q <= join_epoch[h];
      end
    end

    assign head_deny_valid[h] = deny_q & rst_n;
    assign head_deny_info[14*h +: 14] = deny_info_q;
    assign deny_valid[h] = deny_q;
    assign deny_epoch[h] = deny_epoch_q;

    // QUEUE REGISTER ARRAY
    assign incoming = {join_op[h][1:0], join_addr[h], join_tag[h], join_hit[h], join_way[h], join_dirty[h],
                       join_epoch[h], join_slot[h], join_victim_tag[h]};
    assign array_empty = count == '0;
    assign accept = out_valid & media_req_ready[h];
    assign last_beat = ~(out_dirty & ~out_op[2]);
    assign victim_beat = accept & ~last_beat;
    assign out_free = ~out_valid | (accept & last_beat);
    assign out_load = out_free & (~array_empty | forward);
    assign array_pop = out_free & ~array_empty;
    assign array_push = forward & ~(out_free & array_empty);
    assign entry_write = write_pointer & {ENTRIES{array_push}};
    assign next_entry = array_empty ? incoming : array_out;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= ENTRIES'(1);
        read_pointer <= ENTRIES'(1);
      end else begin
        count <= count + COUNT_BITS'(array_push) - COUNT_BITS'(array_pop);
        if (array_push) begin
          write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
        end
        if (array_pop) begin
          read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
        end
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      dcu_clock_gate entry_gate (
        .clk         (clk),
        .enable      (entry_write[i]),
        .test_enable (scan_en),
        .gclk        (entry_clock[i])
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge entry_clock[i]) begin
        stored <= incoming;
      end

      assign entry[i] = stored;
    end

    always_comb begin
      array_out = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        array_out = array_out | (entry[i] & {ENTRY_BITS{read_pointer[i]}});
      end
    end

    // OUTPUT REGISTER
    // After the first beat of a dirty miss the same register turns into its VICTIM beat, so the
    // two beats of one entry are never split.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= out_load;
      end
    end

    always_ff @(posedge clk) begin
      if (victim_beat) begin
        out_op <= OP_VICTIM;
        out_addr[31:11] <= out_victim_tag;
        out_hit <= 1'b0;
      end else if (out_load) begin
        out_op[2] <= 1'b0;
        {out_op[1:0], out_addr, out_tag, out_hit, out_way, out_dirty, out_epoch, out_slot, out_victim_tag} <= next_entry;
      end
    end

    assign media_req_valid[h] = out_valid & rst_n;
    assign media_req_op[3*h +: 3] = out_op;
    assign media_req_addr[32*h +: 32] = out_addr;
    assign media_req_tag[12*h +: 12] = out_tag;
    assign media_req_hit[h] = out_hit;
    assign media_req_way[2*h +: 2] = out_way;
    assign media_req_dirty[h] = out_dirty;
    assign media_req_epoch[h] = out_epoch;

    // CREDIT RETURN
    assign deny_credit = (join_valid[h] & join_deny[h]) ? (CREDITS'(1) << join_slot[h]) : '0;
    assign media_credit = (accept & last_beat) ? (CREDITS'(1) << out_slot) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else begin
        credit_q <= deny_credit | media_credit;
      end
    end

    assign credit_return[CREDITS*h +: CREDITS] = credit_q;
  end

endmodule
