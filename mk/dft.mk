# Scan stitching and the scan shift simulation

DFT_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DFT_BUILD ?= $(DFT_REPO)/build/dft
DFT_PLACED ?= $(or $(FLOW_BUILD),$(DFT_REPO)/build/flow)
DFT_THREADS ?= 3
DFT_OPENROAD ?= openroad
DFT_QUAD_VIEWS ?= $(DFT_PLACED)/xbar_quad/views
DFT_QUAD_LIBS = slow:$(DFT_QUAD_VIEWS)/xbar_quad_slow.lib fast:$(DFT_QUAD_VIEWS)/xbar_quad_fast.lib
DFT_QUAD := $(DFT_BUILD)/xbar_quad
DFT_TOP := $(DFT_BUILD)/lagan_xbar

# Netlists of the shift simulation, the stitched ones unless given
SCAN_SHIFT_QUAD_NETLIST ?= $(DFT_QUAD)/scan.v
SCAN_SHIFT_TOP_NETLIST ?= $(DFT_TOP)/scan.v
SCAN_SHIFT_TIMEOUT ?= 1800
SCAN_SHIFT_FILES := $(DFT_REPO)/tests/scan_shift/run.py $(DFT_REPO)/tests/scan_shift/scan_shift_tb.sv

.PHONY: dft-quad dft-top check-scan-quad check-scan-top test-scan-shift-quad test-scan-shift-top

# Stitch one level: $(1) design, $(2) build folder, $(3) scan port bits, $(4) block timing views as CORNER:FILE
define dft_stitch
	@mkdir -p $(2)
	@echo "dft: $(1) stitching $<"
	@cd $(DFT_REPO) && $(DFT_OPENROAD) -threads $(DFT_THREADS) -python -exit flow/dft/stitch.py --design $(1) \
	  --input $< --output $@.tmp --report $(2)/scan.rpt --order $(2)/scan_order.txt --bits $(3) \
	  --sdc constraints/$(1).sdc $(foreach lib,$(4),--liberty $(lib)) \
	  > $(2)/stitch.log 2>&1 || { tail -20 $(2)/stitch.log; exit 1; }
	@mv $@.tmp $@
	@grep "^dft:" $(2)/stitch.log
endef

# Write a stitched level's netlist: $(1) build folder
define dft_netlist
	@cd $(DFT_REPO) && DFT_DATABASE=$< DFT_NETLIST=$@.tmp $(DFT_OPENROAD) -threads $(DFT_THREADS) \
	  -exit flow/dft/netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	@mv $@.tmp $@
	@echo "dft: wrote $@"
endef

$(DFT_QUAD)/scan.odb: $(DFT_PLACED)/xbar_quad/5_place.odb $(DFT_REPO)/flow/dft/stitch.py \
  $(DFT_REPO)/constraints/xbar_quad.sdc
	$(call dft_stitch,xbar_quad,$(DFT_QUAD),0:3,)

$(DFT_TOP)/scan.odb: $(DFT_PLACED)/lagan_xbar/5_place.odb $(DFT_REPO)/flow/dft/stitch.py \
  $(DFT_REPO)/constraints/lagan_xbar.sdc
	$(call dft_stitch,lagan_xbar,$(DFT_TOP),16:19,$(DFT_QUAD_LIBS))

$(DFT_QUAD)/scan.v: $(DFT_QUAD)/scan.odb $(DFT_REPO)/flow/dft/netlist.tcl
	$(call dft_netlist,$(DFT_QUAD))

$(DFT_TOP)/scan.v: $(DFT_TOP)/scan.odb $(DFT_REPO)/flow/dft/netlist.tcl
	$(call dft_netlist,$(DFT_TOP))

dft-quad: $(DFT_QUAD)/scan.odb
dft-top: $(DFT_TOP)/scan.odb

# Shift every chain of a level, the top with the quad netlist in its four places
test-scan-shift-quad: $(SCAN_SHIFT_QUAD_NETLIST) $(DFT_QUAD)/scan.odb $(SCAN_SHIFT_FILES)
	@cd $(DFT_REPO) && python3 tests/scan_shift/run.py --top xbar_quad --netlist $(SCAN_SHIFT_QUAD_NETLIST) \
	  --chains $(DFT_QUAD)/scan.rpt --build $(DFT_QUAD)/shift --timeout $(SCAN_SHIFT_TIMEOUT)

test-scan-shift-top: $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_QUAD_NETLIST) $(DFT_TOP)/scan.odb $(DFT_QUAD)/scan.odb \
  $(SCAN_SHIFT_FILES)
	@cd $(DFT_REPO) && python3 tests/scan_shift/run.py --top lagan_xbar --netlist $(SCAN_SHIFT_TOP_NETLIST) \
	  --netlist $(SCAN_SHIFT_QUAD_NETLIST) --chains $(DFT_QUAD)/scan.rpt:0,4,8,12 --chains $(DFT_TOP)/scan.rpt \
	  --build $(DFT_TOP)/shift --timeout $(SCAN_SHIFT_TIMEOUT)

# Trace each level's own chains through its netlist: lengths, balance, lockup latches and ends
check-scan-quad: $(SCAN_SHIFT_QUAD_NETLIST) $(DFT_QUAD)/scan.odb
	@cd $(DFT_REPO) && python3 scripts/check_scan.py --top xbar_quad --netlist $(SCAN_SHIFT_QUAD_NETLIST) --bits 0:3 \
	  --report $(DFT_QUAD)/scan.rpt

check-scan-top: $(SCAN_SHIFT_TOP_NETLIST) $(DFT_TOP)/scan.odb
	@cd $(DFT_REPO) && python3 scripts/check_scan.py --top lagan_xbar --netlist $(SCAN_SHIFT_TOP_NETLIST) --bits 16:19 \
	  --report $(DFT_TOP)/scan.rpt
