# Own sign-off checks

include tools/checks.mk

CHECKS := build/checks
OWN_CHECKS := check-scan check-reset

# Kit models, read in place
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(BUFFER_MACRO).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(TABLE_MACRO).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, even after one fails, and count the failures
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Scan shift through every chain, on the final netlist or else on one
# written from the placed database. The layout stages are not prerequisites,
# so a check never starts the flow.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/12_final.v) $(CHECKS)/8_detail_place.v)
check-scan:
	@mkdir -p $(CHECKS)
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS)/8_detail_place.v" ] && [ ! "$(SCAN_NETLIST)" -nt $(BUILD)/8_detail_place.odb ]; then \
	    echo "scan shift: writing $(SCAN_NETLIST) from $(BUILD)/8_detail_place.odb"; \
	    CHECK_ODB=$(BUILD)/8_detail_place.odb CHECK_NETLIST=$(SCAN_NETLIST) \
	    $(PNR) scripts/placed_netlist.tcl > $(CHECKS)/placed_netlist.log 2>&1 || { tail -5 $(CHECKS)/placed_netlist.log; exit 1; }; \
	fi
	@$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
	    --lef $(CELL_LEFS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIM)' --out $(CHECKS)/scan

# Control outputs known after reset, on the RTL from X
check-reset:
	@scripts/reset_xcheck --rtl rtl --models $(CHECK_MODELS) --simulator '$(CHECK_SIM)' --out $(CHECKS)/xcheck
