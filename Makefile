# pg_chip build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

include tools/tools.mk
include flow/settings.mk

# Four threads a run, so that two runs fit side by side
export THREADS ?= 4
export BUILD := build/flow
export FLOW_DIR := flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.PHONY: synth floorplan place ci-flow picture check-floorplan timing clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_grid.odb
place: $(BUILD)/8_detail_place.odb timing
picture: $(BUILD)/placed.png
ci-flow: $(BUILD)/7_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/5_scan_swap.def --def $(BUILD)/7_scan_stitch.def --chains $(BUILD)/scan_chains.txt
check-floorplan: $(BUILD)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/5_scan_swap.def --def $(BUILD)/8_detail_place.def --chains $(BUILD)/scan_chains.txt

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
$(STAMPS)/synth.sha: tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) FORCE
	$(call stamp,DESIGN LIBS TECH_LEF CELL_LEFS SYNTH_DONT_USE)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@ \
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# Layout stages: each reads the checkpoint before it and writes its own
FLOOR_SETTINGS := DESIGN LIBS TECH_LEF CELL_LEFS PAD_PITCH SEAL_MARGIN BOND_PAD CORNER_PAD IO_FILLERS \
    CORE_WIDTH CORE_HEIGHT KEEPOUT_WIDTH KEEPOUT_HEIGHT TRACK_PITCH_X TRACK_PITCH_Y
MACRO_SETTINGS := TABLE_MACRO BUFFER_MACRO WEST_BAND MACRO_HALO TABLE_CHANNEL BUFFER_CHANNEL BACK_TO_BACK_GAP
GRID_SETTINGS := RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET \
    SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET
PLACE_SETTINGS := REPAIR_DONT_USE PLACE_DENSITY TIMING_DRIVEN PLACE_SEED TIMING_DERATE SETUP_UNCERTAINTY \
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
$(eval $(call layout_stage,7_scan_stitch,$(BUILD)/6_global_place.odb,scan_stitch,SCAN_CHAINS LOCKUP_LATCH,$(CONSTRAINTS)))
$(eval $(call layout_stage,8_detail_place,$(BUILD)/7_scan_stitch.odb,detail_place,$(PLACE_SETTINGS),$(CONSTRAINTS)))

# Each stage writes its DEF together with its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Placed timing at the slow corner, one session a mode
TIMING_MODES := func bist shift
timing: $(foreach mode,$(TIMING_MODES),$(REPORTS)/timing_$(mode).txt)

$(STAMPS)/timing_%.sha: $(BUILD)/8_detail_place.odb flow/report_timing.tcl flow/common.tcl flow/checks.tcl \
    $(CONSTRAINTS) FORCE
	$(call stamp,TIMING_DERATE SETUP_UNCERTAINTY LOCKUP_LATCH)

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

clean-flow:
	rm -rf $(BUILD)

.PRECIOUS: $(STAMPS)/timing_%.sha

FORCE:
