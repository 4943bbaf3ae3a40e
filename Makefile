include tools/flow.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth-partition place-partition cts-partition route-partition gds-partition views-partition \
        synth-top place-top equiv-partition \
        early-partition early-top check-floorplan-partition check-floorplan-top model-test bench ci units clean FORCE

# Every layout stage is one Tcl script run by the router. It reads the previous
# stage's database (IN_DB) or the netlist (NETLIST), and writes OUT_DB, a DEF
# of the same (OUT_DEF), its reports in REPORTS and, after placement, the
# netlist (OUT_NETLIST). A stage runs again only when the content of one of
# its inputs or settings changes: each has a .hash stamp that flow/common/stamp
# rewrites only then.
STAMP    := flow/common/stamp

# DESIGN VARIANTS
# Three outlines of the same RTL and, on the second and third, two clock and
# port plans, each built in a folder of its own and picked by name, and two
# functional ECOs. Release 2.4 is the default (VARIANT=readyclear);
# release 2.3 is built with make signoff VARIANT=wallblank, release 2.2 with
# VARIANT=compact, release 2.1 with
# VARIANT=lowpower, release 2.0 with VARIANT=diecost, release 1.1 with
# VARIANT=release-1.1.
#   release-1.1  the outline frozen for release 1.1: partition 1634.88 x
#                861.84 um, memories split (the estimator's west, the history
#                memories east), die 3289.92 x 2056.32 um
#   diecost      the derivative at the die-cost utilization (specification,
#                Targets): partition 1610.88 x 846.72 um, memories in columns
#                (history memories west, the estimator's east), die 3241.92 x
#                2026.08 um; derived in the floorplan note
#   lowpower     release 2.1, the derivative's outline with a planned
#                partition clock tree (LEAF_BUFFER: the tree builder's leaf
#                buffer, chosen by power within the clock slew bounds;
#                TOP_LEAF_BUFFER the same at the top, where buf_2 missed
#                setup), each
#                input's first register placed by its pin (PIN_REGISTERS),
#                and a port budget of its own for the reset (RESET_SHARE: ns
#                from the pin to the registers' recovery check, where the
#                other inputs keep 2.0); floorplan note, Clock tree plan
#   compact      release 2.2, release 2.1's plan on an outline taken again
#                from release 2.1's routed cell areas (floorplan note, Area
#                recovery): partition 1586.88 x 831.60 um, die 3193.92 x
#                1995.84 um; the partition's Metal5 straps at twice the
#                pitch (METAL5_PITCH) and its setup repair after the tree
#                with 0.3 ns in hand (CTS_SETUP_MARGIN), both from runs/18;
#                at the top the clock cells with two upper clock pins are
#                placed for Metal4 access first, mirrored where no shift
#                clears them (TOP_CLOCK_PIN_FLIP, flow/common/clock_access.tcl),
#                and the top repairs hold with 0.15 ns in hand
#                (TOP_HOLD_MARGIN, 0.1 in the others): with 0.1 an FFT
#                buffer's data input ended 25 ps short at fast in sign-off
#   wallblank    release 2.3, release 2.2 rebuilt with the same settings in
#                build/wallblank and the wall-filter blanking added to its
#                routed top by an ECO (flow/eco/eco.mk; architecture plan,
#                Functional ECO after release 2.2); the partition is release
#                2.2's
#   readyclear   release 2.4, release 2.3 rebuilt in build/readyclear and the
#                ready register of s_axis cleared by either reset, added to
#                release 2.3's routed top by a second ECO (flow/eco/eco2.mk;
#                specification, Resets); the partition is release 2.2's
# The channel stays 20.16 um and the strip 332.64 um in all. ROUTED_UTILIZATION
# is the least that the routed floorplan check accepts in the partition.
# PLACED_UTILIZATION, where given, is the most that the placed floorplan check
# accepts there in place of 56%: release 2.1's partition cells grew by 2.13%
# from placement to the routed database (450,396 to 460,010 um2, run 33), so
# a placement at 57.7% routes at 58.9%, under the routed ceiling of 59%.
# PARTITION_HOLD_MARGIN is the partition's hold repair margin: with 0.1 the
# derivative's error memory address ended 8 ps short in flat timing at the
# fast corner (runs/15). RESERVED_TRACKS is the die height over the 1.68 um
# period of reserved Metal5 tracks, for the hand-off's trial integration.
VARIANT ?= readyclear
ifeq ($(VARIANT),release-1.1)
BUILD              := build
PARTITION_OUTLINE  := PARTITION_WIDTH=1634.88 PARTITION_HEIGHT=861.84
TOP_OUTLINE        := TOP_WIDTH=3289.92 TOP_HEIGHT=2056.32
MACRO_ARRANGEMENT  :=
ROUTED_UTILIZATION := 53
PARTITION_HOLD_MARGIN := 0.1
RESERVED_TRACKS    := 1224
else ifeq ($(VARIANT),diecost)
BUILD              := build/diecost
PARTITION_OUTLINE  := PARTITION_WIDTH=1610.88 PARTITION_HEIGHT=846.72
TOP_OUTLINE        := TOP_WIDTH=3241.92 TOP_HEIGHT=2026.08
MACRO_ARRANGEMENT  := MACRO_ARRANGEMENT=columns
ROUTED_UTILIZATION := 55.5
PARTITION_HOLD_MARGIN := 0.14
RESERVED_TRACKS    := 1206
else ifeq ($(VARIANT),lowpower)
BUILD              := build/lowpower
PARTITION_OUTLINE  := PARTITION_WIDTH=1610.88 PARTITION_HEIGHT=846.72
TOP_OUTLINE        := TOP_WIDTH=3241.92 TOP_HEIGHT=2026.08
MACRO_ARRANGEMENT  := MACRO_ARRANGEMENT=columns
ROUTED_UTILIZATION := 56.0
PARTITION_HOLD_MARGIN := 0.14
RESERVED_TRACKS    := 1206
PIN_REGISTERS      := PIN_REGISTERS=1
LEAF_BUFFER        := -sink_clustering_buffer sg13g2_buf_2
TOP_LEAF_BUFFER    := -sink_clustering_buffer sg13g2_buf_4
RESET_SHARE        := 4.0
else ifneq ($(filter compact wallblank readyclear,$(VARIANT)),)
BUILD              := build/$(VARIANT)
PARTITION_OUTLINE  := PARTITION_WIDTH=1586.88 PARTITION_HEIGHT=831.60
TOP_OUTLINE        := TOP_WIDTH=3193.92 TOP_HEIGHT=1995.84
MACRO_ARRANGEMENT  := MACRO_ARRANGEMENT=columns
ROUTED_UTILIZATION := 56.0
PLACED_UTILIZATION := 57.7
PARTITION_HOLD_MARGIN := 0.14
RESERVED_TRACKS    := 1188
METAL5_PITCH       := METAL5_PITCH=33.6
CTS_SETUP_MARGIN   := CTS_SETUP_MARGIN=0.3
TOP_CLOCK_PIN_FLIP := CLOCK_PIN_FLIP=1
TOP_HOLD_MARGIN    := 0.15
PIN_REGISTERS      := PIN_REGISTERS=1
LEAF_BUFFER        := -sink_clustering_buffer sg13g2_buf_2
TOP_LEAF_BUFFER    := -sink_clustering_buffer sg13g2_buf_4
RESET_SHARE        := 4.0
else
$(error unknown VARIANT $(VARIANT): release-1.1, diecost, lowpower, compact, wallblank or readyclear)
endif
# The sign-off configurations take their files from $build, and the
# derivative's runs and record rows carry its name.
SIGNOFF_VARS := -D build=$(BUILD) $(if $(filter diecost,$(VARIANT)),-D suffix=-diecost) \
                $(if $(filter lowpower,$(VARIANT)),-D suffix=-lowpower -D release=-2.1) \
                $(if $(filter compact,$(VARIANT)),-D suffix=-compact -D release=-2.2) \
                $(if $(filter wallblank,$(VARIANT)),-D suffix=-wallblank) \
                $(if $(filter readyclear,$(VARIANT)),-D suffix=-readyclear)
# Releases 2.3 and 2.4 sign off release 2.2's partition as it is, and at the
# top their ECO's database with their patched RTL.
ifeq ($(VARIANT),wallblank)
signoff_vars_gate_partition  := $(SIGNOFF_VARS) -D release=-2.2
signoff_vars_doppler_gapfill := $(SIGNOFF_VARS) -D release=-2.3 -D top=eco -D design=designs/doppler_gapfill.release-2.3.json
else ifeq ($(VARIANT),readyclear)
signoff_vars_gate_partition  := $(SIGNOFF_VARS) -D release=-2.2 -D design=designs/gate_partition.release-2.4.json
signoff_vars_doppler_gapfill := $(SIGNOFF_VARS) -D release=-2.4 -D top=eco2 -D design=designs/doppler_gapfill.release-2.4.json
else
signoff_vars_gate_partition  := $(SIGNOFF_VARS)
signoff_vars_doppler_gapfill := $(SIGNOFF_VARS)
endif
OPENROAD ?= openroad

# Release 2.3's top is the ECO's database (flow/eco/eco.mk), and release
# 2.4's the second ECO's on it (flow/eco/eco2.mk), which the project's checks
# and the hand-off read in place of the routed top. Each reads its own patched
# copy of the RTL and bench (ECO_DIR/src) and its own constraints of each mode
# (TOP_MODE_SDC: constraints/NAME.func.sdc and NAME.shift.sdc).
ECO  := $(BUILD)/eco
ECO2 := $(BUILD)/eco2
TOP_MODE_SDC := doppler_gapfill
ifeq ($(VARIANT),wallblank)
ECO_STAGE := eco
ECO_DIR   := $(ECO)
else ifeq ($(VARIANT),readyclear)
ECO_STAGE    := eco2
ECO_DIR      := $(ECO2)
TOP_MODE_SDC := doppler_gapfill.release-2.4
TOP_SDC_PARTS := doppler_gapfill.release-2.4.sdc doppler_gapfill.ready_clear.sdc
endif
ifneq ($(ECO_STAGE),)
HANDOFF_TOP      := $(ECO_DIR)
RULES_DB_TOP     := $(ECO_DIR)/final.odb
RULES_PADDED_TOP := $(ECO_DIR)/final/padded_cells.txt
TM2_LAYOUT       := $(ECO_DIR)/final.gds
ANTENNA_GDS      := $(ECO_DIR)/final.gds
SCAN_NETLIST_TOP := $(ECO_DIR)/final.v
SCAN_CHAINS_TOP  := $(ECO_DIR)/place/scan_chains.txt
XPROP_RTL         = $(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))
ECO_SOURCE       := $(ECO_STAGE)-source
endif

# KIT
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell
SRAM  := $(KIT)/sg13g2_sram

export TECH_LEF  := $(CELLS)/lef/sg13g2_tech.lef
export CELL_LEF  := $(CELLS)/lef/sg13g2_stdcell.lef
export CELL_LIB  := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export RC_SCRIPT := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
KIT_TECH  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
export SDC_DIR   := /opt/signoff

# Liberty of one corner, the kit's cells first and the memories after them.
cell_lib  = $(CELLS)/lib/sg13g2_stdcell_$(1).lib
sram_lib  = $(foreach macro,$(2),$(SRAM)/lib/$(macro)_$(1).lib)
libs_slow = $(call cell_lib,slow_1p08V_125C) $(call sram_lib,slow_1p08V_125C,$(1))
libs_fast = $(call cell_lib,fast_1p32V_m40C) $(call sram_lib,fast_1p32V_m55C,$(1))
libs_typ  = $(call cell_lib,typ_1p20V_25C) $(call sram_lib,typ_1p20V_25C,$(1))

# Results repeat exactly only at a fixed thread count.
export SYNTH_THREADS := 4
export THREADS       := 8

RTL := $(sort $(wildcard rtl/*.sv))

all: place-partition

# PARTITION
P           := $(BUILD)/gate_partition
PART_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PART_SDC    := constraints/gate_partition.sdc
PART_LEFS   := $(foreach macro,$(PART_MACROS),$(SRAM)/lef/$(macro).lef)
COMMON      := flow/common/open.tcl flow/common/rules.tcl $(CELL_LIB) $(RC_SCRIPT) tools/flow.mk

# Outline of the north-west copy, memory halo and placement density.
PART_SETTINGS := $(PARTITION_OUTLINE) MACRO_HALO=20 PLACE_DENSITY=0.62 PLACE_PADDING=2 \
                 TOP_ROUTING_LAYER=TopMetal1 SCAN_CHAINS="clk 0 8" $(MACRO_ARRANGEMENT) $(PIN_REGISTERS) $(METAL5_PITCH) \
                 $(if $(RESET_SHARE),RESET_SHARE=$(RESET_SHARE))

part_env = DESIGN=gate_partition SDC=$(PART_SDC) LIB_FILES="$(call libs_slow,$(PART_MACROS))" \
           MACRO_LEFS="$(PART_LEFS)" $(PART_SETTINGS)

synth-partition: $(P)/synth.v
place-partition: $(P)/place.odb
cts-partition: $(P)/cts.odb
route-partition: $(P)/route.odb
gds-partition: $(P)/final.gds $(P)/grt.png $(P)/clock.png
views-partition: $(P)/views/gate_partition.lef

$(P)/synth.hash: FORCE $(RTL) $(PART_SDC) tools/synth.tcl tools/flow.mk
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(P)/synth.v: $(P)/synth.hash
	@mkdir -p $(P)/synth
	DESIGN=gate_partition BLACKBOXES="" RTL_FILES="$(RTL)" SDC=$(PART_SDC) \
	LIB_FILES="$(call libs_slow,$(PART_MACROS))" STAGES=$(P)/synth/stages \
	STAT=$(P)/synth/cells.txt TIMING=$(P)/synth/timing.txt NETLIST=$@ \
	$(SYNTH) > $(P)/synth/log.txt 2>&1 || { tail -20 $(P)/synth/log.txt; exit 1; }
	@grep -m1 ' cells$$' $(P)/synth/cells.txt

$(P)/floorplan.hash: FORCE $(P)/synth.v flow/partition/floorplan.tcl flow/common/tracks.tcl \
                     flow/common/scan_swap.tcl $(PART_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS)

$(P)/floorplan.odb: $(P)/floorplan.hash
	@mkdir -p $(P)/floorplan
	$(part_env) NETLIST=$(P)/synth.v OUT_DB=$@ OUT_DEF=$(P)/floorplan.def REPORTS=$(P)/floorplan \
	$(PNR) flow/partition/floorplan.tcl > $(P)/floorplan/log.txt 2>&1 || { tail -20 $(P)/floorplan/log.txt; exit 1; }

$(P)/pdn.hash: FORCE $(P)/floorplan.odb flow/partition/pdn.tcl $(PART_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS)

$(P)/pdn.odb: $(P)/pdn.hash
	@mkdir -p $(P)/pdn
	$(part_env) IN_DB=$(P)/floorplan.odb OUT_DB=$@ OUT_DEF=$(P)/pdn.def REPORTS=$(P)/pdn \
	$(PNR) flow/partition/pdn.tcl > $(P)/pdn/log.txt 2>&1 || { tail -20 $(P)/pdn/log.txt; exit 1; }

$(P)/place.hash: FORCE $(P)/pdn.odb flow/partition/place.tcl flow/common/scan_stitch.tcl flow/common/picture.tcl \
                 flow/common/gates.tcl flow/common/pin_registers.tcl $(PART_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS)

$(P)/place.odb: $(P)/place.hash
	@mkdir -p $(P)/place
	$(part_env) IN_DB=$(P)/pdn.odb OUT_DB=$@ OUT_DEF=$(P)/place.def OUT_NETLIST=$(P)/place.v REPORTS=$(P)/place \
	$(PNR) flow/partition/place.tcl > $(P)/place/log.txt 2>&1 || { tail -20 $(P)/place/log.txt; exit 1; }
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_LEFS)" IN_DEF=$(P)/place.def OUT_IMAGE=$(P)/place.png \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(P)/place/picture.log 2>&1
	@grep -E '^(tns|wns|worst slack)' $(P)/place/log.txt

# From the clock tree on, each stage times the slow and the fast corner together.
# Setup is repaired with 0.2 ns in hand, since extracted wires read up to 0.2 ns
# worse than the global route's estimate. Hold is repaired with a margin too,
# since the memories' inputs need about 0.9 ns of hold at the slow corner and
# routing moves it.
PART_BACK := SETUP_MARGIN=0.2 $(CTS_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) CTS_ARGS="$(strip $(CTS_ARGS) $(LEAF_BUFFER))" \
             ROUTE_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15" \
             FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
# A command of the router's own keeps the upper clock nets on Metal4 and
# Metal5, since the router takes nets into clock gates and partitions for
# leaves. Without the file the router chooses their layers.
NET_LAYERS := $(wildcard tools/net_layers.tcl)

BACK_COMMON := flow/common/open_corners.tcl flow/common/stage_report.tcl flow/common/tree_constraints.tcl flow/common/clock_access.tcl flow/common/route_overflow.tcl \
               flow/common/clock_nets.tcl $(call cell_lib,fast_1p32V_m40C) $(NET_LAYERS)

part_back_env = DESIGN=gate_partition SDC=$(PART_SDC) LIB_FILES= MACRO_LEFS="$(PART_LEFS)" RCX_RULES=$(RCX_RULES) \
                SLOW_LIB_FILES="$(call libs_slow,$(PART_MACROS))" FAST_LIB_FILES="$(call libs_fast,$(PART_MACROS))" \
                NET_LAYERS_HOOK="$(NET_LAYERS)" $(PART_SETTINGS) $(PART_BACK)

$(P)/cts.hash: FORCE $(P)/place.odb flow/partition/cts.tcl $(PART_SDC) $(COMMON) $(BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS) $(PART_BACK)

$(P)/cts.odb: $(P)/cts.hash
	@mkdir -p $(P)/cts
	$(part_back_env) IN_DB=$(P)/place.odb OUT_DB=$@ OUT_DEF=$(P)/cts.def REPORTS=$(P)/cts \
	$(PNR) flow/partition/cts.tcl > $(P)/cts/log.txt 2>&1 || { tail -20 $(P)/cts/log.txt; exit 1; }
	@grep -E '^(slow|fast) ' $(P)/cts/log.txt

$(P)/grt.hash: FORCE $(P)/cts.odb flow/partition/grt.tcl $(PART_SDC) $(COMMON) $(BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS) $(PART_BACK)

$(P)/grt.odb: $(P)/grt.hash
	@mkdir -p $(P)/grt
	$(part_back_env) IN_DB=$(P)/cts.odb OUT_DB=$@ OUT_DEF=$(P)/grt.def OUT_GUIDES=$(P)/grt.guide REPORTS=$(P)/grt \
	$(PNR) flow/partition/grt.tcl > $(P)/grt/log.txt 2>&1 || { tail -20 $(P)/grt/log.txt; exit 1; }
	@grep -E '^(slow|fast|overflow) ' $(P)/grt/log.txt

$(P)/grt.guide: $(P)/grt.odb
	@test -f $@

# Picture of the gcell edges that the first global route after the tree left
# over their adjusted capacity, on the macros' outlines.
$(P)/grt.png: $(P)/grt.odb flow/common/congestion_picture.py
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_LEFS)" IN_DEF=$(P)/grt.def REPORT=$(P)/grt/congestion.rpt \
	OUT_IMAGE=$@ $(PYTHON_LAYOUT) flow/common/congestion_picture.py > $(P)/grt/picture.log 2>&1 \
	  || { cat $(P)/grt/picture.log; exit 1; }
	@cat $(P)/grt/picture.log

$(P)/route.hash: FORCE $(P)/grt.odb $(P)/grt.guide flow/partition/route.tcl $(PART_SDC) $(COMMON) $(BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS) $(PART_BACK)

$(P)/route.odb: $(P)/route.hash
	@mkdir -p $(P)/route
	$(part_back_env) IN_DB=$(P)/grt.odb IN_GUIDES=$(P)/grt.guide OUT_DB=$@ OUT_DEF=$(P)/route.def REPORTS=$(P)/route \
	$(PNR) flow/partition/route.tcl > $(P)/route/log.txt 2>&1 || { tail -20 $(P)/route/log.txt; exit 1; }
	@grep -E '^(slow|fast|router|antenna) ' $(P)/route/log.txt

# The final stage fills the rows and writes the database, DEF, netlist, SDC and
# parasitics that sign-off and the timing views read. The GDS is the DEF
# streamed with the kit's layer map, with the kit's cell and memory layouts
# merged in.
$(P)/final.hash: FORCE $(P)/route.odb flow/partition/finish.tcl $(PART_SDC) $(COMMON) $(BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS) $(PART_BACK)

$(P)/final.odb: $(P)/final.hash
	@mkdir -p $(P)/final
	$(part_back_env) IN_DB=$(P)/route.odb OUT_DB=$@ OUT_DEF=$(P)/final.def OUT_NETLIST=$(P)/final.v \
	OUT_SDC=$(P)/final.sdc OUT_SPEF=$(P)/final.spef REPORTS=$(P)/final \
	$(PNR) flow/partition/finish.tcl > $(P)/final/log.txt 2>&1 || { tail -20 $(P)/final/log.txt; exit 1; }
	@grep -E '^(slow|fast|cells|wire) ' $(P)/final/log.txt

$(P)/final.gds: $(P)/final.odb flow/common/stream.py
	KIT_TECH=$(KIT_TECH) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(PART_LEFS)" IN_DEF=$(P)/final.def \
	GDS_FILES="$(CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(PART_MACROS),$(SRAM)/gds/$(macro).gds)" \
	OUT_GDS=$@ OUT_IMAGE=$(P)/final.png \
	klayout -b -r flow/common/stream.py > $(P)/final/stream.log 2>&1 || { tail -20 $(P)/final/stream.log; exit 1; }
	@tail -n 3 $(P)/final/stream.log

# Picture of the routed clock nets above the leaf level, by layer.
$(P)/clock.png: $(P)/final.odb flow/common/clock_picture.py
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_LEFS)" IN_DEF=$(P)/final.def OUT_IMAGE=$@ \
	$(PYTHON_LAYOUT) flow/common/clock_picture.py > $(P)/final/clock_picture.log 2>&1 \
	  || { cat $(P)/final/clock_picture.log; exit 1; }
	@cat $(P)/final/clock_picture.log

# The timing views come from an SDC without its driving cells, which would be
# counted into every arc, and each corner has a session of its own, slow first.
$(P)/views.hash: FORCE $(P)/final.odb flow/partition/views.tcl flow/common/tree_constraints.tcl $(PART_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PART_SETTINGS)

$(P)/views/gate_partition.lef: $(P)/views.hash
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(PART_SDC) > $(@D)/nodrive.sdc
	for corner in slow fast typ; do \
	  case $$corner in \
	    slow) libs="$(call libs_slow,$(PART_MACROS))" ;; \
	    fast) libs="$(call libs_fast,$(PART_MACROS))" ;; \
	    typ)  libs="$(call libs_typ,$(PART_MACROS))" ;; \
	  esac; \
	  $(part_env) LIB_FILES="$$libs" SDC=$(@D)/nodrive.sdc IN_DB=$(P)/final.odb IN_SPEF=$(P)/final.spef \
	  REPORTS=$(@D) CORNER=$$corner \
	  OUT_LIB=$(@D)/gate_partition_$$corner.lib OUT_LEF=$@ \
	  $(PNR) flow/partition/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# TOP
T          := $(BUILD)/doppler_gapfill
TOP_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SDC    := constraints/doppler_gapfill.sdc
TOP_LEFS   := $(foreach macro,$(TOP_MACROS),$(SRAM)/lef/$(macro).lef) $(P)/views/gate_partition.lef

# Outline derived from the routed runs of both levels (specification,
# Floorplan): two partitions and a 20.16 um channel wide, two partitions and a
# 332.64 um strip high, 1.6:1.
TOP_SETTINGS := $(TOP_OUTLINE) MACRO_HALO=20 PLACE_DENSITY=0.62 \
                TOP_ROUTING_LAYER=TopMetal2 SCAN_CHAINS="clk_bf 0 4 clk_core 4 8"

top_env = DESIGN=doppler_gapfill SDC=$(TOP_SDC) MACRO_LEFS="$(TOP_LEFS)" $(TOP_SETTINGS) \
          LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(P)/views/gate_partition_slow.lib"

synth-top: $(T)/synth.v $(if $(ECO_SOURCE),$(ECO_DIR)/synth.v)
place-top: $(T)/place.odb

$(T)/synth.hash: FORCE $(RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(T)/synth.v: $(T)/synth.hash
	@mkdir -p $(T)/synth
	DESIGN=doppler_gapfill BLACKBOXES=gate_partition RTL_FILES="$(RTL)" SDC=$(TOP_SDC) \
	LIB_FILES="$(call libs_slow,$(TOP_MACROS))" STAGES=$(T)/synth/stages \
	STAT=$(T)/synth/cells.txt TIMING=$(T)/synth/timing.txt NETLIST=$@ \
	$(SYNTH) > $(T)/synth/log.txt 2>&1 || { tail -20 $(T)/synth/log.txt; exit 1; }
	@grep -m1 ' cells$$' $(T)/synth/cells.txt

$(T)/floorplan.hash: FORCE $(T)/synth.v flow/top/floorplan.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl \
                     $(P)/views/gate_partition.lef $(TOP_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(P)/views/gate_partition_slow.lib $(TOP_SETTINGS)

$(T)/floorplan.odb: $(T)/floorplan.hash
	@mkdir -p $(T)/floorplan
	$(top_env) NETLIST=$(T)/synth.v OUT_DB=$@ OUT_DEF=$(T)/floorplan.def REPORTS=$(T)/floorplan \
	$(PNR) flow/top/floorplan.tcl > $(T)/floorplan/log.txt 2>&1 || { tail -20 $(T)/floorplan/log.txt; exit 1; }

$(T)/pdn.hash: FORCE $(T)/floorplan.odb flow/top/pdn.tcl $(TOP_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SETTINGS)

$(T)/pdn.odb: $(T)/pdn.hash
	@mkdir -p $(T)/pdn
	$(top_env) IN_DB=$(T)/floorplan.odb OUT_DB=$@ OUT_DEF=$(T)/pdn.def REPORTS=$(T)/pdn \
	$(PNR) flow/top/pdn.tcl > $(T)/pdn/log.txt 2>&1 || { tail -20 $(T)/pdn/log.txt; exit 1; }

$(T)/place.hash: FORCE $(T)/pdn.odb flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/gates.tcl \
                 $(TOP_SDC) $(COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SETTINGS)

$(T)/place.odb: $(T)/place.hash
	@mkdir -p $(T)/place
	$(top_env) IN_DB=$(T)/pdn.odb OUT_DB=$@ OUT_DEF=$(T)/place.def OUT_NETLIST=$(T)/place.v REPORTS=$(T)/place \
	$(PNR) flow/top/place.tcl > $(T)/place/log.txt 2>&1 || { tail -20 $(T)/place/log.txt; exit 1; }

# EQUIVALENCE
# The partition's placed netlist, scan chains stitched, against the RTL with
# scan_en held low. The scan outputs are left out of the comparison, since the
# RTL ties them and layout drives them from the chains.
equiv-partition: $(P)/equiv.passed

$(P)/equiv.passed: $(P)/place.odb $(RTL) tools/equiv.py tools/flow.mk
	$(EQUIV) --top gate_partition --netlist $(P)/place.v --stages $(P)/synth/stages --work $(P)/equiv \
	  --clock clk --hold scan_en=0 --inserted-output scan_out --budget 1800 --threads $(THREADS) \
	  $(addprefix --lib ,$(call libs_slow,$(PART_MACROS))) $(RTL) > $(P)/equiv.log 2>&1 \
	  || { tail -20 $(P)/equiv.log; exit 1; }
	@cat $(P)/equiv.log
	@touch $@

# CELLS PER UNIT
# Each level synthesized again with its units kept apart, for their cell
# counts. The flow's own netlists stay flat, and the sum here comes out a little
# above their counts, since nothing is optimized across a unit border.
PART_UNITS := history_writer burg_estimator forward_extrapolator mac_lane reciprocal partition_sequencer \
              sram_512x64 sram_256x32 sram_2p_256x32 clock_gate
TOP_UNITS  := stream_input config_decoder fifo_read_side history_arbiter fft64 radix4_butterfly twiddle_rom \
              window_rom log_power spectrum_output sram_64x64 reset_sync sync_2ff clock_gate
U          := $(BUILD)/units

units: $(U)/gate_partition/units.txt $(U)/doppler_gapfill/units.txt
	@cat $^

$(U)/gate_partition/units.txt: $(RTL) $(PART_SDC) tools/synth_units.tcl tools/flow.mk
	@mkdir -p $(@D)
	DESIGN=gate_partition BLACKBOXES="" RTL_FILES="$(RTL)" SDC=$(PART_SDC) UNITS="$(PART_UNITS)" \
	LIB_FILES="$(call libs_slow,$(PART_MACROS))" STAT=$(@D)/cells.txt UNIT_REPORT=$@ \
	$(SYNTH_UNITS) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

$(U)/doppler_gapfill/units.txt: $(RTL) $(TOP_SDC) tools/synth_units.tcl tools/flow.mk
	@mkdir -p $(@D)
	DESIGN=doppler_gapfill BLACKBOXES=gate_partition RTL_FILES="$(RTL)" SDC=$(TOP_SDC) UNITS="$(TOP_UNITS)" \
	LIB_FILES="$(call libs_slow,$(TOP_MACROS))" STAT=$(@D)/cells.txt UNIT_REPORT=$@ \
	$(SYNTH_UNITS) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

# EARLY SIGN-OFF
# Constraints of each level before routing: the partition on the DEF that the
# flow placed, the top on its netlist with the partition's timing views.
# Only a partial verdict passes, since that is the best an early run gives.
check_verdict = case "$$(tail -n 1 $(1))" in "SIGNOFF PARTIAL "*|"SIGNOFF OPEN "*) ;; *) exit 1 ;; esac

early-partition: $(P)/place.odb
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/gate_partition.toml $(signoff_vars_gate_partition) --early $(P)/place.def --out $(BUILD)/signoff/gate_partition.early \
	  -j $(THREADS) > $(BUILD)/signoff/gate_partition.early.log 2>&1 || true
	@grep -E '^(FAIL|ERROR|SIGNOFF) ' $(BUILD)/signoff/gate_partition.early.log || true
	@$(call check_verdict,$(BUILD)/signoff/gate_partition.early.log)

EARLY_TOP_NETLIST := $(if $(ECO_SOURCE),$(ECO_DIR)/synth.v,$(T)/synth.v)

early-top: $(EARLY_TOP_NETLIST) $(P)/views/gate_partition.lef
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/doppler_gapfill.toml $(signoff_vars_doppler_gapfill) --early $(EARLY_TOP_NETLIST) --out $(BUILD)/signoff/doppler_gapfill.early \
	  -j $(THREADS) > $(BUILD)/signoff/doppler_gapfill.early.log 2>&1 || true
	@grep -E '^(FAIL|ERROR|SIGNOFF) ' $(BUILD)/signoff/doppler_gapfill.early.log || true
	@$(call check_verdict,$(BUILD)/signoff/doppler_gapfill.early.log)

# FLOORPLAN CHECKS
check-floorplan-partition: $(P)/place.odb
	IN_DB=$(P)/place.odb $(PART_SETTINGS) $(if $(PLACED_UTILIZATION),PLACED_UTILIZATION_MAX=$(PLACED_UTILIZATION)) $(PNR) scripts/check_floorplan.tcl > $(P)/check_floorplan.log 2>&1 \
	  || { cat $(P)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|all|[0-9]+ of)' $(P)/check_floorplan.log

check-floorplan-top: $(T)/place.odb
	IN_DB=$(T)/place.odb $(TOP_SETTINGS) $(PNR) scripts/check_floorplan.tcl > $(T)/check_floorplan.log 2>&1 \
	  || { cat $(T)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|all|[0-9]+ of)' $(T)/check_floorplan.log

# REFERENCE MODEL
# The model's own test passes only when its last line counts no failure.
VERILATOR ?= verilator
MODEL     := $(BUILD)/model

MODEL_TB   := $(if $(ECO_SOURCE),$(ECO_DIR)/src/tb,tb)

model-test: $(ECO_SOURCE)
	@mkdir -p $(MODEL)
	$(VERILATOR) --binary -j 4 -Wno-WIDTH --top-module model_tb -Mdir $(MODEL) \
	  $(MODEL_TB)/gapfill_model_pkg.sv $(MODEL_TB)/model_tb.sv > $(MODEL)/build.log 2>&1 || { tail -20 $(MODEL)/build.log; exit 1; }
	$(MODEL)/Vmodel_tb +verilator+quiet > $(MODEL)/run.log 2>&1 || { tail -20 $(MODEL)/run.log; exit 1; }
	@awk '!/^- /{last = $$0} END {print last}' $(MODEL)/run.log > $(MODEL)/result.txt
	@cat $(MODEL)/result.txt
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(MODEL)/result.txt

# BENCH
# The testbench, its mutants and its coverage at both levels. Every run goes
# ahead, and any verdict but partial or open fails the target.
bench: $(ECO_SOURCE)
	@mkdir -p $(BUILD)/signoff
	@failed=0; \
	for name in doppler_gapfill gate_partition; do \
	  out=$(BUILD)/signoff/$$name.bench; \
	  echo "signoff run signoff/$$name.toml --only lock,design,bench,mutants,coverage --out $$out"; \
	  case $$name in \
	    gate_partition) vars="$(signoff_vars_gate_partition)" ;; \
	    doppler_gapfill) vars="$(signoff_vars_doppler_gapfill)" ;; \
	  esac; \
	  signoff run signoff/$$name.toml $$vars --only lock,design,bench,mutants,coverage --out $$out -j $(THREADS) > $$out.log 2>&1 || true; \
	  grep -E '^(FAIL|ERROR) |^        (fail|error) ' $$out.log || true; \
	  tail -n 1 $$out.log; \
	  ( $(call check_verdict,$$out.log) ) || failed=1; \
	done; \
	exit $$failed

# TOOLS
# The commands that the flow and its checks call, for CI to look for.
.PHONY: tools
tools:
	@echo $(TOOL_COMMANDS) signoff openroad klayout verilator

# CI
# Every step runs, also after one has failed, with its output in build/ci.
CI_STEPS := model-test bench place-partition equiv-partition early-partition check-floorplan-partition \
            synth-top early-top check-antenna-strict-case check-reset-domains check-reset-domains-case

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -n 30 $(BUILD)/ci/$$step.log; \
	  fi; \
	  echo "$$result $$step $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
.PHONY: signoff
# Rebuilds both levels to GDS from the committed files and runs the sign-off
# command on each, the partition first because the top's check of levels reads
# its run, then the project's own checks, the hand-off views and their checks.
# Every step runs even when one fails. SIGNOFF_FLAGS=--record writes the
# runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds-partition views-partition gds-top $(ECO_STAGE)
	@mkdir -p $(BUILD)/signoff
	@failed=0; \
	for name in gate_partition doppler_gapfill; do \
	  case $$name in \
	    gate_partition) vars="$(signoff_vars_gate_partition)" ;; \
	    doppler_gapfill) vars="$(signoff_vars_doppler_gapfill)" ;; \
	  esac; \
	  signoff run signoff/$$name.toml $$vars $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name -j $(THREADS) > $(BUILD)/signoff/$$name.log 2>&1 \
	    || failed=1; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) ' $(BUILD)/signoff/$$name.log || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory handoff check-handoff || failed=1; \
	test $$failed -eq 0

# KIT LIBERTY TIMING
# Releases 1.1 and 2.0 were signed off on sign-off's own copy of the cell
# library (revision 0.1.3). This times a release once more at slow and fast on
# the kit's Liberty, timing only (-D release=-kitlib). The runs take a build
# folder of links to the release's databases, so that the top reads this
# partition run and the release's own runs stay as they are.
KITLIB := build/$(VARIANT)-kitlib

.PHONY: timing-kitlib
timing-kitlib: gds-partition views-partition gds-top
	@mkdir -p $(KITLIB)/signoff
	ln -sfn ../$(patsubst build/%,%,$(P)) $(KITLIB)/gate_partition
	ln -sfn ../$(patsubst build/%,%,$(T)) $(KITLIB)/doppler_gapfill
	@failed=0; \
	for name in gate_partition doppler_gapfill; do \
	  signoff run signoff/$$name.toml -D build=$(KITLIB) -D suffix=-$(VARIANT)-kitlib -D release=-kitlib --only timing \
	    --out $(KITLIB)/signoff/$$name -j $(THREADS) > $(KITLIB)/signoff/$$name.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|ERROR) ' $(KITLIB)/signoff/$$name.log; tail -n 1 $(KITLIB)/signoff/$$name.log; \
	  ( $(call check_verdict,$(KITLIB)/signoff/$$name.log) ) || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf $(P) $(T) $(U) $(MODEL) $(BUILD)/signoff $(BUILD)/ci $(BUILD)/checks $(BUILD)/handoff $(BUILD)/handoff_work

FORCE:

include flow/top/stages.mk
include scripts/checks.mk
include flow/handoff/handoff.mk
include scripts/handoff_checks.mk
include flow/eco/eco.mk
include flow/eco/eco2.mk
