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
	$(call model_mutant,map_pipeline,free-at-write,'s/^      word := forward(read.row. read.data);$$/& if port = PORT_DRAIN_WRITE then if buffer.entry[0].row = read.row \& buffer.count = 1 then word := read.data; endif; endif;/')
	$(call model_mutant,map_pipeline,oldest-entry-wins,'s/^            word\[s\] := buffer.entry\[i\].value\[s\];/            if word[s] = data[s] then word[s] := buffer.entry[i].value[s]; endif;/')
	$(call model_mutant,map_pipeline,no-hold,'s/^    hold := !hold & wants.*/    hold := false;/')
