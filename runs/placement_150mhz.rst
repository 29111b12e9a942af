Placement at 150 MHz
====================

This is the starting point of the 150 MHz speed grade. The RTL is release
1.1's, folded into ``rtl/``, and the constraints give ``core_clk`` 6.6666 ns
in func and bist, so the divided and forwarded clocks run at 13.3332 ns. The
floorplan, macro column, power grid, scan and placement settings are release
1.0's, unchanged. Nothing was changed for speed.

The figures come from ``make place`` on commit ec575c9 (4 threads). Timing
is taken with each mode's constraints at the slow corner (1.08 V, 125 C),
with scan flops, clock gates, 5% OCV and 0.2 ns setup uncertainty, on
placement estimates and ideal clocks. Scan hops are left out as in release
1.0's placement record, since scan enable is held at 0 in func and bist.

Synthesis and utilization
-------------------------

Synthesis at 6.6666 ns gives 24,977 cells, 7,276 of them registers (release
1.1 at 7.2727 ns: 24,259). Its own estimate, with ideal clocks and no wires,
had a worst slack of -0.986 ns before any repair. The floorplan check reads
a starting utilization of 52.2% after macros, 5 um halos and the keep-out
(0.628 mm2 of cells in 1.203 mm2), against the target of 52%. After global
placement and repair the row utilization is 63.9%.

Placed setup
------------

=====  ==========  ==========  ====================
Mode   WNS (ns)    TNS (ns)    Failing endpoints
=====  ==========  ==========  ====================
func   -0.569      -13.562     68
bist   -0.569      -27.076     136
shift  2.536       0.000       0
=====  ==========  ==========  ====================

In shift the worst endpoint as constrained reads 0.000 ns: it is the lockup
latch behind ``ser_clk_q``, which borrows time, as in release 1.x.

Worst paths by cause
--------------------

Each failing endpoint is counted under the cause of its worst path. The
groups and their worst paths are the same in func and bist::

    timing: func group resampler loop: 0 failing endpoints, worst 0.883 ns
           0.883 ns  from g_channel[7].u_channel/u_resampler/step[0]  to g_channel[7].u_channel/u_resampler/ui1_pointer[2]
    timing: func group buffer reads: 68 failing endpoints, worst -0.569 ns
          -0.569 ns  from g_channel[3].u_gearbox/u_buffer/u_macro/B_DOUT[3]  to g_channel[3].u_gearbox/head_data[3]
          -0.519 ns  from g_channel[3].u_gearbox/u_buffer/u_macro/B_DOUT[4]  to g_channel[3].u_gearbox/head_data[4]
    timing: func group table reads: 0 failing endpoints, worst 0.586 ns
           0.586 ns  from u_desc_table/u_table/u_macro/A_DOUT[46]  to u_desc_table/desc_data[46]
    timing: func group others: 0 failing endpoints, worst 0.771 ns
           0.771 ns  from g_channel[1].u_channel/u_resampler/ui1_pointer[0]  to g_channel[1].u_gearbox/read_pointer[8]

Names are shortened by their common prefix ``u_core/`` and the register
suffixes. Every failing endpoint is a buffer read. In bist the 136 are the
same 68 ``head_data`` bits and the 68 matching bits of the BIST capture
register ``u_mbist/buffer_capture``, read from the same ``B_DOUT`` pins.

Why the buffer reads fail here
------------------------------

The read access of the two-port macro (``B_CLK`` to ``B_DOUT``) is about
5.3 ns at the slow corner, so with ideal clocks it cannot fit in 6.6666 ns
less uncertainty, OCV and the capture setup. Release 1.x gave the macro
clocks a lead at the clock tree stage for this path, which placement does not
see.

Placement also never worked on these paths. The implementation constraints
(test pins free) cut paths from core_clk through the outputs of link_clk
registers and to core_clk through their inputs, so that the link logic is not
held to the core period in scan. The eight buffer macros count as link_clk
registers, since their write port is on link_clk, so that exception also
removes every buffer read and write path. In a session with those
constraints the timer finds no path from ``B_DOUT[3]`` of buffer 3 or into
its ``B_ADDR[0]``, and placement ends on a worst slack of 0.000 ns, at the
lockup latch, while func reads -0.569 ns. The speed work must narrow the exception to the
link logic, or the repair will keep ignoring the buffer paths.

The resampler loop
------------------

The phase loop passes at placement, by 0.883 ns, and does not fail until the
clock tree and routing. The same loop was placed at 0.587 ns and routed at
0.053 ns in release 1.x at 7.2727 ns, so the placed figure is not a forecast
of the routed one. The first route below measures it.

A first route with the same flow
--------------------------------

To see which of these misses survive the clock tree, the same build was
taken on through ``make route`` (clock tree with release 1.x's SRAM clock
lead of 0.7 ns, routing, fill cells and the routed ECO stage, 8 threads),
and the sign-off command's slack and clock checks were run on it
(``--only slack,clocks``). No setting was changed for this run.

=======================================  ==========================
Sign-off item                            First route at 150 MHz
=======================================  ==========================
setup, func and bist, slow corner        -0.260 ns, 7 and 14 endpoints
setup, typical and fast corners          met (0.000 ns at the lockup latch)
hold, every mode, fast corner            0.054 ns
credit outputs, slow corner              0.243 ns
clocks (tree, slew, port skew)           passed
=======================================  ==========================

Every failing endpoint is again a buffer read, six bits of channel 3 and one
of channel 4::

    fail setup/func/slow_1p08V_125C: -0.25952 ns (at least 0), u_core/g_channel[3].u_gearbox/u_buffer/u_macro/B_DOUT[4] to u_core/g_channel[3].u_gearbox/head_data[4]$_DFF_PN0_/D; 7 of 14217 endpoints miss, by 1.041 ns in all

The resampler loop, timed in a session of the router on the routed database
with the func constraints and the sign-off run's slow SPEF, has 0.561 ns at
its worst, from ``ui1_fraction[22]`` to ``ui1_pointer[3]`` in channel 7. The
plan expected about -0.55 ns there, scaled from release 1.1's routed 0.053 ns
at 7.2727 ns. Synthesis at 6.6666 ns builds this loop faster than it did at
7.2727 ns, so the loop is not the path that sets the grade in this netlist.

Not done
--------

Only slack and clocks were judged on the first route, not the whole
sign-off. The other checks at 150 MHz (power, IR drop, DRC, LVS and the rest)
have not been run.
