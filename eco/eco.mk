# Release 2.2: metal-only change on release 2.1's spare cells

ECO_NAME := $(DESIGN)_eco2
ECO_BUILD := build/eco2
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/tb_extra.patch eco/model.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-src

# Patched copy of the RTL, the bench and the model, rewritten only when a
# patch or a source changes, so that its dates follow its content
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

# Synthesis of the patched RTL with release 2.1's script and constraints. Its
# netlist is the reference of the change's equivalence, and its difference
# with release 2.1's netlist gives the cones that the patch maps onto spares.
ECO_RTL = $(ECO_SRC)/rtl/pg_pkg.sv $(filter-out $(ECO_SRC)/rtl/pg_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/stamp.sha tools/synth.tcl $(CONSTRAINTS) FORCE
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	@{ sha256sum $(filter-out FORCE $(ECO_SRC)/stamp.sha,$^) $(ECO_RTL); \
	    $(foreach v,DESIGN LIBS TECH_LEF CELL_LEFS SYNTH_DONT_USE,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" SYNTH_REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$@ \
	$(SYNTH) > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v

# Registers whose next state the patch changes, from the difference of the
# two syntheses. The stage maps exactly the listed cones, so a difference
# that the list lacks stops the build.
$(ECO_BUILD)/changes.txt: $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v eco/eco_diff.py eco/eco2_changes.txt
	$(PYTHON) eco/eco_diff.py --before $(BUILD)/1_synth.v --after $(ECO_BUILD)/1_synth.v \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER).lib --out $@ > $(ECO_LOGS)/changes.log \
	    || { cat $(ECO_LOGS)/changes.log; exit 1; }
	@grep -h '^diff: [0-9]' $(ECO_LOGS)/changes.log
	@diff <(grep -v '^#' $@ | sed 's/:.*//; s/ cone .*//') <(grep -v '^#' eco/eco2_changes.txt) \
	    || { echo "eco: the syntheses differ in other cones than the patch maps"; rm -f $@; exit 1; }

# Release 2.1's final layout, which the patch starts from, as main's flow
# rebuilds it, against the release run's sums
.PHONY: check-release-base
check-release-base: $(BUILD)/final.def $(BUILD)/final.v
	@cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release_2.1.sha256 \
	    && echo "release base: final DEF, netlist and synthesis equal release 2.1's" \
	    || { echo "release base: FAIL, the rebuilt layout differs from release 2.1"; exit 1; }

# The patch stage on release 2.1's final database
ECO_START := $(BUILD)/$(FINAL_STAGE).odb
$(BUILD)/scan_chains.txt: $(BUILD)/7_scan_stitch.odb ;
$(ECO_STAMPS)/eco.sha: $(ECO_START) $(ECO_BUILD)/changes.txt $(BUILD)/scan_chains.txt eco/eco2.tcl \
    flow/common.tcl flow/checks.tcl flow/timing.tcl $(CONSTRAINTS) FORCE
	$(call stamp,FAST_LIBS TIMING_DERATE SETUP_UNCERTAINTY RCX_RULES SHIFT_SDC ROUTE_TIME_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_CHAINS_IN=$(BUILD)/scan_chains.txt THREADS=$(ROUTE_THREADS) \
	$(PNR) eco/eco2.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -h '^\(patch\|checked\):' $(ECO_LOGS)/eco.log || true

$(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/spares_used.txt: $(ECO_BUILD)/eco.odb ;

# Copies that keep their date while their content stays, so that a patch run
# that gives the same layout redoes no GDS
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.def
	cmp -s $< $@ || cp $< $@
$(ECO_BUILD)/final.v: $(ECO_BUILD)/eco.v
	cmp -s $< $@ || cp $< $@
$(ECO_BUILD)/keepout.txt: $(BUILD)/keepout.txt
	cmp -s $< $@ || cp $< $@

.PHONY: eco-route
eco-route: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/keepout.txt

# GDS of the patched layout, written as release 2.1's is
ifneq ($(BUILD),$(ECO_BUILD))
$(eval $(call gds_rules,$(ECO_BUILD)))
endif

.PHONY: eco-layout
eco-layout: check-release-base eco-route $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/density.txt

# Every layer of release 2.2's stream other than Metal1 to Metal5, Via1 to
# Via4 and their fill equal to release 2.1's, shape for shape
RELEASE_GDS := build/flow/final.gds
.PHONY: check-base-layers
check-base-layers:
	@mkdir -p build/base_compare
	@$(KLAYOUT_PYTHON) scripts/compare_base_layers.py $(RELEASE_GDS) $(ECO_BUILD)/final.gds --top $(DESIGN) \
	    --map $(KIT_LAYER_MAP) --names $(KIT_TECH)/sg13g2.lyp > build/base_compare/eco2.log 2>&1 \
	    || { grep -v ' equal$$' build/base_compare/eco2.log | tail -20; exit 1; }
	@tail -1 build/base_compare/eco2.log

# The own checks on the patched layout, its patched RTL and its sign-off run
ECO_CHECK_ARGS := BUILD=$(ECO_BUILD) FINAL_STAGE=eco ROUTED_ODB=$(ECO_BUILD)/eco.odb \
    SIGNOFF_OUT=build/signoff/$(ECO_NAME) SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml XCHECK_RTL=$(ECO_SRC)/rtl \
    CHECKS=build/checks/$(notdir $(ECO_BUILD)) SPARES_USED=eco/eco2_spares.txt \
    OWN_CHECKS="$(OWN_CHECKS) check-base-layers"

# The patch's table of used spares is the committed one
.PHONY: check-spares-table
check-spares-table: $(ECO_BUILD)/spares_used.txt
	@diff <(grep -v '^#' $<) <(grep -v '^#' eco/eco2_spares.txt) \
	    && echo "spares table: the patch stage used the committed table's spares and nets" \
	    || { echo "spares table: FAIL, the patch stage differs from eco/eco2_spares.txt"; exit 1; }

# Whole sign-off of release 2.2, then the own checks on its layout
.PHONY: eco-signoff
eco-signoff: eco-layout check-spares-table
	@mkdir -p build/signoff
	status=0; \
	env -u LIBS $(SIGNOFF_TOOL) run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS) > build/signoff/$(ECO_NAME).log 2>&1 || status=1; \
	cat build/signoff/$(ECO_NAME).log; \
	$(MAKE) own-checks $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) report-setup $(ECO_CHECK_ARGS) || status=1; \
	grep -h '^SIGNOFF' build/signoff/$(ECO_NAME).log; \
	exit $$status

# Hand-off views of the patched layout, written and checked as release 2.1's
ECO_VIEW_ARGS := VIEW_LAYOUT=$(ECO_BUILD) VIEW_STAGE=eco VIEWS=build/views_$(notdir $(ECO_BUILD)) \
    VIEWS_REPORT=build/signoff/$(ECO_NAME)/report.json
.PHONY: eco-views eco-views-check
eco-views: eco-route
	$(MAKE) views $(ECO_VIEW_ARGS)
eco-views-check:
	$(MAKE) views-check $(ECO_VIEW_ARGS)

# Picture of the patched layout
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/routed.png
$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2000 \
	$(VIEW) flow/picture.tcl > $(ECO_LOGS)/routed_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/routed_picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_FILE=$(ECO_BUILD)/routed_small.png PICTURE_WIDTH=640 \
	$(VIEW) flow/picture.tcl >> $(ECO_LOGS)/routed_picture.log 2>&1
	@echo "picture: $@ and $(ECO_BUILD)/routed_small.png"

# Setup and hold of the patch's own paths at the slow and fast corners, on
# sign-off's parasitics of the patched layout
.PHONY: report-new-paths
report-new-paths:
	@$(MAKE) --no-print-directory eco-new-paths $(ECO_CHECK_ARGS)
.PHONY: eco-new-paths
eco-new-paths:
	@$(TIMING_CHECK) --check 'new paths' --script scripts/new_paths.tcl --sdc func=$(MODE_SDC_func) \
	    --corners slow fast --out $(CHECKS)/new_paths

# Held select and enable pins of clock-path cells with their nets' slew at
# the slow corner in func, on release 2.1's layout and on the patched one
HELD_SLOW := slow_1p08V_125C
define held_pins
.PHONY: held-pins-$(1)
held-pins-$(1):
	@mkdir -p build/held_pins
	HELD_ODB=$(2) HELD_SPEF=$(3) HELD_SDC=$(MODE_SDC_func) HELD_REPORT=build/held_pins/$(1).txt \
	LIBS="$(CORNER_LIBS_$(HELD_SLOW))" THREADS=4 $(PNR) scripts/held_clock_pins.tcl > build/held_pins/$(1).log 2>&1 \
	    || { tail -20 build/held_pins/$(1).log; exit 1; }
	@grep -h '^held:' build/held_pins/$(1).log | tail -3
endef
$(eval $(call held_pins,release_2.1,$(BUILD)/$(FINAL_STAGE).odb,$(ROUTED_SIGNOFF)/parasitics/$(HELD_SLOW).spef))
$(eval $(call held_pins,eco2,$(ECO_BUILD)/eco.odb,build/signoff/$(ECO_NAME)/parasitics/$(HELD_SLOW).spef))

# Own checks alone, after a whole sign-off of release 2.2
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) own-checks $(ECO_CHECK_ARGS)

# Bench runs beside sign-off on the patched RTL, bench and routed netlist
ECO_BENCH_ARGS = BENCH_OUT=build/bench_$(notdir $(ECO_BUILD)) RTL_FILES="$(ECO_RTL)" \
    BENCH_FILES_pg_chip_tb=$(ECO_SRC)/tb/pg_chip_tb.sv BENCH_FILES_pg_chip_extra_tb=$(ECO_SRC)/tb/pg_chip_extra_tb.sv \
    BENCH_CONFIG=signoff/$(ECO_NAME).toml NETLIST=$(ECO_BUILD)/final.v
.PHONY: eco-bench-6650 eco-bench-seeds eco-bench-gate-extra
eco-bench-6650 eco-bench-seeds eco-bench-gate-extra: eco-%: eco-src
	$(MAKE) $* $(ECO_BENCH_ARGS)

# Map of the spare clusters with the used spares in red
.PHONY: eco-spare-picture
eco-spare-picture: $(ECO_BUILD)/spares.png
$(ECO_BUILD)/spares.png: $(ECO_BUILD)/final.def scripts/spare_map.py eco/eco2_spares.txt
	$(PYTHON) scripts/spare_map.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) --used eco/eco2_spares.txt --out $@
