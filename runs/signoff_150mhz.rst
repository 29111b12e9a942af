First sign-off run at 150 MHz
=============================

This is the first whole ``make signoff`` of the 150 MHz configuration, run in
a clean clone of commit 39d8561 in a folder of its own beside the project
(about 42 minutes, with the layout stages on up to 8 threads). That commit has release 1.1's RTL at
6.6666 ns with release 1.0's floorplan and flow settings, and the bench from
before the fixes of R4-5 and R4-6. The clone had no locked files beside it,
so the lock check had nothing to compare there. Its excerpt is
``signoff_150mhz_first.txt`` in this folder::

    SIGNOFF FAIL pg_chip_150mhz (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, goals, record; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

Failures and their causes
-------------------------

==========================  ===================================================
Check                       Cause
==========================  ===================================================
bench, coverage, mutants,   ``overflow`` and ``overflow_queue`` found no link
gatesim                     edge of phase case 1, the bench fault R4-5, so
                            every check that runs them failed
goals                       with those runs failed, no overflow stop figure
                            was printed
record                      ``signoff.csv`` has no row for the 150 MHz
                            configuration yet
slack (open)                setup at the slow corner, -0.260 ns on buffer
                            reads, see the placement record at 150 MHz
routing (open)              the top-layer item counts the bond pads on
                            TopMetal2, the fault of the sign-off command that
                            release 1.x met
==========================  ===================================================

After the bench fixes (commit 7908837), the checks that the bench fault had
failed were run again on the same synthesized and routed netlists
(``--only bench,gatesim,goals``). Bench passed 17 of 17 items and gatesim 24
of 24, on both netlists from three random starts and from all ones. The
goals that such a run can measure passed, the overflow stop at 8 core cycles
against at most 8 among them. The die area goal needs the layout and was
met in the whole run. Coverage and mutants are in the testbench record at
150 MHz.

Figures of the run
------------------

=======================================  ==================  ==================
Figure                                   150 MHz, first run  Release 1.1
=======================================  ==================  ==================
setup, func and bist, slow corner        -0.260 ns           0.000 ns (latch)
setup outside the latches, func          -0.259 ns           0.053 ns
setup outside the latches, shift         3.743 ns            2.879 ns
hold, every mode                         0.054 ns            0.055 ns
credit outputs, slow corner              0.243 ns            0.252 ns
IR drop on VDD                           7.93 mV (0.66%)     6.89 mV (0.57%)
power, workload at typical               119.71 mW           111.32 mW
synthesized cells (sign-off's count)     24,952              24,259
placed cell area                         712,988 um2         707,917 um2
DRC with density, LVS                    clean               clean
SRAM read slack, buffer (own check)      -0.259 ns           0.516 ns
SRAM read slack, table (own check)       1.180 ns            1.724 ns
own checks                               1 of 7 failed       0 of 7 failed
=======================================  ==================  ==================

The one own check that failed is the SRAM slack, whose target of 0.4 ns the
buffer reads miss by 0.66 ns. The worst setup path outside the latches in
func and bist is the same buffer read as sign-off's, from ``B_DOUT[4]`` of
channel 3's buffer to ``head_data[4]``.

Whole run after the bench fixes
-------------------------------

The whole ``make signoff`` was then repeated in a clean clone of commit
224defa beside the project, with the fixed bench, the locked files beside it
and the pending row for the record (33 minutes). Its excerpt is
``signoff_150mhz.txt`` in this folder::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 27 passed; open: routing, slack, record; not applicable: frozen, rebuilt, levels, faults

Every check that the bench fault had failed now passes: bench 17 of 17,
gatesim 24 of 24, coverage, mutants, and goals 7 of 7 with the overflow stop
at 8 core cycles. The layout gave the same figures as the first run to the
last digit (setup -0.25952 ns, hold 0.054203 ns, 7.933 mV, 119.71 mW). The
own checks again failed 1 of 7, on the SRAM slack target. The three open
rows are the setup miss on the buffer reads, the top-layer fault of the
sign-off command and the record that waits for a closed layout.

Not done
--------

No run was recorded with ``--record``, since the layout is not closed.
