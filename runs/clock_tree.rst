Clock trees and their repairs
=============================

The trees are built on the detailed placement with leaves of 8 sinks at most,
the kit's fanout limit, from buffers alone, and with a skew limit of 0.1 ns.
After the tree, the clocks are propagated, the flow constraints are read again
with the shift constraints as a second mode, and setup and hold are repaired
at the slow and fast corners of both. The figures below are the router's own,
on placement estimates at the slow corner, unless a line says otherwise.

Buffer distance
---------------

A first tree with a longest distance of 150 um between buffers, as the kit's
stock flow sets it, was 34 levels deep, with 4.50 to 5.03 ns of latency and
1,919 buffers on core_clk (the tool's lines are in the tool notes).
Without that limit the tree builder places its own buffers, and the core tree
came out 15 levels deep with 2.5 to 2.8 ns of insertion at the flops, so the
flow sets no distance.

SRAM clock pins
---------------

The SRAMs' core_clk pins (``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK`` and the
table's ``A_CLK``, ``A_BIST_CLK``) are taken off their nets before the tree is
built and hung back on it behind a buffer of their own, on the tree net whose
arrival puts them a set lead ahead of the registers around the SRAM. Each
choice is measured and made again until it is within 50 ps.

The specification asks for about 0.4 ns. At that lead, as the flow measures
it on its estimates, the own SRAM slack check found the read paths into the
capture registers 0.154 ns from their clock at the slow corner, against the
0.4 ns of slack that they need. The flow now aims at 0.7 ns.

The buffers first stood at the SRAM pins, so their long wires hung on upper
nets of the core tree. That spread the core registers from 0.16 to 0.28 ns,
and the own clock tree check read 0.353 ns of core skew in sign-off's
parasitics, against its budget of 0.3 ns. Each buffer now stands beside the
driver of the net that it hangs on and drives its own long wire, and the
spread stays at 0.16 ns after the hangs. The muxes' scan clock inputs hang
behind such buffers too. In the final sign-off run the own clock tree check
read 0.186 ns of core skew, and 0.66 to 0.88 ns of SRAM lead at the slow
corner (0.28 to 0.40 ns at the fast one); the read paths keep 0.554 ns.

The same was tried for the write clocks of port A on link_clk. The link tree
is only five levels deep below its mux and stands in the west band, so the
northern SRAMs found an early enough net only at the top of the tree, and the
buffers' long wires there slowed the whole link tree::

    cts: link_clk, 1507 flops, insertion 2.052 to 2.509 ns, spread 0.457 ns

The write clocks therefore stay on the link tree as ordinary sinks, and their
write pins get their hold from delay cells.

Scan clocking
-------------

In scan the link, SPI and output trees are fed with core_clk through the test
inputs of their clock muxes. The tree builder had balanced those inputs as
sinks of the core tree, so in shift the link registers were clocked 1.7 ns
after the core registers around them, and the first sign-off run failed hold
in shift on 124 endpoints::

    fail hold/shift/slow_1p08V_125C: -1.0037 ns (at least 0), u_core/g_channel[1].u_gearbox/read_gray[7]$_DFF_PN0_/Q
         to u_core/g_channel[1].u_gearbox/u_read_pointer_sync/stage1[7]$_DFF_PN0_/D; 124 of 21058 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.30692 ns (at least 0), u_core/u_spi_regs/u_registers/control$_DFFE_PN0P_/Q
         to u_core/u_clock_reset/u_link_reset_sync/stage1$_DFF_PN0_/RESET_B

Each mux's core_clk input is now hung on the core tree as much later than the
mux's own clock input as the core registers are later than that tree's
registers, and the repairs see the shift constraints as a mode of their own.
The tree builder must not copy the muxes: it had made copies whose test
inputs were left open, since those were off their nets while it ran.

The falling-edge register of ``ser_clk`` has an inverter on its clock, which
the tree balanced as a sink, so the register came 0.6 ns late and failed
sign-off's skew limit for port registers::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.60076 ns (at most 0.5),
         u_core/u_clock_reset/ser_clk_q$_DFF_NN0_/CLK at 2.862, mean 2.261

The inverter's input is now hung where the register arrives with the core
registers.

Credit outputs
--------------

With the credit pads at 8 pF, the credit path missed by 0.29 ns at the slow
corner in sign-off: 2.0 ns of pad, mux and tree, 0.38 ns of clock to output
and 4.1 ns of output pad against 6.3 ns. The five credit registers are now
hung 0.3 ns ahead of the mean of the link registers, within the 0.5 ns that
sign-off allows port registers.

Before and after
----------------

The figures are sign-off's and the own checks', each before its own fix and
in the final sign-off run at commit 2269136, on the same netlist and
constraints.

==========================================  ==================  ==================
Figure                                      before              after
==========================================  ==================  ==================
hold in shift, slow corner                  -1.004 ns           +0.206 ns
hold in shift, fast corner                  -0.501 ns           +0.048 ns
removal in shift, slow corner               -0.307 ns           +4.507 ns
port skew of core_clk in func               0.601 ns            under 0.1 ns (own)
port skew of link_clk (credit registers)    within 0.5 ns       0.376 ns
credit output setup at 8 pF, slow corner    -0.290 ns           +0.269 ns
SRAM read path slack (own check, slow)      0.154 ns            0.554 ns
core skew (own check, slow)                 0.353 ns            0.186 ns
==========================================  ==================  ==================

A lead of 0.45 ns for the credit registers found no tree net early enough
below the tree's top two levels, hung their buffer 960 um away and gained
nothing, so the lead stays at 0.3 ns. That left the credit path 0.08 ns
short at the slow corner: 1.74 ns of pad, mux and tree, 0.41 ns of clock to
output, 0.14 ns of two inverters and 4.10 ns of output pad at 8 pF, against
6.3 ns. Of the 1.74 ns, the buffer that the tree had put between the
link_clk pad and the mux took 0.26 ns: placement had put the mux among its
registers, 900 um from the pad. The link and SPI muxes now stand at the core
edge beside their pads, the link tree arrives 0.33 ns earlier, and the credit
outputs pass with the rest of sign-off's slack checks.
