# Reset X check in four-state simulation (Icarus Verilog)

RESET_X_DIR := $(BUILD)/reset_x
RESET_X_TB := tests/reset_x/reset_x_tb.sv
RESET_X_TIMEOUT ?= 120
RESET_X_FLAGS ?=
RESET_X_REPLACE ?=
NETLIST ?=

# Kit models: the SRAM's functional view and the standard cells
RESET_X_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_MODELS := \
	$(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Take each RTL file from the first RESET_X_REPLACE folder that holds one of the same name
RESET_X_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_SOURCES = $(foreach file,$(RESET_X_RTL),$(firstword $(wildcard $(addsuffix /$(notdir $(file)),$(RESET_X_REPLACE))) $(file)))

# Compile and run the bench, then print its closing line last
# $(1) build folder, $(2) design files
# The kit's cell models print an Icarus "sorry" for every edge-sensitive ifnone path.
# Those lines only concern specify timing, which is not simulated, so they are dropped from the log.
define reset_x_run
	@mkdir -p $(1)
	@rm -f $(1)/reset_x_tb.vvp
	@echo "reset_x: compiling with $$(iverilog -V 2>&1 | head -1)"
	@for file in $(RESET_X_MODELS) $(2) $(RESET_X_TB); do \
	  [ -f $$file ] || { echo "reset_x: missing $$file"; echo "reset_x: 0 passed, 1 failed"; exit 1; }; \
	done; \
	start=$$(date +%s); \
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(1)/reset_x_tb.vvp $(RESET_X_MODELS) $(2) $(RESET_X_TB) 2>&1 \
	  | grep -v "sorry: ifnone with an edge-sensitive path" > $(1)/compile.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || [ ! -f $(1)/reset_x_tb.vvp ]; then \
	  grep -i "error" $(1)/compile.log | awk '!seen[$$0]++' | head -20; \
	  echo "reset_x: compile failed (log $(1)/compile.log)"; \
	  echo "reset_x: 0 passed, 1 failed"; \
	  exit 1; \
	fi; \
	compiled=$$(date +%s); \
	echo "reset_x: compiled in $$((compiled - start)) s, simulating"; \
	timeout $(RESET_X_TIMEOUT) vvp -n $(1)/reset_x_tb.vvp $(RESET_X_FLAGS) > $(1)/run.log 2>&1; \
	status=$$?; \
	finished=$$(date +%s); \
	grep -v -E "^reset_x: [0-9]+ passed, [0-9]+ failed$$" $(1)/run.log; \
	echo "reset_x: simulated in $$((finished - compiled)) s (log $(1)/run.log)"; \
	closing=$$(grep -E "^reset_x: [0-9]+ passed, [0-9]+ failed$$" $(1)/run.log | tail -1); \
	if [ -z "$$closing" ]; then \
	  echo "reset_x: simulation ended without a result (status $$status)"; \
	  echo "reset_x: 0 passed, 1 failed"; \
	  exit 1; \
	fi; \
	echo "$$closing"; \
	if [ $$status -ne 0 ] || ! echo "$$closing" | grep -q -E " [1-9][0-9]* passed, 0 failed$$"; then \
	  exit 1; \
	fi
endef

.PHONY: test-reset-x test-reset-x-netlist

test-reset-x:
	@echo "reset_x: RTL from design.json$(if $(RESET_X_REPLACE), with files replaced from $(RESET_X_REPLACE))"
	$(call reset_x_run,$(RESET_X_DIR)/rtl,$(RESET_X_SOURCES))

# NETLIST may list several files, for example the top's netlist and the quad's
test-reset-x-netlist:
	@if [ -z "$(NETLIST)" ]; then \
	  echo "reset_x: no netlist given, use NETLIST=path"; \
	  echo "reset_x: 0 passed, 1 failed"; \
	  exit 1; \
	fi
	@echo "reset_x: netlist $(NETLIST)"
	$(call reset_x_run,$(RESET_X_DIR)/netlist,$(NETLIST))
