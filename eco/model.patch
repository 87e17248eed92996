diff --git a/model/model.mk b/model/model.mk
index 95c33c7..56171c8 100644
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
@@ -52,3 +53,13 @@ model-mutants:
 	$(call model_mutant,map_pipeline,tag-drops-held-lookup,'s/^    tag_transport.valid := issue.valid;$$/    tag_transport.valid := issue.valid \& !hold;/')
 	$(call model_mutant,map_pipeline,no-hold,'s/^    hold := full .*/    hold := false;/')
 	$(call model_mutant,map_pipeline,last-entry-unused,'$$a invariant "last entry never written" !entry[ENTRIES-1].valid;')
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
