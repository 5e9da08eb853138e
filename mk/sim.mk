# Testbench runs with Verilator

SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 4
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_TB := $(wildcard tb/*.sv tb/*.svh)
SIM_RUNS := workload latency random random2 contention limits disable resets apb tap_bist bist_traffic model_cases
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

# One run passes when its last line is BENCH PASS
sim-%: $(SIM_DIR)/obj/lagan_xbar_tb
	@echo "sim: $* started"
	@start=$$(date +%s%N); \
	$(SIM_DIR)/obj/lagan_xbar_tb $(or $(SIM_ARGS_$*),+test=$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep "^FIGURE" $(SIM_DIR)/$*.log || true; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/$*.log | tail -1)" = "BENCH PASS" ] && \
		! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(SIM_DIR)/$*.log; then \
		echo "sim: $* PASS in $$milliseconds ms"; \
	else \
		grep "^ERROR" $(SIM_DIR)/$*.log | head -10; \
		echo "sim: $* FAIL in $$milliseconds ms (log $(SIM_DIR)/$*.log)"; \
		exit 1; \
	fi

sim:
	@failed=0; \
	for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; \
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
