# Flow settings of the deep-buffer derivative

# Design
export DESIGN := pg_chip_deep
SIGNOFF_NAME := pg_chip_deep
DESIGN_JSON := design_deep.json
export BUFFER_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist

# Buffer reads take two core cycles, under a multicycle path that the
# exception census allows for this macro alone
TWO_CYCLE_MASTERS := $(BUFFER_MACRO)
