# continuous integration: function checks, flow through global placement, early sign-off, floorplan rules
CI_OUT := build/ci
CI_FLOW := $(CI_OUT)/flow
CI_STEPS := ci-function ci-xprop ci-place ci-early ci-floorplan
CI_MODES := func shift mbist
CI_VARS := FLOW_OUT=$(CI_FLOW) GPL_TIMING_DRIVEN=0

.PHONY: ci $(CI_STEPS) ci-place-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-xprop:
	$(MAKE) --no-print-directory check-xprop CHECKS_OUT=$(CI_OUT)/checks

# The placer runs without timing-driven net weights here: they move no macro, pin, supply or
# constraint, and take most of the stage's time.
ci-place:
	$(MAKE) --no-print-directory scan $(CI_VARS)
	$(MAKE) --no-print-directory ci-place-checks $(CI_VARS)

# run with FLOW_OUT set to the CI build, so that every library path follows it
ci-place-checks:
	mkdir -p $(FLOW_OUT)/reports
	$(OPENROAD) flow/placed_checks.tcl > $(FLOW_OUT)/logs/placed_checks.log 2>&1 \
	  || { grep -E "FAIL|Error" $(FLOW_OUT)/logs/placed_checks.log; exit 1; }
	@for mode in $(CI_MODES); do \
	  MODE=$$mode $(OPENROAD) flow/mode_checks.tcl > $(FLOW_OUT)/logs/mode_checks_$$mode.log 2>&1 \
	    || { tail -5 $(FLOW_OUT)/logs/mode_checks_$$mode.log; exit 1; }; \
	  if grep -E "WARNING STA|not found" $(FLOW_OUT)/logs/mode_checks_$$mode.log; then \
	    echo "FAIL $$mode: a constraint matches nothing"; exit 1; fi; \
	done
	@sort $(foreach mode,$(CI_MODES),$(FLOW_OUT)/reports/3_1_$(mode)_unconstrained.txt) | uniq -c \
	  | awk '$$1 == $(words $(CI_MODES)) {print "unconstrained in every mode: " $$2; found = 1} END {exit found}' \
	  || { echo "FAIL unconstrained endpoints"; exit 1; }

# the configuration names the SRAM Liberty copies of the default build folder
ci-early:
	$(MAKE) --no-print-directory lib
	signoff run $(SIGNOFF_CONFIG) --early $(CI_FLOW)/3_1_global_place.odb --out $(CI_OUT)/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(CI_VARS) CHECKS_OUT=$(CI_OUT)/checks
