# Protocol models (Murphi, checked with rumur)

MODEL_BUILD := build/model
MODEL_RUN := MODEL_THREADS=2 MODEL_TIMEOUT=300 model/run_model.sh $(MODEL_BUILD)

.PHONY: model model-fail

# Check both models at their sizes
model:
	$(MODEL_RUN) messages model/alloc_messages.m
	$(MODEL_RUN) messages_3in model/alloc_messages.m INPUTS=3 PRIORITIES=1
	$(MODEL_RUN) pipeline model/alloc_pipeline.m

# Show that every broken rule is caught
model-fail:
	$(MODEL_RUN) fail_chain_any model/alloc_messages.m expect-fail BREAK_CHAIN_ANY=true
	$(MODEL_RUN) fail_no_urgent model/alloc_messages.m expect-fail BREAK_NO_URGENT=true
	$(MODEL_RUN) fail_grant_any model/alloc_messages.m expect-fail BREAK_GRANT_ANY=true
	$(MODEL_RUN) fail_reserve model/alloc_messages.m expect-fail INPUTS=3 PRIORITIES=1 BREAK_RESERVE=true
	$(MODEL_RUN) fail_later_fresh model/alloc_pipeline.m expect-fail BREAK_LATER_FRESH=true
	$(MODEL_RUN) fail_no_drop model/alloc_pipeline.m expect-fail BREAK_NO_DROP=true
	$(MODEL_RUN) fail_pointer_any model/alloc_pipeline.m expect-fail BREAK_POINTER_ANY=true
	$(MODEL_RUN) fail_pointer_early model/alloc_pipeline.m expect-fail BREAK_POINTER_EARLY=true
