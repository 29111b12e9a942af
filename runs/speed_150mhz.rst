Closing setup at 150 MHz
========================

The first route at 150 MHz missed setup by 0.260 ns on the buffer reads, and
the placement record found why: the implementation constraints hid every
buffer read and write from placement, repair and the clock tree. This record
follows the fix of that fault, the buffer reads it freed, a second fault in
how the routed ECO read its parasitics, and the route that meets setup and
hold in every mode. Figures are at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.2 ns setup uncertainty unless a line says otherwise.

Constraints that time the macros
--------------------------------

The flow's constraints leave ``test_mode`` and ``test_se`` free, so
``core_clk`` reaches the link and SPI registers through their clock muxes.
Two exceptions kept those registers out of setup against ``core_clk``: from
``core_clk`` through every output of a ``link_clk`` register, and to
``core_clk`` through every data pin of one. The buffer SRAMs write on
``link_clk``, so the timer counts them among the ``link_clk`` registers, and
both exceptions took in every ``B_DOUT``, ``B_ADDR``, ``B_MEN``, ``B_REN``
and BIST pin. Commit 4a4b6bf leaves the macros out of both lists, but for
the data pins of their ``link_clk`` write port, which ``core_clk`` reaches
only in scan.

One timing session with the implementation constraints on the first
layout's placed database (``scripts/flow_sram_paths.tcl``) shows the paths
before and after::

    before  flow paths: buffer_read: no timed setup path through 256 pins
    before  flow paths: buffer_port_b: no timed setup path through 80 pins
    before  flow paths: buffer_write: worst slack 5.870 ns over 336 pins, u_core/u_link_rx/buffer_data[17]$_DFF_PN0_/Q to u_core/g_channel[0].u_gearbox/u_buffer/u_macro/A_DIN[17]
    before  flow paths: table_read: worst slack 0.586 ns over 64 pins, u_core/u_desc_table/u_table/u_macro/A_DOUT[46] to u_core/u_desc_table/desc_data[46]$_DFF_PN0_/D
    after   flow paths: buffer_read: worst slack -0.569 ns over 256 pins, u_core/g_channel[3].u_gearbox/u_buffer/u_macro/B_DOUT[3] to u_core/g_channel[3].u_gearbox/head_data[3]$_DFF_PN0_/D
    after   flow paths: buffer_port_b: worst slack 5.214 ns over 80 pins, u_core/g_channel[5].u_gearbox/read_enable$_DFF_PN0_/Q to u_core/g_channel[5].u_gearbox/u_buffer/u_macro/B_MEN
    after   flow paths: buffer_write: worst slack 5.870 ns over 336 pins, (same path)
    after   flow paths: table_read: worst slack 0.586 ns over 64 pins, (same path)

The table's pins are all on ``core_clk``, so the table was never under the
exception. The write port keeps its 10 ns ``link_clk`` check, as in func.

Two checks now hold the constraints to this. The global placement stage
stops on an SRAM data output or address, enable or data input that has no
timed setup path; pins that are tied, open, clocks, or without a check in
the macro's view (the static ``A_BIST_EN`` and ``B_BIST_EN``) are passed
over. On the old constraints it stopped with::

    Error: SRAM pin u_core/g_channel[0].u_gearbox/u_buffer/u_macro/A_BIST_DIN[16] has no timed setup path
    Error: SRAM pin u_core/g_channel[0].u_gearbox/u_buffer/u_macro/B_DOUT[16] has no timed setup path
    Error: 752 of 1302 SRAM pins have no timed setup path

and now it reads ``checked: 1302 SRAM pins have timed setup paths, worst
slack 0.605 ns; 17 without a check in their view``. ``make
check-exceptions`` (``scripts/exception_census.tcl``, part of ``make
ci-flow``) lists the 32 exceptions of the implementation constraints, times
every path bare, counts the endpoints under each, and fails on any path
under one that runs between ``core_clk`` clock pins and data pins of func
or bist (registers and macro pins). On the old constraints::

    census: 27 set_false_path -setup -from core_clk -through 2021 objects: 5426 endpoints, 512 functional core_clk paths
    census:    max u_core/g_channel[0].u_gearbox/u_buffer/u_macro/B_DOUT[0] to u_core/g_channel[0].u_gearbox/head_data[0]$_DFF_PN0_/D
    census: 28 set_false_path -setup -to core_clk -through 8432 objects: 6862 endpoints, 496 functional core_clk paths
    census:    max u_core/g_channel[6].u_gearbox/read_enable$_DFF_PN0_/Q to u_core/g_channel[6].u_gearbox/u_buffer/u_macro/B_MEN
    Error: 1008 functional core_clk paths lie under exceptions

On the fixed constraints no exception holds such a path:

=====================================================  ==========  ==========
Exceptions (flow mode)                                 Count       Endpoints
=====================================================  ==========  ==========
Test pins: hold, and to the outputs                    2           14,596; 16
``trigger`` and ``rst_n`` bound and hold               2           1; 1
``irq`` bound and hold                                 2           1; 1
Unrelated clock pairs, bound and hold                  20          0 to 6,344
Link and SPI registers in scan, ``link_clk``           2           4,913; 6,364
Link and SPI registers in scan, ``spi_sclk``           2           150; 203
``ser_clk`` bound                                      1           1
Scan outputs to the serializer pins                    1           16
=====================================================  ==========  ==========

Every exception keeps its written reason in the constraints. The fault is
finding R4-7 of the design review.

Placement
---------

``make place`` with the fixed constraints, release 1.0's floorplan and
settings, scan flops, clock gates and ideal clocks:

======================  =====================  =====================
Group (func)            Before (ec575c9)       After (4a4b6bf)
======================  =====================  =====================
Buffer reads            -0.569 ns, 68 ends     0.552 ns
Resampler loop          0.883 ns               0.938 ns
Table reads             0.586 ns               0.569 ns
Others                  0.771 ns               0.787 ns
WNS, TNS (func)         -0.569, -13.562 ns     0.552, 0.000 ns
WNS, TNS (bist)         -0.569, -27.076 ns     0.552, 0.000 ns
======================  =====================  =====================

The placed WNS is within the 5% of the period that the plan allows before
the clock tree, with margin. Once the placer saw the reads, it put
``head_data`` and the BIST capture register of every bit beside its
``B_DOUT`` pin.

The plan's next step, the floorplan script standing both capture registers
of each bit in the two rows at the pin edge and fixing them there, was
tried as well (``build/flow_pin``, not kept). The buffer reads gained
0.036 ns (0.588 ns), but the fixed registers pulled the reset tree, which
the timing-driven placer strings as a chain of buffers, so the recovery
checks into channel 7's ``head_data`` failed by up to 1.376 ns, with 188
failing endpoints. Placement alone already gives each read a wire of under
1 ps after routing (table below), so the step was dropped and the BIST
compare keeps its RTL.

Clock lead and the worst read
-----------------------------

The clock tree still hangs each SRAM's ``core_clk`` pins behind one buffer
of their own, ``SRAM_CLOCK_LEAD`` (0.7 ns) ahead of the registers around the
macro, so ``B_CLK``, ``B_BIST_CLK`` and ``A_BIST_CLK`` of each buffer, and
``A_CLK`` with ``A_BIST_CLK`` of the table, share one net. ``make
check-macro-clocks`` confirms this on the routed layout (record *SRAM clock
pair check*). The measured read needs no lead for 0.4 ns: its capture
register runs 0.40 ns behind ``B_CLK`` and the read keeps 1.010 ns, so
without the lead it would keep about 0.61 ns. The lead is left at 0.7 ns,
because the paths into the macros have more to give (``B_MEN`` and
``B_REN`` 2.475 ns, table inputs 3.598 ns).

``make report-read-terms`` splits the worst buffer read in func. Before is
the first route's routed database and sign-off parasitics (clean clone of
39d8561), after is the route of af65c7c below. Times are in ns.

===============================  ================  ================
Term                             First route       After the fix
===============================  ================  ================
Worst read                       channel 3, bit 4  channel 1, bit 18
Clock at ``B_CLK``               1.9465            1.4878
Read access                      5.5926            5.6854
Wire and buffers                 1.0768            0.0007
Clock at the capture register    2.3264            1.8841
Setup                            0.6039            0.3228
Uncertainty                      0.2000            0.2000
Reconvergence pessimism          0.1683 (credit)   0.1560 (credit)
OCV in the slack                 -0.4188           -0.3392
Slack                            -0.2585           1.0100
===============================  ================  ================

Before, a ``sg13g2_buf_1`` drove a long wire to ``head_data`` (0.98 ns), and
its slow edge raised the register's setup to 0.60 ns. After, the register
stands at the pin. Sign-off's own figure for the first route was -0.25952 ns.

Routing and the ECO's parasitics
--------------------------------

The first route with the fixed constraints (``make route``, 8 threads) gave
these sign-off figures (``signoff run --only slack,electrical``):

- func: -0.202 ns, one endpoint, channel 7's
  ``u_lookahead/read_select[5]`` to ``u_resampler/ui1_pointer[3]``.
- bist: -0.343 ns, three endpoints, ``u_mbist/expected_even[1]`` to
  ``u_mbist/fail_q[0]``.
- Hold 0.016 ns, SRAM reads 1.010 ns, electrical checks passed.

Both misses ran through small cells on long wires (a ``sg13g2_nand3_1``
driving 86 fF in 1.57 ns, an ``sg13g2_inv_1`` driving 159 fF), which the
routed ECO should have sized. The ECO timed on the router's own extraction,
which reads the resampler path at +0.298 ns. That extraction puts the bond
pad into each port's net, the ``core_clk`` port included, so the clock's
common path is 1.7 ns long and its reconvergence pessimism 0.349 ns, where
sign-off has 0.175 ns; its wire loads were also about 12% lower. Commit
af65c7c has the ECO read sign-off's parasitics of the filled layout (a
``parasitics`` run of the sign-off configuration on ``12_final``, slow and
fast). The ECO then started from -0.201 ns, as sign-off read it, resized 13
cells and added 96 hold buffers::

    eco: flow slow, WNS -0.201 ns, TNS -0.201 ns, hold 0.140 ns   (on sign-off's parasitics)
    Iter 0: WNS -0.681 with the 0.05 ns margin ... final: 0.065, 0 violating endpoints

Sign-off on the result (``build/so_route2``)::

    PASS  electrical   28 of 28 items passed
    figures: period_ns=6.6666 setup_slack_ns=0 hold_slack_ns=0.038327

The setup figure is 0 because the lockup latch behind ``ser_clk_q``
borrows time, as in release 1.x. The only failure of that run was the
pending row for slack, which then had nothing to hold.

=======================================  =================  =================
Figure (slow corner unless named)        First route        After the fix
=======================================  =================  =================
Setup outside latches, func              -0.202 ns          0.196 ns (credit outputs)
Setup outside latches, bist              -0.343 ns          0.196 ns
Resampler loop (channel 7)               -0.202 ns          0.209 ns
Table BIST address (bist)                not reported       0.197 ns
SRAM buffer read, func and bist          1.010 ns           1.010 ns
SRAM table read                          1.061 ns           1.044 ns
SRAM port B inputs                       2.477 ns           2.475 ns
SRAM table inputs                        3.576 ns           3.598 ns
SRAM buffer write                        5.143 ns           4.794 ns
Hold, all corners                        0.016 ns           0.038 ns
=======================================  =================  =================

The resampler loop keeps 0.209 ns with its RTL unchanged. It read -0.202 ns
only where the ECO had not sized its cells, so no change to the loop was
made (finding R4-1). Global routing left one gcell edge one track over the
capacity that the layer adjustments keep in reserve, with free tracks on
it, and no edge over its real capacity.

Not done here
-------------

The pinned placement was judged at placement only. The lead was not
trimmed to each macro's measured need, since every SRAM path keeps more
than 0.4 ns with the common setting.
