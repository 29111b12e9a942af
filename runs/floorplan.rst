First synthesis and the core size
=================================

The core was sized from the first synthesis of the complete RTL with
``LOOKAHEAD`` at 6, at the slow corner. Registers are kept as written, and
units are kept as groups for the count below, which is that of the current
netlist, synthesized with the functional constraints.

=======================================  ======
Unit                                     Cells
=======================================  ======
``g_channel[*].u_channel/u_resampler``   10,268
``g_channel[*].u_channel/u_lookahead``    3,042
``g_channel[*].u_gearbox``                2,609
``u_link_rx``                             2,260
``u_spi_regs``                              987
``u_mbist``                                 972
``u_desc_fifo``                             961
``u_desc_table``                            941
``u_credit_return``                         827
``g_channel[*].u_channel`` (other)          408
``u_out_packer``                            199
``u_desc_fetch``                            107
clocks, resets, synchronizers, scan mux      62
core top level                              781
pad ring                                     91
total                                    24,515
=======================================  ======

The sizing synthesis counted 24,377 cells, 7,274 of them registers. Its
24,277 standard cells took 0.517 mm2, and 0.623 mm2 once the 7,274 flops are
swapped for their scan twins. The core is sized for 52% of that with scan
flops, as the plan's estimate counts them. The current netlist has 24,515
cells, 7,274 of them registers, whose 24,415 standard cells take 0.519 mm2
and 0.624 mm2 with scan flops, so the floorplan check reads 51.9%. Its own
estimate of the layout put the core clock 0.40 ns short, on the bounded path
from the ``rst_n`` pad into a synchronizer.

Sizing
------

The height is set by the macro column, and the width then follows from the
utilization.

=====================================================  ===========
Figure                                                 Value
=====================================================  ===========
column: table, 8 buffers, 4 channels, 4 gaps, top       1,784.16 um
free area needed, 0.623 / 0.52                         1.198 mm2
macros with 5 um halos                                 0.940 mm2
core, (1.198 + 0.940) / (1 - 0.12)                     2.430 mm2
core width, on the site grid                           1,361.76 um
keep-out, 12% of the core, 453.6 x 638.8 um            0.290 mm2
=====================================================  ===========

The core is 1,361.76 x 1,784.16 um at (692.64, 480.06) in the 2,747 um die.
The keep-out starts 105 um east of the buffers, which leaves that corridor
for the SPI port, BIST sequencer and reset logic.

Macro column
------------

All nine macros stand 100.32 um east of the core's west edge, listed from
south to north. Positions are the lower left corner in die coordinates.

=====================================  ===========  ======  ======================
Macro                                  y (um)       Orient  Pins face
=====================================  ===========  ======  ======================
``u_desc_table/u_table/u_macro``       480.06       MX      north, channel 1
``g_channel[0]`` buffer                710.64       R0      south, channel 1
``g_channel[1]`` buffer                858.06       MX      north, channel 2
``g_channel[2]`` buffer                1,107.54     R0      south, channel 2
``g_channel[3]`` buffer                1,254.96     MX      north, channel 3
``g_channel[4]`` buffer                1,504.44     R0      south, channel 3
``g_channel[5]`` buffer                1,651.86     MX      north, channel 4
``g_channel[6]`` buffer                1,901.34     R0      south, channel 4
``g_channel[7]`` buffer                2,048.76     MX      north, top channel
=====================================  ===========  ======  ======================

=============================================  =========
Space                                          Width (um)
=============================================  =========
west band, core edge to column                 100.32
channel 1, table to buffer 0                   111.80
channels 2 to 4, between pin edges             112.51
back-to-back gaps between pairs                10.45
top channel, buffer 7 to the core edge         78.50
corridor, buffers to keep-out                  105.01
east region, buffers to core edge              558.61
=============================================  =========

Each channel width is the setting (110 um, 10 um between back edges) rounded
up to the row grid. The halos of 5 um leave no rows in the back-to-back gaps.

Before and after
----------------

``LOOKAHEAD`` rose from 4 to 6 after the first core size was set, and the
floorplan check caught it at 58.0%.

=========================  ==========================  ==========================
Figure                     Core 1,279.68 x 1,784.16    Core 1,361.76 x 1,784.16
=========================  ==========================  ==========================
cells with scan flops      0.623 mm2                   0.623 mm2
free area                  1.074 mm2                   1.203 mm2
utilization                58.0% (fails 52 +/- 3)      51.8%
keep-out                   11.9%                       11.9%
=========================  ==========================  ==========================

Placement kept to this plan without region guides: the link receiver, the
descriptor queue and the credit return placed in the west band, the gearbox
logic in the channels at the pins, the resamplers east of the column in
channel order from south to north, the output packer at the southeast, and the
SPI registers in the corridor.

Package leads
-------------

The pad order now carries the package lead of each pad, from the bond plan of
the specification (100-lead LQFP, 91 pads, leads 25, 26, 35 to 37 and 77 to
80 unused). The floorplan stage reads the lead column and stops on a pad
without a lead from 1 to 100 or on two pads that share one::

    floorplan: 91 pads on the 100 package leads, leads 25 26 35 36 37 77 78 79 80 unused

It writes nothing new into the layout: its DEF and database came out byte for
byte the same as those of the pad order without leads.

The floorplan check compares the placed pads with the pad order. Beside the
edge and slot of each pad, it now holds the leads to three rules: every pad
has a lead of its own, the leads rise counter-clockwise with the pads as they
are placed (no crossing bond wires), and every pad is within one lead pitch of
its lead. On the detailed placement all three pass::

    pass  91 of 91 pads on leads of their own, 1 to 100; leads 25 26 35 36 37 77 78 79 80 unused
    pass  leads rise counter-clockwise with the placed pads (0 out of order)
    pass  each pad within one lead pitch of its lead (0 farther)

Two scratch copies were checked to see it fail. In a copy of the placed DEF,
the pads of ``link_data[0]`` and ``link_data[1]`` (west slots 3 and 4)
change places::

    FAIL  91 pads on the edges and slots of the pad order (2 wrong: link_data[0] at west slot 4.00, not west slot 3)
    FAIL  leads rise counter-clockwise with the placed pads (1 out of order: link_data[0] on lead 23, the next pad on 22)
    FAIL  each pad within one lead pitch of its lead (1 farther: link_data[1] +1.10 from lead 22)

In a copy of the pad order, ``ser_data[0]`` and ``ser_data[1]`` swap leads,
with the placement unchanged::

    FAIL  leads rise counter-clockwise with the placed pads (1 out of order: ser_data[0] on lead 39, the next pad on 38)
    FAIL  each pad within one lead pitch of its lead (1 farther: ser_data[1] +1.44 from lead 38)

You run the check on a copy with ``--pad-order FILE``. Not checked here: the
bond plan against a lead frame drawing, which the package house supplies.
