Sign-off of the routed layout
=============================

``make signoff`` builds every stage from a clean clone of the repository,
from synthesis to the filled GDS, then runs every check of the sign-off
command and the project's own checks. The runs below were made in a fresh
clone with ``make -j 8 signoff``. Short excerpts of the three full runs are
in ``signoff_first.txt`` (commit 272af85), ``signoff_second.txt`` (9584d76)
and ``signoff_final.txt`` (2269136); ``signoff_272af85.txt`` holds the first
run with the sign-off command's notes as well.

Partial runs
------------

Between layouts the slack, electrical, clocks, placement, macros, grid,
routing, antenna and constrained checks were run alone, in 4 to 10 minutes.
Their findings, and the fixes that followed, are in the clock tree and
routing records:

==========================================  ==========================================
Finding                                     Fix
==========================================  ==========================================
hold in shift -1.00 ns on 124 endpoints     scan clock through the clock muxes balanced
                                            with the core tree, shift repaired as a mode
port skew of core_clk 0.60 ns               falling-edge register's inverter hung early
credit outputs -0.29 ns at 8 pF             credit registers 0.3 ns early, link mux
                                            beside its pad
SRAM outputs at 73 fF (limit 64)            load margin of 20% in the repairs
a repair buffer at 313 fF (limit 300)       loads repaired again after setup repair,
                                            ECO on extracted couplings under 0.25 pF
recovery -0.43 ns on the reset tree         buffering every wire over 400 um, tried
                                            for the loads, dropped
==========================================  ==========================================

First full run
--------------

The first full run passed every timing, layout and function check that the
back end answers for, and failed the kit's DRC on the fill and the supply
pads' links, and the own SRAM slack check:

=========================================  ==========================================
Finding                                    Fix
=========================================  ==========================================
GatPoly fill 0.6 um apart (90,120)         bars 4.2 um long on the 5 um pitch
GatPoly fill at the seal ring (516)        device fill 3 um inside the ring
metal fill 0.37 um from a wire (190)       each tile reads the wires 2 um beyond it
top metal links 80 um wide (8)             links 28 um wide
SRAM read paths 0.154 ns (own check)       SRAM core clocks aimed 0.7 ns ahead
=========================================  ==========================================

Second full run
---------------

The DRC was then clean but for a pending row that no longer matched, and
the own SRAM slack check passed with 0.434 ns. The own clock tree check
failed: 0.353 ns of core skew in sign-off's parasitics, against its budget
of 0.3 ns. The SRAM and scan clock buffers had stood at their pins, so their
long wires loaded the upper nets of the core tree. They now stand beside the
driver of the net that they hang on (see the clock tree record).

Final run
---------

The final run, in a clean clone at commit 2269136, took 42 minutes: 2
minutes from synthesis to the streamed GDS (6 s of synthesis, 16 s to the
detailed placement, 55 s of clock tree, 18 s of routing, 13 s of ECO), 5 of
fill, 5 of the kit's density check and 30 of sign-off checks, the kit's DRC
the last of them. Its verdict is FAIL, on the stale pending row alone:

==========================  ==================================================
Check                       Result
==========================  ==================================================
slack                       63 of 63: every mode (func, bist, shift) at every
                            corner; worst hold 0.048 ns (fast), worst credit
                            output setup 0.269 ns (slow, 8 pF)
clocks                      27 of 27; port skew of the credit registers
                            0.376 ns (at most 0.5), clock slew 64 ps
electrical                  28 of 28: no slew, load or fanout over
lvs, equiv, gatesim         25, 6 and 22 items, all passed
grid, ir, power             IR drop 5.2 mV (0.44%), 110.9 mW in all
antenna, macros, placement  all passed; 0 router markers, 0 antenna
drc                         every rule of the kit's deck clean, density within
                            its windows; fails only ``pending/rule/*``:
                            nothing fails under the pending row any more
routing                     4 of 5; ``top_layer`` on the 75 bond-pad pins
                            (below)
==========================  ==================================================

The own checks all passed (0 of 6 failed): scan shift on 16 chains of 454 to
455 cycles; reset known on the 7 control outputs; SRAM read paths 0.554 ns
(buffer) and 1.707 ns (table) at the slow corner, against 0.4 ns; core skew
0.186 ns, link 0.128 ns, SRAM lead 0.66 to 0.88 ns (slow) and 0.28 to
0.40 ns (fast); supply current within 18.4% of any segment's rating and
10.6% of any pad's; every signal wire on Metal1 to Metal5.

Setup slack reads 0 ns in every mode and corner: the worst endpoint is the
lockup latch behind the falling-edge register ``ser_clk_q``, which borrows
time through the open latch, as a lockup latch does. Cell area is
714,487 um2, 64.9% of the core.

The kit's density check on the filled GDS found no window out of bounds:
Activ 41.7%, GatPoly 18.8%, Metal1 to Metal5 51.9 to 54.7%, TopMetal1 50.9%
and TopMetal2 43.3%. The keep-out band around the core gets Metal1 to Metal5
fill of its own, in cell ``pg_fill_keepout``: without it, the windows over
the band read 22.8% on Metal2 and 23 to 24% on Metal3 to Metal5. That fill
lies below TopMetal1 in the keep-out, so it waits on the integrator's word
(see the GDS record).

Not the back end's
------------------

- ``drc``: the pending row ``pg_chip:drc:rule/*`` no longer matches a
  failure and should be removed.

- ``routing/top_layer``: 75 nets above Metal5. Every one is a port, whose pin
  is its bond pad's TopMetal2; no signal wire lies above Metal5 (sign-off's
  wire length on TopMetal1 and TopMetal2 is 0, and the own signal layer
  check passes). It stands on the pending list.
- ``record``: ``runs/signoff.csv`` holds no row for pg_chip yet.
- ``mutants``: 25 of 30 caught, on the pending list.
- ``lock``: the clean clone had no locked limits beside it, so the lock is
  compared only in the working repository.

Release run
-----------

The release run of release 1.0 judged commit f424283 in a clean clone and
ended SIGNOFF OPEN, with the top-layer item of routing on the pending list as
a fault of the sign-off command, so release 1.0 is not signed off. Its record
is in ``release.rst`` and its excerpt in ``signoff_release.txt``. Since the final
run above, the keep-out holds no fill (see the GDS record), the corridor
beside it holds no cells and the rail vias have four cuts (see the routing
record), the bench catches 29 of 30 mutants, and ``runs/signoff.csv`` holds
the recorded figures, so the rows of the mutants, the keep-out fill and the
record have left the pending list.
