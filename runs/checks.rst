Own sign-off checks
===================

The sign-off command times pg_chip, checks its layout and runs the
testbench on its netlists. Five things are left to the project: a shift
through every scan chain, a four-state look at the control outputs after
reset, the 0.4 ns setup target on the SRAM paths, the clock insertion and the
lead of the SRAM clocks, and the current density of the supply grid and pads.
A script of its own covers each.

Every check prints its progress and ends with one line that starts with its
name and PASS or FAIL, and it exits non-zero on a failure. A missing input, a
line that the script cannot read and a run past its time limit are failures
too. You run them all with ``make own-checks``, which goes on after a failure
and counts the failed checks, or one at a time by its target. Outputs go to
``build/checks/``.

================  ===================================  ======================================  ======================
Target            Script                               Reads                                   Limit
================  ===================================  ======================================  ======================
check-scan        ``scripts/scan_shift_sim.py``        final netlist, ``scan_chains.txt``      exact shift
check-reset       ``scripts/reset_xcheck``             ``rtl/``, ``tests/xcheck/``             no X or Z
check-sram-slack  ``scripts/sram_slack.tcl``           routed database, func and bist SDC      0.4 ns setup
check-clock-tree  ``scripts/clock_tree_report.tcl``    routed database, func SDC               300 ps skew
check-supply-em   ``scripts/supply_em.py``             sign-off current files, technology LEF  LEF limits, pad rating
================  ===================================  ======================================  ======================

The scan check takes ``build/flow/final.v``, else the netlist of the final
stage, else ``12_final.v``, and before routing a netlist that the router
writes from ``8_detail_place.odb``. The timing checks take the final stage's
database, else ``12_final.odb`` or ``11_detail_route.odb``. They read
signoff's SPEF of a corner where it is newer than the database, and otherwise
extract the database with the flow's RC rules. No check starts a flow stage.


Results
-------

The checks ran on three routed layouts of the flow, built at 07:06, 07:36
and 08:05. The 07:36 layout has a rebuilt clock tree and 8 pF on the credit
outputs, and the 08:05 layout a tree that keeps the clock multiplexers whole
and pulls the credit registers ahead. The final stage is ``13_eco``, and the
sign-off layout ``12_final``.

================  ====================================  ====================================  ==================================
Check             07:06                                 07:36                                 08:05 (latest)
================  ====================================  ====================================  ==================================
check-scan        FAIL, chain 0                         FAIL, chains 0, 1, 5, 10, 11, 15      FAIL, chain 11
check-reset       PASS                                  PASS                                  PASS
check-sram-slack  PASS, worst 0.977 ns                  PASS, worst 0.631 ns                  PASS, worst 0.538 ns
check-clock-tree  FAIL, core_clk skew 351 ps            PASS, core_clk skew 233 ps            PASS, core_clk skew 290 ps
check-supply-em   PASS, worst 11.2% of a limit          PASS, worst 12.9% of a limit          PASS, worst 14.0% of a limit
================  ====================================  ====================================  ==================================

Two faults of the design stopped the scan check, one in the clock tree and
one in the RTL. The tree's is mended in the latest layout, the RTL's is not.
``make own-checks`` ended with ``own checks: 1 of 5 failed`` there. Before
08:05 the clock check counted every register of a clock. Since then the
registers that launch an output port are reported apart and left out of the
skew, because the flow now pulls the credit registers 0.28 ns ahead of the
link clock's other registers on purpose (with them, ``link_clk`` would show
311 ps).


Scan shift
----------

The check drives ``test_mode``, ``test_se`` and ``rst_n`` high, clocks
``core_clk`` at 40 ns and puts a random word (seed 1) on ``link_data[15:0]``
10 ns after every rising edge. It strobes ``ser_data[15:0]`` 25 ns after the
edge, as the tester does. The simulator runs the netlist in four states from
X with the kit's cell models, so a flop that no data reaches stays X at the
output.

The expected length of each chain comes from the clock edge of every cell.
The check follows each cell's clock pin back to the ``core_clk`` port through
buffers, inverters, clock gates and the clock multiplexers (in test mode their
``A1`` input), and counts the inversions. A flop takes its input at the next
edge of its own polarity after the value arrives, and a lockup latch passes it
while its gate pin is low. So a lockup latch adds no cycle, and a chain that
starts on a falling-edge flop is one cycle shorter than its flop count. The
shift lasts the longest chain plus 64 cycles, and every chain must give back
the input, bit for bit, delayed by exactly its length. A chain fails at once
when the clock of one of its cells cannot be traced to ``core_clk``, and the
check also fails when a scan flop of the netlist is in no chain or a listed
cell is missing.

On the layout of 07:36 the 7,274 flops stood in 16 chains of 454 or 455
flops with 19 lockup latches. Ten chains shifted exactly after their length
in a 520-cycle run of 4.6 s. Six did not::

    scan shift: chain  0 FAIL, no clock from core_clk to cell
        u_core/g_channel[5].u_gearbox/write_address[3]$_DFF_PN0_: clock pin A1
        of sg13g2_mux2_2 clone_1_u_core_u_clock_reset_u_link_clock_mux_u_cell
        is unconnected
    scan shift: FAIL, chains 0, 1, 5, 10, 11, 15 of 16 do not shift

The tree builder had cloned the link clock multiplexer once and the SPI clock
multiplexer nine times, and every clone lacked its ``A1`` input, the
``core_clk`` side that test mode selects, so the registers behind a clone got
no clock in scan. With ``A1`` of each clone joined to the net of the
original's ``A1`` in a copy of the netlist, 15 chains shifted exactly and
chain 11 failed. The flow of 08:05 builds the tree without copying the
multiplexers, and there too only chain 11 fails, in a run of 3.5 s::

    scan shift: chain 11 FAIL, 27 of 65 bits wrong, first at cycle 457 (0 for 1)

Chain 11 holds the flops of the core and link reset synchronizers. Their
asynchronous clear is ``rst_n & ~datapath_reset``, and DATAPATH_RESET comes
from the CONTROL register, which is itself a scan flop. During a shift every
pattern bit passes through that register, and each 1 clears both
synchronizers, so the chain loses bits whatever the pattern. The same fault
broke chain 0 of the layout of 07:06 and chain 11 of the placed layout of
06:27. With the clear net of the synchronizers held high in the testbench,
that chain shifted exactly after 455 cycles, which confirms the cause. The
fix belongs in ``rtl/pg_clock_reset.sv``, as the SPI frame logic already
does for ``spi_cs_n``::

    assign datapath_rst_async_n = rst_n & (test_mode | ~datapath_reset);

Apart from these two faults no chain lost a bit, in the placed or in the
routed netlists, so the zero-delay simulation shows no race behind the tree.


Reset X check
-------------

The testbench ``tests/xcheck/pg_chip_xcheck_tb.sv`` starts the RTL with every
register X, runs ``core_clk`` at 7.27 ns and ``link_clk`` at 10 ns, holds
``rst_n`` low for 8 core cycles and releases it. It then samples the control
outputs (``credit_valid``, ``credit_kind``, ``credit_channel``, ``ser_valid``,
``ser_clk``, ``spi_miso``, ``irq``) 0.5 ns after every core clock edge for 400
cycles. ``spi_sclk`` stays low and ``spi_cs_n`` high, because the SPI frame
logic is cleared by ``rst_n`` and chip select without a clock. The runner
runs it in func and in bist mode and fails on any X or Z sample. It also
fails when no output was X before reset, since such a run could not show an
X. Both modes took 0.2 s. In each, 6 of the 7 outputs were X before reset
and none was X or Z in any of the 800 samples after it.


SRAM path slack
---------------

The check times the routed database at the slow corner in func and bist with
propagated clocks, the mode constraints (5% OCV, 0.2 ns setup uncertainty)
and extracted parasitics. It reports the worst setup path of each group of
SRAM pins and fails below 0.4 ns, the specification's target for the
functional SRAM paths.

==============  =========================================================  =========  =========
Group           Pins                                                       func (ns)  bist (ns)
==============  =========================================================  =========  =========
buffer read     ``B_DOUT`` of the 8 buffers, to their capture registers    0.651      0.538
table read      ``A_DOUT`` of the table, to its capture registers          1.162      1.162
buffer write    ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``                4.766      4.766
buffer port B   ``B_ADDR``, ``B_MEN``, ``B_REN``                           5.324      5.324
table access    ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``     4.894      4.894
==============  =========================================================  =========  =========

These are the figures of the latest layout. The worst read path in bist runs
from ``g_channel[1]`` buffer ``B_DOUT[2]`` to ``u_mbist/buffer_capture[34]``,
and in func from ``g_channel[0]`` ``B_DOUT[0]`` to ``head_data[0]``. The
worst read slack fell from 0.977 ns at 07:06 to 0.631 ns at 07:36 and
0.538 ns at 08:05, 0.14 ns above the target. All figures rest on the macros'
own Liberty views and are estimates. The parasitics came from the router's
extraction, because no signoff SPEF was newer than the database.


Clock tree
----------

The check times the routed database in func with propagated clocks, once at
the slow and once at the fast corner. For ``core_clk``, ``link_clk``,
``spi_sclk`` and ``ser_div_clk`` it prints the insertion delay at the register
clock pins (minimum, maximum and mean, from the clock port), the earliest and
latest register, and the insertion at the SRAM clock pins. It also prints how
far each SRAM's read clock (``B_CLK`` of a buffer, ``A_CLK`` of the table)
runs ahead of the mean of its capture registers on the same clock.

Skew is the spread of insertion delay over all registers of a clock, which
bounds the skew between any launch and capture register. The budget is
300 ps for every clock. It is set by the core clock, whose tightest
functional path, the resampler's one-cycle phase loop, had 0.59 ns of setup
slack at placement with ideal clocks. A skew of 300 ps leaves that loop half
its slack. The other clocks run at 10 ns and slower, where 300 ps is a
smaller share of the period. The SRAM clock pins, the registers that launch
an output port and the lockup latches are left out. The first two are early
on purpose (the port registers are held to the sign-off command's own port
rule), and the latches serve only scan. The port registers' insertion is
printed apart.

=============  =======  ======================  =========  ===============  ===============  =========
Clock          Corner   Insertion (ns),         Skew (ps)  Port registers,  SRAM pins,       Registers
                        min / max / mean                   mean (ns)        mean (ns)
=============  =======  ======================  =========  ===============  ===============  =========
core_clk       slow     4.205 / 4.495 / 4.346   290        4.290            3.959            5,307
core_clk       fast     1.761 / 1.872 / 1.820   111        1.797            1.663            5,307
link_clk       slow     3.576 / 3.655 / 3.628   79         3.345            3.628            1,502
link_clk       fast     1.484 / 1.522 / 1.503   38         1.386            1.504            1,502
spi_sclk       slow     3.117 / 3.146 / 3.139   29         3.146                             56
spi_sclk       fast     1.282 / 1.294 / 1.291   12         1.294                             56
ser_div_clk    slow     6.054 / 6.059 / 6.056   4          6.038                             16
ser_div_clk    fast     2.535 / 2.538 / 2.537   3          2.532                             16
=============  =======  ======================  =========  ===============  ===============  =========

The table gives the latest layout. The core clock keeps 10 ps of its budget
at the slow corner. Its latest register stands behind a lookahead entry's
clock gate (``g_channel[7]`` ``g_entry[4].stored[39]``, 4.495 ns) and its
earliest is ``g_channel[1]`` lookahead ``write_select[1]`` (4.205 ns). At
07:06 the core clock missed the budget with 351 ps, again with its latest
register behind an entry's gate (``g_channel[3]`` ``g_entry[1].stored[13]``),
and the tree of 07:36 brought it to 233 ps.

The SRAM read clocks lead their capture registers by 0.250 to 0.445 ns
(mean 0.373) at the slow corner and by 0.134 to 0.176 ns at the fast one,
against the plan's 0.4 ns. The lead is reported and not judged.


Supply electromigration
-----------------------

The sign-off command's ir check writes the current of every resistor of
the VDD and VSS grids (``ir/NET.current.csv``, in amperes) at the power of
its workload, fed from the four bond pads of each net. The check reads those
files with the DEF of the same run, and fails unless that DEF is the one that
``signoff/pg_chip.toml`` names. Each wire segment is matched to the special
wire it lies on, and its current is compared with the layer's
DCCURRENTDENSITY in the technology LEF times the wire's width across the
current. The segments through a via array are summed and compared with the
cut layer's limit times the cut count. Segments inside cell and macro pins,
and the connections from rails to pins, belong to the cells' and macros' own
layouts and are only counted.

The kit states no current rating for its supply pads, so the check derives
one from the kit's layout of each pad cell. It cuts the pad's supply metal
between the port at its bond edge and the first port towards the core with
lines parallel to the bond edge, and takes the least sum over all lines of
each layer's width times its limit. The current of a pad is the current
leaving its bond pad.

==================  =============================================  ==========
Pad cell            Narrowest section                              Rating
==================  =============================================  ==========
sg13g2_IOPadVdd     55.0 um of TopMetal2, 58.5 um from the bond     880 mA
sg13g2_IOPadVss     55.4 um of Metal2, 97.5 um from the bond        111 mA
==================  =============================================  ==========

The VSS pad is the weaker because its supply passes the I/O supply rails,
which fill Metal3 to TopMetal1 across the whole cell, on Metal2 alone.

The signoff run on the latest layout (``--only power,ir`` into
``build/checks/so_ir``, 111.9 mW in all) drew 31.8 mA on each of VDD and
VSS. The check matched every via segment to an array of the grid, and of
about 272,000 segments on each net it judged 185,618 (VDD) and 182,459 (VSS)
wire segments. The rest lie in cell and macro pins.

==========  ======================  ==========  ===================================
Net         Part                    Use         Worst place
==========  ======================  ==========  ===================================
VDD         pads                    1.5%        ``u_pad_vdd_east``, 12.9 of 880 mA
VSS         pads                    11.5%       ``u_pad_vss_north``, 12.8 of 111 mA
VDD         ring                    4.4%        TopMetal1, 6.6 of 150 mA
VSS         ring                    3.5%        TopMetal2, 5.7 of 160 mA
VDD         Metal1 rail             14.0%       0.061 of 0.44 mA
VSS         Metal1 rail             12.6%       0.055 of 0.44 mA
VDD         TopVia1 array           3.5%        6 cuts, 0.29 of 8.4 mA
VSS         TopVia2 pad link        1.1%        80 cuts, 8.7 of 800 mA
==========  ======================  ==========  ===================================

At 07:06 (50.1 mW, 30.4 mA a net) the worst figures were 11.2% of a limit
and 11.2% of a pad's rating, and at 07:36 12.9% and 11.5%.

The limits are those of the SG13G2 Process Specification, section 2.15
(Maximum Current Densities), for 11 years at 105 C. The currents come from
the workload at the typical corner. Neither is scaled to the 125 C of the
slow corner, and the pads' own I/O current and the IOVDD and IOVSS nets are
not analysed.


Failing demonstrations
----------------------

Each check was seen to fail once on a bad input. The scan, timing and
current files of the table are those of the layout of 07:36.

================  ==================================================  ======================================================  ====
Check             Bad input                                           What it printed                                         Exit
================  ==================================================  ======================================================  ====
check-scan        copy of ``13_eco.v`` with the scan inputs of two    ``chains 0, 1, 3, 5, 9, 10, 11, 15 of 16 do not         1
                  flops in chains 3 and 9 swapped                     shift``, chains 3 and 9 added by the swap
check-reset       copy of the RTL without the reset of STATUS         ``unknown after reset: irq in func (796 of 800          1
                  (``pg_register_file.sv``)                           samples), irq in bist (796 of 800 samples)``
check-sram-slack  ``SRAM_SLACK_TARGET=1.0``                           ``bist buffer_read: FAIL, worst 0.631 ns``              1
check-clock-tree  ``CLOCK_SKEW_BUDGETS`` of 10 ps for every clock     ``7 items failed``                                      1
check-supply-em   current files scaled by 40                          ``VDD TopMetal1: FAIL, 264.800 mA of 150.000 mA`` and   1
                                                                      all four VSS pads over 111 mA
================  ==================================================  ======================================================  ====

The bad copies lie in ``build/checks/faults/`` and are not kept. You repeat a
demonstration with the variable of the target, for example
``make check-scan SCAN_NETLIST=build/checks/faults/scan_swapped.v`` or
``make check-reset XCHECK_RTL=build/checks/faults/xcheck/rtl``. The scan check
also failed on its own when the flow had rewritten ``scan_chains.txt`` and
not yet the routed netlist: ``12 listed cells not in the netlist``.


Not checked
-----------

Hold on the SRAM paths, all other slack and the clocks' port rules are the
sign-off command's. The scan check covers shift only, with no capture cycle
and no pattern from a test generator. The EM limits are not derated for
temperature, and the bond wires and the package are not covered.
