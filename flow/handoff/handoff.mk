# HAND-OFF VIEWS
# What scanner integration receives, in build/handoff. Every view is made from
# the routed databases and GDS of both levels, in sessions of its own.
.PHONY: handoff

HANDOFF         := $(BUILD)/handoff
HANDOFF_TOP     ?= $(T)
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_THREADS := 3
RUN             ?= unrecorded
PYTHON_LAYOUT   ?= $(or $(PYTHON_EXE),python3)
KIT_MAP         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Ports by edge (specification, Floorplan).
WEST_PORTS := clk_core clk_bf rst_core_n rst_bf_n scan_en test_mode s_axis_* scan_in[[]*
EAST_PORTS := m_axis_* scan_out[[]*

# Every fourth Metal5 track from the die origin, phase 2, as in the rule script.
RESERVED_PHASE  := 2
RESERVED_PERIOD := 4

CORNERS := slow typ fast
MODES   := func shift

handoff_lib   = $(HANDOFF)/doppler_gapfill$(if $(filter shift,$(1)),_shift)_$(2).lib
HANDOFF_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call handoff_lib,$(mode),$(corner))))
HANDOFF_SPEF := $(foreach corner,$(CORNERS),$(HANDOFF)/doppler_gapfill_$(corner).spef)
HANDOFF_SDC  := $(foreach mode,$(MODES),$(HANDOFF)/doppler_gapfill_$(mode).sdc)

PARTITION_VIEWS := $(addprefix $(HANDOFF)/partition/,gate_partition.gds gate_partition.lef \
                   $(foreach corner,$(CORNERS),gate_partition_$(corner).lib) gate_partition.spef \
                   gate_partition.v gate_partition_phys.v scan_chains.txt)
RULE_FILES      := $(addprefix $(HANDOFF)/rules/,README.rst padding.tcl reserved_grid.tcl clock_layers.tcl net_layers.tcl \
                   padded_cells.txt)
HANDOFF_VIEWS   := $(HANDOFF)/doppler_gapfill.lef $(HANDOFF_LIBS) $(HANDOFF)/doppler_gapfill.gds \
                   $(HANDOFF)/doppler_gapfill.v $(HANDOFF)/doppler_gapfill_phys.v $(HANDOFF_SPEF) $(HANDOFF_SDC) \
                   $(HANDOFF)/scan_chains.txt $(PARTITION_VIEWS) $(RULE_FILES)

handoff: gds-partition views-partition gds-top $(ECO_STAGE)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST.txt; \
	echo "handoff views made in $$(($$(date +%s) - start)) s"

# ABSTRACT
# The router's abstract gives the signal pins with their antenna figures. The
# supply pins and obstructions are then drawn from the merged GDS, which holds
# the partitions and memories too.
$(HANDOFF)/doppler_gapfill.lef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.gds flow/handoff/abstract.tcl flow/handoff/abstract.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	IN_DB=$(HANDOFF_TOP)/final.odb OUT_LEF=$(HANDOFF_WORK)/router_abstract.lef \
	$(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON_LAYOUT) flow/handoff/abstract.py --raw-lef $(HANDOFF_WORK)/router_abstract.lef --gds $(HANDOFF_TOP)/final.gds \
	  --tech-lef $(TECH_LEF) --map $(KIT_MAP) --reserved-phase $(RESERVED_PHASE) --reserved-period $(RESERVED_PERIOD) \
	  --west '$(WEST_PORTS)' --east '$(EAST_PORTS)' --output $@ >> $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@tail -n 3 $(HANDOFF_WORK)/abstract.log

# PARASITICS
# Each corner's parasitics are the ones that the top's sign-off run
# extracted (maximum RC at slow, minimum at fast), so that the timing views
# agree with sign-off and with flat timing. A nominal extraction at every
# corner left the views up to 0.21 ns optimistic at slow. The hand-off is
# therefore made after the sign-off run of the same layout, which the
# checksums in that run's report must show.
corner_typ := typ_1p20V_25C

define corner_parasitics
$(HANDOFF)/doppler_gapfill_$(1).spef: $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.gds $(SIGNOFF_TOP)/parasitics/$(corner_$(1)).spef \
    flow/handoff/same_layout.py
	@mkdir -p $$(@D)
	python3 flow/handoff/same_layout.py $(SIGNOFF_TOP)/report.json $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.gds
	cp $(SIGNOFF_TOP)/parasitics/$(corner_$(1)).spef $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call corner_parasitics,$(corner))))

# TIMING VIEWS
# One session per corner and mode, with only that corner's libraries, since
# with several corners loaded the fast view takes slow delays. The SDC loses
# its driving cells, which would be counted into every arc. A release's mode
# files (TOP_MODE_SDC) may read further files (TOP_SDC_PARTS), copied beside
# them.
HANDOFF_SDC_PARTS := $(addprefix $(HANDOFF_WORK)/sdc/,$(TOP_SDC_PARTS))
$(HANDOFF_WORK)/sdc/%: constraints/%
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define timing_view
$(call handoff_lib,$(1),$(2)): $(HANDOFF_TOP)/final.odb $(HANDOFF)/doppler_gapfill_$(2).spef $(P)/views/gate_partition.lef \
    $(HANDOFF_WORK)/sdc/$(TOP_MODE_SDC).$(1).sdc $(HANDOFF_WORK)/sdc/doppler_gapfill.sdc $(HANDOFF_SDC_PARTS) \
    flow/handoff/timing.tcl flow/common/open.tcl flow/common/tree_constraints.tcl
	DESIGN=doppler_gapfill IN_DB=$(HANDOFF_TOP)/final.odb THREADS=$(HANDOFF_THREADS) RC_SCRIPT=$(RC_SCRIPT) \
	LIB_FILES="$$(call libs_$(2),$(TOP_MACROS)) $(P)/views/gate_partition_$(2).lib" \
	SDC=$(HANDOFF_WORK)/sdc/$(TOP_MODE_SDC).$(1).sdc IN_SPEF=$(HANDOFF)/doppler_gapfill_$(2).spef \
	LIBRARY=$$(basename $$(@F)) OUT_LIB=$$@ \
	$(PNR) flow/handoff/timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# CONSTRAINTS
# The mode's SDC read on the routed top with its tree, over both corners as in
# the flow, and written out with every list and reference resolved.
$(HANDOFF)/doppler_gapfill_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_WORK)/sdc/$(TOP_MODE_SDC).%.sdc \
    $(HANDOFF_WORK)/sdc/doppler_gapfill.sdc $(HANDOFF_SDC_PARTS) flow/handoff/constraints.tcl flow/common/open_corners.tcl
	@mkdir -p $(@D)
	DESIGN=doppler_gapfill IN_DB=$(HANDOFF_TOP)/final.odb THREADS=$(HANDOFF_THREADS) LIB_FILES= \
	SLOW_LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(P)/views/gate_partition_slow.lib" \
	FAST_LIB_FILES="$(call libs_fast,$(TOP_MACROS)) $(P)/views/gate_partition_fast.lib" \
	SDC=$(HANDOFF_WORK)/sdc/$(TOP_MODE_SDC).$*.sdc MODE=$* OUT_SDC=$@ \
	$(PNR) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

# NETLISTS
$(HANDOFF)/doppler_gapfill.v: $(HANDOFF_TOP)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	IN_DB=$(HANDOFF_TOP)/final.odb OUT_NETLIST=$@ OUT_PHYSICAL=$(HANDOFF)/doppler_gapfill_phys.v \
	OUT_CELLS=$(HANDOFF_WORK)/physical_doppler_gapfill.txt \
	$(PNR) flow/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist_top.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist_top.log; exit 1; }

$(HANDOFF)/partition/gate_partition.v: $(P)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	IN_DB=$(P)/final.odb OUT_NETLIST=$@ OUT_PHYSICAL=$(HANDOFF)/partition/gate_partition_phys.v \
	OUT_CELLS=$(HANDOFF_WORK)/physical_gate_partition.txt \
	$(PNR) flow/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist_partition.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist_partition.log; exit 1; }

$(HANDOFF)/doppler_gapfill_phys.v: $(HANDOFF)/doppler_gapfill.v
$(HANDOFF)/partition/gate_partition_phys.v: $(HANDOFF)/partition/gate_partition.v

# GDS
# The flow's merged GDS, once every placed master is found drawn in it and
# all 18 memories are there.
$(HANDOFF)/doppler_gapfill.gds: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.def $(P)/final.def flow/handoff/gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON_LAYOUT) flow/handoff/gds.py --gds $(HANDOFF_TOP)/final.gds --design doppler_gapfill \
	  --def $(HANDOFF_TOP)/final.def --def $(P)/final.def --memories 18 --kit-gds $(CELLS)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(PART_MACROS) $(TOP_MACROS),--kit-gds $(SRAM)/gds/$(macro).gds) \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds.log; exit 1; }
	@grep -E '^(PASS|FAIL|note)' $(HANDOFF_WORK)/gds.log
	cp $< $@

# SCAN CHAINS
# Traced on the routed partition first, whose chains the top's then take in.
SHIFT_CLOCK := 25 MHz (40 ns)

$(HANDOFF)/partition/scan_chains.txt: $(P)/final.odb flow/handoff/scan_chains.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	IN_DB=$(P)/final.odb SHIFT_CLOCK="$(SHIFT_CLOCK)" OUT_ORDER=$(HANDOFF_WORK)/chains_gate_partition.tcl OUT_CHAINS=$@ \
	$(PNR) flow/handoff/scan_chains.tcl > $(HANDOFF_WORK)/chains_partition.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chains_partition.log; exit 1; }

$(HANDOFF)/scan_chains.txt: $(HANDOFF_TOP)/final.odb $(HANDOFF)/partition/scan_chains.txt flow/handoff/scan_chains.tcl
	IN_DB=$(HANDOFF_TOP)/final.odb SHIFT_CLOCK="$(SHIFT_CLOCK)" INNER_CHAINS=$(HANDOFF_WORK)/chains_gate_partition.tcl \
	OUT_ORDER=$(HANDOFF_WORK)/chains_doppler_gapfill.tcl OUT_CHAINS=$@ \
	$(PNR) flow/handoff/scan_chains.tcl > $(HANDOFF_WORK)/chains_top.log 2>&1 || { tail -20 $(HANDOFF_WORK)/chains_top.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/chains_top.log

# PARTITION
# The partition's own views as the flow made them. Its SPEF is the final
# stage's nominal extraction, which every corner's view read.
$(HANDOFF)/partition/gate_partition.gds: $(P)/final.gds
$(HANDOFF)/partition/gate_partition.lef: $(P)/views/gate_partition.lef
$(HANDOFF)/partition/gate_partition.spef: $(P)/final.spef
$(foreach corner,$(CORNERS),$(eval $(HANDOFF)/partition/gate_partition_$(corner).lib: $(P)/views/gate_partition.lef))
$(addprefix $(HANDOFF)/partition/,gate_partition.gds gate_partition.lef gate_partition.spef):
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/partition/gate_partition_%.lib:
	@mkdir -p $(@D)
	cp $(P)/views/gate_partition_$*.lib $@

# RULES
# The padding and clock layer sections of the flow's rule script, the reserved
# grid for the scanner's level, and the padded cells of the top's run.
$(HANDOFF)/rules/padding.tcl: flow/common/rules.tcl
	@mkdir -p $(@D)
	awk '/^# PADDED CELLS/ {on = 1} /^# RESERVED METAL5 TRACKS/ {on = 0} on' $< > $@

# The clock rule takes the flow's layer settings and its selection of the
# upper clock nets, without the flow's own code that holds them, and ends with
# the hand-off's part: the per-net range through a hook and the routed check.
CLOCK_RULE_SOURCES := flow/common/rules.tcl flow/common/clock_nets.tcl flow/handoff/rules/upper_clock_layers.tcl

$(HANDOFF)/rules/clock_layers.tcl: $(CLOCK_RULE_SOURCES)
	@mkdir -p $(@D)
	{ echo "# generated by make (flow/handoff/handoff.mk) from the ROUTING LAYERS section of flow/common/rules.tcl,"; \
	  echo "# the proc upper_clock_nets of flow/common/clock_nets.tcl and flow/handoff/rules/upper_clock_layers.tcl;"; \
	  echo "# do not edit"; \
	  echo; \
	  awk '/^# ROUTING LAYERS/ {on = 1} on' flow/common/rules.tcl; \
	  echo; \
	  awk '/^# UPPER CLOCK NETS/ {on = 1} /^# TRUNK LAYERS/ {on = 0} on' flow/common/clock_nets.tcl; \
	  cat flow/handoff/rules/upper_clock_layers.tcl; } > $@
	@grep -q '^set_routing_layers ' $@ && grep -q '^proc upper_clock_nets ' $@ \
	  || { echo "$@ lacks the layer settings or the net selection"; exit 1; }

$(HANDOFF)/rules/net_layers.tcl: tools/net_layers.tcl
	@mkdir -p $(@D)
	{ echo "# generated by make (flow/handoff/handoff.mk) from tools/net_layers.tcl; do not edit"; cat $<; } > $@

$(HANDOFF)/rules/reserved_grid.tcl $(HANDOFF)/rules/README.rst: $(HANDOFF)/rules/%: flow/handoff/rules/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rules/padded_cells.txt: $(HANDOFF_TOP)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final/padded_cells.txt $@

# MANIFEST
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py flow/handoff/notes.txt FORCE
	$(PYTHON_LAYOUT) flow/handoff/manifest.py --root $(HANDOFF) --run "$(RUN)" --notes flow/handoff/notes.txt \
	  --physical doppler_gapfill=$(HANDOFF_WORK)/physical_doppler_gapfill.txt \
	  --physical gate_partition=$(HANDOFF_WORK)/physical_gate_partition.txt --output $@

# CHECKS ON BAD INPUTS
# Each check of the hand-off scripts is run on a copy of a real input spoiled
# by one case in tests/cases/handoff, and must stop with its own message. The
# scanner-level grid script is also run once on a good placement.
HANDOFF_TEST := $(BUILD)/handoff_test
CASES        := tests/cases/handoff

# $(1) case, $(2) message the check must print, $(3) command
expect_failure = if $(3) > $(HANDOFF_TEST)/$(1).log 2>&1; then \
                   echo "FAIL $(1): a bad input passed"; failed=$$((failed + 1)); \
                 elif grep -q '$(2)' $(HANDOFF_TEST)/$(1).log; then \
                   echo "PASS $(1)"; passed=$$((passed + 1)); \
                 else \
                   echo "FAIL $(1): stopped without its message"; tail -n 5 $(HANDOFF_TEST)/$(1).log; failed=$$((failed + 1)); \
                 fi;

abstract_check = $(PYTHON_LAYOUT) flow/handoff/abstract.py --raw-lef $(1) --gds $(2) --tech-lef $(TECH_LEF) --map $(KIT_MAP) \
                 --reserved-phase $(RESERVED_PHASE) --reserved-period $(RESERVED_PERIOD) \
                 --west '$(WEST_PORTS)' --east '$(EAST_PORTS)' --output $(HANDOFF_TEST)/abstract.lef
scanner_grid   = TECH_LEF=$(TECH_LEF) BLOCK_LEF=$(HANDOFF)/doppler_gapfill.lef BLOCK_Y=$(1) BLOCK=doppler_gapfill \
                 RESERVED_PHASE=$(RESERVED_PHASE) RESERVED_PERIOD=$(RESERVED_PERIOD) OUT_TRACKS=$(HANDOFF_TEST)/tracks.txt \
                 SCRIPT=flow/handoff/rules/reserved_grid.tcl $(PNR) $(CASES)/scanner_grid.tcl

.PHONY: handoff-test
handoff-test: $(HANDOFF)/doppler_gapfill.lef $(HANDOFF)/partition/scan_chains.txt
	@mkdir -p $(HANDOFF_TEST)
	@passed=0; failed=0; \
	$(PYTHON_LAYOUT) $(CASES)/metal5_on_track.py $(HANDOFF_TOP)/final.gds $(HANDOFF_TEST)/metal5_on_track.gds; \
	$(call expect_failure,metal5_on_track,of a reserved track,$(call abstract_check,$(HANDOFF_WORK)/router_abstract.lef,$(HANDOFF_TEST)/metal5_on_track.gds)) \
	sed -f $(CASES)/pin_off_edge.sed $(HANDOFF_WORK)/router_abstract.lef > $(HANDOFF_TEST)/pin_off_edge.lef; \
	$(call expect_failure,pin_off_edge,is not on the west edge,$(call abstract_check,$(HANDOFF_TEST)/pin_off_edge.lef,$(HANDOFF_TOP)/final.gds)) \
	$(PYTHON_LAYOUT) $(CASES)/empty_cell.py $(HANDOFF_TOP)/final.gds $(HANDOFF_TEST)/empty_cell.gds; \
	$(call expect_failure,empty_cell,sg13g2_inv_1 is placed but has an empty cell,$(PYTHON_LAYOUT) flow/handoff/gds.py \
	  --gds $(HANDOFF_TEST)/empty_cell.gds --design doppler_gapfill --def $(HANDOFF_TOP)/final.def --def $(P)/final.def --memories 18 \
	  --kit-gds $(CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(PART_MACROS) $(TOP_MACROS),--kit-gds $(SRAM)/gds/$(macro).gds)) \
	IN_DB=$(P)/final.odb CHAINS=$(HANDOFF)/partition/scan_chains.txt OUT_DB=$(HANDOFF_TEST)/broken_chain.odb \
	  $(PNR) $(CASES)/broken_chain.tcl > $(HANDOFF_TEST)/broken_chain_db.log 2>&1; \
	$(call expect_failure,broken_chain,chain links,IN_DB=$(HANDOFF_TEST)/broken_chain.odb SHIFT_CLOCK=shift \
	  OUT_ORDER=$(HANDOFF_TEST)/chains.tcl OUT_CHAINS=$(HANDOFF_TEST)/chains.txt $(PNR) flow/handoff/scan_chains.tcl) \
	$(call expect_failure,scanner_off_grid,off the Metal5 track grid,$(call scanner_grid,10.0)) \
	if $(call scanner_grid,10.08) > $(HANDOFF_TEST)/scanner_on_grid.log 2>&1; then \
	  echo "PASS scanner_on_grid"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL scanner_on_grid"; tail -n 5 $(HANDOFF_TEST)/scanner_on_grid.log; failed=$$((failed + 1)); \
	fi; \
	echo "handoff-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
