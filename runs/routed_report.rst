Routed timing on sign-off's parasitics
======================================

``make route`` and ``make signoff`` print a routed timing report for each
mode (func, bist, shift) at each sign-off corner of the final stage
``13_eco``, each from a timer run of its own. Each report gives the worst
slack as constrained, again without the scan hops in func and bist, the
worst ends and paths, the check types and the clock skew. Until commit
c1514f4 these reports timed on the router's own extraction, which the ECO
had already given up for sign-off's parasitics (see Closing setup at 150
MHz, section Routing and the ECO's parasitics).

Cause
-----

The router's extraction puts the bond pad's metal on the net of every port.
On release 2.0's layout it read 9.621 pF on ``credit_channel[1]`` (the 8 pF
board load and 1.621 pF of pad metal), where sign-off's file leaves that net
at the 8 pF load, and 1.854 pF on the ``core_clk`` port net, which carries 0.233 pF on
sign-off's parasitics. The credit outputs then missed by 1.748 ns, while sign-off
times them at +0.189 ns::

    routed: bist slow_1p08V_125C as constrained, WNS -1.748 ns, TNS -9.169 ns, hold 0.136 ns, hold TNS 0.000 ns
    credit_channel[1] (output)              6.300    8.048   -1.748 (VIOLATED)

Fix
---

A parasitics run of the sign-off configuration on ``13_eco``, into
``routed_signoff`` of the build folder, now writes a SPEF for each corner
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``), and each
routed report reads the file of its corner after the constraints. The run
has its own folder, because sign-off empties the folder it writes to, and a
stamp of the final DEF and the configuration, like the ECO's run. On 4
threads it took 8 min 11 s (490 s in the check). The report stops when its
corner has no file, and when a loaded net has no parasitics in it. Nets of
one pin and the port nets between a port, its bond pad and its pad cell have
none in sign-off's file either (368 drivers on this layout), so they are
passed. The report's other content is unchanged, with one line naming the
SPEF that it read.

Results on release 2.0's layout
-------------------------------

The layout is release 2.0's final DEF (SHA-256 ``ad418c5f...``), in a copy of
the release build. The columns give each report's WNS as constrained, its WNS
without the scan hops and its hold slack, in ns, first on the router's
extraction, then on sign-off's parasitics. The last two columns are the
sign-off command's own worst setup and hold slack from the timing of the
same parasitics run. Shift has no report without scan hops.

=====  ======  ========  ========  ======  ========  ========  ======  ========  ========
Mode   Corner  Before    Before    Before  After     After     After   Sign-off  Sign-off
               WNS       no hops   hold    WNS       no hops   hold    setup     hold
=====  ======  ========  ========  ======  ========  ========  ======  ========  ========
func   slow    -1.748    -1.748    0.136   0.000     0.196     0.205   0.000     0.205
func   typ     0.000     1.260     0.113   0.000     2.504     0.113   0.000     0.113
func   fast    0.000     2.834     0.062   0.000     2.764     0.039   0.000     0.038
bist   slow    -1.748    -1.748    0.136   0.000     0.196     0.205   0.000     0.205
bist   typ     0.000     1.260     0.113   0.000     2.504     0.113   0.000     0.113
bist   fast    0.000     2.834     0.062   0.000     2.764     0.039   0.000     0.038
shift  slow    0.000               0.136   0.000               0.205   0.000     0.205
shift  typ     0.000               0.113   0.000               0.113   0.000     0.113
shift  fast    0.000               0.062   0.000               0.039   0.000     0.038
=====  ======  ========  ========  ======  ========  ========  ======  ========  ========

Setup as constrained is 0.000 ns in every report because the lockup latch
behind ``ser_clk_q`` borrows time, as in sign-off. The release run recorded
setup 0.000 ns and hold 0.038 ns, and ``make report-setup`` gave 0.196 ns
outside the latches in func and bist. The reports now agree with that margin,
and with sign-off's hold within 1 ps. The router's extraction also left
-9.169 ns of TNS in func and bist at the slow corner, and none is left. Note that the router's extraction read
hold 0.062 ns at the fast corner, 24 ps better than sign-off.

The routed reports and sign-off read the same SPEF, yet sign-off times the
credit outputs at 0.189 ns where the reports give 0.196 ns. The residue
comes from the timers, since OpenROAD on the final DEF, this SPEF and the
same constraints gives 0.189 ns too::

    routed: bist slow_1p08V_125C without scan hops, WNS 0.196 ns, TNS 0.000 ns, hold 0.205 ns, hold TNS 0.000 ns
    credit_channel[1] (output)              6.300    6.104    0.196 (MET)

The scan hop into read_issued[2]
--------------------------------

On the router's extraction the worst ``core_clk`` end in func and bist at the
slow corner was ``u_core/u_desc_table/read_issued[2]$_DFF_PN0_/SCD`` at
-0.445 ns. It is the scan hop from the lockup latch
``u_core/u_clock_reset/ser_clk_q$_DFF_NN0__lockup`` to the next flop of
chain ``_026_``, through two inverters. In bist the flops' scan enable
(``test_mode`` and ``test_se``) is low, but the scan flops' Liberty puts no
condition on the setup check of ``SCD``, so the pin is timed in every mode.
The exception for scan hops in func and bist (Scan hops between clock
domains, in the shared constraints) bounds only hops between unrelated
clocks to 40 ns. A hop from one ``core_clk`` register to another is an
ordinary half-cycle path, from the latch opening on the falling edge to the
flop capturing on the next rising edge. The reports' summary without scan
hops leaves it out.

The miss is the same extraction fault. The latch opens on the falling edge
of ``core_clk`` and the flop captures on the rising edge, so the two clock
paths share no transition and no reconvergence credit offsets the port. With
the pad metal on the port net, the falling edge reaches the latch 2.681 ns
later than on sign-off's parasitics, the rising edge reaches the flop only
1.600 ns later, and the latch gives the path 0.270 ns more::

    router's extraction
         2    1.854    2.305    1.817    5.150 v core_clk (in)
         1    0.033    0.221    1.877    7.027 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
                       0.029    0.000    8.423 v u_core/u_clock_reset/ser_clk_q$_DFF_NN0__lockup/GATE_N (sg13g2_dllrq_1)
                                1.132    9.555   time given to startpoint
                       0.081    0.009   10.088 ^ u_core/u_desc_table/read_issued[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
                       0.081    0.000   10.169 ^ u_core/u_desc_table/read_issued[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                        -0.445   slack (VIOLATED)

    sign-off's parasitics
         2    0.233    0.264    0.246    3.580 v core_clk (in)
         1    0.036    0.227    0.680    4.259 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
                       0.029    0.000    5.742 v u_core/u_clock_reset/ser_clk_q$_DFF_NN0__lockup/GATE_N (sg13g2_dllrq_1)
                                0.862    6.604   time given to startpoint
                       0.098    0.022    7.148 ^ u_core/u_desc_table/read_issued[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
                       0.082    0.002    8.569 ^ u_core/u_desc_table/read_issued[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                         0.890   slack (MET)

Sign-off times the same end at +0.891 ns in func and bist at the slow corner,
and it is sign-off's worst end outside the latch at the typical (1.738 ns)
and fast (2.215 ns) corners.

Checks of the stop
------------------

Both stops were seen failing on the copy of the release build, with the
report rules given another parasitics folder and a scratch report folder:

- A folder without SPEF files ended the func report at the typical corner
  with ``Error: routed: func typ_1p20V_25C has no sign-off parasitics in
  .../parasitics/typ_1p20V_25C.spef`` and make's exit code 2.
- The ECO's parasitics of ``12_final`` on ``13_eco`` ended the bist report at
  the slow corner with ``Error: 375 loaded nets have no parasitics in
  .../slow_1p08V_125C.spef, among them net13546 net13547 net13548 net13549
  net13550`` and exit code 2.

Because the Makefile deletes a target whose rule fails, the report that
names the missing file is removed, and the line stays in the report's log
and on the console.

Not checked
-----------

The new rule ran on the copy of the release build with the stage files held
by ``make -o``. No ``make route`` or ``make signoff`` has run it from
synthesis, and the CI does not reach the routed stages.
