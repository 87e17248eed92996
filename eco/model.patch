diff --git a/model/map_pipeline.m b/model/map_pipeline.m
index 114ae22..b99fb93 100644
--- a/model/map_pipeline.m
+++ b/model/map_pipeline.m
@@ -4,13 +4,18 @@ const
   SLOTS: 1;        -- pages a word, 8 in the design
   ENTRIES: 2;      -- pending-update buffer, 3 in the design
   WAIT_LIMIT: 2;   -- background wait before the hold, 63 in the design
+  ENTRY_WAIT: 2;   -- accesses served to others while an entry waits, 4 in the design
+  COMMAND_WAIT: 5; -- cycles to a command's read, counting the read, WAIT_LIMIT + 3
 
 type
   row_t: scalarset(ROWS);
   slot_t: scalarset(SLOTS);
   index_t: 0..ENTRIES-1;
   count_t: 0..ENTRIES+1;
-  wait_t: 0..WAIT_LIMIT+2;
+  wait_t: 0..WAIT_LIMIT;
+  refused_t: 0..WAIT_LIMIT+2;
+  overtaken_t: 0..ENTRY_WAIT+1;
+  command_wait_t: 0..COMMAND_WAIT;
 
   page_state_t: enum { FREE, ALLOCATED, RELEASING, ZEROING };
   op_t: enum { MAP_READ, MAP_GRANT, MAP_MARK, MAP_CLEAR, MAP_FREE };
@@ -33,6 +38,9 @@ var
     valid: boolean;
     row: row_t;
     word: word_t;
+    passed: boolean;         -- passed over by a command read
+    due: boolean;            -- passed over twice
+    overtaken: overtaken_t;  -- accesses served to others since it became valid or last drained
   end;
   write: record        -- staged write, the buffer's write port
     valid: boolean;
@@ -69,8 +77,10 @@ var
     op: op_t;
     row: row_t;
     mask: mask_t;
+    wait: command_wait_t;  -- cycles waited for the read
   end;
-  wait: wait_t;
+  wait: wait_t;            -- the design's counter, which stops at its limit
+  refused: refused_t;      -- cycles in a row that background work was refused the port
 
   -- map as the commands define it
   golden: array[row_t] of word_t;
@@ -143,6 +153,27 @@ begin
   return word[s];
 end;
 
+-- due entries first, then passed ones, then any, the lowest index within a class
+function drain_choice(): index_t;
+begin
+  for i: index_t do
+    if entry[i].valid & entry[i].due then
+      return i;
+    endif;
+  endfor;
+  for i: index_t do
+    if entry[i].valid & entry[i].passed then
+      return i;
+    endif;
+  endfor;
+  for i: index_t do
+    if entry[i].valid then
+      return i;
+    endif;
+  endfor;
+  error "drain with no valid entry";
+end;
+
 procedure clear_issue();
 begin
   issue.valid := false;
@@ -162,6 +193,8 @@ procedure edge(next: tag_path_t);
     match: boolean;
     pending: boolean;
     served: boolean;
+    starve_reset: boolean;
+    drain_due: boolean;
     full: boolean;
     staged_valid: boolean;
     staged_row: row_t;
@@ -174,24 +207,21 @@ procedure edge(next: tag_path_t);
     undefine drain_index;
 
     -- port use in the cycle that ends at this edge
+    -- An entry that two command reads have passed over drains before the next one.
+    drain_due := exists i: index_t do entry[i].valid & entry[i].due endexists;
     if issue.valid then
       port := PORT_LOOKUP;
-    elsif command.state = COMMAND_WAITING & entry_count() + write_count() < ENTRIES then
+    elsif command.state = COMMAND_WAITING & !drain_due & entry_count() + write_count() < ENTRIES then
       port := PORT_COMMAND;
     elsif exists i: index_t do entry[i].valid endexists then
       port := PORT_DRAIN;
-      found := false;
-      for i: index_t do
-        if entry[i].valid & !found then
-          drain_index := i;
-          found := true;
-        endif;
-      endfor;
+      drain_index := drain_choice();
     else
       port := PORT_IDLE;
     endif;
     pending := command.state = COMMAND_WAITING | exists i: index_t do entry[i].valid endexists;
     served := port = PORT_COMMAND | port = PORT_DRAIN;
+    starve_reset := port = PORT_COMMAND | (port = PORT_DRAIN & command.state != COMMAND_WAITING);
     full := entry_count() + write_count() >= ENTRIES;
 
     -- tag compare at k+4 takes the verdict loaded at k+3
@@ -227,9 +257,26 @@ procedure edge(next: tag_path_t);
       endif;
     endswitch;
 
-    -- drain: the lowest valid entry in one write, freed at this edge
+    -- entry ages
+    for i: index_t do
+      if entry[i].valid then
+        if port = PORT_COMMAND then
+          entry[i].due := entry[i].due | entry[i].passed;
+          entry[i].passed := true;
+        endif;
+        if port = PORT_COMMAND | (port = PORT_DRAIN & i != drain_index) then
+          entry[i].overtaken := entry[i].overtaken + 1;
+        endif;
+      endif;
+    endfor;
+
+    -- drain: the chosen entry in one write, freed at this edge
+    -- The drain ends the entry's wait even when a newer word of its row keeps it valid.
     if port = PORT_DRAIN then
       sram[entry[drain_index].row] := entry[drain_index].word;
+      entry[drain_index].passed := false;
+      entry[drain_index].due := false;
+      entry[drain_index].overtaken := 0;
     endif;
 
     -- buffer entries: the staged write replaces its row's entry or takes the first free one
@@ -243,9 +290,8 @@ procedure edge(next: tag_path_t);
     endfor;
     if port = PORT_DRAIN then
       if !(write.valid & entry[drain_index].row = write.row) then
+        undefine entry[drain_index];
         entry[drain_index].valid := false;
-        undefine entry[drain_index].row;
-        undefine entry[drain_index].word;
       endif;
     endif;
     if write.valid & !match then
@@ -255,6 +301,9 @@ procedure edge(next: tag_path_t);
           entry[i].valid := true;
           entry[i].row := write.row;
           entry[i].word := write.word;
+          entry[i].passed := false;
+          entry[i].due := false;
+          entry[i].overtaken := 0;
           found := true;
         endif;
       endfor;
@@ -286,9 +335,13 @@ procedure edge(next: tag_path_t);
     switch command.state
     case COMMAND_OFFERED:
       command.state := COMMAND_WAITING;
+      command.wait := 0;
     case COMMAND_WAITING:
       if port = PORT_COMMAND then
         command.state := COMMAND_CHECK;
+        undefine command.wait;
+      else
+        command.wait := command.wait + 1;
       endif;
     case COMMAND_CHECK:
       undefine command;
@@ -327,14 +380,22 @@ procedure edge(next: tag_path_t);
     endif;
 
     -- hold: starved background work, or a full buffer
-    -- The design's wait counter stops at its limit, which is the model's wait capped at WAIT_LIMIT.
-    hold := full | (wait >= WAIT_LIMIT & !hold & !served);
-    if served | !pending then
+    -- A drain while a command waits leaves the counter running, so the drains ahead of the command's read
+    -- come within its bound.
+    hold := full | (wait = WAIT_LIMIT & !hold & !starve_reset);
+    if starve_reset | !pending then
       wait := 0;
-    else
-      assert wait < WAIT_LIMIT + 2 "background work starved past its hold";
+    elsif wait < WAIT_LIMIT then
       wait := wait + 1;
     endif;
+
+    -- background work refused the port
+    if served | !pending then
+      refused := 0;
+    else
+      assert refused < WAIT_LIMIT + 2 "background work starved past its hold";
+      refused := refused + 1;
+    endif;
   end;
 
 ruleset r: row_t; s: slot_t do
@@ -406,6 +467,7 @@ begin
   undefine command;
   command.state := COMMAND_EMPTY;
   wait := 0;
+  refused := 0;
 end;
 
 -- BUFFER TABLE
@@ -424,3 +486,15 @@ invariant "buffer over the SRAM gives the map"
       mapped(r, s) = golden[r][s]
     endforall
   endforall;
+
+-- WAITS
+-- Two command reads and a drain of each other entry can go ahead of an entry, which gives the design's 4.
+-- With two entries the other one drains ahead only while the buffer is full, and the full hold then keeps
+-- lookups off the next two cycles, so at most one read comes before the entry drains.
+invariant "entry waits at most ENTRY_WAIT accesses"
+  forall i: index_t do
+    entry[i].valid -> entry[i].overtaken <= ENTRY_WAIT
+  endforall;
+
+invariant "command reads within COMMAND_WAIT cycles"
+  command.state = COMMAND_WAITING -> command.wait < COMMAND_WAIT;
diff --git a/model/model.mk b/model/model.mk
index 95c33c7..8391ffe 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -43,6 +43,7 @@ model-mutants:
 	$(call model_mutant,release_protocol,no-second-drain,'s/^  sequencer.phase = DRAIN_ALL & forall.*/  sequencer.phase = DRAIN_ALL/')
 	$(call model_mutant,release_protocol,no-rule-5,'s/^  if map\[p\].state = RELEASING & release_active() then/  if false then/')
 	$(call model_mutant,release_protocol,single-writer-sweep,'s/^        only := forall g.*/        only := true;/')
+	$(call model_mutant,release_protocol,no-rescan,'s/^    zero.rescan := true;$$/    zero.rescan := false;/')
 	$(call model_mutant,map_pipeline,free-before-write,'s/^      word := merged(read.row. read.data);$$/& if port = PORT_DRAIN then if entry[drain_index].row = read.row \& !(write.valid \& write.row = read.row) then word := read.data; endif; endif;/')
 	$(call model_mutant,map_pipeline,command-without-forwarding,'s/^      word := merged(command.row. read.data);$$/      word := read.data;/')
 	$(call model_mutant,map_pipeline,older-entry-wins,'s/^  if write.valid & write.row = row then$$/  if write.valid \& write.row = row \& !(exists i: index_t do entry[i].valid \& entry[i].row = row endexists) then/')
@@ -52,3 +53,16 @@ model-mutants:
 	$(call model_mutant,map_pipeline,tag-drops-held-lookup,'s/^    tag_transport.valid := issue.valid;$$/    tag_transport.valid := issue.valid \& !hold;/')
 	$(call model_mutant,map_pipeline,no-hold,'s/^    hold := full .*/    hold := false;/')
 	$(call model_mutant,map_pipeline,last-entry-unused,'$$a invariant "last entry never written" !entry[ENTRIES-1].valid;')
+	$(call model_mutant,map_pipeline,drain-lowest-first,'s/^    if entry.i..valid & entry.i..\(due\|passed\) then$$/    if false then/')
+	$(call model_mutant,map_pipeline,read-before-due-drain,'s/ & !drain_due & / \& /')
+	$(call model_mutant,map_pipeline,drain-resets-wait,'s/^    starve_reset := .*/    starve_reset := served;/')
+# A copy that asserts that a command never ends during one phase of the zero engine, or that the engine never reads or frees during a command, must fail, so the model runs the two side by side.
+	$(call model_mutant,release_protocol,grant-ends-during-scan,'/^  case GRANTING:$$/{n;s/^    finish_command();$$/    assert zero.phase != Z_SCAN "grant ends during a scan"; finish_command();/;}')
+	$(call model_mutant,release_protocol,grant-ends-during-fill,'/^  case GRANTING:$$/{n;s/^    finish_command();$$/    assert zero.phase != Z_FILL "grant ends during a fill"; finish_command();/;}')
+	$(call model_mutant,release_protocol,grant-ends-during-free,'/^  case GRANTING:$$/{n;s/^    finish_command();$$/    assert zero.phase != Z_FREE "grant ends during a free"; finish_command();/;}')
+	$(call model_mutant,release_protocol,flip-during-scan,'s/^    epoch.sequencer.head. := 1 - epoch.sequencer.head.;$$/    assert zero.phase != Z_SCAN "mark walk ends during a scan"; &/')
+	$(call model_mutant,release_protocol,release-ends-during-scan,'s/^    start_zero_scan();$$/    assert zero.phase != Z_SCAN "release ends during a scan"; start_zero_scan();/')
+	$(call model_mutant,release_protocol,release-ends-during-fill,'s/^    start_zero_scan();$$/    assert zero.phase != Z_FILL "release ends during a fill"; start_zero_scan();/')
+	$(call model_mutant,release_protocol,release-ends-during-free,'s/^    start_zero_scan();$$/    assert zero.phase != Z_FREE "release ends during a free"; start_zero_scan();/')
+	$(call model_mutant,release_protocol,engine-reads-during-command,'s/^    assert response.op = MAP_READ "unexpected map response while scanning";$$/& assert sequencer.phase = IDLE "engine reads during a command";/')
+	$(call model_mutant,release_protocol,engine-frees-during-command,'s/^    assert response.op = MAP_FREE "unexpected map response while freeing";$$/& assert sequencer.phase = IDLE "engine frees during a command";/')
diff --git a/model/release_protocol.m b/model/release_protocol.m
index e140823..40e3b00 100644
--- a/model/release_protocol.m
+++ b/model/release_protocol.m
@@ -943,6 +943,14 @@ invariant "no other head waits on the set"
     endforall
   endforall;
 
+-- ZERO FILL
+-- A running release tells the engine to scan at its end, and one that ends during a scan makes it scan once more.
+invariant "no ZEROING page is missed by the scan"
+  forall p: page_t do
+    map[p].state = ZEROING ->
+      release_active() | (zero.phase != Z_IDLE & (zero.rescan | p >= zero.page))
+  endforall;
+
 -- DEADLOCK FREEDOM
 liveness "every command, zero fill and request completes"
   sequencer.phase = IDLE & zero.phase = Z_IDLE &
