First sign-off of the deep-buffer derivative
============================================

The first routed layout of ``pg_chip_deep`` (*First route of the deep-buffer
derivative*) was judged whole, as it stood, in a clean clone of a802657
beside the project with the routed build copied in (``make PART=deep
signoff``, 64 minutes; its stages were found up to date, and only the GDS
was streamed again from the same DEF). The excerpt is
``runs/signoff_deep_first.txt``. It ended::

    SIGNOFF FAIL pg_chip_deep (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record

Passed
------

Lock, design, bench (17 of 17), coverage, mutants, gate simulation of the
synthesized and routed netlists (24 of 24, BIST in 16,923 cycles), equivalence,
crossings, exceptions, constraints, power (94.49 mW), IR drop, grid, antenna,
macros, LVS, DRC (3 of 3) and every goal (8 of 8): the full-rate burst
30,208 UIs against at least 25,000, the die 7.546 mm2 as the 150 MHz part's,
no underrun, 2.0 UIs a cycle, trigger latency 8 cycles with no spread,
overflow stop 8 cycles. Hold was 0.057 ns at the fast corner.

Failed
------

=================  =========================================================  ====================================
Check              Figure                                                     Cause
=================  =========================================================  ====================================
routing            75 nets above Metal5                                       the bond pads on TopMetal2, a fault of
                                                                              the tool as for the 150 MHz part
slack              setup -1.5625 ns (func and bist, slow), 63 endpoints;      one-unit repair buffers on nets whose
                   output irq -1.118 ns                                       detailed routes detoured through the
                                                                              overflow at the gap's mouth
electrical         slew 3.119 ns, load 472 fF                                 the same ``sg13g2_buf_1`` buffers
clocks             link_clk port skew 1.177 ns (slow), 0.735 ns (typical)     link input and credit registers on
                   against 0.5                                                early branches, 1.57 ns against the
                                                                              link registers' mean of 2.75 ns
record             no row for ``pg_chip_deep`` in runs/signoff.csv            no recorded run yet
=================  =========================================================  ====================================

The own checks failed 4 of 10. Three are layout misses: the SRAM slack of the
table reads (0.015 ns in bist, 0.083 in func, against 0.4), the link_clk
skew (1.347 ns against 0.3, the same early branches), and the spare pitch
(median 160 um against 170). The fourth, the reset X check, was a fault of
the check itself: its testbench always instantiated ``pg_chip``. It now takes
the part's define and passes on both parts (281449c). Scan shift passed
through all 16 chains (465 to 467 cycles, 7,462 flops), and the held pins,
supply electromigration, signal layers, keep-out, macro clock pairs and the
clock leads passed (deep ``B_CLK`` leads -0.05 to 0.11 ns, table 0.76 ns).

Each failure stands in ``signoff/pending`` with its figure. The port skew
was not in the flow's own reports, since sign-off measures the port
registers against the mean arrival of their clock's registers, so the next
closing round takes it on together with the routed setup.
