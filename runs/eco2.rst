Release 2.2: the metal-only change
==================================

Release 2.2 adds CONTROL.MUTE and LINK_STATE.STOPPED to release 2.1 and
drives the link clock mux's select from a spare buffer, on Metal1 to Metal5
and Via1 to Via4 alone. The change is made by ``make eco-route`` on release
2.1's final database as main's flow rebuilds it, and judged by sign-off's
``pg_chip_eco2`` (specification, section *Release 2.2*).

How the layout is built
-----------------------

``make eco-layout`` rebuilds release 2.1's layout with main's flow and
checks it against the release run's sums (``make check-release-base``:
final DEF ``3386b4c3``, final netlist ``c61cbe9c``, ``1_synth.v``
``9736edf9``). It applies ``eco/rtl.patch`` to a copy (``make eco-src``),
synthesizes the patched RTL with release 2.1's script and constraints, and
reads the difference of the two syntheses with ``eco/eco_diff.py``. That
script simulates every register's, macro's and pad's input cone in both
netlists on 1,024 random patterns of the registers, ports and macro outputs,
which both share by name, and lists the inputs whose values differ::

    diff: 24977 cells before, 25030 after, 1024 random patterns
    diff: 24837 input pins compared, 6 differences

The six are the D, CLK and RESET_B of the new ``mute_q`` and the D of
``stop_word``, ``read_data[1]`` and ``read_data[2]``. A structural comparison
had been tried first and gave 3,394 differences, since synthesis rebalances
cones far from the change. Make stops if the list differs from
``eco/eco2_changes.txt``. ``eco/eco2.tcl`` then maps those cones onto named
spares, one step for each connection, routes the changed nets with every
other net held as special wires, and writes ``spares_used.txt``, which must
equal the committed ``eco/eco2_spares.txt``.

Runs
----

==========  ====================================================================
Run         What it showed
==========  ====================================================================
stage 1     stopped: the spares and their tie nets are ``dont_touch``; the
            stage now lifts that for each pin it moves and sets it back
stage 2     stopped on DRT-0073: three spare outputs had no access under other
            nets' Metal1 and Metal2 wires; those nets (9) now give way
stage 3     48 nets routed, 0 markers, 0 antenna violations, no cell changed
sign-off 1  frozen, crossings, equiv, rtl, lvs, gatesim and slack passed;
            electrical failed on ``_0642_/Y`` with 9 loads, since both address
            decodes took that net; the extra bench's LINK_STATE read while
            stopped expected 0x0003 and read 0x0007 (STOPPED); record had no row
sign-off 2  decodes on the net's inverted copy, extra bench patched: all
            passed but record; setup outside the latches in func 0.049 ns,
            on the CONTROL read (an inverter and an OAI on the old next state)
sign-off 3  read terms as a mux OR, write mux in cluster 32: func 0.164 ns;
            electrical failed on ``rebuffer2864/Y`` with 10 loads (the
            AOI used as a NOR took the read-pending copy twice); the stage now
            stops on any changed net over 8 loads, seen failing on that net
record      AOI on a second read-pending copy: SIGNOFF OPEN with 29 passed and
            only the routing top-layer item open; own checks 0 of 10 failed
==========  ====================================================================

The recorded run
----------------

``make eco-signoff SIGNOFF_ARGS=--record`` in the working build, on the
patched layout of release 2.1's rebuilt start (final DEF ``3386b4c3``), ended
(excerpt in ``signoff_eco2.txt``)::

    SIGNOFF OPEN pg_chip_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    own checks: 0 of 10 failed
    base layers: PASS, 30 layers equal
    setup margin: done, worst slack (ns) outside the latches func 0.102, bist 0.102, shift 3.206, in func and bist and shift at slow

Sign-off's frozen check passed 12 of 12 items and counted 0 cells added,
removed, resized or moved and 52 nets rerouted, against goals of 0 and 78.
The new clock sink is the MUTE register alone. The chain that holds it,
chain 11, shifts 455 cycles (``scan shift: chain 11 pass, 65 bits out after
exactly 455 cycles``).

Figures beside release 2.1
--------------------------

Release 2.1's figures are those of its release run of ad3be6f.

===========================================  ===========================  ===========================
Figure                                       Release 2.1                  Release 2.2
===========================================  ===========================  ===========================
setup outside the latches, slow: func        0.241 ns (credit outputs)    0.102 ns (STOPPED read)
bist                                         0.173 ns (BIST address)      0.102 ns (STOPPED read)
shift                                        3.202 ns                     3.206 ns
resampler loop                               0.517 ns                     0.518 ns
hold, every corner                           0.070 ns                     0.070 ns
credit outputs, slow                         0.229 ns                     0.232 ns
SRAM: buffer read, table read                1.078, 1.081 ns              1.075, 1.082 ns
SRAM: port B, table inputs, buffer write     3.834, 3.575, 5.333 ns       3.833, 3.574, 5.335 ns
core_clk skew; credit port skew              0.197; 0.292 ns              0.195; 0.293 ns
IR drop VDD, VSS                             6.70, 4.76 mV                6.70, 4.79 mV
power                                        119.79 mW                    119.81 mW
DRC, LVS                                     clean                        clean
synthesized cells                            24,952                       25,005 (patched RTL)
===========================================  ===========================  ===========================

The setup margin outside the latches in func and bist fell by 139 and 71 ps.
The worst path is now the SPI read of LINK_STATE, from ``read_address[0]``
on ``spi_sclk`` to ``read_data[2]`` on ``core_clk``, a crossing held to one
core period by its maximum delay. Its old next state arrives at 5.749 ns,
and the spare mux that ORs in the STOPPED read adds 0.432 ns with its 130 um
of wire to the register, which left 0.102 ns. Release 2.1's worst func path,
the credit outputs, is unchanged (0.232 ns). No figure falls below its limit.

The patch's own paths at the slow and fast corners, on sign-off's parasitics
(``make report-new-paths``):

===============================  ==============  ==============  ==============  ==============
Path                             Setup, slow     Hold, slow      Setup, fast     Hold, fast
===============================  ==============  ==============  ==============  ==============
CONTROL write to MUTE            3.373 ns        1.220 ns        5.318 ns        0.421 ns
MUTE to ``stop_word``            4.295 ns        1.509 ns        5.691 ns        0.482 ns
CONTROL read term                3.339 ns        1.118 ns        5.310 ns        0.365 ns
STOPPED read term                3.505 ns        1.133 ns        5.327 ns        0.380 ns
===============================  ==============  ==============  ==============  ==============

The read terms' slack is that of the paths through the term itself; the
old next state through the OR mux is the path of the setup margin above.

Views
-----

``make eco-views eco-views-check`` in the working build wrote release 2.2's
views and passed: ``views check: PASS, 12 views opened, 12 timing runs``.
The link clock mux's select, now driven by the spare buffer on a net of
0.110 ns slew (record *Held pins of clock-path cells*), brings the slow
model's link hold to the flat timing:

====================  ========================  ========================
Link hold             Release 2.1               Release 2.2
====================  ========================  ========================
slow, model / flat    0.677 / 0.666 ns (+11)    0.667 / 0.666 ns (+1)
fast, model / flat    within 2 ps               0.807 / 0.806 ns (+1)
====================  ========================  ========================

The LEF written from release 2.2's layout is release 2.1's byte for byte,
and ``scripts/compare_lef.py`` passed on it against release 2.1's.

Bench
-----

The bench patch and its scratch faults are in the record *Testbench of
release 2.2*. On the patched RTL ``make eco-bench-6650`` passed 18 of 18 runs and
``make eco-bench-seeds`` 72 of 72, and ``make eco-bench-gate-extra`` ran
the extra benches' 24 runs on the routed netlist of the recorded layout
(``8b986e0e``), all passing, with overflow stops of 6 to 7 cycles. Coverage in sign-off was 99.7% of lines
and 99.7% of branches, and mutants 29 of 30 and 20 of 20, release 2.1's
figures. The one survivor is mutant 10, the trigger pulse's reset, outside
the new logic, as in release 2.1.

Not run or open
---------------

- The metal fill was redrawn by the GDS rules; the base-layer comparison
  shows that the Activ and GatPoly fill did not move.
- The routing top-layer item stays a pending 'tool:' row, as for release
  2.1; ``make check-signal-layers`` passed.
- 12 nets that lay over the used spares' pins were routed again besides the
  changed ones, one of them a core_clk leaf (``clknet_leaf_156__026_``) and
  three of channel 6's resampler. Sign-off's clock tree check allows the
  rerouted leaf, and the resampler loop moved by 1 ps.
- The chain that grew is a 454-flop chain, so the shift stays at 455 cycles
  rather than the 456 that stitching into a 455-flop chain would give.
