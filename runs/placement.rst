Scan, placement and placed timing
=================================

Every one of the 7,274 flops was swapped for its scan twin after the grid,
with its scan enable on ``scan_en_tree``. After global placement the flops
were parted by place into 16 groups of 454 or 455 and stitched from the pad
nets of ``link_data[15:0]`` to A1 of the 16 scan multiplexers. Each chain is
ordered by clock domain, falling-edge flops first, and 19 lockup latches
(sg13g2_dllrq_1, RESET_B tied high) stand where the domain or the edge
changes. No chain ends on a synchronizer's first stage. The chains are listed
in ``build/flow/scan_chains.txt``.

Timing-driven placement
-----------------------

Timing-driven global placement first stopped the stitch, since its repairs
buffered the serializer pads and the stitch looked for the scan multiplexers
on the pad nets. The stitch now follows buffers back to them. With that,
timing-driven placement was better on every count, on the same netlist.

==========================================  =================  =================
Figure (placed, func, slow corner)          Timing-driven off  Timing-driven on
==========================================  =================  =================
WNS without scan hops                       0.317 ns           0.578 ns
buffers from repair_design                  4,536              687
gcell edges over adjusted capacity          144 (184 tracks)   30 (35 tracks)
==========================================  =================  =================

Its repairs left 53 buffers inside the keep-out, on nets that cross it, and
the floorplan check caught them on the stitched DEF::

    FAIL  keep-out holds no cell or macro (53 found: rebuffer1202)

The stitch stage now ends with a legalization, so the checkpoint that CI
checks is legal.

Placed timing
-------------

Timing is taken with the mode constraints at the slow corner, with 5% OCV and
0.2 ns setup uncertainty, on placement estimates and ideal clocks. The
figures are those of the current netlist, synthesized with the functional
constraints.

=====  ==================  ==========  ==========  ===========
Mode   Endpoints           WNS (ns)    TNS (ns)    hold (ns)
=====  ==================  ==========  ==========  ===========
func   all                 -5.814      -103.088    -0.646
func   without scan hops   0.587       0.000       -0.646
bist   all                 -5.814      -103.088    -0.646
bist   without scan hops   0.587       0.000       -0.646
shift  all                 -0.802      -0.802      -0.646
=====  ==================  ==========  ==========  ===========

Every failing endpoint is a scan hop: the scan data pin of a flop fed from a
``link_data`` pad (link_clk to core_clk) or from a lockup latch of another
domain. Scan enable is held at 0 in both modes by case analysis, but the scan
flops' Liberty puts no condition on the SCD checks, so these hops are timed.
The mode constraints need an exception for them. Without them the five worst
paths, the same in func and bist, run through the resampler's UI1 pointer::

    0.587  g_channel[0] u_resampler/ui1_fraction[1] -> ui1_pointer[5]
    0.625  g_channel[6] u_resampler/ui1_fraction[1] -> ui1_pointer[5]
    0.634  g_channel[0] u_resampler/ui1_fraction[1] -> ui1_pointer[2]
    0.647  g_channel[6] u_resampler/ui1_fraction[1] -> ui1_pointer[1]
    0.663  g_channel[0] u_resampler/ui1_fraction[1] -> ui1_pointer[4]

In shift the one failing endpoint is ``ser_clk``: it leaves the falling-edge
register at 20 ns, the 8 pF pad takes 4.27 ns, and the tester strobes at
25 ns (40 ns less the 15 ns output delay). That budget belongs to the shift
constraints, and placement cannot close it.

The SRAM read paths have 0.847 ns of setup slack at the worst (buffer 0 to
its capture register), and the write paths 5.5 ns or more. The hold misses of
up to 0.646 ns are on the descriptor table's address and data pins, as the
plan foresees; they are repaired after the clock tree.

Cell area grew from 0.519 mm2 in synthesis to 0.624 mm2 with scan flops,
0.663 mm2 after global placement and the stitch, and 0.669 mm2 (30,527
cells) after repair, 55.6% of the free area. A trial global route on Metal2
to Metal5 (adjustments 0.5, 0.4, 0.3 and 0.15) found 35 gcell edges over the
adjusted capacity by 40 tracks, none over the full capacity.

Run times
---------

From an empty build folder, on 4 threads: ``make ci-flow`` (synthesis to the
stitch and the floorplan check) took 14.2 s, and ``make place picture
check-floorplan`` then 14.1 s more.

Not done
--------

The scan-shift simulation through the chains, the clock tree, hold repair and
routing are later steps. The global route above is a trial outside the flow.
