# Physical design flow

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_RTL_DIR ?= $(FLOW_REPO)/rtl
FLOW_THREADS ?= 8
THREADS_xbar_quad ?= $(FLOW_THREADS)
THREADS_lagan_xbar ?= $(FLOW_THREADS)
FLOW_MODES := func shift capture bist
OPENROAD ?= openroad
YOSYS ?= yosys

QUAD_DIR := $(FLOW_BUILD)/xbar_quad
TOP_DIR := $(FLOW_BUILD)/lagan_xbar
QUAD_RTL := $(addprefix $(FLOW_REPO)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_REPO)/designs/xbar_quad.json'))['files']))"))
TOP_RTL = $(FLOW_RTL_DIR)/xbar_pkg.sv $(filter-out $(FLOW_RTL_DIR)/xbar_pkg.sv,$(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_TOOLS := flow/procs.tcl
FLOW_RUN = cd $(FLOW_REPO) && FLOW_REPO=$(FLOW_REPO) FLOW_THREADS=$(FLOW_THREADS) FLOW_QUAD_DIR=$(QUAD_DIR)

.PHONY: flow place flow-quad flow-top flow-pictures flow-routed-pictures ci-flow flow-force flow-final-quad flow-final-top flow-cts-quad \
  flow-groute-quad

# Rewrite a stage's digest of its inputs only when their content changes, so that a stage reruns
# on new content but not on the new dates of a fresh checkout. Items of make signoff and make ci
# run side by side and may check the same digest, so each writes its own temporary file.
define digest
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; \
	{ echo "threads $(3) $(2)"; $(OPENROAD) -version; $(YOSYS) -V; \
	  cd $(FLOW_REPO) && sha256sum $(patsubst $(FLOW_REPO)/%,%,$(1)); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Timing report of one stage in one mode
# $(1) design, $(2) build folder, $(3) stage, $(4) mode
define report
$(2)/reports/$(3)_$(4).txt: $(2)/$(3).odb $(2)/timing.digest
	@mkdir -p $(2)/reports
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_TIMING_STAGE=$(3) FLOW_MODE=$(4) $(OPENROAD) \
	  -threads $(THREADS_$(1)) -exit flow/timing.tcl > $(2)/reports/$(3)_$(4).log 2>&1 \
	  || { tail -20 $(2)/reports/$(3)_$(4).log; exit 1; }
	@grep "^flow:.*WNS" $(2)/reports/$(3)_$(4).log
endef

# Stages of one level: synthesis, floorplan, power grid, global and detailed placement, timing
# $(1) design, $(2) build folder, $(3) RTL files, $(4) black boxes, $(5) extra inputs of the floorplan,
# $(6) scan port bits, $(7) block timing views for stitching, $(8) block abstracts and layouts
define level
$(2)/synth.digest: flow-force
	$$(call digest,$(3) $(FLOW_REPO)/flow/synth.tcl,$(4),any)
$(2)/synth/netlist.v: $(2)/synth.digest
	@echo "flow: $(1) synthesis"
	@mkdir -p $(2)/synth
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_OUT=$(2)/synth FLOW_BLACKBOX="$(4)" FLOW_PERIOD_NS=8 \
	  FLOW_RTL="$(3)" $(YOSYS) -q -l $(2)/synth/synth.log -c flow/synth.tcl > /dev/null
	@cat $(2)/synth/cells.txt

$(2)/floorplan.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/floorplan.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/flow/$(1)/floorplan.tcl $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/2_floorplan.odb: $(2)/synth/netlist.v $(2)/floorplan.digest $(5)
	@echo "flow: $(1) floorplan"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(THREADS_$(1)) -exit flow/floorplan.tcl \
	  > $(2)/floorplan.log 2>&1 || { tail -20 $(2)/floorplan.log; exit 1; }

$(2)/power.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/power.tcl $(FLOW_REPO)/flow/$(1)/power.tcl,,$(THREADS_$(1)))
$(2)/3_power.odb: $(2)/2_floorplan.odb $(2)/power.digest
	@echo "flow: $(1) power grid"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(THREADS_$(1)) -exit flow/power.tcl \
	  > $(2)/power.log 2>&1 || { tail -20 $(2)/power.log; exit 1; }

$(2)/place.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/place.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/4_global.odb: $(2)/3_power.odb $(2)/place.digest
	@echo "flow: $(1) global placement"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=global $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/place.tcl > $(2)/global.log 2>&1 || { tail -20 $(2)/global.log; exit 1; }
$(2)/5_place.odb: $(2)/4_global.odb
	@echo "flow: $(1) detailed placement and repair"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=detail $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/place.tcl > $(2)/detail.log 2>&1 || { tail -20 $(2)/detail.log; exit 1; }

$(2)/scan.digest: flow-force
	$$(call digest,$(FLOW_REPO)/flow/dft/stitch.py $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/5_scan.odb: $(2)/5_place.odb $(2)/scan.digest
	@echo "flow: $(1) scan chains"
	@cd $(FLOW_REPO) && $(OPENROAD) -threads $(THREADS_$(1)) -python -exit flow/dft/stitch.py --design $(1) \
	  --input $$< --output $$@.tmp --report $(2)/scan.rpt --order $(2)/scan_order.txt --bits $(6) \
	  --sdc constraints/$(1).sdc $(7) > $(2)/scan.log 2>&1 || { tail -20 $(2)/scan.log; exit 1; }
	@mv $$@.tmp $$@
	@grep "^dft:" $(2)/scan.log | tail -4

$(2)/clock.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/cts.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/flow/$(1)/clock.tcl $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/6_cts.odb: $(2)/5_scan.odb $(2)/clock.digest
	@echo "flow: $(1) clock tree"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) $(OPENROAD) -threads $(THREADS_$(1)) -exit flow/cts.tcl \
	  > $(2)/cts.log 2>&1 || { tail -20 $(2)/cts.log; exit 1; }

$(2)/route.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/route.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/flow/$(1)/antenna.tcl $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/7_groute.odb: $(2)/6_cts.odb $(2)/route.digest
	@echo "flow: $(1) global route"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=global $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/route.tcl > $(2)/groute.log 2>&1 || { tail -20 $(2)/groute.log; exit 1; }
	@grep "^flow:" $(2)/groute.log | tail -3
$(2)/8_route.odb: $(2)/7_groute.odb
	@echo "flow: $(1) detailed route"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STEP=detail $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/route.tcl > $(2)/droute.log 2>&1 || { tail -20 $(2)/droute.log; exit 1; }
	@grep "^flow:" $(2)/droute.log | tail -3

# Repair the last violations on the routed database
$(2)/eco.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/eco.tcl $(FLOW_REPO)/flow/$(1)/eco.tcl $(wildcard $(FLOW_REPO)/flow/$(1)/eco_spef.tcl) \
	  $(FLOW_REPO)/flow/$(1)/setup.tcl $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/extract.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/extract.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl,,$(THREADS_$(1)))
$(2)/8_route.spef: $(2)/8_route.odb $(2)/extract.digest
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_EXTRACT_STAGE=8_route $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
$(2)/9_eco.odb: $(2)/8_route.odb $(2)/8_route.spef $(2)/eco.digest
	@echo "flow: $(1) ECO"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_ECO_SOURCE=8_route FLOW_ECO_STAGE=9_eco $(OPENROAD) \
	  -threads $(THREADS_$(1)) -exit flow/eco.tcl > $(2)/eco.log 2>&1 || { tail -20 $(2)/eco.log; exit 1; }
	@grep "^flow:" $(2)/eco.log | tail -4

# Second ECO pass: size on the extracted wires of the routed ECO, where every net has its wire
$(2)/size.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/eco.tcl $(FLOW_REPO)/flow/size.tcl \
	  $(FLOW_REPO)/flow/$(1)/setup.tcl $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/9_eco.spef: $(2)/9_eco.odb $(2)/extract.digest
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_EXTRACT_STAGE=9_eco $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/extract.tcl > $(2)/extract_eco.log 2>&1 || { tail -20 $(2)/extract_eco.log; exit 1; }
$(2)/10_size.odb: $(2)/9_eco.odb $(2)/9_eco.spef $(2)/size.digest
	@echo "flow: $(1) sizing on the routed ECO"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_ECO_SOURCE=9_eco FLOW_ECO_STAGE=10_size $(OPENROAD) \
	  -threads $(THREADS_$(1)) -exit flow/eco.tcl > $(2)/size.log 2>&1 || { tail -20 $(2)/size.log; exit 1; }
	@grep "^flow:" $(2)/size.log | tail -4

# Final database, netlists and DEF from the level's last ECO stage
$(2)/final.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/final.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl,,$(THREADS_$(1)))
$(2)/final.odb: $(2)/$(FINAL_SOURCE_$(1)).odb $(2)/final.digest
	@echo "flow: $(1) final database"
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_FINAL_SOURCE=$(FINAL_SOURCE_$(1)) $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/final.tcl > $(2)/final.log 2>&1 || { tail -20 $(2)/final.log; exit 1; }

# Stream the GDS from the final DEF with the cells' and macros' own layouts
$(2)/final.gds: $(2)/final.odb $(8)
	@echo "flow: $(1) GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(2)/klayout.lyt --reference-dir $(2) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef-files $(FLOW_GDS_LEFS) $(filter %.lef,$(8)) > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(FLOW_GDS_FILES) $(filter %.gds,$(8))" -rd seal_file="" -rd out_file=$(2)/final.tmp.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@mv $(2)/final.tmp.gds $$@
	@echo "flow: wrote $$@"

$(2)/timing.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/timing.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(foreach stage,4_global 5_place 6_cts 7_groute 8_route 9_eco 10_size 11_antenna 12_slew,$(foreach mode,$(FLOW_MODES),$(eval $(call report,$(1),$(2),$(stage),$(mode)))))
endef

# Cells' layouts and abstracts for streaming
FLOW_GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
FLOW_GDS_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
FLOW_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The quad's final database comes from its stricter antenna stage, the top's from its slew ECO after it
FINAL_SOURCE_xbar_quad := 11_antenna
FINAL_SOURCE_lagan_xbar := 12_slew

QUAD_STITCH_LIBS := --liberty slow:$(QUAD_DIR)/views/xbar_quad_slow.lib --liberty fast:$(QUAD_DIR)/views/xbar_quad_fast.lib

$(eval $(call level,xbar_quad,$(QUAD_DIR),$(QUAD_RTL),,,0:3,,))
$(eval $(call level,lagan_xbar,$(TOP_DIR),$(TOP_RTL),xbar_quad,$(QUAD_DIR)/views/xbar_quad.lef,16:19,$(QUAD_STITCH_LIBS),$(QUAD_DIR)/views/xbar_quad.lef $(QUAD_DIR)/final.gds))

# Stricter antenna deck on the sized level, then a diode against each gate that it marks
# $(1) design, $(2) build folder, $(3) block abstracts and layouts
# OpenROAD's check passed gates that the deck reads at 200.0 to 307.9: in the top, four nets at
# 199.1 to 199.7 by its own count and two behind quad outputs whose driver joins the pin only on
# Metal4 or Metal5 (top-route-9), and in the quad two Metal4 nets (route-14). The deck takes about
# 35 minutes on the top and 13 on the quad at three to four threads.
define antenna_stage
$(2)/antenna.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/antenna_eco.tcl $(FLOW_REPO)/flow/antenna_marks.py \
	  $(FLOW_REPO)/scripts/strict_antenna.py $(FLOW_REPO)/flow/write_def.tcl $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc,,$(THREADS_$(1)))
$(2)/11_antenna.odb: $(2)/10_size.odb $(2)/antenna.digest $(3)
	@echo "flow: $(1) stricter antenna deck and diodes"
	@mkdir -p $(2)/antenna
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_STAGE=10_size $(OPENROAD) -threads $(THREADS_$(1)) \
	  -exit flow/write_def.tcl > $(2)/antenna/write_def.log 2>&1 || { tail -20 $(2)/antenna/write_def.log; exit 1; }
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(2)/antenna/klayout.lyt --reference-dir $(2) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef-files $(FLOW_GDS_LEFS) $(filter %.lef,$(3)) > $(2)/antenna/gds.log 2>&1 \
	  || { tail -20 $(2)/antenna/gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/10_size.def \
	  -rd in_files="$(FLOW_GDS_FILES) $(filter %.gds,$(3))" -rd seal_file="" -rd out_file=$(2)/antenna/10_size.gds \
	  -rd tech_file=$(2)/antenna/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(2)/antenna/gds.log 2>&1 || { tail -20 $(2)/antenna/gds.log; exit 1; }
	@$(PYTHON_EXE) flow/antenna_marks.py --gds $(2)/antenna/10_size.gds --top $(1) --out $(2)/antenna \
	  --list $(2)/antenna/gates.txt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(addprefix --blocks ,$(notdir $(basename $(filter %.lef,$(3))))) \
	  --threads $$(ANTENNA_THREADS) --timeout $$(ANTENNA_TIMEOUT) > $(2)/antenna/marks.log 2>&1 \
	  || { tail -20 $(2)/antenna/marks.log; exit 1; }
	@grep -v "^strict_antenna:  " $(2)/antenna/marks.log | tail -12
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_ECO_SOURCE=10_size FLOW_ECO_STAGE=11_antenna \
	  FLOW_ANTENNA_GATES=$(2)/antenna/gates.txt $(OPENROAD) -threads $(THREADS_$(1)) -exit flow/antenna_eco.tcl \
	  > $(2)/antenna_eco.log 2>&1 || { tail -20 $(2)/antenna_eco.log; exit 1; }
	@grep "^flow:" $(2)/antenna_eco.log | tail -3
endef
$(eval $(call antenna_stage,xbar_quad,$(QUAD_DIR),))
$(eval $(call antenna_stage,lagan_xbar,$(TOP_DIR),$(QUAD_DIR)/views/xbar_quad.lef $(QUAD_DIR)/final.gds))

# Last ECO of the top on the extracted wires of its stricter antenna stage: a buffer against each
# slew or capacitance violator that the ECO routes left (flow/slew_eco.tcl). The quad's stages
# keep their inputs.
$(TOP_DIR)/slew.digest: flow-force
	$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/slew_eco.tcl $(FLOW_REPO)/flow/lagan_xbar/setup.tcl \
	  $(FLOW_REPO)/constraints/lagan_xbar.sdc,,$(THREADS_lagan_xbar))
$(TOP_DIR)/11_antenna.spef: $(TOP_DIR)/11_antenna.odb $(TOP_DIR)/extract.digest
	@$(FLOW_RUN) FLOW_DESIGN=lagan_xbar FLOW_DIR=$(TOP_DIR) FLOW_EXTRACT_STAGE=11_antenna $(OPENROAD) \
	  -threads $(THREADS_lagan_xbar) -exit flow/extract.tcl > $(TOP_DIR)/extract_antenna.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/extract_antenna.log; exit 1; }
$(TOP_DIR)/12_slew.odb: $(TOP_DIR)/11_antenna.odb $(TOP_DIR)/11_antenna.spef $(TOP_DIR)/slew.digest
	@echo "flow: lagan_xbar slew and capacitance ECO"
	@$(FLOW_RUN) FLOW_DESIGN=lagan_xbar FLOW_DIR=$(TOP_DIR) FLOW_ECO_SOURCE=11_antenna FLOW_ECO_STAGE=12_slew $(OPENROAD) \
	  -threads $(THREADS_lagan_xbar) -exit flow/slew_eco.tcl > $(TOP_DIR)/slew.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/slew.log; exit 1; }
	@grep "^flow:" $(TOP_DIR)/slew.log | tail -3

# Quad views for the top: abstract LEF and Liberty, one corner a session, then the pins' antenna figures
# FLOW_ABSTRACT_SOURCE=6_cts gives early estimated views from the quad with its tree.
FLOW_ABSTRACT_SOURCE ?= final
$(QUAD_DIR)/abstract.digest: flow-force
	$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/abstract.tcl $(FLOW_REPO)/flow/lef_antenna.py,$(FLOW_ABSTRACT_SOURCE),$(THREADS_xbar_quad))
$(QUAD_DIR)/views/xbar_quad.lef: $(QUAD_DIR)/$(FLOW_ABSTRACT_SOURCE).odb $(QUAD_DIR)/abstract.digest
	@echo "flow: xbar_quad abstract from $(FLOW_ABSTRACT_SOURCE)"
	@mkdir -p $(QUAD_DIR)/views
	@for corner in slow typ fast; do \
	  $(FLOW_RUN) FLOW_DESIGN=xbar_quad FLOW_DIR=$(QUAD_DIR) FLOW_CORNER=$$corner FLOW_ABSTRACT_SOURCE=$(FLOW_ABSTRACT_SOURCE) \
	    $(OPENROAD) -threads $(THREADS_xbar_quad) -exit flow/abstract.tcl > $(QUAD_DIR)/views/$$corner.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/views/$$corner.log; exit 1; }; done
	@cd $(FLOW_REPO) && $(OPENROAD) -python -exit flow/lef_antenna.py --odb $(QUAD_DIR)/$(FLOW_ABSTRACT_SOURCE).odb \
	  --lef $@ > $(QUAD_DIR)/views/antenna.log 2>&1 || { rm -f $@; tail -5 $(QUAD_DIR)/views/antenna.log; exit 1; }
	@grep -h "^flow: mean" $(QUAD_DIR)/views/*.log
	@grep "^lef_antenna:" $(QUAD_DIR)/views/antenna.log

# Layout pictures of the placed levels
FLOW_PICTURES := $(FLOW_REPO)/runs/xbar_quad_placed.png $(FLOW_REPO)/runs/lagan_xbar_placed.png
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(QUAD_DIR)/views/xbar_quad.lef
$(FLOW_REPO)/runs/%_placed.png: $(FLOW_BUILD)/%/5_place.odb
	@mkdir -p $(dir $@)
	@$(FLOW_RUN) FLOW_DESIGN=$* FLOW_DIR=$(FLOW_BUILD)/$* FLOW_STAGE=5_place $(OPENROAD) -threads $(FLOW_THREADS) \
	  -exit flow/write_def.tcl > $(FLOW_BUILD)/$*/write_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*/write_def.log; exit 1; }
	@$(PYTHON_EXE) $(FLOW_REPO)/flow/picture.py $(FLOW_BUILD)/$*/5_place.def $@ $(FLOW_LEFS)

# Hand-off views of each level: GDS, netlist, LEF, Liberty and SPEF at each corner, and the SDC of
# each mode resolved on the final layout. Their sessions take HANDOFF_THREADS, which the digests leave
# out because no view depends on it.
FLOW_HANDOFF := $(FLOW_BUILD)/handoff
FLOW_CORNERS := slow typ fast
HANDOFF_THREADS ?= 4
$(QUAD_DIR)/final.spef: $(QUAD_DIR)/final.odb $(QUAD_DIR)/extract.digest
	@$(FLOW_RUN) FLOW_DESIGN=xbar_quad FLOW_DIR=$(QUAD_DIR) FLOW_EXTRACT_STAGE=final $(OPENROAD) -threads $(HANDOFF_THREADS) \
	  -exit flow/extract.tcl > $(QUAD_DIR)/extract_final.log 2>&1 || { tail -20 $(QUAD_DIR)/extract_final.log; exit 1; }
$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb $(TOP_DIR)/extract.digest
	@$(FLOW_RUN) FLOW_DESIGN=lagan_xbar FLOW_DIR=$(TOP_DIR) FLOW_EXTRACT_STAGE=final $(OPENROAD) -threads $(HANDOFF_THREADS) \
	  -exit flow/extract.tcl > $(TOP_DIR)/extract_final.log 2>&1 || { tail -20 $(TOP_DIR)/extract_final.log; exit 1; }

# Top abstract and timing models, one corner a session
$(TOP_DIR)/views/lagan_xbar.lef: $(TOP_DIR)/final.odb $(foreach corner,$(FLOW_CORNERS),$(TOP_DIR)/final_$(corner).spef) \
  $(QUAD_DIR)/views/xbar_quad.lef $(TOP_DIR)/handoff.digest
	@echo "flow: lagan_xbar abstract and timing models"
	@mkdir -p $(TOP_DIR)/views
	@for corner in $(FLOW_CORNERS); do \
	  $(FLOW_RUN) FLOW_DESIGN=lagan_xbar FLOW_DIR=$(TOP_DIR) FLOW_CORNER=$$corner $(OPENROAD) -threads $(HANDOFF_THREADS) \
	    -exit flow/handoff_views.tcl > $(TOP_DIR)/views/$$corner.log 2>&1 \
	    || { rm -f $@; tail -20 $(TOP_DIR)/views/$$corner.log; exit 1; }; done
	@cd $(FLOW_REPO) && $(OPENROAD) -python -exit flow/lef_antenna.py --odb $(TOP_DIR)/final.odb --lef $@ \
	  > $(TOP_DIR)/views/antenna.log 2>&1 || { rm -f $@; tail -5 $(TOP_DIR)/views/antenna.log; exit 1; }
	@grep -h "^flow: mean" $(TOP_DIR)/views/slow.log $(TOP_DIR)/views/typ.log $(TOP_DIR)/views/fast.log
	@grep "^lef_antenna:" $(TOP_DIR)/views/antenna.log

# Parasitics at each corner, resolved SDC of each mode and the hand-off folder of one level
# $(1) design, $(2) build folder, $(3) views of the blocks inside, $(4) target suffix
define handoff_level
$(2)/handoff.digest: flow-force
	$$(call digest,$(FLOW_REPO)/$(FLOW_TOOLS) $(FLOW_REPO)/flow/handoff_views.tcl $(FLOW_REPO)/flow/lef_antenna.py $(FLOW_REPO)/flow/$(1)/setup.tcl \
	  $(FLOW_REPO)/constraints/$(1).sdc,,any)
$(2)/final_%.spef: $(2)/final.spef $(2)/handoff.digest
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_SPEF_CORNER=$$* $(OPENROAD) -threads 1 -exit flow/handoff_views.tcl \
	  > $(2)/spef_$$*.log 2>&1 || { tail -20 $(2)/spef_$$*.log; exit 1; }

$(2)/views/$(1)_%.sdc: $(2)/final.odb $(foreach corner,$(FLOW_CORNERS),$(2)/final_$(corner).spef) $(3) $(2)/handoff.digest
	@echo "flow: $(1) SDC of mode $$*"
	@mkdir -p $(2)/views
	@$(FLOW_RUN) FLOW_DESIGN=$(1) FLOW_DIR=$(2) FLOW_MODE=$$* $(OPENROAD) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl \
	  > $(2)/views/sdc_$$*.log 2>&1 || { tail -20 $(2)/views/sdc_$$*.log; exit 1; }

handoff-$(4): $(2)/final.gds $(2)/views/$(1).lef $(foreach corner,$(FLOW_CORNERS),$(2)/final_$(corner).spef) \
  $(foreach mode,$(FLOW_MODES),$(2)/views/$(1)_$(mode).sdc) $(2)/chain_order.txt
	@rm -rf $(FLOW_HANDOFF)/$(1) $(FLOW_HANDOFF)/manifest.sha256
	@mkdir -p $(FLOW_HANDOFF)/$(1)
	@cp $(2)/final.gds $(FLOW_HANDOFF)/$(1)/$(1).gds
	@cp $(2)/final.v $(FLOW_HANDOFF)/$(1)/$(1).v
	@cp $(2)/chain_order.txt $(FLOW_HANDOFF)/$(1)/chain_order.txt
	@cp $(2)/views/$(1).lef $(foreach corner,$(FLOW_CORNERS),$(2)/views/$(1)_$(corner).lib) \
	  $(foreach mode,$(FLOW_MODES),$(2)/views/$(1)_$(mode).sdc) $(FLOW_HANDOFF)/$(1)/
	@$(foreach corner,$(FLOW_CORNERS),cp $(2)/final_$(corner).spef $(FLOW_HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	@echo "flow: hand-off views of $(1) in $(FLOW_HANDOFF)/$(1)"
endef
$(eval $(call handoff_level,xbar_quad,$(QUAD_DIR),,quad))
$(eval $(call handoff_level,lagan_xbar,$(TOP_DIR),$(QUAD_DIR)/views/xbar_quad.lef,top))

# Flop-by-flop scan chain order of each final database, traced in the database itself
$(FLOW_BUILD)/chain_order.digest: flow-force
	$(call digest,$(FLOW_REPO)/scripts/chain_order.py,,1)
$(QUAD_DIR)/chain_order.txt: $(QUAD_DIR)/final.odb $(FLOW_BUILD)/chain_order.digest
	@cd $(FLOW_REPO) && $(OPENROAD) -threads 1 -python -exit scripts/chain_order.py -- --odb $(QUAD_DIR)/final.odb \
	  --order $(QUAD_DIR)/scan_order.txt --out $@.tmp > $(QUAD_DIR)/chain_order.log 2>&1 \
	  || { grep "^chain_order:" $(QUAD_DIR)/chain_order.log; exit 1; }
	@mv $@.tmp $@
	@grep "^chain_order:" $(QUAD_DIR)/chain_order.log | tail -1
$(TOP_DIR)/chain_order.txt: $(TOP_DIR)/final.odb $(QUAD_DIR)/views/xbar_quad.lef $(FLOW_BUILD)/chain_order.digest
	@cd $(FLOW_REPO) && $(OPENROAD) -threads 1 -python -exit scripts/chain_order.py -- --odb $(TOP_DIR)/final.odb \
	  --lef $(QUAD_DIR)/views/xbar_quad.lef --order $(TOP_DIR)/scan_order.txt --out $@.tmp \
	  > $(TOP_DIR)/chain_order.log 2>&1 || { grep "^chain_order:" $(TOP_DIR)/chain_order.log; exit 1; }
	@mv $@.tmp $@
	@grep "^chain_order:" $(TOP_DIR)/chain_order.log | tail -1

# Checksums of every hand-off file and of each level's final DEF, in the form that sha256sum --check reads
.PHONY: handoff handoff-quad handoff-top
handoff: handoff-quad handoff-top
	@cd $(FLOW_HANDOFF) && sha256sum xbar_quad/* lagan_xbar/* ../xbar_quad/final.def ../lagan_xbar/final.def \
	  > manifest.sha256.tmp
	@mv $(FLOW_HANDOFF)/manifest.sha256.tmp $(FLOW_HANDOFF)/manifest.sha256
	@echo "flow: $$(wc -l < $(FLOW_HANDOFF)/manifest.sha256) checksums in $(FLOW_HANDOFF)/manifest.sha256"

# Layout pictures of the routed levels, from their GDS with the kit's layer colours
FLOW_ROUTED_PICTURES := $(FLOW_REPO)/runs/xbar_quad_routed.png $(FLOW_REPO)/runs/lagan_xbar_routed.png
$(FLOW_REPO)/runs/%_routed.png: $(FLOW_BUILD)/%/final.gds
	@$(PYTHON_EXE) $(FLOW_REPO)/flow/routed_picture.py $< $@ $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Levels
flow-final-quad: $(QUAD_DIR)/final.gds $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/11_antenna_$(mode).txt)
flow-final-top: $(TOP_DIR)/final.gds $(foreach mode,$(FLOW_MODES),$(TOP_DIR)/reports/12_slew_$(mode).txt)
flow-cts-quad: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/6_cts_$(mode).txt)
flow-groute-quad: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/7_groute_$(mode).txt)
flow-quad: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/5_place_$(mode).txt)
flow-top: $(foreach mode,$(FLOW_MODES),$(TOP_DIR)/reports/5_place_$(mode).txt)
flow: flow-quad flow-top
place: flow
flow-pictures: $(FLOW_PICTURES)
flow-routed-pictures: $(FLOW_ROUTED_PICTURES)

# Quad through global placement, with its checks in every mode
ci-flow: $(foreach mode,$(FLOW_MODES),$(QUAD_DIR)/reports/4_global_$(mode).txt)
	@echo "flow: ci-flow passed"

flow-force:
