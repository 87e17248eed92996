// Request queue of one head, with the bank numbers decoded on write.
module dcu_ingress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // HEAD PORT
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [31:0] req_addr,
  input  logic [11:0] req_tag,

  // QUEUE HEAD
  output logic        head_valid,
  output logic [2:0]  head_op,
  output logic [31:0] head_addr,
  output logic [11:0] head_tag,
  output logic [7:0]  head_map_bank,
  output logic [7:0]  head_tag_bank,
  input  logic        head_pop
);

  // The queue head is a register of its own, so the array holds one entry less.
  localparam int ENTRIES     = DEPTH - 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS  = 3 + 32 + 12 + 8 + 8;

  logic                  ready;
  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  bypass;
  logic                  array_push;
  logic                  array_pop;
  logic                  array_empty;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_popped;
  logic [COUNT_BITS-1:0] count_kept;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] array_out;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRIES-1:0]    write_pointer;
  logic [ENTRIES-1:0]    read_pointer;
  logic [ENTRIES-1:0]    entry_clock;
  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]    entry_write;
  logic                  head_clock;

  // BANK DECODE
  assign incoming = {req_op, req_addr, req_tag, 8'b0000_0001 << req_addr[23:21], 8'b0000_0001 << req_addr[2:0]};

  // HANDSHAKE
  // The ready register falls at once with the core reset.
  assign req_ready = ready & rst_n;
  assign push = req_valid & ready;
  assign pop = head_pop & head_valid;
  assign head_load = ~head_valid | pop;
  assign array_empty = count <= COUNT_BITS'(head_valid);
  assign bypass = push & head_load & array_empty;
  assign array_push = push & ~bypass;
  assign array_pop = head_load & ~array_empty;

  // OCCUPANCY
  // Both outcomes of the late pop are prepared and the pop only selects one.
  assign count_kept = count + COUNT_BITS'(push);
  assign count_popped = count + COUNT_BITS'(push) - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= pop ? count_popped : count_kept;
      ready <= enable & (pop ? (count_popped < COUNT_BITS'(DEPTH)) : (count_kept < COUNT_BITS'(DEPTH)));
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      if (array_push) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (array_pop) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end
  end

  // QUEUE REGISTER ARRAY
  assign entry_write = write_pointer & {ENTRIES{array_push}};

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

  // QUEUE HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= push | ~array_empty;
    end
  end

  dcu_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= array_empty ? incoming : array_out;
  end

  assign {head_op, head_addr, head_tag, head_map_bank, head_tag_bank} = head_entry;

endmodule
