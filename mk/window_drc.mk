# The kit's full DRC, main and extra rules, on windows of both levels' GDS (scripts/window_drc.py)
#
# Sign-off's DRC leaves the kit's extra rules out on a block of over 10,000 cells and holds the
# kit's SRAMs to their pins and metal, so a fault between two macros can pass it: abutted SRAMs
# broke NW.b and M2.b along their seam in the quad and in every quad of the top. The quad's windows
# are bands along each SRAM's edges; the top's are bands along each quad's edges and the die's
# edges, where the ring lies, and the top metals run on the whole die, where the ring's TopMetal2
# broke TM2.bR.

WINDOW_DRC_THREADS ?= 4
# A guard against a hung KLayout run, not a bar
WINDOW_DRC_TIMEOUT ?= 7200
WINDOW_DRC_OUT := $(SIGNOFF_CHECKS)/window_drc
SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist
SIGNOFF_ITEMS += signoff-window-drc-quad signoff-window-drc-top
SIGNOFF_THREADS_signoff-window-drc-quad = $(WINDOW_DRC_THREADS)
SIGNOFF_THREADS_signoff-window-drc-top = $(WINDOW_DRC_THREADS)

.PHONY: signoff-window-drc-quad signoff-window-drc-top check-window-drc-cases

signoff-window-drc-quad:
	$(PYTHON_EXE) scripts/window_drc.py --gds $(QUAD_DIR)/final.gds --top xbar_quad --macro $(SRAM_CELL) \
	  --out $(WINDOW_DRC_OUT)/xbar_quad --threads $(WINDOW_DRC_THREADS) --timeout $(WINDOW_DRC_TIMEOUT)

signoff-window-drc-top:
	$(PYTHON_EXE) scripts/window_drc.py --gds $(TOP_DIR)/final.gds --top lagan_xbar --macro xbar_quad \
	  --die-band 50 --whole-tables topvia2,topmetal2 --out $(WINDOW_DRC_OUT)/lagan_xbar \
	  --threads $(WINDOW_DRC_THREADS) --timeout $(WINDOW_DRC_TIMEOUT)

# The check on cases of its own (tests/cases): abutted SRAMs (sram_seam.py) must fail with NW.b and
# M2.b, and SRAMs at the quad's gap of 2.1 um must pass, about 11 minutes each at four threads; a
# TopMetal2 line 3.0 um beside a wide rail (tm2_rails.py) must fail with TM2.bR on the whole-GDS
# tables, and one 5.0 um from it must pass.
WINDOW_DRC_CASES := $(WINDOW_DRC_OUT)/cases
check-window-drc-cases:
	@mkdir -p $(WINDOW_DRC_CASES)
	@$(PYTHON_EXE) tests/cases/sram_seam.py --gap 0 --out $(WINDOW_DRC_CASES)/seam_0.gds
	@$(PYTHON_EXE) tests/cases/sram_seam.py --gap 2.1 --out $(WINDOW_DRC_CASES)/seam_2.1.gds
	@$(PYTHON_EXE) tests/cases/tm2_rails.py --space 3 --out $(WINDOW_DRC_CASES)/rails_3.gds
	@$(PYTHON_EXE) tests/cases/tm2_rails.py --space 5 --out $(WINDOW_DRC_CASES)/rails_5.gds
	@for gap in 0 2.1; do \
	  $(PYTHON_EXE) scripts/window_drc.py --gds $(WINDOW_DRC_CASES)/seam_$$gap.gds --top seam_pair \
	    --macro $(SRAM_CELL) --out $(WINDOW_DRC_CASES)/seam_$$gap --threads $(WINDOW_DRC_THREADS) \
	    --timeout $(WINDOW_DRC_TIMEOUT) > $(WINDOW_DRC_CASES)/seam_$$gap.txt 2>&1; \
	  echo "exit $$?" >> $(WINDOW_DRC_CASES)/seam_$$gap.txt; done
	@for space in 3 5; do \
	  $(PYTHON_EXE) scripts/window_drc.py --gds $(WINDOW_DRC_CASES)/rails_$$space.gds --top tm2_rails \
	    --whole-tables topvia2,topmetal2 --out $(WINDOW_DRC_CASES)/rails_$$space --threads 2 \
	    --timeout $(WINDOW_DRC_TIMEOUT) > $(WINDOW_DRC_CASES)/rails_$$space.txt 2>&1; \
	  echo "exit $$?" >> $(WINDOW_DRC_CASES)/rails_$$space.txt; done
	@tail -n 5 $(foreach case,seam_0 seam_2.1 rails_3 rails_5,$(WINDOW_DRC_CASES)/$(case).txt)
	@failed=0; \
	for rule in NW.b M2.b; do grep -q "^window_drc: rule $$rule: " $(WINDOW_DRC_CASES)/seam_0.txt || failed=1; done; \
	grep -q "^window_drc: rule TM2.bR: " $(WINDOW_DRC_CASES)/rails_3.txt || failed=1; \
	for case in seam_0 rails_3; do grep -q "^window_drc: FAIL" $(WINDOW_DRC_CASES)/$$case.txt && \
	  grep -q "^exit 1" $(WINDOW_DRC_CASES)/$$case.txt || failed=1; done; \
	for case in seam_2.1 rails_5; do grep -q "^window_drc: PASS" $(WINDOW_DRC_CASES)/$$case.txt && \
	  grep -q "^exit 0" $(WINDOW_DRC_CASES)/$$case.txt || failed=1; done; \
	if [ $$failed = 0 ]; then echo "check-window-drc-cases: PASS"; else echo "check-window-drc-cases: FAIL"; exit 1; fi
