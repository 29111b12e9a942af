Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views``: the
GDS with seal ring and fill, the LEF abstract, the netlist, a Liberty timing
model and a SPEF for each of the three sign-off corners, and the SDC of func,
bist and shift. ``make views-check`` then opens every view with the tool that
reads it at integration and compares the timing with sign-off's. The runs
below were made on a copy of the layout of 12:05 (``13_eco``, final DEF
SHA-256 ``fe20617d``), whose figures equal those of the final sign-off run at
commit 2269136 wherever both were measured (credit outputs, worst setup and
hold, power, IR drop, supply currents). From a clean views folder ``make -j 2
views`` took 43 s; the GDS that it copies took 8 minutes, most of it our own
fill.

Faults found
------------

The LEF closed the keep-out. The layout tool's abstract turns the keep-out's
routing obstructions into obstructions of the macro, so Metal1 to Metal5
were covered from (1600.8, 1625.4) to (2054.4, 2264.22) um, and the
TopMetal obstructions were single boxes over the core, which hid the straps
that cross the keep-out::

    LAYER Metal1 ;
     RECT  1600.8 479.84 2054.4 2264.22 ;
    LAYER TopMetal1 ;
     RECT  709.64 318 2028.14 2429 ;

The LEF now takes only its pins from the abstract. Its obstructions cover the
die on the OVERLAP layer and on Metal1 to TopMetal2 except the keep-out, and
on TopMetal2 leave the 91 bond pads uncovered. The 30 TopMetal1 and TopMetal2
straps of VDD and VSS that cross the keep-out are ports of those pins, cut to
the keep-out's edge.

The timing views carried the bond pads in the port nets. The SPEF came from
the layout tool's own extraction, which counts each bond pad and its pad metal
into the port's net (see the routing record), and the Liberty was timed on
it. The model's inputs read 1.865 pF and its output tables started at
1.62 pF, and the flat timing of the netlist on that SPEF put the credit
outputs at -1.696 ns, where sign-off has +0.269 ns. OpenROAD now extracts the
SPEF from the final DEF, which puts no wire on the port nets, and the Liberty
of each corner is timed on that corner's SPEF. The extraction rules are
nominal, so the capacitance is scaled by 1.12 at the slow corner and 0.88 at
the fast one, which is what sign-off does with these rules (a note of its
corners check).

The Liberty gave IOVDD 1.08 V, the core supply. It now takes the pad supply
of the corner's I/O library: 3.0, 3.3 and 3.6 V.

The GDS in the flow folder (10:49) was older than the final DEF (12:05).
``make views`` rebuilds it from the DEF, as its rule asks, and the check now
counts the GDS's placed cells against the netlist, which the old GDS failed on
45 masters.

========================================  ===============  ===============
Figure, func at the slow corner           before           after
========================================  ===============  ===============
keep-out open below TopMetal1 (LEF)       0 of 6 layers    6 of 6 layers
strap ports in the keep-out (LEF)         0                15 VDD, 15 VSS
input pin capacitance (Liberty)           1.865 pF         0.244 pF
credit output setup, flat on the SPEF     -1.696 ns        +0.269 ns
link input setup, flat on the SPEF        2.625 ns         3.883 ns
IOVDD voltage (Liberty)                   1.08 V           3.0 V
========================================  ===============  ===============

Views opened
------------

Every view was opened once with the tool that reads it at integration.

============  =============================  =========================================================
View          Tool                           Result
============  =============================  =========================================================
LEF           layout tool, with the kit's    2,747 x 2,747 um, 79 pins (75 signals, VDD, VSS, IOVDD,
              LEFs                           IOVSS), obstructions on 8 layers, keep-out open on
                                             OVERLAP and Metal1 to Metal5
netlist       layout tool (``read_verilog``  83,548 instances of 76 masters, 75 ports, the LEF's
              and ``link_design``), timer    75 signal pins
GDS           KLayout                        one top cell ``pg_chip``, 448 cells, 57 layers,
                                             2,747 x 2,747 um, seal ring present, all 83,548
                                             instances of the netlist placed
SPEF          timer, 3 corners               335 drivers without parasitics in each: the 75 port
                                             nets, 256 unused ``A_DOUT`` pins of the buffers and
                                             3 repair cells whose outputs drive nothing
SDC           timer, 3 modes at 3 corners    read without error on the netlist
Liberty       timer, 3 corners               the model inside a one-instance wrapper, with the func
                                             SDC's port constraints
============  =============================  =========================================================

The flat timing agrees with sign-off's final run to the picosecond where
sign-off gives a figure. Sign-off reports no input slack apart from its setup
item, so the link input figures are compared between the flat timing and the
model only.

==================================  ========  ==========  ======
Figure (ns)                         Sign-off  Views flat  Model
==================================  ========  ==========  ======
credit output setup, slow, 8 pF     0.269     0.269       0.267
worst setup, every mode and corner  0.000     0.000
worst hold, every mode and corner   0.048     0.048
link input setup, slow                        3.883       3.884
link input hold, slow                         0.626       0.626
serializer output setup, slow                 1.844       1.742
serializer output hold, slow                  2.491       2.385
MISO setup, slow                              14.597      14.595
credit output setup, fast                     3.680       3.679
==================================  ========  ==========  ======

The model keeps every port figure within 5 ps of the flat timing at every
corner, except the serializer outputs, where it is 0.04 to 0.11 ns
pessimistic. The worst hold, 0.048 ns, is at the fast corner in every mode.

The check prints each figure and ends with one line::

    views check: compare: credit_setup 0.269 ns in the views, 0.269 ns in sign-off (+0.000)
    views check: compare: slow_1p08V_125C ser_setup model 1.742 ns, flat 1.844 ns (-0.102)
    views check: PASS, 12 views opened, 12 timing runs

It took 52 s on three timer sessions at a time.

GDS with the keep-out empty
---------------------------

The views above first copied a GDS with our own Metal1 to Metal5 fill in the
keep-out, in the cell ``pg_fill_keepout``. The GDS was then streamed and
filled again from the same DEF with the fill that leaves the keep-out empty
and fills around it, which took 8 minutes. The views check passed on it as
before, and reported ``pg_fill_keepout absent``. Inside the keep-out the GDS
now holds, below TopMetal1, only the NWell (79.2 um2) and pSD (21.5 um2) of
the cells along its west edge, up to x = 1601.10 um. On TopMetal1 and
TopMetal2 it holds the 30 straps, their TopVia2 arrays and the kit's top
metal fill. The kit's density rules found no window out of bounds in 7
minutes on 4 threads::

    Metal2     Density % = 51.81%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 54.61%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 50.93%  [Min = 25.00%,  Max = 70.00%]

Failing demonstrations
----------------------

Each bad view stood in a scratch copy of the views folder, beside links to
the good ones.

===================================  ====================================================  ====
Bad view                             What the check printed                                Exit
===================================  ====================================================  ====
LEF cut at 16,000 of 32,806 bytes    ``layout tool could not read the LEF and netlist``    2
                                     (``LEFPARS-1: the file ends too early``)
earlier LEF and slow SPEF            keep-out obstructed on Metal1 to Metal5, no strap     2
                                     port, credit setup ``-1.965`` ns off sign-off, model
                                     1.963 ns optimistic; 22 problems
GDS of 10:49                         ``45 masters placed otherwise than in the netlist,    2
                                     first sg13g2_a21o_1 258 against 248``
typical SPEF cut at 20 MB            ``flat_func_typ_1p20V_25C could not be read and       2
                                     timed`` (a syntax error), for all three modes
===================================  ====================================================  ====

Power of the layout
-------------------

Sign-off's power and ir checks ran alone on the same layout
(``signoff run --only power,ir``), and the own supply check read their
currents. They gave the figures of the final run: 110.9 mW for the sustained
workload at the typical corner, of which 73.8 mW in the pad cells and
37.1 mW in the core (0.998 mW of it in the SRAMs), 5.2 mV (0.44%) of static
drop on VDD and 4.0 mV on VSS, and 30.9 mA on each of VDD and VSS::

    power total 110.9 mW on the run test=workload,verilator+error+limit+10000, mode func, corner typ_1p20V_25C
    supply em: VDD pad u_pad_vdd_east: pass, 12.729 mA of 880 mA (sg13g2_IOPadVdd)
    supply em: VSS pad u_pad_vss_north: pass, 11.755 mA of 111 mA (sg13g2_IOPadVss)

Sign-off does not divide the pad cells' power between VDD and IOVDD, and
leaves IOVDD and IOVSS out of the drop analysis.

Scan chains
-----------

The own scan check ran on the same layout, its netlist and its chain list,
and every chain gave back its input exactly, in a run of 520 cycles at 40 ns
that took 3.5 s::

    scan shift: chain  7 link_data[7] to ser_data[7], 455 flops, 2 lockup latches, 454 cycles
    scan shift: PASS, 16 chains of 454 to 455 cycles, 65 to 66 bits compared on each

Chain 7 starts on a falling-edge flop, so it shifts in one cycle less than its
flop count. The 16 chains hold 7,274 flops and 19 lockup latches.

What the views do not model
---------------------------

- GDS: it holds the kit's TopMetal1 and TopMetal2 fill inside the keep-out,
  and the NWell and pSD of the cells along the keep-out's west edge reach
  0.29 um into it. The monitor is not in it.
- LEF: its pins are the 70 um bond pads on TopMetal2, wire-bond targets and
  no routing pins. Outside the keep-out every layer is covered, so no
  die-level wire can cross the block, and no signal can leave the keep-out.
  The strap ports tell where the supplies are, not how much current they
  can give.
- Liberty: func only, with ``test_mode`` and ``test_se`` held at 0, and no
  power. It has no internal clock: the serializer word hangs on every rising
  edge of ``core_clk``, where the divided clock launches it on every second
  one, and the forwarded clock ``ser_clk`` must be created again at the die.
  Exceptions to inner pins are left out (the tool warns that the model may be
  too tight), so the scan hops from ``link_data[15:0]`` into core registers
  remain as checks on ``core_clk``. The die's SDC adds, for the model::

      set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks ser_clk]
      set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks ser_clk]
      set_false_path -from [get_ports link_data*] -to [get_clocks core_clk]

  Every output keeps the pad's Liberty limit of 2.63 pF, below the 8 and
  10 pF of the board, which sign-off holds to the delay tables' 30 pF
  instead.
- SPEF: one nominal extraction per corner, with the capacitance scaled and
  the resistance nominal at every corner. The port nets carry only the pad
  pins' capacitance, and the fill of the GDS is not extracted, since the
  database holds none. Supply nets are not in it.
- Netlist: it holds the physical cells too (fill, I/O fillers, corners and
  the 91 bond pads), which the timer reads as black boxes, and no supply
  pins, so it is no LVS netlist.
- SDC: the mode constraints of the flat design, with propagated clocks, the
  board's drivers and loads and the exceptions on inner pins, so they serve
  the netlist and SPEF, not the model. The flow's own SDC is not a view.

Not checked
-----------

No die-level design was placed or routed with the LEF, and the GDS was not
run through DRC or LVS here (sign-off runs both on the same layout). The bist
and shift modes were timed flat only. The check compares its figures with
sign-off's of the final run, which must be brought up to date with each
release run (``VIEWS_SIGNOFF`` in the Makefile).
