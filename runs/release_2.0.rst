Release 2.0
===========

Release 2.0 is commit e93188a: release 1.1's function at the 150 MHz speed
grade, with the SRAM pins timed in the implementation constraints and the
routed ECO timed on sign-off's parasitics (record *Closing setup at 150
MHz*). It was built and judged in a clean clone beside the project, with
one ``make signoff``. That rebuilds the design from synthesis to the filled GDS, including the ECO's own run of sign-off's
parasitics check on ``12_final``, then runs the sign-off command, the own
checks and the setup margin report. ``make views views-check`` followed in
the same clone. The excerpt of the report is ``signoff_release_2.0.txt``.

The configuration was recorded with ``--record`` in the working build before
the release, on a layout that the clean clone rebuilt byte for byte: the
final DEF (``ad418c5f``) and netlist (``6c0bb537``) and ``1_synth.v``
(``9736edf9``) have the same SHA-256 sums in both builds. The release run held
its figures to that record, and the record check passed.

Verdict
-------

The run took 43 minutes on 8 threads and ended with exit code 0::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 of 8 failed
    setup margin: done, worst slack (ns) outside the latches func 0.196, bist 0.196, shift 4.691, in func and bist and shift at slow

Release 2.0 is not signed off. Its one open item is sign-off's routing
top-layer item, which counts the 75 signal ports' bond pads on TopMetal2 as
wires above Metal5, a fault of the check for a chip with bond pads. The own
check ``make check-signal-layers`` stands in and passed.

Results
-------

=============================  ===============================================
Check                          Release 2.0 (pg_chip_150mhz)
=============================  ===============================================
slack                          63 of 63; setup 0.000 ns at the lockup latch,
                               hold 0.038 ns (fast corner), credit outputs
                               0.189 ns, resampler loop 0.209 ns
setup margin outside the       func and bist 0.196 ns (credit outputs), shift
latches (slow)                 4.691 ns
clocks                         27 of 27; credit port skew 0.293 ns
electrical, corners            28 and 15, passed
lvs, drc                       25 and 3 items, clean; density included
equiv, rtl, gatesim            6, 6 and 24 items
ir, power                      7.54 mV VDD (0.63%), 5.61 mV VSS (0.47%);
                               118.62 mW
bench, coverage, mutants       17 items; 99.7% lines, 99.7% branches (99.3% by
                               the locked bench alone); 29 of 30 and 20 of 20,
                               survivor mutant 10
goals                          7 of 7: stop 8 cycles, BIST 10,250 cycles,
                               trigger 8 cycles with spread 0
record                         23 of 23
own checks                     scan shift 16 chains of 454 to 455 cycles; reset
                               X check; SRAM slack (buffer read 1.010 ns);
                               clock tree (core_clk skew 0.186 ns, SRAM lead
                               0.288 to 1.045 ns); supply EM (worst via 27.6%);
                               signal layers; keep-out; SRAM clock pairs
=============================  ===============================================

The SRAM slack check gives every group at the slow corner, the same in func
and bist::

    sram slack: PASS, worst slack (ns) buffer_read 1.010, table_read 1.044, buffer_write 4.794, buffer_port_b 2.475, table_access 3.598, in func and bist at slow, target 0.4 ns

The extra benches, which sign-off's gate simulation leaves out, were run on
the routed netlist ``6c0bb537`` by ``make bench-gate-extra``: 24 of 24 runs
passed (record *Overflow runs outside the locked bench at 150 MHz*). That is
the release run's netlist.

Hand-off views
--------------

``make views views-check`` in the same clone took 75 seconds and wrote the
GDS, LEF, netlist, Liberty, SPEF and SDC views of release 2.0 to
``build/views``. The check opened every view in the tool that reads it and
timed the flat netlist with each corner's SPEF and the Liberty model::

    views check: lef: 2747.000 x 2747.000 um, 79 pins, obstructions on 8 layers, keep-out open on 6 of 6 layers below TopMetal1
    views check: netlist: 79569 instances of 77 masters, 75 ports, 75 signal pins in the LEF
    views check: gds: top cell pg_chip, 449 cells, 57 layers, die 2747.000 x 2747.000 um
    views check: compare: setup 0.000 ns in the views, 0.000 ns in sign-off (+0.000)
    views check: compare: hold 0.038 ns in the views, 0.038 ns in sign-off (-0.000)
    views check: compare: credit_setup 0.189 ns in the views, 0.189 ns in sign-off (+0.000)
    views check: compare: slow_1p08V_125C ser_setup model 2.116 ns, flat 2.225 ns (-0.109)
    views check: PASS, 12 views opened, 12 timing runs

The Liberty model reads the serializer outputs up to 0.109 ns more
pessimistic than the flat netlist (release 1.x: 0.133 ns), and every other port
figure within 0.006 ns. The views are built, not committed.
