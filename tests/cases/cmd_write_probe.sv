// Prints the time and clk edge of every CMD write that the bench completes.

module cmd_write_probe (
  input logic        pclk,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic [11:0] apb_addr,
  input logic [31:0] apb_wdata,
  input longint      cycle
);

  localparam logic [11:0] REG_CMD = 12'h018;

  always @(posedge pclk)
    if (apb_sel && apb_enable && apb_write && apb_ready && !apb_slverr && apb_addr == REG_CMD)
      $display("PROBE CMD write %08h at %0.3f ns, clk edge %0d", apb_wdata, $realtime, cycle);

endmodule

bind dcu_tb cmd_write_probe cmd_write_monitor (.*);
