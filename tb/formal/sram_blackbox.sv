// Map SRAM as a blackbox for the model checker, so its read data is a free input.
(* blackbox *)
module dcu_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
