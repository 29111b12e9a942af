Closing the deep part's routed timing, second round
===================================================

The deep part's link tree reaches the west band and the write side of both
streets, and its registers arrive about 2 ns after the link_clk pad at the
slow corner. Sign-off holds every register on a port path within 0.5 ns of
the mean arrival of its clock's registers (the link registers include the
buffers' write ports, so the bound with macros applies), and it counts the
port budgets from that mean. The runs below are scratch builds from the
placement of run g of *Closing the deep part's routed setup* (commit
e04cae4's settings), restarted at the stage that a change reaches, with
backend stages on 8 threads, or 4 where two ran side by side. Overflow is
counted against the adjusted capacity at the first global route (GRT-9010).

Port registers on the link tree
-------------------------------

The credit registers and the link input registers hung on short branches of
their own at ``PORT_CLOCK_ARRIVAL`` of 1.35 ns, while the rest of the tree
averaged 2.15 ns after routing. Every one of the 30 port registers was over
sign-off's bound, and the long branch to the credit registers at the north
edge left their clock pins with a slew of 172 ps at the typical corner, over
the 150 ps limit.

The deep part now leaves ``PORT_CLOCK_LEAD`` empty, so that the clock tree
stage hangs no port register at all and the tree builder balances them with
the other link registers. The short-branch code and ``PORT_CLOCK_ARRIVAL``
are gone. The 150 MHz part keeps its 0.3 ns lead behind a buffer at the
credit registers (commit 2f4e3e1).

Run a is run g's placement routed again with this clock tree, and sign-off's
``parasitics,clocks,slack,electrical`` groups judged both layouts (sign-off
1.6d, slow corner unless given):

=======================================  ==================  ==================
Figure                                   Run g               Run a
=======================================  ==================  ==================
link_clk port skew, slow                 1.065 ns            0.037 ns
link_clk port skew, typical / fast       0.666 / 0.438 ns    0.033 / 0.034 ns
link registers' mean arrival             2.145 ns            1.968 ns
port registers over the bound            30 of 30            0 of 30
clock pin slew at typical, worst         172 ps              71.5 ps
electrical items failed                  15 of 28            none
setup, func / bist                       -0.676 / -1.211 ns  -0.454 / -0.454 ns
recovery, func and bist                  -0.828 ns           -0.239 ns
credit outputs, against the edge         0.423 ns            -0.423 ns
credit outputs, from the mean            not measured        1.59 ns
hold, slow / typical / fast              0.204 / 0.113 /     0.218 / 0.122 /
                                         0.059 ns            0.056 ns
overflow, first global route             9,435 tracks        8,761 tracks
router markers after the ECO             0                   0
=======================================  ==================  ==================

Sign-off's clocks line for run a::

    port_skew/func/slow_1p08V_125C/link_clk  0.036955 ns (at most 0.5), u_core/u_link_rx/word[3]$_DFF_PN0_/CLK at 2.005, mean 1.968; 0 of 30 port registers over

The committed constraints time the credit outputs against the clock's ideal
edge, and that is how sign-off's slack check reads them. The credit path
from register to pad takes 4.7 ns (4.1 ns of it in the pad at 8 pF), so with
the registers at the tree's mean the outputs miss by 0.42 ns against the
edge and have 1.59 ns counted from the mean, as the budgets are. The second
figure comes from the router's timer on sign-off's slow parasitics of run a,
with a copy of the constraints that sets the link ports' delays with
``at_mean_arrival link_clk``. Sign-off itself was not run on such
constraints. The remaining internal misses at the slow corner are the
descriptor data of the table into channel 0's lookahead and the reset into
channel 6's resampler.

Places of their own
-------------------

A trial setting of global placement, ``UNIT_GUIDES``, which is not
committed, named units outside the streets and guided each
to a box of its own, found from the pads, the macros and the units' cell
area. The guides are taken off after global placement, as the street guides
are. Each run below is one guide set on one placement seed, judged at global
route. The setup figure is the internal worst slack after the global route's
repairs, with the credit outputs left out since they are timed against the
edge.

====================================  ======  ========  ===========  ==========
Guides                                Seed    Tracks    Edges        Setup (ns)
                                              over      over
====================================  ======  ========  ===========  ==========
none (run a's placement)              1       8,761     2,579        -0.152
none                                  2       7,928     2,234        0.000
SPI, credit return, BIST south        1       17,893    5,262        -0.740
SPI, credit return, BIST south        2       14,463    3,920        -1.182
BIST south                            1       12,219    4,061        0.000
credit return                         1       6,008     1,983        0.000
credit return                         2       5,407     1,702        -0.462
SPI                                   1       3,591     1,697        0.000
SPI                                   2       8,774     2,949        -1.254
SPI and credit return                 1       6,692     2,152        0.000
SPI and credit return                 2       9,915     3,255        -0.995
SPI, BIST west, link south            1       7,548     2,352        -0.915
the same                              2       20,092    8,546        -0.914
====================================  ======  ========  ===========  ==========

The SPI box is the top strip under the SPI and ``irq`` pads, as wide as the
SPI registers need at the placement density (794 um). The credit return box
holds its 5 output registers in the top strip under the credit pads and the
rest of the unit in the west band between the streets. BIST south is a box
south of the east column at the mouth of the gap, and with it the gap
overflowed beside all four rows of macros. BIST west is the west band below
and between the streets, and in those two runs the link receiver and the
credit return stood together south of the east column, their output
registers under the credit pads.

Only the credit return's guide lowered the overflow on both seeds, by about
a third. It was not committed, because neither guided layout that was
routed came through: run ``v_credit`` (credit return, seed 1) ended the
routed ECO with the reset of ``u_core_reset_sync`` strung through about 40
load repair buffers (routed setup -5.36 ns, 4,781 endpoints over before the
ECO's setup repair), and run ``v_cs`` (SPI and credit return, seed 1) left
one scan enable net without wires after detailed routing, with 0 markers,
so sign-off's extraction failed. The credit return guide on seed 2 was
routed too and ended at -2.59 ns, again with the routed ECO's load repair
strung along the reset net from ``u_core_reset_sync``.

150 MHz part
------------

The 150 MHz part was laid out from release 3.0's synthesis
(``/var/cache/release30/flow/1_synth.v``) with the flow of this round,
through detailed placement. The DEFs of stages 2 to 8 have the sha256 of
release 3.0's.

Open
----

The deep part still misses routed setup at the slow corner by 0.454 ns
(func and bist) and recovery by 0.239 ns, and the overflow before detailed
routing is still several thousand tracks. The credit outputs meet only when
counted from the link tree's mean, which the constraints must state for
sign-off's slack check to read them so. No guide set tried here gives every
unit outside the streets a place that holds over two seeds, and none was
routed clean. Sign-off was run on run a only, with the groups named above.

Port delays from the mean in the flow
-------------------------------------

One trial gave the link ports' input and output delays from the link
registers' mean arrival (the sign-off command's ``at_mean_arrival``) once
the tree is built, for the deep part alone, on run a's placement, which came
out byte-identical. After the clock tree's repairs the flow constraints then
missed by 1.737 ns (run a: 0.149 ns), with a scan data pin of channel 6's
resampler (``remaining[0]``, SCD) the worst of 16 ends. The start point was
not read before the scratch build was removed. The likely cause is that
``link_data[15:0]`` are also the scan inputs, and with the test pins free
the flow times their shift paths to ``core_clk`` registers from the link
tree's mean as well. The run was stopped there and the constraints were not
changed. Port delays from the mean belong in the sign-off modes (func and
bist) only, where the scan paths are held off, and the flow must then judge
the credit outputs by the same reference in its own reports.
