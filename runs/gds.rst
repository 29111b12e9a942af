GDS, seal ring and fill
=======================

The final DEF is streamed with KLayout's LEF and DEF reader and the kit's layer
map, and each cell's view is replaced by its layout from the kit: the standard
cells, the I/O cells, the bond pad, the descriptor table's SRAM (from the flow
platform) and the buffers' SRAM. The stream stops on any cell without a
layout. The kit's seal ring script then draws the ring at the die's size,
2,747 um square, and the kit's fill script adds the TopMetal1 and TopMetal2
fill. Activ, GatPoly and Metal1 to Metal5 are filled by a script of our own
in tiles of 200 um, and the kit's density rules judge the result.

Kit fill
--------

The kit's fill script with its Activ and GatPoly step left out took 2.5
minutes and left the die under several limits::

    Activ      Density % = 23.72%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % =  6.26%  [Min = 15.00%]
    Violated rules are : {'GFil.g', 'M3Fil.h', 'AFil.g2', 'M2Fil.h', 'AFil.g', 'M5Fil.h', 'M4Fil.h'}

Its metal squares of 1 and 3.5 um, 1.5 to 2 um apart, find little room
between the routed wires, so four layers fell under 25% in the window from
(1200, 400) to (2000, 1600) um, where the resamplers stand. Its Activ step
runs flat over the whole die, which the kit notes report as too slow at this
size.

Own fill
--------

Activ squares of 3.8 um on a 5 um pitch, each crossed by a GatPoly bar of
2.4 um with 0.2 um of end cap, go wherever no cell stands, with 1.1 um of
clearance to every cell outline, 3 um inside the seal ring's inner edge
and outside the keep-out. Metal squares of 2.5 um (2 um on Metal4 and Metal5)
come first, then squares of 1 um 0.42 um from the wires in what is left. The
spacing of the first squares keeps an empty area under the 75% window limit
and the die under its 60% global limit.

The windows that cover the keep-out failed Metal2 and Metal3 while it had no
fill at all: the keep-out takes 40% of the window from (1200, 1600) to
(2000, 2400) um, and the logic beside it reaches only about 20% on Metal2 with
fill. The keep-out therefore gets metal fill, Metal1 to Metal5 only, in a cell
of its own (``pg_fill_keepout``) that the die can drop with one instance when
the monitor takes the place. It gets no Activ or GatPoly.

=========  ============  ========  =========
Layer      Kit fill      Own fill  Limits
=========  ============  ========  =========
Activ      23.7%         43.8%     35 to 55%
GatPoly    6.3%          19.5%     15% or more
Metal1     45.9%         54.7%     35 to 60%
Metal2     41.8%         52.8%     35 to 60%
Metal3     48.1%         53.9%     35 to 60%
Metal4     48.2%         53.3%     35 to 60%
Metal5     46.9%         52.0%     35 to 60%
TopMetal1  51.0%         51.0%     25 to 70%
TopMetal2  43.4%         43.4%     25 to 70%
windows    33 fail       all pass  25 to 75% (65% Activ)
=========  ============  ========  =========

The own fill takes about 7 minutes, and the density rules another 6. The
figures are those of the kit's ``run_drc.py --density_only``.

DRC of the first full sign-off
------------------------------

The first full sign-off ran the kit's main and extra rules on this GDS and
found four faults of the fill and one of the supply wiring::

    fail rule/GFil.c: 90120 of 'Min. GatPoly:filler space = 0.80'
    fail rule/GFil.d: 516 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock is 1.1 um'
    fail rule/M2Fil.c: 77 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
    fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
    fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00'

with 19, 85 and 9 more metal fill markers on Metal3 to Metal5. The GatPoly
bars were 4.4 um long on a 5 um pitch, 0.6 um apart; the GatPoly fill came
up to the seal ring, whose own Activ and implant lie inside its inner edge;
and each tile had read the wires of its own area alone, so a square at a
tile's edge could stand 0.37 um from a wire just across it (all the metal
markers lie on the tile edge at x = 836.36 um). The Activ squares are now
3.8 um, the bars 4.2 um long, the device fill keeps 3 um inside the seal
ring, and each tile reads the wires 2 um beyond its edges. The slit markers
were the supply pads' links, drawn as wide as the pad (80 um); they are now
28 um wide (see the routing record). The kit's tables for Activ, GatPoly and
metal fill and for metal slits then passed on the new GDS.

Not checked here: the effect of the fill on the extracted timing, since
sign-off extracts from the database, which holds no fill.
