# Bench runs beside sign-off

# The gate runs hold test_mode and test_se as the bench drives them, since
# the routed netlist has the RTL's ports and no scan ports of its own.

ifndef BENCH_SIM
include tools/checks.mk
endif

# Each part has a folder of its own, and the deep part's benches its define
BENCH_OUT := $(PART_ROOT)/bench_extra
BENCH_DEFINES := $(if $(filter deep,$(PART)),-DPG_CHIP_DEEP)
BENCH_CONFIG := signoff/$(SIGNOFF_NAME).toml
BENCH_JOBS ?= 4
BENCH_SEEDS ?= 2 3 4 5
NETLIST ?= $(BUILD)/final.v
GATE_STARTS ?= seed1 seed2 seed3 ones

# The benches of the configuration and their files
BENCH_TOPS := pg_chip_tb pg_chip_extra_tb
BENCH_FILES_pg_chip_tb := tb/pg_chip_tb.sv
BENCH_FILES_pg_chip_extra_tb := tb/pg_chip_extra_tb.sv

# Models: cells from Liberty, own cell models, the kit's macro models
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BENCH_MACROS := $(BENCH_KIT)/sg13g2_sram/verilog/$(BUFFER_MACRO).v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/$(TABLE_MACRO).v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_MODELS := $(BENCH_OUT)/models/cells.v tests/bench_cells.v $(BENCH_MACROS)

$(BENCH_OUT)/models/cells.v: $(BENCH_LIBERTY) tests/bench_cells.py
	@mkdir -p $(@D)
	@echo "bench models: cells from Liberty"
	@$(call BENCH_CELLS,$(BENCH_LIBERTY),$(@D)/cells_liberty.v) > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	@$(PYTHON) tests/bench_cells.py $(@D)/cells_liberty.v $@ >> $(@D)/cells.log

# One bench built on the RTL or on a netlist: $(1) its folder, $(2) its top, $(3) the design's files,
# $(4) what stands for them among the prerequisites
define bench_build
$(1)/$(2)/obj/bench: $(4) $$(BENCH_MODELS) $$(BENCH_FILES_$(2)) tests/bench.mk tests/bench_slow.py tools/checks.mk
	@mkdir -p $(1)/$(2)
	@echo "bench build: $(2) in $(1)"
	@rm -rf $(1)/$(2)/obj
	@env -u LIBS $$(BENCH_SIM) $$(BENCH_DEFINES) $$(addprefix -I,$$(RTL_INCLUDE)) --Mdir $(1)/$(2)/obj --top-module $(2) $$(BENCH_MODELS) $(3) $$(BENCH_FILES_$(2)) \
	    > $(1)/$(2)/build.log 2>&1 || { tail -20 $(1)/$(2)/build.log; exit 1; }
	@$$(PYTHON) tests/bench_slow.py $(1)/$(2)/obj >> $(1)/$(2)/build.log
	@env -u LIBS $$(BENCH_SIM_COMPILE) $(1)/$(2)/obj > $(1)/$(2)/compile.log 2>&1 || { tail -20 $(1)/$(2)/compile.log; exit 1; }
endef

BENCH_RTL := $(BENCH_OUT)/rtl
$(foreach top,$(BENCH_TOPS),$(eval $(call bench_build,$(BENCH_RTL),$(top),$(RTL_FILES),$(RTL_FILES) $(RTL_HEADERS))))
BENCH_RTL_BINS := $(foreach top,$(BENCH_TOPS),$(BENCH_RTL)/$(top)/obj/bench)
BENCH_RTL_ARGS := $(foreach top,$(BENCH_TOPS),--bin $(top)=$(BENCH_RTL)/$(top)/obj/bench)

# The netlist's folder is named after it. Its sums, not a rule of the flow, decide a rebuild.
BENCH_GATE := $(BENCH_OUT)/gate_$(basename $(notdir $(NETLIST)))
$(BENCH_GATE)/netlist.sha: FORCE
	@mkdir -p $(@D)
	@[ -f $(NETLIST) ] || { echo "bench-gate-extra: no netlist $(NETLIST); build it with the flow or name another with NETLIST="; exit 1; }
	@sha256sum $(NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist is on the build line but no prerequisite, so that no rule of the flow runs
$(foreach top,$(BENCH_TOPS),$(eval $(call bench_build,$(BENCH_GATE),$(top),$(NETLIST),$(BENCH_GATE)/netlist.sha)))
BENCH_GATE_BINS := $(foreach top,$(BENCH_TOPS),$(BENCH_GATE)/$(top)/obj/bench)
BENCH_GATE_ARGS := $(foreach top,$(BENCH_TOPS),--bin $(top)=$(BENCH_GATE)/$(top)/obj/bench)

BENCH_RUNS = $(PYTHON) tests/bench_runs.py --config $(BENCH_CONFIG) --jobs $(BENCH_JOBS)

.PHONY: bench-6650 bench-seeds bench-gate-extra

bench-6650: $(BENCH_RTL_BINS)
	@$(BENCH_RUNS) --name bench-6650 $(BENCH_RTL_ARGS) --period 6.650 --out $(BENCH_OUT)/6650 --timeout 300

bench-seeds: $(BENCH_RTL_BINS)
	@$(BENCH_RUNS) --name bench-seeds $(BENCH_RTL_ARGS) --seeds $(BENCH_SEEDS) --out $(BENCH_OUT)/seeds --timeout 300

bench-gate-extra: $(BENCH_GATE_BINS)
	@echo "bench-gate-extra: netlist $(NETLIST), $$(cut -c1-12 $(BENCH_GATE)/netlist.sha)"
	@$(BENCH_RUNS) --name bench-gate-extra $(BENCH_GATE_ARGS) --extra-only --starts $(GATE_STARTS) \
	    --out $(BENCH_GATE)/runs --timeout 1800

# Unit benches, each part's own, on the RTL
UNIT_TOPS_150mhz := pg_link_unit_tb pg_channel_unit_tb pg_spi_unit_tb pg_mbist_unit_tb
UNIT_TOPS_deep := pg_gearbox_deep_unit_tb pg_mbist_deep_unit_tb
UNIT_TOPS := $(UNIT_TOPS_$(PART))
UNIT_OUT := $(BENCH_OUT)/unit
$(foreach top,$(UNIT_TOPS),$(eval BENCH_FILES_$(top) := tests/unit/$(top).sv))
$(foreach top,$(UNIT_TOPS),$(eval $(call bench_build,$(UNIT_OUT),$(top),$(RTL_FILES),$(RTL_FILES) $(RTL_HEADERS))))

.PHONY: unit-benches
unit-benches: $(foreach top,$(UNIT_TOPS),$(UNIT_OUT)/$(top)/obj/bench)
	@status=0; \
	for top in $(UNIT_TOPS); do \
	    if $(UNIT_OUT)/$$top/obj/bench > $(UNIT_OUT)/$$top/run.log 2>&1; then \
	        echo "unit bench $$top: passed"; \
	    else \
	        echo "unit bench $$top: FAILED, see $(UNIT_OUT)/$$top/run.log"; tail -5 $(UNIT_OUT)/$$top/run.log; status=1; \
	    fi; \
	done; \
	exit $$status
