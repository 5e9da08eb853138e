# CI and sign-off entry points

SIGNOFF_JOBS ?= 12
CI_OUT := $(BUILD)/ci
QUAD_PLACED_ODB = $(QUAD_DIR)/4_global.odb
TOP_SYNTH_NETLIST = $(TOP_DIR)/synth/netlist.v
QUAD_SYNTH_NETLIST = $(QUAD_DIR)/synth/netlist.v

.PHONY: ci ci-reset-x ci-function-top ci-function-quad ci-early-top ci-early-quad ci-floorplan-quad ci-unit

# Everything CI runs, in the order of the README's table
ci: ci-unit ci-function-top ci-function-quad ci-flow ci-early-quad ci-early-top ci-floorplan-quad ci-reset-x
	@echo "ci: $(words $^) passed, 0 failed"

# Sign-off of function: lock, design, bench, coverage and mutants
CI_FUNCTION ?= lock,design,bench,coverage,mutants

ci-function-top:
	signoff run signoff/lagan_xbar.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/lagan_xbar.function

ci-function-quad:
	signoff run signoff/xbar_quad.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/xbar_quad.function

# Constraints on the placed quad and on the top's synthesized netlist
ci-early-quad: ci-flow
	signoff run signoff/xbar_quad.toml --early $(QUAD_PLACED_ODB) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/xbar_quad.early

ci-early-top: $(TOP_SYNTH_NETLIST)
	signoff run signoff/lagan_xbar.toml --early $(TOP_SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/lagan_xbar.early

# Floorplan and scan targets of the placed quad
ci-floorplan-quad: ci-flow
	openroad -python -exit -threads 1 scripts/check_floorplan.py -- --level xbar_quad --odb $(QUAD_PLACED_ODB) --config flow/xbar_quad/setup.tcl --placed

# The project's own small tests
ci-unit:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Four-state reset check on both synthesized netlists
ci-reset-x: $(TOP_SYNTH_NETLIST) $(QUAD_SYNTH_NETLIST)
	$(MAKE) --no-print-directory test-reset-x-netlist NETLIST="$(TOP_SYNTH_NETLIST) $(QUAD_SYNTH_NETLIST)"

# Workload and random runs at three allocator iterations
.PHONY: ci-alloc-iters
ci: ci-alloc-iters

ci-alloc-iters:
	@$(MAKE) --no-print-directory sim-iters3-workload sim-iters3-random
