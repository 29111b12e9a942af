Placement of the deep-buffer derivative
=======================================

The deep part's first placement, by ``make PART=deep place`` in
``build/deep`` on commit 0e7b211 (4 threads), on the floorplan of *Floorplan
of the deep-buffer derivative*. Timing is taken with each mode's constraints
at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and
0.2 ns of setup uncertainty, on placement estimates and ideal clocks. The
credit outputs are timed with 1.39 ns of link tree at their launch registers,
release 3.0's routed arrival there (``CREDIT_CLOCK_ESTIMATE``). Scan hops are
left out, as in release 3.0's placement record.

Placed setup by group
---------------------

Each endpoint is counted under the cause of its worst path. Paths through the
deep buffers' ``B_DOUT`` pins are timed over two core cycles, under the
constraints' multicycle path.

=================================  ==========  ==========  ==================
Group                              func (ns)   bist (ns)   Failing endpoints
=================================  ==========  ==========  ==================
buffer reads, over two cycles      4.030       4.030       0
resampler phase loop               1.009       1.009       0
table reads                        0.086       0.082       0
fetch to lookahead                 1.028       1.028       0
trigger to resamplers              1.385       1.385       0
tiles to packer                    1.812       1.812       0
credit outputs, estimated tree     0.270       0.270       0
others                             0.398       0.398       0
=================================  ==========  ==========  ==================

Shift has 2.395 ns without scan hops. No path asks for a register stage in
the RTL: the fetch unit reaches the lookahead registers of both streets with
1.0 ns to spare, the trigger reaches every resampler with 1.4 ns, and the
tiles of the north street reach the packer with 1.8 ns. The table reads have
the least margin, 0.086 ns, as in release 3.0, whose table took its clock
lead at the clock tree stage.

The worst paths, from the report::

    timing: func group table reads: 0 failing endpoints, worst 0.086 ns
           0.086 ns  from u_core/u_desc_table/u_table/u_macro/A_DOUT[31]  to u_core/u_desc_table/desc_data[31]$_DFF_PN0_/D
    timing: func group others: 0 failing endpoints, worst 0.398 ns
           0.398 ns  from u_core/u_spi_regs/u_registers/irq_q$_DFF_PN0_/Q  to irq

The starting utilization is 52.7% (54.1% with the 57 spare clusters), and the
rows are 68.7% full after repair.

Street guides
-------------

Without guides, global placement put the resamplers and lookaheads of
channels 4, 5 and 6 into the south street, under the middle rows from their
own buffers, and those of channels 0 and 2 into the region south of the
columns. The placer sees no macro between two streets, since it measures
wire length alone. Global routing then overflowed the 10 um gap between the
columns and the corridor beside the middle rows (2,870 tracks over the
adjusted capacity), and the clock tree's spread at the routes grew from 0.19
to 0.81 ns.

``STREET_GUIDES`` now guides each channel's gearbox, lookahead and resampler
to the street that its buffer faces, and the table's logic with the fetch
unit to the table's street, for global placement alone. The guides are found
from the macros, not from coordinates. The placer keeps other cells out of a
guide, so on the first try the repair buffers of later stages were legalized
up to 1.4 mm away and the phase loop read -6.9 ns at placement. The guides
are therefore removed once global placement is done, and legalization moved
no cell (0 um of displacement).

=======================================  ===============  ===============
Median place (um from the core's SW)     Unguided         Guided
=======================================  ===============  ===============
channel 4 resampler (north street)       y 658            y 1,270
channel 5 resampler (north street)       y 639            y 1,319
channel 6 resampler (north street)       y 662            y 1,266
channel 0 resampler (south street)       y 117            y 563
=======================================  ===============  ===============

These figures come from the scratch runs on bc18d6f's RTL that set the
floorplan; the south street lies at y 431 to 673 and the north one at 1,123
to 1,365 in the final floorplan.

Credit registers
----------------

With ideal clocks the placer saw 1.4 ns to spare on the credit outputs and
left ``credit_channel[2]``'s register 300 um from its pad, which read
-0.155 ns with the estimated tree. Placement and repair now time the credit
outputs with the same estimate, and the group has 0.270 ns.

Checks
------

``make PART=deep ci-flow`` passes on this layout: the exception census
counts 1,024 paths (512 setup, 512 hold) from the buffers' read clocks under
their multicycle paths and no other core_clk path under an exception, and the
floorplan, scan and spare checks pass (16 chains of 466 to 467 flops, 57
spare clusters at a median spacing of 192 um, every register within 121 um
of one). The early sign-off run and the equivalence proof of the stitched
netlist were not run.
