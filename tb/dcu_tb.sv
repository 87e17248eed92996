`timescale 1ns/1ps

module dcu_tb;
  import dcu_ref_model_pkg::*;
  import dcu_tb_checker_pkg::*;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ = 12'h00C;
  localparam bit [11:0] REG_CMD_PAGE = 12'h010;
  localparam bit [11:0] REG_CMD_COUNT = 12'h014;
  localparam bit [11:0] REG_CMD = 12'h018;
  localparam bit [11:0] REG_RESULT = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h0DC0_0100;

  localparam int GRANT = 0;
  localparam int RELEASE = 1;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A test may stretch one low phase of pclk to place its next edge against clk
  real pclk_stretch;
  realtime clk_rise_at;

  initial begin
    pclk = 1'b0;
    pclk_stretch = 0.0;
    #0.37;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #(5.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  realtime clk_period_seen;

  initial begin
    clk_rise_at = 0.0;
    clk_period_seen = 0.0;
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_at;
    clk_rise_at = $realtime;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN PORTS
  logic        head_req_valid [4];
  logic        head_req_ready [4];
  logic [2:0]  head_req_op [4];
  logic [31:0] head_req_addr [4];
  logic [11:0] head_req_tag [4];
  logic        head_deny_valid [4];
  logic [13:0] head_deny_info [4];
  logic        media_req_valid [4];
  logic        media_req_ready [4];
  logic [2:0]  media_req_op [4];
  logic [31:0] media_req_addr [4];
  logic [11:0] media_req_tag [4];
  logic        media_req_hit [4];
  logic [1:0]  media_req_way [4];
  logic        media_req_dirty [4];
  logic        media_req_epoch [4];
  logic        media_cpl_valid [4];
  logic        media_cpl_epoch [4];
  logic        zero_req_valid;
  logic        zero_req_ready;
  logic [25:0] zero_req_addr;
  logic        zero_cpl_valid;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
  end

  dcu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .head0_req_valid  (head_req_valid[0]),
    .head0_req_ready  (head_req_ready[0]),
    .head0_req_op     (head_req_op[0]),
    .head0_req_addr   (head_req_addr[0]),
    .head0_req_tag    (head_req_tag[0]),
    .head0_deny_valid (head_deny_valid[0]),
    .head0_deny_info  (head_deny_info[0]),
    .head1_req_valid  (head_req_valid[1]),
    .head1_req_ready  (head_req_ready[1]),
    .head1_req_op     (head_req_op[1]),
    .head1_req_addr   (head_req_addr[1]),
    .head1_req_tag    (head_req_tag[1]),
    .head1_deny_valid (head_deny_valid[1]),
    .head1_deny_info  (head_deny_info[1]),
    .head2_req_valid  (head_req_valid[2]),
    .head2_req_ready  (head_req_ready[2]),
    .head2_req_op     (head_req_op[2]),
    .head2_req_addr   (head_req_addr[2]),
    .head2_req_tag    (head_req_tag[2]),
    .head2_deny_valid (head_deny_valid[2]),
    .head2_deny_info  (head_deny_info[2]),
    .head3_req_valid  (head_req_valid[3]),
    .head3_req_ready  (head_req_ready[3]),
    .head3_req_op     (head_req_op[3]),
    .head3_req_addr   (head_req_addr[3]),
    .head3_req_tag    (head_req_tag[3]),
    .head3_deny_valid (head_deny_valid[3]),
    .head3_deny_info  (head_deny_info[3]),
    .media0_req_valid (media_req_valid[0]),
    .media0_req_ready (media_req_ready[0]),
    .media0_req_op    (media_req_op[0]),
    .media0_req_addr  (media_req_addr[0]),
    .media0_req_tag   (media_req_tag[0]),
    .media0_req_hit   (media_req_hit[0]),
    .media0_req_way   (media_req_way[0]),
    .media0_req_dirty (media_req_dirty[0]),
    .media0_req_epoch (media_req_epoch[0]),
    .media0_cpl_valid (media_cpl_valid[0]),
    .media0_cpl_epoch (media_cpl_epoch[0]),
    .media1_req_valid (media_req_valid[1]),
    .media1_req_ready (media_req_ready[1]),
    .media1_req_op    (media_req_op[1]),
    .media1_req_addr  (media_req_addr[1]),
    .media1_req_tag   (media_req_tag[1]),
    .media1_req_hit   (media_req_hit[1]),
    .media1_req_way   (media_req_way[1]),
    .media1_req_dirty (media_req_dirty[1]),
    .media1_req_epoch (media_req_epoch[1]),
    .media1_cpl_valid (media_cpl_valid[1]),
    .media1_cpl_epoch (media_cpl_epoch[1]),
    .media2_req_valid (media_req_valid[2]),
    .media2_req_ready (media_req_ready[2]),
    .media2_req_op    (media_req_op[2]),
    .media2_req_addr  (media_req_addr[2]),
    .media2_req_tag   (media_req_tag[2]),
    .media2_req_hit   (media_req_hit[2]),
    .media2_req_way   (media_req_way[2]),
    .media2_req_dirty (media_req_dirty[2]),
    .media2_req_epoch (media_req_epoch[2]),
    .media2_cpl_valid (media_cpl_valid[2]),
    .media2_cpl_epoch (media_cpl_epoch[2]),
    .media3_req_valid (media_req_valid[3]),
    .media3_req_ready (media_req_ready[3]),
    .media3_req_op    (media_req_op[3]),
    .media3_req_addr  (media_req_addr[3]),
    .media3_req_tag   (media_req_tag[3]),
    .media3_req_hit   (media_req_hit[3]),
    .media3_req_way   (media_req_way[3]),
    .media3_req_dirty (media_req_dirty[3]),
    .media3_req_epoch (media_req_epoch[3]),
    .media3_cpl_valid (media_cpl_valid[3]),
    .media3_cpl_epoch (media_cpl_epoch[3]),
    .zero_req_valid   (zero_req_valid),
    .zero_req_ready   (zero_req_ready),
    .zero_req_addr    (zero_req_addr),
    .zero_cpl_valid   (zero_cpl_valid),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // MEDIA AND ZERO CHANNEL MODELS
  int media_ready_percent [4];
  int media_victim_hold [4];
  int media_cpl_delay [4];
  int media_cpl_spread [4];
  logic media_cpl_hold [4];
  logic media_cpl_inject [4];
  int zero_ready_percent;
  int zero_cpl_delay;

  for (genvar h = 0; h < 4; h++) begin : g_media
    dcu_tb_media u_media (
      .clk           (clk),
      .rst_n         (rst_n),
      .req_valid     (media_req_valid[h]),
      .req_ready     (media_req_ready[h]),
      .req_op        (media_req_op[h]),
      .req_dirty     (media_req_dirty[h]),
      .req_epoch     (media_req_epoch[h]),
      .cpl_valid     (media_cpl_valid[h]),
      .cpl_epoch     (media_cpl_epoch[h]),
      .ready_percent (media_ready_percent[h]),
      .victim_hold   (media_victim_hold[h]),
      .cpl_delay     (media_cpl_delay[h]),
      .cpl_spread    (media_cpl_spread[h]),
      .cpl_hold      (media_cpl_hold[h]),
      .cpl_inject    (media_cpl_inject[h])
    );
  end

  dcu_tb_zero u_zero (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (zero_req_valid),
    .req_ready     (zero_req_ready),
    .cpl_valid     (zero_cpl_valid),
    .ready_percent (zero_ready_percent),
    .cpl_delay     (zero_cpl_delay)
  );

  dcu_tb_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  initial begin
    for (int h = 0; h < 4; h++) begin
      media_ready_percent[h] = 100;
      media_victim_hold[h] = 0;
      media_cpl_delay[h] = 12;
      media_cpl_spread[h] = 8;
      media_cpl_hold[h] = 1'b0;
      media_cpl_inject[h] = 1'b0;
    end
    zero_ready_percent = 100;
    zero_cpl_delay = 6;
  end

  // CHECKER
  dcu_tb_checker scoreboard;
  longint max_cycles;
  string test_name;

  initial begin
    scoreboard = new();
    scoreboard.verbose = $test$plusargs("verbose");
  end

  function automatic void fail(string message);
    scoreboard.now = cycle;
    scoreboard.fail(message);
  endfunction

  function automatic void push(int head, bit [2:0] op, bit [31:0] addr, int gap = 0);
    scoreboard.push(head, op, addr, gap);
  endfunction

  function automatic bit [31:0] line(int page, int upper, int set, int bank);
    bit [13:0] page_bits;
    bit [6:0] upper_bits;
    bit [7:0] set_bits;
    bit [2:0] bank_bits;
    page_bits = 14'(page);
    upper_bits = 7'(upper);
    set_bits = 8'(set);
    bank_bits = 3'(bank);
    return {page_bits, upper_bits, set_bits, bank_bits};
  endfunction

  // Spreads a small index over all seven low tag bits
  function automatic int scramble(int index);
    return (index * 73 + 11) & 127;
  endfunction

  // Map rows whose pages set the high tag bits
  localparam int HIGH_ROW = 8'hB7;
  localparam int OTHER_ROW = 8'h5A;

  // Page number from map row, map bank and slot
  function automatic int page_at(int row, int bank, int slot);
    return row * 64 + bank * 8 + slot;
  endfunction

  // HEAD DRIVERS
  int idle_cycles [4];
  bit [11:0] next_tag [4];
  logic head_fire [4];

  initial begin
    for (int h = 0; h < 4; h++) begin
      head_req_valid[h] = 1'b0;
      head_req_op[h] = 3'd0;
      head_req_addr[h] = 32'd0;
      head_req_tag[h] = 12'd0;
      head_fire[h] = 1'b0;
      idle_cycles[h] = 0;
      next_tag[h] = 12'd0;
    end
  end

  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (head_fire[h]) begin
        void'(scoreboard.stimulus[h].pop_front());
        next_tag[h] = next_tag[h] + 12'd1;
        idle_cycles[h] = 0;
      end
      if (scoreboard.stimulus[h].size() > 0 && idle_cycles[h] >= scoreboard.stimulus[h][0].gap) begin
        head_req_valid[h] <= 1'b1;
        head_req_op[h] <= scoreboard.stimulus[h][0].op;
        head_req_addr[h] <= scoreboard.stimulus[h][0].addr;
        head_req_tag[h] <= next_tag[h];
      end else begin
        head_req_valid[h] <= 1'b0;
        idle_cycles[h] = idle_cycles[h] + 1;
      end
    end
  end

  // Outputs are judged only once each reset has acted, since the bench also runs from random states
  int pclk_edges;

  initial
    pclk_edges = 0;

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  // MONITORS, BETWEEN EDGES
  longint reset_released_at;
  longint ready_at;

  initial begin
    reset_released_at = 0;
    ready_at = -1;
  end

  always @(negedge clk) begin
    scoreboard.now = cycle;
    for (int h = 0; h < 4; h++) begin
      head_fire[h] = head_req_valid[h] && head_req_ready[h];
      if (head_fire[h] && !rst_n && cycle > 1)
        scoreboard.fail($sformatf("head %0d ready during core reset", h));
      else if (head_fire[h])
        scoreboard.accept(h, head_req_op[h], head_req_addr[h], head_req_tag[h]);
    end

    if (!rst_n) begin
      for (int h = 0; h < 4; h++)
        if (cycle > 1 && (media_req_valid[h] || head_deny_valid[h]))
          scoreboard.fail($sformatf("head %0d media valid or denial during core reset", h));
      if (cycle > 1 && zero_req_valid)
        scoreboard.fail("zero_req_valid during core reset");
    end else begin
      for (int h = 0; h < 4; h++) begin
        beat_t beat;
        beat.op = media_req_op[h];
        beat.addr = media_req_addr[h];
        beat.tag = media_req_tag[h];
        beat.hit = media_req_hit[h];
        beat.way = media_req_way[h];
        beat.dirty = media_req_dirty[h];
        beat.epoch = media_req_epoch[h];
        scoreboard.media_sample(h, media_req_valid[h], media_req_ready[h], beat);
      end
      for (int h = 0; h < 4; h++) begin
        if (head_deny_valid[h])
          scoreboard.take_denial(h, head_deny_info[h]);
        if (media_cpl_valid[h])
          scoreboard.take_completion(h);
      end
      scoreboard.zero_sample(zero_req_valid, zero_req_ready, zero_req_addr, zero_cpl_valid);
      if (cycle <= reset_released_at + 3)
        for (int h = 0; h < 4; h++)
          if (head_req_ready[h] || media_req_valid[h] || zero_req_valid)
            scoreboard.fail("ready or valid in the first cycle after the core reset ended");
      if (ready_at < 0 && head_req_ready[0])
        ready_at = cycle;
    end

    if (!presetn && pclk_edges > 1 && (apb_ready || apb_irq))
      scoreboard.fail("apb_ready or apb_irq during APB reset");
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      scoreboard.report_busy("watchdog");
      finish_test();
    end

  task automatic finish_test();
    if (scoreboard.errors + u_apb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // WAITS
  // The monitor refreshes these between edges; a hang is left to the watchdog
  bit head_idle [4];
  bit all_idle;
  bit all_completed;

  always @(negedge clk) begin
    for (int h = 0; h < 4; h++)
      head_idle[h] = scoreboard.idle(h);
    all_idle = scoreboard.idle(-1);
    all_completed = scoreboard.completed();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until a head (-1 all heads) has every request forwarded or denied
  task automatic wait_idle(int head = -1);
    @(negedge clk);
    #0.01;
    if (head < 0)
      wait (all_idle);
    else
      wait (head_idle[head]);
    wait_cycles(2);
  endtask

  task automatic wait_completed();
    @(negedge clk);
    #0.01;
    wait (all_completed);
  endtask

  // Sends one lookup alone and waits for its outcome
  task automatic single(int head, bit [2:0] op, bit [31:0] addr);
    push(head, op, addr);
    wait_idle(head);
  endtask

  function automatic void expect_outcome(int head, int reason, string what);
    scoreboard.now = cycle;
    scoreboard.expect_outcome(head, reason, what);
  endfunction

  function automatic void expect_hit(int head, bit hit, string what);
    scoreboard.now = cycle;
    scoreboard.expect_hit(head, hit, what);
  endfunction

  // APB ACCESS
  int wait_state_allowed;  // wait states that an access may take

  initial
    wait_state_allowed = 0;

  // Any check that a caller does not want is given as expect_error 2
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr,
                            input int expect_error = 2, input bit [31:0] value = 32'd0, input bit [31:0] mask = 32'd0);
    int ticket;
    ticket = u_apb.post(write, addr, wdata);
    wait (u_apb.done >= ticket);
    rdata = u_apb.result_rdata;
    slverr = u_apb.result_slverr;
    scoreboard.now = cycle;
    scoreboard.check_access(write, addr, rdata, slverr, u_apb.result_waits, wait_state_allowed, expect_error, value, mask);
  endtask

  task automatic register_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] unused;
    bit slverr;
    apb_access(1'b1, addr, data, unused, slverr, int'(expect_error));
  endtask

  task automatic register_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    apb_access(1'b0, addr, 32'd0, data, slverr, int'(expect_error));
  endtask

  task automatic register_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    bit slverr;
    apb_access(1'b0, addr, 32'd0, data, slverr, 0, value, mask);
  endtask

  // RESETS
  bit media_clean_shadow;

  initial
    media_clean_shadow = 1'b0;

  // Asserted a quarter period after a rising edge, between edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #0.01;
    for (int h = 0; h < 4; h++)
      if (head_req_ready[h] || media_req_valid[h] || head_deny_valid[h])
        fail($sformatf("head %0d ready, media valid or denial still high right after rst_n fell", h));
    if (zero_req_valid)
      fail("zero_req_valid still high right after rst_n fell");
    scoreboard.clear();
  endtask

  // rst_n falls in the access phase of one access (late), or just before its setup edge
  task automatic access_at_core_reset(bit late, bit write, bit [11:0] addr, int expect_error, bit [31:0] value = 32'd0,
                                      bit [31:0] mask = 32'd0);
    fork
      begin
        bit [31:0] data;
        bit slverr;
        apb_access(write, addr, 32'd0, data, slverr, expect_error, value, mask);
      end
    join_none
    if (late)
      @(posedge apb_enable);
    else
      @(posedge apb_sel);
    core_reset_assert();
    wait (u_apb.done == u_apb.posted);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    scoreboard.model.initialise(media_clean_shadow);
    scoreboard.clear();
    rst_n = 1'b1;
    reset_released_at = cycle;
    ready_at = -1;
  endtask

  // STATUS polls until the core is ready after initialisation
  task automatic wait_core_ready(int limit = 20000);
    bit [31:0] data;
    bit slverr;
    longint start;
    start = cycle;
    slverr = 1'b1;
    data = 32'd0;
    while ((slverr || !data[0]) && cycle - start <= limit)
      apb_access(1'b0, REG_STATUS, 32'd0, data, slverr);
    if (slverr || !data[0])
      fail("core not ready after initialisation");
    media_clean_shadow = 1'b0;
    if (ready_at < 0 || ready_at > reset_released_at + 514)
      fail($sformatf("heads ready %0d cycles after the core reset ended", ready_at - reset_released_at));
    if (data[7:3] != 5'd0 || data[1])
      fail($sformatf("STATUS after initialisation 0x%08h", data));
  endtask

  task automatic start_up(bit media_clean, int irq_enable = 1);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    register_expect(REG_ID, ID_VALUE);
    register_write(REG_CTRL, {30'd0, irq_enable[0], media_clean});
    media_clean_shadow = media_clean;
    core_reset_release();
    wait_core_ready();
    register_expect(REG_CTRL, {30'd0, irq_enable[0], 1'b0});
  endtask

  // COMMAND SERVER
  // One process runs every command, so its steps are compiled once
  localparam int RUN_WHOLE = 0;
  localparam int RUN_START = 1;
  localparam int RUN_FINISH = 2;
  localparam int RUN_ZERO = 3;

  typedef struct {
    int kind;
    int op;
    int head;
    int first;
    int count;
    int limit;
  } command_t;

  command_t commands [$];
  bit keep_irq;
  int commands_posted;
  int commands_done;
  int command_pages;
  bit command_error;
  command_t running;

  initial begin
    keep_irq = 1'b0;
    commands_posted = 0;
    commands_done = 0;
    forever begin
      @(posedge clk);
      if (commands.size() > 0) begin
        command_t request;
        bit [31:0] data;
        bit slverr;
        longint start;
        request = commands.pop_front();

        // start: registers, then the model at the CMD write
        if (request.kind == RUN_WHOLE || request.kind == RUN_START) begin
          running = request;
          register_write(REG_CMD_PAGE, request.first);
          register_write(REG_CMD_COUNT, request.count);
          register_write(REG_CMD, {26'd0, 2'(request.head), 3'd0, request.op[0]});
          scoreboard.now = cycle;
          if (scoreboard.verbose)
            $display("cycle %0d command %0d head %0d first %0d count %0d", cycle, request.op, request.head, request.first, request.count);
          scoreboard.start_command(request.op, request.head, request.first, request.count, command_pages, command_error);
        end

        // finish: poll STATUS.cmd_busy, then RESULT, epochs and cmd_done
        if (request.kind == RUN_WHOLE || request.kind == RUN_FINISH) begin
          start = cycle;
          slverr = 1'b1;
          data = 32'd2;
          while ((slverr || data[1]) && cycle - start <= request.limit)
            apb_access(1'b0, REG_STATUS, 32'd0, data, slverr);
          if (slverr || data[1])
            fail($sformatf("command not done after %0d cycles", request.limit));
          scoreboard.now = cycle;
          if (scoreboard.verbose)
            $display("cycle %0d command done", cycle);
          scoreboard.model.command_done(running.first, running.count, cycle);
          if (running.op == RELEASE && !command_error)
            scoreboard.end_release();
          register_read(REG_RESULT, data);
          if (data[14:0] != 15'(command_pages) || data[16] != command_error || data[17])
            fail($sformatf("RESULT 0x%08h after %s head %0d first %0d count %0d, expected pages %0d error %0d",
                           data, (running.op == GRANT) ? "GRANT" : "RELEASE", running.head, running.first, running.count,
                           command_pages, command_error));
          register_read(REG_STATUS, data);
          for (int h = 0; h < 4; h++)
            if (data[4 + h] != scoreboard.epoch_now[h])
              fail($sformatf("STATUS epoch of head %0d is %0d, expected %0d", h, data[4 + h], scoreboard.epoch_now[h]));
          if (data[3] != scoreboard.count_error_expected)
            fail($sformatf("STATUS.count_error is %0d after a command, expected %0d", data[3], scoreboard.count_error_expected));
          register_expect(REG_CMD_PAGE, running.first, 32'h3fff);
          register_expect(REG_CMD_COUNT, running.count, 32'h7fff);
          register_read(REG_IRQ, data);
          if (!data[0])
            fail("IRQ.cmd_done not set after a command");
          if (!keep_irq)
            register_write(REG_IRQ, 32'd1);
        end

        // zero fill: every page waiting for it gets FREE, then STATUS.zero_busy falls
        if (request.kind == RUN_ZERO) begin
          bit pending;
          start = cycle;
          forever begin
            pending = scoreboard.zero_commands.size() > 0 || scoreboard.release_zero_pending();
            apb_access(1'b0, REG_STATUS, 32'd0, data, slverr);
            if (pending && (scoreboard.zero_commands.size() > 0 || scoreboard.release_zero_pending())
                && cycle > scoreboard.release_done_at + 64 && !data[2])
              fail("STATUS.zero_busy clear while a page waits for zero fill");
            if (!pending && !slverr && !data[2])
              break;
            if (cycle - start > request.limit) begin
              fail("zero fill not finished");
              break;
            end
          end
          foreach (scoreboard.zero_filled[i])
            scoreboard.model.settle(scoreboard.zero_filled[i], cycle);
          scoreboard.zero_filled.delete();
          scoreboard.release_zeroing.delete();
        end
        commands_done++;
      end
    end
  end

  task automatic post_command(int kind, int op, int head, int first, int count, int limit);
    command_t request;
    int ticket;
    request.kind = kind;
    request.op = op;
    request.head = head;
    request.first = first;
    request.count = count;
    request.limit = limit;
    commands.push_back(request);
    commands_posted++;
    ticket = commands_posted;
    wait (commands_done >= ticket);
  endtask

  task automatic command(int op, int head, int first, int count, int limit = 20000);
    post_command(RUN_WHOLE, op, head, first, count, limit);
  endtask

  task automatic start_command(int op, int head, int first, int count);
    post_command(RUN_START, op, head, first, count, 0);
  endtask

  task automatic finish_command(int limit = 20000);
    post_command(RUN_FINISH, 0, 0, 0, 0, limit);
  endtask

  task automatic wait_zero(int limit = 60000);
    post_command(RUN_ZERO, 0, 0, 0, 0, limit);
  endtask

  // TEST HELPERS
  bit stream_on;

  initial
    stream_on = 1'b0;

  task automatic inject_completion(int head);
    @(negedge clk);
    scoreboard.inject_count[head]++;
    media_cpl_inject[head] = 1'b1;
    @(negedge clk);
    media_cpl_inject[head] = 1'b0;
  endtask

  function automatic void random_traffic(int head, int count, int page, int bank, int first_set, int sets, int max_gap = 2);
    for (int i = 0; i < count; i++) begin
      int pick;
      bit [2:0] op;
      pick = $urandom_range(99);
      op = (pick < 55) ? OP_READ : (pick < 90) ? OP_WRITE : OP_READ_NOALLOC;
      push(head, op, line(page, scramble($urandom_range(7)), first_set + $urandom_range(sets - 1), bank + $urandom_range(1)), $urandom_range(max_gap));
    end
  endfunction

  // Keeps every enabled head reading its lines in turn while stream_on is set
  bit [31:0] stream_line [4][4];
  int stream_lines [4];
  int stream_turn [4];
  bit stream_enable [4];
  int stream_gap [4];

  initial begin
    for (int h = 0; h < 4; h++) begin
      stream_lines[h] = 1;
      stream_turn[h] = 0;
      stream_enable[h] = 1'b1;
      stream_gap[h] = 0;
    end
    forever begin
      @(posedge clk);
      if (stream_on)
        for (int h = 0; h < 4; h++)
          while (stream_enable[h] && scoreboard.stimulus[h].size() < 32) begin
            push(h, OP_READ, stream_line[h][stream_turn[h]], stream_gap[h]);
            stream_turn[h] = (stream_turn[h] + 1) % stream_lines[h];
          end
    end
  end

  // Every head looks up every page of a range once; the model judges each outcome
  task automatic probe(int first, int count);
    for (int page = first; page < first + count; page++)
      for (int h = 0; h < 4; h++)
        push(h, OP_READ_NOALLOC, line(page, scramble(h), 250 + h, (page + h) & 7));
    wait_idle();
  endtask

  // WORKLOAD: conflict-free read hits on a warmed cache
  task automatic test_workload();
    bit [31:0] lines [4][$];
    longint count_start;
    longint window_start;
    longint window;
    longint count;
    real rate;
    max_cycles = 20000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, page_at(HIGH_ROW, 2 * h, 0), 16);
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 128; i++)
        lines[h].push_back(line(page_at(HIGH_ROW, 2 * h + (i & 1), (i >> 2) & 7), scramble(i), i >> 2, 2 * h + ((i >> 1) & 1)));

    // warm-up misses
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < lines[h].size(); i++)
        push(h, OP_READ, lines[h][i]);
    wait_idle();

    // measured hits
    for (int round = 0; round < 24; round++)
      for (int h = 0; h < 4; h++)
        for (int i = 0; i < lines[h].size(); i++)
          push(h, OP_READ, lines[h][i]);
    wait_cycles(300);
    count_start = scoreboard.forward_count;
    window_start = cycle;
    wait_cycles(2000);
    window = cycle - window_start;
    count = scoreboard.forward_count - count_start;
    rate = real'(count) / real'(window);
    wait_completed();
    $display("workload window %0d cycles, %0d lookups forwarded", window, count);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 3.99)
      fail($sformatf("conflict-free read hits reach %0.3f lookups a cycle, below the peak of four", rate));
  endtask

  // LATENCY: one lookup at a time to every map bank and every tag bank
  // Interface: an uncontended lookup's result is seen at edge k+7
  function automatic void expect_latency(int head, string what);
    if (scoreboard.last_latency[head] != 7)
      fail($sformatf("%s: head %0d lookup took %0d cycles, expected 7", what, head, scoreboard.last_latency[head]));
  endfunction

  task automatic test_latency();
    int worst_map [8];
    int worst_tag [8];
    int worst_denial;
    int worst;
    bit [31:0] addr;
    max_cycles = 20000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++) begin
      command(GRANT, h, 0, 64);
      command(GRANT, h, page_at(HIGH_ROW, 0, 0), 64);
    end
    for (int b = 0; b < 8; b++) begin
      worst_map[b] = 0;
      worst_tag[b] = 0;
    end
    worst_denial = 0;

    // misses first, then hits
    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < 8; b++)
        for (int h = 0; h < 4; h++) begin
          single(h, OP_READ, line(page_at(HIGH_ROW, b, h), scramble(h), 4 * b + h, 0));
          expect_hit(h, pass == 1, "map bank latency");
          expect_latency(h, "map bank");
          if (scoreboard.last_latency[h] > worst_map[b])
            worst_map[b] = int'(scoreboard.last_latency[h]);
          single(h, OP_READ, line(page_at(0, 0, h), scramble(b), 64 + h, b));
          expect_hit(h, pass == 1, "tag bank latency");
          expect_latency(h, "tag bank");
          if (scoreboard.last_latency[h] > worst_tag[b])
            worst_tag[b] = int'(scoreboard.last_latency[h]);
        end

    // denials on every map bank
    for (int b = 0; b < 8; b++)
      for (int h = 0; h < 4; h++) begin
        single(h, OP_READ, line(page_at(1, b, h), 0, 100, b));
        expect_outcome(h, 1, "denial latency");
        expect_latency(h, "denial");
        if (scoreboard.last_latency[h] > worst_denial)
          worst_denial = int'(scoreboard.last_latency[h]);
      end

    worst = 0;
    for (int b = 0; b < 8; b++) begin
      $display("latency map_bank=%0d cycles=%0d", b, worst_map[b]);
      if (worst_map[b] > worst)
        worst = worst_map[b];
    end
    for (int b = 0; b < 8; b++) begin
      $display("latency tag_bank=%0d cycles=%0d", b, worst_tag[b]);
      if (worst_tag[b] > worst)
        worst = worst_tag[b];
    end
    $display("latency denial cycles=%0d", worst_denial);

    // a lookup the cycle after a tag fill sees the fill
    addr = line(page_at(0, 2, 0), 5, 200, 3);
    push(0, OP_READ, addr);
    push(0, OP_READ, addr);
    push(0, OP_WRITE, addr);
    push(0, OP_WRITE, addr);
    push(0, OP_READ, addr);
    for (int k = 6; k < 11; k++)
      push(0, (k == 8) ? OP_WRITE : OP_READ, line(page_at(0, 2, 0), k, 200, 3));
    push(0, OP_WRITE, line(page_at(0, 2, 1), 1, 201, 3));
    push(1, OP_READ, line(page_at(0, 2, 1), 1, 201, 3));
    wait_completed();
    if (scoreboard.model.way_of(addr) >= 0 && scoreboard.model.valid_ways(addr) != 4)
      fail("back-to-back fills did not fill the set");
    $display("FIGURE lookup_latency_cycles %0d", worst);

    // fills of four sets in turn in every tag bank, then WRITE hits and READ hits on them, while the
    // bank's update buffer still holds the earlier changes
    for (int b = 0; b < 8; b++)
      for (int round = 0; round < 3; round++)
        for (int k = 0; k < 4; k++)
          push(b % 4, (round == 1) ? OP_WRITE : OP_READ, line(page_at(0, 0, b % 4), 30 + k, 210 + k, b));
    wait_completed();
    grant_visibility();
  endtask

  // Bound on a grant's change after its CMD write, with the bank idle or waiting for its hold
  localparam int GRANT_SEEN_CYCLES = 32;
  localparam int BACKGROUND_WAIT_CYCLES = 68;

  // A grant while its head looks up the page every other cycle, the map bank otherwise idle (model mutant
  // free-at-write), then every cycle, so that the grant waits for the bank's hold and lookups follow its
  // update back to back. Every lookup accepted after the bound must be allowed.
  task automatic grant_visibility();
    for (int i = 0; i < 8; i++) begin
      int head;
      int page;
      int gap;
      longint written;
      head = i % 4;
      page = page_at(20 + i, 6, i);
      gap = (i < 4) ? 1 : (i < 6) ? 0 : 2;
      for (int k = 0; k < 160; k++)
        push(head, OP_READ_NOALLOC, line(page, k & 7, 180 + i, head), gap);
      wait_cycles(3 * i);
      start_command(GRANT, head, page, 1);
      written = cycle;
      scoreboard.model.settle(page, written + GRANT_SEEN_CYCLES + ((gap == 0) ? BACKGROUND_WAIT_CYCLES : 0));
      finish_command();
      wait_idle(head);
    end
  endtask

  // DENIALS, GRANTS AND MIXED RELEASES
  task automatic test_denial();
    longint start;
    int dirty_way;
    bit [31:0] fill [4];
    bit [31:0] noalloc;
    max_cycles = 160000;
    start_up(1'b1);
    command(GRANT, 0, 0, 1);
    command(GRANT, 1, 1, 1);

    // a full set whose round-robin victim is head 0's dirty line
    dirty_way = int'(scoreboard.model.pointer[3]);
    for (int w = 0; w < 4; w++) begin
      fill[w] = line(0, 1 + w, 77, 3);
      push(0, (w == dirty_way) ? OP_WRITE : OP_READ, fill[w]);
    end
    wait_idle();

    // denied lookups into that set change nothing (R1)
    single(1, OP_READ, line(0, 9, 77, 3));
    expect_outcome(1, 0, "READ without access");
    single(1, OP_WRITE, line(0, 9, 77, 3));
    expect_outcome(1, 0, "WRITE without access");
    single(1, OP_READ_NOALLOC, line(0, 9, 77, 3));
    expect_outcome(1, 0, "READ_NOALLOC without access");
    single(1, OP_WRITE, line(2, 9, 77, 3));
    expect_outcome(1, 1, "WRITE to a FREE page");
    for (int op = 3; op < 8; op++) begin
      single(2, 3'(op), line(0, 1, 77, 3));
      expect_outcome(2, 3, "bad opcode on an allocated page");
      single(0, 3'(op), fill[dirty_way]);
      expect_outcome(0, 3, "bad opcode from the holder");
      push(3, 3'(op), line(5, 0, 78, 3));
    end
    wait_idle();
    expect_outcome(3, 3, "bad opcode on a FREE page");
    single(0, OP_READ, fill[dirty_way]);
    expect_hit(0, 1'b1, "holder's line after denied lookups");
    if (scoreboard.last_latency[0] < 0 || scoreboard.media_requests[0].size() != 0)
      fail("holder's hit not finished");

    // the holder's next miss evicts its dirty line, with the VICTIM beat
    single(0, OP_READ, line(0, 10, 77, 3));
    expect_hit(0, 1'b0, "miss into the full set");
    if (scoreboard.model.way_of(fill[dirty_way]) >= 0)
      fail("the dirty line was not the victim");

    // READ_NOALLOC miss and hit
    noalloc = line(0, 11, 77, 3);
    single(0, OP_READ_NOALLOC, noalloc);
    expect_hit(0, 1'b0, "READ_NOALLOC miss");
    single(0, OP_READ_NOALLOC, noalloc);
    expect_hit(0, 1'b0, "READ_NOALLOC does not fill");
    single(0, OP_READ_NOALLOC, line(0, 10, 77, 3));
    expect_hit(0, 1'b1, "READ_NOALLOC hit");

    // a WRITE hit on a clean line makes it a dirty victim later
    single(0, OP_WRITE, line(0, 10, 77, 3));
    for (int k = 12; k < 16; k++)
      push(0, OP_READ, line(0, k, 77, 3));
    wait_completed();

    // grants with failed pages: page 1 stays ZEROING while the zero channel stalls
    zero_ready_percent = 0;
    command(RELEASE, 1, 1, 1);
    single(1, OP_READ, line(1, 0, 90, 1));
    expect_outcome(1, 1, "released page");
    command(GRANT, 2, 0, 4);
    command(GRANT, 3, 5, 1);
    command(GRANT, 3, page_at(140, 3, 5), 1);
    command(GRANT, 0, 0, 1);
    single(2, OP_READ, line(1, 0, 91, 1));
    expect_outcome(2, 1, "ZEROING page after a failed grant");
    single(2, OP_WRITE, line(2, 0, 92, 1));
    expect_outcome(2, -1, "granted page");

    // release of a range in mixed states (R7)
    push(2, OP_WRITE, line(0, 20, 93, 2));
    push(2, OP_WRITE, line(3, 20, 94, 2));
    push(0, OP_WRITE, line(0, 21, 95, 2));
    wait_completed();
    command(RELEASE, 2, 0, 6);
    single(2, OP_READ, line(0, 20, 93, 2));
    expect_outcome(2, 0, "page left to its other holder");
    single(0, OP_READ, line(0, 20, 93, 2));
    expect_hit(0, 1'b0, "line written only by the released head");
    single(0, OP_READ, line(0, 21, 95, 2));
    expect_hit(0, 1'b1, "line of the remaining holder");
    zero_ready_percent = 100;
    wait_zero(80000);
    command(GRANT, 1, 1, 3);

    // release of the whole range; its two pages lie far apart in the zero engine's scan
    command(RELEASE, 3, 0, 16384, 40000);
    single(3, OP_READ, line(5, 0, 96, 4));
    expect_outcome(3, 1, "page after a whole-range release");
    wait_zero(80000);
    probe(page_at(140, 3, 0), 8);

    // whole-range grants and releases update every slot of every map word
    start = cycle;
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 0, 16384, 40000);

    // every page is granted: lines with random tags in all ways of all tag banks
    for (int h = 0; h < 4; h++) begin
      bit [31:0] pool [24];
      foreach (pool[i])
        pool[i] = {$urandom_range(32'h1fffff, 0), 8'(120 + $urandom_range(3)), 3'(2 * h + $urandom_range(1))};
      for (int i = 0; i < 500; i++) begin
        int pick;
        bit [2:0] op;
        pick = $urandom_range(99);
        op = (pick < 50) ? OP_READ : (pick < 88) ? OP_WRITE : (pick < 98) ? OP_READ_NOALLOC : 3'd6;
        push(h, op, pool[$urandom_range(23)], $urandom_range(1));
      end
    end
    wait_completed();
    command(RELEASE, 1, 0, 16384, 40000);
    probe(0, 64);
    probe(page_at(OTHER_ROW, 0, 0), 64);
    command(RELEASE, 2, 0, 16384, 40000);
    probe(page_at(HIGH_ROW, 0, 0), 64);
    probe(page_at(255, 0, 0), 64);
    $display("whole-range grants and releases took %0d cycles", cycle - start);

    // bad ranges
    command(GRANT, 0, 16383, 2);
    command(GRANT, 0, 0, 0);
    command(RELEASE, 0, 100, 16385);
    single(0, OP_READ, line(0, 21, 95, 2));
    expect_hit(0, 1'b1, "holder after bad commands");
    wait_completed();
  endtask

  // ORDER: same-set hold, reservation, cyclic banks, backpressure
  task automatic test_order();
    int pointer_way;
    bit [31:0] victim_line;
    longint finish;
    max_cycles = 40000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 0, 64);

    // R2: head 0's write waits under backpressure, head 1's miss in that set waits behind it
    pointer_way = int'(scoreboard.model.pointer[5]);
    for (int w = 0; w < 4; w++) begin
      if (w == pointer_way)
        victim_line = line(3, w, 9, 5);
      push(0, (w == pointer_way) ? OP_WRITE : OP_READ, line(3, w, 9, 5));
    end
    wait_completed();
    media_ready_percent[0] = 0;
    push(0, OP_WRITE, victim_line);
    wait_cycles(5);
    push(1, OP_READ, line(3, 9, 9, 5));
    wait_cycles(300);
    if (scoreboard.open_requests[1].size() == 0)
      fail("head 1's miss passed head 0's write to the same set held by backpressure");
    media_ready_percent[0] = 100;
    wait_idle();
    expect_hit(1, 1'b0, "miss behind the held write");

    // reservation: head 0 polls one set, head 1 still gets in
    for (int i = 0; i < 300; i++)
      push(0, OP_READ, line(3, 0, 10, 6));
    wait_cycles(30);
    push(1, OP_READ, line(3, 1, 10, 6));
    wait_idle(1);
    if (scoreboard.last_latency[1] > 64)
      fail($sformatf("head 1 waited %0d cycles for a set that head 0 polls", scoreboard.last_latency[1]));
    $display("reserved set served after %0d cycles", scoreboard.last_latency[1]);
    wait_completed();

    // R9: each head needs a bank that the next head also needs
    for (int i = 0; i < 200; i++) begin
      push(0, OP_READ, line(page_at(0, 0, 0), 0, 100, 0));
      push(1, OP_READ, line(page_at(0, 0, 1), 0, 100, 1));
      push(2, OP_READ, line(page_at(0, 1, 2), 0, 101, 1));
      push(3, OP_READ, line(page_at(0, 1, 3), 0, 101, 0));
    end
    finish = cycle;
    wait_idle();
    if (cycle - finish > 1200)
      fail($sformatf("cyclic bank pattern took %0d cycles for 800 lookups", cycle - finish));
    $display("cyclic bank pattern: 800 lookups in %0d cycles", cycle - finish);

    // random traffic under backpressure, with cross-head READ_NOALLOC into the same sets
    for (int h = 0; h < 4; h++) begin
      media_ready_percent[h] = 55;
      media_victim_hold[h] = 3;
      media_cpl_spread[h] = 40;
    end
    for (int h = 0; h < 4; h++)
      random_traffic(h, 600, page_at(0, h, h), 2 * h, 0, 12, 1);
    for (int i = 0; i < 150; i++)
      for (int h = 0; h < 4; h++)
        push(h, OP_READ_NOALLOC, line(page_at(0, (h + 1) % 4, (h + 1) % 4), $urandom_range(7), $urandom_range(11), 2 * ((h + 1) % 4)), $urandom_range(6));
    wait_completed();
  endtask

  // RELEASE IN MID-TRAFFIC: drain, sweep, zero fill (R5, R6)
  task automatic test_release();
    bit [31:0] shared_line;
    bit [31:0] released_line;
    bit [31:0] own_line;
    bit [31:0] clean_line;
    bit [31:0] victim_line;
    int pointer_way;
    max_cycles = 80000;
    start_up(1'b1);
    command(GRANT, 1, 16, 2);
    command(GRANT, 0, 17, 1);
    command(GRANT, 1, 24, 1);
    command(GRANT, 0, 32, 1);
    command(GRANT, 2, 40, 1);
    command(GRANT, 3, 48, 1);
    release_grants();

    // two holders write one line, the released head writes lines alone (R6)
    shared_line = line(17, 1, 5, 2);
    released_line = line(17, 2, 6, 2);
    own_line = line(16, 1, 7, 3);
    clean_line = line(16, 2, 8, 3);
    push(0, OP_WRITE, shared_line);
    wait_idle();
    push(1, OP_WRITE, shared_line);
    push(1, OP_WRITE, released_line);
    push(1, OP_WRITE, own_line);
    push(1, OP_READ, clean_line);
    wait_idle();

    // a full set of page 17 in every tag bank: three ways of the released head alone, one shared
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 4; w++) begin
        push(1, (w == 1) ? OP_READ : OP_WRITE, line(17, 40 + 4 * b + w, 25, b));
        if (w == 3) begin
          wait_idle();
          push(0, OP_WRITE, line(17, 40 + 4 * b + w, 25, b));
        end
      end
    wait_idle();

    // head 2's miss evicts head 1's dirty line of page 16 and holds its VICTIM beat (R5)
    pointer_way = int'(scoreboard.model.pointer[4]);
    for (int w = 0; w < 4; w++) begin
      if (w == pointer_way) begin
        victim_line = line(16, 3, 20, 4);
        push(1, OP_WRITE, victim_line);
        wait_idle();
      end else begin
        push(2, OP_READ, line(40, 10 + w, 20, 4));
        wait_idle();
      end
    end
    wait_completed();
    media_victim_hold[2] = 3000;
    push(2, OP_READ, line(40, 30, 20, 4));
    wait_cycles(40);
    if (scoreboard.media_requests[2].size() != 1 || !scoreboard.media_requests[2][0].dirty)
      fail("head 2's dirty miss is not waiting for its VICTIM beat");

    // traffic; head 1 alternates lookups into the range and outside it
    media_cpl_delay[1] = 400;
    random_traffic(0, 1500, 32, 0, 128, 64, 2);
    random_traffic(3, 1500, 48, 6, 128, 64, 2);
    for (int i = 0; i < 1200; i++) begin
      case (i % 4)
        0: push(1, OP_READ, own_line);
        1: push(1, OP_READ, line(24, $urandom_range(7), 128 + $urandom_range(63), 2 + $urandom_range(1)));
        2: push(1, OP_READ, line(16, 4 + (i % 3), 9 + (i % 5), 3));
        default: push(1, OP_WRITE, line(24, $urandom_range(7), 128 + $urandom_range(63), 2 + $urandom_range(1)));
      endcase
    end
    wait_cycles(100);
    start_command(RELEASE, 1, 16, 2);
    if (command_pages != 2)
      fail("release test set-up: expected two pages to mark");
    finish_command(40000);
    if (scoreboard.media_requests[2].size() != 0)
      fail("release ended before the held VICTIM beat was taken");
    $display("release with a held write-back took %0d cycles", cycle - scoreboard.release_started_at);
    wait_completed();
    media_cpl_delay[1] = 12;

    // after the release
    single(0, OP_READ, shared_line);
    expect_hit(0, 1'b1, "line that the remaining holder also wrote");
    single(0, OP_READ, released_line);
    expect_hit(0, 1'b0, "line that only the released head wrote");
    single(1, OP_READ, shared_line);
    expect_outcome(1, 0, "released head on the shared page");
    single(1, OP_READ, own_line);
    expect_outcome(1, 1, "released head on its own page");
    single(0, OP_READ, own_line);
    expect_outcome(0, 1, "other head on a page waiting for zero fill");
    wait_zero();
    command(GRANT, 3, 16, 1);
    single(3, OP_READ, own_line);
    expect_hit(3, 1'b0, "swept line after the page was granted again");
    single(3, OP_READ, clean_line);
    expect_hit(3, 1'b0, "swept clean line");
    wait_completed();
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 4; w++)
        push(0, OP_READ_NOALLOC, line(17, 40 + 4 * b + w, 25, b));
    wait_idle();
    probe(8, 24);

    // marks of 32 words while lookups keep map bank 5 busy, so marks wait in the update buffers
    command(GRANT, 2, 256, 256);
    command(GRANT, 3, 256, 256);
    for (int i = 0; i < 1500; i++) begin
      push(2, OP_READ_NOALLOC, line(page_at(4 + (i & 3), 5, (i >> 2) & 7), scramble(i & 7), 240 + (i & 7), 7));
      push(3, OP_READ_NOALLOC, line(page_at(4 + ((i >> 1) & 3), 5, i & 7), scramble(i & 7), 248 + (i & 7), 6));
    end
    wait_cycles(60);
    command(RELEASE, 2, 256, 256, 40000);
    wait_completed();
    probe(256, 256);

    wait_zero();
    media_victim_hold[2] = 0;
    release_pair_lines();
    release_rule_five();
    release_pair();
  endtask

  // Pages of the last two scenarios, granted while no zero scan delays commands
  // Pages above the range whose numbers differ from its first page in one bit, for the sweep's range compare
  localparam int NEAR_PAGES [11] = '{74, 76, 88, 104, 200, 328, 584, 1096, 2120, 4168, 8264};

  task automatic release_grants();
    foreach (NEAR_PAGES[i])
      command(GRANT, 0, NEAR_PAGES[i], 1);
    command(GRANT, 0, 72, 2);
    command(GRANT, 1, 72, 1);
    command(GRANT, 2, 72, 1);
    command(GRANT, 3, 73, 1);
    command(GRANT, 0, 58, 1);
    command(GRANT, 1, 57, 1);
    command(GRANT, 2, 59, 1);
    command(GRANT, 3, 60, 1);
  endtask

  task automatic expect_busy(string what);
    bit [31:0] data;
    register_read(REG_STATUS, data);
    if (!data[1])
      fail(what);
  endtask

  // Lines of the release pair below, filled before the zero engine's scan starts
  task automatic release_pair_lines();
    single(0, OP_READ, line(72, 3, 30, 5));
    expect_hit(0, 1'b0, "first read of the shared line");
    single(1, OP_WRITE, line(72, 3, 30, 5));
    expect_hit(1, 1'b1, "second holder writes the line");
    single(2, OP_READ, line(72, 3, 30, 5));
    expect_hit(2, 1'b1, "third holder before the releases");

    // in every tag bank, full sets of head 0's lines just above the range, which both sweeps keep,
    // and two sets that mix head 0's lines in the range with head 2's, in the first and the last way
    for (int b = 0; b < 8; b++) begin
      push(0, OP_WRITE, line(72, 20, 80, b));
      foreach (NEAR_PAGES[i])
        for (int w = 0; w < 4; w++)
          push(0, OP_WRITE, line(NEAR_PAGES[i], w, 60 + i, b));
    end
    wait_idle();
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 3; w++) begin
        push(2, OP_READ, line(72, 21 + w, 80, b));
        push(2, OP_READ, line(72, 24 + w, 81, b));
      end
    wait_idle();
    for (int b = 0; b < 8; b++) begin
      push(0, OP_WRITE, line(72, 27, 81, b));
      push(0, OP_WRITE, line(72, 28, 255, b));
    end
    wait_completed();

    // a set whose first way head 0 fills and whose second way head 1 fills, so that the first release's
    // sweep writes the set back and the second release's sweep must still find head 0's line
    for (int b = 0; b < 8; b++)
      push(0, OP_READ, line(72, 29, 82, b));
    wait_idle();
    for (int b = 0; b < 8; b++)
      push(1, OP_READ, line(72, 30, 82, b));
    wait_completed();
  endtask

  // Two back-to-back releases of a shared word, while the zero engine fills page 58 and so leaves the map
  // bus free. Head 0's READs wait in its media queue through each release (model mutant no-second-drain),
  // and a line that only head 0 wrote is dropped although head 2 still holds its page (model
  // counterexample 3).
  task automatic release_pair();
    bit [31:0] shared_line;
    bit [31:0] first_line;
    bit [31:0] second_line;
    shared_line = line(72, 3, 30, 5);
    first_line = line(73, 1, 45, 0);
    second_line = line(73, 2, 46, 0);

    // the first release marks page 72 only and must wait for head 0's READ
    media_ready_percent[0] = 0;
    push(0, OP_READ, first_line);
    wait_cycles(20);
    start_command(RELEASE, 1, 72, 2);
    wait_cycles(400);
    expect_busy("first release ended while head 0's READ waits in its media queue");
    media_ready_percent[0] = 100;
    finish_command();
    single(2, OP_READ, shared_line);
    expect_hit(2, 1'b1, "third holder after the writer's release");

    // the second release must not sweep before head 0's READ completes
    media_ready_percent[0] = 0;
    push(0, OP_READ, second_line);
    wait_cycles(20);
    start_command(RELEASE, 0, 72, 2);
    wait_cycles(400);
    expect_busy("second release ended while head 0's READ waits in its media queue");
    media_ready_percent[0] = 100;
    finish_command();

    // the sweep's last sets are done when the release ends
    for (int b = 0; b < 8; b++)
      push(2, OP_READ, line(72, 28, 255, b));
    wait_idle();
    single(2, OP_READ, shared_line);
    expect_hit(2, 1'b0, "third holder after the first reader's release");
    single(2, OP_READ, shared_line);
    expect_hit(2, 1'b1, "line filled again from the media");
    single(3, OP_READ, first_line);
    expect_hit(3, 1'b0, "line that head 0 read before the first release");
    single(3, OP_READ, second_line);
    expect_hit(3, 1'b0, "line that head 0 read before the second release");
    for (int b = 0; b < 8; b++) begin
      single(2, OP_READ, line(72, 20, 80, b));
      expect_hit(2, 1'b0, "head 0's line in the released range");
      single(2, OP_READ_NOALLOC, line(72, 29, 82, b));
      expect_hit(2, 1'b0, "head 0's line beside one that the first sweep dropped");
      for (int w = 0; w < 3; w++) begin
        single(2, OP_READ, line(72, 21 + w, 80, b));
        expect_hit(2, 1'b1, "remaining holder's line beside a swept one");
        single(2, OP_READ, line(72, 24 + w, 81, b));
        expect_hit(2, 1'b1, "remaining holder's line beside a swept one");
      end
      foreach (NEAR_PAGES[i])
        for (int w = 0; w < 4; w++)
          push(0, OP_READ, line(NEAR_PAGES[i], w, 60 + i, b));
    end
    wait_completed();
  endtask

  // The released head keeps reading its only page while the last CLEAR waits for a busy map bank (rule 5 at
  // the end of a release); then heads without access read the page around its first zero-fill command
  task automatic release_rule_five();
    bit [31:0] page_line;
    longint start;
    page_line = line(58, 1, 40, 0);
    stream_line[0][0] = page_line;
    stream_line[1][0] = line(57, 1, 41, 1);
    stream_line[1][1] = line(58, 2, 42, 1);
    stream_lines[1] = 2;
    stream_line[2][0] = line(59, 1, 43, 2);
    stream_line[3][0] = line(60, 1, 44, 3);
    stream_on = 1'b1;
    wait_cycles(100);
    command(RELEASE, 0, 58, 1, 40000);
    stream_enable[2] = 1'b0;
    stream_enable[3] = 1'b0;
    stream_lines[1] = 1;
    stream_turn[1] = 0;
    stream_line[1][0] = line(58, 2, 42, 1);
    stream_gap[0] = 2;
    stream_gap[1] = 3;
    start = cycle;
    while (scoreboard.zero_page != 58 && cycle - start < 20000)
      @(posedge clk);
    if (scoreboard.zero_page != 58)
      fail("zero fill of the released page not seen");
    wait_cycles(60);
    stream_on = 1'b0;
    wait_completed();
  endtask

  // STARVATION: commands while four heads saturate four map banks and four tag banks (R4)
  // A saturated bank gives background work one slot only after it has waited 64 cycles. Each head keeps 90%
  // of its rate over the whole release. In every window of RATE_WINDOW cycles it also loses at most one
  // slot for each 64 cycles, and three more for the map commands and the window's edges.
  localparam int RATE_WINDOW = 512;

  bit window_running;
  bit window_stopped;

  task automatic rate_windows(string what);
    longint base [4];
    longint fewest;
    fewest = RATE_WINDOW;
    while (window_running) begin
      for (int h = 0; h < 4; h++)
        base[h] = scoreboard.accepted_count[h];
      wait_cycles(RATE_WINDOW);
      if (window_running)
        for (int h = 0; h < 4; h++) begin
          if (scoreboard.accepted_count[h] - base[h] < fewest)
            fewest = scoreboard.accepted_count[h] - base[h];
          if (scoreboard.accepted_count[h] - base[h] < RATE_WINDOW - RATE_WINDOW / 64 - 3)
            fail($sformatf("%s: head %0d saturated its bank with %0d lookups in a window of %0d cycles", what, h,
                           scoreboard.accepted_count[h] - base[h], RATE_WINDOW));
        end
    end
    $display("%s: fewest lookups of a head in a window of %0d cycles: %0d", what, RATE_WINDOW, fewest);
    window_stopped = 1'b1;
  endtask

  task automatic saturated_release(int head, int page, string what);
    longint start;
    longint accepted [4];
    longint total;
    for (int h = 0; h < 4; h++)
      accepted[h] = scoreboard.accepted_count[h];
    start = cycle;
    window_running = 1'b1;
    window_stopped = 1'b0;
    fork
      rate_windows(what);
    join_none
    command(RELEASE, head, page, 1, 60000);
    window_running = 1'b0;
    wait (window_stopped);
    total = 0;
    for (int h = 0; h < 4; h++) begin
      accepted[h] = scoreboard.accepted_count[h] - accepted[h];
      total += accepted[h];
      if (accepted[h] < (cycle - start) * 9 / 10)
        fail($sformatf("%s: head %0d saturated its bank with %0d lookups in %0d cycles", what, h, accepted[h], cycle - start));
    end
    $display("%s: release beside four saturated banks took %0d cycles, %0d lookups meanwhile", what, cycle - start, total);
  endtask

  task automatic test_starve();
    max_cycles = 160000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 0, 64);
    command(GRANT, 3, 100, 1);
    single(2, OP_WRITE, line(page_at(0, 1, 7), scramble(1), 9, 0));
    single(3, OP_WRITE, line(100, scramble(3), 11, 3));

    // odd banks saturated; a grant follows the release on the same saturated map word
    for (int h = 0; h < 4; h++)
      stream_line[h][0] = line(page_at(0, 2 * h + 1, h), scramble(h + 4), 20 + h, 2 * h + 1);
    stream_on = 1'b1;
    wait_cycles(100);
    saturated_release(2, page_at(0, 1, 7), "odd banks");
    command(GRANT, 2, page_at(0, 1, 6), 2, 20000);
    command(GRANT, 2, 128, 512, 40000);
    stream_on = 1'b0;
    wait_completed();
    probe(0, 64);

    // even banks saturated; the released page goes to zero fill
    for (int h = 0; h < 4; h++)
      stream_line[h][0] = line(page_at(0, 2 * h, h), scramble(h + 8), 30 + h, 2 * h);
    stream_on = 1'b1;
    wait_cycles(100);
    saturated_release(3, 100, "even banks");
    command(GRANT, 0, 96, 8, 20000);
    command(GRANT, 0, 640, 512, 40000);
    stream_on = 1'b0;
    wait_completed();
    probe(96, 8);
    probe(128, 64);
    probe(576, 128);
    probe(1088, 64);
    wait_zero();
    probe(96, 8);

    // one saturated map bank at a time while a grant walks four rows of every bank, so that the
    // bank's update buffer holds several rows at once. The grant ends in the middle of that bank's
    // fourth row, and the head that saturates the bank reads, in turn, pages of the second and third
    // rows, which it is granted, and a page of the fourth row that stays FREE.
    for (int b = 0; b < 8; b++) begin
      int head;
      head = b % 4;
      for (int h = 0; h < 4; h++)
        stream_enable[h] = (h == head);
      stream_line[head][0] = line(page_at(34 + 4 * b, b, 7), scramble(b), 60 + b, head);
      stream_line[head][1] = line(page_at(35 + 4 * b, b, 7), scramble(b), 70 + b, head);
      stream_line[head][2] = line(page_at(34 + 4 * b, b, 7), scramble(b), 60 + b, head);
      stream_line[head][3] = line(page_at(33 + 4 * b, b, 7), scramble(b), 80 + b, head);
      stream_lines[head] = 4;
      stream_turn[head] = 0;
      stream_on = 1'b1;
      wait_cycles(20);
      command(GRANT, head, page_at(32 + 4 * b, 0, 0), 196 + 8 * b, 20000);
      wait_cycles(40);
      stream_on = 1'b0;
      wait_idle();
      for (int row = 32 + 4 * b; row < 36 + 4 * b; row++)
        for (int h = 0; h < 4; h++)
          for (int slot = 0; slot < 8; slot++)
            push(h, OP_READ_NOALLOC, line(page_at(row, b, slot), scramble(h), 250 + h, (slot + h) & 7));
      wait_idle();
    end
    for (int h = 0; h < 4; h++) begin
      stream_enable[h] = 1'b1;
      stream_lines[h] = 1;
      stream_turn[h] = 0;
    end
    probe(0, 64);
  endtask

  // MISSES: update-limited throughput, round-robin victims, VICTIM beats
  task automatic test_miss();
    longint count_start;
    longint window_start;
    longint window;
    longint count;
    real rate;
    max_cycles = 40000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, page_at(OTHER_ROW, 2 * h, 0), 16);
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 3000; i++) begin
        int round;
        round = i >> 9;
        push(h, OP_READ, line(page_at(OTHER_ROW, 2 * h, round % 16), scramble(round + 1), (i >> 1) & 255, 2 * h + (i & 1)));
      end
    wait_cycles(300);
    count_start = scoreboard.forward_count;
    window_start = cycle;
    wait_cycles(1500);
    window = cycle - window_start;
    count = scoreboard.forward_count - count_start;
    rate = real'(count) / real'(window);
    wait_completed();
    $display("miss window %0d cycles, %0d lookups forwarded", window, count);
    $display("FIGURE miss_lookups_per_cycle %0.3f", rate);
    // each fill costs its tag bank one write cycle, which leaves every bank half a lookup a cycle
    if (rate < 3.96)
      fail($sformatf("misses spread over two tag banks a head reach %0.3f lookups a cycle, below four", rate));

    // each head misses on one tag bank, which then writes every other cycle
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 1200; i++)
        push(h, OP_READ, line(page_at(OTHER_ROW, 2 * h + 1, i & 7), scramble(i >> 8), i & 255, 2 * h));
    wait_cycles(200);
    count_start = scoreboard.forward_count;
    window_start = cycle;
    wait_cycles(1000);
    window = cycle - window_start;
    count = scoreboard.forward_count - count_start;
    rate = real'(count) / real'(window);
    wait_completed();
    $display("single-bank miss window %0d cycles, %0d lookups forwarded", window, count);
    $display("FIGURE miss_one_bank_lookups_per_cycle %0.3f", rate);
    if (rate < 1.96)
      fail($sformatf("misses on one tag bank a head reach %0.3f lookups a cycle, below half a lookup a bank", rate));

    // dirty fills, then dirty victims under backpressure
    for (int h = 0; h < 4; h++) begin
      media_ready_percent[h] = 70;
      media_victim_hold[h] = 2;
    end
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 1024; i++) begin
        int round;
        round = 8 + (i >> 7);
        push(h, OP_WRITE, line(page_at(OTHER_ROW, 2 * h, round % 16), scramble(round + 40), (i >> 1) & 63, 2 * h + (i & 1)));
      end
    wait_completed();
  endtask

  // APB: errors, read-only fields, single-use media_clean, busy, interrupts, count error
  task automatic test_apb();
    bit [31:0] data;
    bit seen_busy;
    max_cycles = 60000;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    // only CMD and RESULT fail while the core is in reset
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_STATUS, 32'd0, 32'hff);
    register_read(REG_RESULT, data, 1'b1);
    register_expect(REG_CMD_PAGE, 32'd0);
    register_write(REG_CMD_PAGE, 32'd9);
    register_write(REG_CMD_COUNT, 32'd3);
    register_expect(REG_CMD_COUNT, 32'd3);
    register_write(REG_CMD, 32'd0, 1'b1);
    register_expect(REG_STATUS, 32'd0, 32'hff);

    // unmapped addresses and read-only registers
    register_read(12'h020, data, 1'b1);
    register_write(12'h020, 32'hffff_ffff, 1'b1);
    register_read(12'hffc, data, 1'b1);
    register_write(12'h800, 32'd1, 1'b1);
    register_write(REG_ID, 32'd0);
    register_expect(REG_ID, ID_VALUE);
    register_write(REG_CTRL, 32'hffff_ffff);
    register_expect(REG_CTRL, 32'd3);
    register_expect(REG_IRQ, 32'd0);
    if (apb_irq)
      fail("apb_irq with no interrupt pending");

    // media_clean is used once
    media_clean_shadow = 1'b1;
    core_reset_release();
    wait_core_ready();
    register_expect(REG_CTRL, 32'd2);
    register_expect(REG_STATUS, 32'd1);
    register_expect(REG_CMD_PAGE, 32'd9);
    register_expect(REG_CMD_COUNT, 32'd3);
    register_expect(REG_RESULT, 32'd0);
    register_expect(REG_IRQ, 32'd0);
    register_write(REG_CMD_PAGE, 32'hffff_ffff);
    register_expect(REG_CMD_PAGE, 32'h3fff);
    register_write(REG_CMD_COUNT, 32'hffff_ffff);
    register_expect(REG_CMD_COUNT, 32'h7fff);
    register_expect(REG_CMD, 32'd0);
    register_write(REG_STATUS, 32'hffff_ffff);
    register_expect(REG_STATUS, 32'd1);
    register_write(REG_RESULT, 32'hffff_ffff);
    register_expect(REG_RESULT, 32'd0);

    // CMD while a command runs: the release waits for a held completion
    command(GRANT, 0, 0, 1);
    zero_cpl_delay = 300;
    media_cpl_hold[0] = 1'b1;
    single(0, OP_READ, line(0, 0, 0, 0));
    start_command(RELEASE, 0, 0, 1);
    register_expect(REG_STATUS, 32'd2, 32'd2);
    register_write(REG_CMD, 32'h0000_0010, 1'b1);
    register_write(REG_CMD_PAGE, 32'd5);
    register_write(REG_CMD_COUNT, 32'd3);
    register_expect(REG_CMD_PAGE, 32'd5);
    register_expect(REG_CMD_COUNT, 32'd3);
    wait_cycles(600);
    register_expect(REG_STATUS, 32'd2, 32'd2);
    register_expect(REG_RESULT, 32'd0);
    register_write(REG_CMD_COUNT, 32'd1);
    register_write(REG_CMD_PAGE, 32'd0);
    media_cpl_hold[0] = 1'b0;
    keep_irq = 1'b1;
    finish_command(20000);
    keep_irq = 1'b0;

    // interrupt: cmd_done, write one to clear, enable
    repeat (2) @(posedge pclk);
    register_expect(REG_IRQ, 32'd1);
    if (!apb_irq)
      fail("apb_irq low with cmd_done pending and irq_enable set");
    register_write(REG_CTRL, 32'd0);
    repeat (2) @(posedge pclk);
    if (apb_irq)
      fail("apb_irq high with irq_enable clear");
    register_write(REG_CTRL, 32'd2);
    register_write(REG_IRQ, 32'd1);
    register_expect(REG_IRQ, 32'd0);
    repeat (2) @(posedge pclk);
    if (apb_irq)
      fail("apb_irq high after the interrupt was cleared");

    // zero_busy while page 0 is filled, also while its last completions are late
    seen_busy = 1'b0;
    for (int i = 0; i < 20 && !seen_busy; i++) begin
      register_read(REG_STATUS, data);
      seen_busy = data[2];
    end
    if (!seen_busy)
      fail("STATUS.zero_busy never seen during a zero fill");
    wait_zero();

    // count error from a completion with nothing outstanding
    inject_completion(2);
    repeat (6) @(posedge pclk);
    register_expect(REG_STATUS, 32'd8, 32'd8);
    register_expect(REG_IRQ, 32'd2);
    if (!apb_irq)
      fail("apb_irq low with count_error pending");
    register_write(REG_IRQ, 32'd2);
    register_expect(REG_IRQ, 32'd0);
    register_expect(REG_STATUS, 32'd8, 32'd8);

    // a CMD write whose access phase sees rst_n fall fails at the master, and the command that its decode
    // took runs until it ends aborted
    register_write(REG_CMD_COUNT, 32'd1);
    access_at_core_reset(1'b1, 1'b1, REG_CMD, 1);
    register_expect(REG_STATUS, 32'd2, 32'h3);
    register_read(REG_RESULT, data, 1'b1);

    // the core reset alone clears the sticky error
    repeat (5) @(posedge pclk);
    register_expect(REG_STATUS, 32'd0, 32'hff);
    register_write(REG_CMD, 32'd0, 1'b1);
    register_write(REG_CMD_PAGE, 32'd4);
    register_expect(REG_CMD_PAGE, 32'd4);
    wait_cycles(20);
    core_reset_release();
    register_write(REG_CMD, 32'd0, 1'b1);
    register_expect(REG_STATUS, 32'd0, 32'h3);
    wait_core_ready();
    register_expect(REG_STATUS, 32'd0, 32'd8);
    register_expect(REG_RESULT, 32'h2_0000);
    register_expect(REG_IRQ, 32'd1);
    register_write(REG_IRQ, 32'd1);
    register_expect(REG_CMD_PAGE, 32'd4);

    // a CMD write and a RESULT read set up at the first pclk edge of a core reset fail
    access_at_core_reset(1'b0, 1'b1, REG_CMD, 1);
    register_read(REG_RESULT, data, 1'b1);
    wait_cycles(20);
    core_reset_release();
    wait_core_ready();
    access_at_core_reset(1'b0, 1'b0, REG_RESULT, 1);
    register_expect(REG_STATUS, 32'd0, 32'h3);
    wait_cycles(20);
    core_reset_release();
    wait_core_ready();
    register_expect(REG_RESULT, 32'h2_0000);
    register_expect(REG_IRQ, 32'd0);
    register_expect(REG_STATUS, 32'd0, 32'h2);
  endtask

  // CORE RESET ALONE in mid-traffic and mid-release (R8, R10)
  task automatic test_core_reset();
    bit [31:0] data;
    max_cycles = 60000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 16 * h, 4);
    command(GRANT, 1, 100, 1);
    single(1, OP_WRITE, line(100, 0, 3, 2));
    for (int h = 0; h < 4; h++) begin
      media_ready_percent[h] = 70;
      random_traffic(h, 400, 16 * h, 2 * h, 0, 32, 0);
    end

    // the streams that follow slow the release's sweep, so rst_n falls in the middle of it
    for (int h = 0; h < 4; h++)
      stream_line[h][0] = line(16 * h + 2, scramble(h), 40 + h, 2 * h + 1);
    stream_on = 1'b1;
    wait_cycles(500);
    for (int h = 0; h < 4; h++)
      media_ready_percent[h] = 100;
    start_command(RELEASE, 1, 100, 1);
    wait_cycles(3000);

    // every head holds a request valid when rst_n falls between edges, just before a STATUS read's setup edge
    for (int h = 0; h < 4; h++)
      if (scoreboard.stimulus[h].size() == 0)
        fail("core reset test: a head ran out of requests");
    access_at_core_reset(1'b0, 1'b0, REG_STATUS, 0, 32'd0, 32'd1);
    stream_on = 1'b0;
    register_read(REG_RESULT, data, 1'b1);
    repeat (5) @(posedge pclk);
    register_expect(REG_STATUS, 32'd0, 32'hff);
    register_read(REG_RESULT, data, 1'b1);
    wait_cycles(10);
    for (int h = 0; h < 4; h++) begin
      while (scoreboard.stimulus[h].size() > 1)
        void'(scoreboard.stimulus[h].pop_back());
      push(h, OP_READ, line(16 * h, 0, 50, 2 * h));
      push(h, OP_WRITE, line(16 * h + 1, 0, 51, 2 * h));
    end
    core_reset_release();

    // initialisation writes ZEROING because media_clean was used once
    wait_core_ready();
    register_expect(REG_RESULT, 32'h2_0000);
    register_expect(REG_IRQ, 32'd1, 32'd1);
    register_write(REG_IRQ, 32'd1);
    register_expect(REG_STATUS, 32'd5, 32'hff);
    wait_idle();
    for (int h = 0; h < 4; h++) begin
      expect_outcome(h, 1, "lookup after a core reset without media_clean");
      if (scoreboard.first_latency[h] != 7)
        fail($sformatf("head %0d: first request after the core reset took %0d cycles", h, scoreboard.first_latency[h]));
    end
    while (scoreboard.zero_count < 64)
      @(posedge clk);
    zero_ready_percent = 0;
    command(GRANT, 0, 0, 4);

    // again with media_clean, in mid zero fill; the CMD write whose access phase sees rst_n fall fails at
    // the master, and its command ends aborted
    register_write(REG_CTRL, 32'd3);
    media_clean_shadow = 1'b1;
    zero_ready_percent = 100;
    wait_cycles(50);
    access_at_core_reset(1'b1, 1'b1, REG_CMD, 1);
    for (int h = 0; h < 4; h++)
      push(h, OP_READ, line(16 * h, 0, 52, 2 * h));
    register_expect(REG_STATUS, 32'd2, 32'h3);
    wait_cycles(10);
    core_reset_release();
    wait_core_ready();
    register_expect(REG_RESULT, 32'h2_0000);
    register_expect(REG_IRQ, 32'd1);
    register_write(REG_IRQ, 32'd1);
    wait_idle();
    for (int h = 0; h < 4; h++)
      expect_outcome(h, 1, "lookup after a core reset with media_clean");
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 16 * h, 4);
    for (int h = 0; h < 4; h++)
      random_traffic(h, 300, 16 * h, 2 * h, 0, 32, 1);
    wait_completed();

    // rst_n pulses shorter than a clk period, placed against the pclk edges
    short_core_reset(0.3, 0.2, 0.4, 0);
    short_core_reset(0.3, 0.2, 0.4, 1);
    short_core_reset(0.2, 0.4, 0.5, 0);
    short_core_reset(0.2, 0.4, 0.5, 1);
    short_core_reset(0.9, 0.2, 0.1, 0);
    short_core_reset(0.9, 0.2, 0.1, 1);
    single(0, OP_READ, line(16, 0, 53, 0));
    expect_outcome(0, 1, "lookup after short core resets");
  endtask

  // rst_n falls `lead` ns before a pclk edge that lies `gap` ns before a clk edge, and stays low `width` ns
  task automatic short_core_reset(real lead, real width, real gap, int skip);
    realtime edge_at;
    realtime clk_at;
    bit [31:0] data;
    bit slverr;
    bit accepted;
    longint start;
    register_write(REG_CTRL, 32'd3);
    register_write(REG_CMD_COUNT, 32'd0);
    media_clean_shadow = 1'b1;
    @(posedge pclk);
    edge_at = $realtime;
    clk_at = clk_rise_at;
    while (clk_at < edge_at + 10.0 + gap)
      clk_at = clk_at + clk_period_seen;
    pclk_stretch = clk_at - gap - edge_at - 10.0;
    #(clk_at - gap - lead - edge_at);
    rst_n = 1'b0;
    #0.01;
    for (int h = 0; h < 4; h++)
      if (head_req_ready[h] || media_req_valid[h] || head_deny_valid[h])
        fail($sformatf("head %0d ready, media valid or denial still high right after a short rst_n pulse fell", h));
    #(width - 0.01);
    rst_n = 1'b1;
    if (scoreboard.verbose)
      $display("cycle %0d rst_n pulse %0.3f to %0.3f ns, pclk edge %0.3f, clk edge %0.3f", cycle, $realtime - width, $realtime,
               clk_at - gap, clk_at);
    scoreboard.now = cycle;
    scoreboard.clear();
    scoreboard.model.initialise(1'b1);
    reset_released_at = cycle;
    ready_at = -1;

    // until initialisation ends: STATUS.core_ready 0, CMD and RESULT fail, media_clean kept
    // Accesses are set up at every other pclk edge, so `skip` chooses which edges decode them.
    repeat (skip + 1) @(posedge pclk);
    start = cycle;
    accepted = 1'b0;
    forever begin
      apb_access(1'b0, REG_STATUS, 32'd0, data, slverr, 0);
      if (data[0] && ready_at < 0)
        fail($sformatf("STATUS.core_ready read 1 during initialisation after a %0.2f ns rst_n pulse", width));
      if (data[0])
        break;
      apb_access(1'b1, REG_CMD, 32'd0, data, slverr);
      if (!slverr && ready_at < 0)
        fail($sformatf("CMD accepted during initialisation after a %0.2f ns rst_n pulse", width));
      if (!slverr) begin
        accepted = 1'b1;
        break;
      end
      apb_access(1'b0, REG_CTRL, 32'd0, data, slverr, 0);
      if (!data[0] && ready_at < 0)
        fail($sformatf("CTRL.media_clean cleared during initialisation after a %0.2f ns rst_n pulse", width));
      apb_access(1'b0, REG_RESULT, 32'd0, data, slverr);
      if (!slverr && ready_at < 0)
        fail($sformatf("RESULT read without slverr during initialisation after a %0.2f ns rst_n pulse", width));
      if (cycle - start > 2000) begin
        fail("STATUS.core_ready not seen after a short rst_n pulse");
        break;
      end
    end
    wait_core_ready();
    register_expect(REG_CTRL, 32'd2);

    // a CMD taken once the core was ready carries count 0, a bad range
    if (accepted) begin
      data = 32'd2;
      while (data[1])
        register_read(REG_STATUS, data);
      register_expect(REG_RESULT, 32'h1_0000);
      register_write(REG_IRQ, 32'd1);
    end
  endtask

  // APB RESET ALONE in mid-traffic and mid-command
  task automatic test_apb_reset();
    bit [31:0] data;
    longint start;
    max_cycles = 60000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 16 * h, 4);
    command(GRANT, 2, 100, 1);
    single(2, OP_WRITE, line(100, 0, 3, 4));
    for (int h = 0; h < 4; h++) begin
      media_ready_percent[h] = 80;
      random_traffic(h, 2500, 16 * h, 2 * h, 0, 32, 3);
    end
    media_cpl_hold[2] = 1'b1;
    wait_cycles(50);
    start_command(RELEASE, 2, 100, 1);
    repeat (10) @(posedge pclk);

    // presetn between pclk edges
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    #0.01;
    if (apb_ready || apb_irq)
      fail("apb_ready or apb_irq still high right after presetn fell");
    repeat (5) @(posedge pclk);
    #2.5;
    presetn = 1'b1;

    // an access whose setup phase ends at the edge that ends the reset
    @(posedge pclk);
    wait_state_allowed = 1;
    register_expect(REG_ID, ID_VALUE);
    wait_state_allowed = 0;
    if (u_apb.result_waits != 1)
      fail($sformatf("access whose setup phase fell in the APB reset took %0d wait states", u_apb.result_waits));
    register_expect(REG_CTRL, 32'd0);
    register_expect(REG_IRQ, 32'd0);
    repeat (4) @(posedge pclk);
    register_expect(REG_CMD_PAGE, 32'd0);
    register_expect(REG_CMD_COUNT, 32'd0);
    register_expect(REG_RESULT, 32'd0);
    register_expect(REG_STATUS, 32'd1, 32'h1);
    media_cpl_hold[2] = 1'b0;

    // the command that the core took runs to its end
    start = cycle;
    while (!scoreboard.zero_next.exists(100) && !scoreboard.zero_done_at.exists(100)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("release taken before the APB reset never ended");
        break;
      end
    end
    scoreboard.now = cycle;
    scoreboard.model.command_done(100, 1, cycle);
    scoreboard.end_release();
    repeat (4) @(posedge pclk);
    register_expect(REG_IRQ, 32'd0);
    register_expect(REG_RESULT, 32'd0);
    wait_zero();
    register_read(REG_STATUS, data);
    for (int h = 0; h < 4; h++)
      if (data[4 + h] != scoreboard.epoch_now[h])
        fail($sformatf("STATUS epoch of head %0d is %0d after the release, expected %0d", h, data[4 + h], scoreboard.epoch_now[h]));

    // CMD_COUNT came back as 0, so a command without it is a bad range
    command(GRANT, 0, 5, 0);
    command(GRANT, 0, 200, 2);
    single(0, OP_READ, line(200, 0, 60, 0));
    expect_outcome(0, -1, "page granted after the APB reset");

    // presetn falls in an access phase: the access does not complete, and the master drops it (R10)
    fork
      register_write(REG_CTRL, 32'd2);
    join_none
    @(posedge apb_enable);
    #1.0;
    presetn = 1'b0;
    #0.01;
    if (apb_ready)
      fail("apb_ready still high right after presetn fell in an access phase");
    wait (u_apb.done == u_apb.posted);
    if (!u_apb.result_aborted)
      fail("access completed during the APB reset");
    repeat (4) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    register_expect(REG_CTRL, 32'd0);

    // an access in the first cycle after the APB reset ends has no wait state
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_CTRL, 32'd0);
    wait_completed();
  endtask

  // INITIALISATION TO ZEROING
  task automatic test_zeroing();
    longint start;
    bit filled;
    max_cycles = 60000;
    start_up(1'b0);
    register_expect(REG_STATUS, 32'd4, 32'd4);
    while (scoreboard.zero_count < 48)
      @(posedge clk);
    zero_ready_percent = 0;
    for (int h = 0; h < 4; h++) begin
      push(h, OP_READ, line(h, 0, 1, h));
      push(h, OP_WRITE, line(page_at(3, h, 0), 0, 2, h + 4));
      push(h, 3'd5, line(h, 0, 1, h));
    end
    wait_idle();
    command(GRANT, 0, 0, 8);
    command(RELEASE, 0, 0, 8);
    single(0, OP_READ, line(0, 0, 1, 0));
    expect_outcome(0, 1, "page still ZEROING after a failed grant");

    // grants that fail on four rows of every bank while one map bank at a time is saturated, so that
    // its answers come late; RESULT.pages must count all of them
    for (int b = 0; b < 8; b++) begin
      int head;
      head = b % 4;
      for (int h = 0; h < 4; h++)
        stream_enable[h] = (h == head);
      stream_line[head][0] = line(page_at(35 + 4 * b, b, head), scramble(b), 60 + b, head);
      stream_on = 1'b1;
      wait_cycles(20);
      command(GRANT, head, page_at(32 + 4 * b, 0, 0), 256);
      stream_on = 1'b0;
      wait_idle();
    end
    for (int h = 0; h < 4; h++)
      stream_enable[h] = 1'b1;

    // one released page in every map bank and every slot of a map word goes through zero fill; the
    // release also covers a row that only the other heads hold
    register_write(REG_CTRL, 32'd3);
    media_clean_shadow = 1'b1;
    zero_ready_percent = 100;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_core_ready();
    for (int b = 0; b < 8; b++)
      command(GRANT, 1, page_at(0, b, (b + 3) % 8), 1);
    for (int h = 0; h < 4; h++)
      if (h != 1)
        command(GRANT, h, 64, 64);
    command(RELEASE, 1, 0, 128);
    if (command_pages != 8)
      fail($sformatf("release of eight pages marked %0d", command_pages));
    start = cycle;
    filled = 1'b0;
    while (!filled && cycle - start < 40000) begin
      @(posedge clk);
      filled = 1'b1;
      for (int b = 0; b < 8; b++)
        if (!scoreboard.zero_done_at.exists(page_at(0, b, (b + 3) % 8)))
          filled = 1'b0;
    end
    if (!filled)
      fail("a released page was not zero-filled");
    wait_cycles(20);
    probe(0, 64);

    // every filled page is FREE again, so a grant of the whole row takes each of them
    wait_zero();
    command(GRANT, 2, 0, 64);
    probe(0, 64);
  endtask

  // OUTSTANDING COUNTS: every head in both epochs, past 2,048 requests waiting for completion
  task automatic expect_count_clear(string what);
    bit [31:0] data;
    repeat (4) @(posedge pclk);
    register_read(REG_STATUS, data);
    if (data[3] != scoreboard.count_error_expected)
      fail($sformatf("STATUS.count_error is %0d after %s, expected %0d", data[3], what, scoreboard.count_error_expected));
  endtask

  // Completions wait until 2,100 READs of each head have been taken, then arrive one a cycle while
  // denials meet them, so that a denial and a completion of one epoch fall in one cycle at most count values
  task automatic count_phase(bit [3:0] heads, string what);
    for (int h = 0; h < 4; h++)
      if (heads[h]) begin
        media_cpl_hold[h] = 1'b1;
        for (int i = 0; i < 2100; i++)
          push(h, OP_READ, line(16 * h + i % 7, scramble((i >> 6) & 3), (i >> 1) & 31, 2 * h + (i & 1)));
      end
    wait_idle();
    for (int h = 0; h < 4; h++)
      if (heads[h]) begin
        media_cpl_hold[h] = 1'b0;
        for (int i = 0; i < 700; i++) begin
          bit [31:0] addr;
          bit [2:0] op;
          case ($urandom_range(2))
            0: begin
              op = OP_READ;
              addr = line(16 * ((h + 1) % 4) + 3, 1, 100 + (i & 31), 2 * h + ((i >> 5) & 1));
            end
            1: begin
              op = OP_WRITE;
              addr = line(8 * (2 * h + 1) + 1, 1, 100 + (i & 31), 2 * h + ((i >> 5) & 1));
            end
            default: begin
              op = 3'd5;
              addr = line(16 * h, 1, 100 + (i & 31), 2 * h + ((i >> 5) & 1));
            end
          endcase
          push(h, op, addr, $urandom_range(4));
        end
      end
    wait_completed();
    expect_count_clear(what);
  endtask

  // Head h holds pages 16h to 16h+7 and streams to the first seven. It is denied on a page of the next
  // head with reason 0 and on the FREE page 8(2h+1)+1 with reason 1.
  task automatic test_counts();
    max_cycles = 40000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 16 * h, 8);
    count_phase(4'b1111, "every head in epoch 0");

    // Page 7 stays ZEROING with the zero channel stalled, so the zero engine's scan stops at the first
    // map word and leaves the map bus to the second release.
    zero_ready_percent = 0;
    command(RELEASE, 0, 7, 1);
    count_phase(4'b1110, "heads 1 to 3 in epoch 1");
    command(RELEASE, 1, 23, 1);
    count_phase(4'b0001, "head 0 in epoch 1");
  endtask

  // SET HOLDS, after the order test in its run: every slot of every head holds its set, and a held head reserves the set
  task automatic test_sets();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] waiter;
    bit [31:0] late;
    max_cycles = cycle + 20000;
    start_up(1'b1);
    for (int h = 0; h < 4; h++)
      command(GRANT, h, 0, 64);

    // With its media channel stalled a head fills its eight slots in order, one set each, and a ninth
    // request to another set waits for a credit. Requests of the other heads to those sets must wait.
    for (int h = 0; h < 4; h++)
      for (int round = 0; round < 3; round++) begin
        media_ready_percent[h] = 0;
        for (int s = 0; s < 8; s++)
          push(h, OP_READ, line(h, 1 + round, 100 + 8 * h + s, s));
        push(h, OP_READ, line(h, 1 + round, 140 + h, 0));
        wait_cycles(30);
        for (int k = 0; k < 3 && 3 * round + k < 8; k++)
          push((h + 1 + k) % 4, OP_READ, line(8 + k, 10 + round, 100 + 8 * h + 3 * round + k, 3 * round + k));
        wait_cycles(40);
        for (int k = 0; k < 3 && 3 * round + k < 8; k++)
          if (scoreboard.open_requests[(h + 1 + k) % 4].size() == 0)
            fail($sformatf("head %0d passed head %0d's open request in slot %0d", (h + 1 + k) % 4, h, 3 * round + k));
        media_ready_percent[h] = 100;
        wait_idle();
      end

    // Head a holds a set while head b waits for it, then sends a second request there, which must
    // follow head b's
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (a != b) begin
          first = line(16 + a, 1, 160 + 4 * a + b, 5);
          waiter = line(16 + b, 2, 160 + 4 * a + b, 5);
          second = line(16 + a, 3, 160 + 4 * a + b, 5);
          media_ready_percent[a] = 0;
          push(a, OP_READ, first);
          wait_cycles(12);
          push(b, OP_READ, waiter);
          wait_cycles(8);
          push(a, OP_READ, second);
          wait_cycles(12);
          media_ready_percent[a] = 100;
          wait_idle();
          if (!scoreboard.forward_cycle[b].exists(waiter) || !scoreboard.forward_cycle[a].exists(second)
              || scoreboard.forward_cycle[b][waiter] > scoreboard.forward_cycle[a][second])
            fail($sformatf("head %0d's second request to a set went ahead of head %0d, which waited for it", a, b));
        end

    // two heads wait for a set that a third holds, and the one that waited longer goes first
    for (int a = 0; a < 4; a++)
      for (int turn = 0; turn < 2; turn++) begin
        int b;
        int c;
        b = (turn == 0) ? (a + 1) % 4 : (a + 2) % 4;
        c = (turn == 0) ? (a + 2) % 4 : (a + 1) % 4;
        first = line(16 + a, 4, 200 + 2 * a + turn, 6);
        waiter = line(16 + b, 5, 200 + 2 * a + turn, 6);
        late = line(16 + c, 6, 200 + 2 * a + turn, 6);
        media_ready_percent[a] = 0;
        push(a, OP_READ, first);
        wait_cycles(12);
        push(b, OP_READ, waiter);
        wait_cycles(8);
        push(c, OP_READ, late);
        wait_cycles(12);
        media_ready_percent[a] = 100;
        wait_idle();
        if (!scoreboard.forward_cycle[b].exists(waiter) || !scoreboard.forward_cycle[c].exists(late)
            || scoreboard.forward_cycle[b][waiter] > scoreboard.forward_cycle[c][late])
          fail($sformatf("head %0d went ahead of head %0d, which waited longer for a set that head %0d held", c, b, a));
      end
    wait_completed();
  endtask

  // CORE RESET AT THE END OF A COMMAND, after the core reset test in its run
  // rst_n falls at steps of three cycles after a CMD write, across the end of a grant whose four pages
  // are ZEROING. RESULT must then hold either the aborted result or the grant's own, never a mix.
  localparam int RESET_DELAY_FIRST = 15;
  localparam int RESET_DELAY_LAST = 63;

  task automatic test_command_reset();
    bit [31:0] data;
    int aborted;
    int finished;
    max_cycles = cycle + 80000;
    zero_ready_percent = 0;
    start_up(1'b0);
    aborted = 0;
    finished = 0;
    for (int delay = RESET_DELAY_FIRST; delay <= RESET_DELAY_LAST; delay += 3) begin
      register_write(REG_CMD_PAGE, 32'd8);
      register_write(REG_CMD_COUNT, 32'd4);
      register_write(REG_CMD, {26'd0, 2'(delay % 4), 4'd0});
      wait_cycles(delay);
      core_reset_assert();
      wait_cycles(6);
      core_reset_release();
      wait_core_ready();
      register_read(REG_RESULT, data);
      if (scoreboard.verbose)
        $display("cycle %0d core reset %0d cycles after the CMD write: RESULT 0x%08h", cycle, delay, data);
      if (data == 32'h2_0000)
        aborted++;
      else if (data == 32'h1_0004)
        finished++;
      else
        fail($sformatf("RESULT 0x%08h after a core reset %0d cycles after the CMD write, expected 0x00020000 or 0x00010004", data, delay));
      register_expect(REG_IRQ, 32'd1, 32'd1);
      register_write(REG_IRQ, 32'd1);
    end
    if (aborted == 0 || finished == 0)
      fail($sformatf("core resets across the end of a command gave %0d aborted and %0d finished results", aborted, finished));
  endtask

  // UPDATE BUFFERS AND SWEEPS, after the release test in its run: a full tag buffer, then one slow sweep at a time
  // Pages of the run, held by head 1; head 0 is granted one of them at a time and releases it.
  localparam int SWEEP_PAGE = 200;

  // Five fills issued back to back to one tag bank keep its port busy while their updates queue, so the
  // fourth update takes the buffer's fourth entry. Each line is then read again while its update may
  // still wait there.
  task automatic buffer_burst(int head, int bank);
    int order [6] = '{3, 4, 2, 3, 1, 0};
    for (int k = 0; k < 5; k++)
      push(head, OP_READ, line(SWEEP_PAGE + bank, 40 + k, 10 + k, bank));
    foreach (order[i])
      push(head, OP_READ, line(SWEEP_PAGE + bank, 40 + order[i], 10 + order[i], bank));
    wait_idle(head);
  endtask

  // A core reset with media_clean set, which also ends the zero engine's scan after a release
  task automatic clean_core_reset();
    register_write(REG_CTRL, 32'd3);
    media_clean_shadow = 1'b1;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_core_ready();
  endtask

  task automatic test_sweep();
    max_cycles = cycle + 40000;
    start_up(1'b1);
    command(GRANT, 1, SWEEP_PAGE, 8);
    for (int b = 0; b < 8; b++)
      buffer_burst(1, b);

    // Head 1 reads a line of head 0 in set 255, the last set that a sweep reaches, every other cycle
    // while head 0 releases the page. That bank alone then sweeps at half rate. The release ends only
    // once every bank has swept, so the first READ accepted after its end misses the line. A core reset
    // before each release ends the zero engine's scan, which would hold the next command.
    for (int h = 0; h < 4; h++)
      stream_enable[h] = (h == 1);
    stream_gap[1] = 1;
    for (int b = 0; b < 8; b++) begin
      longint start;
      bit [31:0] last_line;
      last_line = line(SWEEP_PAGE + b, 3, 255, b);
      if (b > 0) begin
        clean_core_reset();
        command(GRANT, 1, SWEEP_PAGE + b, 1);
      end
      command(GRANT, 0, SWEEP_PAGE + b, 1);
      single(0, OP_READ, last_line);
      stream_line[1][0] = last_line;
      stream_on = 1'b1;
      start = cycle;
      command(RELEASE, 0, SWEEP_PAGE + b, 1);
      $display("release beside a slow sweep in tag bank %0d took %0d cycles", b, cycle - start);
      stream_on = 1'b0;
      wait_completed();
    end
    for (int h = 0; h < 4; h++)
      stream_enable[h] = 1'b1;
    stream_gap[1] = 0;
  endtask

  // Runs beyond twelve are not allowed, so the later checks of a subject run after its first test, in the same run
  localparam string TESTS [12] = '{"workload", "latency", "denial", "order", "release", "starve", "miss", "apb", "core_reset", "apb_reset", "zeroing",
                                   "counts"};

  // RUN
  // Each test runs in its own process, which keeps every compiled process small
  bit test_known;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    max_cycles = 100000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_known = 1'b0;
    foreach (TESTS[i])
      if (test_name == TESTS[i])
        test_known = 1'b1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  // The sticky count error is judged once more when the run ends
  task automatic end_run();
    bit [31:0] data;
    if (rst_n && presetn) begin
      repeat (4) @(posedge pclk);
      register_read(REG_STATUS, data);
      if (data[3] != scoreboard.count_error_expected)
        fail($sformatf("STATUS.count_error is %0d at the end of the run, expected %0d", data[3], scoreboard.count_error_expected));
    end
    $display("test %s: %0d cycles, %0d forwarded, %0d denied, %0d zero-fill commands", test_name, cycle,
             scoreboard.forward_count, scoreboard.denial_count, scoreboard.zero_count);
    finish_test();
  endtask

  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "denial") begin
      test_denial();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "order") begin
      test_order();
      test_sets();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "release") begin
      test_release();
      test_sweep();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "starve") begin
      test_starve();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "miss") begin
      test_miss();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "apb") begin
      test_apb();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "core_reset") begin
      test_core_reset();
      test_command_reset();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "apb_reset") begin
      test_apb_reset();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "zeroing") begin
      test_zeroing();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "counts") begin
      test_counts();
      end_run();
    end
  end

endmodule
