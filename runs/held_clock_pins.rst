Held pins of clock-path cells
=============================

In func mode the constraints hold ``test_mode`` and ``test_se`` at 0 by case
analysis. Both reach cells on the clock networks: the select pins of the
link, SPI and serializer clock muxes, the scan enables of the 48 lookahead
clock gates and the memory BIST clock gate. The layout tool gives a net that
case analysis holds no slew, while sign-off's timer carries the net's own
slew through the pin's arcs into the cell's output. The layout tool writes
the timing model, so every such arc is a latency that the model leaves out
(Release 2.1, section Cause of the difference). This run lists
every such pin on release 2.1's and release 2.0's layouts and compares them.

The report
----------

``scripts/held_clock_pins.tcl`` runs in the layout tool as the routed
reports do. It reads a routed database, sign-off's SPEF of the slow corner
and a mode's SDC, and takes every cell with a clock on an output, or with a
clock entering it other than at a register's clock pin, as a clock-path
cell. The second rule takes in the memory BIST clock gate, whose output func
mode stops. Every input of such a cell that carries no clock and holds a
constant is listed with its net, the net's driver, its fanout and its slew.
The slew is the larger of rise and fall at the pin, read with the case
analysis taken off, because that is the slew that sign-off's timer uses.
The column arc tells whether the pin has a timing arc to an output of its
cell. Only such a pin can add slew to the clock. A pin that stays constant
with the case analysis off is marked as held by a tie.

Pins above 0.5 ns are marked ``OVER``. At a clock mux, sign-off's timer gave
the output 4.5 ps more slew than the layout tool with 0.40 ns on the select,
10 ps with 0.63 ns and 19 ps with 1.0 ns, and the last of these is the 11 ps
of link clock latency that fails the views check. At 0.5 ns the missing
latency stays near half of the check's 10 ps tolerance.

The report stops with exit code 1 on a missing input, on a mode under which
no cell drives a clock and on a held net without parasitics in the SPEF.
It writes its table to ``HELD_REPORT`` and prints each row and a summary
line. It was run with the settings of the routed reports::

    HELD_ODB=$(BUILD)/13_eco.odb HELD_SPEF=$(ROUTED_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    HELD_SDC=$(MODE_SDC_func) HELD_REPORT=build/held_pins/rel21_func_slow.txt \
    LIBS="$(CORNER_LIBS_slow_1p08V_125C)" THREADS=4 $(PNR) scripts/held_clock_pins.tcl

Each run took under 2 s.

Layouts
-------

=======  =========================================  ============  ========================================
Release  Layout                                     Final DEF     SPEF of 13_eco, slow corner
=======  =========================================  ============  ========================================
2.1      working build of main, ``make route gds``  ``3386b4c3``  ``make route`` (``2554c02b``)
2.0      clean clone of e93188a, ``make route``     ``ad418c5f``  sign-off's parasitics run (``1d1367d6``)
=======  =========================================  ============  ========================================

Both final DEFs are those of the release runs. At e93188a, ``make route``
builds sign-off's parasitics only of ``12_final`` for the ECO, and its
routed reports use the router's extraction. The SPEF of release 2.0's
``13_eco`` therefore came from the sign-off configuration's parasitics
check on 4 threads, in a folder of its own::

    signoff run signoff/pg_chip_150mhz.toml --only parasitics -D flow=build/flow -D layout=13_eco \
        -j 4 --out build/held_pins/routed_signoff

It passed 3 of 3 items in 466 s. The configuration is the same at both
commits. The rebuild of release 2.0 took about 6 minutes, and the SDC of
each release was used with its own layout.

Release 2.1
-----------

The report found 1485 clock-path cells and 53 held pins, all held by case
analysis. It closes with ``53 held pins, 3 above 0.5 ns, 1 of them with an
arc to the clock output``.

=====  ==================================================  ==============  =====  =====================  ======  ===  ====
Slew   Pin                                                 Cell            Net    Driver                 Fanout  Arc  Mark
=====  ==================================================  ==============  =====  =====================  ======  ===  ====
0.997  ``u_core/u_clock_reset/u_link_clock_mux/u_cell/S``  sg13g2_mux2_2   13498  rebuffer13547 (buf_1)  2       yes  OVER
0.997  ``u_core/u_mbist/u_clock_gate/u_cell/SCE``          sg13g2_slgcp_1  13498  rebuffer13547 (buf_1)  2       no   OVER
0.558  ``u_core/u_mbist/u_clock_gate/u_cell/GATE``         sg13g2_slgcp_1  _01_   ``_02_`` (nor2_2)      1       no   OVER
0.396  ``u_core/u_clock_reset/u_spi_clock_mux/u_cell/S``   sg13g2_mux2_1   6884   rebuffer6884 (buf_1)   1       yes
0.370  SCE of lookahead gates 0.2, 0.3, 2.0, 2.1, 2.5      sg13g2_slgcp_1  13542  rebuffer13594 (inv_1)  5       no
0.253  SCE of lookahead gates 1.4, 1.5, 3.2                sg13g2_slgcp_1  475    rebuffer475 (buf_1)    3       no
0.228  SCE of lookahead gates 2.2, 2.3, 2.4                sg13g2_slgcp_1  13539  rebuffer13591 (inv_1)  5       no
0.225  SCE of lookahead gates 0.0, 0.1, 0.4, 0.5           sg13g2_slgcp_1  9518   load_slew9518 (buf_1)  4       no
0.208  SCE of lookahead gates 3.0, 3.1, 3.3, 3.4, 3.5      sg13g2_slgcp_1  466    rebuffer466 (inv_1)    5       no
0.202  ``u_core/u_clock_reset/u_ser_clock_mux/u_cell/S``   sg13g2_mux2_2   471    rebuffer471 (buf_1)    2       yes
0.202  SCE of lookahead gate 7.5                           sg13g2_slgcp_1  471    rebuffer471 (buf_1)    2       no
0.200  SCE of lookahead gates 4.0 to 4.5                   sg13g2_slgcp_1  6888   rebuffer6888 (inv_1)   7       no
0.163  SCE of lookahead gates 6.0, 6.1, 6.3, 6.4, 6.5      sg13g2_slgcp_1  467    rebuffer467 (inv_1)    5       no
0.159  SCE of lookahead gates 1.0 to 1.3                   sg13g2_slgcp_1  13541  rebuffer13593 (inv_1)  5       no
0.155  SCE of lookahead gates 5.0 to 5.5                   sg13g2_slgcp_1  15654  fanout15828 (buf_1)    6       no
0.147  SCE of lookahead gates 7.0, 7.1, 7.2, 7.4           sg13g2_slgcp_1  10153  fanout10153 (buf_1)    5       no
0.138  SCE of lookahead gate 6.2                           sg13g2_slgcp_1  7576   rebuffer7576 (buf_1)   1       no
0.136  SCE of lookahead gate 7.3                           sg13g2_slgcp_1  6885   rebuffer6885 (inv_1)   1       no
=====  ==================================================  ==============  =====  =====================  ======  ===  ====

Slews are in ns and every value held is 0. Nets named by a number are
``netN``, the ``_01_`` and ``_02_`` of the BIST clock gate are in
``u_core/u_mbist/u_clock_gate``, and lookahead gate c.e is
``u_core/g_channel[c].u_channel/u_lookahead/g_entry[e].u_gate/u_cell``.
The fanout counts every load of the net, including loads that are not
clock-path cells.

Release 2.0
-----------

The report found 1457 clock-path cells and the same 53 held pins, all held
by case analysis. It closes with ``53 held pins, 3 above 0.5 ns, 1 of them
with an arc to the clock output``.

=====  ==================================================  ==============  =====  =====================  ======  ===  ====
Slew   Pin                                                 Cell            Net    Driver                 Fanout  Arc  Mark
=====  ==================================================  ==============  =====  =====================  ======  ===  ====
0.631  ``u_core/u_mbist/u_clock_gate/u_cell/SCE``          sg13g2_slgcp_1  9463   load_slew9463 (buf_1)  2       no   OVER
0.630  ``u_core/u_clock_reset/u_link_clock_mux/u_cell/S``  sg13g2_mux2_2   9463   load_slew9463 (buf_1)  2       yes  OVER
0.589  ``u_core/u_mbist/u_clock_gate/u_cell/GATE``         sg13g2_slgcp_1  _01_   ``_02_`` (nor2_2)      1       no   OVER
0.322  ``u_core/u_clock_reset/u_spi_clock_mux/u_cell/S``   sg13g2_mux2_2   6884   rebuffer6884 (buf_1)   3       yes
0.322  SCE of lookahead gate 7.5                           sg13g2_slgcp_1  6884   rebuffer6884 (buf_1)   3       no
0.293  SCE of lookahead gates 5.0 to 5.5                   sg13g2_slgcp_1  9641   fanout9641 (buf_1)     6       no
0.284  ``u_core/u_clock_reset/u_ser_clock_mux/u_cell/S``   sg13g2_mux2_2   9554   load_slew9554 (buf_1)  6       yes
0.284  SCE of lookahead gates 7.0 to 7.4                   sg13g2_slgcp_1  9554   load_slew9554 (buf_1)  6       no
0.258  SCE of lookahead gates 2.0 to 2.5                   sg13g2_slgcp_1  9417   load_slew9417 (buf_1)  6       no
0.204  SCE of lookahead gates 6.0 to 6.5                   sg13g2_slgcp_1  6888   rebuffer6888 (inv_1)   7       no
0.138  SCE of lookahead gates 1.0 to 1.5                   sg13g2_slgcp_1  11092  rebuffer11092 (inv_2)  7       no
0.137  SCE of lookahead gates 0.0 to 0.5                   sg13g2_slgcp_1  10893  rebuffer10893 (inv_2)  7       no
0.121  SCE of lookahead gates 3.0 to 3.3                   sg13g2_slgcp_1  459    rebuffer459 (inv_1)    4       no
0.106  SCE of lookahead gates 4.0 to 4.5                   sg13g2_slgcp_1  11094  rebuffer11094 (inv_2)  7       no
0.061  SCE of lookahead gate 3.5                           sg13g2_slgcp_1  6882   rebuffer6882 (inv_1)   1       no
0.059  SCE of lookahead gate 3.4                           sg13g2_slgcp_1  6885   rebuffer6885 (inv_1)   1       no
=====  ==================================================  ==============  =====  =====================  ======  ===  ====

Comparison
----------

The held pins are the same in both layouts, and only the three clock mux
selects have an arc to their cell's clock output. The clock gates' SCE and
GATE pins reach the gate's latch and no output, so their slews, the
``OVER`` marks of the BIST clock gate included, add nothing to a clock. In
both layouts the link clock mux's select shares one net with the BIST clock
gate's SCE, driven by a ``sg13g2_buf_1`` of the ``test_mode`` tree, and it
is the only select above the limit. The slews below are read in sign-off's
timer with the case analysis on:

==========================  ================  ================
Link clock mux select net   Release 2.0       Release 2.1
==========================  ================  ================
net                         net9463           net13498
driver                      load_slew9463     rebuffer13547
routed length               483.5 um          725.2 um
wire and pin capacitance    0.099 pF          0.157 pF
slew at ``S``, rise / fall  0.630 / 0.515 ns  0.998 / 0.816 ns
==========================  ================  ================

To see how much of the link hold difference the select explains, the flat
netlist of each layout was timed on the same SPEF and func SDC, once in
sign-off's timer and once in the layout tool, by small timing scripts that
are not kept. The worst link hold path ends at
``u_core/u_link_rx/word[18]$_DFF_PN0_/D`` in both layouts. A third run in
sign-off's timer disabled the mux's S to X arcs with ``set_disable_timing``:

=============================================  ===========  ===========
Figure at the slow corner                      Release 2.0  Release 2.1
=============================================  ===========  ===========
link mux output slew, rise, sign-off's timer   0.0907 ns    0.0994 ns
link mux output slew, rise, layout tool        0.0807 ns    0.0804 ns
link hold slack, sign-off's timer              0.6130 ns    0.6657 ns
link hold slack, layout tool                   0.6193 ns    0.6772 ns
difference                                     6.3 ps       11.5 ps
link hold slack, sign-off's timer, S arcs off  0.6192 ns    0.6768 ns
difference left with the S arcs off            0.1 ps       0.4 ps
=============================================  ===========  ===========

The flat figures agree with those of the views check, which read 0.666 ns
flat against 0.677 ns in the model on release 2.1, and with release 2.0's
link hold slack of 0.613 ns (Pattern timing chip integration and test,
section Board timing).

What is explained and what is open
----------------------------------

The growth from 6 to 11 ps is explained by the link clock mux's held
select. Its net has a slew of 0.63 ns on release 2.0 and 1.0 ns on release
2.1, so sign-off's timer raises the mux output's rise slew above the layout
tool's by 10 ps on release 2.0 and by 19 ps on release 2.1. With the
select's arcs disabled, the two timers agree within 0.4 ps on both layouts,
so no other held pin or cause contributes. The SPI and serializer muxes'
selects, at 0.40 and 0.20 ns, add at most 4.5 ps of output slew and do not
lie on the link paths.

Open:

- Why the select net grew was not traced. On release 2.1 the net's driver
  stands farther from the mux and the BIST clock gate, with 242 um more
  wire. The spare clusters are the change between the two layouts, but the
  repair's choice of place was not followed. Both slews are far inside the
  cells' 2.5 ns limit, so no repair acts on the net.
- The model's own figures were not rebuilt. The comparison above is flat
  timing in the two timers, and the views check itself was not run again.
- A fix was not tried. The spare ``sg13g2_buf_4`` of a cluster near the mux
  could drive the select alone, which is a change to metal only
  (Pattern timing chip specification, section Spare cells).

Checks seen failing
-------------------

Each faulty input was written under ``build/held_pins`` by a small script
that is not kept, and every run exited with code 1:

========================================================  ========================================================================================
Input                                                     Line
========================================================  ========================================================================================
SPEF that does not exist                                  ``Error: cannot read build/held_pins/bad/missing.spef``
copy of release 2.1's SPEF without the D_NET of net13498  ``Error: held net net13498 has no parasitics in build/held_pins/bad/no_select_net.spef``
SDC with no clock                                         ``Error: no cell drives a clock under build/held_pins/bad/no_clocks.sdc``
========================================================  ========================================================================================

Neither layout has a clock-path pin held by a tie. To see the tie rule at
work, a copy of release 2.1's database had the link clock mux's S moved to
the net of a function tie cell (``u_core/_3282_``, ``sg13g2_tielo``), with
the pin added to that net in a copy of the SPEF. The report then listed S
with slew 0.014 ns, source ``tie`` and the tie cell as driver, and the
mux's S was no longer above the limit. Without the SPEF edit the report
stopped on the tie net's missing parasitics.

Not checked: bist and shift modes, and the fast and typical corners.

After the patch of release 2.2
------------------------------

``make held-pins-eco2`` runs the report on release 2.2's patched layout with
the SPEF of its sign-off run, and ``make held-pins-release_2.1`` on release
2.1's working build. The link clock mux's select is now driven by the spare
``sg13g2_buf_4`` of cluster 31 on its own net:

========================================  ==============================  ================================
Pin                                       Release 2.1                     Release 2.2
========================================  ==============================  ================================
``u_link_clock_mux/u_cell`` pin S         ``net13498``, 0.997 ns, OVER    ``link_select``, 0.110 ns
memory BIST clock gate SCE                ``net13498``, 0.997 ns, OVER    ``net13498``, still OVER, no arc
========================================  ==============================  ================================

Release 2.2's summary line reads ``53 held pins, 2 above 0.5 ns, 0 of them
with an arc to the clock output``. The two pins left above 0.5 ns are the
BIST clock gate's SCE and GATE, which have no arc to the gate's output and
so add no clock latency. The metal-only change mends only the one pin that
fails the views check; the next full build should cap the held nets of this
table at 0.5 ns.
