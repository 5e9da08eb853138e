# APB access held across presetn, with skewed crossings to clk (Icarus Verilog)

APB_RESET_SKEW_DIR := $(BUILD)/apb_reset_skew
APB_RESET_SKEW_TB := tests/apb_reset_skew/apb_reset_skew_tb.sv
APB_RESET_SKEW_TIMEOUT ?= 120
APB_RESET_SKEW_RTL ?= rtl

# The control block's files in compile order, and the kit's clock-gate cell for the TAP
APB_RESET_SKEW_FILES := xbar_pkg xbar_scan_info_pkg xbar_sync xbar_clock_gate xbar_reset_sync xbar_reset_ctrl \
	xbar_apb_bridge xbar_regfile xbar_tap xbar_bist_ctrl xbar_control
APB_RESET_SKEW_SOURCES = $(foreach file,$(APB_RESET_SKEW_FILES),$(APB_RESET_SKEW_RTL)/$(file).sv)
APB_RESET_SKEW_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: test-apb-reset-skew

# Compile, run the sweep and judge its closing line
# Icarus prints a "sorry" for every edge-sensitive ifnone path of the cell models and for the TAP's
# constant selects. Neither changes the simulation, so both are left out of the compile log.
test-apb-reset-skew:
	@mkdir -p $(APB_RESET_SKEW_DIR)
	@rm -f $(APB_RESET_SKEW_DIR)/apb_reset_skew_tb.vvp $(APB_RESET_SKEW_DIR)/run.log
	@echo "apb_reset_skew: RTL from $(APB_RESET_SKEW_RTL), compiling with $$(iverilog -V 2>&1 | head -1)"
	@for file in $(APB_RESET_SKEW_MODELS) $(APB_RESET_SKEW_SOURCES) $(APB_RESET_SKEW_TB); do \
	  [ -f $$file ] || { echo "apb_reset_skew: missing $$file"; echo "apb_reset_skew: FAIL"; exit 1; }; \
	done; \
	iverilog -g2012 -s apb_reset_skew_tb -o $(APB_RESET_SKEW_DIR)/apb_reset_skew_tb.vvp $(APB_RESET_SKEW_MODELS) \
	  $(APB_RESET_SKEW_SOURCES) $(APB_RESET_SKEW_TB) 2>&1 \
	  | grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes" \
	  > $(APB_RESET_SKEW_DIR)/compile.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || [ ! -f $(APB_RESET_SKEW_DIR)/apb_reset_skew_tb.vvp ]; then \
	  grep -i "error" $(APB_RESET_SKEW_DIR)/compile.log | head -20; \
	  echo "apb_reset_skew: compile failed (log $(APB_RESET_SKEW_DIR)/compile.log)"; \
	  echo "apb_reset_skew: FAIL"; \
	  exit 1; \
	fi; \
	echo "apb_reset_skew: simulating 10 skew cases at 8 clk phases"; \
	start=$$(date +%s%N); \
	timeout $(APB_RESET_SKEW_TIMEOUT) vvp -n $(APB_RESET_SKEW_DIR)/apb_reset_skew_tb.vvp 2>&1 \
	  | tee $(APB_RESET_SKEW_DIR)/run.log | grep "^apb_reset_skew: "; \
	status=$${PIPESTATUS[0]}; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	closing=$$(grep -E "^apb_reset_skew: [0-9]+ passed, [0-9]+ failed$$" $(APB_RESET_SKEW_DIR)/run.log | tail -1); \
	if [ $$status -ne 0 ] || ! echo "$$closing" | grep -q -E " [1-9][0-9]* passed, 0 failed$$" || \
	  grep -q "ERROR" $(APB_RESET_SKEW_DIR)/run.log; then \
	  [ -n "$$closing" ] || echo "apb_reset_skew: simulation ended without a result (status $$status)"; \
	  echo "apb_reset_skew: FAIL in $$milliseconds ms (log $(APB_RESET_SKEW_DIR)/run.log)"; \
	  exit 1; \
	fi; \
	echo "apb_reset_skew: PASS in $$milliseconds ms"
