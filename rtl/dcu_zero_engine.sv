// Zero-fill engine for pages left in the ZEROING state.
module dcu_zero_engine (
  input  logic        clk,
  input  logic        rst_n,

  // SEQUENCER
  input  logic        zero_scan,
  output logic        zero_busy,

  // MAP REQUESTS THROUGH THE SEQUENCER
  output logic        zmap_valid,
  output logic [2:0]  zmap_op,
  output logic [2:0]  zmap_bank,
  output logic [7:0]  zmap_row,
  output logic [7:0]  zmap_mask,
  input  logic        zmap_ready,
  input  logic        zmap_rsp_valid,
  input  logic [7:0]  zmap_rsp_mask,

  // ZERO-FILL CHANNEL
  output logic        zero_req_valid,
  output logic [25:0] zero_req_addr,
  input  logic        zero_req_ready,
  input  logic        zero_cpl_valid
);

  localparam logic [2:0] MAP_READ = 3'd0;
  localparam logic [2:0] MAP_FREE = 3'd4;
  localparam logic [10:0] LAST_WORD = 11'd2047;
  localparam logic [11:0] LAST_BLOCK = 12'd4095;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    PICK,
    FILL,
    FREE,
    FREE_WAIT
  } state_t;

  state_t      state;
  logic        scan_pending;
  logic [10:0] word;                  // page[13:3]: map row and bank
  logic [7:0]  zeroing;               // ZEROING pages of the word still to fill
  logic [2:0]  slot;                  // page[2:0] of the page being filled
  logic [11:0] block;
  logic        issued_all;
  logic [12:0] outstanding;
  logic        completion;
  logic        fill_accept;
  logic        accepted;
  logic [2:0]  first_slot;
  logic        freeing;               // the map request is FREE, else READ

  // LOWEST ZEROING PAGE
  always_comb begin
    first_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (zeroing[i]) begin
        first_slot = 3'(i);
      end
    end
  end

  assign fill_accept = zero_req_valid & zero_req_ready;

  // SCAN STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_pending <= 1'b0;
      word <= '0;
      zeroing <= '0;
      slot <= '0;
      block <= '0;
      issued_all <= 1'b0;
      zmap_valid <= 1'b0;
      freeing <= 1'b0;
      zmap_mask <= '0;
      zero_req_valid <= 1'b0;
    end else begin
      if (zero_scan) begin
        scan_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (scan_pending) begin
            // A request that arrives in this cycle is served by the scan that starts now.
            scan_pending <= 1'b0;
            word <= '0;
            zmap_valid <= 1'b1;
            freeing <= 1'b0;
            zmap_mask <= '0;
            state <= READ;
          end
        end

        READ: begin
          if (zmap_ready) begin
            zmap_valid <= 1'b0;
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (zmap_rsp_valid) begin
            zeroing <= zmap_rsp_mask;
            state <= PICK;
          end
        end

        PICK: begin
          if (zeroing == '0) begin
            if (word == LAST_WORD) begin
              state <= IDLE;
            end else begin
              word <= word + 11'd1;
              zmap_valid <= 1'b1;
              freeing <= 1'b0;
              zmap_mask <= '0;
              state <= READ;
            end
          end else begin
            slot <= first_slot;
            zeroing[first_slot] <= 1'b0;
            block <= '0;
            issued_all <= 1'b0;
            zero_req_valid <= 1'b1;
            state <= FILL;
          end
        end

        FILL: begin
          if (fill_accept) begin
            if (block == LAST_BLOCK) begin
              zero_req_valid <= 1'b0;
              issued_all <= 1'b1;
            end else begin
              block <= block + 12'd1;
            end
          end
          if (issued_all && !accepted && outstanding == '0) begin
            zmap_valid <= 1'b1;
            freeing <= 1'b1;
            zmap_mask <= 8'd1 << slot;
            state <= FREE;
          end
        end

        FREE: begin
          if (zmap_ready) begin
            zmap_valid <= 1'b0;
            state <= FREE_WAIT;
          end
        end

        FREE_WAIT: begin
          if (zmap_rsp_valid) begin
            state <= PICK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPLETIONS
  // Accepts are counted a cycle late, to keep zero_req_ready off the counter.
  // A completion with none outstanding cannot come from this engine's commands, so it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      completion <= 1'b0;
      outstanding <= '0;
    end else begin
      accepted <= fill_accept;
      completion <= zero_cpl_valid;
      if (accepted && !(completion && outstanding != '0)) begin
        outstanding <= outstanding + 13'd1;
      end else if (!accepted && completion && outstanding != '0) begin
        outstanding <= outstanding - 13'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_busy <= 1'b0;
    end else begin
      zero_busy <= zero_scan | scan_pending | (state != IDLE);
    end
  end

  assign zmap_op = freeing ? MAP_FREE : MAP_READ;
  assign zmap_bank = word[2:0];
  assign zmap_row = word[10:3];
  assign zero_req_addr = {word, slot, block};

endmodule
