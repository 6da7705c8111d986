# Protocol models and reference model

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection stuck --threads 4
VARIANT_FLAGS := --deadlock-detection stuck --threads 1
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-counterexamples

model: $(MODEL_BUILD)/swap_messages $(MODEL_BUILD)/swap_messages_in_order $(MODEL_BUILD)/lookup_pipeline
	@echo "model: reference model tests"
	python3 -m pytest -v -p no:cacheprovider model
	@echo "model: swap_messages"
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/swap_messages > $(MODEL_BUILD)/swap_messages.log; status=$$?; tail -n 8 $(MODEL_BUILD)/swap_messages.log; exit $$status
	@echo "model: swap_messages with host commands held behind chunk markers"
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/swap_messages_in_order > $(MODEL_BUILD)/swap_messages_in_order.log; status=$$?; tail -n 8 $(MODEL_BUILD)/swap_messages_in_order.log; exit $$status
	@echo "model: lookup_pipeline"
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/lookup_pipeline > $(MODEL_BUILD)/lookup_pipeline.log; status=$$?; tail -n 8 $(MODEL_BUILD)/lookup_pipeline.log; exit $$status

# generate and compile the verifiers
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/swap_messages_in_order.m: model/swap_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/OVERTAKE: true;/OVERTAKE: false;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/swap_messages_in_order.c: $(MODEL_BUILD)/swap_messages_in_order.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Each variant below breaks one rule of a model and must fail with the
# given message. The first four drop a rule that the models added to the
# plan, and each shows that rule's counterexample. One thread keeps the
# search order, and so the trace, the same from run to run. Arguments:
# variant name, model, sed expression, expected message.
define model_variant
.PHONY: model-variant-$(1)
model-counterexamples: model-variant-$(1)
model-variant-$(1): model/$(2).m
	@echo "variant $(1): expecting '$(4)'"
	mkdir -p $(MODEL_BUILD)/variants
	sed -e '$(3)' $$< > $(MODEL_BUILD)/variants/$(1).m
	! cmp -s $$< $(MODEL_BUILD)/variants/$(1).m
	rumur $(VARIANT_FLAGS) --output $(MODEL_BUILD)/variants/$(1).c $(MODEL_BUILD)/variants/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/variants/$(1) $(MODEL_BUILD)/variants/$(1).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/variants/$(1) > $(MODEL_BUILD)/variants/$(1).log
	grep -qE '$(4)' $(MODEL_BUILD)/variants/$(1).log
	@echo "variant $(1): failed as expected"
endef

$(eval $(call model_variant,active_from_decision,lookup_pipeline,s/ACTIVE_FROM_DECISION: true;/ACTIVE_FROM_DECISION: false;/,while the sequencer owns the table))
$(eval $(call model_variant,active_until_drained,lookup_pipeline,s/ACTIVE_UNTIL_DRAINED: true;/ACTIVE_UNTIL_DRAINED: false;/,while the sequencer owns the table))
$(eval $(call model_variant,global_write_order,lookup_pipeline,s/GLOBAL_WRITE_ORDER: true;/GLOBAL_WRITE_ORDER: false;/,against the swap_enable of its request order))
$(eval $(call model_variant,counter_queue,lookup_pipeline,s/COUNTER_QUEUE: true;/COUNTER_QUEUE: false;/,counter bank accessed twice in one cycle))
$(eval $(call model_variant,no_overlay_stall,lookup_pipeline,s/return s4_valid & is_host(s4.kind) & in_pair(s4.region) & phase = RUN & s4.offset = chunk;/return false;/,request placed inside the active chunk))
$(eval $(call model_variant,no_hold_behind_table_write,lookup_pipeline,s/^    hold_for_config := .*/    hold_for_config := false;/,table read returned a stale entry|table macro accessed twice in one cycle|table holds every accepted write))
$(eval $(call model_variant,overlay_off_before_update,lookup_pipeline,s/return phase != IDLE & phase != SWEEP & phase != SWEEP_DATA;/return phase = PLACE | phase = RUN;/,does not hold its line))
$(eval $(call model_variant,no_counter_forwarding,lookup_pipeline,s/if write_valid then sum := write_word; else sum := add_word; end;/sum := add_word;/,counters hold every media write))
$(eval $(call model_variant,sweep_starved,lookup_pipeline,s/if step = 1 & table_uses = 0 then/if step = 1 \& table_uses = 0 \& pending_count > 0 then/,every request and swap finishes))
$(eval $(call model_variant,no_chunk_hold,swap_messages,s/return in_swap(region) & marker_placed() & offset = chunk;/return false;/,host command on a line the sequencer owns))
$(eval $(call model_variant,chunk_does_not_wait,swap_messages,s/phase = WAIT & issue_list\[0\].kind = MARKER/phase = WAIT/,chunk read ahead of an earlier host command))
$(eval $(call model_variant,overlay_boundary,swap_messages,s/in_swap(region) & offset < chunk then/in_swap(region) \& offset <= chunk then/,host read returned stale data))
$(eval $(call model_variant,chunk_waits_for_later,swap_messages,s/OVERTAKE: true;/OVERTAKE: false;/;s/phase = WAIT & issue_list\[0\].kind = MARKER/phase = WAIT \& list_count = 1/,deadlock))
