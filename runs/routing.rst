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

The adjustments are the kit notes' values for a large IHP block. The global
route leaves about 400 gcell edges over their adjusted capacity by some 600
tracks, all of them within their full capacity, and the detailed router
then finishes with no marker in four iterations. Global and detailed routing
take seconds in this router, so no lighter adjustment was needed.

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
