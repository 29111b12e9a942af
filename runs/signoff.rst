Sign-off of the routed layout
=============================

``make signoff`` builds every stage from a clean clone of the repository,
from synthesis to the filled GDS, then runs every check of the sign-off
command and the project's own checks. The runs below were made in a fresh
clone with ``make -j 8 signoff``. A short excerpt of the first is in
``signoff_first.txt``, and that of the clean-clone run of commit 272af85 in
``signoff_272af85.txt``. A run after the fill, link and SRAM clock fixes
below had not finished when this record was written.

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

Not the back end's
------------------

These items failed in the full runs, and belong to others' files:

- ``routing/top_layer``: 75 nets above Metal5. Every one is a port, whose pin
  is its bond pad's TopMetal2; no signal wire lies above Metal5 (sign-off's
  wire length on TopMetal1 and TopMetal2 is 0).
- ``crossings/synchroniser``: the first stage of several Gray-pointer
  synchronizers feeds a lockup latch, where the scan chain changes domain
  right behind it. The stitch now moves a plain flop behind such a stage
  at every domain border; a trial stitch showed no first stage before a
  lockup latch, and no whole run has checked it yet.
- ``record``: ``runs/signoff.csv`` holds no row for pg_chip yet.
- Pending rows for structure and crossings under which nothing failed;
  they are removed.
- ``mutants``: 25 of 30 caught, on the pending list.
