diff --git a/rtl/dcu_release_seq.sv b/rtl/dcu_release_seq.sv
index 8f1c797..3b47754 100644
--- a/rtl/dcu_release_seq.sv
+++ b/rtl/dcu_release_seq.sv
@@ -127,7 +127,7 @@ module dcu_release_seq (
   logic        zero_ok;
   logic        grant_seq;
   logic        grant_zero;
-  logic        map_idle;
+  logic        seq_idle;              // no sequencer command on the bus or open in a bank
 
   // RESPONSES
   logic [7:0]  response;
@@ -271,11 +271,12 @@ module dcu_release_seq (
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
@@ -454,7 +455,7 @@ module dcu_release_seq (
         end
 
         INIT_WAIT: begin
-          if (!map_idle || tag_done != 8'hFF) begin
+          if (!seq_idle || tag_done != 8'hFF) begin
             wait_count <= '0;
           end else if (waited) begin
             init_done <= 1'b1;
@@ -517,7 +518,7 @@ module dcu_release_seq (
 
         // The wait also lets the last responses pass the page total's three stages.
         WALK_WAIT: begin
-          if (!map_idle) begin
+          if (!seq_idle) begin
             wait_count <= '0;
           end else if (waited) begin
             wait_count <= '0;
