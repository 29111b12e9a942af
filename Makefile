# pg_chip build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

include tools/tools.mk
include flow/settings.mk
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml

# Part: the 150 MHz chip, or with PART=deep its deep-buffer derivative,
# each in a build folder of its own
PART ?= 150mhz
ifeq ($(filter 150mhz deep,$(PART)),)
$(error PART is 150mhz or deep, not $(PART))
endif
PART_ROOT := $(if $(filter deep,$(PART)),build/deep,build)
FLOW_SETTINGS := $(strip flow/settings.mk $(if $(filter deep,$(PART)),flow/settings_deep.mk))

# Four threads a run, so that two runs fit side by side
export THREADS ?= 4
export BUILD := $(PART_ROOT)/flow
export FLOW_DIR := flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.PHONY: synth floorplan place ci-flow picture check-floorplan timing route routed-picture congestion-picture spare-picture gds \
    signoff views \
    clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_grid.odb
place: $(BUILD)/8_detail_place.odb timing
picture: $(BUILD)/placed.png
ci-flow: $(BUILD)/7_scan_stitch.odb check-exceptions
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --floorplan $(BUILD)/5_scan_swap.def \
	    --def $(BUILD)/7_scan_stitch.def --chains $(BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory check-spares

# Endpoints under each exception of the implementation constraints, which
# fails on any path between core_clk registers or macro pins of func or bist,
# but for the reads of buffers that take two cycles (TWO_CYCLE_MASTERS)
CENSUS_MODES := func bist
.PHONY: check-exceptions
check-exceptions: $(BUILD)/7_scan_stitch.odb
	@mkdir -p $(REPORTS)
	@$(foreach mode,$(CENSUS_MODES),\
	    CENSUS_STEP=$(mode) CENSUS_MODE_SDC=$(MODE_SDC_$(mode)) CENSUS_ODB=$< CENSUS_REPORT=$(REPORTS)/exceptions.txt \
	    $(PNR) scripts/exception_census.tcl > $(LOGS)/exceptions_$(mode).log 2>&1 || { tail -5 $(LOGS)/exceptions_$(mode).log; exit 1; };)
	@CENSUS_STEP=census CENSUS_MODES="$(CENSUS_MODES)" CENSUS_SDC=$(PLACE_SDC) CENSUS_ODB=$< \
	    CENSUS_TWO_CYCLE_MASTERS="$(TWO_CYCLE_MASTERS)" \
	    CENSUS_REPORT=$(REPORTS)/exceptions.txt $(PNR) scripts/exception_census.tcl > $(LOGS)/exceptions.log 2>&1 \
	    || { grep '^census:\|^Error' $(LOGS)/exceptions.log | tail -12; exit 1; }
	@grep '^census: [0-9a-z]' $(LOGS)/exceptions.log | grep -v '^census: *[0-9]* set_'
check-floorplan: $(BUILD)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --floorplan $(BUILD)/5_scan_swap.def \
	    --def $(BUILD)/8_detail_place.def --chains $(BUILD)/scan_chains.txt

# Write a stage's stamp from the sums of its inputs and the values of its
# settings; it changes only when they do, so dates alone redo nothing
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Constraints: synthesis takes the functional mode, layout the flow SDC with
# the test pins free; both fall back to the clocks of the design
SYNTH_SDC := $(firstword $(wildcard $(MODE_SDC_func)) $(BUILD)/clocks.sdc)
export PLACE_SDC := $(firstword $(wildcard $(FLOW_SDC) $(MODE_SDC_func)) $(BUILD)/clocks.sdc)
CONSTRAINTS := $(sort $(SYNTH_SDC) $(PLACE_SDC) $(wildcard constraints/*.tcl))

$(BUILD)/clocks.sdc: design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; clocks = json.load(open("design.json"))["clocks"]; \
	    print("\n".join("create_clock -name %s -period %s [get_ports %s]" % (c["port"], c["period_ns"], c["port"]) for c in clocks))' > $@

# Synthesis
$(STAMPS)/synth.sha: tools/synth.tcl $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS) FORCE
	$(call stamp,DESIGN LIBS TECH_LEF CELL_LEFS SYNTH_DONT_USE)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@ \
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# Layout stages: each reads the checkpoint before it and writes its own
FLOOR_SETTINGS := DESIGN LIBS TECH_LEF CELL_LEFS PAD_PITCH SEAL_MARGIN BOND_PAD CORNER_PAD IO_FILLERS \
    CORE_WIDTH CORE_HEIGHT KEEPOUT_WIDTH KEEPOUT_HEIGHT TRACK_PITCH_X TRACK_PITCH_Y
MACRO_SETTINGS := TABLE_MACRO BUFFER_MACRO MACRO_COLUMNS COLUMN_GAP WEST_BAND MACRO_HALO TABLE_CHANNEL BUFFER_CHANNEL \
    BACK_TO_BACK_GAP TABLE_WEST
GRID_SETTINGS := RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET RAIL_VIA_COLUMNS \
    SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET PAD_LINK_WIDTH
PLACE_SETTINGS := REPAIR_DONT_USE REPAIR_MAX_FANOUT PLACE_DENSITY TIMING_DRIVEN CORRIDOR_FREE STREET_GUIDES SERIALIZER_GUIDE CREDIT_CLOCK_ESTIMATE PLACE_SEED TIMING_DERATE SETUP_UNCERTAINTY \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER RC_FILE

define layout_stage
$(STAMPS)/$(1).sha: $(2) flow/$(3).tcl flow/common.tcl flow/checks.tcl $(5) FORCE
	$$(call stamp,$(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	$(PNR) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -h '^\(floorplan\|macros\|grid\|scan\|place\|checked\):' $(LOGS)/$(1).log || true
endef

$(eval $(call layout_stage,2_floorplan,$(BUILD)/1_synth.v,floorplan,$(FLOOR_SETTINGS),$(PAD_ORDER)))
$(eval $(call layout_stage,3_macros,$(BUILD)/2_floorplan.odb,macros,$(MACRO_SETTINGS)))
$(eval $(call layout_stage,4_grid,$(BUILD)/3_macros.odb,grid,$(GRID_SETTINGS)))
$(eval $(call layout_stage,5_scan_swap,$(BUILD)/4_grid.odb,scan_swap,SCAN_CHAINS))
$(eval $(call layout_stage,6_global_place,$(BUILD)/5_scan_swap.odb,global_place,$(PLACE_SETTINGS),$(CONSTRAINTS)))
$(eval $(call layout_stage,7_scan_stitch,$(BUILD)/6_global_place.odb,scan_stitch,SCAN_CHAINS LOCKUP_LATCH MACRO_HALO SPARE_PITCH SPARE_REACH SPARE_GRID_OFFSET,flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call layout_stage,8_detail_place,$(BUILD)/7_scan_stitch.odb,detail_place,$(PLACE_SETTINGS),$(CONSTRAINTS)))

# Each stage writes its DEF together with its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Placed timing at the slow corner, one session a mode
TIMING_MODES := func bist shift
timing: $(foreach mode,$(TIMING_MODES),$(REPORTS)/timing_$(mode).txt)

$(STAMPS)/timing_%.sha: $(BUILD)/8_detail_place.odb flow/report_timing.tcl flow/common.tcl flow/checks.tcl \
    $(CONSTRAINTS) FORCE
	$(call stamp,TIMING_DERATE SETUP_UNCERTAINTY LOCKUP_LATCH TIMING_GROUPS CREDIT_CLOCK_ESTIMATE)

$(REPORTS)/timing_%.txt: $(STAMPS)/timing_%.sha
	TIMING_MODE=$* TIMING_SDC=$(firstword $(wildcard $(MODE_SDC_$*)) $(PLACE_SDC)) \
	$(PNR) flow/report_timing.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -20 $(LOGS)/timing_$*.log; exit 1; }
	@grep -h '^timing:' $(LOGS)/timing_$*.log

# Picture of the placed layout
$(STAMPS)/picture.sha: $(BUILD)/8_detail_place.def flow/picture.tcl FORCE
	$(call stamp,TECH_LEF CELL_LEFS)

$(BUILD)/placed.png: $(STAMPS)/picture.sha
	PICTURE_DEF=$(BUILD)/8_detail_place.def PICTURE_FILE=$@ PICTURE_WIDTH=2000 \
	$(VIEW) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/8_detail_place.def PICTURE_FILE=$(BUILD)/placed_small.png PICTURE_WIDTH=640 \
	$(VIEW) flow/picture.tcl >> $(LOGS)/picture.log 2>&1
	@echo "picture: $@ and $(BUILD)/placed_small.png"

# Stages behind placement: clock tree, routes, fill cells and the ECO. They
# run on ROUTE_THREADS threads, and the stages that repair read both corners.
CTS_SETTINGS := FAST_LIBS REPAIR_DONT_USE REPAIR_MAX_FANOUT TIMING_DERATE SETUP_UNCERTAINTY CTS_BUFFERS CTS_CLUSTER_SIZE \
    CTS_MAX_SKEW SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD MACRO_CLOCK_LEADS SRAM_CLOCK_REACH SRAM_CLOCK_WIRE_DELAY PORT_CLOCK_LEAD \
    SHIFT_SDC HOLD_UNCERTAINTY \
    SRAM_HOLD_MARGIN SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER RC_FILE
GROUTE_SETTINGS := FAST_LIBS REPAIR_DONT_USE REPAIR_MAX_FANOUT TIMING_DERATE SETUP_UNCERTAINTY ROUTE_ADJUSTMENTS ANTENNA_MARGIN \
    SHIFT_SDC SLEW_MARGIN CAP_MARGIN HELD_BUFFER HELD_MODE_SDCS \
    SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER RC_FILE
DROUTE_SETTINGS := ROUTE_TIME_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FINAL_SETTINGS := FILL_CELLS KEEPOUT_WIDTH KEEPOUT_HEIGHT
ECO_SETTINGS := FAST_LIBS REPAIR_DONT_USE REPAIR_MAX_FANOUT TIMING_DERATE SETUP_UNCERTAINTY RCX_RULES ECO_SETUP_MARGIN SHIFT_SDC \
    SLEW_MARGIN CAP_MARGIN \
    ECO_HOLD_MARGIN ECO_MAX_CAP ECO_MACRO_CLOCK_SLEW ECO_CLOCK_BUFFERS ANTENNA_MARGIN FILL_CELLS ROUTE_TIME_LIMIT \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Sign-off's parasitics of the filled layout, which the ECO times with
ECO_SIGNOFF := $(BUILD)/eco_signoff
export ECO_SPEF_SLOW := $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
export ECO_SPEF_FAST := $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_PARASITICS := $(STAMPS)/eco_parasitics.done

$(STAMPS)/eco_parasitics.sha: $(BUILD)/12_final.odb $(SIGNOFF_CONFIG) FORCE
	$(call stamp,SIGNOFF_CONFIG)

$(ECO_PARASITICS): $(STAMPS)/eco_parasitics.sha
	env -u LIBS $(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only parasitics -D flow=$(BUILD) -D layout=12_final \
	    -j $(ROUTE_THREADS) --out $(ECO_SIGNOFF) > $(LOGS)/eco_parasitics.log 2>&1 || { tail -5 $(LOGS)/eco_parasitics.log; exit 1; }
	@test -s $(ECO_SPEF_SLOW) && test -s $(ECO_SPEF_FAST)
	@sha256sum $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) > $@

define backend_stage
$(STAMPS)/$(1).sha: $(2) flow/$(3).tcl flow/common.tcl flow/checks.tcl flow/timing.tcl $(CONSTRAINTS) FORCE
	$$(call stamp,$(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(REPORTS)
	THREADS=$(ROUTE_THREADS) $(PNR) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -h '^\(cts\|route\|final\|eco\|checked\):' $(LOGS)/$(1).log | grep -v ' ahead by [0-9.]* ns$$$$' || true
endef

$(eval $(call backend_stage,9_cts,$(BUILD)/8_detail_place.odb,cts,$(CTS_SETTINGS)))
$(eval $(call backend_stage,10_global_route,$(BUILD)/9_cts.odb,global_route,$(GROUTE_SETTINGS)))
$(eval $(call backend_stage,11_detail_route,$(BUILD)/10_global_route.odb,detail_route,$(DROUTE_SETTINGS)))
$(eval $(call backend_stage,12_final,$(BUILD)/11_detail_route.odb,final,$(FINAL_SETTINGS)))
$(eval $(call backend_stage,13_eco,$(BUILD)/12_final.odb $(ECO_PARASITICS),eco,$(ECO_SETTINGS)))

# The last stage gives the final database, DEF and netlist
$(BUILD)/12_final.v $(BUILD)/keepout.txt: $(BUILD)/12_final.odb ;
$(BUILD)/13_eco.v: $(BUILD)/13_eco.odb ;
$(BUILD)/final.def: $(BUILD)/$(FINAL_STAGE).def
	cp $< $@
$(BUILD)/final.v: $(BUILD)/$(FINAL_STAGE).v
	cp $< $@

# Sign-off's parasitics of the final layout, a SPEF for each corner, which
# the routed timing reads. The run has a folder of its own, since sign-off
# empties the folder that it writes to.
ROUTED_SIGNOFF := $(BUILD)/routed_signoff
ROUTED_PARASITICS := $(STAMPS)/routed_parasitics.done
ROUTED_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ROUTED_SIGNOFF)/parasitics/$(corner).spef)

$(STAMPS)/routed_parasitics.sha: $(BUILD)/$(FINAL_STAGE).def $(SIGNOFF_CONFIG) FORCE
	$(call stamp,SIGNOFF_CONFIG FINAL_STAGE)

$(ROUTED_PARASITICS): $(STAMPS)/routed_parasitics.sha
	@echo "routed parasitics: sign-off's extraction of $(FINAL_STAGE)"
	env -u LIBS $(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only parasitics -D flow=$(BUILD) -D layout=$(FINAL_STAGE) \
	    -j $(ROUTE_THREADS) --out $(ROUTED_SIGNOFF) > $(LOGS)/routed_parasitics.log 2>&1 \
	    || { tail -5 $(LOGS)/routed_parasitics.log; exit 1; }
	@sha256sum $(ROUTED_SPEFS) > $@

# Routed timing: each mode at each corner in a session of its own, on
# sign-off's parasitics of that corner
define routed_report
$(REPORTS)/routed_$(1)_$(2).txt: $(BUILD)/$(FINAL_STAGE).odb $(ROUTED_PARASITICS) flow/report_routed.tcl $(wildcard constraints/*)
	@echo "routed timing: $(1) at $(2)"
	@ROUTED_MODE=$(1) ROUTED_CORNER=$(2) ROUTED_SDC=$(MODE_SDC_$(1)) LIBS="$(CORNER_LIBS_$(2))" \
	ROUTED_SPEF=$(ROUTED_SIGNOFF)/parasitics/$(2).spef \
	ROUTED_REPORT=$$@ THREADS=$(REPORT_THREADS) $(PNR) flow/report_routed.tcl > $(LOGS)/routed_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(LOGS)/routed_$(1)_$(2).log; exit 1; }
	@grep -h '^routed:' $(LOGS)/routed_$(1)_$(2).log
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(eval $(call routed_report,$(mode),$(corner)))))

route: $(BUILD)/final.def $(BUILD)/final.v $(foreach mode,$(TIMING_MODES),$(foreach corner,$(SIGNOFF_CORNERS),\
    $(REPORTS)/routed_$(mode)_$(corner).txt))

# Picture of the routed layout
routed-picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2000 \
	$(VIEW) flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/routed_small.png PICTURE_WIDTH=640 \
	$(VIEW) flow/picture.tcl >> $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }
	@echo "picture: $@ and $(BUILD)/routed_small.png"

# Congestion map of the global route: every gcell edge over its adjusted
# capacity, drawn over macros, keep-out and cell density
congestion-picture: $(BUILD)/congestion.png
$(BUILD)/congestion.png: $(BUILD)/10_global_route.def scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) \
	    --report $(REPORTS)/congestion.rpt --out $@

# Map of the spare-cell clusters on the final layout
spare-picture: $(BUILD)/spares.png
$(BUILD)/spares.png: $(BUILD)/final.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) --out $@

# GDS: stream the final DEF with the cells' layouts, add the kit's seal ring
# and its TopMetal fill, then fill the lower layers in tiles of our own. The
# rules serve every layout folder that holds a final DEF and keep-out box.
gds: $(BUILD)/final.gds $(REPORTS)/density.txt

define gds_rules
$(1)/final_streamed.gds: $(1)/final.def scripts/stream_gds.py
	@mkdir -p $(1)/logs
	$$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $$< --lef $$(TECH_LEF) $$(CELL_LEFS) --map $$(KIT_LAYER_MAP) \
	    --gds $$(GDS_FILES) --allow-empty '$$(GDS_ALLOW_EMPTY)' --out $$@ > $(1)/logs/gds_stream.log 2>&1 \
	    || { tail -20 $(1)/logs/gds_stream.log; exit 1; }
	@grep -h '^gds:' $(1)/logs/gds_stream.log

$(1)/final_sealed.gds: $(1)/final_streamed.gds
	die=$$$$(awk '/^DIEAREA/ {print $$$$7 / 1000, $$$$8 / 1000}' $(1)/final.def); \
	$$(KLAYOUT) -r $$(KIT_SCRIPTS)/sealring.py -rd width=$$$${die% *} -rd height=$$$${die#* } \
	    -rd input=$$< -rd output=$$@ > $(1)/logs/gds_seal.log 2>&1 || { tail -20 $(1)/logs/gds_seal.log; exit 1; }

$(1)/final_topfill.gds: $(1)/final_sealed.gds
	$$(KLAYOUT) -r $$(KIT_SCRIPTS)/filler.py -rd output_file=$$@ -rd no_activ -rd no_metal $$< \
	    > $(1)/logs/gds_topfill.log 2>&1 || { tail -20 $(1)/logs/gds_topfill.log; exit 1; }

$(1)/final.gds: $(1)/final_topfill.gds $(1)/keepout.txt scripts/fill_gds.py
	$$(KLAYOUT_PYTHON) scripts/fill_gds.py --gds $$< --keepout $$$$(cat $(1)/keepout.txt) --out $$@ \
	    > $(1)/logs/gds_fill.log 2>&1 || { tail -20 $(1)/logs/gds_fill.log; exit 1; }
	@grep -h '^fill: [0-9]' $(1)/logs/gds_fill.log

# Density rules of the kit's deck on the final GDS
$(1)/reports/density.txt: $(1)/final.gds
	rm -rf $(1)/density
	@mkdir -p $(1)/reports
	$$(KLAYOUT_PYTHON) $$(KIT_DRC)/run_drc.py --path=$$< --topcell=$$(DESIGN) --run_dir=$(1)/density \
	    --density_only --density_thr=$$(DENSITY_THREADS) > $(1)/logs/density.log 2>&1 || true
	grep -h 'Density %\|Violated rules' $(1)/logs/density.log | sed 's/.*: //' > $$@
	@cat $$@
	@! grep -q 'Violated rules' $$@
endef
$(eval $(call gds_rules,$(BUILD)))

# Sign-off: every stage from the netlist to the GDS, every check of the
# sign-off command, then the project's own checks, which their make include
# gives as the target own-checks. Both run, and either failing fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. Plain
# 'make signoff' builds and judges both parts, one after the other; with PART
# on make's command line, only that part.
ifeq ($(origin PART),command line)
signoff: signoff-part
else
signoff:
	status=0; \
	$(MAKE) PART=150mhz signoff-part || status=1; \
	$(MAKE) PART=deep signoff-part || status=1; \
	grep -h '^SIGNOFF' build/signoff/pg_chip_150mhz.log build/signoff/pg_chip_deep.log; \
	exit $$status
endif

.PHONY: signoff-part
signoff-part: $(BUILD)/final.gds $(REPORTS)/density.txt route
	@mkdir -p build/signoff
	status=0; \
	env -u LIBS $(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > build/signoff/$(SIGNOFF_NAME).log 2>&1 || status=1; \
	cat build/signoff/$(SIGNOFF_NAME).log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) report-setup || status=1; \
	grep -h '^SIGNOFF' build/signoff/$(SIGNOFF_NAME).log; \
	exit $$status

# Hand-off views in build/views: GDS, LEF, Liberty and SPEF for each corner,
# netlist and the SDC of each mode
VIEWS := $(PART_ROOT)/views
VIEW_LAYOUT ?= $(BUILD)
VIEW_STAGE ?= $(FINAL_STAGE)
VIEW_ODB := $(VIEW_LAYOUT)/$(VIEW_STAGE).odb
VIEW_ENV = BUILD=$(VIEW_LAYOUT) FINAL_STAGE=$(VIEW_STAGE)
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
    $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(TIMING_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

$(VIEWS)/$(DESIGN).gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN).v: $(VIEW_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Copies of the constraints without the board's driving cells, which a
# timing model would count into every arc of its ports
$(VIEWS)/sdc/%: constraints/%
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

VIEW_SDC := $(patsubst constraints/%,$(VIEWS)/sdc/%,$(wildcard constraints/*))
$(VIEWS)/$(DESIGN).lef: $(VIEW_ODB) flow/views.tcl
	@mkdir -p $(@D) $(VIEW_LAYOUT)/logs
	$(VIEW_ENV) VIEW_KIND=lef VIEW_FILE=$@ THREADS=$(REPORT_THREADS) \
	$(PNR) flow/views.tcl > $(VIEW_LAYOUT)/logs/view_lef.log 2>&1 || { tail -20 $(VIEW_LAYOUT)/logs/view_lef.log; exit 1; }
	@grep -h '^views: [0-9]' $(VIEW_LAYOUT)/logs/view_lef.log

# The extraction rules are nominal. The SPEF of each corner scales their
# capacitance as sign-off does: by 1.12 at the slow corner, 0.88 at the fast.
VIEW_RC_SCALE_slow_1p08V_125C := 1.12
VIEW_RC_SCALE_typ_1p20V_25C := 1.0
VIEW_RC_SCALE_fast_1p32V_m40C := 0.88

$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_LAYOUT)/final.def flow/views.tcl
	@mkdir -p $(@D) $(VIEW_LAYOUT)/logs
	$(VIEW_ENV) VIEW_KIND=spef VIEW_FILE=$@ VIEW_RC_SCALE=$(VIEW_RC_SCALE_$*) LIBS="$(CORNER_LIBS_$*)" THREADS=$(REPORT_THREADS) \
	$(VIEW) flow/views.tcl > $(VIEW_LAYOUT)/logs/view_spef_$*.log 2>&1 || { tail -20 $(VIEW_LAYOUT)/logs/view_spef_$*.log; exit 1; }
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_ODB) $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(VIEW_SDC)
	@mkdir -p $(@D) $(VIEW_LAYOUT)/logs
	$(VIEW_ENV) VIEW_KIND=liberty VIEW_FILE=$@ VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef LIBS="$(CORNER_LIBS_$*)" \
	VIEW_SDC=$(VIEWS)/sdc/$(notdir $(MODE_SDC_func)) THREADS=$(REPORT_THREADS) \
	$(PNR) flow/views.tcl > $(VIEW_LAYOUT)/logs/view_lib_$*.log 2>&1 || { tail -20 $(VIEW_LAYOUT)/logs/view_lib_$*.log; exit 1; }
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_ODB) flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(VIEW_LAYOUT)/logs
	$(VIEW_ENV) VIEW_KIND=sdc VIEW_FILE=$@ VIEW_SDC=$(MODE_SDC_$*) THREADS=$(REPORT_THREADS) \
	$(PNR) flow/views.tcl > $(VIEW_LAYOUT)/logs/view_sdc_$*.log 2>&1 || { tail -20 $(VIEW_LAYOUT)/logs/view_sdc_$*.log; exit 1; }

# Open every view with the tool that reads it at integration, and hold the
# flat timing to the figures of the last whole sign-off run in this build
VIEWS_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
.PHONY: views-check
views-check:
	$(KLAYOUT_PYTHON) scripts/views_check.py --views $(VIEWS) --design $(DESIGN) --layout-tool "$(PNR)" \
	    --keepout $(VIEW_LAYOUT)/keepout.txt --modes $(TIMING_MODES) --signoff-report $(VIEWS_REPORT) \
	    $(foreach corner,$(SIGNOFF_CORNERS),--libs $(corner) "$(CORNER_LIBS_$(corner))")

# Pad and lead table of the integration notes, from the pad order and the LEF
.PHONY: pad-table
pad-table: $(VIEWS)/$(DESIGN).lef
	$(PYTHON) scripts/views_pads.py --pad-order $(PAD_ORDER) --lef $< --out doc/integration_pads.rst

clean-flow:
	rm -rf $(BUILD)

.PRECIOUS: $(STAMPS)/timing_%.sha

FORCE:

# Continuous integration: the README's test command. The flow exports LIBS,
# which the simulator's generated makefiles would link as libraries, so the
# sign-off runs start without it.
.PHONY: ci equivalence early model-tests

ci:
	bash scripts/ci.sh

# Prove the last netlist of the CI flow, scan stitched, equal to the RTL
equivalence: $(BUILD)/7_scan_stitch.odb
	DESIGN_JSON=$(DESIGN_JSON) EQUIV_ROOT=$(PART_ROOT) $(EQUIV_CHECK) $(BUILD)/7_scan_stitch.def $(BUILD)/1_synth_stages

# Hold the placed constraints to the limits before routing
early: $(BUILD)/7_scan_stitch.odb
	env -u LIBS $(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --early $(BUILD)/7_scan_stitch.def --out build/signoff/early_$(PART)

model-tests:
	$(PYTHON) -m pytest -q model
include scripts/checks.mk
include tests/bench.mk
