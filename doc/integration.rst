Pattern timing chip integration and test
========================================

The pattern timing chip is a pad-limited die of 2,747 x 2,747 um in IHP
SG13G2, with 91 pads for a 100-lead LQFP. Its core holds the nine SRAMs, the
logic and a keep-out at the core's northeast corner, which is left for a
process and temperature monitor that you add at die level. This guide gives
you, as the die-level integrator or the test engineer, what you need from the
layout, the pads, the pins, the test modes and the bring-up. The behaviour at
the ports is specified in *Pattern timing chip interface*, which governs
wherever the two seem to differ.

This guide is written for release 2.0, the 150 MHz speed grade. It has
release 1.1's function in the same package, pad order, die and floorplan,
with ``core_clk`` at 150 MHz in func and bist and a new routed layout. Every
figure of the layout, and every figure that depends on the core clock, comes
from the release run of release 2.0 (*Release 2.0*), which ran
``make signoff`` in a clean clone of commit e93188a and then ``make views``
and ``make views-check`` in the same build. That run ended SIGNOFF OPEN, so
release 2.0 is not signed off (see `What is not signed off`_). The pads,
leads, board constraints and protocol are those of release 1.x
(*Release 1.0*, *Release 1.1*), which the speed grade does not change.


Hand-off views
--------------

You build the views from the final layout with ``make views``, which writes
them to ``build/views``, and you open every one of them in the tool that
reads it with ``make views-check``. The check fails when a view cannot be
read or a figure is missing or off sign-off's.

=================================  ===================================================
View                               Content
=================================  ===================================================
``pg_chip.gds``                    layout with seal ring and fill, top cell ``pg_chip``
``pg_chip.lef``                    abstract: bond pads as pins, keep-out open below
                                   TopMetal1, supply straps in the keep-out as ports
``pg_chip.v``                      netlist of the final layout, physical cells included
``pg_chip_CORNER.lib``             timing model in func, one a corner
``pg_chip_CORNER.spef``            parasitics of the signal nets, one a corner
``pg_chip_func.sdc``, ``_bist``,   constraints of each mode on the flat netlist
``_shift``
=================================  ===================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. What each view leaves out is listed in *Hand-off views*,
section "What the views do not model". Two points matter most at die level.
The LEF covers every layer outside the keep-out, so no die-level wire crosses
the block. The timing model has no internal clock, so when you time the die
with it you add the exceptions below to your SDC:

.. code-block:: tcl

   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks ser_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks ser_clk]
   set_false_path -from [get_ports link_data*] -to [get_clocks core_clk]

The first two restore the divided clock, which launches the serializer word
on every second core clock edge. The third removes the scan hops from the
scan inputs, which only shift uses. With them, in release 2.1's release
run, the model keeps the figures of every port but the serializer outputs
within 5 ps of the flat timing at the typical and fast corners, and those of
the serializer outputs 0.05 to 0.12 ns on the safe side. At the slow corner
the model reads the credit output setup 10 ps and the link input hold 11 ps
better than the flat timing. Keep 11 ps of margin on those two when you time
with the slow model; link hold binds at the fast corner, where the model is
within 2 ps. Release 2.0's model was within 6 ps at every corner.


Outline
-------

Coordinates are in um from the die's lower left corner, as in the layout of
the release run.

=========================  ========================================  ===================
Item                       Box or position                           Size
=========================  ========================================  ===================
die, with seal ring        (0, 0) to (2747, 2747)                    2,747 x 2,747
seal ring                  in the 70 um margin at the die edge
bond pads                  70 to 140 from the die edge               70 x 70, TopMetal2
pad cells                  140 to 320 from the die edge, slot *n*    80 wide, 81 pitch
                           starting 321 + 81 (*n* - 1) along it
core ring                  VDD 340 to 350 and VSS 355 to 365 from    10 wide, TopMetal1
                           the die edge (VSS 354 to 364 up to        and TopMetal2
                           release 3.1)
core                       (692.64, 480.06) to (2054.40, 2264.22)    1,361.76 x 1,784.16
keep-out                   (1600.80, 1625.40) to (2054.40, 2264.22)  453.60 x 638.82
=========================  ========================================  ===================

The keep-out takes 11.9% of the core and touches its north and east edges.

What the block leaves in the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout database holds no cell, row or wire below TopMetal1 in the
keep-out, and the LEF leaves the OVERLAP layer and Metal1 to Metal5 open
there. The GDS holds no shape below TopMetal1 in it either, fill included,
and with the fill around it the kit's density rules find every window within
its bounds. *Hand-off views*, section "GDS with the keep-out empty",
describes that fill. West of the keep-out, a corridor from x = 1510.87 to
1600.80 um, as tall as the keep-out, holds no cell. In the release run's GDS
the nearest shapes of the block are the NWell of the filler cells in the row
below that corridor, which ends 0.24 um west of the keep-out's southwest
corner, and metal on Metal2 to Metal5, as close as 0.275 um to the
keep-out's south edge and 0.335 um to its west edge. Keep your shapes clear
of them by the kit's rules.

Only the kit's TopMetal1 and TopMetal2 fill, which its fill script puts over
the whole die, keep-out included, lies in the keep-out beside the straps
below, and you must allow for it when you place the monitor.

Supply straps across the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core grid crosses the keep-out on the two top metals, with straps 6 um
wide on a 75 um pitch, joined by TopVia2 arrays where straps of one net
cross. The LEF gives each strap, cut to the keep-out, as a port of VDD or
VSS. Your monitor takes its core supply from these straps through TopVia1.
IOVDD and IOVSS do not reach the keep-out, since they run only in the pad
ring.

=====  =========  ==========================  ==========================================
Net    Layer      Runs                        Left or lower edge of each strap (um)
=====  =========  ==========================  ==========================================
VDD    TopMetal1  north to south              x = 1647.14, 1722.14, 1797.14, 1872.14,
                                              1947.14, 2022.14
VSS    TopMetal1  north to south              x = 1609.64, 1684.64, 1759.64, 1834.64,
                                              1909.64, 1984.64
VDD    TopMetal2  east to west                y = 1659.56, 1734.56, 1809.56, 1884.56,
                                              1959.56, 2034.56, 2109.56, 2184.56,
                                              2259.56 (cut at 2264.22 by the keep-out)
VSS    TopMetal2  east to west                y = 1622.06 (from 1625.40 inside), 1697.06,
                                              1772.06, 1847.06, 1922.06, 1997.06,
                                              2072.06, 2147.06, 2222.06
=====  =========  ==========================  ==========================================

Monitor signals
~~~~~~~~~~~~~~~

The block gives the monitor no port and no pad. Every one of the 13 unused
pad slots holds I/O fillers in the block's own layout, and the LEF covers
everything around the keep-out, so a signal of the monitor cannot leave the
keep-out at die level. To bring one out, the block must change: a pad in an
unused slot, for example north slots 21 to 26 (x = 1941 to 2426), north and
northeast of the keep-out, and a channel from the keep-out's north edge to
it. Between that edge and the core ring lie 118 um. Above the keep-out three
pad nets of the block run along that gap on Metal5: those of
``ser_data[30]`` at y = 2267 um and ``ser_data[31]`` at y = 2304 um, which
go on east to their pads, and that of ``irq`` at y = 2287 um, which turns
north at x = 1737 um and reaches its pad on Metal4.


Release 2.1
-----------

Release 2.1 is release 2.0 with clusters of spare cells in the standard-cell
area, so that a later change of the function can be made on Metal1 to Metal5
and their vias alone. Its 44 clusters of 21 cells stand in the west band (9),
in the shared channels of the SRAM column (12), in the strip above the last
buffer (3) and in the east region (20), and none stands in the keep-out or
the corridor. The spare inputs are tied low, so nothing in the clusters
toggles. The 88 spare flops have their clock pins tied and stand outside the
scan chains. In release 2.1's stitched layout the chains are those of
release 2.0, flop for flop, so the chain table under `Scan`_ holds for both.
*Pattern timing chip specification*, section "Spare cells", gives the mix,
the places and the rules for a change that uses them.

The pins, the outline and the pad order of release 2.1 are those of release
2.0. Each signal pin is its bond pad, so the pin shapes also fix the pad
slots. The LEF abstracts of both layouts were written by the views' LEF step
and compared with ``scripts/compare_lef.py``, which holds the macro's size,
the pin names, each pin's direction and use, each pin shape and the
obstructions to the reference and fails on any difference. It was seen
failing on copies of release 2.0's LEF with two pads swapped, a pin turned
from output to inout, the size changed, a pad moved by 1 nm and a pin
removed, and on a cut file and one with an unknown statement.

==================  ====================================  ====================================
Item                Release 2.0                           Release 2.1
==================  ====================================  ====================================
layout              release run's layout, final DEF       release run's layout, final DEF
                    SHA-256 ``ad418c5f``                  SHA-256 ``3386b4c3``
size                2,747 x 2,747 um                      the same
pins                79, with 121 shapes                   the same
obstructions        196 shapes                            the same
result                                                    PASS on size, pin names, directions
                                                          and uses, shapes and obstructions
==================  ====================================  ====================================

Release 2.0's LEF was written by the views' LEF step from a build of release
2.0's release layout, and release 2.1's by ``make views`` in its release
run. The two files are the same byte for byte.


Deep-buffer part
----------------

The deep-buffer part ``pg_chip_deep`` holds 512 words a channel, twice the
150 MHz part's, for patterns that play long bursts at full source rate. Its
package, lead order, bond plan, die, pins and board timing are release 3.0's,
so it fits the same channel card. Software tells the parts apart by the ID
register and must set up the FPGA's credits to match:

====================================  ==================  ==================
Item                                  150 MHz part        Deep-buffer part
====================================  ==================  ==================
ID (address 0x00)                     ``0x5047``          ``0x5044``
data credit a channel at restart      256 words           512 words
FILL                                  0 to 256            0 to 512
BIST backgrounds of the buffers       four                three, no row stripes
BIST done after ``rst_n`` rises       10,250 cycles       16,923 cycles
full-rate burst (testbench)           14,720 UIs          30,208 UIs
====================================  ==================  ==================

A card's FPGA reads ID once after reset and resets its data credit counts to
the part's depth at every restart. Everything else it does is the same for
both parts. A card that starts the 150 MHz part's credits on the deep part
only uses half of each buffer, and one that starts 512 on the 150 MHz part
overflows it.

In ``bist`` mode the deep part's buffers run March C- with all zeros,
checkerboard and column stripes. A test program that waits for BIST_DONE must
allow 16,923 core cycles, within the 20,000 of every part. BIST_RESULT has
the same bits in both parts.

The chains below are those of the deep part's layout of release 3.1, from
the project's scan check. They load all 7,464 flops in 467 cycles, 18.7 us at
25 MHz, and chain 3 needs one cycle less than its flop count. The chains of a
later layout of the part are stitched afresh and may differ by a few flops.

=====  ==================  ==================  =====  =============  ============
Chain  Scan in             Scan out            Flops  Lockup         Shift cycles
                                                      latches
=====  ==================  ==================  =====  =============  ============
0      ``link_data[0]``    ``ser_data[0]``     467    1              467
1      ``link_data[1]``    ``ser_data[1]``     466    1              466
2      ``link_data[2]``    ``ser_data[2]``     466    1              466
3      ``link_data[3]``    ``ser_data[3]``     467    3              466
4      ``link_data[4]``    ``ser_data[4]``     466    1              466
5      ``link_data[5]``    ``ser_data[5]``     466    1              466
6      ``link_data[6]``    ``ser_data[6]``     466    1              466
7      ``link_data[7]``    ``ser_data[7]``     467    1              467
8      ``link_data[8]``    ``ser_data[8]``     467    1              467
9      ``link_data[9]``    ``ser_data[9]``     467    1              467
10     ``link_data[10]``   ``ser_data[10]``    466    1              466
11     ``link_data[11]``   ``ser_data[11]``    467    1              467
12     ``link_data[12]``   ``ser_data[12]``    466    1              466
13     ``link_data[13]``   ``ser_data[13]``    467    1              467
14     ``link_data[14]``   ``ser_data[14]``    467    2              467
15     ``link_data[15]``   ``ser_data[15]``    466    2              466
=====  ==================  ==================  =====  =============  ============

Layout after release 3.1
------------------------

Both parts' core rings now stand 5 um apart: the VSS wire lies 355 to 365 um
from the die edge, 1 um further in than in release 3.1, as the kit's rule
TM2.bR asks beside a TopMetal2 line wider than 5 um. Cells, pins, signal
routes and the straps across the keep-out are release 3.1's; only the ring
and the ends of the straps that reach it moved. The views of this layout
have not been built.

Release 3.1
-----------

Release 3.1 is a full build of both parts with two mends of the playback.
Pins, outline, pad order, package, board timing and the register map are
release 3.0's, but the link rule changes for the FPGA: inside a frame
``link_valid`` may be low for at most 15 link cycles at a time, and the
restart frame follows a gap of at least 16 (see `Reset and restart`_). An
armed segment inside a burst now waits for the buffer word holding its first
bit before a trigger can start it, with no underrun counted meanwhile.

The chains of the 150 MHz part are stitched afresh. They load all 7,279
flops in 455 cycles, 18.2 us at 25 MHz, and chain 7 needs one cycle less than
its flop count.

=====  ==================  ==================  =====  =============  ============
Chain  Scan in             Scan out            Flops  Lockup         Shift cycles
                                                      latches
=====  ==================  ==================  =====  =============  ============
0      ``link_data[0]``    ``ser_data[0]``     455    1              455
1      ``link_data[1]``    ``ser_data[1]``     455    2              455
2      ``link_data[2]``    ``ser_data[2]``     454    1              454
3      ``link_data[3]``    ``ser_data[3]``     455    1              455
4      ``link_data[4]``    ``ser_data[4]``     455    1              455
5      ``link_data[5]``    ``ser_data[5]``     455    0              455
6      ``link_data[6]``    ``ser_data[6]``     455    1              455
7      ``link_data[7]``    ``ser_data[7]``     455    2              454
8      ``link_data[8]``    ``ser_data[8]``     455    1              455
9      ``link_data[9]``    ``ser_data[9]``     455    0              455
10     ``link_data[10]``   ``ser_data[10]``    455    1              455
11     ``link_data[11]``   ``ser_data[11]``    455    2              455
12     ``link_data[12]``   ``ser_data[12]``    455    1              455
13     ``link_data[13]``   ``ser_data[13]``    455    1              455
14     ``link_data[14]``   ``ser_data[14]``    455    1              455
15     ``link_data[15]``   ``ser_data[15]``    455    1              455
=====  ==================  ==================  =====  =============  ============

Release 3.0
-----------

Release 3.0 is a full build of the 150 MHz part with every mask new. It has
release 2.2's pins, outline, pad order, package, board timing and software
interface, MUTE and STOPPED included, so a channel card and its software take
release 2.2 or 3.0 alike. The LEF abstract written from release 3.0's layout
is release 2.2's byte for byte. Only the layout inside the core differs: the
cells are placed and routed afresh, with new spare clusters, and every held
select and scan enable of a clock mux or clock gate is driven by a buffer
beside its cell.

The chains are stitched afresh along the new placement, with the MUTE
register as an ordinary scan flop in chain 11. Their lengths are those of
the project's scan check on release 3.0's routed netlist. The longest chain
shifts in 455 cycles, as in release 2.2, and chain 4, which starts on a
falling-edge flop, needs one cycle less than its flop count.

=====  ==================  ==================  =====  =============  ============
Chain  Scan in             Scan out            Flops  Lockup         Shift cycles
                                                      latches
=====  ==================  ==================  =====  =============  ============
0      ``link_data[0]``    ``ser_data[0]``     455    1              455
1      ``link_data[1]``    ``ser_data[1]``     455    2              455
2      ``link_data[2]``    ``ser_data[2]``     454    1              454
3      ``link_data[3]``    ``ser_data[3]``     454    1              454
4      ``link_data[4]``    ``ser_data[4]``     455    2              454
5      ``link_data[5]``    ``ser_data[5]``     455    0              455
6      ``link_data[6]``    ``ser_data[6]``     455    1              455
7      ``link_data[7]``    ``ser_data[7]``     455    1              455
8      ``link_data[8]``    ``ser_data[8]``     455    1              455
9      ``link_data[9]``    ``ser_data[9]``     454    1              454
10     ``link_data[10]``   ``ser_data[10]``    455    1              455
11     ``link_data[11]``   ``ser_data[11]``    455    1              455
12     ``link_data[12]``   ``ser_data[12]``    455    1              455
13     ``link_data[13]``   ``ser_data[13]``    455    1              455
14     ``link_data[14]``   ``ser_data[14]``    455    1              455
15     ``link_data[15]``   ``ser_data[15]``    455    1              455
=====  ==================  ==================  =====  =============  ============

The chains load all 7,277 flops in 455 cycles, 18.2 us at 25 MHz. The table
under `Scan`_ is release 2.1's.

Release 2.2
-----------

Release 2.2 is release 2.1 with two register bits, made on release 2.1's
layout with its spare cells. Only the masks of Metal1 to Metal5 and Via1 to
Via4 are new. The base layers (wells, implants, Activ, GatPoly, Cont and
their fill), TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 2.1's,
shape for shape, as the project's base-layer comparison of the two GDS
streams shows. Pins, outline, pad order, package and board timing are
unchanged, and the LEF abstract written from release 2.2's layout is release
2.1's byte for byte.

==========  ===  =======  ====  =================================================
Register    Bit  Name     Type  Meaning
==========  ===  =======  ====  =================================================
CONTROL     1    MUTE     RW    every serializer word leaves as 0 with
                                ``ser_valid`` low; ``ser_clk`` runs, and the
                                channels play on unseen
LINK_STATE  2    STOPPED  RO    playback is stopped after an overflow, until the
                                datapath reset starts
==========  ===  =======  ====  =================================================

Both read 0 in earlier releases. Software can test for them by writing MUTE
and reading CONTROL back. A CONTROL write sets both of its bits, so you keep
MUTE through a datapath reset by writing ``0x0003`` and then ``0x0002``.
*Pattern timing chip interface*, section "Mute", gives the latency of 2 to 3
core cycles and how the mute meets the overflow stop and the resets.

The MUTE register is a spare scan flop, stitched into chain 11 between two
flops of its own clock leaf. Chain 11 grows from 454 to 455 flops and 455
shift cycles, so the longest chain, and the shift of all 16, stays at 455
cycles. The chain table under `Scan`_ holds for release 2.2 but for that row.
In scan capture the MUTE register captures like any other, so a pattern
that leaves it at 1 shows 0 on ``ser_data[31:16]`` and ``ser_valid`` in the
capture cycle, as the overflow stop does.


Pads
----

The 91 pads stand in 26 slots on each edge, in the order of the layout
flow's pad order, with I/O fillers in the 13 other slots and 1 um between
neighbouring pads. Each pad has a 70 um bond pad outside it. Slots count
from south to north on the west and east edges and from west to east on the
north and south edges. Leads count counter-clockwise from lead 1 at the top
of the package's west side, 25 a side, and each pad is bonded to the nearest
lead in the same order (*Pattern timing chip specification*, section
"Package leads").

========================  =====  =============================================
Cell                      Count  Use
========================  =====  =============================================
``sg13g2_IOPadIn``        34     every input
``sg13g2_IOPadOut30mA``   41     every output
``sg13g2_IOPadVdd``       4      core supply, one an edge
``sg13g2_IOPadVss``       4      core ground, one an edge
``sg13g2_IOPadIOVdd``     4      pad supply, one an edge
``sg13g2_IOPadIOVss``     4      pad ground, one an edge
========================  =====  =============================================

The table below gives every lead. Leads 25, 26, 35, 36, 37, 77, 78, 79 and
80 are not bonded.

.. include:: integration_pads.rst

Supply pads
~~~~~~~~~~~

The supply currents are those of the sustained workload at the typical
corner, from sign-off's ir check in the release run, read by the project's
supply check, which *Hand-off views*, section "Power of the layout",
describes. The kit states no current rating for its supply pads, so the
check derives one from each pad cell's layout, at the limits of the *SG13G2
Process Specification*, section 2.15 (Maximum Current Densities), for 11
years at 105 C. The limits are not derated to 125 C.

===================  ===================  ============  ===========  =====
Pad                  Cell                 Current (mA)  Rating (mA)  Use
===================  ===================  ============  ===========  =====
``u_pad_vdd_west``   ``sg13g2_IOPadVdd``  7.5           880          0.8%
``u_pad_vdd_north``  ``sg13g2_IOPadVdd``  5.1           880          0.6%
``u_pad_vdd_east``   ``sg13g2_IOPadVdd``  13.4          880          1.5%
``u_pad_vdd_south``  ``sg13g2_IOPadVdd``  6.8           880          0.8%
``u_pad_vss_west``   ``sg13g2_IOPadVss``  4.6           111          4.2%
``u_pad_vss_north``  ``sg13g2_IOPadVss``  12.4          111          11.2%
``u_pad_vss_east``   ``sg13g2_IOPadVss``  9.2           111          8.2%
``u_pad_vss_south``  ``sg13g2_IOPadVss``  6.5           111          5.9%
===================  ===================  ============  ===========  =====

The core ring uses at most 4.6% of its limit and the worst Metal1 rail
segment 27.6%. The IOVDD and IOVSS pads and the pads' own current are not
analysed.

Power
~~~~~

The sustained workload (eight channels at 300 Mb/s, mean step 0.5, segments
of 256 UIs) takes the power below at the typical corner, from sign-off's
power check in the release run.

==========================================  ========
Part                                        mW
==========================================  ========
core cells and SRAMs, from VDD (32.7 mA)    39.3
pad cells, from VDD and IOVDD               79.4
total                                       118.6
==========================================  ========

Sign-off does not divide the pad cells' power between VDD and IOVDD, so the
I/O supply's own figure is not measured.


Pins
----

Clocks, reset and trigger
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =============================  ============================================
Pin            Requirement                    Note
=============  =============================  ============================================
``core_clk``   150 MHz (6.6666 ns) in func    must run while ``rst_n`` rises, or the core
               and bist, 25 MHz in shift      datapath stays in reset until two cycles
                                              after the clock starts
``link_clk``   100 MHz, forwarded by the      must run while ``rst_n`` rises, or the link
               FPGA with the link data        datapath stays in reset until two cycles
                                              after the clock starts
``spi_sclk``   25 MHz at most, low between    runs only inside a frame
               frames
``rst_n``      low resets every domain at     each datapath leaves reset on its own clock
               once; the release is           two cycles after the rise; ``spi_cs_n``
               synchronized for the datapath  must be high while ``rst_n`` rises, and a
               and register domains only      frame in progress when it falls is lost
``trigger``    rising edge, asynchronous      two-register synchronizer on ``core_clk``
=============  =============================  ============================================

The constraints give every clock 0.2 ns of setup and 0.05 ns of hold
uncertainty and 5% on-chip variation. The testbench holds ``rst_n`` low for
50 to 60 ns with both clocks running. A trigger pulse must stay high, and
then low, for longer than one core period, so that the synchronizer samples
each level. The testbench drives pulses of three core periods. The latency
from the trigger's rising edge to the first UI was 8 core cycles, with no
spread, in the release run's testbench. In silicon it can be 9, when
the first synchronizer register resolves late, against a limit of 10.

Board timing
~~~~~~~~~~~~

The constraints, and sign-off with them, assume the board below. Every input
is driven by a cell like the kit's ``sg13g2_buf_4``, clocks included. Delays
are in ns from the named clock edge at the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Load (pF)
     - Constraint
     - Slack (ns)
   * - ``link_data``, ``link_valid``
     - func, bist
     -
     - valid 1.0 to 4.0 after ``link_clk`` rises
     - 4.263 setup, 0.613 hold
   * - ``spi_mosi``, ``spi_cs_n``
     - func, bist
     -
     - valid 0.0 to 10.0 after ``spi_sclk`` falls
     -
   * - ``credit_valid``, ``credit_channel``, ``credit_kind``
     - func, bist
     - 8
     - valid 3.5 before the next ``link_clk`` rise, 0.0 after it
     - 0.189
   * - ``ser_data``, ``ser_valid``
     - func, bist
     - 8
     - valid 6.5 before ``ser_clk`` rises, 0.0 after it
     - 2.225
   * - ``ser_clk``
     - func, bist
     - 8
     - generated, rises 1.5 core periods after the word leaves
     -
   * - ``spi_miso``
     - func, bist
     - 10
     - valid 18.0 before the next ``spi_sclk`` rise
     - 14.710
   * - ``irq``
     - func, bist
     - 10
     - within one core period, untimed against a clock
     -
   * - ``trigger``, ``rst_n``
     - func, bist
     -
     - within one core period of the pin, untimed against a clock
     -
   * - every input but the clocks and ``test_mode``
     - shift
     -
     - valid 5.0 to 15.0 after ``core_clk`` rises
     -
   * - every output
     - shift
     - 8 or 10, as above
     - valid 5.0 before the next ``core_clk`` rise, 0.0 after it
     -

The slacks are those of the views check of the release run at the slow
corner in func, on the netlist and SPEF, a check that *Hand-off views*,
section "Views opened", describes. ``test_mode`` and ``test_se`` are static
in func and bist. The 8 and 10 pF loads lie above the output pad's Liberty
limit of 2.63 pF but within its delay tables. The board must hold the credit
nets to 8 pF or less (*Pattern timing chip specification*, section "Board
loads").


Test
----

Scan
~~~~

Full scan uses 16 chains, each from a ``link_data`` pad to the ``ser_data``
pad of the same number. You set ``test_mode`` to 1 while ``rst_n`` is low,
and keep it there while ``rst_n`` is high. In test mode the link, SPI and
divided clocks are replaced by ``core_clk``, and ``rst_n`` drives every
register's reset directly, so you hold ``rst_n`` high through the test.
``test_se`` high shifts and low captures. The chains are timed at 25 MHz,
with the tester driving inputs 5 to 15 ns after the rising edge of
``core_clk`` and strobing outputs 5 ns before the next one.

Lockup latches (``sg13g2_dllrq_1``) stand where a chain passes from one clock
domain or edge to another. A latch adds no shift cycle, and a chain that
starts on a falling-edge flop needs one cycle less than its flop count. The
figures are those of the project's scan check in the release run, in which
every chain gave back its input exactly after the cycles below.

=====  ==================  ==================  =====  =============  ============
Chain  Scan in             Scan out            Flops  Lockup         Shift cycles
                                                      latches
=====  ==================  ==================  =====  =============  ============
0      ``link_data[0]``    ``ser_data[0]``     455    2              454
1      ``link_data[1]``    ``ser_data[1]``     455    2              455
2      ``link_data[2]``    ``ser_data[2]``     454    1              454
3      ``link_data[3]``    ``ser_data[3]``     454    1              454
4      ``link_data[4]``    ``ser_data[4]``     455    1              455
5      ``link_data[5]``    ``ser_data[5]``     455    0              455
6      ``link_data[6]``    ``ser_data[6]``     455    1              455
7      ``link_data[7]``    ``ser_data[7]``     455    1              455
8      ``link_data[8]``    ``ser_data[8]``     455    1              455
9      ``link_data[9]``    ``ser_data[9]``     454    1              454
10     ``link_data[10]``   ``ser_data[10]``    455    1              455
11     ``link_data[11]``   ``ser_data[11]``    454    0              454
12     ``link_data[12]``   ``ser_data[12]``    455    1              455
13     ``link_data[13]``   ``ser_data[13]``    455    2              455
14     ``link_data[14]``   ``ser_data[14]``    455    1              455
15     ``link_data[15]``   ``ser_data[15]``    455    1              455
=====  ==================  ==================  =====  =============  ============

The chains shift side by side, so 455 cycles, 18.2 us at 25 MHz, load all
7,276 flops. The chains are stitched along the placement, so their contents
and lengths differ from release 1.1's. The own scan check simulates the
shift through every chain on the routed netlist, and the testbench's
``resets`` run sends a frame in capture (``test_mode`` high, ``test_se``
low) and checks its bits at the pins. The project has no patterns from a
test generator, so the stuck-at fault coverage is not known. What the pins
show in capture is described in *Pattern timing chip interface*, section
"Modes".

Memory BIST
~~~~~~~~~~~

BIST tests all nine SRAMs at once with March C- and four data backgrounds,
on ``core_clk`` at 150 MHz. To run it:

1. Hold ``rst_n`` low with both clocks running, ``test_mode`` at 0 and
   ``test_se`` at 1.
2. Release ``rst_n``. BIST starts, and took 10,250 core cycles (68.3 us) in
   the release run's testbench, against a limit of 20,000.
3. Wait for ``irq``, which STATUS.BIST_DONE raises, since IRQ_ENABLE resets
   to ``0x000F``, or poll BIST_RESULT.
4. Read BIST_RESULT (address ``0x06``) through SPI.

An SPI read is one frame of 32 ``spi_sclk`` cycles with ``spi_cs_n`` low,
most significant bit first: send ``0x06000000`` on ``spi_mosi`` (bit 31 at 0
for a read, address in bits 30:24). On ``spi_miso``, bit 16 is 1 when the
data in bits 15:0 are valid, and a pass reads ``0xC000`` there.

==========  =========================================================
Bit         Meaning
==========  =========================================================
15          done
14          pass
8 to 0      macro *m* failed: 0 to 7 the buffers of channels 0 to 7,
            8 the descriptor table
==========  =========================================================

Functional traffic is not supported in bist mode. The testbench's bist run
passed on the synthesized and routed netlists in the release run.


Bring-up
--------

Reset and restart
~~~~~~~~~~~~~~~~~

Bring the chip up in func mode as follows:

1. With the supplies up, run ``core_clk`` and ``link_clk``, hold
   ``test_mode`` and ``test_se`` at 0 and ``rst_n`` low.
2. Release ``rst_n``. The link and core datapaths each leave reset on their
   own clock two cycles later. The SPI port answers from the first frame,
   and ID (``0x00``) reads ``0x5047``.
3. Once each datapath has seen the other out of reset, the chip sends the
   restart marker: ``credit_valid`` low and ``credit_kind`` high for one link
   cycle, again every 16 link cycles until the restart frame arrives.
4. The FPGA answers the marker: it stops sending, even in mid-frame, holds
   ``link_valid`` low for at least 16 link cycles, sends a restart frame (a
   header of kind 2), sets its credits to 256 words and 32 descriptor slots
   per channel, and starts its streams again from their first bits.
5. LINK_STATE (``0x07``) reads bits 1 and 0 set once the link datapath is
   out of reset and the restart frame has been seen.

For the FPGA's designer: inside a frame ``link_valid`` may be low for at most
15 link cycles at a time. The chip takes the restart frame only as the first
word after ``link_valid`` has been low for at least 16 cycles, and drops every
word before it. A restart is in progress from the marker that the FPGA acts
on until 32 link cycles after the last word of its restart frame, and the
FPGA ignores every marker that it sees in that time, because the chip repeats
the marker until the frame arrives and one may already be on its way. The
FPGA may take as long as it needs to answer.

Datapath reset
~~~~~~~~~~~~~~

Writing 1 to CONTROL.DATAPATH_RESET (address ``0x01``, bit 0) holds both
datapaths in reset, as ``rst_n`` does, while the registers and the SPI port
keep their state. Link words are dropped, no credit leaves, ``ser_clk``
stays low and the serializer outputs stay 0. Writing 0 releases both
datapaths, each on its own clock, and the restart marker follows, so the
FPGA goes through the same handshake. Software uses it after a header error,
whose credits are not restored, and after an overflow, which stops playback
until then (see `Playback stop at an overflow`_).

The details are in *Pattern timing chip interface*, sections "Restart",
"Resets", "SPI register port" and "Registers", and the reasons for the
handshake in *Pattern timing chip specification*, section "Restart frame and
marker".

Playback stop at an overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 on, an overflow stops playback. An overflow is a link word
or descriptor that finds its buffer, the descriptor queue or its channel's
table ring full, which only an error of the FPGA causes. From then on
every ``ser_data`` bit is 0 and ``ser_valid`` is low, so the serializers
drive no vector of the damaged stream into the device under test. The first
word of zeros leaves 6 to 8 core cycles after the link edge that would have
written the overflowing word, at most 8. STATUS.OVERFLOW is set and ``irq``
rises when IRQ_ENABLE allows it.

While playback is stopped, ``ser_clk`` keeps running and the channels go on
as before behind the pins: FILL, CHANNEL_ACTIVE and the underrun registers
follow them and credits are still returned. The stop ends only with a
datapath reset (CONTROL.DATAPATH_RESET or ``rst_n``), after which the
restart handshake runs as usual. Clearing STATUS.OVERFLOW does not end it, and
no register shows the stop itself, so your software resets the datapath
after every overflow. A header error does not stop playback, and release 1.0
leaves the pins unspecified after an overflow.

The details are in *Pattern timing chip interface*, section "Overflow".


What is not signed off
----------------------

The recorded whole sign-off of release 3.1 (commit d99faf8) ended with these
verdicts::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pg_chip_deep (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on both parts (the deep part's clock tree
check with its mend of 0635c44). The open items:

- Sign-off's top-layer check (routing) counts the pins of the 75 signal
  ports, which are their 70 um bond pads on TopMetal2, as signal wires above
  Metal5. This is a fault of the check, and a 'tool:' row of the sign-off
  pending list for each part. The project's check of the routed signal
  wires (``make check-signal-layers``) stands in for it and finds every
  routed signal wire on Metal1 to Metal5.
- On the deep part the credit outputs miss their 3.5 ns budget by up to
  0.271 ns at the slow corner, counted from the link clock's ideal edge.

The mutant check passed on both parts, with 29 of 30 mutants caught against
a bar of 85%, and 20 of 20 (150 MHz) and 19 of 20 (deep) in the control
logic against 70%. Mutant 10 leaves the trigger pulse register without its
reset, and no sequence at the pins can show it. Mutant 109, on the deep part,
changes the table's BIST background order, which the kit's fault-free macro
model cannot show.
