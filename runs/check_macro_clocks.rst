SRAM clock pairs on the routed layout
=====================================

The Liberty views of both SRAMs time a read's data output only from the read
clock pin, while a BIST read launches from the BIST clock pin. A BIST read is
therefore timed right only when both pins of a macro are on one net. The clock
tree takes every core_clk pin of a macro off its net and hangs it back behind
one buffer of its own (see Clock trees and their repairs, section SRAM clock
pins), so the pairs below should share that buffer's output net. The buffer's
``A_CLK`` is its write clock on ``link_clk`` and has no pair.

=================================  =========  ===========================================  =============================
Master                             Instances  Path                                         Pins on one net
=================================  =========  ===========================================  =============================
RM_IHPSG13_2P_256x32_c2_bm_bist    8          ``u_core/g_channel[N].u_gearbox/u_buffer``   ``B_CLK``, ``B_BIST_CLK``
RM_IHPSG13_1P_256x64_c2_bm_bist    1          ``u_core/u_desc_table/u_table``              ``A_CLK``, ``A_BIST_CLK``
=================================  =========  ===========================================  =============================

The check
---------

You run the check with ``make check-macro-clocks``. It is one of the own
checks, reads ``final.def`` of the flow's build folder and takes the masters'
names from ``BUFFER_MACRO`` and ``TABLE_MACRO`` of the flow settings. The
expected counts are options of the script (``--buffers 8``, ``--tables 1``).
It takes about 8 s.

The script reads every statement of the DEF's COMPONENTS and NETS sections
and compares their number with the count in each section's header. It finds
every instance of the two masters and the net of each paired pin, prints one
line per macro with its net and ends with a PASS or FAIL line. It fails when
a pair is on two nets, a pin has no net or more than one, a master has no
instance, the count of a master differs from the expected one, or a line of
either section cannot be parsed. A missing DEF fails too.

The DEF reader is shared with the signal layer check, which now also fails
on a NETS line that it cannot parse. On the current layout that check printed
the same counts as before (33770 nets, 560278 routed segments) and passed.

Result on the current layout
----------------------------

The check ran on the layout under ``build/flow`` at the time of this run
(``final.def``, written at 23:40 on 21 December, SHA-256 ``abeba09f...``).
Nothing in that folder names the commit that built it, and it is older than
commit 4a4b6bf, which changed the implementation constraints. Every pair is on
the output net of its macro's clock buffer::

    macro clocks: u_core/g_channel[0].u_gearbox/u_buffer/u_macro B_CLK and B_BIST_CLK on u_core_g_channel_0_u_gearbox_u_buffer_u_macro_core_clk_buffer_out
    ...
    macro clocks: u_core/u_desc_table/u_table/u_macro A_CLK and A_BIST_CLK on u_core_u_desc_table_u_table_u_macro_core_clk_buffer_out
    macro clocks: PASS, 9 macros with read and BIST clocks on one net each

Broken copies
-------------

Each copy was made from that ``final.def`` by a small Python script that is
not kept, and was checked with
``make check-macro-clocks BUILD=build/macro_clocks/COPY``. Every run exited
non-zero.

==========  ==========================================================  ====================================
Copy        How it was made                                             Result
==========  ==========================================================  ====================================
current     unchanged                                                   PASS, 9 macros
bist        channel 5's ``B_BIST_CLK`` taken off its clock buffer's     FAIL, 1 fault
            net and added to ``clknet_leaf_156_u_core__1645_``, the
            net of its ``A_CLK``
table       the table macro's component line removed and the            FAIL, 1 fault
            COMPONENTS count lowered by one
buffer      channel 5's buffer macro removed in the same way            FAIL, 1 fault
netline     the closing parenthesis of the table's ``A_BIST_CLK``       FAIL, 3 faults
            cut from its net's first line (line 705976)
==========  ==========================================================  ====================================

The fault lines were these::

    macro clocks: u_core/g_channel[5].u_gearbox/u_buffer/u_macro B_CLK on u_core_g_channel_5_u_gearbox_u_buffer_u_macro_core_clk_buffer_out, B_BIST_CLK on clknet_leaf_156_u_core__1645_
    macro clocks: FAIL, 1 fault with 9 macros found

    macro clocks: no instance of RM_IHPSG13_1P_256x64_c2_bm_bist, 1 expected
    macro clocks: FAIL, 1 fault with 8 macros found

    macro clocks: 7 instances of RM_IHPSG13_2P_256x32_c2_bm_bist, 8 expected
    macro clocks: FAIL, 1 fault with 8 macros found

    macro clocks: NETS line 705976: expected ')', found '+': - u_core_u_desc_table_u_table_u_macro_core_clk_buffer_out ( u_core_u_desc_table_u_table_u_macro_core
    macro clocks: u_core/u_desc_table/u_table/u_macro A_CLK has no net
    macro clocks: u_core/u_desc_table/u_table/u_macro A_BIST_CLK has no net
    macro clocks: FAIL, 3 faults with 9 macros found

On the netline copy the signal layer check failed as well, with the same
NETS line and ``signal layers: FAIL, 1 fault in the NETS section``.

Not checked
-----------

A pin on two nets, a missing END line, a wrong section count and a missing
semicolon were seen to fail only on small hand-written DEFs, not on a copy of
the layout. Via names in the wires are accepted as any name and are not
looked up in the LEF. The check does not follow the shared net back to
``core_clk``, and it has not run on a layout built after the constraint
change nor in a whole ``make own-checks``.
