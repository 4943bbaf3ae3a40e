include tools/sim.mk

.PHONY: checks check-rules-partition check-rules-top check-skew-partition check-skew-top check-flat-timing \
        check-tm2-top check-xprop check-reset-domains check-reset-domains-case check-scan-partition check-scan-top \
        check-floorplan-routed-partition \
        check-floorplan-routed-top check-antenna-strict check-antenna-strict-case trace-setup

# Each check reads what the flow and the sign-off runs have left in build/ and
# builds nothing. Its log is in build/checks, and the lines of its own are
# printed. A check whose inputs are missing fails.
CHECKS_DIR    := $(BUILD)/checks
CHECK_THREADS := 4
PYTHON_LAYOUT ?= $(or $(PYTHON_EXE),python3)

# Prints a check's own lines, or the end of its log when it stopped before
# its verdict.
show_check = grep -E '^(PASS|FAIL) |^  [^ ]|(passed|failed)$$' $(1) || tail -n 20 $(1)

# Sign-off runs whose extracted parasitics and netlists the flat checks read.
# Corners are named after the cell library there.
SIGNOFF_PARTITION ?= $(BUILD)/signoff/gate_partition
SIGNOFF_TOP       ?= $(BUILD)/signoff/doppler_gapfill
corner_slow := slow_1p08V_125C
corner_fast := fast_1p32V_m40C

# ROUTED DATABASES
RULES_DB_PARTITION     ?= $(P)/final.odb
RULES_PADDED_PARTITION ?= $(P)/final/padded_cells.txt
RULES_DB_TOP           ?= $(T)/final.odb
RULES_PADDED_TOP       ?= $(T)/final/padded_cells.txt

check-rules-partition:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	IN_DB=$(RULES_DB_PARTITION) FLOW_PADDED=$(RULES_PADDED_PARTITION) LIB_FILES="$(call libs_slow,$(PART_MACROS))" \
	$(PNR) scripts/check_routed_rules.tcl > $(CHECKS_DIR)/rules_partition.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/rules_partition.log); \
	exit $$status

check-rules-top:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	IN_DB=$(RULES_DB_TOP) FLOW_PADDED=$(RULES_PADDED_TOP) \
	LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(P)/views/gate_partition_slow.lib" \
	$(PNR) scripts/check_routed_rules.tcl > $(CHECKS_DIR)/rules_top.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/rules_top.log); \
	exit $$status

# ROUTED FLOORPLAN
# The placed-design check again on the routed databases, where utilization is
# judged within 3 points of 56%; the partition's floor is the variant's
# ROUTED_UTILIZATION.
check-floorplan-routed-partition:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	IN_DB=$(RULES_DB_PARTITION) $(PART_SETTINGS) ROUTED_UTILIZATION_MIN=$(ROUTED_UTILIZATION) \
	$(PNR) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_partition.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/floorplan_partition.log); \
	exit $$status

check-floorplan-routed-top:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	IN_DB=$(RULES_DB_TOP) $(TOP_SETTINGS) \
	$(PNR) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_top.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/floorplan_top.log); \
	exit $$status

# FLAT TIMING AND SKEW
# Each corner has a session of its own, with both modes timed in it. At the
# top every partition copy takes the partition's netlist and parasitics.
flat_partition_design   := gate_partition
flat_partition_macros    = $(PART_MACROS)
flat_partition_netlists ?= $(SIGNOFF_PARTITION)/layout/final.v
flat_partition_spef      = . $(SIGNOFF_PARTITION)/parasitics/$(1).spef
flat_partition_modes    := func constraints/gate_partition.func.sdc shift constraints/gate_partition.shift.sdc

flat_top_design   := doppler_gapfill
flat_top_macros    = $(PART_MACROS) $(TOP_MACROS)
flat_top_netlists ?= $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PARTITION)/layout/final.v
flat_top_spef      = . $(SIGNOFF_TOP)/parasitics/$(1).spef \
                     $(foreach index,0 1 2 3,u_partition_$(index) $(SIGNOFF_PARTITION)/parasitics/$(1).spef)
flat_top_modes     = func constraints/$(TOP_MODE_SDC).func.sdc shift constraints/$(TOP_MODE_SDC).shift.sdc

# $(1) level, $(2) corner: the settings of a flat session
flat_env = THREADS=$(CHECK_THREADS) CORNER=$(2) LIB_FILES="$(call libs_$(2),$(flat_$(1)_macros))" \
           $(if $(RESET_SHARE),RESET_SHARE=$(RESET_SHARE)) \
           DESIGN=$(flat_$(1)_design) NETLISTS="$(flat_$(1)_netlists)" \
           SPEF_FILES="$(call flat_$(1)_spef,$(corner_$(2)))" MODES="$(flat_$(1)_modes)"

# $(1) script, $(2) level, $(3) corner, $(4) log
flat_run = THREADS=$(CHECK_THREADS) CORNER=$(3) LIB_FILES="$(call libs_$(3),$(flat_$(2)_macros))" \
           $(if $(RESET_SHARE),RESET_SHARE=$(RESET_SHARE)) \
           DESIGN=$(flat_$(2)_design) NETLISTS="$(flat_$(2)_netlists)" \
           SPEF_FILES="$(call flat_$(2)_spef,$(corner_$(3)))" MODES="$(flat_$(2)_modes)" \
           $(PNR) scripts/$(1) > $(4) 2>&1 || status=1; \
           $(call show_check,$(4));

check-skew-partition:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call flat_run,check_skew.tcl,partition,slow,$(CHECKS_DIR)/skew_partition_slow.log) \
	$(call flat_run,check_skew.tcl,partition,fast,$(CHECKS_DIR)/skew_partition_fast.log) \
	exit $$status

check-skew-top:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call flat_run,check_skew.tcl,top,slow,$(CHECKS_DIR)/skew_top_slow.log) \
	$(call flat_run,check_skew.tcl,top,fast,$(CHECKS_DIR)/skew_top_fast.log) \
	exit $$status

# TRACE OF ONE ENDPOINT
# A reading for the run record, not a check: the worst setup path into
# TRACE_ENDPOINT, a pin within the partition, with both clock networks
# expanded, read on the partition alone and on the block flat (in the first
# copy) at the slow corner in func mode (runs/18, the flat setup trace).
TRACE_ENDPOINT ?= u_estimator/g_lane[0].u_lane/y_reg[13]$$_DFF_P_/D
trace-setup:
	@mkdir -p $(CHECKS_DIR)
	@for level in partition top; do \
	  case $$level in \
	    partition) $(call flat_env,partition,slow) ENDPOINT='$(TRACE_ENDPOINT)' \
	      $(PNR) scripts/trace_endpoint.tcl > $(CHECKS_DIR)/trace_$$level.log 2>&1 ;; \
	    top) $(call flat_env,top,slow) ENDPOINT='u_partition_0/$(TRACE_ENDPOINT)' \
	      $(PNR) scripts/trace_endpoint.tcl > $(CHECKS_DIR)/trace_$$level.log 2>&1 ;; \
	  esac || { tail -n 5 $(CHECKS_DIR)/trace_$$level.log; exit 1; }; \
	  echo "$$(grep -m1 '^design' $(CHECKS_DIR)/trace_$$level.log): $$(grep -m1 'slack (' $(CHECKS_DIR)/trace_$$level.log | tr -s ' ')"; \
	done

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call flat_run,check_flat_timing.tcl,top,slow,$(CHECKS_DIR)/flat_timing_slow.log) \
	$(call flat_run,check_flat_timing.tcl,top,fast,$(CHECKS_DIR)/flat_timing_fast.log) \
	exit $$status

# TOPMETAL2 SPACING
# A DEF is streamed with the LEF files given, a GDS is read as it is.
TM2_LAYOUT ?= $(T)/final.gds

check-tm2-top:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(PYTHON_LAYOUT) scripts/check_tm2_spacing.py $(TM2_LAYOUT) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)) \
	  > $(CHECKS_DIR)/tm2_top.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/tm2_top.log); \
	exit $$status

# SIMULATIONS
SIM_MODELS = $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v \
             $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(SRAM)/verilog/$(macro).v) \
             $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

XPROP_RTL ?= $(RTL)

check-xprop:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(XPROP_SIM) $(SIM_MODELS) $(XPROP_RTL) tb/xprop_tb.sv > $(CHECKS_DIR)/xprop.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/xprop.log); \
	exit $$status

# RESETS OF ONE DOMAIN
# A four-state run of the top in which each reset falls alone, at random
# lengths and phases. The FIFO's control registers on either side may be
# cleared only while both reset pins are low (specification, Resets), which no
# port of the bench shows. The case runs it on a copy of the RTL whose FIFO
# reset ignores rst_bf_n, and must fail.
RESET_RTL := $(if $(ECO_SOURCE),$(ECO_DIR)/src/rtl/*.sv,rtl/*.sv)
RESET_CASE := $(CHECKS_DIR)/reset_case
RESET_MUTANT := s/assign both_resets_n = rst_core_n | rst_bf_n;/assign both_resets_n = rst_core_n | 1'b0;/

check-reset-domains: $(ECO_SOURCE)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(RESET_SIM) $(SIM_MODELS) $(RESET_RTL) tb/reset_domains_tb.sv > $(CHECKS_DIR)/reset_domains.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/reset_domains.log); \
	exit $$status

check-reset-domains-case: $(ECO_SOURCE)
	@rm -rf $(RESET_CASE)
	@mkdir -p $(RESET_CASE)/rtl
	@cp $(RESET_RTL) $(RESET_CASE)/rtl/
	@sed -i "$(RESET_MUTANT)" $(RESET_CASE)/rtl/doppler_gapfill.sv
	@grep -q "both_resets_n = rst_core_n | 1'b0" $(RESET_CASE)/rtl/doppler_gapfill.sv \
	  || { echo "FAIL reset_case: the bad input could not be made"; exit 1; }
	@if $(RESET_SIM) $(SIM_MODELS) $(RESET_CASE)/rtl/*.sv tb/reset_domains_tb.sv > $(RESET_CASE)/log.txt 2>&1; then \
	  echo "FAIL reset_case: a bad input passed"; exit 1; \
	elif grep -q '^FAIL write side' $(RESET_CASE)/log.txt; then \
	  echo "PASS reset_case: $$(grep -m1 '^FAIL write side' $(RESET_CASE)/log.txt)"; \
	else \
	  echo "FAIL reset_case: stopped without its message"; tail -n 5 $(RESET_CASE)/log.txt; exit 1; \
	fi

# The chains are those that the stitch wrote after placement. Later stages
# add no scan flop and keep the order.
SCAN_NETLIST_PARTITION ?= $(P)/final.v
SCAN_CHAINS_PARTITION  ?= $(P)/place/scan_chains.txt
SCAN_NETLIST_TOP       ?= $(T)/final.v
SCAN_CHAINS_TOP        ?= $(T)/place/scan_chains.txt

check-scan-partition:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	python3 scripts/scan_bench.py --netlist $(SCAN_NETLIST_PARTITION) --top gate_partition \
	  --chains $(SCAN_CHAINS_PARTITION) --clock clk --tie scan_en=1 --tie test_mode=1 --tie rst_n=1 \
	  --output $(CHECKS_DIR)/scan_partition_tb.sv > $(CHECKS_DIR)/scan_partition.log 2>&1 \
	&& $(SCAN_SIM) $(SIM_MODELS) $(SCAN_NETLIST_PARTITION) $(CHECKS_DIR)/scan_partition_tb.sv \
	  >> $(CHECKS_DIR)/scan_partition.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/scan_partition.log); \
	exit $$status

check-scan-top:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	python3 scripts/scan_bench.py --netlist $(SCAN_NETLIST_TOP) --top doppler_gapfill --chains $(SCAN_CHAINS_TOP) \
	  $(foreach first,12 20 28 36,--inner-chains $(SCAN_CHAINS_PARTITION):$(first)) \
	  --clock clk_core --clock clk_bf --tie scan_en=1 --tie test_mode=1 --tie rst_core_n=1 --tie rst_bf_n=1 \
	  --output $(CHECKS_DIR)/scan_top_tb.sv > $(CHECKS_DIR)/scan_top.log 2>&1 \
	&& $(SCAN_SIM) $(SIM_MODELS) $(SCAN_NETLIST_TOP) $(SCAN_NETLIST_PARTITION) $(CHECKS_DIR)/scan_top_tb.sv \
	  >> $(CHECKS_DIR)/scan_top.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_DIR)/scan_top.log); \
	exit $$status

# STRICTER ANTENNA RULES
# The kit's antenna deck counts a gate as protected by any diode on its net,
# also one that only a higher metal joins, so it passes a long top-level wire
# into a partition gate before the partition's diode is reached. The deck is
# run here with that allowance taken out, on the merged GDS of the top, which
# takes about half an hour. The deck is made from the kit's own at run time.
ANTENNA_DECK   := $(KIT_TECH)/drc/rule_decks/antenna.drc
ANTENNA_GDS    ?= $(T)/final.gds
ANTENNA_TOP    ?= doppler_gapfill
ANTENNA_OUT    ?= $(CHECKS_DIR)/antenna

check-antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@test -f $(ANTENNA_DECK) && test -f $(ANTENNA_GDS)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_OUT)/strict.drc
	@status=0; rm -f $(ANTENNA_OUT)/report.lyrdb; \
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/report.lyrdb -rd threads=$(CHECK_THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1 || status=1; \
	python3 scripts/check_antenna_report.py $(ANTENNA_OUT)/report.lyrdb --gds $(ANTENNA_GDS) \
	  > $(ANTENNA_OUT)/check.log 2>&1 || status=1; \
	$(call show_check,$(ANTENNA_OUT)/check.log); \
	exit $$status

# A gate on 500 um of Metal1 with no diode must fail the check.
check-antenna-strict-case:
	@mkdir -p $(CHECKS_DIR)/antenna_case
	@$(PYTHON_LAYOUT) scripts/antenna_case.py --out $(CHECKS_DIR)/antenna_case/case.gds
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-antenna-strict \
	     ANTENNA_GDS=$(CHECKS_DIR)/antenna_case/case.gds ANTENNA_TOP=antenna_case ANTENNA_OUT=$(CHECKS_DIR)/antenna_case; then \
	  echo "FAIL antenna-strict-case  the check passed a gate on 500 um of Metal1 without a diode"; exit 1; \
	elif grep -q "^FAIL antenna-strict .* [1-9][0-9]* markers" $(CHECKS_DIR)/antenna_case/check.log; then \
	  echo "PASS antenna-strict-case  the check failed the bad input with markers"; \
	else \
	  echo "FAIL antenna-strict-case  the check stopped without markers on the bad input"; exit 1; \
	fi

# ALL CHECKS
# Every check runs, also after one has failed.
CHECKS := check-rules-partition check-rules-top check-floorplan-routed-partition check-floorplan-routed-top \
          check-skew-partition check-skew-top check-flat-timing check-tm2-top check-xprop check-reset-domains check-scan-partition \
          check-scan-top check-antenna-strict

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  echo "$$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$check $$(($$(date +%s) - start)) s"; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
