# CI and sign-off entry points

CI_OUT := $(BUILD)/ci
QUAD_PLACED_ODB = $(QUAD_DIR)/4_global.odb
TOP_SYNTH_NETLIST = $(TOP_DIR)/synth/netlist.v
QUAD_SYNTH_NETLIST = $(QUAD_DIR)/synth/netlist.v

# Checks of make ci, declared as the items of make signoff are (CI_AFTER_, CI_THREADS_). The list
# order is the priority: the unit tests take a second, then the long chains come first.
CI_ITEMS += ci-unit ci-flow ci-function-top ci-function-quad ci-synth-top ci-early-quad ci-early-top \
  ci-floorplan-quad ci-reset-x
CI_CORES ?= 15
CI_EARLY_JOBS ?= 2

# Give the top's function run most cores, because its mutants are the longest check
CI_FUNCTION_TOP_JOBS ?= 7
CI_FUNCTION_QUAD_JOBS ?= 3

# Count the quad's flow as four cores. Its sessions take eight threads, but synthesis takes one and
# placement keeps eight busy only in parts.
CI_THREADS_ci-flow := 4
CI_THREADS_ci-function-top = $(CI_FUNCTION_TOP_JOBS)
CI_THREADS_ci-function-quad = $(CI_FUNCTION_QUAD_JOBS)
CI_AFTER_ci-early-quad := ci-flow
CI_THREADS_ci-early-quad = $(CI_EARLY_JOBS)
CI_AFTER_ci-early-top := ci-synth-top
CI_THREADS_ci-early-top = $(CI_EARLY_JOBS)
CI_AFTER_ci-floorplan-quad := ci-flow
CI_AFTER_ci-reset-x := ci-flow ci-synth-top

.PHONY: ci ci-reset-x ci-function-top ci-function-quad ci-synth-top ci-early-top ci-early-quad ci-floorplan-quad ci-unit

# Run the checks side by side, each with its log, and print a failed check's log
ci:
	@mkdir -p $(CI_OUT)/logs
	@rm -f $(CI_OUT)/summary.txt $(CI_OUT)/logs/*.log
	@python3 scripts/run_items.py --name ci --make "$(MAKE)" --cores $(CI_CORES) --print-failed 0 \
	  --logs $(CI_OUT)/logs --summary $(CI_OUT)/summary.txt $(call item_specs,$(CI_ITEMS),CI)

# Sign-off of function: lock, design, bench, coverage and mutants
CI_FUNCTION ?= lock,design,bench,coverage,mutants

ci-function-top:
	signoff run signoff/lagan_xbar.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_TOP_JOBS) --out $(CI_OUT)/lagan_xbar.function

ci-function-quad:
	signoff run signoff/xbar_quad.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_QUAD_JOBS) --out $(CI_OUT)/xbar_quad.function

# Top synthesis, which the top's early run and the reset check both read
ci-synth-top: $(TOP_SYNTH_NETLIST)

# Constraints on the placed quad and on the top's synthesized netlist
ci-early-quad: ci-flow
	signoff run signoff/xbar_quad.toml --early $(QUAD_PLACED_ODB) -j $(CI_EARLY_JOBS) --out $(CI_OUT)/xbar_quad.early

ci-early-top: $(TOP_SYNTH_NETLIST)
	signoff run signoff/lagan_xbar.toml --early $(TOP_SYNTH_NETLIST) -j $(CI_EARLY_JOBS) --out $(CI_OUT)/lagan_xbar.early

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
CI_ITEMS += ci-alloc-iters
CI_THREADS_ci-alloc-iters = $(SIM_JOBS)

.PHONY: ci-alloc-iters

ci-alloc-iters:
	@$(MAKE) --no-print-directory sim-iters3-workload sim-iters3-random

CI_ITEMS += test-apb-reset-skew
CI_THREADS_test-apb-reset-skew := 1
