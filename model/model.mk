MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := release_protocol map_pipeline

.PHONY: model model-mutants

# BUILD
$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(dir $@)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# RUN
# A run passes only on the verifier's own pass line, so a crash or a time-out fails.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v '^	 \(thread\|[0-9]* further\)' $(MODEL_BUILD)/$$name.log | tail -n 8; \
	  if [ $$status -ne 0 ] || ! grep -q '^	No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# MUTANTS
# Each mutant removes one rule of the design from a copy of a model, and that copy must report an error.
define model_mutant
	@mkdir -p $(MODEL_BUILD)/mutants
	sed -e $(3) model/$(1).m > $(MODEL_BUILD)/mutants/$(1)-$(2).m
	@if cmp -s model/$(1).m $(MODEL_BUILD)/mutants/$(1)-$(2).m; then echo "mutant $(2) matched nothing"; exit 1; fi
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/mutants/$(1)-$(2).c $(MODEL_BUILD)/mutants/$(1)-$(2).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/mutants/$(1)-$(2) $(MODEL_BUILD)/mutants/$(1)-$(2).c -lpthread
	-timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutants/$(1)-$(2) > $(MODEL_BUILD)/mutants/$(1)-$(2).log 2>&1
	@grep -A 2 'error trace for the error' $(MODEL_BUILD)/mutants/$(1)-$(2).log | tail -n 1
	@grep -q '^	1 error(s) found' $(MODEL_BUILD)/mutants/$(1)-$(2).log || { echo "mutant $(2) was not caught"; exit 1; }
endef

model-mutants:
	$(call model_mutant,release_protocol,no-first-drain,'s/^  sequencer.phase = DRAIN & count.*/  sequencer.phase = DRAIN/')
	$(call model_mutant,release_protocol,no-second-drain,'s/^  sequencer.phase = DRAIN_ALL & forall.*/  sequencer.phase = DRAIN_ALL/')
	$(call model_mutant,release_protocol,no-rule-5,'s/^  if map\[p\].state = RELEASING & release_active() then/  if false then/')
	$(call model_mutant,release_protocol,single-writer-sweep,'s/^        only := forall g.*/        only := true;/')
	$(call model_mutant,map_pipeline,free-before-write,'s/^      word := merged(read.row. read.data);$$/& if port = PORT_DRAIN then if entry[drain_index].row = read.row \& !(write.valid \& write.row = read.row) then word := read.data; endif; endif;/')
	$(call model_mutant,map_pipeline,command-without-forwarding,'s/^      word := merged(command.row. read.data);$$/      word := read.data;/')
	$(call model_mutant,map_pipeline,older-entry-wins,'s/^  if write.valid & write.row = row then$$/  if write.valid \& write.row = row \& !(exists i: index_t do entry[i].valid \& entry[i].row = row endexists) then/')
	$(call model_mutant,map_pipeline,no-replace,'s/^      if write.valid & entry.i..valid & entry.i..row = write.row then$$/      if false then/')
	$(call model_mutant,map_pipeline,drain-drops-write,'s/^      if !(write.valid & entry.drain_index..row = write.row) then$$/      if true then/')
	$(call model_mutant,map_pipeline,no-room-no-full-hold,'s/ & entry_count() + write_count() < ENTRIES then$$/ then/' -e 's/^    full := .*/    full := false;/')
	$(call model_mutant,map_pipeline,tag-drops-held-lookup,'s/^    tag_transport.valid := issue.valid;$$/    tag_transport.valid := issue.valid \& !hold;/')
	$(call model_mutant,map_pipeline,no-hold,'s/^    hold := full .*/    hold := false;/')
	$(call model_mutant,map_pipeline,last-entry-unused,'$$a invariant "last entry never written" !entry[ENTRIES-1].valid;')
