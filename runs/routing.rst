Routing, fill cells and the routed ECO
======================================

Signals route on Metal2 to Metal5, with Metal1 for the cells' pins. The global
router keeps back 65% of Metal2's tracks, 50% of Metal3's and 15% of Metal4's
and Metal5's for detailed routing, repairs setup and hold on the global
routes, then antennas with a 30% margin below the allowed ratios. The
detailed router works on 8 threads with a one-hour limit, the final stage
adds plain fill cells, and the ECO repairs what extraction shows.

Supply pad links
----------------

The first detailed route was clean on every signal net but left 92 markers
on the supply wiring beside four pads: 45 cut shorts and 45 cut spacings on
TopVia2 of one net, and a short between VDD and VSS on TopMetal1, from
(1347.14, 2383.00) to (1353.14, 2407.00) um, and one on TopMetal2 (the
router's lines are in the tool notes).

A supply pad is 80 um wide, so the link that joins it to its ring covers two
straps. A strap of the other net that runs on to the outer ring shorted the
VDD and VSS nets at the north and east pads, and the ring vias of the link's
own net overlapped the link's via array. The grid stage now cuts the other
net's strap back 5 um short of the link, which leaves it joined at its far
end and at every crossing, and removes the vias under the link's array. The
power grid check still finds every shape of both nets connected.

The first full sign-off then found the links themselves too wide: drawn as
wide as the pad's pin, 80 um, they broke the kit's rule that top metal over
30 um wide needs slits, at six places on TopMetal2 and two on TopMetal1. The
stub and link of each pad are now 28 um wide about the middle of its pin. The
own check of the supply pads' currents puts the worst pad at 11% of its
rating, so the narrower link costs nothing that matters.

=========================================  ==========  ==========
Router markers                             before      after
=========================================  ==========  ==========
TopVia2 cut short and cut spacing          90          0
TopMetal1 and TopMetal2 shorts (VDD-VSS)   2           0
=========================================  ==========  ==========

Global route
------------

The adjustments are the kit notes' values for a large IHP block: the global
router keeps back 65% of Metal2's tracks, 50% of Metal3's and 15% of Metal4's
and Metal5's. The layout of commit 2269136 entered detailed routing with 133
gcell edges over that adjusted capacity by 141 tracks (every one within its
full capacity), and the detailed router finished with no marker. Detailed
routing should start from a route that keeps the reserve, so the overflow
was traced to its cause.

The congestion map (``make congestion-picture``, drawn by
``scripts/congestion_map.py`` from the router's report; ``congestion_before.png``
and ``congestion_after.png`` here) put nearly all of it on upright edges in
the 100 um corridor between the buffer column and the keep-out, from the
keep-out's south edge up to y = 1,950 um, and a few at the mouths of the
macro channels. In the report, the corridor's gcells of 7.2 um had 17 upright
tracks left over, but every fifth column had only 2 or 3:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:3 usage:6 congestion:3
       bbox = (1533.6000, 1699.2000) - (1540.8000, 1706.4000) on Layer -

Those columns lie under the TopMetal1 straps, one every 37.5 um. The grid
joined each strap to each Metal1 rail with a via stack as wide as the strap
(14 cuts, 6 um), so at every rail the stack's metal on Metal2 to Metal5
covered every upright track beneath the strap. The rest of the core carries
the same loss, but only the corridor, through which every route to the cells
north of the keep-out's south edge passes, and the channel mouths needed
those tracks. The grid now joins rails and straps with vias of 4 cuts
(``RAIL_VIA_COLUMNS``), which leave most of the tracks under a strap free.
On that grid sign-off's grid and IR checks pass (IR drop 5.7 mV against
5.2 mV before), and the own supply current check puts the busiest rail via
stack at 0.116 mA, 7.3% of the 1.6 mA that four cuts are rated for.

Other causes were tried at global route, each on the same netlist, before
and together with the via change (rows of ``runs.csv``). None of them did as
well as the via change, and several showed the credit outputs late in the
flow's own timing:

=============================================  ==========  ==================
Change                                         Edges over  Flow WNS (slow)
=============================================  ==========  ==================
none (commit 2269136)                          133         0.000 ns
corridor held to 40% of cells                  27          -0.206 ns (port)
routability-driven global placement            64          -0.057 ns
straps moved 18.75 um off the macro edges      120         0.000 ns
macro side halo of 10 um                       48          -0.617 ns (port)
rail vias of 4 cuts                            10          0.000 ns
rail vias of 4 cuts, corridor held             6           -0.545 ns (port)
rail vias of 4 cuts, side halo of 10 um        6           -0.832 ns (port)
rail vias of 4 cuts, macro column on the       41          0.000 ns
gcell grid
rail vias of 2 cuts, macro column on the       12          0.000 ns
gcell grid
rail vias of 4 cuts, placement annealed        6           -0.124 ns (port)
rail vias of 4 cuts, keep-out halo of 5 um,    12          -0.081 ns
three rounds of room for crowded cells
=============================================  ==========  ==================

The flow's own timing of the credit outputs counts each bond pad into its
port net, about 1.7 ns of pessimism (see the tool notes), so the port misses
in the table say little. The corridor was therefore judged at sign-off: with
the corridor held, the rail vias of 4 cuts and the west band widened, the
slack, clocks and electrical checks all passed (63 of 63 slack items, hold
0.048 ns), and the global route left 1 edge over by 1 track.

=============================================  ==========  ==================
Change, with rail vias of 4 cuts               Edges over  Flow WNS (slow)
=============================================  ==========  ==================
buffer channels of 116 um                      36          -0.547 ns (port)
rail vias of 2 cuts, corridor held             4           -0.129 ns (port)
corridor held, west band of 110 um             1           passed at sign-off
corridor free of cells, west band of 110 um    4           -0.115 ns (port)
=============================================  ==========  ==================

The held corridor (a partial blockage of 40%) came out with no cell in it,
so the flow now keeps it free of cells by a plain blockage, which says so.
It is 90 um wide, from the buffers' halo to the keep-out, and 639 um tall.
The west band, where the link receiver sits and the routes enter the
channels' west mouths, is 10 um wider (110 um), taken from the corridor.

The layout now enters detailed routing with 4 gcell edges over the adjusted
capacity by 4 tracks, every one within its full capacity, against 133 by 141.
Two lie at a buffer's pin corner at the west mouth of one channel, where a
macro covers part of a gcell (x = 785 to 806 um, y = 1,498 um), and one at
the east mouth of the channel below (x = 1,512 um, y = 1,382 um), one or two
tracks over each. That is short of the aim
of no overflow, and it stays an open item with these figures. The results
beyond the via change vary with the placement by as much as the changes
themselves; no further setting was tried for its own sake.

Antennas
--------

On the global routes 0 to 4 nets need diodes, and the detailed router mends
the rest with metal bridges (103 jumpers on 102 nets in the last run).
``check_antennas`` then reports no violation, and neither does sign-off's
antenna check. The kit's SRAM views carry antenna values, so no diode was put
by hand beside them.

ECO
---

The router's own extraction counts the bond pad and the pad's metal into each
port's net: 1.85 pF on ``spi_mosi``, where sign-off reads 0.19 pF. On it the
first ECO saw every port path 1.7 ns late and rebuilt 1,326 nets for nothing.
The ECO now leaves port paths to the earlier stages and to sign-off, and on
the last run repaired one internal path and rerouted 388 nets, with no router
marker and no antenna violation left.

Not checked here: DRC and LVS of the routed layout, which come with the full
sign-off run.

Signal layers
-------------

Sign-off's ``routing/top_layer`` item counts the 75 signal ports as nets
above Metal5, because each port's pin is its bond pad on TopMetal2. It was
run again with sign-off 1.6d on this layout and still reads the bond pads
(``core_clk on TopMetal2 at 523.000 105.000 um`` and 74 more), so it stays a
pending row of the tool. The own check ``make check-signal-layers`` reads
every wire of every signal net in the final DEF and stands in for it. On the
final DEF, and on a copy with one Metal5 segment of net ``_004_`` moved to
TopMetal1, it gave:

.. code-block:: text

   signal layers: 33830 nets, 582017 routed segments read from build/flow/final.def
   signal layers: PASS, every routed signal wire is on Metal1 to Metal5

   signal layers: 33830 nets, 582017 routed segments read from build/route_study/moved_wire.def
   signal layers: _004_ has a wire on TopMetal1
   signal layers: FAIL, 1 segments above Metal5

The copy was made with ``awk`` from the DEF of commit 2269136 and is not kept.
