Floorplan of the deep-buffer derivative
=======================================

``pg_chip_deep`` keeps release 3.0's die (2,747 um square), pad ring, pad
order and bond plan. Inside the ring the eight 512-word buffers stand in two
columns of four west of the logic, with two streets across both columns, and
the descriptor table at the south end of the west column. The settings are in
``flow/settings_deep.mk``; ``MACRO_COLUMNS`` of 2 selects this layout in the
macro stage. The figures below are those of ``make PART=deep place`` in
``build/deep`` on commit 0e7b211.

Core size
---------

The core is sized as release 3.0's was, for 52% utilization of the
scan-swapped synthesis after the macros, their 5 um halos and the keep-out.
The sizing synthesis (RTL of bc18d6f) had 26,285 cells and 0.646 mm2 of cells
with scan flops.

============================================================  ============
Figure                                                        Value
============================================================  ============
free area needed, 0.646 / 0.52                                1.242 mm2
buffers with halos, 8 x 695.49 x 229.77                       1.278 mm2
table with halos, 794.49 x 123.78 (it stands on the core's    0.098 mm2
south edge, so its south halo lies outside the core)
core, (1.242 + 1.377) / (1 - 0.12)                            2.976 mm2
core, on the site and row grid                                1,826.88 x 1,629.18 um
keep-out, 12% of the core                                     229.9 x 1,549.8 um
ring opening, between the pads' inner edges                   2,107 um
============================================================  ============

The core stands centred at (459.84, 559.44) um, so 140 um of the ring's
opening remain on the east and west and 239 um on the north and south for
the core ring and the pad wiring. The current netlist, synthesized after the
constraints gave the deep reads two cycles in synthesis too, has 26,813 cells
and 0.655 mm2 with scan flops, and the floorplan check reads 52.7%.

Layout
------

Heights run from the core's south edge, and every space is its setting
rounded up to the row grid.

==========================================  ====================  =========
Row or space                                y (um)                Height
==========================================  ====================  =========
descriptor table, MX, pins north            0 to 118.78           118.78
table street                                118.78 to 211.68      92.90
buffers 0 (west) and 2 (east), MX           211.68 to 431.45      219.77
south street, channels 0 to 3               431.45 to 672.84      241.39
buffers 1 and 3, R0                         672.84 to 892.61      219.77
back-to-back gap                            892.61 to 903.42      10.81
buffers 4 and 6, MX                         903.42 to 1,123.19    219.77
north street, channels 4 to 7               1,123.19 to 1,364.58  241.39
buffers 5 and 7, R0                         1,364.58 to 1,584.35  219.77
top strip, for the north pads' logic        1,584.35 to 1,629.18  44.83
==========================================  ====================  =========

==========================================  ====================  =========
Column or space                             x (um)                Width
==========================================  ====================  =========
west band                                   0 to 110.40           110.40
west column                                 110.40 to 795.89      685.49
gap between the columns, no rows            795.89 to 856.32      60.43
east column                                 856.32 to 1,541.81    685.49
halo and corridor, no cells                 1,541.81 to 1,596.98  55.17
keep-out (from y = 79.38 um to the top)     1,596.98 to 1,826.88  229.90
==========================================  ====================  =========

The table is 784.49 um wide, so it reaches 99 um under the east column. South
of the east column and east of the table, a region of about 930 x 212 um
(less the keep-out's south end) holds the output packer by the serializer
pads, the fill monitor and credit return logic, the SPI registers and most of
the memory BIST.

Streets
~~~~~~~

Each street holds the gearbox logic, the lookahead and the resampler of its
four channels, 0.220 mm2 of cells in 241.4 x 1,541.8 um (59%, west band
included). At the plan's 240 um the street is as tall as the placement
density of 0.62 allows for these cells. A taller street would push the core
past the ring's opening in width or below 49% utilization, since the strip
east of the columns must keep 0.12 of the core's width for the keep-out
beside its corridor.

Keep-out and corridor
~~~~~~~~~~~~~~~~~~~~~

The strip east of the columns is 285 um wide. The keep-out takes its full
width but for the 55 um of halo and corridor, so it is 1,550 um tall and
leaves 79 um below it. The corridor between the keep-out and the east column
holds no cells, as in release 3.0.

Gap between the columns
~~~~~~~~~~~~~~~~~~~~~~~

The four rows of macros block Metal1 to Metal4, so every vertical route
between the table street, the two streets and the top strip passes the west
band, the gap between the columns or the corridor. The gap holds no rows and
serves routing alone. At 10 um it overflowed in global routing, with 294
gcells over their adjusted capacity beside the middle rows; at 40 um the
overflow moved to the rows next to the table street. At 60 um the overflow
left is at the gap's mouth onto the table street (see *Placement of the
deep-buffer derivative*), and detailed routing ends clean. The gap costs
0.1 mm2, which the core's width carries.

Floorplan runs
--------------

Each run is a scratch build of the same RTL (bc18d6f), through global routing.
Overflow is counted against the adjusted capacity that the router leaves for
detailed routing. No run had a gcell edge without free tracks but the last.

=====================================  ============  =============  =============
Layout                                 Utilization   Gcells over    Setup after
                                                     capacity       global route
=====================================  ============  =============  =============
10 um gap, no guides                   52.5%         1,675          -0.170 ns
10 um gap, guides for placement        52.5%         2,625          -6.482 ns
40 um gap, guides, table street 110    50.5%         1,440          -0.113 ns
60 um gap, guides, table street 110    49.6%         1,806          0.000 ns
60 um gap, guides, table street 90     52.0%         1,322          -0.583 ns
=====================================  ============  =============  =============

The runs vary by a few hundred gcells with the placement, so the gap was
judged by where the overflow stands rather than by the count. Without guides
the placer put the resamplers of channels 4 to 6 into the south street, away
from their buffers (see *Placement of the deep-buffer derivative*).

Check
-----

``scripts/check_floorplan.py`` holds the layout to the settings of both
files, and for several columns also checks the streets: every macro's pin edge
must face a street at least as wide as its setting, each street must hold two
facing rows of buffer pins across every column, and the table's street no
buffer pins. On the placed layout every check passes::

    pass  utilization 52.7% of 1.243 mm2 free after macros, 5 um halos and the keep-out (cells 0.655 mm2, core 2.976 mm2), target 52% +/- 3
    pass  keep-out 229.9 x 1549.8 um at the core's northeast corner, 12.0% of the core
    pass  every macro's pin edge faces a street as wide as its setting or more (0 narrower)
    pass  buffer pin edges face each other across 2 streets of 4 and 4 buffers, 4 wanted in each, and the table has its own (0 faults)

It was seen failing on a scratch copy of the deep settings with
``BUFFER_CHANNEL`` of 300 (``FAIL  every macro's pin edge faces a street as
wide as its setting or more (8 narrower: ... 241.4 um)``), and on a copy of a
placed DEF with buffer 5 turned to face north, away from its street (both
street checks failed).

Spare clusters
--------------

The spare script's grid of 200 um tiles starts 170 um below the core
(``SPARE_GRID_OFFSET``), so that one row of tiles stands on the south street
and the row below it on the table street. Counted from the core's edge, rows
of tiles straddle both streets and give each street two rows of clusters 135
to 170 um apart, and the spare check's median spacing fell to 161 um, below
its 170 um. With the offset, 57 clusters stand on the grid, every register is
within 136 um of one, and the median spacing is 192 um. ``SPARE_CLUSTERS`` of
the deep part is 57, the tiles with room for a cluster.

Not checked
-----------

The specification's floorplan and size sections still describe the 150 MHz
part alone. The bond offsets and pad sides are release 3.0's and pass
unchanged; no drawing of the lead frame was checked.
