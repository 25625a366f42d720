# Protocol models, checked with rumur (Debian package rumur)

# Keep the including makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --pack-state off --colour off --set-capacity 134217728
MODEL_CFLAGS := -O2 -mcx16

MODEL_TARGETS := model-messages model-messages-reset-early model-messages-repeat-late \
	model-messages-spm-early model-messages-hit-at-arrival model-pipeline model-pipeline-no-distance-four model-pipeline-back-to-back \
	model-pipeline-empty-early

.PHONY: model model-tool $(MODEL_TARGETS)

model: $(MODEL_TARGETS)
	@echo "model: both models pass and every variant gives its counterexample"
	@cat $(MODEL_OUT)/*.summary

$(MODEL_TARGETS): SHELL := /bin/bash

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Variant source: $(1) run name, $(2) model, $(3) constant line, $(4) replacement
define model_variant_source
	sed 's/^  $(3)$$/  $(4)/' $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	@if cmp -s $(MODEL_SRC)/$(2).m $(MODEL_OUT)/$(1).m; then \
		echo "$(1): '$(3)' not found in $(2).m"; exit 1; fi
endef

# Generate, compile and run: $(1) run name, $(2) source, $(3) deadlock detection, $(4) threads. The
# checker's exit status is written with || because the including makefile's shell stops at the first
# failing command.
define model_build_run
	rumur $(MODEL_RUMUR_FLAGS) --threads $(4) --deadlock-detection $(3) -o $(MODEL_OUT)/$(1).c $(2)
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@TIMEFORMAT='%R'; { time timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$(1) \
		> $(MODEL_OUT)/$(1).log 2>&1 && echo 0 > $(MODEL_OUT)/$(1).status \
		|| echo $$? > $(MODEL_OUT)/$(1).status; } 2> $(MODEL_OUT)/$(1).time
endef

# Pass check: exit 0, no error, within the time limit
define model_expect_pass
	@status=$$(cat $(MODEL_OUT)/$(1).status); seconds=$$(cat $(MODEL_OUT)/$(1).time); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log); \
	if [ "$$status" = 124 ]; then \
		echo "$(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
		grep -A3 'error trace for' $(MODEL_OUT)/$(1).log; \
		echo "$(1): FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; fi; \
	echo "$(1): pass, $$states, $$seconds s" | tee $(MODEL_OUT)/$(1).summary
endef

# Expected failure: the checker must stop on the named property and the trace must hold $(3). Variants
# run on one thread, which searches breadth first, so the shortest counterexample is the one reported.
define model_expect_failure
	@status=$$(cat $(MODEL_OUT)/$(1).status); seconds=$$(cat $(MODEL_OUT)/$(1).time); \
	if [ "$$status" = 0 ] || [ "$$status" = 124 ]; then \
		echo "$(1): FAIL, no counterexample (exit $$status)"; exit 1; fi; \
	if ! grep -A3 'error trace for' $(MODEL_OUT)/$(1).log | grep -q '$(2)'; then \
		grep -A3 'error trace for' $(MODEL_OUT)/$(1).log; \
		echo "$(1): FAIL, stopped on another property than '$(2)'"; exit 1; fi; \
	if ! grep -q '$(3)' $(MODEL_OUT)/$(1).log; then \
		echo "$(1): FAIL, trace does not contain '$(3)'"; exit 1; fi; \
	steps=$$(grep -c '^Rule ' $(MODEL_OUT)/$(1).log); \
	echo "$(1): counterexample as expected ($(2), $$steps steps), $$seconds s" \
		| tee $(MODEL_OUT)/$(1).summary
endef

# Message model

model-messages: model-tool
	$(call model_build_run,gsd_messages,$(MODEL_SRC)/gsd_messages.m,stuck,$(MODEL_THREADS))
	$(call model_expect_pass,gsd_messages)

model-messages-reset-early: model-tool | model-messages
	$(call model_variant_source,messages_reset_early,gsd_messages,RESET_WAITS_FOR_MESH: true;,RESET_WAITS_FOR_MESH: false;)
	$(call model_build_run,messages_reset_early,$(MODEL_OUT)/messages_reset_early.m,stuck,1)
	$(call model_expect_failure,messages_reset_early,at most one outstanding request,tile_response.pre_reset:true)

model-messages-repeat-late: model-tool | model-messages-reset-early
	$(call model_variant_source,messages_repeat_late,gsd_messages,STALE_REACHES_CHECK_FIRST: true;,STALE_REACHES_CHECK_FIRST: false;)
	$(call model_build_run,messages_repeat_late,$(MODEL_OUT)/messages_repeat_late.m,stuck,1)
	$(call model_expect_failure,messages_repeat_late,at most one outstanding request,tile_response.repeated:true)

model-messages-spm-early: model-tool | model-messages-repeat-late
	$(call model_variant_source,messages_spm_early,gsd_messages,SPM_WAITS_FOR_RMW: true;,SPM_WAITS_FOR_RMW: false;)
	$(call model_build_run,messages_spm_early,$(MODEL_OUT)/messages_spm_early.m,stuck,1)
	$(call model_expect_failure,messages_spm_early,scratchpad read misses a retired add,retired:true)

model-messages-hit-at-arrival: model-tool | model-messages-spm-early
	$(call model_variant_source,messages_hit_at_arrival,gsd_messages,ARRIVING_LINE_MISSES: true;,ARRIVING_LINE_MISSES: false;)
	$(call model_build_run,messages_hit_at_arrival,$(MODEL_OUT)/messages_hit_at_arrival.m,stuck,1)
	$(call model_expect_failure,messages_hit_at_arrival,a waiting index is in exactly one waiter mask,its response is taken)

# RMW pipeline model; it has no stall, so there is no deadlock to look for

model-pipeline: model-tool | model-messages-hit-at-arrival
	$(call model_build_run,gsd_rmw_pipeline,$(MODEL_SRC)/gsd_rmw_pipeline.m,off,$(MODEL_THREADS))
	$(call model_expect_pass,gsd_rmw_pipeline)

model-pipeline-no-distance-four: model-tool | model-pipeline
	$(call model_variant_source,pipeline_no_distance_four,gsd_rmw_pipeline,FORWARD_DISTANCE_FOUR: true;,FORWARD_DISTANCE_FOUR: false;)
	$(call model_build_run,pipeline_no_distance_four,$(MODEL_OUT)/pipeline_no_distance_four.m,off,1)
	$(call model_expect_failure,pipeline_no_distance_four,write misses or repeats an add of its slot,)

model-pipeline-back-to-back: model-tool | model-pipeline-no-distance-four
	$(call model_variant_source,pipeline_back_to_back,gsd_rmw_pipeline,SAME_SLOT_BACK_TO_BACK: false;,SAME_SLOT_BACK_TO_BACK: true;)
	$(call model_build_run,pipeline_back_to_back,$(MODEL_OUT)/pipeline_back_to_back.m,off,1)
	$(call model_expect_failure,pipeline_back_to_back,write misses or repeats an add of its slot,)

model-pipeline-empty-early: model-tool | model-pipeline-back-to-back
	$(call model_variant_source,pipeline_empty_early,gsd_rmw_pipeline,EMPTY_WAITS_FOR_RMW: true;,EMPTY_WAITS_FOR_RMW: false;)
	$(call model_build_run,pipeline_empty_early,$(MODEL_OUT)/pipeline_empty_early.m,off,1)
	$(call model_expect_failure,pipeline_empty_early,an empty tile holds every retired add,)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
