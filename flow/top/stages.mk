# TOP BACK END
# From the clock tree on, each stage times the slow and the fast corner
# together, with the partition's view of each corner.
.PHONY: cts-top route-top gds-top

RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
KIT_TECH  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# The top's stages run on six threads, also those before the tree, since a
# result repeats exactly only at a fixed thread count. The setting is private,
# so that a partition stage made on the way keeps its own.
TOP_THREADS := 6
$(T)/floorplan.odb $(T)/pdn.odb $(T)/place.odb: private THREADS := $(TOP_THREADS)

# Hold is repaired with a margin, since the FFT buffers' inputs need about
# 0.9 ns of hold at the slow corner and routing moves it. The skew bound is the
# top's own share of the domain's 0.6 ns. Global routing keeps less in reserve
# than the partition's (0.65 on Metal2 and 0.5 on Metal3), which left about 500
# tracks of overflow where the history buses meet the partition pins.
# Where the variant names a leaf buffer for the top's tree (TOP_LEAF_BUFFER),
# the tree builder takes it; where it sets TOP_CLOCK_PIN_FLIP, the clock pin
# placement lets gates choose first and tries mirrored cells.
TOP_BACK := CTS_MAX_SKEW=0.15 PARTITION_CLOCK_BUFFER=sg13g2_buf_2 SETUP_MARGIN=0.05 HOLD_MARGIN=$(or $(TOP_HOLD_MARGIN),0.1) \
            $(if $(TOP_LEAF_BUFFER),TOP_CTS_ARGS="$(TOP_LEAF_BUFFER)") $(TOP_CLOCK_PIN_FLIP) \
            ROUTE_ADJUSTMENTS="Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1 TopMetal2 0.1" \
            FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
TOP_BACK_COMMON := flow/common/open_corners.tcl flow/common/stage_report.tcl flow/common/tree_constraints.tcl flow/common/clock_access.tcl flow/common/route_overflow.tcl \
                   flow/top/clock.tcl flow/top/figures.tcl $(call cell_lib,fast_1p32V_m40C) \
                   $(P)/views/gate_partition.lef flow/common/clock_nets.tcl $(NET_LAYERS)

# The partition's timing views come with its abstract and have no rule of
# their own, so they are hashed beside it.
TOP_VIEWS := $(P)/views/gate_partition_slow.lib $(P)/views/gate_partition_fast.lib

top_back_env = DESIGN=doppler_gapfill SDC=$(TOP_SDC) LIB_FILES= MACRO_LEFS="$(TOP_LEFS)" RCX_RULES=$(RCX_RULES) \
               SLOW_LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(word 1,$(TOP_VIEWS))" \
               FAST_LIB_FILES="$(call libs_fast,$(TOP_MACROS)) $(word 2,$(TOP_VIEWS))" \
               NET_LAYERS_HOOK="$(NET_LAYERS)" THREADS=$(TOP_THREADS) $(TOP_SETTINGS) $(TOP_BACK)

cts-top: $(T)/cts.odb
route-top: $(T)/route.odb
gds-top: $(T)/final.gds $(T)/route.png $(T)/grt.png $(T)/clock.png

$(T)/cts.hash: FORCE $(T)/place.odb flow/top/cts.tcl $(TOP_SDC) $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(T)/cts.odb: $(T)/cts.hash
	@mkdir -p $(T)/cts
	$(top_back_env) IN_DB=$(T)/place.odb OUT_DB=$@ OUT_DEF=$(T)/cts.def REPORTS=$(T)/cts \
	$(PNR) flow/top/cts.tcl > $(T)/cts/log.txt 2>&1 || { tail -20 $(T)/cts/log.txt; exit 1; }
	@grep -E '^(slow|fast|limit) ' $(T)/cts/log.txt

$(T)/grt.hash: FORCE $(T)/cts.odb flow/top/grt.tcl $(TOP_SDC) $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(T)/grt.odb: $(T)/grt.hash
	@mkdir -p $(T)/grt
	$(top_back_env) IN_DB=$(T)/cts.odb OUT_DB=$@ OUT_DEF=$(T)/grt.def OUT_GUIDES=$(T)/grt.guide REPORTS=$(T)/grt \
	$(PNR) flow/top/grt.tcl > $(T)/grt/log.txt 2>&1 || { tail -20 $(T)/grt/log.txt; exit 1; }
	@grep -E '^(slow|fast|overflow|diodes|antenna|limit) ' $(T)/grt/log.txt

$(T)/grt.guide: $(T)/grt.odb
	@test -f $@

$(T)/grt.png: $(T)/grt.odb flow/common/congestion_picture.py
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(T)/grt.def REPORT=$(T)/grt/congestion.rpt \
	OUT_IMAGE=$@ $(PYTHON_LAYOUT) flow/common/congestion_picture.py > $(T)/grt/picture.log 2>&1 \
	  || { cat $(T)/grt/picture.log; exit 1; }
	@cat $(T)/grt/picture.log

$(T)/route.hash: FORCE $(T)/grt.odb $(T)/grt.guide flow/top/route.tcl $(TOP_SDC) $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(T)/route.odb: $(T)/route.hash
	@mkdir -p $(T)/route
	$(top_back_env) IN_DB=$(T)/grt.odb IN_GUIDES=$(T)/grt.guide OUT_DB=$@ OUT_DEF=$(T)/route.def REPORTS=$(T)/route \
	$(PNR) flow/top/route.tcl > $(T)/route/log.txt 2>&1 || { tail -20 $(T)/route/log.txt; exit 1; }
	@grep -E '^(slow|fast|overflow|router|antenna|limit) ' $(T)/route/log.txt

# The final stage fills the rows and writes the database, DEF, netlist and SDC
# that sign-off reads.
$(T)/final.hash: FORCE $(T)/route.odb flow/top/finish.tcl $(TOP_SDC) $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(T)/final.odb: $(T)/final.hash
	@mkdir -p $(T)/final
	$(top_back_env) IN_DB=$(T)/route.odb OUT_DB=$@ OUT_DEF=$(T)/final.def OUT_NETLIST=$(T)/final.v \
	OUT_SDC=$(T)/final.sdc REPORTS=$(T)/final \
	$(PNR) flow/top/finish.tcl > $(T)/final/log.txt 2>&1 || { tail -20 $(T)/final/log.txt; exit 1; }
	@grep -E '^(slow|fast|cells|wire|limit) ' $(T)/final/log.txt

# The GDS is the DEF streamed with the kit's layer map, with the layouts of the
# kit's cells, the FFT buffers and the routed partition merged in.
$(T)/final.gds: $(T)/final.odb $(P)/final.gds flow/common/stream.py
	KIT_TECH=$(KIT_TECH) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(T)/final.def \
	GDS_FILES="$(CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(SRAM)/gds/$(macro).gds) $(P)/final.gds" \
	OUT_GDS=$@ OUT_IMAGE=$(T)/final.png \
	klayout -b -r flow/common/stream.py > $(T)/final/stream.log 2>&1 || { tail -20 $(T)/final/stream.log; exit 1; }
	@tail -n 3 $(T)/final/stream.log

# Picture of the routed top, drawn from the final DEF.
$(T)/route.png: $(T)/final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(T)/final.def OUT_IMAGE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(T)/final/picture.log 2>&1 \
	  || { tail -20 $(T)/final/picture.log; exit 1; }

$(T)/clock.png: $(T)/final.odb flow/common/clock_picture.py
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(T)/final.def OUT_IMAGE=$@ WIDTH=1400 \
	$(PYTHON_LAYOUT) flow/common/clock_picture.py > $(T)/final/clock_picture.log 2>&1 \
	  || { cat $(T)/final/clock_picture.log; exit 1; }
	@cat $(T)/final/clock_picture.log
