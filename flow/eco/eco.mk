# RELEASE 2.3: WALL-FILTER BLANKING AS AN ECO
# Release 2.2's RTL, bench and scripts stay as they are. The changes to the
# RTL, the model and the bench are patches in eco/, applied here to a copy of
# rtl/ and tb/ in $(ECO)/src, which the patched synthesis, the ECO stage and
# release 2.3's sign-off read.
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/bench.patch eco/model.patch eco/rtl.patch
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC).hash: FORCE $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_SRC)/applied: $(ECO_SRC).hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# PATCHED SYNTHESIS
# The patched RTL's top, synthesized as release 2.2's was. The ECO copies the
# changed registers' fan-in cones from it, and sign-off proves the ECO's
# netlist equal to it.
$(ECO)/synth.hash: FORCE $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl tools/flow.mk
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_RTL)

$(ECO)/synth.v: $(ECO)/synth.hash
	@mkdir -p $(ECO)/synth
	DESIGN=doppler_gapfill BLACKBOXES=gate_partition RTL_FILES="$(ECO_RTL)" SDC=$(TOP_SDC) \
	LIB_FILES="$(call libs_slow,$(TOP_MACROS))" STAGES=$(ECO)/synth/stages \
	STAT=$(ECO)/synth/cells.txt TIMING=$(ECO)/synth/timing.txt NETLIST=$@ \
	$(SYNTH) > $(ECO)/synth/log.txt 2>&1 || { tail -20 $(ECO)/synth/log.txt; exit 1; }
	@grep -m1 ' cells$$' $(ECO)/synth/cells.txt

# TRIAL CONE EXTRACTION
# The cells that the ECO would copy, counted from the two netlists before
# anything is placed, and the whole cone of the output register for the
# comparison of the plan's review (a mask there copies the shift and the
# offset subtraction).
ECO_CHANGED := u_log_power/nonzero_q

$(T)/final.v: $(T)/final.odb
	@test -f $@

$(ECO)/cones.tcl: $(ECO)/synth.v $(T)/final.v flow/eco/cones.py
	python3 flow/eco/cones.py --old $(T)/final.v --new $(ECO)/synth.v \
	  --liberty $(call libs_slow,$(TOP_MACROS)) --changed $(ECO_CHANGED) \
	  --trial 'u_log_power/out_value.*' --out $@ > $(ECO)/cones.txt || { cat $(ECO)/cones.txt; exit 1; }
	@grep -v '^  ' $(ECO)/cones.txt

# ECO STAGE
# Each new register is placed by the released register that plays its part
# in the same unit. The sampled copy sits by log_offset, as in the plan.
ECO_SIBLINGS := u_config_decoder/control_wall_bins* u_config_decoder/control_log_offset[%i] \
                u_config_decoder/wall_bins* u_config_decoder/log_offset[%i] \
                u_log_power/bin* u_log_power/valid[0] u_log_power/blank_q* u_log_power/nonzero_q

ECO_SETUP_MARGIN := 0.4
ECO_MAX_SLEW     := 0.3
ECO_PROTECT      := PROTECT_SLACK=0.35 PROTECT_HOLD=0.15 PROTECT_TRACKS=4
ECO_ROUTE_HOOK := $(wildcard tools/held_route.tcl)

eco_env = $(top_back_env) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) $(ECO_PROTECT) \
          PROTECTED_NETS=$(ECO)/protected_nets.txt PATCH=$(ECO)/cones.tcl SIBLINGS="$(ECO_SIBLINGS)"

$(ECO)/patch.hash: FORCE $(ECO)/cones.tcl $(T)/final.odb flow/eco/patch.tcl flow/eco/report.tcl $(TOP_SDC) $(COMMON) $(TOP_BACK_COMMON)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS) SIBLINGS="$(ECO_SIBLINGS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) $(ECO_PROTECT)

$(ECO)/patch.odb: $(ECO)/patch.hash
	@mkdir -p $(ECO)/patch
	$(eco_env) IN_DB=$(T)/final.odb OUT_DB=$@ OUT_DEF=$(ECO)/patch.def CHANGED_NETS=$(ECO)/changed_nets.txt \
	REPORTS=$(ECO)/patch $(PNR) flow/eco/patch.tcl > $(ECO)/patch/log.txt 2>&1 || { tail -20 $(ECO)/patch/log.txt; exit 1; }
	@grep -E '^(setup|hold|sweep|clock|placement|changed) ' $(ECO)/patch/log.txt

# Routing of the changed nets only, with every other net held as it was
# (flow/eco/route_changed.tcl), and the final database read from its DEF.
$(ECO)/route.hash: FORCE $(ECO)/patch.odb flow/eco/route_changed.tcl flow/common/rules.tcl flow/common/clock_nets.tcl \
                    $(NET_LAYERS) $(ECO_ROUTE_HOOK)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO)/protected_nets.txt $(TOP_BACK) TOP_THREADS=$(TOP_THREADS) $(ECO_PROTECT)

$(ECO)/route.def: $(ECO)/route.hash
	@mkdir -p $(ECO)/route
	$(eco_env) LIB_FILES="$(call libs_slow,$(TOP_MACROS)) $(word 1,$(TOP_VIEWS))" IN_DEF=$(ECO)/patch.def \
	CHANGED_NETS=$(ECO)/changed_nets.txt OUT_DEF=$@ REPORTS=$(ECO)/route ECO_ROUTE_HOOK="$(ECO_ROUTE_HOOK)" \
	$(PNR) flow/eco/route_changed.tcl > $(ECO)/route/log.txt 2>&1 || { tail -20 $(ECO)/route/log.txt; exit 1; }
	@grep -E '^(changed|held|router|wiring|antenna|spliced) ' $(ECO)/route/log.txt

$(ECO)/final.hash: FORCE $(ECO)/route.def flow/eco/finish.tcl flow/eco/report.tcl flow/common/rules.tcl \
                    flow/common/stage_report.tcl flow/top/clock.tcl flow/top/figures.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BACK) TOP_THREADS=$(TOP_THREADS)

$(ECO)/final.odb: $(ECO)/final.hash
	@mkdir -p $(ECO)/final
	$(eco_env) IN_DEF=$(ECO)/route.def ARRIVAL_BEFORE=$(ECO)/patch/arrival_before.txt OUT_DB=$@ OUT_DEF=$(ECO)/final.def \
	OUT_NETLIST=$(ECO)/final.v OUT_SDC=$(ECO)/final.sdc REPORTS=$(ECO)/final \
	$(PNR) flow/eco/finish.tcl > $(ECO)/final/log.txt 2>&1 || { tail -20 $(ECO)/final/log.txt; exit 1; }
	@grep -E '^(setup|hold|arrival|new clock|  u_|slow|fast|cells|wire|limit) ' $(ECO)/final/log.txt

$(ECO)/place/scan_chains.txt: $(ECO)/final.odb flow/eco/chains.py
	@mkdir -p $(@D)
	python3 flow/eco/chains.py --chains $(T)/place/scan_chains.txt --insert $(ECO)/patch/chain_insert.txt \
	  --netlist $(ECO)/final.v --out $@

$(ECO)/final.gds: $(ECO)/final.odb $(P)/final.gds flow/common/stream.py
	KIT_TECH=$(KIT_TECH) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(TOP_LEFS)" IN_DEF=$(ECO)/final.def \
	GDS_FILES="$(CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(SRAM)/gds/$(macro).gds) $(P)/final.gds" \
	OUT_GDS=$@ OUT_IMAGE=$(ECO)/final.png \
	klayout -b -r flow/common/stream.py > $(ECO)/final/stream.log 2>&1 || { tail -20 $(ECO)/final/stream.log; exit 1; }
	@tail -n 3 $(ECO)/final/stream.log

.PHONY: eco
eco: $(ECO)/final.gds $(ECO)/place/scan_chains.txt $(ECO)/eco.png

# Picture of the top with the ECO's cells in red and the nets that it routed
# in orange.
$(ECO)/eco.png: $(ECO)/final.odb flow/eco/picture.py
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEF) $(TOP_LEFS)" IN_DEF=$(ECO)/final.def CELLS=$(ECO)/patch/cells_added.txt \
	CHANGED_NETS=$(ECO)/changed_nets.txt OUT_IMAGE=$@ $(PYTHON_LAYOUT) flow/eco/picture.py > $(ECO)/final/eco_picture.log 2>&1 \
	  || { cat $(ECO)/final/eco_picture.log; exit 1; }
	@cat $(ECO)/final/eco_picture.log
