`timescale 1ns/1ps

module reset_x_tb;
  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        valid [4] = '{0, 0, 0, 0};
  logic [31:0] address [4] = '{0, 0, 0, 0};
  logic [11:0] tag [4] = '{0, 0, 0, 0};
  wire         head0_req_valid = valid[0], head1_req_valid = valid[1], head2_req_valid = valid[2], head3_req_valid = valid[3];
  logic        head0_req_ready, head1_req_ready, head2_req_ready, head3_req_ready;
  wire  [2:0]  head0_req_op = 0, head1_req_op = 0, head2_req_op = 0, head3_req_op = 0;
  wire  [31:0] head0_req_addr = address[0], head1_req_addr = address[1], head2_req_addr = address[2], head3_req_addr = address[3];
  wire  [11:0] head0_req_tag = tag[0], head1_req_tag = tag[1], head2_req_tag = tag[2], head3_req_tag = tag[3];
  wire  [3:0]  ready = {head3_req_ready, head2_req_ready, head1_req_ready, head0_req_ready};
  logic        head0_deny_valid, head1_deny_valid, head2_deny_valid, head3_deny_valid;
  logic [13:0] head0_deny_info, head1_deny_info, head2_deny_info, head3_deny_info;
  logic        media0_req_valid, media1_req_valid, media2_req_valid, media3_req_valid;
  logic        media0_req_ready = 1, media1_req_ready = 1, media2_req_ready = 1, media3_req_ready = 1;
  logic [2:0]  media0_req_op, media1_req_op, media2_req_op, media3_req_op;
  logic [31:0] media0_req_addr, media1_req_addr, media2_req_addr, media3_req_addr;
  logic [11:0] media0_req_tag, media1_req_tag, media2_req_tag, media3_req_tag;
  logic        media0_req_hit, media1_req_hit, media2_req_hit, media3_req_hit;
  logic [1:0]  media0_req_way, media1_req_way, media2_req_way, media3_req_way;
  logic        media0_req_dirty, media1_req_dirty, media2_req_dirty, media3_req_dirty;
  logic        media0_req_epoch, media1_req_epoch, media2_req_epoch, media3_req_epoch;
  logic        media0_cpl_valid = 0, media1_cpl_valid = 0, media2_cpl_valid = 0, media3_cpl_valid = 0;
  logic        media0_cpl_epoch = 0, media1_cpl_epoch = 0, media2_cpl_epoch = 0, media3_cpl_epoch = 0;
  logic        zero_req_valid;
  logic        zero_req_ready = 1;
  logic [25:0] zero_req_addr;
  logic        zero_cpl_valid = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [11:0] apb_addr = 0;
  logic [31:0] apb_wdata = 0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  dcu dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // CONTROL OUTPUTS
  // Sampled after every edge of their own clock once checking has begun. The first unknown of each output is
  // reported, and any unknown fails the run at its end.
  logic checking = 0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int core_samples = 0;
  int apb_samples = 0;

  wire [12:0] core_controls = {head0_req_ready, head1_req_ready, head2_req_ready, head3_req_ready,
                               head0_deny_valid, head1_deny_valid, head2_deny_valid, head3_deny_valid,
                               media0_req_valid, media1_req_valid, media2_req_valid, media3_req_valid,
                               zero_req_valid};
  wire [2:0] apb_controls = {apb_ready, apb_slverr, apb_irq};
  string core_names [13] = '{"head0_req_ready", "head1_req_ready", "head2_req_ready", "head3_req_ready",
                             "head0_deny_valid", "head1_deny_valid", "head2_deny_valid", "head3_deny_valid",
                             "media0_req_valid", "media1_req_valid", "media2_req_valid", "media3_req_valid",
                             "zero_req_valid"};
  string apb_names [3] = '{"apb_ready", "apb_slverr", "apb_irq"};
  bit core_seen [13];
  bit apb_seen [3];

  always @(posedge clk) begin
    #(CORE_PERIOD / 4);
    if (checking) begin
      core_samples++;
      for (int i = 0; i < 13; i++) begin
        if ($isunknown(core_controls[12 - i])) begin
          unknown_core++;
          if (!core_seen[i]) $display("MISS  %s is unknown at %0t ps", core_names[i], $time);
          core_seen[i] = 1;
        end
      end
    end
  end

  always @(posedge pclk) begin
    #(APB_PERIOD / 4);
    if (checking) begin
      apb_samples++;
      for (int i = 0; i < 3; i++) begin
        if ($isunknown(apb_controls[2 - i])) begin
          unknown_apb++;
          if (!apb_seen[i]) $display("MISS  %s is unknown at %0t ps", apb_names[i], $time);
          apb_seen[i] = 1;
        end
      end
    end
  end

  int denials = 0;
  int zero_commands = 0;

  always @(posedge clk) begin
    denials += int'(head0_deny_valid === 1'b1) + int'(head1_deny_valid === 1'b1) + int'(head2_deny_valid === 1'b1) + int'(head3_deny_valid === 1'b1);
    zero_commands += int'(zero_req_valid === 1'b1);
  end

  // STIMULUS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1;
    for (int n = 0; n < 20; n++) begin
      @(posedge pclk);
      if (apb_ready === 1'b1 || !presetn) break;
    end
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // Read lookups on one head, each held until it is taken, to pages that the reset left ZEROING
  task automatic head_lookups(input int h, input int count);
    for (int n = 0; n < count; n++) begin
      int waited;
      @(negedge clk);
      valid[h] = 1;
      address[h] = 32'(h) * 32'h0040_0000 + 32'(8 * n + h);
      tag[h] = 12'(n);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (ready[h] !== 1'b1 && waited < 200);
    end
    @(negedge clk);
    valid[h] = 0;
  endtask

  task automatic lookups(input int count);
    fork
      head_lookups(0, count);
      head_lookups(1, count);
      head_lookups(2, count);
      head_lookups(3, count);
    join
  endtask

  // Heads must be ready within 512 cycles of a core reset's end, the second clk edge after rst_n rises. The
  // caller waits from just after the rise.
  localparam int READY_EDGES = 2 + 512;
  int late_resets = 0;

  task automatic wait_ready(input string what);
    int edges;
    for (edges = 0; edges < READY_EDGES && ready !== 4'b1111; edges++) @(posedge clk);
    if (ready !== 4'b1111) begin
      late_resets++;
      $display("MISS  heads ready %b %0d cycles after the core reset %s ended, not 1111", ready, edges - 2, what);
    end
  endtask

  initial begin
    // Both resets from the start, with every register unknown
    repeat (4) @(posedge pclk);
    checking = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;

    // Initialisation, then traffic on every port
    wait_ready("at power-up");
    lookups(16);
    apb_access(0, 12'h008, 0);
    apb_access(1, 12'h004, 32'h2);
    apb_access(0, 12'h01C, 0);
    repeat (50) @(posedge clk);

    // Each reset alone, in mid-traffic. rst_n falls while the first lookups are in their tag compare cycle,
    // between the third and the fourth edge after the one that took them.
    fork
      lookups(8);
      begin
        repeat (5) @(negedge clk);
        rst_n = 0;
        repeat (6) @(negedge clk);
        rst_n = 1;
        wait_ready("in mid-traffic");
      end
    join
    lookups(4);
    fork
      apb_access(0, 12'h000, 0);
      begin
        @(negedge pclk);
        presetn = 0;
        repeat (3) @(negedge pclk);
        presetn = 1;
      end
    join
    apb_access(0, 12'h008, 0);
    repeat (20) @(posedge clk);

    if (ready !== 4'b1111) $display("MISS  heads ready %b after the core reset, not 1111", ready);
    if (denials == 0) $display("MISS  no lookup was denied, so the denial outputs were never exercised");
    if (zero_commands == 0) $display("MISS  no zero-fill command was issued");
    if (unknown_core == 0 && unknown_apb == 0 && late_resets == 0 && ready === 4'b1111 && denials > 0 && zero_commands > 0)
      $display("PASS  no control output unknown after reset: %0d core and %0d APB samples, %0d denials, %0d zero-fill commands",
               core_samples, apb_samples, denials, zero_commands);
    else
      $fatal(1, "%0d unknown values in %0d core samples, %0d in %0d APB samples, %0d core resets with heads not ready in time",
             unknown_core, core_samples, unknown_apb, apb_samples, late_resets);
    $finish;
  end
endmodule
