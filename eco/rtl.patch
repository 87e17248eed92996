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
