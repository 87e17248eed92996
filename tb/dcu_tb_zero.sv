`timescale 1ns/1ps

module dcu_tb_zero (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  output logic cpl_valid,
  input  int   ready_percent,
  input  int   cpl_delay
);

  longint due[$];
  longint now;
  logic fire;

  initial begin
    req_ready = 1'b0;
    cpl_valid = 1'b0;
    now = 0;
  end

  // SAMPLE BETWEEN EDGES
  always @(negedge clk)
    fire = req_valid && req_ready;

  // DRIVE AFTER EACH EDGE
  always @(posedge clk) begin
    now = now + 1;
    if (!rst_n) begin
      due.delete();
      req_ready <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      if (fire)
        due.push_back(now + cpl_delay);
      if (due.size() > 0 && due[0] <= now) begin
        cpl_valid <= 1'b1;
        void'(due.pop_front());
      end else begin
        cpl_valid <= 1'b0;
      end
      if (ready_percent >= 100)
        req_ready <= 1'b1;
      else
        req_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
