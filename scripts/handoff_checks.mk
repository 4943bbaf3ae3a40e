.PHONY: check-handoff check-abstract check-trial-integration check-liberty-timing check-handoff-cases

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
# A wrapper die around the block, read from its abstract and slow timing
# view, with a feed-through on every reserved track and the block's supplies
# joined on TopMetal2, routed under the hand-off's clock rule. The wrapper is
# written for release 1.1's 1,224 tracks; for another variant its
# feed-through buses are cut to that variant's RESERVED_TRACKS. The router's
# per-net layer command is used when the hand-off holds it.
TRIAL_WRAPPER_SOURCE := scripts/trial_wrapper.v
TRIAL_WRAPPER ?= $(HANDOFF_LOGS)/trial/trial_wrapper.v
TRIAL_RULES    = CLOCK_LAYERS=$(HANDOFF)/rules/clock_layers.tcl NET_LAYERS_HOOK=$(wildcard $(HANDOFF)/rules/net_layers.tcl) \
                 UPPER_CLOCK_NETS=$(HANDOFF_LOGS)/trial/upper_clock_nets.txt TOP_ROUTING_LAYER=TopMetal1

check-trial-integration:
	@mkdir -p $(HANDOFF_LOGS)/trial
	@grep -q '\[1223:0\] feed_west' $(TRIAL_WRAPPER_SOURCE) || { echo "FAIL inputs  $(TRIAL_WRAPPER_SOURCE) has no [1223:0] feed-through bus"; exit 1; }
	@sed 's/\[1223:0\] feed_/[$(shell echo $$(($(RESERVED_TRACKS) - 1))):0] feed_/' $(TRIAL_WRAPPER_SOURCE) > $(TRIAL_WRAPPER)
	@status=0; \
	THREADS=$(HANDOFF_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB) \
	BLOCK_LEF=$(HANDOFF_LEF) BLOCK_LIB=$(call HANDOFF_LIB,slow) WRAPPER=$(TRIAL_WRAPPER) TRACKS_SCRIPT=flow/common/tracks.tcl \
	REPORTS=$(HANDOFF_LOGS)/trial $(PART_SETTINGS) $(TRIAL_RULES) \
	$(PNR) scripts/trial_integration.tcl > $(HANDOFF_LOGS)/trial.log 2>&1 || status=1; \
	$(call show_check,$(HANDOFF_LOGS)/trial.log); \
	exit $$status

# LIBERTY AGAINST FLAT TIMING
# The stream and spectrum ports' arcs of the view at slow and fast, against
# the flat design of check-flat-timing timed under the view's own conditions:
# functional mode at the functional periods, zero port delays, the 5% OCV
# derates of the constraints on the check arcs, no uncertainty, and two input
# transitions and one output load at which the tables are read.
#
# The tolerance is 25 ps, half the 50 ps hold uncertainty of the targets,
# since an error in an arc goes one to one into the scanner's margin at its
# own registers. It leaves room for the output load, which the view counts
# without the block's own wire, but not for a view written from parasitics
# of another RC corner than the sign-off extraction (verification note,
# Hand-off checks).
HANDOFF_LIB        = $(HANDOFF)/doppler_gapfill_$(1).lib
LIBERTY_TOLERANCE := 0.025
LIBERTY_PORTS     := s_axis_* m_axis_*
LIBERTY_LOAD      := 0.020
LIBERTY_SETTINGS  := CLOCKS="clk_core 8.51 clk_bf 12.5" CASES="scan_en 0 test_mode 0" \
                     PORT_CLOCKS="clk_bf {s_axis_*} clk_core {m_axis_*}" OUTPUT_LOAD=$(LIBERTY_LOAD) \
                     TRANSITIONS="0 0.174" DERATE_EARLY=0.95 DERATE_LATE=1.05

# $(1) corner
liberty_run = THREADS=$(HANDOFF_THREADS) CORNER=$(1) LIB_FILES="$(call libs_$(1),$(flat_top_macros))" \
              DESIGN=$(flat_top_design) NETLISTS="$(flat_top_netlists)" \
              SPEF_FILES="$(call flat_top_spef,$(corner_$(1)))" REPORTS=$(HANDOFF_LOGS) $(LIBERTY_SETTINGS) \
              $(PNR) scripts/liberty_flat_timing.tcl > $(HANDOFF_LOGS)/liberty_flat_$(1).log 2>&1; \
              python3 scripts/check_liberty_timing.py --corner $(1) --view $(call HANDOFF_LIB,$(1)) \
                --flat $(HANDOFF_LOGS)/liberty_flat_$(1).log --ports "$(LIBERTY_PORTS)" --load $(LIBERTY_LOAD) \
                --tolerance $(LIBERTY_TOLERANCE) > $(HANDOFF_LOGS)/liberty_$(1).log 2>&1 || status=1; \
              $(call show_check,$(HANDOFF_LOGS)/liberty_$(1).log);

check-liberty-timing:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(call liberty_run,slow) \
	$(call liberty_run,fast) \
	exit $$status

# ALL HAND-OFF CHECKS
HANDOFF_CHECKS := check-abstract check-trial-integration check-liberty-timing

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
# own and runs one check there. A case passes only when its check fails with
# the expected line, and the same check on the unedited views does not print
# that line, so that neither a check that stops for another reason nor a view
# that fails already counts.
HANDOFF_CASES      ?= $(wildcard tests/cases/*.case)
HANDOFF_CASES_DIR  := $(CHECKS_DIR)/handoff_cases

check-handoff-cases:
	@passed=0; failed=0; \
	rm -rf $(HANDOFF_CASES_DIR); \
	for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .case); \
	  out=$(HANDOFF_CASES_DIR)/$$name; \
	  mkdir -p $$out/logs; \
	  check=$$(python3 scripts/handoff_case.py $$case --field check); \
	  expect=$$(python3 scripts/handoff_case.py $$case --field expect); \
	  baseline=$(HANDOFF_CASES_DIR)/baseline/$$check; \
	  if [ ! -e $$baseline.log ]; then \
	    mkdir -p $$baseline; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check HANDOFF_LOGS=$$baseline \
	      > $$baseline.log 2>&1 || true; \
	  fi; \
	  if ! python3 scripts/handoff_case.py $$case --views $(HANDOFF) --out $$out/views > $$out/make.log 2>&1; then \
	    result="FAIL $$name: the bad input could not be made: $$(tail -n 1 $$out/make.log)"; \
	  elif grep -q "^$$expect " $$baseline.log; then \
	    result="FAIL $$name: the unedited views already give '$$(grep -m1 "^$$expect " $$baseline.log | cut -c1-120)'"; \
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
