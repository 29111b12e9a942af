Release 1.1
===========

Release 1.1 is commit ecfc00f: release 1.0 and the first ECO, in which
playback stops at an overflow (record in ``eco1.rst``). It was built and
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
channel 7's resampler, the single-cycle phase loop; the ECO keeps its cells
and wires off that loop, and the 10 ps it gains come from the clock tree.
The lines for release 1.1's layout::

    setup margin: func slow: worst 0.053 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 17 latch endpoints left out (worst 0.000 ns)
    setup margin: bist slow: worst 0.053 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)
    setup margin: shift slow: worst 2.879 ns from test_se to u_core/u_clock_reset/ser_clk_q$_DFF_NN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)

Release 1.0's lines are in its record (``release.rst``).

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
