# ============================================================================
# scan.mk  Scan shift simulation of the stage netlists
# ============================================================================

STAGE     ?= place
SCAN_JOBS ?= 3
SCAN_SIM  := $(BUILD)/scan_sim/$(STAGE)
SCAN_CASE := tests/cases/scan_cut_si.txt

.PHONY: scan-sim scan-sim-case

# Both levels are shifted from the netlists of STAGE, which must exist
# already. No netlist is rebuilt here.
scan-sim:
	@mkdir -p $(SCAN_SIM)
	@python3 tests/scan/scan_sim.py --build $(BUILD) --stage $(STAGE) --out $(SCAN_SIM) \
	  --jobs $(SCAN_JOBS) > $(SCAN_SIM)/scan_sim.log 2>&1; \
	  status=$$?; cat $(SCAN_SIM)/scan_sim.log; exit $$status

# The same run with one scan input cut must fail on that chain alone.
scan-sim-case:
	@mkdir -p $(SCAN_SIM)/case
	@python3 tests/scan/scan_sim.py --build $(BUILD) --stage $(STAGE) --out $(SCAN_SIM)/case \
	  --jobs $(SCAN_JOBS) --case $(SCAN_CASE) > $(SCAN_SIM)/case/scan_sim.log 2>&1; \
	  status=$$?; cat $(SCAN_SIM)/case/scan_sim.log; exit $$status
