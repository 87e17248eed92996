`timescale 1ns/1ps

module dcu_tb_media (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic        req_dirty,
  input  logic        req_epoch,
  output logic        cpl_valid,
  output logic        cpl_epoch,
  input  int          ready_percent,  // 100 always ready, 0 never
  input  int          victim_hold,    // cycles of ready low after a dirty miss's request beat
  input  int          cpl_delay,      // least cycles from the last beat to its completion
  input  int          cpl_spread,     // added random cycles
  input  logic        cpl_hold,       // no completion while high
  input  logic        cpl_inject      // one completion with no request, while high
);

  typedef struct {
    bit epoch;
    longint due;
  } pending_t;

  localparam longint NEVER_DUE = 64'h7fff_ffff_ffff_ffff;

  pending_t pending[$];
  longint now;
  int hold_left;
  logic fire;
  logic fire_dirty;
  logic fire_victim;
  logic fire_epoch;

  initial begin
    req_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_epoch = 1'b0;
    now = 0;
    hold_left = 0;
  end

  // SAMPLE BETWEEN EDGES
  always @(negedge clk) begin
    fire = req_valid && req_ready;
    fire_dirty = req_dirty;
    fire_victim = (req_op == 3'd4);
    fire_epoch = req_epoch;
  end

  // DRIVE AFTER EACH EDGE
  always @(posedge clk) begin
    now = now + 1;
    if (!rst_n) begin
      pending.delete();
      hold_left = 0;
      req_ready <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      pending_t entry;
      if (fire && !fire_victim) begin
        entry.epoch = fire_epoch;
        entry.due = fire_dirty ? NEVER_DUE : now + cpl_delay + ((cpl_spread > 0) ? longint'($urandom_range(cpl_spread)) : 0);
        pending.push_back(entry);
        if (fire_dirty)
          hold_left = victim_hold;
      end
      if (fire && fire_victim) begin
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].due == NEVER_DUE) begin
            pending[i].due = now + cpl_delay;
            break;
          end
      end

      if (cpl_inject) begin
        cpl_valid <= 1'b1;
        cpl_epoch <= 1'b0;
      end else if (!cpl_hold && pending.size() > 0 && pending[0].due <= now) begin
        cpl_valid <= 1'b1;
        cpl_epoch <= pending[0].epoch;
        void'(pending.pop_front());
      end else begin
        cpl_valid <= 1'b0;
      end

      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        req_ready <= 1'b0;
      end else if (ready_percent >= 100) begin
        req_ready <= 1'b1;
      end else begin
        req_ready <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  function int waiting();
    return pending.size();
  endfunction

endmodule
