Release 2.1
===========

Release 2.1 is commit ad3be6f: release 2.0's 150 MHz speed grade with 44
clusters of spare cells in its layout (record *Spare cells in the 150 MHz
layout*). It was built and judged in a clean clone beside the project, with
the locked files beside it so that the lock is compared, by one ``make
signoff`` of 43 minutes. That rebuilds the design from synthesis to the
filled GDS, including the ECO's and the routed reports' runs of sign-off's
parasitics check, then runs the sign-off command, the own checks and the
setup margin report. ``make views views-check`` followed in the same clone.
The excerpt of the report is ``signoff_release_2.1.txt``::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 of 9 failed
    setup margin: done, worst slack (ns) outside the latches func 0.241, bist 0.173, shift 3.202, in func and bist and shift at slow

The configuration was recorded with ``--record`` in the working build
before the release, and the clean clone rebuilt that layout byte for byte:
the final DEF (``3386b4c3``), the final netlist (``c61cbe9c``) and
``1_synth.v`` (``9736edf9``) have the same SHA-256 sums in both builds, and
the record check passed 23 of 23 figures. The synthesized netlist is also
release 2.0's.

Release 2.1 is not signed off. Its one open item is sign-off's routing
top-layer item, which counts the 75 signal ports' bond pads on TopMetal2 as
wires above Metal5, as in release 2.0. The own check ``make
check-signal-layers`` stands in and passed.

Results
-------

=============================  ===============================================
Check                          Release 2.1 (pg_chip_150mhz)
=============================  ===============================================
slack                          63 of 63; setup 0.000 ns at the lockup latch,
                               hold 0.070 ns (fast corner), credit outputs
                               0.229 ns
setup margin outside the       func 0.241 ns (credit outputs), bist 0.173 ns
latches (slow)                 (BIST address), shift 3.202 ns; resampler
                               loop 0.517 ns
clocks                         27 of 27; credit port skew 0.292 ns
electrical, corners            28 and 15, passed
lvs, drc                       25 and 3 items, clean; density included
equiv, rtl, gatesim            6, 6 and 24 items
structure                      7 items; the spare cells' open outputs and
                               constant nets needed no listing
ir, power                      6.70 mV VDD (0.56%), 4.76 mV VSS (0.40%);
                               119.79 mW
bench, coverage, mutants       17 items; 99.7% lines, 99.7% branches (99.3% by
                               the locked bench alone); 29 of 30 and 20 of 20,
                               survivor mutant 10
goals, record                  7 of 7; 23 of 23
own checks                     scan shift 16 chains of 454 to 455 cycles with
                               the 88 tied spare flops left out; reset X
                               check; SRAM slack (buffer read 1.078 ns);
                               clock tree (core_clk skew 0.197 ns, SRAM lead
                               0.335 to 0.923 ns); supply EM; signal layers;
                               keep-out; SRAM clock pairs; spare cells (44
                               clusters, worst register 125.3 um from a spare,
                               every clock leaf and scan enable and reset
                               branch at 7 loads or fewer)
=============================  ===============================================

The SRAM slack check gives every group at the slow corner, the same in func
and bist::

    sram slack: PASS, worst slack (ns) buffer_read 1.078, table_read 1.081, buffer_write 5.333, buffer_port_b 3.834, table_access 3.575, in func and bist at slow, target 0.4 ns

The extra benches, which sign-off's gate simulation leaves out, were run by
``make bench-gate-extra`` on the routed netlist ``c61cbe9c`` of the working
build, which is the release run's: 24 of 24 runs passed, with overflow stops
of 6 to 7 cycles and BIST in 10,250 cycles.

Hand-off views
--------------

``make views`` wrote the GDS, LEF, netlist, a Liberty model and a SPEF for
each corner and the SDC of each mode, and ``make views-check`` opened each
with the tool that reads it at integration. The LEF, netlist and GDS
passed, and the flat timing of the views equals sign-off's (setup 0.000 ns,
hold 0.070 ns, credit outputs 0.230 against 0.229 ns). The check failed on
one comparison::

    views check: compare: slow_1p08V_125C link_hold model 0.677 ns, flat 0.666 ns (+0.011)
    views check: FAIL model of slow_1p08V_125C is 0.011 ns optimistic on link_hold

The slow corner's Liberty model reads the hold margin of the link inputs
11 ps above the flat netlist, 1 ps over the check's 10 ps tolerance. The
path is ``link_data[18]`` through its pad and a hold delay cell
(``sg13g2_dlygate4sd3_1``, 0.656 ns) to ``u_link_rx/word[18]``, with 0.666 ns
of hold slack at that corner. The model is written by the layout tool's
timing model command, which has no setting that moves this, and the open
tool's model of the same layout was tried and read 0.834 ns, further off.
The miss stays open. At the fast corner, where link hold binds, the model is
within 2 ps. Release 2.0's model was within 6 ps.

Cause of the difference
~~~~~~~~~~~~~~~~~~~~~~~

The layout and views were rebuilt from commit 4ac7fbb (release 2.1's
design and flow, with later changes to documents only) by ``make signoff``
and ``make views views-check`` in the working build: the final DEF
(``3386b4c3``), final netlist (``c61cbe9c``) and ``1_synth.v``
(``9736edf9``) are the release run's byte for byte, the verdict line is the
same, own checks 0 of 9 failed, and the views check gave the same figures
and the same one failure. The path was then timed on the slow corner's
SPEF view and the func SDC of the views, with ideal input ramps at the
slews that the board's drivers give at the two ports (0.3215 ns on
``link_data[18]``, 0.398 ns on ``link_clk``), once in the timer that the
views check and sign-off use and once in the layout tool that writes the
model:

=====================================  ===============  ==============
Figure at the slow corner              sign-off's timer layout tool
=====================================  ===============  ==============
hold slack of the path                 0.7451 ns        0.7565 ns
link_clk at the flop's clock pin       1.4153 ns        1.4038 ns
data at the flop's D pin               0.9661 ns        0.9660 ns
slew at the link clock mux's output    0.0994 ns        0.0804 ns
=====================================  ===============  ==============

The whole 11 ps is in the link clock's tree, and it starts at the clock
mux ``u_core/u_clock_reset/u_link_clock_mux/u_cell`` (``sg13g2_mux2_2``).
Its select pin S is held at 0 in func mode (case analysis on
``test_mode``; the timer reports the pin's logic value as 0 and no path
through it), but its net, driven by a ``sg13g2_buf_1`` that also feeds the
memory BIST clock gate's scan enable, has a slew of 0.998 ns at the slow
corner. The sign-off timer gives the mux output the worst slew of all its
arcs, the held select's included (0.097 to 0.103 ns from S, 0.083 ns from
A0), and every buffer of the tree below it is slower by that slew; the
layout tool gives 0.080 ns, near the A0 arc's own slew, so it leaves the
held pin's arcs out. The model
is written by the layout tool, so it carries the smaller latency, and the
views check, which compares it with the sign-off timer's flat figure,
reads it as 11 ps optimistic. Release 2.0's model was within 6 ps on this
figure; the slew of its select net was not measured, so why the difference
grew in release 2.1's layout is not shown.

The model is therefore consistent with the circuit in func mode and the
difference is between the two timers' handling of a held pin's slew; it
still fails the check, which holds the model to sign-off's timer, and it
stays open. Closing it would take a sharper select net (a larger driver on
``test_mode``'s branch to the mux), which is a change to the base layers
and a new release, not done here.

The same rebuilt run tried the routing top-layer item again with sign-off
1.6d: it lists the same 75 port nets on TopMetal2, the bond pads. The
command's help on the routing check says that ports count too, so with the
ports on bond pads, as the package needs, no layout of this chip can pass a
top layer of Metal5; the pending row stays, and ``make
check-signal-layers`` stands in.

The LEF of the release run was compared with release 2.0's (written from
release 2.0's release layout, final DEF ``ad418c5f``) by
``scripts/compare_lef.py``::

    lef: PASS, build/views/pg_chip.lef has the outline, pins and obstructions of release 2.0's LEF

on the outline, 79 pins with 121 shapes, their directions and uses, and
196 obstruction shapes.

Not run
-------

No metal-only change was tried on the release database, and no GDS of such a
change was compared with this one's base layers. Releases 1.0, 1.1 and 2.0
were not rebuilt in this session.
