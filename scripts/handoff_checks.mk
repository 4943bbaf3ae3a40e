.PHONY: check-handoff check-abstract check-trial-integration check-handoff-cases

# The checks read the hand-off views in HANDOFF and build nothing. Each check
# writes its log to HANDOFF_LOGS and prints its own lines. A missing view fails
# the check.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LOGS    ?= $(CHECKS_DIR)/handoff
HANDOFF_THREADS := 3
HANDOFF_LEF     ?= $(HANDOFF)/doppler_gapfill.lef
HANDOFF_GDS     ?= $(HANDOFF)/doppler_gapfill.gds

# ABSTRACT
check-abstract:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(PYTHON_LAYOUT) scripts/check_abstract.py --lef $(HANDOFF_LEF) --gds $(HANDOFF_GDS) --tech-lef $(TECH_LEF) \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1 || status=1; \
	$(call show_check,$(HANDOFF_LOGS)/abstract.log); \
	exit $$status

# TRIAL INTEGRATION
# A wrapper die around the abstract with a feed-through on every reserved
# track and the block's supplies joined on TopMetal2.
TRIAL_WRAPPER ?= scripts/trial_wrapper.v

check-trial-integration:
	@mkdir -p $(HANDOFF_LOGS)/trial
	@status=0; \
	THREADS=$(HANDOFF_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) BLOCK_LEF=$(HANDOFF_LEF) \
	WRAPPER=$(TRIAL_WRAPPER) TRACKS_SCRIPT=flow/common/tracks.tcl REPORTS=$(HANDOFF_LOGS)/trial $(PART_SETTINGS) \
	$(PNR) scripts/trial_integration.tcl > $(HANDOFF_LOGS)/trial.log 2>&1 || status=1; \
	$(call show_check,$(HANDOFF_LOGS)/trial.log); \
	exit $$status

# ALL HAND-OFF CHECKS
HANDOFF_CHECKS := check-abstract check-trial-integration

check-handoff:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  start=$$(date +%s); \
	  echo "$$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$check $$(($$(date +%s) - start)) s"; \
	done; \
	echo "hand-off checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each case in tests/cases edits one view of the hand-off into a folder of its
# own and runs one check there. A case passes only when its check fails and
# prints the expected line, so a check that stops for another reason does not
# count.
HANDOFF_CASES      ?= $(wildcard tests/cases/*.case)
HANDOFF_CASES_DIR  := $(CHECKS_DIR)/handoff_cases

check-handoff-cases:
	@passed=0; failed=0; \
	for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .case); \
	  out=$(HANDOFF_CASES_DIR)/$$name; \
	  rm -rf $$out; mkdir -p $$out/logs; \
	  check=$$(python3 scripts/handoff_case.py $$case --field check); \
	  expect=$$(python3 scripts/handoff_case.py $$case --field expect); \
	  if ! python3 scripts/handoff_case.py $$case --views $(HANDOFF) --out $$out/views > $$out/make.log 2>&1; then \
	    result="FAIL $$name: the bad input could not be made: $$(tail -n 1 $$out/make.log)"; \
	  elif $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check HANDOFF=$$out/views \
	         HANDOFF_LOGS=$$out/logs > $$out/check.log 2>&1; then \
	    result="FAIL $$name: $$check passed on the bad input"; \
	  elif ! grep -q "^$$expect " $$out/check.log; then \
	    result="FAIL $$name: $$check failed without the line '$$expect'"; \
	  else \
	    result="PASS $$name: $$check fails with $$(grep -m1 "^$$expect " $$out/check.log | cut -c1-150)"; \
	  fi; \
	  echo "$$result"; \
	  case "$$result" in PASS*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "hand-off cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
