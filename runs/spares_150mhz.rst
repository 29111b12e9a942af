Spare cells in the 150 MHz layout
=================================

Release 2.1 adds 44 clusters of spare cells to release 2.0's layout, so that
a later change can be made on Metal1 to Metal5 alone. This record follows
the layout from the stitch stage, where the clusters go in, to a whole
``make signoff`` of the routed result, beside release 2.0's release run.
Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup
uncertainty unless a line says otherwise.

Insertion
---------

The clusters go in at the end of the scan stitch stage (``flow/spares.tcl``),
after the chains are built and the registers legalized, and are legalized
again there. A first try before that legalization left registers at their
global placement, some of them inside the keep-out: the output register of
``ser_data[31]`` stood at (2037, 2260) um and the reach loop stopped with::

    Error: register u_core/u_out_packer/ser_data[31]$_DFF_PN0_ is 563 um from a cluster, and no free place lies nearer

With legal registers the stage reads::

    spares: 11 macro halos and blockages to keep clear of
    spares: 8451 free places for a cluster
    spares: cluster added beside u_core/g_channel[2].u_channel/u_resampler/step[3]$_DFFE_PN0P_, 143 um from the nearest
    spares: cluster added beside u_core/g_channel[6].u_channel/u_lookahead/g_entry[5].stored[12]$_DFF_PN0_, 140 um from the nearest
    spares: 44 clusters, 42 on the grid of 200 um, every register within 139 um of one
    spares: 44 clusters of 21 cells, 13731 um2
    checked: every endpoint is constrained; 88 unclocked register pins are tied off

The unclocked-register check passes the 88 spare flops only because a tie
cell alone drives their clock pins. On a copy where
``spare_00_sdfrbp_1_0``'s clock pin was driven by ``spare_00_buf_4_0`` it
stopped with ``Error: unclocked pin spare_00_sdfrbp_1_0/CLK``. The clock
tree stage's scan enable check first stopped on the spares' tie nets of 8
loads (``Error: a scan enable net drives 8 flops``) and now passes tied
enables in the same way.

The stitched netlist is still proved equal to the RTL (``make
equivalence``, 4 s), and ``make check-spares`` and the floorplan and scan
check pass on it: 7,276 flops on the chains, the 88 spare flops exempt by
their tied clocks, starting utilization 52.2% without the spares and 53.4%
with them on the same 1.203 mm2 of free core area.

Placement and global route
--------------------------

Placed slack by cause is release 2.0's within a few picoseconds (``make
place``; func shown, bist gives the same groups):

=========================  ===========  ===========
Placed, func               Release 2.0  Release 2.1
=========================  ===========  ===========
Without scan hops          0.552 ns     0.553 ns
Resampler loop             0.938 ns     0.893 ns
Buffer reads               0.552 ns     0.553 ns
Table reads                0.569 ns     0.571 ns
Others                     0.787 ns     0.900 ns
Shift without scan hops    2.638 ns     2.484 ns
=========================  ===========  ===========

Leaves of 7 sinks and repairs to 7 loads cost buffers: the placed layout has
31,653 cells (679,685 um2) against 30,290 (667,380 um2), and the clock tree
and scan enable and reset trees grew (1,350 scan enable nets against 1,148).
At global route setup is met in both modes and hold is 0.035 ns at the fast
corner before the detailed route. No gcell is over its adjusted capacity,
where release 2.0 had one edge one track over. The router writes no
congestion report when nothing is congested, which had left release 2.0's
report in place, so the global route stage now clears it and writes an
empty one.

Routed result
-------------

The ECO stage's first timing on sign-off's parasitics of ``12_final`` met
setup (``eco: flow slow, WNS -0.000 ns``), and its repairs rerouted 574
nets. The whole ``make signoff SIGNOFF_ARGS=--record`` of that layout
(commit a9e9967's flow, final DEF ``3386b4c3``) ended::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with the routing top-layer item the only failure, as in release 2.0, and
the own checks 1 of 9 failed: the scan shift check counted the 88 spare
flops as flops missing from the chains. It now leaves out a flop whose
clock pin a tie cell alone drives and passes (16 chains of 454 to 455
cycles). A copy with ``spare_03_sdfrbp_1_0`` clocked from a ``core_clk``
leaf fails it. A second flow run from the same commit in another folder
gave the same final DEF.

=====================================  ==========================  ==========================
Figure                                 Release 2.0 (release run)   Release 2.1 (this run)
=====================================  ==========================  ==========================
Setup outside latches, func            0.196 ns (credit outputs)   0.241 ns (credit outputs)
Setup outside latches, bist            0.196 ns                    0.173 ns (BIST address)
Setup outside latches, shift           4.691 ns                    3.202 ns (scan enable)
Resampler loop (``report-setup``)      0.300 ns                    0.517 ns
Hold, fast corner                      0.038 ns                    0.070 ns
Credit outputs (sign-off slack)        0.189 ns                    0.229 ns
Credit port skew                       0.293 ns                    0.292 ns
core_clk skew, slow                    0.186 ns                    0.197 ns
SRAM buffer read                       1.010 ns                    1.078 ns
SRAM table read                        1.044 ns                    1.081 ns
SRAM port B inputs                     2.475 ns                    3.834 ns
SRAM table inputs                      3.598 ns                    3.575 ns
SRAM buffer write                      4.794 ns                    5.333 ns
IR drop VDD, VSS                       7.54 mV, 5.61 mV            6.70 mV, 4.76 mV
Power                                  118.62 mW                   119.79 mW
Cells synthesized                      24,952                      24,952
Cell area placed                       708,541 um2                 739,502 um2 (13,731 spare)
DRC, LVS                               clean                       clean
=====================================  ==========================  ==========================

Every figure stays within its limit, and one fell by more than 50 ps. The
shift margin fell by 1.49 ns because the scan enable tree is deeper: with 7
loads a branch, 1,441 nets reach the scan enable pins against 1,185, and the path from
``test_se`` to the falling-edge flop ``ser_clk_q`` passes a pad and 12
buffers and inverters (3.7 ns) before its half period of the 40 ns shift
clock. Shift has 3.2 ns left. The bist margin outside the latches is now the
path from the BIST address register to channel 0's ``B_BIST_ADDR[0]`` and
``A_BIST_ADDR[0]``, 23 ps below release 2.0's, and the table inputs lost
23 ps.

The resampler loop figure of release 2.0's record (0.209 ns) came from
another report. ``make report-setup``, which now prints the loop, reads
0.300 ns on release 2.0's layout with its own sign-off parasitics and
0.517 ns on release 2.1's.

Not run here
------------

The hand-off views, the release run in a clean clone and the LEF comparison
with release 2.0 follow in the release record.
