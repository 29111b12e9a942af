Release 1.0
===========

Release 1.0 is commit f424283. It was built and judged from a clean clone
with ``make signoff``, which runs every stage from synthesis to the filled
GDS, the sign-off command and the own checks, and then ``make views`` and
``make views-check``. The excerpt of the sign-off report is in
``signoff_release.txt``, and the figures that the sign-off command recorded
are in ``signoff.csv``.

Runs
----

The release took two whole runs, both in fresh clones on 8 threads:

=================  ======================================================  ========
Commit             Command and verdict                                     Time
=================  ======================================================  ========
36fd15b            ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL,   46 min
                   27 passed; failed: record, on its pending row; open:
                   routing
f424283            ``make signoff``: SIGNOFF OPEN, 29 passed; open:        44 min
                   routing (the tool's pending row); own checks 0 of 7
                   failed
=================  ======================================================  ========

The first run wrote ``signoff.csv`` and its record check passed, so the
pending row that still called the record missing failed, as sign-off fails
every pending row under which nothing fails. Commit f424283 adds the
recorded figures and drops that row, and nothing else, so the second run is
the release run. Its figures line equals the first run's, and so do the own
checks' results. Its final DEF and netlist equal the first run's to the byte
(SHA-256 abcd7a2f and 9a4d22fd), its GDS differs only in the date in its
header (KLayout's layout comparison finds the same content), and its record
check holds its figures to the first run's within 2%. The pictures
``routed.png`` and ``routed_small.png`` are of this layout, drawn from the
first run's final DEF with ``flow/picture.tcl``.

The first clone stood outside the project's parent folder, where the sign-off
command finds no locked limits to compare, so its ``lock`` check read N/A.
The second clone stood beside the project, and ``lock`` passed there.

Results
-------

=============================  ===========================================
Check                          Release run
=============================  ===========================================
slack                          63 of 63 items, func, bist and shift at all
                               three corners; worst setup 0.000 ns at the
                               lockup latch that borrows time, worst hold
                               0.055 ns (fast), credit outputs 0.252 ns at
                               8 pF
clocks                         27 of 27; credit port skew 0.376 ns (at most
                               0.5), clock slew 57 ps
electrical, corners            28 of 28 and 15 of 15
lvs, equiv, rtl, gatesim       25, 6, 6 and 24 items, all passed
drc                            every rule of the kit's deck, density
                               included, clean
grid, ir, power                IR drop 6.9 mV on VDD (0.57%) and 4.8 mV on
                               VSS; 111.3 mW on the sustained workload
bench, coverage, mutants       12 runs; 99.7% of lines and 99.6% of
                               branches; 29 of 30 and 19 of 20 mutants
routing                        4 of 5; ``top_layer`` counts the 75 bond pads
                               as wires (the pending row of the tool)
goals, record                  all goals met; figures within 2% of the
                               recorded ones
=============================  ===========================================

The own checks all passed (0 of 7 failed): scan shift through 16 chains of
454 to 455 cycles; 7 control outputs known after reset; SRAM read slack
0.512 ns (buffers) and 1.719 ns (table) against 0.4 ns; clock skew 0.209 ns
(core) and 0.192 ns (link) against 0.3 ns; supply current at most 10.6% of a
pad's rating and 25.3% of a segment's; every signal wire on Metal1 to Metal5;
nothing below TopMetal1 in the keep-out of the GDS, fill included.

The global route entered detailed routing with 4 gcell edges over the
adjusted capacity by 4 tracks, within full capacity (routing record), and the
detailed router left no marker.

Setup margin outside the latches
--------------------------------

Sign-off's worst setup slack of 0.000 ns in every mode lies at the lockup
latch that borrows time, which hides the design's margin. ``make
report-setup`` reports the worst path that does not end at a latch. It was
added after this release and run in release 1.1's release run on release
1.0's layout, rebuilt to the byte (``release_1.1.rst``)::

    setup margin: func slow: worst 0.043 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 17 latch endpoints left out (worst 0.000 ns)
    setup margin: bist slow: worst 0.043 ns from u_core/g_channel[7].u_channel/u_resampler/ui1_fraction[4]$_DFFE_PN0P_ to u_core/g_channel[7].u_channel/u_resampler/ui1_pointer[3]$_DFF_PN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)
    setup margin: shift slow: worst 2.875 ns from test_se to u_core/u_clock_reset/ser_clk_q$_DFF_NN0_ (clock core_clk), 18 latch endpoints left out (worst 0.000 ns)

The sign-off command's own setup report at the slow corner reads 0.044 ns
for the same path; the two timers differ by about 1 ps in the clock tree's
delays.

Views
-----

``make views views-check`` in the first clone built the GDS, LEF, netlist,
the Liberty and SPEF of each corner and the SDC of each mode in 1.7 minutes,
opened all 12 and passed. The flat timing of the views equals the sign-off
figures (credit output 0.252 ns, worst setup 0.000 ns, hold 0.055 ns). The
timing models read the port figures up to 0.133 ns more pessimistic than
the flat timing (serializer output hold at the slow corner) and at most
0.002 ns more optimistic. The hand-off views record has the details.

Open at release
---------------

- ``routing/top_layer``: a fault of the sign-off command for a chip with
  bond pads, in the pending list; ``make check-signal-layers`` stands in.
- The global route's 4 edges over the adjusted capacity (aim: none), after
  the attempts in the routing record.
- Mutant 10 of the draw (the trigger pulse's reset) survives. No pin
  sequence shows it, because the pulse is read only together with a flag that
  the same reset clears.
