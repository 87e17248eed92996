// Behavioural clock gate for the model checker, a latch open while the clock is low.
module dcu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
