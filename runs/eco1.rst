First ECO: playback stops at an overflow
========================================

Release 1.0 leaves what the serializer pins show after an overflow
unspecified until a datapath reset. An overflow comes only from a credit error
of the FPGA, but until software sees the interrupt and resets the datapath
every channel could drive vectors of a damaged stream into the device under
test. From this ECO on, every ``ser_data`` bit is 0 and ``ser_valid`` low from
a fixed latency after the overflow until the next datapath reset, as
*Pattern timing chip interface*, section Overflow, states.

The change is made on release 1.0's routed database, as on a block that has
been handed off. The RTL change is ``eco/rtl.patch``: a register
``playback_stopped`` in the output packer, set by the overflow event that
already drives STATUS.OVERFLOW and cleared by the core datapath's reset; a
register ``stop_word`` that takes it, or a new overflow event, together with
the packer's word, on the core edge before the divided clock's; and the
serializer's output registers loading 0 while ``stop_word`` is set.

Estimate
--------

This estimate was written before the first run of the ECO stage.

The synthesized netlist of the patched RTL gives the changed registers' cones:
``ser_data[31:0]`` and ``ser_valid`` each take one gate between their old data
and the stop (26 ``and2``, 6 ``nor2b`` and one ``nor2`` for ``ser_valid``,
with an inverter of ``word_valid``), and ``playback_stopped`` takes a ``nor2``
of the two overflow flags, a ``nand2`` and an inverter of its own output. The
old registers took their data straight from ``word`` and ``word_valid``, so
the change leaves no gate dead.

======================================  ========  ================================================
Cells added                             Estimate  Why
======================================  ========  ================================================
stop register, a scan flop              1         new register
cone gates                              37        copied from the new netlist, buffers left out
buffers of the stop net                 8         34 loads from the south to the north edge of
                                                  the core, at most 8 a buffer
hold delay cells                        10        the serializer registers' clock arrives late,
                                                  and each of their data inputs already needs one
total                                   56
======================================  ========  ================================================

Fill cells give way to the new cells and are put back in the gaps; sign-off's
frozen check counts no fill cell.

======================================  ========  ================================================
Nets routed again                       Estimate  Why
======================================  ========  ================================================
old data nets of the 33 registers       33        each now ends at a new gate instead of the
                                                  register
new data nets of the 33 registers       33        from the new gate to the register
stop net and its buffered branches      10
stop register's data cone               3
overflow flags, ``word_valid``          3         one more load each
stop register's clock, reset and scan   5         a leaf of the core clock tree, a reset
                                                  branch, the scan enable branch, and the
                                                  chain split in two
hold delay cells                        10
total                                   97
======================================  ========  ================================================

The ECO's own goals in its sign-off configuration allow half again: 84 cells
added and 145 nets routed again.

The estimate was made for the first form of the change, with the stop
register alone. The second register came after the first runs (see below),
adding one flop and its five nets; the estimate and the goals stand as
written.

How the stage works
-------------------

``make eco-route`` patches a copy of the RTL, bench and model
(``make eco-src``), synthesizes the patched RTL with release 1.0's script
and constraints, and runs ``eco/eco_cones.py`` on that netlist. The script
takes the changed registers by name from ``eco/eco1_registers.txt`` and walks
back from each data pin to registers, macros and pads, passing through
buffers, which the layout places by itself. ``eco/eco1.tcl`` then works on
release 1.0's final database, ``build/flow/13_eco.odb``, as make rebuilds it:

#. It takes the fill cells out and notes them, creates the two new registers
   as scan flops and the 38 cone cells, and moves the data pins of the 33
   serializer registers to their new gates.
#. It places each new cell at the middle of the cells that it shares small
   nets with, then joins each cone input to the copy of its signal nearest
   to it: a changed register's old data net, with the delay cells that hold
   repair put there, or the register's output, or a leaf of its clock tree.
   No gate was left dead, so none was removed.
#. It stitches each new register into the nearest chain of its clock, behind
   the nearest flop of that clock, and writes the ECO's chain file.
#. It legalizes the new cells with every old cell locked, buffers the stop
   nets and mends hold on the new paths with every old cell and net held
   (``dont_touch``), and moves any new cell whose pins come within 0.5 um of
   a wire of channel 7's resampler behind a placement blockage.
#. It takes the wires off the touched nets and off the nets whose Metal1 or
   Metal2 wires lie on a new cell's pins, routes them globally and in detail,
   and holds every other routed net in place as a special net with its own
   shapes for the length of the route.
#. It puts back every fill cell that no new cell covers, fills the gaps,
   counts markers and antennas, and writes the database, DEF and netlist.

The GDS is then streamed, sealed and filled by the same make rules as
release 1.0's. After release 1.1, commit 1c6a6f6 merged two copies of the
overlap test in ``eco/eco1.tcl``; the stage then wrote the same final DEF,
netlist and chain file as in the release run, byte for byte. A few lines that
note and compare the cells before and after still repeat those of release
1.0's ECO stage in ``flow/eco.tcl``, which stays frozen.

Runs
----

================================  ==========================================================
Run                               What it showed
================================  ==========================================================
1                                 stopped: four cone cells found no place, since their
                                  inputs were joined only after placement
2                                 68 delay cells of the old data paths left dead and
                                  removed, since the new gates took the registers' outputs;
                                  hold repair then put 67 new ones in
3                                 48 cells added, none removed; but sign-off's frozen
                                  check counted 103 nets routed again, 16 of them neighbours
                                  that the router moved, one a net of channel 7's resampler
4                                 holding every other net as a special net: the router
                                  found no access to 15 pins of new cells under other
                                  nets' Metal1 and Metal2 wires (DRT-0073)
5                                 those nets give way, 130 nets routed again, but two of
                                  them in channel 7's resampler
6                                 new cells moved off channel 7's wires: 48 cells added,
                                  130 nets routed again, none in channel 7
7                                 the bench's overflow runs found the first zero word one
                                  core cycle early in one phase case: the stop register
                                  changed on the divided clock's own edge, where the RTL
                                  simulation takes its new value and the layout, timed for
                                  hold, its old one
8                                 ``stop_word`` added: 53 cells added, 133 nets routed
                                  again, frozen check passed, 0 router markers
================================  ==========================================================

Result
------

The stage adds 53 cells and removes none; no old cell is moved or resized:

========================================  =====  ================================
Cells added                               Count  Estimate
========================================  =====  ================================
scan flops (``playback_stopped``,         2      1
``stop_word``)
cone gates (26 ``and2``, 7 ``nor2b``,     38     37
3 ``inv``, one ``nor3``, one ``a22oi``)
buffers of the stop nets (``buf_1``)      11     8
hold delay cells (``dlygate4sd3``)        2      10
total                                     53     56
========================================  =====  ================================

Sign-off's frozen check counts 133 nets routed again, against the estimate
of 97 and the goal of 145. The estimate left out the nets that give way:
46 nets whose Metal1 or Metal2 wires lay on the new cells' pins were routed
again, and about 10 of the 143 nets that the stage took the wires off came
back on the same tracks. No net of channel 7's resampler is among them, and
no new cell stands within 0.5 um of its wires: the stage moved two new cells
away from them. The two new registers stand in chains 9 and 12 of the 16
(``make check-scan`` on the ECO's netlist passes through all 16 chains), on
leaves of the core clock tree, which sign-off's frozen check allows for
those two names alone.

The power grid is unchanged: the SPECIALNETS section of the ECO's final DEF
equals release 1.0's byte for byte, and so does its PINS section. Sign-off's
frozen check finds no change on TopVia1, TopMetal1, TopVia2 and TopMetal2,
none to the pads, pins, outline or placement of any old cell, and none to
the clock tree but the two new sinks.

The ECO's goals in its sign-off configuration, from the recorded run:

================================  ========  ========
Goal                              Limit     Measured
================================  ========  ========
``bench_overflow_stop_cycles``    <= 8      8
``cells_moved``                   0         0
``cells_added``                   <= 84     53
``nets_rerouted``                 <= 145    133
================================  ========  ========

Slack and the other figures before and after come from release 1.1's
release run, which judged both configurations in one clean clone (record
*Release 1.1*), with the setup margin outside the latches from
``make report-setup`` and the SRAM read slack from the own checks of that
run. The recorded runs in the working build gave the same figures:

=========================================  ===================  ===================
Item                                       Release 1.0          Release 1.1 (ECO)
=========================================  ===================  ===================
setup, func, bist, shift (slow)            0.000 ns, lockup     0.000 ns, lockup
                                           latch                latch
setup outside the latches, func and bist   0.043 ns (channel 7  0.053 ns (same
(slow)                                     resampler loop)      path)
setup outside the latches, shift (slow)    2.875 ns             2.879 ns
hold, every mode (fast)                    0.055 ns             0.055 ns
credit outputs, setup at 8 pF (slow)       0.252 ns             0.252 ns
credit port skew (slow)                    0.376 ns             0.376 ns
serializer port skew (slow)                0.013 ns             0.029 ns
SRAM read slack (own check)                0.512 ns             0.516 ns
IR drop VDD, VSS                           6.89, 4.80 mV        6.89, 4.80 mV
power (workload, typical)                  111.27 mW            111.32 mW
cell area                                  707,342 um2          707,917 um2
DRC, LVS                                   clean                clean
=========================================  ===================  ===================

The loop path of channel 7 gains 10 ps. Traced term by term after the
release ("Release 1.1", section Results), 8.68 ps of it come from a later
capture clock at ``ui1_pointer[3]`` and 1.34 ps from a shorter data path. The
launch clock moves by 0.02 ps and the clock reconvergence pessimism not at
all. Each layout was timed in one session on the release run's database,
with the func constraints of commit ecfc00f, the slow corner libraries
(1.08 V, 125 C), the slow SPEF of its sign-off run and propagated clocks,
and the path was reported with its clock expanded. The slacks there are
0.04297 and 0.05299 ns.

The path's cells and wires, clock branches included, are the same in both
layouts, and neither new sink is on its branches. The capture clock is later
because ``net13552``, from ``rebuffer13608`` to ``rebuffer13609``, which this
ECO routed again, now runs beside the clock net ``clknet_8_4_0__026_``. The
SPEF gives that net 9.9 fF of coupling to ``net13552`` and 7.5 fF more in all
(78.1 to 85.5 fF). The capture branch, cell by cell:

============================================================  ===========  ===========  ===========
Capture branch (ns)                                           Release 1.0  Release 1.1  Change (ps)
============================================================  ===========  ===========  ===========
port to ``clkbuf_8_4_0__026_`` input                          1.65975      1.65977      +0.02
``clkbuf_8_4_0__026_`` (buf_8), load 93.9 to 101.4 fF         0.13443      0.13754      +3.11
wire to ``clkbuf_9_21__f__026_``                              0.01346      0.01548      +2.02
``clkbuf_9_21__f__026_`` (buf_4), slew in 0.095 to 0.102 ns   0.18804      0.19141      +3.37
wire to ``clkbuf_leaf_157__026_``                             0.00403      0.00403      0
``clkbuf_leaf_157__026_`` (buf_2) and its wire                0.13964      0.13980      +0.16
arrival at ``ui1_pointer[3]`` CLK, from its edge              2.13936      2.14804      +8.68
============================================================  ===========  ===========  ===========

The clock buffer lines, release 1.0 and then release 1.1::

       Cap     Slew    Delay     Time   Description
              0.095    0.013    9.080 ^ clkbuf_9_21__f__026_/A (sg13g2_buf_4)
     0.037    0.082    0.188    9.268 ^ clkbuf_9_21__f__026_/X (sg13g2_buf_4)

              0.102    0.015    9.085 ^ clkbuf_9_21__f__026_/A (sg13g2_buf_4)
     0.037    0.082    0.191    9.277 ^ clkbuf_9_21__f__026_/X (sg13g2_buf_4)

The data path is 1.34 ps faster, 1.09 ps of it at ``_1556_``, whose output
net extracts 0.13 fF lower with the same wires. The timer counts the
coupling to ``net13552`` as grounded load only, so its effect on the capture
edge when that net switches was not analysed.
