`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PATTERN = 128;

  logic clk = 0;
  logic pclk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  dcu dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  bit known [CHAINS];
  bit stream [CHAINS][$];
  int errors [CHAINS];

  // CHAIN TABLE
  // One line a chain, "chain length parity", traced from the netlist. A chain without a line fails.
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("MISS  no chain table given (+chains=FILE)");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MISS  chain table %s cannot be read", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS && flops > 0) begin
        length[chain] = flops;
        parity[chain] = inversion;
        known[chain] = 1;
      end
    end
    $fclose(file);
  end

  // SHIFT
  // 100 MHz on both clocks. Each chain takes a random stream; after edge k the scan output must show the bit
  // applied before edge k - length + 1, inverted when the chain's parity is odd.
  initial begin
    int longest;
    int misses;
    #1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (known[c] && length[c] > longest)
        longest = length[c];
    for (int k = 0; k < longest + PATTERN; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom);
        scan_in[c] = value;
        stream[c].push_back(value);
      end
      #4;
      clk = 1;
      pclk = 1;
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (known[c] && k >= length[c] - 1 && k < length[c] - 1 + PATTERN) begin
          if (scan_out[c] !== (stream[c][k - length[c] + 1] ^ 1'(parity[c])))
            errors[c]++;
        end
      end
      #4;
      clk = 0;
      pclk = 0;
      #1;
    end

    misses = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!known[c]) begin
        $display("MISS  chain %0d has no traced length", c);
        misses++;
      end else if (errors[c] != 0) begin
        $display("MISS  chain %0d: %0d of %0d bits wrong at scan_out[%0d] after %0d shifts", c, errors[c], PATTERN, c, length[c]);
        misses++;
      end else begin
        $display("PASS  chain %0d: %0d bits arrive at scan_out[%0d] after %0d shifts, parity %0d", c, PATTERN, c, length[c], parity[c]);
      end
    end
    if (misses != 0) $fatal(1);
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
