# Physical design flow

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_RTL_DIR ?= $(FLOW_REPO)/rtl
FLOW_THREADS ?= 6
FLOW_MODES := func shift capture bist
OPENROAD ?= openroad
YOSYS ?= yosys

QUAD_DIR := $(FLOW_BUILD)/xbar_quad
TOP_DIR := $(FLOW_BUILD)/lagan_xbar
QUAD_RTL = $(FLOW_RTL_DIR)/xbar_pkg.sv $(filter-out $(FLOW_RTL_DIR)/xbar_pkg.sv $(FLOW_RTL_DIR)/lagan_xbar.sv,$(wildcard $(FLOW_RTL_DIR)/*.sv))
TOP_RTL = $(FLOW_RTL_DIR)/xbar_pkg.sv $(filter-out $(FLOW_RTL_DIR)/xbar_pkg.sv,$(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_TOOLS := flow/procs.tcl
FLOW_RUN = cd $(FLOW_REPO) && FLOW_REPO=$(FLOW_REPO) FLOW_THREADS=$(FLOW_THREADS) FLOW_QUAD_DIR=$(QUAD_DIR)

.PHONY: flow place flow-quad flow-top flow-pictures ci-flow flow-force

# Rewrite a stage's digest of its inputs only when their content changes, so that a stage reruns
# on new content but not on the new dates of a fresh checkout
define digest
	@mkdir -p $(dir $@)
	@{ echo "threads $(FLOW_THREADS) $(2)"; $(OPENROAD) -version; $(YOSYS) -V; \
	  cd $(FLOW_REPO) && sha256sum $(patsubst $(FLOW_REPO)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Timing report of one stage in one mode
# $(1) design, $(2) build folder, $(3) stage, $(4) mode
define report
$(2)/reports/$(3)_$(4).txt: $(2)/$(3).odb $(2)/timing.digest
	@mkdir -p $(2)/reports
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_TIMING_STAGE=$(3) FLOW_MODE=$(4) $(OPENROAD) \
	  -threads $(FLOW_THREADS) -exit flow/timing.tcl > $(2)/reports/$(3)_$(4).log 2>&1 \
	  || { tail -20 $(2)/reports/$(3)_$(4).log; exit 1; }
	@grep "^flow:.*WNS" $(2)/reports/$(3)_$(4).log
endef

# Stages of one level: synthesis, floorplan, power grid, global and detailed placement, timing
# $(1) design, $(2) build folder, $(3) RTL files, $(4) black boxes, $(5) extra inputs of the floorplan
define level
$(2)/synth.digest: flow-force
	$$(call digest,$(3) $(FLOW_REPO)/flow/synth.tcl,$(4))
$(2)/synth/netlist.v: $(2)/synth.digest
	@echo "flow: $(1) synthesis"
	@mkdir -p $(2)/synth
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_OUT=$(2)/synth FLOW_BLACKBOX="$(4)" FLOW_PERIOD_NS=8 \
	  FLOW_RTL="$(3)" $(YOSYS) -q -l $(2)/synth/synth.log -c flow/synth.tcl > /dev/null
	@cat $(2)/synth/cells.txt

$(2)/floorplan.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/floorplan.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/flow/$(1)/floorplan.tcl $(FLOW_REPO)/constraints/$(1).sdc)
$(2)/2_floorplan.odb: $(2)/synth/netlist.v $(2)/floorplan.digest $(5)
	@echo "flow: $(1) floorplan"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/floorplan.tcl \
	  > $(2)/floorplan.log 2>&1 || { tail -20 $(2)/floorplan.log; exit 1; }

$(2)/power.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/power.tcl $(FLOW_REPO)/flow/$(1)/power.tcl)
$(2)/3_power.odb: $(2)/2_floorplan.odb $(2)/power.digest
	@echo "flow: $(1) power grid"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/power.tcl \
	  > $(2)/power.log 2>&1 || { tail -20 $(2)/power.log; exit 1; }

$(2)/place.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/place.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc)
$(2)/4_global.odb: $(2)/3_power.odb $(2)/place.digest
	@echo "flow: $(1) global placement"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=global $(OPENROAD) -threads $(FLOW_THREADS) \
	  -exit flow/place.tcl > $(2)/global.log 2>&1 || { tail -20 $(2)/global.log; exit 1; }
$(2)/5_place.odb: $(2)/4_global.odb
	@echo "flow: $(1) detailed placement and repair"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=detail $(OPENROAD) -threads $(FLOW_THREADS) \
	  -exit flow/place.tcl > $(2)/detail.log 2>&1 || { tail -20 $(2)/detail.log; exit 1; }

$(2)/clock.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/cts.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/flow/$(1)/clock.tcl $(FLOW_REPO)/constraints/$(1).sdc)
$(2)/6_cts.odb: $(2)/5_place.odb $(2)/clock.digest
	@echo "flow: $(1) clock tree"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/cts.tcl \
	  > $(2)/cts.log 2>&1 || { tail -20 $(2)/cts.log; exit 1; }

$(2)/timing.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/timing.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc)
$(foreach stage,4_global 5_place 6_cts,$(foreach mode,$(FLOW_MODES),$(eval $(call report,$(1),$(2),$(stage),$(mode)))))
endef

$(eval $(call level,xbar_quad,$(QUAD_DIR),$(QUAD_RTL),,))
$(eval $(call level,lagan_xbar,$(TOP_DIR),$(TOP_RTL),xbar_quad,$(QUAD_DIR)/views/xbar_quad.lef))

# Quad views for the top: abstract LEF and Liberty from the quad with its tree, one corner a session
$(QUAD_DIR)/abstract.digest: flow-force
	$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/abstract.tcl)
$(QUAD_DIR)/views/xbar_quad.lef: $(QUAD_DIR)/6_cts.odb $(QUAD_DIR)/abstract.digest
	@echo "flow: xbar_quad abstract"
	@mkdir -p $(QUAD_DIR)/views
	@for corner in slow typ fast; do \
	  $(FLOW_RUN) FLOW_DESIGN=xbar_quad FLOW_DIR=$(QUAD_DIR) FLOW_CORNER=$$corner $(OPENROAD) \
	    -threads $(FLOW_THREADS) -exit flow/abstract.tcl > $(QUAD_DIR)/views/$$corner.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/views/$$corner.log; exit 1; }; done

# Layout pictures of the placed levels
FLOW_PICTURES := $(FLOW_REPO)/runs/xbar_quad_placed.png $(FLOW_REPO)/runs/lagan_xbar_placed.png
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(QUAD_DIR)/views/xbar_quad.lef
$(FLOW_REPO)/runs/%_placed.png: $(FLOW_BUILD)/%/5_place.odb
	@mkdir -p $(dir $@)
	@$(FLOW_RUN) FLOW_DESIGN=$* FLOW_DIR=$(FLOW_BUILD)/$* FLOW_STAGE=5_place $(OPENROAD) -threads $(FLOW_THREADS) \
	  -exit flow/write_def.tcl > $(FLOW_BUILD)/$*/write_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*/write_def.log; exit 1; }
	@$(PYTHON_EXE) $(FLOW_REPO)/flow/picture.py $(FLOW_BUILD)/$*/5_place.def $@ $(FLOW_LEFS)

# Levels
flow-quad: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/5_place_$(mode).txt)
flow-top: $(foreach mode,$(FLOW_MODES),$(TOP_DIR)/reports/5_place_$(mode).txt)
flow: flow-quad flow-top
place: flow
flow-pictures: $(FLOW_PICTURES)

# Quad through global placement, with its checks in every mode
ci-flow: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/4_global_$(mode).txt)
	@echo "flow: ci-flow passed"

flow-force:
