// Initialisation, grant and release sequencer with epochs and outstanding counts.
module dcu_release_seq (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND FROM THE APB CROSSING
  input  logic        cmd_valid,
  input  logic        cmd_op,
  input  logic [1:0]  cmd_head,
  input  logic [13:0] cmd_page,
  input  logic [14:0] cmd_count,
  input  logic        media_clean,
  output logic        cmd_busy,
  output logic [14:0] result_pages,
  output logic        result_error,
  output logic        init_done,
  output logic        count_error,

  // EPOCHS AND OUTSTANDING COUNTS
  output logic [3:0]  epoch,
  input  logic [3:0]  issue_valid,
  input  logic [3:0]  deny_valid,
  input  logic [3:0]  deny_epoch,
  input  logic [3:0]  media_cpl_valid,
  input  logic [3:0]  media_cpl_epoch,

  // RELEASE HEAD FOR THE MAP CHECK
  output logic        release_active,
  output logic [1:0]  release_head,

  // MAP COMMAND BUS
  output logic [7:0]  map_cmd_valid,
  output logic [2:0]  map_cmd_op,
  output logic [7:0]  map_cmd_row,
  output logic [7:0]  map_cmd_mask,
  output logic [1:0]  map_cmd_head,
  output logic        map_cmd_clean,
  input  logic [7:0]  map_cmd_ready,
  input  logic [7:0]  map_rsp_valid,
  input  logic [63:0] map_rsp_mask,

  // ZERO ENGINE
  input  logic        zmap_valid,
  input  logic [2:0]  zmap_op,
  input  logic [2:0]  zmap_bank,
  input  logic [7:0]  zmap_row,
  input  logic [7:0]  zmap_mask,
  output logic        zmap_ready,
  output logic        zmap_rsp_valid,
  output logic [7:0]  zmap_rsp_mask,
  output logic        zero_scan,

  // TAG JOB BUS
  output logic        tag_job_start,
  output logic        tag_job_op,
  output logic [1:0]  tag_job_head,
  output logic [13:0] tag_job_first,
  output logic [14:0] tag_job_count,
  input  logic [7:0]  tag_job_done
);

  localparam logic [2:0] MAP_GRANT = 3'd1;
  localparam logic [2:0] MAP_MARK  = 3'd2;
  localparam logic [2:0] MAP_CLEAR = 3'd3;
  localparam logic [2:0] MAP_INIT  = 3'd5;
  localparam logic       TAG_INIT  = 1'b0;
  localparam logic       TAG_SWEEP = 1'b1;
  localparam logic [1:0] BANK_LIMIT = 2'd3;      // sequencer commands open in one map bank

  typedef enum logic [3:0] {
    SETTLE,
    INIT,
    INIT_WAIT,
    IDLE,
    CHECK,
    START,
    SETUP,
    WALK,
    WALK_WAIT,
    FLIP_HEAD,
    DRAIN_HEAD,
    SWEEP,
    FLIP_ALL,
    DRAIN_ALL,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  wait_count;
  logic        waited;
  logic        clean;

  // COMMAND REGISTERS
  logic        op_release;
  logic [1:0]  head;
  logic [13:0] first_page;
  logic [14:0] page_count;
  logic [15:0] last_page;
  logic        count_zero;

  // RANGE WALK
  logic [1:0]  walk_op;               // low bits of GRANT, MARK or CLEAR
  logic [10:0] walk_word;
  logic [10:0] words_left;
  logic        walk_first;
  logic [7:0]  first_mask;
  logic [7:0]  last_mask;
  logic [7:0]  walk_mask;
  logic        accumulate;
  logic [14:0] page_total;

  // MAP BUS ARBITRATION
  logic [7:0]  out_valid;
  logic        out_zero;
  logic        out_free;
  logic [7:0]  accepted;
  logic [1:0]  open_count [8];
  logic [7:0]  bank_full;
  logic [7:0]  bank_empty;
  logic [7:0]  zero_open;
  logic [7:0]  open_up;
  logic [7:0]  open_down;
  logic        turn_zero;
  logic        seq_wants;
  logic [7:0]  seq_banks;
  logic        seq_ok;
  logic        zero_ok;
  logic        grant_seq;
  logic        grant_zero;
  logic        map_idle;

  // RESPONSES
  logic [7:0]  response;
  logic [63:0] response_mask;
  logic [3:0]  bank_pages [8];
  logic [6:0]  cycle_pages;

  // EPOCH COUNTS
  logic [3:0]  issue_seen;
  logic [3:0]  issue_epoch;
  logic [3:0]  deny_seen;
  logic [3:0]  deny_seen_epoch;
  logic [3:0]  cpl_seen;
  logic [3:0]  cpl_seen_epoch;
  logic [3:0][1:0][15:0] count;             // packed, so each count keeps a plain name
  logic [3:0][1:0]       drained;
  logic [7:0]  count_fault;
  logic [7:0]  tag_done;

  assign waited = (wait_count == 3'd7);

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair1;
    logic [1:0] pair2;
    logic [1:0] pair3;
    pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
    pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
    return ({2'b0, pair0} + {2'b0, pair1}) + ({2'b0, pair2} + {2'b0, pair3});
  endfunction

  // WALK REQUEST
  assign walk_mask = (walk_first ? first_mask : 8'hFF) & ((words_left == '0) ? last_mask : 8'hFF);
  assign seq_wants = (state == INIT) | (state == WALK);
  assign seq_banks = (state == INIT) ? 8'hFF : (8'd1 << walk_word[2:0]);

  // MAP BUS ARBITRATION
  // A bank holds commands of one owner at a time, so each response goes back by bank alone.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_full[b] = (open_count[b] == BANK_LIMIT) | zero_open[b];
      bank_empty[b] = (open_count[b] == '0) & ~zero_open[b];
    end
  end

  // The bus loads a new command only once the last one has gone, so map_cmd_ready reaches
  // no more than the valid and count flops; the bus carries one command every two cycles.
  assign accepted = out_valid & map_cmd_ready;
  assign out_free = (out_valid == '0);
  assign seq_ok = seq_wants & ~|(seq_banks & bank_full);
  assign zero_ok = zmap_valid & bank_empty[zmap_bank];

  // When both sides wait, the side whose turn it is goes first, even if its bank is not ready yet.
  always_comb begin
    grant_seq = 1'b0;
    grant_zero = 1'b0;
    if (out_free) begin
      if (seq_wants && zmap_valid) begin
        grant_zero = turn_zero & zero_ok;
        grant_seq = ~turn_zero & seq_ok;
      end else begin
        grant_zero = zero_ok;
        grant_seq = seq_ok;
      end
    end
  end

  assign zmap_ready = grant_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_zero <= 1'b0;
      map_cmd_op <= '0;
      map_cmd_row <= '0;
      map_cmd_mask <= '0;
      map_cmd_head <= '0;
      map_cmd_clean <= 1'b0;
      turn_zero <= 1'b0;
    end else begin
      if (grant_seq) begin
        out_valid <= seq_banks;
        out_zero <= 1'b0;
        map_cmd_op <= (state == INIT) ? MAP_INIT : {1'b0, walk_op};
        map_cmd_row <= walk_word[10:3];
        map_cmd_mask <= walk_mask;
        map_cmd_head <= head;
        map_cmd_clean <= clean;
        turn_zero <= 1'b1;
      end else if (grant_zero) begin
        out_valid <= 8'd1 << zmap_bank;
        out_zero <= 1'b1;
        map_cmd_op <= zmap_op;
        map_cmd_row <= zmap_row;
        map_cmd_mask <= zmap_mask;
        map_cmd_head <= head;
        map_cmd_clean <= 1'b0;
        turn_zero <= 1'b0;
      end else begin
        out_valid <= out_valid & ~map_cmd_ready;
      end
    end
  end

  assign map_cmd_valid = out_valid;

  // OPEN COMMANDS PER BANK
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_up[b] = accepted[b] & ~out_zero;
      open_down[b] = response[b] & ~zero_open[b] & (open_count[b] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
      response_mask <= '0;
      zero_open <= '0;
      for (int b = 0; b < 8; b++) begin
        open_count[b] <= '0;
      end
    end else begin
      response <= map_rsp_valid;
      response_mask <= map_rsp_mask;
      for (int b = 0; b < 8; b++) begin
        if (accepted[b] && out_zero) begin
          zero_open[b] <= 1'b1;
        end else if (response[b] && zero_open[b]) begin
          zero_open[b] <= 1'b0;
        end

        if (open_up[b] && !open_down[b]) begin
          open_count[b] <= open_count[b] + 2'd1;
        end else if (open_down[b] && !open_up[b]) begin
          open_count[b] <= open_count[b] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    map_idle = (out_valid == '0);
    for (int b = 0; b < 8; b++) begin
      if (open_count[b] != '0) begin
        map_idle = 1'b0;
      end
    end
  end

  // ZERO ENGINE RESPONSES
  always_comb begin
    zmap_rsp_valid = 1'b0;
    zmap_rsp_mask = '0;
    for (int b = 0; b < 8; b++) begin
      if (response[b] && zero_open[b]) begin
        zmap_rsp_valid = 1'b1;
        zmap_rsp_mask = response_mask[8*b +: 8];
      end
    end
  end

  // PAGE TOTAL
  // Three stages: count each bank's pages, add the banks, add to the total.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        bank_pages[b] <= '0;
      end
      cycle_pages <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_pages[b] <= (response[b] && !zero_open[b]) ? popcount8(response_mask[8*b +: 8]) : 4'd0;
      end
      cycle_pages <= ((7'(bank_pages[0]) + 7'(bank_pages[1])) + (7'(bank_pages[2]) + 7'(bank_pages[3])))
                   + ((7'(bank_pages[4]) + 7'(bank_pages[5])) + (7'(bank_pages[6]) + 7'(bank_pages[7])));
    end
  end

  // EPOCH COUNT EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seen <= '0;
      issue_epoch <= '0;
      deny_seen <= '0;
      deny_seen_epoch <= '0;
      cpl_seen <= '0;
      cpl_seen_epoch <= '0;
      tag_done <= '0;
    end else begin
      issue_seen <= issue_valid;
      issue_epoch <= epoch;
      deny_seen <= deny_valid;
      deny_seen_epoch <= deny_epoch;
      cpl_seen <= media_cpl_valid;
      cpl_seen_epoch <= media_cpl_epoch;
      tag_done <= tag_job_done;
    end
  end

  // OUTSTANDING COUNTS
  // Each count saturates at zero and at its top, and either case sets the sticky error.
  for (genvar h = 0; h < 4; h++) begin : g_head
    for (genvar e = 0; e < 2; e++) begin : g_epoch
      logic       up;
      logic [1:0] down;
      logic       at_zero;
      logic       at_one;
      logic       at_top;

      assign up = issue_seen[h] & (issue_epoch[h] == 1'(e));
      assign down = {1'b0, deny_seen[h] & (deny_seen_epoch[h] == 1'(e))}
                  + {1'b0, cpl_seen[h] & (cpl_seen_epoch[h] == 1'(e))};
      assign at_zero = (count[h][e] == 16'h0000);
      assign at_one = (count[h][e] == 16'h0001);
      assign at_top = (count[h][e] == 16'hFFFF);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[h][e] <= '0;
          drained[h][e] <= 1'b1;
          count_fault[2*h+e] <= 1'b0;
        end else begin
          count_fault[2*h+e] <= 1'b0;
          case ({up, down})
            3'b1_00: begin
              if (at_top) begin
                count_fault[2*h+e] <= 1'b1;
              end else begin
                count[h][e] <= count[h][e] + 16'd1;
              end
            end
            3'b0_01,
            3'b1_10: begin
              if (at_zero) begin
                count_fault[2*h+e] <= 1'b1;
              end else begin
                count[h][e] <= count[h][e] - 16'd1;
              end
            end
            3'b0_10: begin
              if (at_zero || at_one) begin
                count[h][e] <= '0;
                count_fault[2*h+e] <= 1'b1;
              end else begin
                count[h][e] <= count[h][e] - 16'd2;
              end
            end
            default: begin
            end
          endcase
          drained[h][e] <= at_zero;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_error <= 1'b0;
    end else if (count_fault != '0) begin
      count_error <= 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      wait_count <= '0;
      clean <= 1'b0;
      init_done <= 1'b0;
      cmd_busy <= 1'b0;
      result_pages <= '0;
      result_error <= 1'b0;
      op_release <= 1'b0;
      head <= '0;
      first_page <= '0;
      page_count <= '0;
      last_page <= '0;
      count_zero <= 1'b0;
      walk_op <= MAP_GRANT[1:0];
      walk_word <= '0;
      words_left <= '0;
      walk_first <= 1'b0;
      first_mask <= '0;
      last_mask <= '0;
      accumulate <= 1'b0;
      page_total <= '0;
      epoch <= '0;
      release_active <= 1'b0;
      zero_scan <= 1'b0;
      tag_job_start <= 1'b0;
      tag_job_op <= TAG_INIT;
    end else begin
      zero_scan <= 1'b0;
      tag_job_start <= 1'b0;
      if (!waited) begin
        wait_count <= wait_count + 3'd1;
      end

      if (accumulate) begin
        page_total <= page_total + 15'(cycle_pages);
      end

      case (state)
        // The media_clean synchronizer holds 0 for two cycles after reset, so sample it later.
        SETTLE: begin
          if (waited) begin
            clean <= media_clean;
            state <= INIT;
          end
        end

        INIT: begin
          if (grant_seq) begin
            tag_job_op <= TAG_INIT;
            tag_job_start <= 1'b1;
            wait_count <= '0;
            state <= INIT_WAIT;
          end
        end

        INIT_WAIT: begin
          if (!map_idle || tag_done != 8'hFF) begin
            wait_count <= '0;
          end else if (waited) begin
            init_done <= 1'b1;
            zero_scan <= ~clean;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (cmd_valid) begin
            cmd_busy <= 1'b1;
            op_release <= cmd_op;
            head <= cmd_head;
            first_page <= cmd_page;
            page_count <= cmd_count;
            state <= CHECK;
          end
        end

        CHECK: begin
          last_page <= ({2'b00, first_page} + {1'b0, page_count}) - 16'd1;
          count_zero <= (page_count == '0);
          state <= START;
        end

        START: begin
          page_total <= '0;
          if (count_zero || last_page[15:14] != 2'b00) begin
            result_pages <= '0;
            result_error <= 1'b1;
            state <= FINISH;
          end else begin
            walk_op <= op_release ? MAP_MARK[1:0] : MAP_GRANT[1:0];
            accumulate <= 1'b1;
            release_active <= op_release;
            state <= SETUP;
          end
        end

        SETUP: begin
          walk_word <= first_page[13:3];
          words_left <= last_page[13:3] - first_page[13:3];
          walk_first <= 1'b1;
          first_mask <= 8'hFF << first_page[2:0];
          last_mask <= 8'hFF >> (3'd7 - last_page[2:0]);
          state <= WALK;
        end

        WALK: begin
          if (grant_seq) begin
            walk_first <= 1'b0;
            walk_word <= walk_word + 11'd1;
            words_left <= words_left - 11'd1;
            if (words_left == '0) begin
              wait_count <= '0;
              state <= WALK_WAIT;
            end
          end
        end

        // The wait also lets the last responses pass the page total's three stages.
        WALK_WAIT: begin
          if (!map_idle) begin
            wait_count <= '0;
          end else if (waited) begin
            wait_count <= '0;
            accumulate <= 1'b0;
            if (!op_release) begin
              result_pages <= page_total;
              result_error <= (page_total != '0);
              state <= FINISH;
            end else if (walk_op == MAP_MARK[1:0]) begin
              result_pages <= page_total;
              result_error <= 1'b0;
              state <= FLIP_HEAD;
            end else begin
              // Lookups that read a page as RELEASING before its CLEAR was visible are still in the
              // pipeline here; the map check must keep denying the released head until they pass, so
              // release_active falls only after the wait above, never with the last CLEAR.
              release_active <= 1'b0;
              zero_scan <= 1'b1;
              state <= FINISH;
            end
          end
        end

        FLIP_HEAD: begin
          epoch[head] <= ~epoch[head];
          wait_count <= '0;
          state <= DRAIN_HEAD;
        end

        DRAIN_HEAD: begin
          if (waited && drained[head][~epoch[head]]) begin
            tag_job_op <= TAG_SWEEP;
            tag_job_start <= 1'b1;
            wait_count <= '0;
            state <= SWEEP;
          end
        end

        SWEEP: begin
          if (tag_done != 8'hFF) begin
            wait_count <= '0;
          end else if (waited) begin
            state <= FLIP_ALL;
          end
        end

        FLIP_ALL: begin
          epoch <= ~epoch;
          wait_count <= '0;
          state <= DRAIN_ALL;
        end

        DRAIN_ALL: begin
          if (waited && drained[0][~epoch[0]] && drained[1][~epoch[1]]
              && drained[2][~epoch[2]] && drained[3][~epoch[3]]) begin
            walk_op <= MAP_CLEAR[1:0];
            state <= SETUP;
          end
        end

        FINISH: begin
          cmd_busy <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign release_head = head;
  assign tag_job_head = head;
  assign tag_job_first = first_page;
  assign tag_job_count = page_count;

endmodule
