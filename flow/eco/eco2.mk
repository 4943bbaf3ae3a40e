# RELEASE 2.4: THE READY REGISTER CLEARED BY EITHER RESET, AS A SECOND ECO
# Release 2.3's patched RTL with one more patch (eco/ready_clear.patch): the
# register behind s_axis_tready takes its asynchronous clear from both
# synchronized resets (specification, Resets). The change is made on release
# 2.3's routed top by the same stage as release 2.3's, with the register's
# clear input as the changed pin.
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/ready_clear.patch
ECO2_RTL      = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
ECO2_SDC     := constraints/doppler_gapfill.release-2.4.sdc
ECO2_SDC_ALL := $(ECO2_SDC) constraints/doppler_gapfill.ready_clear.sdc $(TOP_SDC)

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/applied

$(ECO2_SRC).hash: FORCE $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO2_PATCHES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO2_SRC)/applied: $(ECO2_SRC).hash
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# PATCHED SYNTHESIS
# As release 2.3's, with the constraints of release 2.4 (the ready register's
# clear crossing from the core's clock).
$(ECO2)/synth.hash: FORCE $(ECO2_SRC)/applied $(ECO2_SDC_ALL) tools/synth.tcl tools/flow.mk
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO2_RTL)

$(ECO2)/synth.v: $(ECO2)/synth.hash
	@mkdir -p $(ECO2)/synth
	DESIGN=doppler_gapfill BLACKBOXES=gate_partition RTL_FILES="$(ECO2_RTL)" SDC=$(ECO2_SDC) \
	LIB_FILES="$(call libs_slow,$(TOP_MACROS))" STAGES=$(ECO2)/synth/stages \
	STAT=$(ECO2)/synth/cells.txt TIMING=$(ECO2)/synth/timing.txt NETLIST=$@ \
	$(SYNTH) > $(ECO2)/synth/log.txt 2>&1 || { tail -20 $(ECO2)/synth/log.txt; exit 1; }
	@grep -m1 ' cells$$' $(ECO2)/synth/cells.txt

# CONE
# Synthesis merged the two reset synchronizers' test multiplexers into the
# ready register's clear, so the cone that it gives (traced here as a trial,
# $(ECO2)/cones.txt) reaches back to the ports test_mode and rst_core_n and
# would load their input nets across the die. The ECO instead takes the
# RTL's own form from flow/eco/ready_clear.cone: one AND gate of the two
# synchronized resets, each taken from the net that already carries it to
# its synchronizer in stream_input (u_own_reset_seen, u_core_reset_seen).
# Sign-off's equivalence check compares the result with the patched netlist.
ECO2_CHANGED := u_stream_input/s_axis_tready:RESET_B
ECO2_CONE    := flow/eco/ready_clear.cone

$(ECO2)/cones.txt: $(ECO2)/synth.v $(ECO)/final.odb flow/eco/cones.py
	python3 flow/eco/cones.py --old $(ECO)/final.v --new $(ECO2)/synth.v \
	  --liberty $(call libs_slow,$(TOP_MACROS)) --changed $(ECO2_CHANGED) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -v '^  ' $@

# ECO STAGE
# Release 2.3's stage and settings, on release 2.3's routed database.
eco2_env = $(top_back_env) SDC=$(ECO2_SDC) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) \
           $(ECO_PROTECT) PROTECTED_NETS=$(ECO2)/protected_nets.txt PATCH=$(ECO2_CONE) SIBLINGS=

$(ECO2)/patch.hash: FORCE $(ECO2_CONE) $(ECO2)/cones.txt $(ECO)/final.odb flow/eco/patch.tcl flow/eco/report.tcl $(ECO2_SDC_ALL) \
                    $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) $(ECO_PROTECT)

$(ECO2)/patch.odb: $(ECO2)/patch.hash
	@mkdir -p $(ECO2)/patch
	$(eco2_env) IN_DB=$(ECO)/final.odb OUT_DB=$@ OUT_DEF=$(ECO2)/patch.def CHANGED_NETS=$(ECO2)/changed_nets.txt \
	REPORTS=$(ECO2)/patch $(PNR) flow/eco/patch.tcl > $(ECO2)/patch/log.txt 2>&1 || { tail -20 $(ECO2)/patch/log.txt; exit 1; }
	@grep -E '^(setup|hold|sweep|clock|placement|changed) ' $(ECO2)/patch/log.txt

$(ECO2)/route.hash: FORCE $(ECO2)/patch.odb flow/eco/route_changed.tcl flow/common/rules.tcl flow/common/clock_nets.tcl \
                     $(NET_LAYERS) $(ECO_ROUTE_HOOK) $(ECO2_SDC_ALL)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO2)/protected_nets.txt $(TOP_BACK) TOP_THREADS=$(TOP_THREADS) $(ECO_PROTECT)

$(ECO2)/route.def: $(ECO2)/route.hash
	@mkdir -p $(ECO2)/route
	$(eco2_env) LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(word 1,$(TOP_VIEWS))" IN_DEF=$(ECO2)/patch.def \
	CHANGED_NETS=$(ECO2)/changed_nets.txt OUT_DEF=$@ REPORTS=$(ECO2)/route ECO_ROUTE_HOOK="$(ECO_ROUTE_HOOK)" \
	$(PNR) flow/eco/route_changed.tcl > $(ECO2)/route/log.txt 2>&1 || { tail -20 $(ECO2)/route/log.txt; exit 1; }
	@grep -E '^(changed|held|router|wiring|antenna|spliced) ' $(ECO2)/route/log.txt

$(ECO2)/final.hash: FORCE $(ECO2)/route.def flow/eco/finish.tcl flow/eco/report.tcl flow/common/rules.tcl \
                     flow/common/stage_report.tcl flow/top/clock.tcl flow/top/figures.tcl $(ECO2_SDC_ALL)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(ECO2)/final.odb: $(ECO2)/final.hash
	@mkdir -p $(ECO2)/final
	$(eco2_env) IN_DEF=$(ECO2)/route.def ARRIVAL_BEFORE=$(ECO2)/patch/arrival_before.txt OUT_DB=$@ OUT_DEF=$(ECO2)/final.def \
	OUT_NETLIST=$(ECO2)/final.v OUT_SDC=$(ECO2)/final.sdc REPORTS=$(ECO2)/final \
	$(PNR) flow/eco/finish.tcl > $(ECO2)/final/log.txt 2>&1 || { tail -20 $(ECO2)/final/log.txt; exit 1; }
	@grep -E '^(setup|hold|arrival|new clock|  u_|slow|fast|cells|wire|limit) ' $(ECO2)/final/log.txt

# The chains are release 2.3's: the stage adds no register.
$(ECO2)/place/scan_chains.txt: $(ECO2)/final.odb $(ECO)/place/scan_chains.txt flow/eco/chains.py
	@mkdir -p $(@D)
	python3 flow/eco/chains.py --chains $(ECO)/place/scan_chains.txt --insert $(ECO2)/patch/chain_insert.txt \
	  --netlist $(ECO2)/final.v --out $@

$(ECO2)/final.gds: $(ECO2)/final.odb $(P)/final.gds flow/common/stream.py
	KIT_TECH=$(KIT_TECH) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(ECO2)/final.def \
	GDS_FILES="$(CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(SRAM)/gds/$(macro).gds) $(P)/final.gds" \
	OUT_GDS=$@ OUT_IMAGE=$(ECO2)/final.png \
	klayout -b -r flow/common/stream.py > $(ECO2)/final/stream.log 2>&1 || { tail -20 $(ECO2)/final/stream.log; exit 1; }
	@tail -n 3 $(ECO2)/final/stream.log

.PHONY: eco2
eco2: $(ECO2)/final.gds $(ECO2)/place/scan_chains.txt $(ECO2)/eco.png

# Picture of the top with the second ECO's cells in red and the nets that it
# routed in orange.
$(ECO2)/eco.png: $(ECO2)/final.odb flow/eco/picture.py
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEF) $(TOP_LEFS)" IN_DEF=$(ECO2)/final.def CELLS=$(ECO2)/patch/cells_added.txt \
	CHANGED_NETS=$(ECO2)/changed_nets.txt OUT_IMAGE=$@ $(PYTHON_LAYOUT) flow/eco/picture.py > $(ECO2)/final/eco_picture.log 2>&1 \
	  || { cat $(ECO2)/final/eco_picture.log; exit 1; }
	@cat $(ECO2)/final/eco_picture.log
