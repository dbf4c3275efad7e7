CHECKS_OUT := build/checks
FINAL_ODB := $(FLOW_OUT)/6_final.odb
SCAN_CHAINS := $(FLOW_OUT)/3_2_scan_chains.txt
CHECK_PYTHON := openroad -no_init -no_splash -python

FINAL_CHECKS := check-floorplan-final check-scan-shift check-clock-skew check-power-ratios check-slvt-share \
  check-xprop

.PHONY: checks check-floorplan $(FINAL_CHECKS)

# every check runs, and the target fails at the end if any of them failed
checks:
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# floorplan and scan targets on the globally placed and scan databases
check-floorplan: $(FLOW_OUT)/3_1_global_place.odb $(FLOW_OUT)/3_2_scan.odb
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_PYTHON) scripts/check_floorplan.py --placed $(FLOW_OUT)/3_1_global_place.odb \
	  --scan $(FLOW_OUT)/3_2_scan.odb --chains $(SCAN_CHAINS) --report $(CHECKS_OUT)/check_floorplan.txt

# the same targets, with chains, pins, macros and layers taken from the final database
check-floorplan-final: $(FLOW_OUT)/3_1_global_place.odb $(FINAL_ODB)
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_PYTHON) scripts/check_floorplan.py --placed $(FLOW_OUT)/3_1_global_place.odb \
	  --scan $(FINAL_ODB) --chains $(SCAN_CHAINS) --report $(CHECKS_OUT)/check_floorplan_final.txt

check-scan-shift: $(FINAL_ODB)
	python3 scripts/scan_shift.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_OUT)/scan_shift --report $(CHECKS_OUT)/scan_shift.txt

check-clock-skew: $(FINAL_ODB)
	python3 scripts/clock_skew.py --odb $(FINAL_ODB) --out $(CHECKS_OUT)/clock_skew \
	  --report $(CHECKS_OUT)/clock_skew.txt

check-power-ratios: $(FINAL_ODB)
	python3 scripts/power_ratios.py --odb $(FINAL_ODB) --out $(CHECKS_OUT)/power_ratios \
	  --report $(CHECKS_OUT)/power_ratios.txt

check-slvt-share: $(FINAL_ODB)
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_PYTHON) scripts/slvt_share.py --odb $(FINAL_ODB) --report $(CHECKS_OUT)/slvt_share.txt

# four-state run in Icarus: no control output unknown after reset
check-xprop:
	python3 tests/xprop/run_xprop.py --out $(CHECKS_OUT)/xprop
