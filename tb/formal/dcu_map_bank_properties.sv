module dcu_map_bank_properties #(
  parameter int BUFFER_DEPTH = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    lookup_valid,
  input logic                    hold,
  input logic                    port_free,
  input logic                    room,
  input logic                    init_active,
  input logic                    command_waiting,
  input logic                    background_pending,
  input logic                    background_served,
  input logic                    write_valid,
  input logic [BUFFER_DEPTH-1:0] entry_valid,
  input logic [7:0]              entry_row [BUFFER_DEPTH],
  input logic [BUFFER_DEPTH-1:0] entry_match,
  input logic [BUFFER_DEPTH-1:0] entry_write
);

  localparam int WAIT_LIMIT = 68;

  logic       started = 1'b0;     // set by the first edge
  logic       hold_before = 1'b0; // hold in the cycle before
  logic       waiting;
  logic [6:0] background_wait;    // cycles in a row refused the port, before this one
  logic [6:0] command_wait;       // cycles that the command has waited, before this one
  logic       duplicate_row;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    hold_before <= started & hold;
  end

  // ASSUMPTIONS
  always_ff @(posedge clk) begin
    // The bank is in reset in the first cycle.
    if (!started) begin
      assume (!rst_n);
    end

    // The issue arbiter sends no lookup in the cycle after a registered hold.
    if (hold_before) begin
      assume (!lookup_valid);
    end
  end

  // Scan shift is off. This holds between edges as well, since the clock gate's latch is open then.
  always_comb begin
    assume (!scan_en);
  end

  // BACKGROUND WAIT
  assign waiting = background_pending & ~background_served;

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      background_wait <= '0;
    end else if (background_wait != 7'(WAIT_LIMIT)) begin
      background_wait <= background_wait + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !command_waiting) begin
      command_wait <= '0;
    end else if (command_wait != 7'(WAIT_LIMIT)) begin
      command_wait <= command_wait + 7'd1;
    end
  end

  // BUFFER ROWS
  always_comb begin
    duplicate_row = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      for (int j = i + 1; j < BUFFER_DEPTH; j++) begin
        duplicate_row = duplicate_row | (entry_valid[i] & entry_valid[j] & (entry_row[i] == entry_row[j]));
      end
    end
  end

  // PROPERTIES
  always_ff @(posedge clk) begin
    if (started) begin
      no_overflow: assert (!write_valid || (|entry_match) || !(&entry_valid));
      unique_rows: assert (!duplicate_row);
      background_bound: assert (!waiting || background_wait < 7'(WAIT_LIMIT));
      command_bound: assert (!command_waiting || command_wait < 7'(WAIT_LIMIT));
      last_entry_written: cover (rst_n && entry_write[BUFFER_DEPTH-1]);
      command_read_refused: cover (rst_n && command_waiting && port_free && !init_active && !room);
    end
  end

endmodule

bind dcu_map_bank dcu_map_bank_properties #(.BUFFER_DEPTH(BUFFER_DEPTH)) properties (.*);
