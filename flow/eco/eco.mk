# RELEASE 2.3: WALL-FILTER BLANKING AS AN ECO
# Release 2.2's RTL, bench and scripts stay as they are. The changes to the
# RTL, the model and the bench are patches in eco/, applied here to a copy of
# rtl/ and tb/ in $(ECO)/src, which the patched synthesis, the ECO stage and
# release 2.3's sign-off read.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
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
