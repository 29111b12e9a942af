Testbench at 150 MHz
====================

Release 1.1's testbench was run on release 1.1's RTL with ``core_clk`` at the
150 MHz speed grade's 6.6666 ns. The bench rounds the half period to 1 ps, so
the runs see 6.666 ns. The link clock stays at 10 ns and ``spi_sclk`` at
40 ns. Three runs failed at first, and both causes were in the bench, not in
the chip. They are R4-5 and R4-6 of *Pattern timing chip design review*.
After the two fixes all fourteen runs pass at nine core periods from 6.60 to
7.30 ns, and coverage and mutants reach release 1.1's figures.

All figures come from the bench of commit 7908837. The RTL is unchanged since
release 1.1 was folded into ``rtl/``. The sign-off command built the bench
and ran the twelve runs of the design (``--only design,bench``). The runs
``spi`` and ``restart_late``, which the configuration holds as an extra
bench, and every other period were run on the same binary from the runs'
``.cmd`` files. Each run was made once, with the bench's default seed.

You can repeat a run at another period by putting ``+period_ns=X`` in front
of the arguments in its ``.cmd`` file. The bench reads the first
``+period_ns`` it finds, and the sign-off command adds its own at the end.

Faults found
------------

==================  ======  ==================================================  =====================
Run                 Period  Before (commit 39d8561)                             After (commit 7908837)
==================  ======  ==================================================  =====================
``overflow``        6.6666  no link edge of phase cases 1 and 2 in 200 cycles   pass, stop in 6 to 8
                                                                                core cycles
``overflow_queue``  6.6666  no link edge of phase case 1 in 200 cycles          pass, stop in 6 to 8
                                                                                core cycles
``spi``             6.650   credit port active in reset at link cycle 39978     pass
==================  ======  ==================================================  =====================

Phase cases of the overflow runs (R4-5)
---------------------------------------

The runs ``overflow`` and ``overflow_queue`` measure the stop latency of
*Pattern timing chip interface*, section Overflow, in four phase cases. The
link edge that writes the overflowing word falls in the last or the first
third of a core cycle, and the core edge before it has either parity against
the word launches. The FPGA model holds its traffic until a link edge of the
wanted case comes, and gives up after 200 link cycles.

At 6.666 ns, two link cycles last 20.000 ns and three core cycles 19.998 ns.
The link edges therefore keep to two phases of the core cycle, half a period
apart, and drift by only 1 ps a cycle. Both thirds can be reached from only a
third of the possible phase offsets, and the offset of this run was not one
of them::

    [55959000] %Error: pg_chip_tb.sv:2469: Assertion failed in pg_chip_tb.wait_write_phase: bench: no link edge of phase case 1 in 200 cycles

The ``overflow`` run then went on with the edge it had, so the latencies it
measured (7 and 8 core cycles) did not belong to the cases it named. At
6.650 ns the edges drift by 25 ps a cycle, and the old bench passed both runs
with 6 to 8 core cycles.

While the FPGA model waits for the case, it now slides its clock. Each link
cycle is 50 ps (0.5%) longer or shorter, in the direction in which every
second link edge already drifts against the core edges. A slide in the other
direction could cancel that drift and lock the edges again. The slide ends at
the edge that finds the case, and the link clock keeps its 10 ns period after
it, so the phase computed for the write edge holds. The link clock is
asynchronous to the core clock, and the interface sets no phase between them.
A model of this search, run at every core period from 6.55 to 7.40 ns in
steps of 1 ps, found all four cases within 34 link cycles. In the sign-off
run the link clock was still measured at 10.0 ns. Both runs now reach every
case and measure 6 to 8 core cycles at every period below.

Reset windows around the CONTROL write (R4-6)
---------------------------------------------

The bench's credit port monitor holds a window while a datapath is in reset,
in which a credit or marker is an error. It then opens a release window, in
which restart markers must come every 16 link cycles. For a datapath reset
both windows were set after the write task of the CONTROL frame had
returned, 65 ns after the frame's 32nd rising edge. The register takes the
write on the third core edge after that edge. At 6.650 ns the run ``spi``
failed in its reads with the core datapath in reset::

    [399778000] %Error: pg_chip_tb.sv:654: Assertion failed in pg_chip_tb.credit_monitor: link cycle 39978: credit port active in reset (valid 0 kind 1)

A trace of that release shows the chip's order of events:

=========================================  ============  ===================
Event                                      Time (ns)     After the 32nd edge
=========================================  ============  ===================
32nd rising edge of ``spi_sclk``           399,714.6     0
CONTROL.DATAPATH_RESET cleared             399,728.2     13.6
link datapath out of reset                 399,738.2     23.6
core datapath out of reset                 399,741.5     26.9
link side sees the core datapath ready     399,758.2     43.6
first restart marker leaves                399,768.2     53.6
write task returns, window opened          399,779.6     65.0
=========================================  ============  ===================

The chip follows *Pattern timing chip interface*, section Restart. The
window was late.

The SPI master now marks the 32nd rising edge of every frame, and the
datapath reset and release tasks set their windows at that edge, from a
branch that runs beside the write. The settle window at the start of a
datapath reset (12 link cycles in which the port is not judged) also starts
at that edge, so the held window now starts about six link cycles earlier
than before. These two tasks are the only places where the bench sets a reset
window around an SPI write. Every datapath reset of the runs ``spi``,
``resets``, ``header``, ``underrun``, ``restart_slow``, ``restart_late``,
``overflow`` and ``overflow_queue`` goes through them, and ``rst_n`` sets its
windows at the pin.

Runs by period
--------------

Every run passed at every period, with no other fault to trace.

===================  ====  =====  ======  ====  ====  ====  ====  ======  ====
Run                  6.60  6.650  6.6666  6.72  6.85  6.98  7.12  7.2727  7.30
===================  ====  =====  ======  ====  ====  ====  ====  ======  ====
``smoke``            pass  pass   pass    pass  pass  pass  pass  pass    pass
``workload``         pass  pass   pass    pass  pass  pass  pass  pass    pass
``tails``            pass  pass   pass    pass  pass  pass  pass  pass    pass
``burst``            pass  pass   pass    pass  pass  pass  pass  pass    pass
``trigger``          pass  pass   pass    pass  pass  pass  pass  pass    pass
``bist``             pass  pass   pass    pass  pass  pass  pass  pass    pass
``resets``           pass  pass   pass    pass  pass  pass  pass  pass    pass
``header``           pass  pass   pass    pass  pass  pass  pass  pass    pass
``underrun``         pass  pass   pass    pass  pass  pass  pass  pass    pass
``restart_slow``     pass  pass   pass    pass  pass  pass  pass  pass    pass
``overflow``         pass  pass   pass    pass  pass  pass  pass  pass    pass
``overflow_queue``   pass  pass   pass    pass  pass  pass  pass  pass    pass
``spi``              pass  pass   pass    pass  pass  pass  pass  pass    pass
``restart_late``     pass  pass   pass    pass  pass  pass  pass  pass    pass
===================  ====  =====  ======  ====  ====  ====  ====  ======  ====

The figures that the goals read are printed by ``workload`` (underrun, UIs
per cycle, link load), ``trigger``, ``bist``, ``overflow`` and
``overflow_queue``. The stop latency is given as the range over the four
phase cases of each overflow run. Both runs gave the same range at every
period.

=========  ========  =======  =========  =========  ======  =============
Period     Underrun  UIs per  Link load  Trigger    BIST    Overflow stop
(ns)       UIs       cycle    (%)        latency    cycles  (core cycles)
=========  ========  =======  =========  =========  ======  =============
6.60       0         2.000    90.0       8          10250   6 to 8
6.650      0         2.000    89.2       8          10250   6 to 8
6.6666     0         2.000    89.0       8          10250   6 to 8
6.72       0         2.000    88.1       8          10250   6 to 8
6.85       0         2.000    86.0       8          10250   6 to 8
6.98       0         2.000    84.1       8          10250   6 to 8
7.12       0         2.000    82.0       8          10250   6 to 8
7.2727     0         2.000    79.9       8          10250   6 to 8
7.30       0         2.000    79.5       8          10250   6 to 8
=========  ========  =======  =========  =========  ======  =============

The trigger latency was 8 core cycles in every start, with no spread. The
goals are at most 0 underrun UIs, at least 2.0 UIs per cycle, a trigger
latency of at most 10, BIST in under 20,000 cycles and a stop within 8
cycles.

Coverage and mutants
--------------------

The sign-off command's coverage and mutants checks (``--only
coverage,mutants``, 8 threads) ran on commit 7908837 with both benches.

==========================  =================  ==================  =====
Figure                      Release 1.1        150 MHz bench       Bar
==========================  =================  ==================  =====
lines                       99.7%              99.7% (746 of 748)  90%
branches                    99.7%              99.7% (290 of 291)  90%
mutants, all modules        29 of 30           29 of 30            26
mutants, control logic      20 of 20           20 of 20            14
==========================  =================  ==================  =====

The lines and the branch not reached are the default arm of the case at
``rtl/pg_mbist.sv`` line 150. The twelve runs of the design alone, which
bind at a release, reach 99.7% of lines, 99.3% of branches, 28 of 30 mutants
and 20 of 20 in control logic. One mutant of the first draw (the descriptor
table's ``access_enable`` stuck at 1) was set aside by the checker's rule,
since it changes only the RAM's idle pins, and another was drawn in its
place.

The one survivor is mutant 10, as in release 1.1: ``trigger_pulse`` in
``pg_trigger`` loses its reset. No pin sequence can show it. The pulse is
used only together with a channel's armed flag, and the synchronizer and
edge register that drive it share the core datapath reset with the channels.
The first core edge in reset therefore sets the pulse to 0, and a channel can
arm only after its descriptor has come over the link, many edges after the
reset ends. No new survivor needs a test.

Not checked
-----------

- Each run was made once, with the default seed. No other seed was run.
- Coverage and mutants were run at 6.6666 ns only.
- Gate-level simulation (the sign-off check gatesim) was not run.
