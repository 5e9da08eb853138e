# Protocol models (Murphi, checked with rumur) and the reference model

MODEL_BUILD := build/model
MODEL_RUN := MODEL_THREADS=2 MODEL_TIMEOUT=300 model/run_model.sh $(MODEL_BUILD)

.PHONY: model model-fail model-ref

# Check both models at their sizes
model:
	$(MODEL_RUN) messages model/alloc_messages.m
	$(MODEL_RUN) messages_3in model/alloc_messages.m INPUTS=3 PRIORITIES=1
	$(MODEL_RUN) pipeline model/alloc_pipeline.m
	$(MODEL_RUN) pipeline_iters1 model/alloc_pipeline.m ALLOC_ITERS=1 PASS_BOUND=2 FREE_BOUND=3
	$(MODEL_RUN) pipeline_iters3 model/alloc_pipeline.m ALLOC_ITERS=3 PASS_BOUND=4 FREE_BOUND=11

# Show that every broken rule is caught
model-fail:
	$(MODEL_RUN) fail_chain_any model/alloc_messages.m expect-fail BREAK_CHAIN_ANY=true
	$(MODEL_RUN) fail_no_urgent model/alloc_messages.m expect-fail BREAK_NO_URGENT=true
	$(MODEL_RUN) fail_grant_any model/alloc_messages.m expect-fail BREAK_GRANT_ANY=true
	$(MODEL_RUN) fail_wait_bound model/alloc_messages.m expect-fail "WAIT_BOUND=PASS_LIMIT + (PASS_LIMIT + 1) * (INPUTS - 1) - 1"
	$(MODEL_RUN) fail_reserve model/alloc_messages.m expect-fail INPUTS=3 PRIORITIES=1 BREAK_RESERVE=true
	$(MODEL_RUN) fail_later_fresh model/alloc_pipeline.m expect-fail BREAK_LATER_FRESH=true
	$(MODEL_RUN) fail_no_drop model/alloc_pipeline.m expect-fail BREAK_NO_DROP=true
	$(MODEL_RUN) fail_pointer_any model/alloc_pipeline.m expect-fail BREAK_POINTER_ANY=true
	$(MODEL_RUN) fail_pointer_early model/alloc_pipeline.m expect-fail BREAK_POINTER_EARLY=true
	$(MODEL_RUN) fail_pass_bound model/alloc_pipeline.m expect-fail PASS_BOUND=3
	$(MODEL_RUN) fail_free_bound model/alloc_pipeline.m expect-fail FREE_BOUND=4

# Self-test of the reference model
model-ref:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest -v test_xbar_ref
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 xbar_ref.py --scenario drops
