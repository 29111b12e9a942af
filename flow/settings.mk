# Flow settings for pg_chip

# Design and kit of the 150 MHz part; the deep-buffer derivative's own
# settings, read at the end, take the place of those that differ
export DESIGN := pg_chip

# Sign-off configuration of the 150 MHz speed grade, whose top is still pg_chip
SIGNOFF_NAME := pg_chip_150mhz
DESIGN_JSON := design.json

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CORNER := slow_1p08V_125C

# Views at the slow corner, macros last
export BUFFER_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
export TABLE_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef \
    $(KIT_DIR)/sg13g2_sram/lef/$(BUFFER_MACRO).lef
export LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER).lib \
    $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_$(CORNER).lib \
    $(KIT_DIR)/sg13g2_sram/lib/$(BUFFER_MACRO)_$(CORNER).lib
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# Synthesis
RTL_FILES := rtl/pg_pkg.sv $(filter-out rtl/pg_pkg.sv,$(wildcard rtl/*.sv))
RTL_INCLUDE := rtl
RTL_HEADERS := $(wildcard rtl/*.svh)
export SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp \
    sg13g2_fill* sg13g2_decap*

# Constraints by mode; the flow SDC leaves the test pins free
MODE_SDC_func := constraints/pg_chip_func.sdc
MODE_SDC_bist := constraints/pg_chip_bist.sdc
MODE_SDC_shift := constraints/pg_chip_shift.sdc
FLOW_SDC := constraints/pg_chip_flow.sdc
export TIMING_DERATE := 0.05
export SETUP_UNCERTAINTY := 0.2

# Groups of the placed timing report beyond the buffer reads, table reads and
# phase loop, from fetch, trigger, packer and credits
export TIMING_GROUPS :=

# Clock arrival that placement, repair and the placed report give the
# registers of the credit outputs while the clocks are ideal; none for
# this part
export CREDIT_CLOCK_ESTIMATE :=

# Floorplan
# Pads stand on a pitch of 81 um, so a 1 um I/O filler parts every pair: an
# input pad abutting a supply pad breaks contact spacing (Cnt.b). The die edge
# keeps 70 um for the seal ring outside the 70 um bond pads.
export PAD_ORDER := flow/pad_order.csv
export PAD_PITCH := 81
export SEAL_MARGIN := 70
export BOND_PAD := bondpad_70x70
export CORNER_PAD := sg13g2_Corner
export IO_FILLERS := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# The core is as tall as the macro column with its channels, and as wide as
# 52% utilization of the synthesized cells with scan flops needs, after
# macros, halos and the keep-out. The keep-out takes 12% of the core at its
# northeast corner, 105 um east of the buffers.
export CORE_WIDTH := 1362
export CORE_HEIGHT := 1785
export KEEPOUT_WIDTH := 454
export KEEPOUT_HEIGHT := 642
export UTILIZATION_TARGET := 52

# Signals route on Metal2 to Metal5, with Metal1 for pins, on the cells' grid
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42

# Macro column, one of the table and eight buffers. The west band is 110 um
# wide for the link receiver and the routes into the channels' west mouths,
# which overflowed at 100 um; the corridor east of the column, which holds no
# cells, gives up the 10 um.
export MACRO_COLUMNS := 1
export WEST_BAND := 110
export MACRO_HALO := 5
export TABLE_CHANNEL := 110
export BUFFER_CHANNEL := 110
export BACK_TO_BACK_GAP := 10
export TABLE_WEST := 0

# Power grid: the ring stands RING_OFFSET inside the pads. Its south and
# north wires are on TopMetal2, 10 um wide and side by side along the whole
# edge, so they stand 5 um apart, as the kit's rule TM2.bR asks beside a
# TopMetal2 line wider than 5 um over a run of more than 50 um.
export RING_WIDTH := 10
export RING_SPACING := 5
export RING_OFFSET := 20
export RAIL_WIDTH := 0.44
export STRAP_WIDTH := 6
export STRAP_PITCH := 75
export STRAP_OFFSET := 20
export RAIL_VIA_COLUMNS := 4
export SRAM_STRAP_WIDTH := 2
export SRAM_STRAP_PITCH := 25
export SRAM_STRAP_OFFSET := 6

# Each supply pad joins its ring by a link narrower than the 30 um above which
# top metal needs slits
export PAD_LINK_WIDTH := 28

# Scan
export SCAN_CHAINS := 16
export LOCKUP_LATCH := sg13g2_dllrq_1

# Spare cells
# Clusters of 21 cells for later metal-only changes stand on a grid over the
# standard-cell area, with more added until every register is within
# SPARE_REACH of one. The reach leaves 10 um of the plan's 150 um for
# legalization and repair to move registers.
export SPARE_PITCH := 200
export SPARE_REACH := 140

# The grid's tiles start this far below the core's south edge
export SPARE_GRID_OFFSET := 0

# The plan's count of about 45 clusters, which the spare check holds within
# a fifth, with the clusters spaced at the pitch
export SPARE_CLUSTERS := 45

# Placement
export PLACE_DENSITY := 0.62
export TIMING_DRIVEN := 1
export CORRIDOR_FREE := 1
export STREET_GUIDES := 0
export SERIALIZER_GUIDE := 0
export PLACE_SEED := 1
# Repairs keep every net one load below the kit's fanout limit of 8, so that
# a spare cell put to use can join a scan enable or reset branch without a
# new buffer
export REPAIR_MAX_FANOUT := 7
export REPAIR_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_sdfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Held pins of clock-path cells: after the repairs on the global routes,
# each held select or scan enable of a clock mux or clock gate gets a buffer
# of this kind placed beside its cell, found under the case analysis of the
# sign-off modes, so that its slew stays at 0.3 ns or less
export HELD_BUFFER := sg13g2_buf_2
export HELD_MODE_SDCS := $(MODE_SDC_func) $(MODE_SDC_bist) $(MODE_SDC_shift)

# Corners of sign-off, each with its views, macros last; the SRAMs' fast view
# is at -55 C
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CORNER_LIBS_slow_1p08V_125C = $(LIBS)
CORNER_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib \
    $(KIT_DIR)/sg13g2_sram/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib
CORNER_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib \
    $(KIT_DIR)/sg13g2_sram/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib
export FAST_LIBS = $(CORNER_LIBS_fast_1p32V_m40C)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Stages behind placement run on 8 threads; never run two such side by side.
# Reports and views, which make may run side by side, take 2, and the
# density rules 4.
ROUTE_THREADS := 8
REPORT_THREADS := 2
DENSITY_THREADS := 4

# Clock tree
# Leaves drive 7 sinks at most, one below the kit's fanout limit, so that a
# spare flop put to use can be hung on a leaf near it. No distance between
# buffers is given: at 150 um the core tree grew from 15 to 34 levels and its
# insertion from 2.6 to 4.5 ns.
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 7
export CTS_MAX_SKEW := 0.1

# SRAM clock pins run ahead of the registers around them, to give the read
# path time and the address and data pins hold. The specification asks for
# 0.4 ns; at that lead, as the flow measures it, the read paths kept only
# 0.15 ns of the 0.4 ns of slack that they need in sign-off.
export SRAM_CLOCK_BUFFER := sg13g2_buf_4
export SRAM_CLOCK_LEAD := 0.7
export SRAM_CLOCK_REACH := 250
export SRAM_CLOCK_WIRE_DELAY := 0.0002

# Masters whose clock pins take another lead than SRAM_CLOCK_LEAD, as pairs
# of master and lead in ns
export MACRO_CLOCK_LEADS :=

# The registers of the credit outputs run ahead of the link registers' mean
# arrival, behind a buffer of their own; with no lead they stay on the tree
export PORT_CLOCK_LEAD := 0.3

# Scan shift is repaired as a second mode beside the flow constraints
export SHIFT_SDC := $(MODE_SDC_shift)

# Repair margins behind the tree; the SRAM pins keep 0.1 ns more hold on top
# of the constraints' 0.05 ns hold uncertainty. Setup keeps 0.1 ns in hand
# for the extracted wires: without it an internal path missed by 0.02 ns in
# sign-off.
export SETUP_MARGIN := 0.1
export HOLD_MARGIN := 0.03
export HOLD_UNCERTAINTY := 0.05
export SRAM_HOLD_MARGIN := 0.1

# Global route
# Margins on slew and load limits, since sign-off's extraction read 73 fF at
# an SRAM output limited to 64 where the estimates met it
export SLEW_MARGIN := 10
export CAP_MARGIN := 20

# Share of each layer's tracks kept from the global router for detailed
# routing, most on Metal2 with the cells' pins, and the antenna ratio margin
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_MARGIN := 30

# Detailed route, stopped after an hour
export ROUTE_TIME_LIMIT := 3600

# Final
# Plain fill cells only: decap cells break rule M1.b of the kit's deck
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database, margins on extracted parasitics
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN := 0.03
export ECO_MAX_CAP := 0.25

# Macro clock pins are held under 0.4 ns of slew at the slow corner by sizing
# up the buffer that drives them. The SRAMs allow 0.595 ns there and 0.38 ns
# at the fast corner, where a long clock net slews about two thirds as much,
# and the net that the ECO routes again read up to 35% more slew than its
# old wire did.
export ECO_MACRO_CLOCK_SLEW := 0.4
export ECO_CLOCK_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export FINAL_STAGE := 13_eco

# GDS: the kit's layer map and scripts, and the layouts of the cells, macros last
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_LAYER_MAP := $(KIT_TECH)/sg13g2.map
KIT_SCRIPTS := $(KIT_TECH)/scripts
KIT_DRC := $(KIT_TECH)/drc
GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
    $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds \
    $(KIT_DIR)/sg13g2_sram/gds/$(BUFFER_MACRO).gds
GDS_ALLOW_EMPTY :=

# Deep-buffer derivative
ifeq ($(PART),deep)
include flow/settings_deep.mk
endif
