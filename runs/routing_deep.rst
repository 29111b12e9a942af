First route of the deep-buffer derivative
=========================================

The deep part's first full pass, ``make PART=deep route gds`` in
``build/deep`` on commit 0e7b211, from the placement of *Placement of the
deep-buffer derivative*: clock tree, global route with its repairs and the
held-pin drive, detailed route, fill cells, the routed ECO on sign-off's
parasitics, and the GDS with seal ring and fill. Backend stages ran on 8
threads. No setting was changed between placement and this run.

Stages
------

=====================================  ==========================================
Stage                                  Result
=====================================  ==========================================
clock tree, flow slow / fast           WNS -0.456 ns (credit outputs), hold 0.108 / 0.037 ns
global route, flow slow / fast         WNS -0.162 ns, TNS -1.801 ns, hold 0.153 / 0.044 ns
global route overflow                  2,475 gcell edges over the adjusted capacity by
                                       7,984 tracks, none beyond the free tracks
held-pin drive                         53 pins, each on its own ``sg13g2_buf_2``
detailed route                         0 violations, 0 antennas, 29 s
routed ECO                             0 router markers, 0 antennas, 1,604 nets routed again
=====================================  ==========================================

The clock tree balances the deep buffers' ``B_CLK`` with the registers
around them (``MACRO_CLOCK_LEADS``): after the tree their leads are -0.051 to
0.104 ns, and the table's ``A_CLK`` keeps 0.705 ns. On the final layout
``make PART=deep check-macro-clocks`` passes, with every read and BIST clock
pair on one net and the buffers' ``B_CLK`` leads at -0.043 to 0.105 ns, the
table's at 0.758 ns. The credit registers and
the link input registers hang on short branches from the link clock mux's
output, 0.13 to 0.43 ns later than the 1.35 ns asked for, since the mux's
own output already arrives late on a tree that reaches both streets.

Routed timing
-------------

On sign-off's parasitics of the final layout (``make route``'s reports):

=========================  =============  =============  =============
Mode, figure               slow           typical        fast
=========================  =============  =============  =============
func setup, as constrained -1.562 ns      0.000 ns       0.000 ns
func setup TNS             -29.976 ns     0              0
bist setup                 -1.562 ns      0.000 ns       0.000 ns
shift setup                0.000 ns       0.000 ns       0.000 ns
hold, every mode           0.164 ns       0.110 ns       0.057 ns
=========================  =============  =============  =============

The failing endpoints at the slow corner are in three groups::

    u_core/u_credit_return/data_credited[5][6]$_DFFE_PN0P_/D   -1.562   (link_clk, from channel 7's read_pointer_link)
    u_core/u_credit_return/credit_kind$_DFF_PN0_/D             -1.423
    u_core/g_channel[3].u_gearbox/read_pointer[9]$_DFFE_PN0P_/D -0.790  (core_clk, from the resampler's ui1_pointer)
    u_core/g_channel[3].u_channel/u_resampler/window_low[27]    -0.471

Every one of these paths carries a long net driven by a one-unit buffer that
the repairs on the global routes put in: ``max_cap24520`` (``sg13g2_buf_1``)
drives 0.439 pF with a 2.76 ns slew on the credit path, and ``rebuffer23590``
(``sg13g2_buf_1``) 0.405 pF with 2.55 ns on channel 3's read pointer. On the
global routes the same paths missed by 0.162 ns at the worst, so the routed
wires of these nets are far longer than their global routes. The credit
return stands south of the east column, while the link-side read pointers of
the north street's channels stand in that street, so its inputs cross the
congested mouth of the gap between the columns onto the table street, where
the global route left the most overflow. The `routed picture
<routed_deep_small.png>`_ shows the layout.

Cause and next step
-------------------

Detailed routing was started with 7,984 tracks over the adjusted capacity,
where the plan asked for no overflow; the router cleared every violation,
but by detours on the nets through the hot spots, which the repairs had
sized for their global routes. The next run should take the overflow at the
gap's mouth off before routing: the credit return and the fill monitor
guided into the west band beside the link logic, which feeds them, or a wider
gap at row A, and repairs that re-estimate the nets on the detailed routes
before the ECO. No path asks for a register stage in the RTL.

Not done
--------

Sign-off was not run on this layout. The ECO stage's own closing report
(flow slow -0.840 ns on its extraction) and the routed reports above are
the only timing of the routed layout. The GDS was streamed, sealed and
filled by ``make gds``, and the kit's density rules pass on it (``make gds``,
329 s). The keep-out check of the GDS, DRC beyond density, and LVS were not
run.
