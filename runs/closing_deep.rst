Closing the deep part's routed setup
====================================

The deep part's first route (*First route of the deep-buffer derivative*)
missed setup at the slow corner by 1.562 ns after the routed ECO, on the
credit return's inputs, ``credit_kind`` and channel 3's read pointer. The
runs below look for the cause at placement and global route. Each is a
scratch build of the RTL and netlist of ``build/deep`` (commit 0e7b211's
synthesis), restarted from the stage that a change reaches, with backend
stages on 8 threads (4 where two ran side by side). Overflow is counted
against the adjusted capacity at the first global route, as the router
reports it (GRT-9010).

Cause
-----

The credit return did not stand in one place. Its compare logic stood at
the core's north edge beside the credit registers, but its arbiter and
freed-slot counters stood 1.5 mm south of the east column, pulled there by
the table's freed slots. The failing credit path ran from channel 7's
``read_pointer_link`` (north street) to the arbiter at the south edge and
back to ``data_credited`` at the north edge, through one-unit repair
buffers on nets of 0.29 to 0.44 pF::

    max_cap24520 (sg13g2_buf_1)    0.439 pF   slew 2.762 ns   2.044 ns
    rebuffer23609 (sg13g2_buf_1)   0.292 pF   slew 1.841 ns   1.325 ns

The ``irq`` output also failed (-1.117 ns, three ``sg13g2_buf_1`` from the
SPI registers south of the east column to the pad on the north edge),
which the first record did not list.

The overflow itself comes from the vertical crossings of the bottom and
top rows of macros. Grouped by the units that each net joins, the gcells
over capacity in the gap between the columns and in the corridor carry
mostly the BIST's wires to the buffers (1,624 net crossings at the gap's
mouth, 1,794 in the top row's gap, 1,797 in the corridor), then the table's
wires to the channels, the credit return and the SPI registers. Every unit
that is not a channel, the table or the fetch unit is placed in whatever
room the street guides leave (the west band, the top strip and the region
south of the east column), and its place changes from run to run: in one
run the link receiver stood south of the east column, in another the SPI
registers at the top strip's west end.

Runs
----

=========  ===============================================  ================  =============  ==============
Run        Change from the first route                      Overflow          Global route   Routed, func
                                                            (edges, tracks)   WNS (ns)       slow (ns)
=========  ===============================================  ================  =============  ==============
first      none (``build/deep``)                            2,475 / 7,984     -0.162         -1.562
b          credit return guided to the west band between    3,117 / 10,730    -0.654
           the streets, BIST read capture to each
           buffer's street, no ``sg13g2_buf_1`` in repairs
c          b, with ``sg13g2_buf_1``                         3,546 / 12,408    -0.284
d          table at the core's west edge, credit return     2,202 / 6,902     -0.734
           guided, its output registers under their pads,
           no ``sg13g2_buf_1``
e          table at the west edge, no ``sg13g2_buf_1``      1,348 / 3,345     -3.438
f          e with the serializer guide                      2,755 / 9,435     -0.096
h          f with the link receiver guided to the west      3,849 / 12,431    -1.043
           band beside the rows
g          f again from the committed settings              2,755 / 9,435     -0.096         -0.831
=========  ===============================================  ================  =============  ==============

Run b moved the credit registers along with their logic, 600 um from their
pads, and placement missed the credit outputs by 0.163 ns. The BIST capture
guide split the BIST: its compare data and load enable then crossed the
rows to 256 capture registers, and the overflow rose. Run d kept the
credit registers under their pads, but their clock branch from the link
mux then reached them 0.48 ns late. In run e the serializer's divider and
forwarded clock register stood 1.6 mm from the serializer clock mux, the
divided clock came 2.7 ns late, and hold repair on the serializer registers
at mixed corners cost 3.4 ns of setup. The serializer guide in f and g
keeps the output packer and those registers in the strip below the
keep-out. The link guide of run h pushed the overflow up again. Runs e and
f differ by the serializer guide alone and their overflow by a factor of
2.8, so single runs do not rank the table's position.

Fix in the committed settings
-----------------------------

``flow/settings_deep.mk`` now sets ``TABLE_WEST``, ``SERIALIZER_GUIDE`` and
a repair list without ``sg13g2_buf_1``. Both new settings are 0 for the
150 MHz part.

=====================================  ==============  ==============
Figure                                 First route     Run g
=====================================  ==============  ==============
``sg13g2_buf_1`` after global route    4,412           1
overflow, first global route           7,984 tracks    9,435 tracks
edges beyond free tracks, last route   54              3
global route, flow slow WNS / TNS      -0.162 / -1.80  -0.096 / -0.13
ECO's start, flow slow on sign-off     -0.365          -0.973
routed func slow WNS / TNS             -1.562 / -29.98 -0.831 / -88.42
routed bist slow WNS / TNS             -1.562          -1.213 / -91.32
routed shift, every corner             0.000           0.000
routed typical and fast, every mode    0.000           0.000
hold slow / typical / fast             0.164 / 0.110   0.204 / 0.113
                                       / 0.057         / 0.059
detailed route, ECO                    0, 0 markers    0, 0 markers
=====================================  ==============  ==============

The credit return's inputs and channel 3's read pointer now meet, ``irq``
is no longer among the failing ends, and the credit outputs had 0.42 ns
before the ECO; ``credit_valid``'s own input misses by 0.015 ns. Run g fails elsewhere on routes that run longer than their global
routes::

    u_core/u_mbist/table_capture[52]/D                         -1.213  bist
    u_core/g_channel[2].u_gearbox/u_write_pointer_sync/*/RESET_B  -0.831  recovery
    u_core/g_channel[3].u_channel/u_resampler/low_valid/D      -0.675
    u_core/g_channel[2].u_channel/u_lookahead/g_entry[1].stored[51]/D  -0.637
    u_core/u_spi_regs/u_registers/read_data[5]/D               -0.011  to irq's bound

Before the ECO the worst path ran from the table's ``read_slot`` to the fetch
unit through ``rebuffer8201``, an ``sg13g2_inv_1`` on 0.336 pF with a 2.1 ns
slew, so the one-unit drive moved from buffers to inverters. Barring
``sg13g2_inv_1`` as well (run i) left global route at -4.8 ns, and the run
was stopped.

Checks on run g
---------------

``check-macro-clocks`` passes (buffers' leads -0.042 to 0.039 ns, the table's
0.832 ns), ``check-held-pins`` passes in every mode on run g's slow
parasitics (53 pins, none above 0.3 ns), and ``check-signal-layers`` passes.
``check-spares-routed`` fails on the median distance to the nearest cluster
(166 um, where the check asks for 170 um or more), and fails the same way on
``build/deep`` (160 um).

Phase loop
----------

On run g's routed layout the resamplers' own loops have 0.88 to 1.07 ns in
channels 0, 1 and 4 to 7, and miss in channels 2 (-0.186 ns) and 3
(-0.571 ns). Channel 3's worst loop runs from ``segment_last`` to
``low_valid`` through ``max_cap23225`` and ``max_cap22985``, two
``sg13g2_buf_2`` of the load repair, on 0.331 and 0.115 pF (0.805 and
0.879 ns). There is no weak logic gate like release 3.0's ``o21ai_1`` on it:
the repair buffers each drive one load, so the load is the wire's, from a
loop whose cells lie far apart, and not fanout.

150 MHz part
------------

The 150 MHz part was laid out from release 3.0's synthesis
(``/var/cache/release30/flow/1_synth.v``, copied into a scratch build after
its synthesis stamp was written) with the committed flow, through detailed
placement. The DEFs of stages 2 to 8 have the sha256 of release 3.0's.

Open
----

The plan's aim of no overflow over the adjusted capacity before detailed
routing is not met, and routed setup at the slow corner still fails in func
and bist. The next step is a fixed place for every unit outside the streets
(the BIST next to the buffers it serves, the SPI registers and the credit
return by their pads), judged over several runs, since the overflow of a
single run varies by a factor of three. The GDS of run g was streamed;
sign-off was not run.
