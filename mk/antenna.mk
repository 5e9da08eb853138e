# Stricter antenna deck on both levels' GDS

ANTENNA_THREADS ?= 4
# A guard against a hung KLayout run, not a bar: the top's deck took 52.8 to 58.3 minutes at four
# threads with other runs on the machine (route-17 and top-route-13), so the guard is twice an hour
ANTENNA_TIMEOUT ?= 7200
SIGNOFF_ITEMS += signoff-antenna-quad signoff-antenna-top

.PHONY: signoff-antenna-quad signoff-antenna-top

signoff-antenna-quad:
	$(PYTHON_EXE) scripts/strict_antenna.py --gds $(QUAD_DIR)/final.gds --top xbar_quad \
	  --out $(SIGNOFF_CHECKS)/antenna/xbar_quad --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# The top's run takes 35 to 60 minutes and 5.8 GB at three to four threads, so it may run beside
# the top's DRC in signoff-top (12.5 GB)
signoff-antenna-top:
	$(PYTHON_EXE) scripts/strict_antenna.py --gds $(TOP_DIR)/final.gds --top lagan_xbar \
	  --out $(SIGNOFF_CHECKS)/antenna/lagan_xbar --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)
