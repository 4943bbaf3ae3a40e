# HAND-OFF VIEWS
# What scanner integration receives, in build/handoff. Every view is made from
# the routed databases and GDS of both levels, in sessions of its own.
.PHONY: handoff

HANDOFF         := $(BUILD)/handoff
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

handoff: gds-partition views-partition gds-top $(HANDOFF)/doppler_gapfill.lef $(HANDOFF_LIBS)

# ABSTRACT
# The router's abstract gives the signal pins with their antenna figures. The
# supply pins and obstructions are then drawn from the merged GDS, which holds
# the partitions and memories too.
$(HANDOFF)/doppler_gapfill.lef: $(T)/final.odb $(T)/final.gds flow/handoff/abstract.tcl flow/handoff/abstract.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	IN_DB=$(T)/final.odb OUT_LEF=$(HANDOFF_WORK)/router_abstract.lef \
	$(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON_LAYOUT) flow/handoff/abstract.py --raw-lef $(HANDOFF_WORK)/router_abstract.lef --gds $(T)/final.gds \
	  --tech-lef $(TECH_LEF) --map $(KIT_MAP) --reserved-phase $(RESERVED_PHASE) --reserved-period $(RESERVED_PERIOD) \
	  --west '$(WEST_PORTS)' --east '$(EAST_PORTS)' --output $@ >> $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@tail -n 3 $(HANDOFF_WORK)/abstract.log

# PARASITICS
# The kit has one calibrated set of extraction rules, so every corner gets
# the same nominal extraction.
$(HANDOFF_WORK)/doppler_gapfill.spef: $(T)/final.odb flow/handoff/extract.tcl
	@mkdir -p $(@D)
	IN_DB=$(T)/final.odb RCX_RULES=$(RCX_RULES) THREADS=$(HANDOFF_THREADS) OUT_SPEF=$@ \
	$(PNR) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }

$(HANDOFF_SPEF): $(HANDOFF)/doppler_gapfill_%.spef: $(HANDOFF_WORK)/doppler_gapfill.spef
	@mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS
# One session per corner and mode, with only that corner's libraries, since
# with several corners loaded the fast view takes slow delays. The SDC loses
# its driving cells, which would be counted into every arc.
$(HANDOFF_WORK)/sdc/%: constraints/%
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define timing_view
$(call handoff_lib,$(1),$(2)): $(T)/final.odb $(HANDOFF)/doppler_gapfill_$(2).spef $(P)/views/gate_partition.lef \
    $(HANDOFF_WORK)/sdc/doppler_gapfill.$(1).sdc $(HANDOFF_WORK)/sdc/doppler_gapfill.sdc \
    flow/handoff/timing.tcl flow/common/open.tcl flow/common/tree_constraints.tcl
	DESIGN=doppler_gapfill IN_DB=$(T)/final.odb THREADS=$(HANDOFF_THREADS) RC_SCRIPT=$(RC_SCRIPT) \
	LIB_FILES="$$(call libs_$(2),$(TOP_MACROS)) $(P)/views/gate_partition_$(2).lib" \
	SDC=$(HANDOFF_WORK)/sdc/doppler_gapfill.$(1).sdc IN_SPEF=$(HANDOFF)/doppler_gapfill_$(2).spef \
	LIBRARY=$$(basename $$(@F)) OUT_LIB=$$@ \
	$(PNR) flow/handoff/timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))
