# First ECO: playback stops at an overflow

ECO_NAME := $(DESIGN)_eco1
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-src

# Patched copy of the RTL, the bench and the model. It is rewritten only when
# a patch or a source changes, so its dates follow their content.
eco-src: $(ECO_SRC)/stamp.sha

$(ECO_SRC)/stamp.sha: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model; \
	    cp -r rtl tb model $(ECO_SRC)/; \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done; \
	    rm -rf $(ECO_SRC)/model/__pycache__; \
	    mv $@.new $@; echo "eco: patched copy in $(ECO_SRC)"; fi

# Synthesis of the patched RTL, with release 1.0's script and constraints. Its
# netlist is the reference of the ECO's equivalence, and the source of the
# cones that the ECO copies into the routed database.
ECO_RTL = $(ECO_SRC)/rtl/pg_pkg.sv $(filter-out $(ECO_SRC)/rtl/pg_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/stamp.sha tools/synth.tcl $(CONSTRAINTS) FORCE
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_RTL); $(foreach v,DESIGN LIBS TECH_LEF CELL_LEFS SYNTH_DONT_USE,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" SYNTH_REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$@ \
	$(SYNTH) > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v

# Cones of the changed registers in the new netlist
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/1_synth.v eco/eco_cones.py eco/eco1_registers.txt
	$(PYTHON) eco/eco_cones.py --netlist $< --registers eco/eco1_registers.txt --out $@ > $(ECO_LOGS)/cones.log \
	    || { cat $(ECO_LOGS)/cones.log; exit 1; }
	@grep -h '^cones: [0-9]' $(ECO_LOGS)/cones.log

# The ECO stage on release 1.0's final database, which make rebuilds from the
# frozen RTL and flow
ECO_START := $(BUILD)/$(FINAL_STAGE).odb
$(BUILD)/scan_chains.txt: $(BUILD)/7_scan_stitch.odb ;
$(ECO_STAMPS)/eco.sha: $(ECO_START) $(ECO_BUILD)/cones.tcl $(BUILD)/scan_chains.txt eco/eco1.tcl \
    flow/common.tcl flow/checks.tcl flow/timing.tcl $(CONSTRAINTS) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_BUILD=$(ECO_BUILD) \
	ECO_CHAINS_IN=$(BUILD)/scan_chains.txt THREADS=$(ROUTE_THREADS) \
	$(PNR) eco/eco1.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -h '^\(eco\|checked\):' $(ECO_LOGS)/eco.log | grep -v ' ahead by [0-9.]* ns$$' || true

$(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/eco.odb ;
# Copies that keep their date while their content stays, so that an ECO run
# that gives the same layout redoes no GDS
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.def
	cmp -s $< $@ || cp $< $@
$(ECO_BUILD)/final.v: $(ECO_BUILD)/eco.v
	cmp -s $< $@ || cp $< $@
$(ECO_BUILD)/keepout.txt: $(BUILD)/keepout.txt
	cmp -s $< $@ || cp $< $@

.PHONY: eco-route
eco-route: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/keepout.txt

# GDS of the ECO, written as release 1.0's is
ifneq ($(BUILD),$(ECO_BUILD))
$(eval $(call gds_rules,$(ECO_BUILD)))
endif

.PHONY: eco-layout
eco-layout: eco-route $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/density.txt

# The own checks on the ECO's layout, its patched RTL and its sign-off run
ECO_CHECK_ARGS := BUILD=$(ECO_BUILD) ROUTED_ODB=$(ECO_BUILD)/eco.odb SIGNOFF_OUT=build/signoff/$(ECO_NAME) \
    SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml XCHECK_RTL=$(ECO_SRC)/rtl CHECKS=build/checks/$(notdir $(ECO_BUILD))

# Release 1.0's final DEF and netlist, which the ECO starts from, as make
# rebuilds them from the frozen RTL and flow, against the release's sums
.PHONY: check-release-base
check-release-base: $(BUILD)/final.def $(BUILD)/final.v
	@cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release_1.0.sha256 \
	    && echo "release base: final DEF and netlist equal release 1.0's" \
	    || { echo "release base: FAIL, the rebuilt layout differs from release 1.0"; exit 1; }

# Hand-off views of the ECO's layout, written and checked as release 1.0's
ECO_VIEW_ARGS := VIEW_LAYOUT=$(ECO_BUILD) VIEW_STAGE=eco VIEWS=build/views_$(notdir $(ECO_BUILD)) \
    VIEWS_REPORT=build/signoff/$(ECO_NAME)/report.json
.PHONY: eco-views eco-views-check
eco-views: eco-route
	$(MAKE) views $(ECO_VIEW_ARGS)
eco-views-check:
	$(MAKE) views-check $(ECO_VIEW_ARGS)

# Picture of the ECO's routed layout
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/routed.png
$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2000 \
	$(VIEW) flow/picture.tcl > $(ECO_LOGS)/routed_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/routed_picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_FILE=$(ECO_BUILD)/routed_small.png PICTURE_WIDTH=640 \
	$(VIEW) flow/picture.tcl >> $(ECO_LOGS)/routed_picture.log 2>&1
	@echo "picture: $@ and $(ECO_BUILD)/routed_small.png"
