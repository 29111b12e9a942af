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

Keep-out without fill
---------------------

The keep-out at the core's northeast corner held Metal1 to Metal5 fill in a
cell of its own, ``pg_fill_keepout``, because the density windows over it
failed without that fill. Nothing below TopMetal1 may go there, so the cell is
gone and no fill of any layer enters the keep-out. Fill now keeps 0.42 um
(metal) and 1.1 um (Activ and GatPoly) from its edge. The windows over it meet
MFil.h with free-form fill instead of squares, inside the pad ring and off
the SRAMs, on 0.999 mm2 (see *Keep-out and fill density* in the
specification for the need and the method).

Three ways of filling those windows were tried on the same streamed GDS, all
built to the kit's fill rules: 0.42 um from metal and between fill shapes,
1 um from TRANS, 1 to 5 um wide.

=====================================  ================  ===============  ==============
Fill in the windows over the keep-out  Lowest window     Highest window   Densest metal
=====================================  ================  ===============  ==============
2.5 um squares, free-form in the rest  26.0% (Metal1)    63.6%            54.0%
free-form, whole pieces of 4.58 um     30.1% (Metal5)    73.4%            55.8%
free-form, whole pieces cut to 4.2 um  30.5% (Metal2)    67.3%            55.0%
=====================================  ================  ===============  ==============

Squares first lose the room that their own pitch and 0.42 um margin take
between the wires, so the routed logic stays near 26% on Metal1. Free-form
fill alone covers the empty ring inside the pads at 84%, which left only
1.6 points under the 75% limit. The last way, which the flow now runs, keeps
the routed logic as full as the second and the empty ring at 71%.

Window densities over the keep-out and the die, before and after, come from
the fill script's ``--measure``, which sums each layer (drawn and fill, less
slits) with KLayout's database over the kit's window grid: 800 um windows on a
400 um step from the die's lower left corner, with a last row and column flush
with the top and right edges. Its global figures agree with the kit's check
within 0.01 points. The lowest window of each layer among the nine over the keep-out:

========  ===================  ===================  ===================
Layer     With the keep-out    Keep-out empty,      Free-form fill
          fill cell            square fill
========  ===================  ===================  ===================
Activ     25.2% (1200, 1600)   25.2% (1200, 1600)   25.2% (1200, 1600)
Metal1    40.3% (1200, 1200)   25.5% (1200, 1600)   30.9% (1200, 1600)
Metal2    37.5% (1200, 1200)   22.8% (1200, 1200)   30.5% (1200, 1600)
Metal3    35.3% (1200, 1200)   23.8% (1200, 1600)   31.8% (1200, 1600)
Metal4    37.9% (1600, 1200)   23.4% (1600, 1600)   36.4% (1200, 1600)
Metal5    36.3% (1200, 1200)   23.1% (1600, 1600)   33.4% (1200, 1600)
========  ===================  ===================  ===================

The highest window of the die and the global density of each metal, in that
order:

========  ===============  ===============  ===============  ======
Layer     With the cell    Keep-out empty   Free-form fill   Limits
========  ===============  ===============  ===============  ======
Metal1    63.5%, 54.7%     62.6%, 52.3%     62.6%, 53.7%     75, 60
Metal2    62.4%, 52.8%     59.8%, 50.4%     60.1%, 51.9%     75, 60
Metal3    61.3%, 53.9%     61.3%, 52.0%     66.3%, 54.7%     75, 60
Metal4    58.5%, 53.3%     58.5%, 51.7%     66.2%, 55.0%     75, 60
Metal5    58.7%, 52.0%     58.7%, 50.3%     67.3%, 53.9%     75, 60
========  ===============  ===============  ===============  ======

The "keep-out empty" columns are the present GDS with the fill cell deleted.
The kit's density check agrees that it fails::

    {'M5Fil.h', 'M4Fil.h', 'M2Fil.h', 'M3Fil.h'}

Activ is unchanged, and its lowest window, 25.2% at (1200, 1600), is now the
tightest margin of the die. The kit's density check on the new GDS reports no
violated rule::

    Activ      Density % = 41.60%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.78%  [Min = 15.00%]
    Metal1     Density % = 53.73%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 51.93%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 54.73%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 55.03%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 53.86%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 50.93%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 43.29%  [Min = 25.00%,  Max = 70.00%]

The fill took 6 to 8 minutes and the density check 7.3 minutes on 4 threads.

The kit's whole deck, main and extra rules but density, ran on the new GDS in
128 minutes on 4 processes of one thread, nearly all of it in the extra rules.
No fill rule fails. What it reports lies in shapes that the fill does not touch:

======================  =======  =================================================
Rule                    Markers  Where
======================  =======  =================================================
Pad.fR (recommended)    1,174    Metal2 to TopMetal2 exits of the bond pads
Pad.d1R (recommended)   280      drawn Activ of the I/O cells near the bond pads
Pad.kR (recommended)    576      TopVia2 in the kit's bond pad cell
metal1_pin_Offgrid      1,516    Metal1 pins of the table SRAM and the top level
M2.c1                   6        inside the buffer SRAM's row decoder cell
======================  =======  =================================================

Pad.fR and the off-grid pins came out the same on the present GDS. A separate
run of the fill rules alone over the whole die (fill width 1 to 5 um, 0.42 um
between fill shapes and to the metal of the layer, 1 um to TRANS, on every
layer) found no marker. On a small layout drawn with faults it marked the
narrow, the close and the oversized fill.

Keep-out check
~~~~~~~~~~~~~~

The floorplan check now also reads the final GDS and fails on any shape below
TopMetal1 inside the keep-out, fill apart from the rest::

    python3 scripts/check_floorplan.py --gds build/flow/final.gds --keepout $(cat build/flow/keepout.txt)

On the present GDS, with ``pg_fill_keepout``::

    FAIL  keep-out of the GDS holds no fill below TopMetal1 (Metal1 30684, Metal2 30684, Metal3 25020, Metal4 32718, Metal5 32718 in (1601.97,1626.11;2053.11,2263.27), from 1 instance of pg_fill_keepout)
    FAIL  keep-out of the GDS holds no cell, wire or grid shape below TopMetal1 (NWell 170, pSD 340 in (1600.8,1625.4;1601.1,2264.22), from 170 instances of sg13g2_a22oi_1, sg13g2_buf_1, sg13g2_buf_4, sg13g2_fill_1, ...)

On the new GDS::

    pass  keep-out of the GDS holds no fill below TopMetal1 (none found)
    FAIL  keep-out of the GDS holds no cell, wire or grid shape below TopMetal1 (NWell 170, pSD 340 in (1600.8,1625.4;1601.1,2264.22), from 170 instances of sg13g2_a22oi_1, sg13g2_buf_1, sg13g2_buf_4, sg13g2_fill_1, ...)

No wire, via, grid shape or cell outline lies in the keep-out. The second line
fails on the cells at the end of the rows west of the keep-out: their outlines
end on its west edge, but their NWell and pSD reach 0.24 to 0.30 um beyond the
outline, so a strip up to 0.3 um wide along the whole west edge
(x = 1600.8 to 1601.1 um) holds well and implant. This comes from the
floorplan, not from the fill. Rows that end one site (0.48 um) short of the
keep-out would clear it, and that needs a run from the floorplan on, so the
check stays failing until then.

Not checked here: the timing effect of the denser fill beside the keep-out,
since sign-off extracts from the database, which holds no fill.
