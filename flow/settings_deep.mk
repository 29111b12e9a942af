# Flow settings of the deep-buffer derivative

# Design
export DESIGN := pg_chip_deep
SIGNOFF_NAME := pg_chip_deep
DESIGN_JSON := design_deep.json
export BUFFER_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist

# Buffer reads take two core cycles, under a multicycle path that the
# exception census allows for this macro alone
TWO_CYCLE_MASTERS := $(BUFFER_MACRO)

# Floorplan
# The core holds 52% of the scan-swapped synthesis after the macros, their
# halos and the keep-out, inside release 3.0's pad ring. Its height is the
# two streets, the table's street and the top strip for the north pads' logic
# beside four rows of macros; the keep-out stands in the strip east of the
# columns and takes 12% of the core.
export CORE_WIDTH := 1827
export CORE_HEIGHT := 1630
export KEEPOUT_WIDTH := 230
export KEEPOUT_HEIGHT := 1553

# Macro columns
# The gap between the columns holds no rows: it is a routing channel between
# the streets, which overflowed at 10 and 40 um
export MACRO_COLUMNS := 2
export COLUMN_GAP := 60
export TABLE_CHANNEL := 90
export BUFFER_CHANNEL := 240

# The table stands at the core's west edge and ends 12 um west of the gap,
# which then opens onto the logic south of the east column. Under the gap it
# left the gap's routes the table street alone to turn in, where global
# routing overflowed most.
export TABLE_WEST := 1

# Scan and spare cells
# The grid's tiles start 170 um below the core, so that a row of tiles stands
# on the south street and the row below it on the table's street; rows of
# tiles that straddle a street give it two rows of clusters 135 to 170 um
# apart, and the clusters' median spacing fell to 161 um. The count is that
# of the tiles with room for a cluster.
export SPARE_GRID_OFFSET := 170
export SPARE_CLUSTERS := 57

# Placement
# Each channel's tile is guided to its street, and the table's logic with the
# fetch unit to the table's street, for global placement alone
export STREET_GUIDES := 1

# The output packer and the serializer's clock registers are guided into the
# strip below the keep-out, by the serializer pads
export SERIALIZER_GUIDE := 1

# Repairs use no one-unit buffer. The first route left such buffers on nets
# of 0.3 to 0.44 pF, whose routes ran longer than their global routes, with
# slews of 1.8 to 2.8 ns on the credit return and channel 3's read pointer.
export REPAIR_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_sdfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_buf_1

# Placement, repair and the placed report time the credit outputs with the
# link tree's arrival at their registers in release 3.0's routed layout,
# 1.39 ns at the slow corner, which keeps the registers by their pads while
# the clocks are ideal
export TIMING_GROUPS := fetch trigger packer credits
export CREDIT_CLOCK_ESTIMATE := 1.39

# Clock tree
# Buffer reads take two cycles and need no lead, so the deep buffers' read
# clocks arrive with the registers around them; the table keeps its lead
export MACRO_CLOCK_LEADS := $(BUFFER_MACRO) 0

# The credit registers and the link input registers stay on the link tree
# with the other link registers. Hung on short branches at 1.35 ns, they
# arrived 1.07 ns ahead of the tree's mean of 2.15 ns at the slow corner,
# where sign-off allows 0.5 ns.
export PORT_CLOCK_LEAD :=
