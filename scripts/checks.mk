# Own sign-off checks

# Read once, whether the Makefile includes this file or make is given it by -f
ifndef CHECKS_MAKEFILE
CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include tools/checks.mk

CHECKS := $(PART_ROOT)/checks
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
OWN_CHECKS := check-scan check-reset check-sram-slack check-clock-tree check-supply-em check-signal-layers \
    check-keepout check-macro-clocks check-spares-routed check-held-pins check-topmetal2

# Kit models, read in place
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(BUFFER_MACRO).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(TABLE_MACRO).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks $(OWN_CHECKS) check-spares supply-currents report-setup report-read-terms

# Run every check, even after one fails, and count the failures
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECKS_MAKEFILE) $$check \
	        || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Scan shift through every chain, on the final netlist or else on one
# written from the placed database. The layout stages are not prerequisites,
# so a check never starts the flow.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/$(FINAL_STAGE).v $(BUILD)/12_final.v) \
    $(CHECKS)/8_detail_place.v)
check-scan:
	@mkdir -p $(CHECKS)
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS)/8_detail_place.v" ] && [ ! "$(SCAN_NETLIST)" -nt $(BUILD)/8_detail_place.odb ]; then \
	    echo "scan shift: writing $(SCAN_NETLIST) from $(BUILD)/8_detail_place.odb"; \
	    CHECK_ODB=$(BUILD)/8_detail_place.odb CHECK_NETLIST=$(SCAN_NETLIST) \
	    $(PNR) scripts/placed_netlist.tcl > $(CHECKS)/placed_netlist.log 2>&1 || { tail -5 $(CHECKS)/placed_netlist.log; exit 1; }; \
	fi
	@$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
	    --lef $(CELL_LEFS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIM)' --out $(CHECKS)/scan

# Routed signal wires on Metal1 to Metal5 alone. Sign-off's top-layer item
# also counts the bond pads' TopMetal2 pins, which every signal pad has, so
# this check of the routed wires stands in for it.
check-signal-layers:
	@$(PYTHON) scripts/check_signal_layers.py --def $(BUILD)/final.def --top-layer $(MAX_ROUTING_LAYER)

# Read clock and BIST clock of every SRAM on one routed net. The views time a
# read's data only from the read clock, so a BIST read is timed right only
# when both pins share that net. Each clock pin's lead over its registers, as
# the last stage measured it, is listed beside.
check-macro-clocks:
	@$(PYTHON) scripts/check_macro_clocks.py --def $(BUILD)/final.def \
	    --buffer-macro $(BUFFER_MACRO) --table-macro $(TABLE_MACRO) --leads $(BUILD)/logs/$(FINAL_STAGE).log

# Spare clusters of the stitched layout: mix, places, reach to every
# register, ties and open outputs. CI runs it after the flow.
check-spares:
	@$(PYTHON) scripts/check_spares.py --settings $(FLOW_SETTINGS) --def $(BUILD)/7_scan_stitch.def

# The same on the final layout, and a free load on every clock leaf and every
# scan enable and reset branch, so that a spare flop can be added to a tree
# without a new buffer
SPARES_USED ?=
check-spares-routed:
	@$(PYTHON) scripts/check_spares.py --settings $(FLOW_SETTINGS) --def $(BUILD)/final.def --routed $(if $(SPARES_USED),--used $(SPARES_USED))

# Space beside wide TopMetal2 lines on the final GDS, the kit's recommended
# rule TM2.bR, which sign-off's DRC does not report
check-topmetal2:
	@$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --gds $(BUILD)/final.gds --topcell $(DESIGN)

# Nothing below TopMetal1 in the keep-out of the final GDS, fill included
check-keepout:
	@$(KLAYOUT_PYTHON) scripts/check_floorplan.py --gds $(BUILD)/final.gds --keepout $$(cat $(BUILD)/keepout.txt)

# Control outputs known after reset, on the RTL from X
XCHECK_RTL ?= rtl
XCHECK_DEFINES := $(if $(filter deep,$(PART)),PG_CHIP_DEEP)
check-reset:
	@scripts/reset_xcheck --rtl $(XCHECK_RTL) --models $(CHECK_MODELS) --simulator '$(CHECK_SIM)' --out $(CHECKS)/xcheck \
	    $(foreach name,$(XCHECK_DEFINES),--define $(name))

# Routed database of the timing checks, the latest stage there is. Each
# corner takes signoff's SPEF where it is newer than the database, and the
# router's extraction with the flow's RC rules otherwise.
ROUTED_ODB ?= $(firstword $(wildcard $(BUILD)/$(FINAL_STAGE).odb $(BUILD)/12_final.odb $(BUILD)/11_detail_route.odb) \
    $(BUILD)/12_final.odb)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
CHECK_RC_RULES := $(or $(RCX_RULES),$(PLATFORM_DIR)/rcx_patterns.rules)
TIMING_CHECK = $(PYTHON) scripts/timing_check.py --router '$(PNR)' --odb $(ROUTED_ODB) --rc-rules $(CHECK_RC_RULES) \
    --libs '$(LIBS)' --fast-libs '$(FAST_LIBS)' --threads $(THREADS) \
    --spef slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# SRAM read and write paths at the slow corner in func and bist
SRAM_SLACK_TARGET ?= 0.4
check-sram-slack:
	@$(TIMING_CHECK) --check 'sram slack' --script scripts/sram_slack.tcl \
	    --sdc func=$(MODE_SDC_func) bist=$(MODE_SDC_bist) --corners slow --target $(SRAM_SLACK_TARGET) \
	    --out $(CHECKS)/sram_slack

# Worst setup path of each mode at the slow corner that ends outside a latch.
# The lockup latches borrow time, so sign-off's worst setup slack stays at
# 0 ns. This is a report with no target, so it is not among the own checks.
# The output folder is named after the database's folder, so that a second
# layout keeps its own.
SETUP_MARGIN_OUT ?= $(CHECKS)/setup_margin/$(notdir $(patsubst %/,%,$(dir $(ROUTED_ODB))))
report-setup:
	@$(TIMING_CHECK) --check 'setup margin' --script scripts/setup_margin.tcl \
	    --sdc func=$(MODE_SDC_func) bist=$(MODE_SDC_bist) shift=$(MODE_SDC_shift) --corners slow \
	    --out $(SETUP_MARGIN_OUT)

# Terms of the worst buffer read at the slow corner in func, with and
# without on-chip variation: clock at B_CLK, access, wire, clock at the
# capture register, setup, uncertainty and reconvergence pessimism. A report
# with no target, so it is not among the own checks.
report-read-terms:
	@$(TIMING_CHECK) --check 'read terms' --script scripts/read_terms.tcl --sdc func=$(MODE_SDC_func) --corners slow \
	    --out $(CHECKS)/read_terms

# Held pins of clock-path cells, the clock muxes' selects and the clock
# gates' scan enables that a mode holds, each at HELD_SLEW_LIMIT or less at
# the slow corner on sign-off's parasitics, found in each mode in a session
# of its own and timed with the case analysis off, as the sign-off timer
# carries a held net's slew into the clock
HELD_MODES ?= func bist shift
HELD_SLEW_LIMIT ?= 0.3
HELD_CORNER := slow_1p08V_125C
check-held-pins:
	@mkdir -p $(CHECKS)/held_pins
	@failed=0; for mode in $(HELD_MODES); do \
	    case $$mode in func) sdc=$(MODE_SDC_func);; bist) sdc=$(MODE_SDC_bist);; shift) sdc=$(MODE_SDC_shift);; \
	        *) echo "held pins: FAIL, no constraints for mode $$mode"; exit 1;; esac; \
	    HELD_ODB=$(ROUTED_ODB) HELD_SPEF=$(SIGNOFF_OUT)/parasitics/$(HELD_CORNER).spef HELD_SDC=$$sdc \
	    HELD_SLEW_LIMIT=$(HELD_SLEW_LIMIT) HELD_REPORT=$(CHECKS)/held_pins/$$mode.txt LIBS="$(CORNER_LIBS_$(HELD_CORNER))" \
	    THREADS=$(THREADS) $(PNR) scripts/held_clock_pins.tcl > $(CHECKS)/held_pins/$$mode.log 2>&1 || failed=1; \
	    grep -h '^held: \(PASS\|FAIL\)' $(CHECKS)/held_pins/$$mode.log \
	        || { echo "held pins: FAIL, no verdict in $(CHECKS)/held_pins/$$mode.log"; tail -5 $(CHECKS)/held_pins/$$mode.log; failed=1; }; \
	done; [ $$failed -eq 0 ]

# Insertion, skew and SRAM clock lead of every clock at the slow and fast
# corners, in ns. The budget is derived in the own checks' run record.
CLOCK_SKEW_BUDGETS ?= core_clk 0.3 link_clk 0.3 spi_sclk 0.3 ser_div_clk 0.3
check-clock-tree:
	@$(TIMING_CHECK) --check 'clock tree' --script scripts/clock_tree_report.tcl \
	    --sdc func=$(MODE_SDC_func) --corners slow fast --budgets '$(CLOCK_SKEW_BUDGETS)' --out $(CHECKS)/clock_tree

# Supply currents of the sign-off command's power and ir checks, from its
# last run, or else from a run of those two checks alone
SUPPLY_RUN ?= $(if $(wildcard $(SIGNOFF_OUT)/ir/VDD.current.csv),$(SIGNOFF_OUT),$(CHECKS)/so_ir)
supply-currents:
	$(or $(SIGNOFF_TOOL),signoff) run $(SIGNOFF_CONFIG) --only power,ir --out $(CHECKS)/so_ir

# Current density of the supply grid, the ring and the supply pads against
# the technology LEF's limits; each pad's rating comes from the kit's layout
check-supply-em:
	@$(or $(KLAYOUT_PYTHON),$(PYTHON)) scripts/supply_em.py --currents $(SUPPLY_RUN)/ir \
	    --def $(SUPPLY_RUN)/layout/final.def --config $(SIGNOFF_CONFIG) --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	    --pad-gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds --layer-map $(PLATFORM_DIR)/sg13g2.map

# For a later metal-only change: every layer of PATCHED_GDS other than Metal1
# to Metal5, Via1 to Via4 and their fill equal to BASE_GDS's, shape for shape
BASE_GDS ?= $(BUILD)/final.gds
PATCHED_GDS ?=
.PHONY: check-base-layers
check-base-layers:
	@test -n "$(PATCHED_GDS)" || { echo "base layers: FAIL, give PATCHED_GDS, the patched stream"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(KLAYOUT_PYTHON) scripts/compare_base_layers.py $(BASE_GDS) $(PATCHED_GDS) --top $(DESIGN) \
	    --map $(KIT_LAYER_MAP) --names $(KIT_TECH)/sg13g2.lyp > $(CHECKS)/base_layers.log 2>&1 \
	    || { grep -v ' equal$$' $(CHECKS)/base_layers.log | tail -20; exit 1; }
	@tail -1 $(CHECKS)/base_layers.log

endif

# The deep part's LEF against the 150 MHz part's: outline, pins and their
# shapes, which hold the pad order, with every difference listed
PARTS_LEF_150 ?= build/views/pg_chip.lef
PARTS_LEF_DEEP ?= build/deep/views/pg_chip_deep.lef
.PHONY: compare-parts-lef
compare-parts-lef:
	$(PYTHON) scripts/compare_lef.py --reference $(PARTS_LEF_150) --lef $(PARTS_LEF_DEEP) --lef-macro pg_chip_deep --shown 1000
