Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views``: the
GDS with seal ring and fill, the LEF abstract, the netlist, a Liberty timing
model and a SPEF for each of the three sign-off corners, and the SDC of func,
bist and shift. ``make views-check`` then opens every view with the tool that
reads it at integration and compares the timing with the sign-off report of
the same build.

The figures below are those of release 1.0, final DEF SHA-256
``abcd7a2f``. The views were built and checked in the build of the
clean-clone run of commit 36fd15b, whose code equals that of the release
commit f424283 and whose layout the release run reproduced to the byte
(section "Release run", and the release record). The faults and the failing demonstrations were found
earlier, on the layout of 12:05 at commit 2269136, and keep that layout's
figures.

Faults found
------------

These faults were found in the views of the layout of 12:05 (``13_eco``,
final DEF SHA-256 ``fe20617d``), whose sign-off figures were those of the
final sign-off run at commit 2269136. The table gives the release run's
figures beside them.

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
outputs at -1.696 ns, where sign-off had +0.269 ns. OpenROAD now extracts the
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

=====================================  ==============  ==============  ==============
Figure, func at the slow corner        before          after           release run
=====================================  ==============  ==============  ==============
keep-out open below TopMetal1 (LEF)    0 of 6 layers   6 of 6 layers   6 of 6 layers
strap ports in the keep-out (LEF)      0               15 VDD, 15 VSS  15 VDD, 15 VSS
input pin capacitance (Liberty)        1.865 pF        0.244 pF        0.244 pF
credit output setup, flat on the SPEF  -1.696 ns       +0.269 ns       +0.252 ns
link input setup, flat on the SPEF     2.625 ns        3.883 ns        3.657 ns
IOVDD voltage (Liberty)                1.08 V          3.0 V           3.0 V
=====================================  ==============  ==============  ==============

Views opened
------------

In the release run every view was opened once with the tool that reads it
at integration.

============  =============================  =========================================================
View          Tool                           Result
============  =============================  =========================================================
LEF           layout tool, with the kit's    2,747 x 2,747 um, 79 pins (75 signals, VDD, VSS, IOVDD,
              LEFs                           IOVSS), obstructions on 8 layers, keep-out open on
                                             OVERLAP and Metal1 to Metal5
netlist       layout tool (``read_verilog``  78,926 instances of 76 masters, 75 ports, the LEF's
              and ``link_design``), timer    75 signal pins
GDS           KLayout                        one top cell ``pg_chip``, 449 cells, 57 layers,
                                             2,747 x 2,747 um, seal ring present, no cell
                                             ``pg_fill_keepout``, all 78,926 instances of the
                                             netlist placed
SPEF          timer, 3 corners               333 drivers without parasitics in each: the 75 port
                                             nets, 256 unused ``A_DOUT`` pins of the buffers and
                                             2 buffers whose outputs drive nothing (a clock tree
                                             leaf and a repair buffer)
SDC           timer, 3 modes at 3 corners    read without error on the netlist
Liberty       timer, 3 corners               the model inside a one-instance wrapper, with the func
                                             SDC's port constraints
============  =============================  =========================================================

The SPEF counts come from the timer's report of unannotated drivers on the
release views, since the check prints only their number. The flat timing
agrees with the release run's sign-off report to the picosecond where
sign-off gives a figure. Sign-off reports no input slack apart from its setup
item, so the link input figures are compared between the flat timing and the
model only. Sign-off's worst output hold at the slow corner is that of
``ser_valid``.

==================================  ========  ==========  ======
Figure (ns)                         Sign-off  Views flat  Model
==================================  ========  ==========  ======
credit output setup, slow, 8 pF     0.252     0.252       0.250
worst setup, every mode and corner  0.000     0.000
worst hold, every mode and corner   0.055     0.055
link input setup, slow                        3.657       3.658
link input hold, slow                         0.641       0.641
serializer output setup, slow                 3.447       3.316
serializer output hold, slow        1.947     1.947       1.814
MISO setup, slow                              14.196      14.195
credit output setup, fast           3.688     3.688       3.688
==================================  ========  ==========  ======

The model keeps every port figure within 5 ps of the flat timing at every
corner, except the serializer outputs, where it is 0.05 to 0.13 ns
pessimistic. The worst hold, 0.055 ns, is at the fast corner in every mode.

Release run
-----------

After ``make signoff SIGNOFF_ARGS=--record`` in the clean clone, ``make
views`` and ``make views-check`` ran on the same build and took 1 min 40 s
together. By the times of their files, about 55 s went to the views and 45 s
to the check. ``make views`` copies the GDS and the netlist from the flow.
The GDS itself was built by ``make signoff``, which took 25 s to stream it
and add the seal ring and the kit's top metal fill, and 6.5 minutes for our
own fill. The views check printed each figure, and among them::

    views: 30 strap ports in the keep-out, 91 bond pads, keep-out open below TopMetal1
    views check: checking 12 views in build/views, keep-out (1600.8, 1625.4, 2054.4, 2264.22)
    views check: gds: pg_fill_keepout absent
    views check: gds: all 78926 instances of the netlist's 76 masters are placed
    views check: timer: every SPEF leaves the same 333 drivers without parasitics (ports and open outputs)
    views check: compare: credit_setup 0.252 ns in the views, 0.252 ns in sign-off (+0.000)
    views check: compare: slow_1p08V_125C ser_hold model 1.814 ns, flat 1.947 ns (-0.133)
    views check: PASS, 12 views opened, 12 timing runs

GDS with the keep-out empty
---------------------------

The views of the layout of 12:05 first copied a GDS with our own Metal1 to
Metal5 fill in the keep-out, in the cell ``pg_fill_keepout``, and the NWell
and pSD of the cells along the keep-out's west edge reached 0.3 um into it.
The fill now leaves the keep-out empty and fills around it, and a corridor
90 um wide west of the keep-out holds no cell (*Routing, fill cells and the
routed ECO*, section "Global route").

In the release run the fill met the windows over the keep-out with
free-form fill on 0.991 mm2. The lowest metal window over the keep-out
reads 32.0% (Metal1) and the highest 67.3% (Metal5). Inside the keep-out the
GDS holds nothing below TopMetal1 but the die's and the seal ring's boundary
marks, which cover the whole die. On TopMetal1 and TopMetal2 it holds the 30
straps (45,995 um2 of TopMetal1 and 46,866 um2 of TopMetal2), their TopVia2
arrays (748 um2) and the kit's top metal fill. The own keep-out check passed on it::

    pass  keep-out of the GDS holds no fill below TopMetal1 (none found)
    pass  keep-out of the GDS holds no cell, wire or grid shape below TopMetal1 (none found)

The nearest shapes of the block below TopMetal1 are the NWell of the filler
cells in the row below the corridor, which ends 0.24 um west of the
keep-out's southwest corner, and metal on Metal2 to Metal5, as close as
0.275 um to its west and south edges. The kit's density check found no
window out of bounds in 5.5 minutes on 4 threads, and sign-off's DRC passed
on the same GDS::

    Metal2     Density % = 51.91%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 54.83%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 50.93%  [Min = 25.00%,  Max = 70.00%]

Failing demonstrations
----------------------

These were made on the views of the layout of 12:05. Each bad view stood in
a scratch copy of the views folder, beside links to the good ones.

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

Sign-off's power and ir checks in the release run, and the own supply check
that reads their currents, gave 111.3 mW for the sustained workload at the
typical corner, of which 73.8 mW in the pad cells and 37.5 mW in the core
(0.999 mW of it in the SRAMs), 6.89 mV (0.57%) of static drop on VDD and
4.8 mV (0.40%) on VSS, and 31.2 mA on each of VDD and VSS::

    supply em: VDD pad u_pad_vdd_east: pass, 12.841 mA of 880 mA (sg13g2_IOPadVdd)
    supply em: VSS pad u_pad_vss_north: pass, 11.730 mA of 111 mA (sg13g2_IOPadVss)
    supply em: PASS, VDD 31.2 mA over 4 pads, worst pad 1.5% of its rating, ring 4.3%, worst segment or via 25.3%; VSS 31.2 mA over 4 pads, worst pad 10.6% of its rating, ring 4.1%, worst segment or via 12.0%

Sign-off does not divide the pad cells' power between VDD and IOVDD, and
leaves IOVDD and IOVSS out of the drop analysis.

Scan chains
-----------

The own scan check of the release run read the final netlist, of which the
views' netlist is a copy, and the chain list. Every chain gave back its input
exactly, in a run of 520 cycles at 40 ns that took 1.8 s::

    scan shift: chain  0 link_data[0] to ser_data[0], 455 flops, 2 lockup latches, 454 cycles
    scan shift: PASS, 16 chains of 454 to 455 cycles, 65 to 66 bits compared on each

Chain 0 starts on a falling-edge flop, so it shifts in one cycle less than its
flop count. The 16 chains hold 7,274 flops and 18 lockup latches.

What the views do not model
---------------------------

- GDS: it holds the kit's TopMetal1 and TopMetal2 fill inside the keep-out.
  The monitor is not in it.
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

No die-level design was placed or routed with the LEF. The views check runs
no DRC or LVS on the GDS, and in the release run sign-off's DRC and LVS
passed on the same layout. The bist and shift modes were timed flat only.
The check takes sign-off's figures from the sign-off report of the same
build, so it never compares the views with another layout's figures.
