# Testbench runs with Verilator

SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 4
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_TB := $(wildcard tb/*.sv tb/*.svh)
SIM_RUNS := workload latency random random2 contention limits disable resets apb tap_bist bist_traffic model_cases uniform
SIM_ARGS_random := +test=random +seed=1
SIM_ARGS_random2 := +test=random +seed=2
SIM_PERIOD_NS := 8

# Kit models: the SRAM's functional view and the clock-gate cell
SIM_KIT := +define+FUNCTIONAL \
	$(SIM_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_CELL_MODELS)/sg13g2_udp.v \
	$(SIM_CELL_MODELS)/sg13g2_stdcell.v

SIM_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	--build-jobs $(SIM_JOBS) --top-module lagan_xbar_tb -Itb

.PHONY: sim test-bist-fault

$(SIM_DIR)/obj/lagan_xbar_tb: $(SIM_RTL) $(SIM_TB)
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) $(SIM_KIT) $(SIM_RTL) tb/lagan_xbar_tb.sv --Mdir $(SIM_DIR)/obj -o lagan_xbar_tb \
		> $(SIM_DIR)/build.log 2>&1 || (tail -20 $(SIM_DIR)/build.log; exit 1)

# One run passes when its last line is BENCH PASS, and when its log holds the line given in $(5)
# $(1) binary, $(2) log, $(3) name, $(4) plusargs, $(5) required line or empty
define sim_run
@echo "sim: $(3) started"
@start=$$(date +%s%N); \
$(1) $(4) +period_ns=$(SIM_PERIOD_NS) > $(2) 2>&1; \
status=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep "^FIGURE" $(2) || true; \
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2) | tail -1)" = "BENCH PASS" ] && \
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(2) && \
	{ [ -z "$(5)" ] || grep -qxF "$(5)" $(2); }; then \
	echo "sim: $(3) PASS in $$milliseconds ms"; \
else \
	grep "^ERROR" $(2) | head -10; \
	if [ -n "$(5)" ] && ! grep -qxF "$(5)" $(2); then echo "sim: $(3) lacks the line '$(5)'"; fi; \
	echo "sim: $(3) FAIL in $$milliseconds ms (log $(2))"; \
	exit 1; \
fi
endef

sim-%: $(SIM_DIR)/obj/lagan_xbar_tb
	$(call sim_run,$(SIM_DIR)/obj/lagan_xbar_tb,$(SIM_DIR)/$*.log,$*,$(or $(SIM_ARGS_$*),+test=$*),)

sim:
	@failed=0; \
	for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; \
	exit $$failed

# Allocator iterations 2 and 3, each in its own build
SIM_ITERS := 2 3
SIM_ITERS_RUNS := $(SIM_RUNS)

.PHONY: sim-alloc-iters $(foreach iterations,$(SIM_ITERS),sim-iters$(iterations))

# $(1) iterations
define sim_iters_rules
$(SIM_DIR)/iters$(1)/obj/lagan_xbar_tb: $(SIM_RTL) $(SIM_TB)
	mkdir -p $(SIM_DIR)/iters$(1)
	$(SIM_VERILATOR) +define+XBAR_ALLOC_ITERS=$(1) $(SIM_KIT) $(SIM_RTL) tb/lagan_xbar_tb.sv \
		--Mdir $(SIM_DIR)/iters$(1)/obj -o lagan_xbar_tb \
		> $(SIM_DIR)/iters$(1)/build.log 2>&1 || (tail -20 $(SIM_DIR)/iters$(1)/build.log; exit 1)

sim-iters$(1)-%: $(SIM_DIR)/iters$(1)/obj/lagan_xbar_tb
	$$(call sim_run,$(SIM_DIR)/iters$(1)/obj/lagan_xbar_tb,$(SIM_DIR)/iters$(1)/$$*.log,iters$(1)-$$*,$$(or $$(SIM_ARGS_$$*),+test=$$*),allocator iterations $(1) (build define))

sim-iters$(1):
	@failed=0; \
	for run in $(SIM_ITERS_RUNS); do $(MAKE) --no-print-directory sim-iters$(1)-$$$$run || failed=1; done; \
	exit $$$$failed
endef

$(foreach iterations,$(SIM_ITERS),$(eval $(call sim_iters_rules,$(iterations))))

# Every run at 2 and 3 iterations, and the uniform throughput at each setting
sim-alloc-iters:
	@failed=0; \
	$(MAKE) --no-print-directory sim-uniform || failed=1; \
	for iterations in $(SIM_ITERS); do $(MAKE) --no-print-directory sim-iters$$iterations || failed=1; done; \
	for run in 1:$(SIM_DIR) $(foreach iterations,$(SIM_ITERS),$(iterations):$(SIM_DIR)/iters$(iterations)); do \
		figure=$$(grep -s '^FIGURE uniform_beats_per_cycle' $${run#*:}/uniform.log | cut -d' ' -f3); \
		[ -n "$$figure" ] || failed=1; \
		echo "sim-alloc-iters: ALLOC_ITERS $${run%%:*}, uniform traffic $${figure:-(no figure)} beats per cycle"; \
	done; \
	exit $$failed

# Planted SRAM faults: the same bench with a faulty macro model
BIST_FAULT_ARGS ?=

$(SIM_DIR)/fault/lagan_xbar_tb: $(SIM_RTL) $(SIM_TB) tests/bist_fault/faulty_sram.v
	mkdir -p $(SIM_DIR)/fault
	$(SIM_VERILATOR) $(SIM_CELL_MODELS)/sg13g2_udp.v $(SIM_CELL_MODELS)/sg13g2_stdcell.v \
		tests/bist_fault/faulty_sram.v $(SIM_RTL) tb/lagan_xbar_tb.sv --Mdir $(SIM_DIR)/fault -o lagan_xbar_tb \
		> $(SIM_DIR)/fault/build.log 2>&1 || (tail -20 $(SIM_DIR)/fault/build.log; exit 1)

test-bist-fault: $(SIM_DIR)/fault/lagan_xbar_tb
	@echo "test-bist-fault: BIST with planted faults"
	@$(SIM_DIR)/fault/lagan_xbar_tb +test=bist_fault +seed=3 $(BIST_FAULT_ARGS) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/fault/bist_fault.log 2>&1; \
	grep "bist_fault\|^ERROR" $(SIM_DIR)/fault/bist_fault.log; \
	if [ "$$(grep -v '^- ' $(SIM_DIR)/fault/bist_fault.log | tail -1)" = "BENCH PASS" ]; then \
		echo "test-bist-fault: PASS"; \
	else \
		echo "test-bist-fault: FAIL"; \
		exit 1; \
	fi
