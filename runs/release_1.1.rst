Release 1.1
===========

Release 1.1 is commit ecfc00f: release 1.0 and the first ECO, in which
playback stops at an overflow (record *First ECO: playback stops at an overflow*). It was built and
judged in a clean clone beside the project with one ``make -j2 signoff``,
which rebuilds release 1.0 from synthesis to its filled GDS, runs the ECO on
its final database and writes the ECO's GDS, runs the sign-off command on
both configurations side by side, checks release 1.0's rebuilt DEF and
netlist against its sums, and runs the own checks and the setup margin
report on both layouts. ``make eco-views eco-views-check`` followed in the
same clone. The excerpt of both sign-off reports is in
``signoff_release_1.1.txt``.

The two configurations were recorded with ``--record`` in the working build
before the release (release 1.0 at 20:47 and the ECO at 21:34, both on the
layouts that the clean clone rebuilt byte for byte), and the release run held
its figures to them: both record checks passed.

Verdicts
--------

The run took 38 minutes on 8 threads and ended with exit code 0::

    SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

Neither is signed off. The one open item of each is sign-off's routing
top-layer item, which counts the 75 signal ports' bond pads on TopMetal2 as
wires above Metal5, a fault of the check for a chip with bond pads; the own
check ``make check-signal-layers`` stands in and passed on both layouts.
``make check-release-base`` printed "release base: final DEF and netlist
equal release 1.0's": the rebuilt final DEF and netlist have release 1.0's
SHA-256 sums (abcd7a2f and 9a4d22fd). The ECO's final DEF and netlist equal
those of the working build (3211eb73 and 85b2d69e).

Results
-------

=============================  =======================  =======================
Check                          Release 1.0 (pg_chip)    Release 1.1 (ECO)
=============================  =======================  =======================
slack                          63 of 63; setup 0.000    63 of 63; setup 0.000
                               ns at the lockup latch,  ns at the lockup latch,
                               hold 0.055 ns, credit    hold 0.055 ns, credit
                               outputs 0.252 ns         outputs 0.252 ns
setup margin outside the       func and bist 0.043 ns,  func and bist 0.053 ns,
latches (slow)                 shift 2.875 ns           shift 2.879 ns
clocks                         27 of 27; credit port    27 of 27; credit port
                               skew 0.376 ns            skew 0.376 ns
electrical, corners            28 and 15, passed        28 and 15, passed
lvs                            78,926 instances and     78,968 instances and
                               33,536 nets, clean       33,589 nets, clean
drc                            every rule, density      every rule, density
                               included, clean          included, clean
equiv, rtl, gatesim            6, 6 and 24 items        6, 6 and 24 items
ir, power                      6.89 mV VDD (0.57%),     6.89 mV VDD (0.57%),
                               4.80 mV VSS; 111.27 mW   4.80 mV VSS; 111.32 mW
bench, coverage, mutants       12 runs; 99.7% lines,    12 runs and 2 more;
                               99.6% branches; 29 of    99.7% lines, 99.7%
                               30 and 20 of 20          branches; 29 of 30 and
                                                        20 of 20
frozen                         not applicable           11 of 11: no change to
                                                        ports, pins, pin order,
                                                        outline, placement, the
                                                        clock tree but two new
                                                        sinks, or top layers
goals                          6 of 6                   10 of 10: stop latency
                                                        8 (at most 8), 0 cells
                                                        moved, 53 added (at most
                                                        84), 133 nets routed
                                                        again (at most 145)
record                         22 of 22                 23 of 23
=============================  =======================  =======================

The setup margin lines are those of ``make report-setup``, from the
sign-off command's parasitics of each layout. In both layouts the worst path
outside the latches runs from ``ui1_fraction[4]`` to ``ui1_pointer[3]`` in
channel 7's resampler, the single-cycle phase loop. The lines for release
1.1's layout::

    setup margin: func slow: worst 0.053 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 17 latch endpoints left out (worst 0.000 ns)
    setup margin: bist slow: worst 0.053 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)
    setup margin: shift slow: worst 2.879 ns from test_se to u_core/u_clock_reset/ser_clk_q$_DFF_NN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)

Release 1.0's lines are in its record, *Release 1.0*.

The loop path gains 10 ps, of which 8.7 ps come from a later capture clock
and 1.3 ps from a shorter data path. This was traced after the release, in
one timing session per layout on the release run's databases
(``flow/13_eco.odb`` and ``eco1/eco.odb``), with the func constraints of
commit ecfc00f, the slow corner libraries (1.08 V, 125 C) that the setup
margin report reads, the slow SPEF of each layout's sign-off run and
propagated clocks. The path was reported with its clock expanded, to five
digits. Its slack there is 0.04297 ns and 0.05299 ns, the recorded 0.043 and
0.053 ns:

===========================================  ===========  ===========  ===========
Term (ns)                                    Release 1.0  Release 1.1  Change (ps)
===========================================  ===========  ===========  ===========
launch clock arrival at ``ui1_fraction[4]``  2.43905      2.43907      +0.02
data path, CLK to D                          6.61746      6.61612      -1.34
data arrival                                 9.05651      9.05519      -1.32
capture clock arrival at ``ui1_pointer[3]``  2.13936      2.14804      +8.68
clock uncertainty                            0.200        0.200        0
clock reconvergence pessimism                0.21731      0.21731      0
setup time                                   0.32988      0.32987      -0.01
data required                                9.09948      9.10818      +8.70
slack                                        0.04297      0.05299      +10.02
===========================================  ===========  ===========  ===========

Clock arrivals are at the registers' CLK pins, the capture one counted from
its edge at 7.2727 ns. A later capture clock adds to the slack, and a later
launch or data arrival takes from it.

The launch branch and the common part of the tree move by 0.02 ps at most,
and the pessimism removed is the same. The capture branch is later because of one
net. The ECO routed ``net13552`` (from ``rebuffer13608`` to
``rebuffer13609``) again, and it now runs beside ``clknet_8_4_0__026_``,
which feeds ``clkbuf_9_21__f__026_`` on the way to ``ui1_pointer[3]``. The
clock net keeps its wires and its five sinks, but its SPEF gains 9.9 fF of
coupling to ``net13552`` and 7.5 fF in all (78.1 to 85.5 fF). The capture
clock lines, release 1.0 and then release 1.1::

       Cap     Slew    Delay     Time   Description
     0.094    0.092    0.134    9.067 ^ clkbuf_8_4_0__026_/X (sg13g2_buf_8)
              0.056    0.000    9.412 ^ u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

     0.101    0.098    0.138    9.070 ^ clkbuf_8_4_0__026_/X (sg13g2_buf_8)
              0.056    0.000    9.421 ^ u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The two new sinks hang from ``clknet_leaf_145__026_`` and
``clknet_leaf_783__026_``, on neither branch of this path. The data path's
nets have the same wires in both layouts. The largest change in their
extracted capacitance, 0.13 fF less at the output of ``_1556_``, makes that
gate 1.1 ps faster. The capture branch cell by cell is in "First ECO: playback stops
at an overflow", section Result.

The timer counts the coupling as grounded load only. Whether ``net13552``
switching beside the clock net moves the capture edge was not analysed, and
only func mode at the slow corner was traced. Bist gives the same setup
margin but was not traced.

Own checks, both layouts, 0 of 7 failed on each:

=====================  ===========================  ===========================
Check                  Release 1.0                  Release 1.1
=====================  ===========================  ===========================
scan shift             16 chains of 454 to 455      16 chains of 454 to 456
                       cycles                       cycles
reset X                7 control outputs known      7 control outputs known
SRAM read slack        0.512 ns buffers, 1.719 ns   0.516 ns buffers, 1.724 ns
                       table                        table
clock skew             core 0.209 ns, link 0.192    core 0.204 ns, link 0.192
                       ns                           ns
supply EM              worst segment 25.3%          worst segment 25.3%
signal layers          Metal1 to Metal5 only        Metal1 to Metal5 only
keep-out               nothing below TopMetal1      nothing below TopMetal1
=====================  ===========================  ===========================

Views
-----

``make eco-views eco-views-check`` built the GDS, LEF, netlist, the Liberty
and SPEF of each corner and the SDC of each mode of the ECO's layout in
``build/views_eco1``, opened all 12 and passed. The flat timing of the views
equals the ECO's sign-off figures (setup 0.000 ns, hold 0.055 ns, credit
outputs 0.252 ns). As in release 1.0, the timing models read the serializer
outputs up to 0.133 ns more pessimistic than the flat timing at the slow
corner.

Open at release
---------------

- ``routing/top_layer`` of both configurations, a fault of the sign-off
  command; ``make check-signal-layers`` stands in.
- Release 1.0's global route enters detailed routing with 4 gcell edges over
  the adjusted capacity (aim: none).
- Mutant 10 (the trigger pulse's reset) survives in both benches.
- Not run at the pins: an overflow during a restart, one still crossing when
  a datapath reset starts, and one in ``bist`` or scan capture.
- The ECO's bench holds ten of release 1.0's runs; ``spi`` and
  ``restart_late`` run only in its coverage and mutant checks, not in its gate
  simulation, since the sign-off command takes twelve bench runs at most.
