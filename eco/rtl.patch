diff --git a/rtl/dcu_map_bank.sv b/rtl/dcu_map_bank.sv
index b48ee7d..3699399 100644
--- a/rtl/dcu_map_bank.sv
+++ b/rtl/dcu_map_bank.sv
@@ -68,13 +68,14 @@ module dcu_map_bank #(
   logic                  port_free;
   logic                  room;
   logic                  init_write;
-  logic                  command_read;
-  logic                  drain;
+  (* keep *) logic                  command_read;
+  (* keep *) logic                  drain;
   logic                  init_last;
   logic [COUNT_BITS-1:0] entry_count;
   logic [5:0]            starve_count;
   logic                  background_pending;
   logic                  background_served;
+  logic                  starve_reset;
   logic                  starved;
 
   // SRAM PORT
@@ -104,7 +105,11 @@ module dcu_map_bank #(
   logic [BUFFER_DEPTH-1:0] entry_write;
   logic [BUFFER_DEPTH-1:0] entry_match;
   logic [BUFFER_DEPTH-1:0] entry_free_first;
-  logic [BUFFER_DEPTH-1:0] drain_select;
+  logic [BUFFER_DEPTH-1:0] entry_passed;     // passed over by a command read
+  logic [BUFFER_DEPTH-1:0] entry_due;        // passed over twice
+  logic                    drain_due;
+  logic [BUFFER_DEPTH-1:0] drain_pick;
+  (* keep *) logic [BUFFER_DEPTH-1:0] drain_select;
   logic [7:0]              drain_row;
   logic [55:0]             drain_word;
 
@@ -140,7 +145,9 @@ module dcu_map_bank #(
   assign port_free = ~lookup_valid;
   assign room = (entry_count + COUNT_BITS'(write_valid)) < COUNT_BITS'(BUFFER_DEPTH);
   assign init_write = port_free & init_active;
-  assign command_read = port_free & ~init_active & command_waiting & room;
+  // An entry that two command reads have passed over drains before the next one.
+  assign drain_due = |entry_due;
+  assign command_read = port_free & ~init_active & command_waiting & room & ~drain_due;
   assign drain = port_free & ~init_active & ~command_read & (|entry_valid);
   assign init_last = init_write & (init_row == 8'hFF);
 
@@ -148,6 +155,10 @@ module dcu_map_bank #(
   assign background_served = init_write | command_read | drain;
   assign starved = starve_count == STARVE_LIMIT;
 
+  // A drain while a command waits leaves the wait count running, so that the command's read still comes
+  // within the background bound after the drains that go ahead of it.
+  assign starve_reset = init_write | command_read | (drain & ~command_waiting);
+
   // A full buffer, counting the staged write, holds off lookups so that an entry drains, and background
   // work that has waited 64 cycles holds them off for one port slot.
   always_ff @(posedge clk) begin
@@ -155,13 +166,13 @@ module dcu_map_bank #(
       starve_count <= '0;
       hold <= 1'b0;
     end else begin
-      if (background_served || !background_pending) begin
+      if (starve_reset || !background_pending) begin
         starve_count <= '0;
       end else if (!starved) begin
         starve_count <= starve_count + 6'd1;
       end
       hold <= (entry_count + COUNT_BITS'(write_valid) >= COUNT_BITS'(BUFFER_DEPTH))
-            | (starved & ~hold & ~background_served);
+            | (starved & ~hold & ~starve_reset);
     end
   end
 
@@ -396,6 +407,10 @@ module dcu_map_bank #(
   end
 
   // ENTRY ENABLES
+  // The oldest entry drains first. Each command writes one entry at most, so an entry that has been passed
+  // over more often is older.
+  assign drain_pick = drain_due ? entry_due : (|entry_passed) ? entry_passed : entry_valid;
+
   always_comb begin
     logic found;
     logic draining;
@@ -406,8 +421,8 @@ module dcu_map_bank #(
       entry_match[i] = entry_valid[i] & (entry_row[i] == write_row);
       entry_free_first[i] = ~entry_valid[i] & ~found;
       found = found | ~entry_valid[i];
-      drain_select[i] = drain & entry_valid[i] & ~draining;
-      draining = draining | entry_valid[i];
+      drain_select[i] = drain & drain_pick[i] & ~draining;
+      draining = draining | drain_pick[i];
     end
     entry_write = {BUFFER_DEPTH{write_valid}} & ((|entry_match) ? entry_match : entry_free_first);
   end
@@ -422,6 +437,17 @@ module dcu_map_bank #(
     end
   end
 
+  // A drain ends an entry's wait, also when a newer word of its row keeps the entry valid.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_passed <= '0;
+      entry_due <= '0;
+    end else begin
+      entry_passed <= (entry_passed | (entry_valid & {BUFFER_DEPTH{command_read}})) & ~drain_select;
+      entry_due <= (entry_due | (entry_passed & {BUFFER_DEPTH{command_read}})) & ~drain_select;
+    end
+  end
+
   // PENDING-UPDATE REGISTER ARRAY
   // One-hot entry enables on gated clocks, the register array of "Specialist Regfiles",
   // the Register class.
diff --git a/rtl/dcu_release_seq.sv b/rtl/dcu_release_seq.sv
index 8f1c797..7493af5 100644
--- a/rtl/dcu_release_seq.sv
+++ b/rtl/dcu_release_seq.sv
@@ -124,10 +124,12 @@ module dcu_release_seq (
   logic        seq_wants;
   logic [7:0]  seq_banks;
   logic        seq_ok;
+  logic [2:0]  zero_ahead;            // banks from the walk's bank on to the zero engine's
+  logic        zero_wants;
   logic        zero_ok;
   logic        grant_seq;
   logic        grant_zero;
-  logic        map_idle;
+  logic        seq_idle;              // no sequencer command on the bus or open in a bank
 
   // RESPONSES
   logic [7:0]  response;
@@ -180,14 +182,19 @@ module dcu_release_seq (
   assign accepted = out_valid & map_cmd_ready;
   assign out_free = (out_valid == '0);
   assign seq_ok = seq_wants & ~|(seq_banks & bank_full);
-  assign zero_ok = zmap_valid & bank_empty[zmap_bank];
+
+  // A zero engine command waits while its bank is one of the four that the walk takes next. The walk then
+  // never meets an open scan read, and the two never fall into step; the engine goes once the walk has passed.
+  assign zero_ahead = zmap_bank - walk_word[2:0];
+  assign zero_wants = zmap_valid & ~((state == WALK) & ~zero_ahead[2]);
+  assign zero_ok = zero_wants & bank_empty[zmap_bank];
 
   // When both sides wait, the side whose turn it is goes first, even if its bank is not ready yet.
   always_comb begin
     grant_seq = 1'b0;
     grant_zero = 1'b0;
     if (out_free) begin
-      if (seq_wants && zmap_valid) begin
+      if (seq_wants && zero_wants) begin
         grant_zero = turn_zero & zero_ok;
         grant_seq = ~turn_zero & seq_ok;
       end else begin
@@ -271,11 +278,12 @@ module dcu_release_seq (
     end
   end
 
+  // A zero engine command on the bus is left out, as its open commands are, so a command never waits for a scan.
   always_comb begin
-    map_idle = (out_valid == '0);
+    seq_idle = (out_valid == '0) | out_zero;
     for (int b = 0; b < 8; b++) begin
       if (open_count[b] != '0) begin
-        map_idle = 1'b0;
+        seq_idle = 1'b0;
       end
     end
   end
@@ -454,7 +462,7 @@ module dcu_release_seq (
         end
 
         INIT_WAIT: begin
-          if (!map_idle || tag_done != 8'hFF) begin
+          if (!seq_idle || tag_done != 8'hFF) begin
             wait_count <= '0;
           end else if (waited) begin
             init_done <= 1'b1;
@@ -517,7 +525,7 @@ module dcu_release_seq (
 
         // The wait also lets the last responses pass the page total's three stages.
         WALK_WAIT: begin
-          if (!map_idle) begin
+          if (!seq_idle) begin
             wait_count <= '0;
           end else if (waited) begin
             wait_count <= '0;
