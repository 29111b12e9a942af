Spare cell checks
=================

Release 2.1 places clusters of spare cells over the standard-cell area, so
that a later functional change can be made on Metal1 to Metal5 alone (the
architecture plan, section Spare cells and metal-only changes). The insertion
step adds them at the end of scan stitching, after the chains are built. Each
cluster contains the cells below. Every input is tied low by one of the
cluster's own tie cells, with at most 8 inputs on one tie, and every output is
left open. The flops' clock pins and resets are tied low with the rest.

===================  =====  ===============  ========
Master               Cells  Inputs per cell  um2 each
===================  =====  ===============  ========
``sg13g2_sdfrbp_1``  2      5                68.95
``sg13g2_nand2_1``   3      2                7.26
``sg13g2_nor2_1``    3      2                7.26
``sg13g2_inv_1``     2      1                5.44
``sg13g2_mux2_1``    2      3                18.14
``sg13g2_xor2_1``    1      2                14.52
``sg13g2_a21oi_1``   1      3                9.07
``sg13g2_o21ai_1``   1      3                9.07
``sg13g2_buf_4``     1      1                14.52
``sg13g2_tielo``     5      none             7.26
Cluster              21     39               312.08
===================  =====  ===============  ========

The cells of cluster ``NN`` are named ``spare_NN_<kind>_<i>``, where the kind
is the master without ``sg13g2_`` (``spare_07_nand2_1_2``), and its tie nets
``spare_NN_low_<t>``. The checks use these names to group the cells into
clusters and to count each cluster's cells, and for nothing else.

Running the checks
------------------

You run ``make check-spares`` on the stitched layout
(``$(BUILD)/7_scan_stitch.def``). CI runs it in ``make ci-flow`` after the
floorplan and scan check. ``make check-spares-routed`` runs the same checks on
``$(BUILD)/final.def`` together with the free loads of the trees, and is one
of the own checks. Both call ``scripts/check_spares.py``, which reads the DEF,
the LEFs and ``MACRO_HALO`` from the flow settings, prints a pass or FAIL line
for each check and exits with 1 on any failure. A missing file, any DEF line
that the shared DEF reader cannot parse, and a layout without spare cells all
fail. A run takes about 1.5 s on the stitched layout and 8 s on the routed
one.

=================================  =================================================================
Check                              Passes when
=================================  =================================================================
clusters                           every cluster has the 21 cells above, numbered from 00 without gaps
places                             no spare cell's box overlaps the keep-out (the placement blockage
                                   at the core's northeast corner), the corridor (the other
                                   placement blockages) or a macro grown by ``MACRO_HALO``
reach                              every function register's centre is within 150 um of the centre
                                   of a spare cell
ties                               every spare input is on a net driven by a ``sg13g2_tielo`` of its
                                   own cluster alone, and no spare tie cell has more than 8 loads
outputs                            no spare output shares its net with another pin
clock leaves (routed)              every net on a clock pin has at most 7 loads
scan enable and reset (routed)     every net from an ``SCE`` or ``RESET_B`` pin back to its root has
                                   at most 7 loads
=================================  =================================================================

A function register is any ``sg13g2_sdf*`` or ``sg13g2_df*`` cell that is
not a spare. The clock pins are ``CLK`` of flops and clock gates, ``GATE`` and
``GATE_N`` of latches and every ``*CLK`` pin of the SRAMs. A scan enable or
reset branch is walked back from each pin through ``sg13g2_buf_*``,
``sg13g2_inv_*`` and delay cells, and stops at any other driver, so it never
passes a register or a pad. Nets driven by a tie cell are neither leaves nor
branches. The loads of a net are all its pins apart from its driver. The 7
loads keep one free load on every leaf and branch (review finding R5-1), so
that a spare flop can be put on a clock, scan enable or reset net without a
new buffer.

The floorplan and scan check was changed for the spares. Its chain check now
takes every ``sg13g2_sdf*`` and ``sg13g2_df*`` cell and accepts one off the
chains only when its ``CLK`` net is driven by a tie cell and nothing else,
whatever the cell is called (review finding R5-2). Such a flop is counted as
exempt. The starting utilization is still taken from ``5_scan_swap.def``, and
a second line adds the spare cells of the placed DEF on the same free area.

Results
-------

The checks ran on the flow's build of 22 December (``7_scan_stitch.def``
written at 06:08, SHA-256 ``c0cc4ae0060b...``, ``final.def`` at 06:18,
``3386b4c3ea59...``), copied to ``build/spare_checks/flow``. The build was
made from a working tree whose insertion step was not yet committed, so no
commit names it. The flow placed 44 clusters, 42 on the 200 um grid and 2
beside registers that the grid left more than 140 um from a cluster. The plan
expected about 45. The count is reported but not held to a number, because
the reach check holds the spacing.

==================================  ==================================  ==================================
Check                               Stitched layout                     Routed layout
==================================  ==================================  ==================================
clusters                            44, 924 cells, 13,731 um2           the same
places                              0 in keep-out, corridor or halos    the same
worst register                      123.5 um, cluster 21                125.3 um, cluster 14
spare inputs tied in their cluster  1716 of 1716                        the same
spare tie cells                     220, most 8 loads                   the same
spare outputs open                  792 of 792                          the same
clock leaves                        not checked                         1137, most 7 loads
scan enable branches                not checked                         1595, most 7 loads
reset branches                      not checked                         1672, most 7 loads
==================================  ==================================  ==================================

The worst registers were
``u_core/g_channel[7].u_channel/u_lookahead/g_entry[4].stored[41]$_DFF_PN0_``
on the stitched layout and
``u_core/g_channel[3].u_channel/u_lookahead/g_entry[0].stored[15]$_DFF_PN0_``
on the routed one. The floorplan and scan check on the stitched layout
printed::

    pass  utilization 52.2% of 1.203 mm2 free after macros, 5 um halos and the keep-out (cells 0.628 mm2, core 2.430 mm2), target 52% +/- 3
    info  utilization 53.4% with the 924 spare cells of the placed layout added (13731 um2), on the same free area
    pass  7276 of 7364 flops on a chain, each once, and 88 off the chains with the clock tied (0 missing with a clock, 0 twice)

The floorplan check printed the same lines on the detail-placed layout, where
the worst register lay 125.8 um from a spare.

The free loads of release 2.0's routed layout (``build/rr/final.def``) failed,
as expected of a clock tree built with leaves of 8. That layout has no spares,
so the cluster checks failed on it as well.

=====================  ==================  ==================
Nets                   Release 2.0         Release 2.1 build
=====================  ==================  ==================
clock leaves           1200, 435 over 7    1137, 0 over 7
scan enable branches   1293, 594 over 7    1595, 0 over 7
reset branches         1353, 571 over 7    1672, 0 over 7
=====================  ==================  ==================

Faulty copies
-------------

Every check was seen to fail on a copy with one fault. The copies were
written by ``tests/spare_copies.py`` from the stitched layout
(``build/spare_checks/bad``) and from the routed layout with ``--routed``
(``build/spare_checks/bad_final``), each fault on cluster 03. Every copy
exited with 1. The lines below come from the routed copies. The stitched
copies printed the same faults, apart from line numbers and the moved
register's distance (235.9 um).

==================  ====================================================  ==================================================
Copy                Fault                                                 Failing line
==================  ====================================================  ==================================================
missing_cell        ``spare_03_nand2_1_1`` removed with its pins          cluster 03 has 20 cells, 1 nand2_1 short
keepout             ``spare_03_nand2_1_0`` moved to (1827.60, 1944.81)    1 found in the keep-out
corridor            the same cell moved to (1555.84, 1944.81)             1 found in the corridor
halo                the same cell moved 1 um east of channel 0's          1 found in the macro halos
                    buffer SRAM, at (1506.87, 779.12)
far_register        ``.../u_lookahead/count[0]$_DFF_PN0_`` moved into     worst 242.3 um, 1 beyond
                    the keep-out, 242 um from the nearest spare
untied_input        ``spare_03_nand2_1_0`` A moved to ``u_core/_0654_``   A on ``u_core/_0654_``, driven by a register's Q
tie_nine            ``spare_03_sdfrbp_1_1`` D moved to tie 0's net        ``spare_03_tielo_0`` drives 9
output_loaded       ``rebuffer1001`` A moved to ``spare_03_nand2_1_2`` Y  Y reaches ``rebuffer1001`` A
broken_line         a closing parenthesis cut from                        COMPONENTS line 55075: expected ')', found 'FS'
                    ``spare_03_xor2_1_0``'s placement
untied_flop         ``spare_03_sdfrbp_1_0`` CLK moved to a clock leaf     CLK on ``clknet_leaf_315__026_``, and that leaf
                                                                          has 8 loads
clock_leaf_eight    the mbist clock gate's CLK moved onto                 1 over, 8 loads on
                    ``clknet_leaf_0_u_core__1645_``, which had 7          ``clknet_leaf_0_u_core__1645_``
reset_branch_eight  a reset synchronizer's RESET_B moved onto             1 over, 8 loads on ``net10189``
                    ``net10189``, which had 7
==================  ====================================================  ==================================================

The stitched ``untied_flop`` copy also failed the chain check, with the spare
flop's clock on the core clock pad's net::

    FAIL  7276 of 7364 flops on a chain, each once, and 87 off the chains with the clock tied (1 missing with a clock: spare_03_sdfrbp_1_0, 0 twice)

A missing DEF failed with ``inputs read ([Errno 2] No such file or
directory ...)``, and release 2.0's stitched layout with ``0 spare cells
found``.

Not checked
-----------

The grid of about 200 um is not checked, only the reach, and the count of 45
is not a limit. A spare cell outside the core rows or overlapping another
cell is left to legalization and DRC. The tie nets are not held to their
names, and a function pin on a spare tie net passes as long as the tie keeps
8 loads or fewer. Latches are not function registers for the reach. A net
that connects to a top-level port is counted with the port as its driver
where no cell drives it. None of the 4448 leaf and branch nets of the routed
layout connects to a port.

Neither ``make ci`` nor ``make ci-flow`` ran with the new step, because both
would write into the flow's build folder. ``make own-checks`` ran only with
the list narrowed to ``check-macro-clocks`` and ``check-spares-routed``
(``own checks: 0 of 2 failed`` on the flow's build).
