diff --git a/design.json b/design.json
index 5e681ba..8d9d17f 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,7 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=zeroing",
-      "+test=counts"
+      "+test=scan_command"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
index dfe8149..2feefbd 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,9 +1,11 @@
 # TESTBENCH RUNS IN VERILATOR
 BENCH_DIR := build/bench
-BENCH_RUNS := workload latency denial order release starve miss apb core_reset apb_reset zeroing counts
+BENCH_RUNS := workload latency denial order release starve miss apb core_reset apb_reset zeroing scan_command map_drain
 BENCH_PERIOD_NS := 1.111
+BENCH_JOBS ?= 8
 BENCH_RTL := $(wildcard rtl/*.sv)
-BENCH_TB := tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv tb/dcu_tb_apb.sv tb/dcu_tb.sv
+# The map entry-wait monitor is bound in here and not in the sign-off's bench, which also runs on netlists
+BENCH_TB := tb/dcu_ref_model.sv tb/dcu_tb_checker.sv tb/dcu_tb_media.sv tb/dcu_tb_zero.sv tb/dcu_tb_apb.sv tb/dcu_tb.sv tb/dcu_tb_map_wait.sv
 BENCH_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
 BENCH_MODELS := $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram_256x128.v $(BENCH_DIR)/models/clock_gate.v
 
@@ -32,7 +34,7 @@ $(BENCH_DIR)/models/clock_gate.v:
 
 $(BENCH_DIR)/obj/dcu_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
 	mkdir -p $(BENCH_DIR)
-	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
+	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
 	  --top-module dcu_tb -Mdir $(BENCH_DIR)/obj -o dcu_tb $^ > $(BENCH_DIR)/build.log 2>&1 \
 	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
 
diff --git a/tb/dcu_tb.sv b/tb/dcu_tb.sv
index a282b07..5e183f0 100644
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -364,10 +364,16 @@ module dcu_tb;
   // MONITORS, BETWEEN EDGES
   longint reset_released_at;
   longint ready_at;
+  longint head_ready_at [4];
+  longint first_accept_at [4];
 
   initial begin
     reset_released_at = 0;
     ready_at = -1;
+    for (int h = 0; h < 4; h++) begin
+      head_ready_at[h] = -1;
+      first_accept_at[h] = -1;
+    end
   end
 
   always @(negedge clk) begin
@@ -378,6 +384,8 @@ module dcu_tb;
         scoreboard.fail($sformatf("head %0d ready during core reset", h));
       else if (head_fire[h])
         scoreboard.accept(h, head_req_op[h], head_req_addr[h], head_req_tag[h]);
+      if (head_fire[h] && rst_n && first_accept_at[h] < 0)
+        first_accept_at[h] = cycle;
     end
 
     if (!rst_n) begin
@@ -411,6 +419,9 @@ module dcu_tb;
             scoreboard.fail("ready or valid in the first cycle after the core reset ended");
       if (ready_at < 0 && head_req_ready[0])
         ready_at = cycle;
+      for (int h = 0; h < 4; h++)
+        if (head_ready_at[h] < 0 && head_req_ready[h])
+          head_ready_at[h] = cycle;
     end
 
     if (!presetn && pclk_edges > 1 && (apb_ready || apb_irq))
@@ -425,7 +436,12 @@ module dcu_tb;
       finish_test();
     end
 
+  // A monitor bound into the bench from outside reports at run_ending, so the verdict waits a picosecond
+  event run_ending;
+
   task automatic finish_test();
+    -> run_ending;
+    #0.001;
     if (scoreboard.errors + u_apb.errors == 0)
       $display("BENCH PASS");
     else
@@ -564,6 +580,10 @@ module dcu_tb;
     rst_n = 1'b1;
     reset_released_at = cycle;
     ready_at = -1;
+    for (int h = 0; h < 4; h++) begin
+      head_ready_at[h] = -1;
+      first_accept_at[h] = -1;
+    end
   endtask
 
   // STATUS polls until the core is ready after initialisation
@@ -2069,7 +2089,7 @@ module dcu_tb;
   task automatic test_zeroing();
     longint start;
     bit filled;
-    max_cycles = 60000;
+    max_cycles = 120000;
     start_up(1'b0);
     register_expect(REG_STATUS, 32'd4, 32'd4);
     while (scoreboard.zero_count < 48)
@@ -2138,9 +2158,41 @@ module dcu_tb;
     wait_zero();
     command(GRANT, 2, 0, 64);
     probe(0, 64);
+
+    // a scan up to word 2007 and the fill of its page, with STATUS read at every phase of pclk against clk.
+    // A whole scan takes 2,048 steps of 7 cycles, so after 16,000 cycles the engine is idle and the
+    // release starts a scan with no rescan pending.
+    wait_cycles(16000);
+    command(GRANT, 3, page_at(250, 7, 5), 1);
+    command(RELEASE, 3, page_at(250, 7, 5), 1);
+    zero_busy_sweep(page_at(250, 7, 5));
+    wait_zero();
   endtask
 
-  // OUTSTANDING COUNTS: every head in both epochs, past 2,048 requests waiting for completion
+  // STATUS.zero_busy is read once every three pclk cycles from a release's end until its page's last fill
+  // completes, and must stay set. Each read stretches one pclk low phase by 0.37 ns. At 1000 ps a pclk
+  // cycle is exactly ten clk cycles, so reads at a fixed phase would sample the same point of every scan
+  // step and can miss a short fall.
+  task automatic zero_busy_sweep(int page);
+    bit [31:0] data;
+    longint start;
+    int reads;
+    start = cycle;
+    reads = 0;
+    while (!(scoreboard.zero_done_at.exists(page) && scoreboard.zero_done_at[page] > start) && cycle - start < 40000) begin
+      @(posedge pclk);
+      pclk_stretch = 0.37;
+      register_read(REG_STATUS, data);
+      reads++;
+      if (cycle > scoreboard.release_done_at + 64 && !data[2])
+        fail($sformatf("STATUS.zero_busy clear at read %0d while page %0d waits for zero fill", reads, page));
+    end
+    if (!(scoreboard.zero_done_at.exists(page) && scoreboard.zero_done_at[page] > start))
+      fail($sformatf("page %0d not zero-filled within 40000 cycles of its release", page));
+    $display("zero_busy sweep: %0d STATUS reads over %0d cycles", reads, cycle - start);
+  endtask
+
+  // OUTSTANDING COUNTS, after the sweeps in the release run: every head in both epochs, past 2,048 requests waiting for completion
   task automatic expect_count_clear(string what);
     bit [31:0] data;
     repeat (4) @(posedge pclk);
@@ -2189,7 +2241,7 @@ module dcu_tb;
   // Head h holds pages 16h to 16h+7 and streams to the first seven. It is denied on a page of the next
   // head with reason 0 and on the FREE page 8(2h+1)+1 with reason 1.
   task automatic test_counts();
-    max_cycles = 40000;
+    max_cycles = cycle + 40000;
     start_up(1'b1);
     for (int h = 0; h < 4; h++)
       command(GRANT, h, 16 * h, 8);
@@ -2282,6 +2334,91 @@ module dcu_tb;
     wait_completed();
   endtask
 
+  // LOOKUPS IN THE FIRST CYCLES OF READY, after the core reset test in its run
+  // Initialisation must have written every map word and tag set before heads are ready, also the last
+  // map row and the high tag sets. Pages there are granted and their lines filled before a core reset,
+  // and each head's READs of them wait valid through the reset, so they are accepted from the first
+  // cycle of ready on.
+  localparam int LAST_ROW = 255;
+  localparam int MIDDLE_ROW = 128;
+  localparam int READY_LINES = 24;
+
+  // Head h's lines: map bank and tag bank (i + 2h) mod 8, so the heads never meet on a bank, and sets
+  // 255 - h - 4j of its own. Lines 0 to 15 lie in the last map row, the rest in the middle row.
+  function automatic bit [31:0] ready_line(int head, int i);
+    int bank;
+    int row;
+    bank = (i + 2 * head) & 7;
+    row = (i < 16) ? LAST_ROW : MIDDLE_ROW;
+    return line(page_at(row, bank, head + 4 * ((i >> 3) & 1)), scramble(i + 8 * head), 255 - head - 4 * (i >> 3), bank);
+  endfunction
+
+  task automatic ready_grants();
+    for (int h = 0; h < 4; h++) begin
+      command(GRANT, h, page_at(LAST_ROW, 0, 0), 64);
+      command(GRANT, h, page_at(MIDDLE_ROW, 0, 0), 64);
+    end
+  endtask
+
+  // READ fills, a WRITE on every third line, then each line must be cached
+  task automatic ready_fill(string what);
+    for (int h = 0; h < 4; h++)
+      for (int i = 0; i < READY_LINES; i++)
+        push(h, (i % 3 == 1) ? OP_WRITE : OP_READ, ready_line(h, i));
+    wait_completed();
+    for (int h = 0; h < 4; h++)
+      for (int i = 0; i < READY_LINES; i++)
+        if (scoreboard.model.way_of(ready_line(h, i)) < 0)
+          fail($sformatf("%s: line %08h of head %0d not cached before the core reset", what, ready_line(h, i), h));
+  endtask
+
+  // Every READ must be denied with reason 1 (page FREE or ZEROING), and none forwarded
+  task automatic ready_reset(bit media_clean, string what);
+    longint denied;
+    longint forwarded;
+    register_write(REG_CTRL, {30'd0, 1'b1, media_clean});
+    media_clean_shadow = media_clean;
+    core_reset_assert();
+    wait_cycles(10);
+    for (int h = 0; h < 4; h++)
+      for (int i = 0; i < READY_LINES; i++)
+        push(h, OP_READ, ready_line(h, i));
+    denied = scoreboard.denial_count;
+    forwarded = scoreboard.forward_count;
+    core_reset_release();
+    wait_idle();
+    for (int h = 0; h < 4; h++) begin
+      if (first_accept_at[h] != head_ready_at[h])
+        fail($sformatf("%s: head %0d first request accepted %0d cycles after ready rose", what, h, first_accept_at[h] - head_ready_at[h]));
+      if (scoreboard.first_latency[h] != 7)
+        fail($sformatf("%s: head %0d request accepted in the first cycle of ready took %0d cycles", what, h, scoreboard.first_latency[h]));
+      expect_outcome(h, 1, what);
+    end
+    if (scoreboard.forward_count != forwarded || scoreboard.denial_count - denied != 4 * READY_LINES)
+      fail($sformatf("%s: %0d of %0d READs forwarded, %0d denied", what, scoreboard.forward_count - forwarded, 4 * READY_LINES,
+                     scoreboard.denial_count - denied));
+    wait_core_ready();
+  endtask
+
+  task automatic test_first_ready();
+    max_cycles = cycle + 30000;
+    for (int h = 0; h < 4; h++)
+      media_ready_percent[h] = 100;
+    ready_grants();
+    ready_fill("before a core reset with media_clean");
+    ready_reset(1'b1, "first READs after a core reset with media_clean");
+
+    // granted again, every line misses, and the misses fill them once more
+    ready_grants();
+    for (int h = 0; h < 4; h++)
+      for (int i = 0; i < READY_LINES; i++) begin
+        single(h, OP_READ, ready_line(h, i));
+        expect_hit(h, 1'b0, "READ after a core reset of a line cached before it");
+      end
+    ready_fill("before a core reset without media_clean");
+    ready_reset(1'b0, "first READs after a core reset without media_clean");
+  endtask
+
   // CORE RESET AT THE END OF A COMMAND, after the core reset test in its run
   // rst_n falls at steps of three cycles after a CMD write, across the end of a grant whose four pages
   // are ZEROING. RESULT must then hold either the aborted result or the grant's own, never a mix.
@@ -2385,9 +2522,602 @@ module dcu_tb;
     stream_gap[1] = 0;
   endtask
 
-  // Runs beyond twelve are not allowed, so the later checks of a subject run after its first test, in the same run
-  localparam string TESTS [12] = '{"workload", "latency", "denial", "order", "release", "starve", "miss", "apb", "core_reset", "apb_reset", "zeroing",
-                                   "counts"};
+  // COMMAND TIME BOUNDS, clk cycles
+  // From the DCU interface, section Commands against zero fill and each other. They hold with no lookups,
+  // for a command given during zero engine work and for each of the engine's map commands. The one-page
+  // grant's bound is 101 at 9 clk cycles a pclk cycle and 104 at 10 (section Command bounds at each clock
+  // period), and no other period has bounds.
+  localparam int ONE_PAGE_GRANT_DURING_WORK_9 = 101;
+  localparam int ONE_PAGE_GRANT_DURING_WORK_10 = 104;
+  localparam int ONE_PAGE_RELEASE_DURING_WORK = 418;
+  localparam int FURTHER_WORD_OF_GRANT_DURING_WORK = 3;
+  localparam int FURTHER_WORD_OF_RELEASE_DURING_WORK = 6;
+  localparam int IDLE_UNIT_FACTOR = 2;        // less than twice the idle time of the same command
+  localparam int ENGINE_BUS_WAIT = 16;        // engine map command gets the bus within this of asking
+
+  localparam int CMD_WAIT_CYCLES = 30000;
+  localparam int FILL_WAIT_CYCLES = 40000;
+
+  // PLACEMENT
+  // The engine's timing is learned at the ports: every fill takes as long as the first, the next fill
+  // or word read follows a last completion after a fixed step, and each word read between takes a fixed
+  // step more. Three offsets come from the RTL and cannot be seen at the ports: a command's first map
+  // command asks for the bus 7 cycles after its CMD write, a FREE mark enters the bus 3 cycles after the
+  // page's last completion, and the first read of a scan that follows another comes one cycle later than
+  // a read within a scan. An engine command holds its bank for about five cycles, so a walk placed one
+  // cycle after it waits for it, and one placed a cycle before it makes the engine wait.
+  localparam int WALK_LEAD = 7;
+  localparam int FREE_ENTRY = 3;
+  localparam int RESCAN_ENTRY = 1;
+
+  // COMMANDS BESIDE THE ZERO ENGINE
+  // The command time is counted at the ports, in clk edges from the pclk edge that completes the CMD
+  // write to the rise of apb_irq
+  longint cmd_written_cycle;
+  longint irq_rise_cycle;
+
+  initial begin
+    cmd_written_cycle = -1;
+    irq_rise_cycle = -1;
+  end
+
+  always @(posedge pclk)
+    if (apb_sel && apb_enable && apb_write && apb_ready && !apb_slverr && apb_addr == REG_CMD)
+      cmd_written_cycle = cycle;
+
+  always @(posedge apb_irq)
+    irq_rise_cycle = cycle;
+
+  // CMD WRITE LEAD
+  // A timed CMD write needs the 20 ns of its stretched low phase and access phase, after a wait of up to
+  // one pclk period for the edge that it starts from. The 3 ns margin covers the part of a clk cycle that
+  // has passed since the edge that the lead counts from. At 1111 ps this gives 30 cycles, as before.
+  localparam real CMD_WRITE_NS = 20.0;
+  localparam real PCLK_PERIOD_NS = 10.0;
+  localparam real CMD_LEAD_MARGIN_NS = 3.0;
+
+  function automatic longint cmd_lead_cycles();
+    return longint'($ceil((CMD_WRITE_NS + PCLK_PERIOD_NS + CMD_LEAD_MARGIN_NS) / clk_period_seen));
+  endfunction
+
+  // Writes CMD so that the pclk edge that completes it falls `phase` ns after clk edge `at`. The low
+  // phase of pclk before the setup edge is stretched to place it.
+  task automatic write_cmd_at(bit [31:0] value, longint at, real phase);
+    realtime edge_at;
+    real stretch;
+    int ticket;
+    if (u_apb.done != u_apb.posted)
+      fail("timed CMD write while another APB access waits");
+    stretch = 10.0;
+    while (stretch >= 10.0) begin
+      @(posedge pclk);
+      edge_at = $realtime;
+      stretch = clk_rise_at + real'(at - cycle) * clk_period_seen + phase - CMD_WRITE_NS - edge_at;
+    end
+    if (stretch < 0.0)
+      fail($sformatf("CMD write for clk edge %0d placed too late", at));
+    else
+      pclk_stretch = stretch;
+    ticket = u_apb.post(1'b1, REG_CMD, value);
+    wait (u_apb.done >= ticket);
+    if (u_apb.result_slverr)
+      fail("timed CMD write ended with slverr");
+    if (cmd_written_cycle != at)
+      fail($sformatf("CMD write completed after clk edge %0d, placed for %0d", cmd_written_cycle, at));
+  endtask
+
+  // Gives a command with its CMD write at clk edge `at`, returns its command time and checks RESULT
+  task automatic timed_command(int op, int head, int first, int count, longint at, real phase, output longint took);
+    command_t request;
+    register_write(REG_CMD_PAGE, first);
+    register_write(REG_CMD_COUNT, count);
+    if (at == 0)
+      at = cycle + cmd_lead_cycles();
+    if (at < cycle + cmd_lead_cycles()) begin
+      fail($sformatf("command for clk edge %0d given at %0d, too late to place", at, cycle));
+      at = cycle + cmd_lead_cycles();
+    end
+    write_cmd_at({26'd0, 2'(head), 3'd0, 1'(op)}, at, phase);
+    scoreboard.now = cycle;
+    request.kind = RUN_WHOLE;
+    request.op = op;
+    request.head = head;
+    request.first = first;
+    request.count = count;
+    request.limit = 0;
+    running = request;
+    scoreboard.start_command(op, head, first, count, command_pages, command_error);
+    while (irq_rise_cycle <= cmd_written_cycle && cycle - cmd_written_cycle < CMD_WAIT_CYCLES)
+      @(posedge clk);
+    if (irq_rise_cycle <= cmd_written_cycle) begin
+      took = CMD_WAIT_CYCLES;
+      fail($sformatf("%s head %0d first %0d count %0d: no apb_irq %0d cycles after the CMD write", (op == GRANT) ? "GRANT" : "RELEASE",
+                     head, first, count, CMD_WAIT_CYCLES));
+    end else begin
+      took = irq_rise_cycle - cmd_written_cycle;
+    end
+    finish_command(CMD_WAIT_CYCLES);
+    repeat (2) @(posedge pclk);
+    #0.1;
+    if (apb_irq)
+      fail("apb_irq still high after IRQ.cmd_done was cleared");
+  endtask
+
+  // Pages of the run
+  localparam int PAGE_X = 13600;        // word 1700, bank 4
+  localparam int PAGE_F = 16320;        // word 2040, bank 0, five pages from slot 0
+  localparam int PAGE_L = 16375;        // word 2046, bank 6
+  localparam int PAGE_N = 16383;        // word 2047, bank 7
+  localparam int PAGE_Q = 16376;        // word 2047, bank 7
+  localparam int PAGE_P0 = 768;         // word 96, bank 0
+  localparam int PAGE_P1 = 832;         // word 104, bank 0
+  localparam int RANGE_64 = 1536;       // words 192 to 199
+  localparam int RANGE_512 = 4096;      // words 512 to 575
+  localparam int RANGE_4096 = 8800;     // words 1100 to 1611
+  localparam int PAGE_H2 = 100;         // head 2's page for a held READ
+  localparam int WORDS_X_TO_F = 2040 - 1700;
+  localparam int WORDS_X_TO_L = 2046 - 1700;
+
+  localparam string ONE_PAGE_KEYS [2] = '{"grant", "release"};
+
+  longint idle_time [string];
+  longint idle_shortest [string];
+  longint scan_time [string];
+  string scan_point [string];
+  longint fill_cycles;
+  longint free_step;
+  longint word_step;
+
+  function automatic longint walk_behind(longint engine_at);
+    return engine_at + 1 - WALK_LEAD;
+  endfunction
+
+  function automatic longint walk_ahead(longint engine_at);
+    return engine_at - 1 - WALK_LEAD;
+  endfunction
+
+  function automatic int range_words(int first, int count);
+    return ((first + count - 1) >> 3) - (first >> 3) + 1;
+  endfunction
+
+  function automatic string command_key(int op, int count);
+    string key;
+    key = (op == GRANT) ? "grant" : "release";
+    if (count > 1)
+      key = $sformatf("%s%0d", key, count);
+    return key;
+  endfunction
+
+  // The bench's clock at 1111 ps runs at 1112 ps, 8.99 cycles a pclk cycle, so the ratio may be off a whole
+  // number by up to 0.02
+  function automatic longint one_page_grant_bound();
+    real ratio;
+    longint clk_per_pclk;
+    ratio = 10.0 / clk_period_seen;
+    clk_per_pclk = longint'(ratio);
+    if (ratio - real'(clk_per_pclk) <= 0.02 && real'(clk_per_pclk) - ratio <= 0.02) begin
+      if (clk_per_pclk == 9)
+        return ONE_PAGE_GRANT_DURING_WORK_9;
+      if (clk_per_pclk == 10)
+        return ONE_PAGE_GRANT_DURING_WORK_10;
+    end
+    fail($sformatf("no command bounds for %0.3f clk cycles a pclk cycle", ratio));
+    return 0;
+  endfunction
+
+  function automatic longint during_work_bound(int op, int first, int count);
+    if (op == GRANT)
+      return one_page_grant_bound() + (range_words(first, count) - 1) * FURTHER_WORD_OF_GRANT_DURING_WORK;
+    return ONE_PAGE_RELEASE_DURING_WORK + (range_words(first, count) - 1) * FURTHER_WORD_OF_RELEASE_DURING_WORK;
+  endfunction
+
+  // Idle unit: no lookups and the zero engine idle. The twice-idle rule takes the shortest time seen.
+  task automatic idle_command(int op, int head, int first, int count, real phase);
+    longint took;
+    string key;
+    key = command_key(op, count);
+    timed_command(op, head, first, count, 0, phase, took);
+    $display("idle: %s head %0d first %0d, %0d cycles", key, head, first, took);
+    if (!idle_time.exists(key) || took > idle_time[key])
+      idle_time[key] = took;
+    if (!idle_shortest.exists(key) || took < idle_shortest[key])
+      idle_shortest[key] = took;
+  endtask
+
+  // During the zero engine's work, with the CMD write at clk edge `at`, or as soon as it can be given
+  task automatic scan_command(string point, int op, int head, int first, int count, longint at, real phase);
+    longint took;
+    string key;
+    key = command_key(op, count);
+    while (at > 0 && cycle < at - 150)
+      @(posedge clk);
+    timed_command(op, head, first, count, at, phase, took);
+    $display("%s: %s head %0d first %0d, %0d cycles", point, key, head, first, took);
+    if (!scan_time.exists(key) || took > scan_time[key]) begin
+      scan_time[key] = took;
+      scan_point[key] = point;
+    end
+    if (took > during_work_bound(op, first, count))
+      fail($sformatf("%s: %s took %0d cycles, above the bound of %0d", point, key, took, during_work_bound(op, first, count)));
+    if (!idle_shortest.exists(key))
+      fail($sformatf("%s: %s given during the engine's work but not on an idle unit", point, key));
+    else if (took >= IDLE_UNIT_FACTOR * idle_shortest[key])
+      fail($sformatf("%s: %s took %0d cycles, not less than twice its idle %0d", point, key, took, idle_shortest[key]));
+  endtask
+
+  // Fill delay against the engine's own steps, where each of `commands` engine map commands may wait
+  // ENGINE_BUS_WAIT cycles for the bus. A fill earlier than the steps allow means the learned timing is wrong.
+  function automatic void check_engine_delay(string what, longint delay, int commands);
+    $display("engine progress, %s: %0d cycles later than without commands, over %0d map commands of the engine", what, delay, commands);
+    if (delay < 0)
+      fail($sformatf("%s: fill started %0d cycles earlier than the engine's steps allow", what, -delay));
+    else if (delay > commands * ENGINE_BUS_WAIT)
+      fail($sformatf("%s: commands held the engine back by %0d cycles over %0d of its map commands, above %0d each",
+                     what, delay, commands, ENGINE_BUS_WAIT));
+  endfunction
+
+  task automatic wait_fill_start(int page, longint after, output longint start);
+    longint limit;
+    limit = cycle + FILL_WAIT_CYCLES;
+    while (!(scoreboard.zero_started_at.exists(page) && scoreboard.zero_started_at[page] > after) && cycle < limit)
+      @(posedge clk);
+    if (scoreboard.zero_started_at.exists(page) && scoreboard.zero_started_at[page] > after) begin
+      start = scoreboard.zero_started_at[page];
+    end else begin
+      fail($sformatf("zero fill of page %0d not started within %0d cycles", page, FILL_WAIT_CYCLES));
+      start = cycle;
+    end
+  endtask
+
+  // Every fill takes as long as the first one seen, so a fill's last completion is known from its start
+  task automatic wait_fill_done(int page, longint start, output longint done);
+    longint limit;
+    limit = cycle + FILL_WAIT_CYCLES;
+    while (!(scoreboard.zero_done_at.exists(page) && scoreboard.zero_done_at[page] > start) && cycle < limit)
+      @(posedge clk);
+    if (scoreboard.zero_done_at.exists(page) && scoreboard.zero_done_at[page] > start) begin
+      done = scoreboard.zero_done_at[page];
+    end else begin
+      fail($sformatf("zero fill of page %0d not done within %0d cycles", page, FILL_WAIT_CYCLES));
+      done = cycle;
+    end
+    if (fill_cycles > 0 && done - start != fill_cycles)
+      fail($sformatf("zero fill of page %0d took %0d cycles, the first one %0d", page, done - start, fill_cycles));
+  endtask
+
+  function automatic void expect_filling(int page, string what);
+    if (scoreboard.zero_page != page)
+      fail($sformatf("%s: page %0d is not being zero-filled", what, page));
+  endfunction
+
+  task automatic expect_scanning(string what);
+    bit [31:0] data;
+    register_read(REG_STATUS, data);
+    if (!data[2] || scoreboard.zero_page >= 0)
+      fail($sformatf("%s: the zero engine is not scanning", what));
+  endtask
+
+  // Head 2 keeps every page of these, so the releases send none of them to zero fill
+  task automatic command_round(string point);
+    scan_command(point, GRANT, 1, PAGE_P1, 1, 0, 0.2);
+    scan_command(point, RELEASE, 1, PAGE_P1, 1, 0, 0.5);
+    scan_command(point, GRANT, 3, RANGE_64, 64, 0, 0.8);
+    scan_command(point, RELEASE, 3, RANGE_64, 64, 0, 0.3);
+    scan_command(point, GRANT, 3, RANGE_512, 512, 0, 0.6);
+    scan_command(point, RELEASE, 3, RANGE_512, 512, 0, 0.9);
+  endtask
+
+  task automatic test_scan_command();
+    longint start;
+    longint done;
+    longint x_done;
+    longint f_start;
+    longint predicted;
+    longint free_wait;
+    longint mark_wait;
+    longint stream_delay;
+    longint stream_span;
+    longint during;
+    longint second_scan_at;
+    int ahead_page;
+    int stream_count;
+    max_cycles = 120000;
+    fill_cycles = 0;
+
+    // IDLE UNIT
+    // Each idle release starts a scan, which a core reset with media_clean ends
+    start_up(1'b1);
+    idle_command(GRANT, 2, PAGE_P0, 1, 0.2);
+    idle_command(GRANT, 1, PAGE_P0, 1, 0.5);
+    idle_command(RELEASE, 1, PAGE_P0, 1, 0.8);
+    clean_core_reset();
+    idle_command(GRANT, 2, RANGE_64, 64, 0.3);
+    idle_command(RELEASE, 2, RANGE_64, 64, 0.6);
+    clean_core_reset();
+    idle_command(GRANT, 2, RANGE_512, 512, 0.9);
+    idle_command(RELEASE, 2, RANGE_512, 512, 0.4);
+    clean_core_reset();
+
+    // head 0 alone holds the pages that the first scan fills, head 2 the others
+    for (int i = 0; i < 5; i++)
+      idle_command(GRANT, 0, PAGE_F + i, 1, 0.1 + 0.2 * i);
+    idle_command(GRANT, 0, PAGE_X, 1, 0.5);
+    idle_command(GRANT, 0, PAGE_L, 1, 0.7);
+    idle_command(GRANT, 0, PAGE_N, 1, 0.9);
+    idle_command(GRANT, 2, PAGE_P0, 1, 0.2);
+    idle_command(GRANT, 2, PAGE_P1, 1, 0.4);
+    idle_command(GRANT, 2, PAGE_Q, 1, 0.6);
+    idle_command(GRANT, 2, RANGE_64, 64, 0.8);
+    idle_command(GRANT, 2, RANGE_512, 512, 0.1);
+    idle_command(GRANT, 3, RANGE_4096, 4096, 0.3);
+    idle_command(GRANT, 2, PAGE_H2, 1, 0.7);
+    command(GRANT, 2, PAGE_X + 1, 63);
+
+    // FIRST SCAN
+    // The release marks eight pages of words 1700 to 2047, which become ZEROING, and its end starts a
+    // scan from word 0. Word 1700 is reached about 11,900 cycles later.
+    idle_command(RELEASE, 0, PAGE_X, 16384 - PAGE_X, 0.5);
+    if (command_pages != 8)
+      fail($sformatf("release of the scan's pages marked %0d, expected 8", command_pages));
+
+    // MIDDLE WORDS. Commands run back to back while the scan reads words below 1700, at whatever phase
+    // of its step they meet. Each release asks for one more scan.
+    expect_scanning("first scan, middle words");
+    command_round("first scan, middle words");
+    command_round("first scan, middle words");
+    if (scoreboard.zero_started_at.exists(PAGE_X))
+      fail("first scan reached word 1700 before its middle-word commands ended");
+
+    // FILL. The page being filled fails a grant and is not marked by a release.
+    wait_fill_start(PAGE_X, 0, start);
+    scan_command("fill", GRANT, 1, PAGE_X, 1, 0, 0.4);
+    if (command_pages != 1)
+      fail("grant of the page being zero-filled did not fail");
+    scan_command("fill", GRANT, 3, PAGE_X, 64, 0, 0.7);
+    if (command_pages != 1)
+      fail("grant of 64 pages around the page being zero-filled: expected one failed page");
+    scan_command("fill", RELEASE, 3, PAGE_X, 64, 0, 0.1);
+    if (command_pages != 63)
+      fail("release of 64 pages around the page being zero-filled: expected 63 marked");
+    expect_filling(PAGE_X, "commands during a fill");
+    wait_fill_done(PAGE_X, start, x_done);
+    fill_cycles = x_done - start;
+
+    // Nothing is given from the end of that fill to the start of the next, nor between the next two, so
+    // that the engine's step from a last completion to the next fill and its step per word are learned
+    wait_fill_start(PAGE_F, x_done, f_start);
+    scan_command("fill", GRANT, 0, PAGE_X, 1, 0, 0.3);
+    scan_command("fill", GRANT, 3, RANGE_512, 512, 0, 0.6);
+    scan_command("fill", RELEASE, 3, RANGE_512, 512, 0, 0.9);
+    expect_filling(PAGE_F, "commands during a fill");
+    wait_fill_done(PAGE_F, f_start, done);
+    wait_fill_start(PAGE_F + 1, done, start);
+    free_step = start - done;
+    word_step = (f_start - x_done - free_step) / WORDS_X_TO_F;
+    if (f_start - x_done != free_step + WORDS_X_TO_F * word_step)
+      fail($sformatf("scan from word 1700 to 2040 took %0d cycles, not a whole number of steps", f_start - x_done - free_step));
+    $display("zero engine: fill %0d cycles, next fill %0d cycles after the last completion, %0d cycles for each word read between",
+             fill_cycles, free_step, word_step);
+
+    // a release behind the scan, which only the next scan can fill
+    scan_command("fill", RELEASE, 0, PAGE_X, 1, 0, 0.5);
+
+    // FREE MARKS of the five pages of word 2040, in bank 0. Each mark follows the page's last
+    // completion, which is known from the fill's start. The first command's walk enters bank 0 a cycle
+    // before the mark, which then waits, and the second a cycle after it, so that the command waits. The
+    // third is a walk of 64 words that enters bank 0 a cycle before the mark, which must not wait for the
+    // whole walk. The fourth walks eight words from bank 0 while the engine goes on to read word 2041.
+    predicted = start + fill_cycles;
+    scan_command("FREE mark", GRANT, 1, PAGE_P0, 1, walk_ahead(predicted + FREE_ENTRY), 0.5);
+    wait_fill_done(PAGE_F + 1, start, done);
+    wait_fill_start(PAGE_F + 2, done, start);
+    free_wait = start - done - free_step;
+    check_engine_delay("FREE mark behind a walk", free_wait, 1);
+
+    predicted = start + fill_cycles;
+    scan_command("FREE mark", RELEASE, 1, PAGE_P0, 1, walk_behind(predicted + FREE_ENTRY), 0.5);
+    wait_fill_done(PAGE_F + 2, start, done);
+    wait_fill_start(PAGE_F + 3, done, start);
+    mark_wait = start - done - free_step;
+    check_engine_delay("FREE mark ahead of a walk", mark_wait, 1);
+    if (mark_wait > free_wait)
+      free_wait = mark_wait;
+
+    predicted = start + fill_cycles;
+    scan_command("FREE mark", GRANT, 3, RANGE_512, 512, walk_ahead(predicted + FREE_ENTRY), 0.5);
+    wait_fill_done(PAGE_F + 3, start, done);
+    wait_fill_start(PAGE_F + 4, done, start);
+    mark_wait = start - done - free_step;
+    check_engine_delay("FREE mark behind a walk of 64 words", mark_wait, 1);
+    if (mark_wait > free_wait)
+      free_wait = mark_wait;
+
+    predicted = start + fill_cycles;
+    scan_command("FREE mark", GRANT, 3, RANGE_64, 64, walk_behind(predicted + FREE_ENTRY), 0.5);
+    wait_fill_done(PAGE_F + 4, start, done);
+
+    // LAST WORD. Page L is the last ZEROING page before word 2047, so the scan reads word 2047, in bank 7,
+    // one step after L's last completion. The walk is placed a cycle behind that read.
+    wait_fill_start(PAGE_L, done, start);
+    check_engine_delay("FREE mark and reads of words 2041 to 2046", start - done - free_step - 6 * word_step, 7);
+    scan_command("fill", RELEASE, 3, RANGE_64, 64, 0, 0.2);
+    predicted = start + fill_cycles;
+    scan_command("word 2047", GRANT, 1, PAGE_Q, 1, walk_behind(predicted + free_step), 0.5);
+    wait_fill_done(PAGE_L, start, done);
+
+    // FIRST WORD. Page N is the last page of the map, and the releases above have asked for another scan,
+    // which reads word 0, in bank 0, one step and a cycle after N's last completion. The walk is placed a
+    // cycle behind that read.
+    wait_fill_start(PAGE_N, done, start);
+    check_engine_delay("FREE mark and read of word 2047", start - done - free_step - word_step, 2);
+    scan_command("fill", GRANT, 0, PAGE_L, 1, 0, 0.4);
+    scan_command("fill", GRANT, 1, PAGE_P0, 1, 0, 0.7);
+    predicted = start + fill_cycles;
+    second_scan_at = predicted + free_step + RESCAN_ENTRY;
+    scan_command("word 0", RELEASE, 1, PAGE_P0, 1, walk_behind(second_scan_at), 0.5);
+
+    // SECOND SCAN
+    // Pages L and N go back to zero fill ahead of the scan, page X was released behind the first scan
+    expect_scanning("second scan, middle words");
+    scan_command("second scan, middle words", GRANT, 0, PAGE_N, 1, 0, 0.1);
+    scan_command("second scan, middle words", RELEASE, 0, PAGE_L, 1, 0, 0.4);
+    scan_command("second scan, middle words", RELEASE, 0, PAGE_N, 1, 0, 0.7);
+    command_round("second scan, middle words");
+
+    // A release in mid-scan while head 2's READ waits in its media queue. Its page is placed about 90
+    // words ahead of the scan, which then reads that word while the release waits for the READ. The page
+    // must not be zero-filled before the READ's completion (the checker's drain check).
+    ahead_page = 8 * int'((cycle - second_scan_at) / word_step + 90);
+    if (ahead_page >= RANGE_4096 || scoreboard.model.latest(ahead_page).state != FREE) begin
+      fail($sformatf("page %0d ahead of the second scan is not FREE", ahead_page));
+    end else begin
+      scan_command("second scan, middle words", GRANT, 1, ahead_page, 1, 0, 0.3);
+      media_ready_percent[2] = 0;
+      push(2, OP_READ, line(PAGE_H2, 1, 20, 2));
+      wait_cycles(20);
+      start_command(RELEASE, 1, ahead_page, 1);
+      if (command_pages != 1 || scoreboard.model.latest(ahead_page).state != ZEROING)
+        fail($sformatf("release of page %0d ahead of the second scan does not send it to zero fill", ahead_page));
+      wait_cycles(800);
+      expect_busy("release in mid-scan ended while head 2's READ waits in its media queue");
+      media_ready_percent[2] = 100;
+      finish_command();
+      wait_completed();
+    end
+    if (scoreboard.zero_started_at[PAGE_X] > predicted)
+      fail("second scan reached word 1700 before its middle-word commands ended");
+    wait_fill_start(PAGE_X, predicted, start);
+    wait_fill_done(PAGE_X, start, done);
+
+    // ENGINE PROGRESS. Grants of single pages away from the scan, then one of 4,096 pages whose walk
+    // keeps the map bus busy, run back to back until page L's fill starts. Without them it would start
+    // after the FREE mark of X and 346 word reads.
+    predicted = done + free_step + WORDS_X_TO_L * word_step;
+    stream_count = 0;
+    while (!(scoreboard.zero_started_at[PAGE_L] > done) && cycle < predicted + FILL_WAIT_CYCLES) begin
+      if (stream_count % 4 == 3)
+        scan_command("stream", GRANT, 3, RANGE_4096, 4096, 0, 0.15 + 0.1 * (stream_count % 8));
+      else
+        scan_command("stream", GRANT, 1, 8 * (stream_count % 16), 1, 0, 0.15 + 0.1 * (stream_count % 8));
+      stream_count++;
+    end
+    wait_fill_start(PAGE_L, done, start);
+    stream_delay = start - predicted;
+    stream_span = start - done;
+    $display("engine progress: %0d commands, page L's fill started %0d cycles after X's last completion, %0d later than without",
+             stream_count, stream_span, stream_delay);
+    check_engine_delay("stream of commands", stream_delay, WORDS_X_TO_L + 1);
+
+    // LAST AND FIRST WORD AGAIN, with the other command, at the end of the second scan
+    predicted = start + fill_cycles;
+    scan_command("word 2047", RELEASE, 1, PAGE_Q, 1, walk_behind(predicted + free_step), 0.5);
+    wait_fill_done(PAGE_L, start, done);
+    wait_fill_start(PAGE_N, done, start);
+    check_engine_delay("FREE mark and read of word 2047 again", start - done - free_step - word_step, 2);
+
+    // X and L have been filled and marked FREE again
+    scan_command("fill", GRANT, 0, PAGE_X, 1, 0, 0.3);
+    if (command_pages != 0)
+      fail("page X not FREE after the second scan filled it");
+    scan_command("fill", GRANT, 0, PAGE_L, 1, 0, 0.9);
+    if (command_pages != 0)
+      fail("page L not FREE after a stream of commands");
+    predicted = start + fill_cycles;
+    scan_command("word 0", GRANT, 1, PAGE_P0, 1, walk_behind(predicted + free_step + RESCAN_ENTRY), 0.5);
+
+    // FIGURES
+    foreach (idle_time[key])
+      $display("FIGURE cmd_cycles_idle_%s %0d", key, idle_time[key]);
+    $display("FIGURE cmd_cycles_idle_grant_per_word %0.2f", real'(idle_time["grant512"] - idle_time["grant"]) / 63.0);
+    $display("FIGURE cmd_cycles_idle_release_per_word %0.2f", real'(idle_time["release512"] - idle_time["release"]) / 63.0);
+    foreach (scan_time[key]) begin
+      $display("FIGURE cmd_cycles_during_scan_%s %0d", key, scan_time[key]);
+      $display("longest %s during the engine's work: %0d cycles, at %s", key, scan_time[key], scan_point[key]);
+    end
+    during = 0;
+    foreach (ONE_PAGE_KEYS[i])
+      if (!scan_time.exists(ONE_PAGE_KEYS[i]))
+        fail($sformatf("no one-page %s given during the engine's work", ONE_PAGE_KEYS[i]));
+      else if (scan_time[ONE_PAGE_KEYS[i]] > during)
+        during = scan_time[ONE_PAGE_KEYS[i]];
+    $display("FIGURE cmd_cycles_during_scan_grant_per_word %0.2f", real'(scan_time["grant512"] - scan_time["grant64"]) / 56.0);
+    $display("FIGURE cmd_cycles_during_scan_release_per_word %0.2f", real'(scan_time["release512"] - scan_time["release64"]) / 56.0);
+    $display("FIGURE cmd_cycles_during_scan %0d", during);
+    $display("FIGURE zero_free_wait_cycles %0d", free_wait);
+    $display("FIGURE zero_stream_delay_cycles %0d", stream_delay);
+    $display("FIGURE zero_stream_page_wait_cycles %0d", stream_span);
+  endtask
+
+  // MAP ENTRY WAITS
+  // Head 2 reads a page of one map bank on every cycle, so that bank's port is free only in its background
+  // slots, while commands keep arriving there: a grant whose walk comes back to the bank every 16 cycles,
+  // then a release of another page of the bank, whose CLEAR is queued as the map scan starts. Only the
+  // entry-wait monitor sees how long an entry waits, since forwarding keeps every outcome right.
+  localparam int DRAIN_BANK = 3;
+
+  task automatic busy_bank_window(string what, longint start, longint accepted);
+    longint lookups;
+    lookups = scoreboard.accepted_count[2] - accepted;
+    $display("map_drain: %s took %0d cycles, with %0d lookups of head 2 to map bank %0d", what, cycle - start, lookups,
+             DRAIN_BANK);
+    if (lookups < (cycle - start) * 9 / 10)
+      fail($sformatf("map_drain: %s, head 2 kept map bank %0d busy with only %0d lookups in %0d cycles", what, DRAIN_BANK,
+                     lookups, cycle - start));
+  endtask
+
+  task automatic test_map_drain();
+    int page_held;
+    int page_read;
+    longint start;
+    longint accepted;
+    max_cycles = 60000;
+    start_up(1'b1);
+    page_held = page_at(10, DRAIN_BANK, 2);
+    page_read = page_at(20, DRAIN_BANK, 5);
+    command(GRANT, 0, page_held, 1);
+    command(GRANT, 1, page_held, 1);
+    command(GRANT, 2, page_read, 1);
+
+    // head 2 alone, over four tag banks, so that the release's sweep is not held up as well
+    for (int h = 0; h < 4; h++)
+      stream_enable[h] = (h == 2);
+    for (int k = 0; k < 4; k++)
+      stream_line[2][k] = line(page_read, scramble(k), 40 + k, 2 * k);
+    stream_lines[2] = 4;
+    stream_turn[2] = 0;
+    stream_on = 1'b1;
+    wait_cycles(100);
+
+    // grant of rows 64 to 95 of every bank
+    start = cycle;
+    accepted = scoreboard.accepted_count[2];
+    command(GRANT, 3, page_at(64, 0, 0), 2048, 20000);
+    busy_bank_window("grant of 2048 pages", start, accepted);
+
+    // release and the scan that follows it, which finds nothing to fill since head 1 still holds the page
+    start = cycle;
+    accepted = scoreboard.accepted_count[2];
+    command(RELEASE, 0, page_held, 1, 60000);
+    wait_zero(60000);
+    busy_bank_window("release and map scan", start, accepted);
+
+    stream_on = 1'b0;
+    wait_completed();
+    for (int h = 0; h < 4; h++) begin
+      stream_enable[h] = 1'b1;
+      stream_lines[h] = 1;
+      stream_turn[h] = 0;
+    end
+    probe(page_held, 1);
+    probe(page_read, 1);
+    for (int row = 64; row < 96; row++)
+      probe(page_at(row, DRAIN_BANK, 0), 8);
+  endtask
+
+  // The sign-off takes twelve runs at most, so the later checks of a subject run after its first test, in the
+  // same run. map_drain is the bench target's own run, for the entry-wait monitor that only that target binds in.
+  localparam string TESTS [13] = '{"workload", "latency", "denial", "order", "release", "starve", "miss", "apb", "core_reset", "apb_reset", "zeroing",
+                                   "scan_command", "map_drain"};
 
   // RUN
   // Each test runs in its own process, which keeps every compiled process small
@@ -2461,6 +3191,7 @@ module dcu_tb;
     if (test_name == "release") begin
       test_release();
       test_sweep();
+      test_counts();
       end_run();
     end
   end
@@ -2493,6 +3224,7 @@ module dcu_tb;
     #0.1;
     if (test_name == "core_reset") begin
       test_core_reset();
+      test_first_ready();
       test_command_reset();
       end_run();
     end
@@ -2516,8 +3248,16 @@ module dcu_tb;
 
   initial begin
     #0.1;
-    if (test_name == "counts") begin
-      test_counts();
+    if (test_name == "scan_command") begin
+      test_scan_command();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.1;
+    if (test_name == "map_drain") begin
+      test_map_drain();
       end_run();
     end
   end
diff --git a/tb/dcu_tb_checker.sv b/tb/dcu_tb_checker.sv
index 4562bbe..c4ff03e 100644
--- a/tb/dcu_tb_checker.sv
+++ b/tb/dcu_tb_checker.sv
@@ -93,6 +93,7 @@ package dcu_tb_checker_pkg;
     int zero_page;
     int zero_next [int];
     int zero_completions [int];
+    longint zero_started_at [int];
     longint zero_done_at [int];
     int zero_commands [$];
     int zero_filled [$];
@@ -167,6 +168,7 @@ package dcu_tb_checker_pkg;
       zero_page = -1;
       zero_next.delete();
       zero_completions.delete();
+      zero_started_at.delete();
       zero_done_at.delete();
       zero_commands.delete();
       zero_filled.delete();
@@ -557,6 +559,7 @@ package dcu_tb_checker_pkg;
         fail($sformatf("zero fill of page %0d started before the completions of the page before it", page));
       if (block == 0) begin
         zero_page = page;
+        zero_started_at[page] = now;
         check_uncached(page);
       end
       if (block != 0 && zero_commands.size() > 0 && zero_commands[zero_commands.size() - 1] != page)
diff --git a/tb/dcu_tb_map_wait.sv b/tb/dcu_tb_map_wait.sv
new file mode 100644
index 0000000..c73f9a2
--- /dev/null
+++ b/tb/dcu_tb_map_wait.sv
@@ -0,0 +1,79 @@
+`timescale 1ns/1ps
+
+module dcu_tb_map_wait;
+  localparam int BANKS = 8;
+  localparam int ENTRIES = 3;
+  localparam longint WAIT_LIMIT = 330;  // five background slots, each within 66 cycles
+
+  logic [ENTRIES-1:0] entry_valid [BANKS];
+  logic [ENTRIES-1:0] drain_select [BANKS];
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    assign entry_valid[b] = dcu_tb.dut.g_map[b].map_bank.entry_valid;
+    assign drain_select[b] = dcu_tb.dut.g_map[b].map_bank.drain_select;
+  end
+
+  // ENTRY WAITS
+  // A wait counts the cycles from the first with the entry valid to its drain cycle, both included. A drain
+  // that keeps the entry valid with a newer word of its row ends one wait, and the next starts a cycle later.
+  longint valid_since [BANKS][ENTRIES];
+  longint wait_max;
+  int wait_max_bank;
+  int wait_max_entry;
+  longint waits_seen;
+
+  initial begin
+    for (int b = 0; b < BANKS; b++)
+      for (int i = 0; i < ENTRIES; i++)
+        valid_since[b][i] = -1;
+    wait_max = 0;
+    wait_max_bank = -1;
+    wait_max_entry = -1;
+    waits_seen = 0;
+  end
+
+  function automatic void note_wait(int bank, int entry, longint length, string how);
+    if (length > wait_max) begin
+      wait_max = length;
+      wait_max_bank = bank;
+      wait_max_entry = entry;
+    end
+    if (length > WAIT_LIMIT)
+      dcu_tb.fail($sformatf("map bank %0d entry %0d %s %0d cycles, above the limit of %0d", bank, entry, how, length,
+                            WAIT_LIMIT));
+  endfunction
+
+  always @(negedge dcu_tb.clk) begin
+    for (int b = 0; b < BANKS; b++)
+      for (int i = 0; i < ENTRIES; i++) begin
+        if (!dcu_tb.rst_n || entry_valid[b][i] !== 1'b1) begin
+          valid_since[b][i] = -1;
+        end else begin
+          if (valid_since[b][i] < 0)
+            valid_since[b][i] = dcu_tb.cycle;
+          if (drain_select[b][i] === 1'b1) begin
+            note_wait(b, i, dcu_tb.cycle - valid_since[b][i] + 1, "drained after waiting");
+            waits_seen++;
+            valid_since[b][i] = -1;
+          end
+        end
+      end
+  end
+
+  // END OF RUN
+  // An entry still waiting counts with its wait so far.
+  always @(dcu_tb.run_ending) begin
+    for (int b = 0; b < BANKS; b++)
+      for (int i = 0; i < ENTRIES; i++)
+        if (valid_since[b][i] >= 0)
+          note_wait(b, i, dcu_tb.cycle - valid_since[b][i] + 1, "still waiting at the end of the run after");
+    if (wait_max_bank >= 0)
+      $display("map entry waits: %0d drained, longest %0d cycles in map bank %0d entry %0d", waits_seen, wait_max,
+               wait_max_bank, wait_max_entry);
+    $display("FIGURE map_entry_wait_max %0d", wait_max);
+  end
+endmodule
+
+// The monitor reads registers inside every map bank, so only the bench's make target binds it in. The
+// sign-off's bench also runs on netlists, which have no such registers.
+bind dcu_tb dcu_tb_map_wait map_wait ();
