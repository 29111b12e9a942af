Wide TopMetal2 spacing at the core ring (TM2.bR)
================================================

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um.
Both parts' release 3.1 layouts broke it twice, and sign-off's DRC did not
report it. The core ring now stands 5 um apart, and an own check measures
the rule on the final GDS.

The fault
---------

The core ring's south and north wires are on TopMetal2 (the east and west
wires are on TopMetal1, which has no such rule). Each is 10 um wide, and VDD
(340 to 350 um from the die edge) and VSS (354 to 364 um) stood 4 um apart
along the whole edge, a run of 2,045 um. The two markers lie at the middle of
each gap, at (1373.50, 352.00) and (1373.50, 2395.00).

Why no check showed it
~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's DRC passed both layouts.
- The kit's deck, run on its TopMetal2 table alone with the recommended rules
  on (``run_drc.py --table=topmetal2``), logged ``Executing rule TM2.bR`` and
  wrote no marker on release 3.1's 150 MHz GDS. On a probe of two 10 um
  TopMetal2 lines 4 um apart over 200 um it wrote none either, in deep and in
  flat mode. The rule is written as a separation check between TopMetal2 and
  its own wide part. On the same two lines, KLayout's two-layer separation
  check gives no pair, and its one-layer space check with the same
  projection limit gives one.

The own check
-------------

``make check-topmetal2`` (``scripts/check_topmetal2.py``, among the own
checks) reads TopMetal2 (134/0) of the final GDS. It leaves out the shapes
under the inductor marking layer, as the rule does, and there are none. It
takes the wide part as what survives shrinking the merged layer by 2.5 um
and growing it back. Each space under 5.0 um whose edges project on each
other over more than 50.0 um is a marker where either edge lies on the wide
part's boundary. It fails when no wide line is found, since nothing was then
judged.

Probes, each a small GDS of TopMetal2 lines:

==========================================  ================================
Probe                                       Result
==========================================  ================================
10 um lines 4 um apart, 200 um run          FAIL, 1 marker at the middle
10 um lines 5 um apart, 200 um run          PASS
10 um lines 4 um apart, 50 um run           PASS
10 um line beside a 3 um line, 50 um run    PASS
10 um line beside a 3 um line, 200 um run   FAIL, 1 marker
5 um lines 4 um apart, 200 um run           FAIL, no line wider than 5 um
==========================================  ================================

Release 3.1's layouts, rebuilt in a clean clone of 21f6124 with ``make
build/flow/final.gds`` and ``make PART=deep build/deep/flow/final.gds``
(final DEFs 3c2889fb and f7357f26, release 3.1's recorded ones)::

    topmetal2 spacing: 165 merged TopMetal2 shapes of pg_chip in build/flow/final.gds, 160 of them wider than 5.0 um in part
    topmetal2 spacing: TM2.bR 4.00 um over 2045.0 um at (1373.50, 2395.00)
    topmetal2 spacing: TM2.bR 4.00 um over 2045.0 um at (1373.50, 352.00)
    topmetal2 spacing: FAIL, 2 spaces under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (TM2.bR)

and for ``pg_chip_deep`` the same two markers (160 shapes, 155 wide in
part). It takes about 1.5 s.

The mend
--------

``RING_SPACING`` is 5 um (flow settings, power grid). The VDD wire stays at
340 to 350 um from the die edge, and the VSS wire lies at 355 to 365 um. On
the 150 MHz part's layout, 42 VSS straps (24 on TopMetal2, 18 on TopMetal1)
now end on the moved wire 1 um further in, the four VSS pad links reach 1 um
further, one VDD strap stops 1 um shorter, 5 um short of the north VSS link
as before, and 91 TopVia2 arrays moved with them. Each part was laid out again
from main (0f5cbbd's flow) and compared with the release 3.1 layout rebuilt
above. The final DEFs' COMPONENTS, PINS and NETS sections are the same byte
for byte on each part, so every cell and every signal wire is release 3.1's.
Only SPECIALNETS differs. Final DEFs: 41f6b273 (150 MHz), 56841131 (deep).

Sign-off
--------

``make PART=150mhz signoff SIGNOFF_ARGS=--record`` and ``make PART=deep
signoff SIGNOFF_ARGS=--record``, each in a clean clone of 0f5cbbd with that
part's build copied in (no layout stage ran again; the GDS was streamed
again and the routed parasitics extracted). Excerpts:
`signoff_ring_150mhz.txt <signoff_ring_150mhz.txt>`_ and
`signoff_ring_deep.txt <signoff_ring_deep.txt>`_.

=============================  ==================================  ==================================
Figure                         150 MHz part                        Deep part
=============================  ==================================  ==================================
verdict                        SIGNOFF OPEN, 28 passed; open:      SIGNOFF OPEN, 27 passed; open:
                               routing (tool row)                  routing (tool row), slack (pending)
own checks                     0 of 11 failed                      0 of 11 failed
check-topmetal2                PASS                                PASS
sign-off figures (record)      all 24 as release 3.1's             power 94.8444 mW (94.8443), setup
                                                                   -0.271477 ns (-0.271335); the other
                                                                   23 as release 3.1's
credit outputs at slow         0.240 ns                            -0.271 ns (5 of 40 endpoints)
static IR drop VDD, VSS        6.77, 6.20 mV                       5.87, 4.28 mV
supply EM, worst VSS pad       11.2% (11.3% at release 3.1)        10.3%
setup outside the latches      0.072 ns                            -0.270 ns (credit outputs)
=============================  ==================================  ==================================

Not run: the kit's whole deck with the recommended rules on, which would
also list the Pad rules of the kit's own bond pad (see *GDS*, the run record
of the fill). The hand-off views of the new layouts were not built.
