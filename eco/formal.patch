diff --git a/tb/formal/dcu_map_bank_properties.sv b/tb/formal/dcu_map_bank_properties.sv
index 3b389df..189561b 100644
--- a/tb/formal/dcu_map_bank_properties.sv
+++ b/tb/formal/dcu_map_bank_properties.sv
@@ -9,6 +9,9 @@ module dcu_map_bank_properties #(
   input logic                    port_free,
   input logic                    room,
   input logic                    init_active,
+  input logic                    command_accept,
+  input logic [2:0]              cmd_op,
+  input logic                    command_busy,
   input logic                    command_waiting,
   input logic                    background_pending,
   input logic                    background_served,
@@ -16,10 +19,21 @@ module dcu_map_bank_properties #(
   input logic [BUFFER_DEPTH-1:0] entry_valid,
   input logic [7:0]              entry_row [BUFFER_DEPTH],
   input logic [BUFFER_DEPTH-1:0] entry_match,
-  input logic [BUFFER_DEPTH-1:0] entry_write
+  input logic [BUFFER_DEPTH-1:0] entry_write,
+  input logic [BUFFER_DEPTH-1:0] drain_select,
+  input logic                    drain,
+  input logic [BUFFER_DEPTH-1:0] entry_passed,
+  input logic [BUFFER_DEPTH-1:0] entry_due,
+  input logic [5:0]              starve_count,
+  input logic                    starved
 );
 
   localparam int WAIT_LIMIT = 68;
+  // Other background accesses served before an entry drains: two older entries and the two command reads
+  // that may pass over it
+  localparam int OVERTAKE_LIMIT = 4;
+  localparam int QUIET_OVERTAKE_LIMIT = 2; // the same, with no command in the bank
+  localparam logic [2:0] OP_INIT = 3'd5;
 
   logic       started = 1'b0;     // set by the first edge
   logic       hold_before = 1'b0; // hold in the cycle before
@@ -27,6 +41,15 @@ module dcu_map_bank_properties #(
   logic [6:0] background_wait;    // cycles in a row refused the port, before this one
   logic [6:0] command_wait;       // cycles that the command has waited, before this one
   logic       duplicate_row;
+  logic       commanded;          // a command has been accepted since reset
+  logic       quiet;
+  logic [BUFFER_DEPTH-1:0]      served_other;
+  // The wait counters are packed, since the trace of a failed proof cannot name an unpacked array's
+  // registers and the job then ends in an error.
+  logic [BUFFER_DEPTH-1:0][2:0] overtaken;       // accesses served to others while the entry waits
+  logic [BUFFER_DEPTH-1:0][2:0] quiet_overtaken; // the same, over quiet cycles in a row
+  logic [BUFFER_DEPTH-1:0]      overtaken_late;
+  logic [BUFFER_DEPTH-1:0]      quiet_late;
 
   always_ff @(posedge clk) begin
     started <= 1'b1;
@@ -46,6 +69,20 @@ module dcu_map_bank_properties #(
     end
   end
 
+  // The sequencer sends INIT_ALL only as the first command after reset, when the buffer is empty. Only the
+  // task entry_bound keeps this assumption.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      commanded <= 1'b0;
+    end else if (command_accept) begin
+      commanded <= 1'b1;
+    end
+
+    if (started && commanded && command_accept) begin
+      init_first: assume (cmd_op != OP_INIT);
+    end
+  end
+
   // Scan shift is off. This holds between edges as well, since the clock gate's latch is open then.
   always_comb begin
     assume (!scan_en);
@@ -70,6 +107,36 @@ module dcu_map_bank_properties #(
     end
   end
 
+  // ENTRY WAIT
+  // An entry waits from the cycle it becomes valid to its drain, and its wait is counted in background
+  // accesses served to others. A drain that leaves the entry valid with a newer word still ends the wait,
+  // since the older word has reached the SRAM. A quiet cycle has no command in the bank.
+  assign quiet = ~command_busy & ~write_valid;
+  assign served_other = {BUFFER_DEPTH{background_served}} & ~drain_select;
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < BUFFER_DEPTH; i++) begin
+      if (!rst_n || !entry_valid[i] || drain_select[i]) begin
+        overtaken[i] <= '0;
+      end else if (served_other[i] && overtaken[i] != 3'(OVERTAKE_LIMIT + 1)) begin
+        overtaken[i] <= overtaken[i] + 3'd1;
+      end
+
+      if (!rst_n || !entry_valid[i] || drain_select[i] || !quiet) begin
+        quiet_overtaken[i] <= '0;
+      end else if (served_other[i] && quiet_overtaken[i] != 3'(QUIET_OVERTAKE_LIMIT + 1)) begin
+        quiet_overtaken[i] <= quiet_overtaken[i] + 3'd1;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < BUFFER_DEPTH; i++) begin
+      overtaken_late[i] = entry_valid[i] & (overtaken[i] == 3'(OVERTAKE_LIMIT + 1));
+      quiet_late[i] = entry_valid[i] & (quiet_overtaken[i] == 3'(QUIET_OVERTAKE_LIMIT + 1));
+    end
+  end
+
   // BUFFER ROWS
   always_comb begin
     duplicate_row = 1'b0;
@@ -87,8 +154,15 @@ module dcu_map_bank_properties #(
       unique_rows: assert (!duplicate_row);
       background_bound: assert (!waiting || background_wait < 7'(WAIT_LIMIT));
       command_bound: assert (!command_waiting || command_wait < 7'(WAIT_LIMIT));
+      flags_held: assert (!rst_n || ((entry_due & ~entry_passed) == '0 && (entry_passed & ~entry_valid) == '0
+                                     && (entry_due & (entry_due - 3'd1)) == '0));
+      entry_pending: assert (!rst_n || entry_valid == '0 || background_pending);
+      wait_counted: assert (!rst_n || !command_waiting || starved || 7'(starve_count) >= command_wait);
+      entry_bound: assert (!rst_n || overtaken_late == '0);
+      quiet_bound: assert (!rst_n || quiet_late == '0);
       last_entry_written: cover (rst_n && entry_write[BUFFER_DEPTH-1]);
       command_read_refused: cover (rst_n && command_waiting && port_free && !init_active && !room);
+      due_entry_first: cover (rst_n && drain && command_waiting && room && (|entry_due));
     end
   end
 
diff --git a/tb/formal/map_buffer.sby b/tb/formal/map_buffer.sby
index 34dfac8..cb2355a 100644
--- a/tb/formal/map_buffer.sby
+++ b/tb/formal/map_buffer.sby
@@ -1,10 +1,16 @@
 [tasks]
 background_bound prove
 command_bound prove
+wait_counted prove
+flags_held prove
+entry_pending prove
 no_overflow prove
 unique_rows prove
+entry_bound prove
+quiet_bound prove
 last_entry_written cover
 command_read_refused cover
+due_entry_first cover
 
 [options]
 prove: mode prove
@@ -20,15 +26,25 @@ cover: smtbmc yices
 [script]
 # The entry registers run on gated clocks, so the job runs multiclock, with the clock as an input and the
 # clock gate as a latch. The SRAM's read data becomes a free input. Each task keeps the assumptions and its
-# own property.
+# own property, and only entry_bound keeps the assumption that INIT_ALL is the first command. command_bound
+# takes the proved wait_counted and flags_held as assumptions, since without them PDR did not decide it in
+# 25 minutes.
 read_slang --top dcu_map_bank dcu_map_bank.sv dcu_map_bank_properties.sv clock_gate_latch.sv sram_blackbox.sv
 cutpoint -blackbox
 background_bound: chformal -assert -cover -remove t:$check n:*background_bound %d
-command_bound: chformal -assert -cover -remove t:$check n:*command_bound %d
+command_bound: chformal -assert -cover -remove t:$check n:*command_bound n:*wait_counted %u n:*flags_held %u %d
+command_bound: chformal -assert2assume n:*wait_counted n:*flags_held
+wait_counted: chformal -assert -cover -remove t:$check n:*wait_counted %d
+flags_held: chformal -assert -cover -remove t:$check n:*flags_held %d
+entry_pending: chformal -assert -cover -remove t:$check n:*entry_pending %d
 no_overflow: chformal -assert -cover -remove t:$check n:*no_overflow %d
 unique_rows: chformal -assert -cover -remove t:$check n:*unique_rows %d
+entry_bound: chformal -assert -cover -remove t:$check n:*entry_bound %d
+quiet_bound: chformal -assert -cover -remove t:$check n:*quiet_bound %d
+~entry_bound: chformal -assume -remove n:*init_first
 last_entry_written: chformal -assert -cover -remove t:$check n:*last_entry_written %d
 command_read_refused: chformal -assert -cover -remove t:$check n:*command_read_refused %d
+due_entry_first: chformal -assert -cover -remove t:$check n:*due_entry_first %d
 prep -top dcu_map_bank
 
 [files]
diff --git a/tb/formal/map_buffer_report.tcl b/tb/formal/map_buffer_report.tcl
index 7258bef..b63f2cc 100644
--- a/tb/formal/map_buffer_report.tcl
+++ b/tb/formal/map_buffer_report.tcl
@@ -11,8 +11,21 @@ set claims {
     unique_rows          "no two valid entries hold the same row"
     background_bound     "background work is refused the SRAM port at most 68 cycles in a row"
     command_bound        "a waiting command reads its row within 68 cycles"
+    wait_counted         "while a command waits, the background wait counter counts every cycle or is at its limit"
+    flags_held           "only a valid entry is passed over, only a passed entry is due, and at most one entry is due"
+    entry_pending        "a valid entry keeps background work pending, so that the hold's wait counts for it"
+    entry_bound          "at most four other background accesses are served while an entry waits"
+    quiet_bound          "with no command in the bank, at most two other entries drain while an entry waits"
     last_entry_written   "the last entry of the buffer is written"
     command_read_refused "the room test refuses a command read while the port is free"
+    due_entry_first      "an entry passed over twice drains while a command that has room waits"
+}
+
+# Assumptions that only the tasks named here keep, each proved by a task of its own name where it has one
+set scoped_assumptions {
+    init_first {entry_bound}
+    wait_counted {command_bound}
+    flags_held {command_bound}
 }
 
 # TASKS OF THE JOB
@@ -47,8 +60,8 @@ foreach {name mode} $tasks {
     regexp {DONE \((\w+), rc=(\d+)\)} $text -> status
     # Time from the engine's start to the end, since a task's own clock also counts its wait for a job slot
     set seconds "?"
-    if {[regexp {SBY (\d+):(\d+):(\d+) \[[^]]*\] engine_0: starting process} $text -> h m sec]
-        && [regexp {SBY (\d+):(\d+):(\d+) \[[^]]*\] DONE} $text -> h2 m2 sec2]} {
+    if {[regexp {SBY\s+(\d+):(\d+):(\d+) \[[^]]*\] engine_0: starting process} $text -> h m sec]
+        && [regexp {SBY\s+(\d+):(\d+):(\d+) \[[^]]*\] DONE} $text -> h2 m2 sec2]} {
         set start [expr {[scan $h %d] * 3600 + [scan $m %d] * 60 + [scan $sec %d]}]
         set end [expr {[scan $h2 %d] * 3600 + [scan $m2 %d] * 60 + [scan $sec2 %d]}]
         set seconds [expr {($end - $start + 86400) % 86400}]
@@ -57,17 +70,30 @@ foreach {name mode} $tasks {
 
     # A label that matches nothing would leave the task with no property, which passes trivially.
     set model "${prefix}_$name/model/design.il"
-    if {[catch {open $model} file]} {
-        set kept 0
-    } else {
-        set kept [expr {[string first "cell \$check \\properties.$name\n" [read $file]] >= 0}]
+    set netlist ""
+    if {![catch {open $model} file]} {
+        set netlist [read $file]
         close $file
     }
-    if {!$kept} {
+    if {[string first "cell \$check \\properties.$name\n" $netlist] < 0} {
         verdict 0 "$name: $claim, property not found in the model $model"
         continue
     }
 
+    # A scoped assumption left in another task would narrow that task's proof unseen.
+    set scoped_ok 1
+    dict for {assumption owners} $scoped_assumptions {
+        if {$assumption eq $name} { continue }
+        set present [expr {[string first "cell \$check \\properties.$assumption\n" $netlist] >= 0}]
+        if {$present != ($name in $owners)} {
+            verdict 0 "$name: $claim, assumption $assumption [expr {$present ? "kept" : "missing"}] in the model $model"
+            set scoped_ok 0
+        }
+    }
+    if {!$scoped_ok} {
+        continue
+    }
+
     if {$mode eq "prove"} {
         set result [expr {$pass ? "proved" : "not proved ($status)"}]
     } elseif {$pass && [regexp {reached cover statement \S+ at \S+ step (\d+)} $text -> step]} {
