Release 3.0 build
=================

Release 3.0 is laid out by main's flow with release 2.2's function in the
RTL. The floorplan, macro column, power grid, clock structure and stages are
release 2.1's. Two things are new in the flow: a step after the repairs on
the global routes that drives every held pin of a clock-path cell from a
buffer beside it, and the spare check's hold on the cluster count and pitch.
The runs below were made in the working build and in a clean clone of
4bb2ee4 with the working build copied in (the stamps, which follow content,
redid nothing before the GDS). The layout inputs have not changed since.

Flow run
--------

``make route`` from synthesis took about 15 minutes on 8 threads. Synthesis
gives 25,005 cells (release 2.1: 24,952). The MUTE register is an ordinary
scan flop, so scan swap counts 7,277 flops (7,276) and the stitch builds 16
chains, 13 of 455 flops and 3 of 454. MUTE stands at position 226 of chain
11. The spare stage inserted 44 clusters (42 on the 200 um grid and 2 added
for reach, every register within 139 um of one), none used.

================================  =================================
Stage                             Result
================================  =================================
starting utilization              52.3% without spares, 53.4% with
placement, slow corner            worst setup -0.000 ns
clock tree, flow slow / fast      hold 0.131 / 0.034 ns after repair
global route, flow slow / fast    hold 0.066 / 0.041 ns, no overflow
held-pin drive                    53 pins, each on its own
                                  ``sg13g2_buf_2``
detailed route                    0 violations, 0 antenna
routed ECO                        0 router markers, 0 antenna
================================  =================================

The incremental global route ended with one gcell edge at 12 of 11 tracks
(vertical, near the descriptor table's write slots). Detailed routing
cleared it with no marker.

Held pins
---------

The drive step finds 1,579 clock-path cells by the clocks at their pins, and
53 held pins under the case analysis of func, bist and shift: the selects of
the link, SPI and serializer clock muxes, the scan enables of the 48
lookahead clock gates, and the memory BIST clock gate's SCE and GATE. Each
gets a ``sg13g2_buf_2`` placed on its cell, marked dont_touch with its net, so
the later repairs leave it. In the routed layout every driver stands 1 to 16
um from its cell, and the slowest pin slews 0.059 ns at the slow corner on
sign-off's parasitics (the BIST gate's GATE). The link clock mux's select is
at 0.038 ns.

=====================================  ==============  ==============
Held pin, slow corner, func            Release 2.1     Release 3.0
=====================================  ==============  ==============
link clock mux select                  0.997 ns        0.038 ns
BIST clock gate SCE                    0.997 ns        0.036 ns
BIST clock gate GATE                   0.558 ns        0.059 ns
SPI clock mux select                   0.396 ns        0.036 ns
lookahead gate SCE, worst              0.370 ns        0.044 ns
pins above 0.3 ns                      9 of 53         0 of 53
=====================================  ==============  ==============

``make check-held-pins`` failed on release 2.1's layout and passes here in
each mode (excerpt in `held_pins_3.0.txt <held_pins_3.0.txt>`_).

Sign-off run in the clone
-------------------------

A whole ``make signoff`` without ``--record`` ended
``SIGNOFF FAIL pg_chip_150mhz (not signed off): 28 passed; failed: record;
open: routing``. The record check failed only because the figures were not
yet recorded: the two mute latencies were new, and the wire length was 2.4%
over release 2.1's 2.164 m (2.217 m). Every other check passed, and the own
checks failed 0 of 10. The routing top-layer item was tried again with
sign-off 1.6d and still counts the bond pads (the pending row stands).

Figures against release 2.1
---------------------------

=====================================  ==============  ==============
Figure                                 Release 2.1     Release 3.0 run
=====================================  ==============  ==============
setup outside the latches, func        0.241 ns        0.264 ns
setup outside the latches, bist        0.173 ns        0.264 ns
setup outside the latches, shift       3.202 ns        3.220 ns
hold, every corner                     0.070 ns        0.066 ns
credit outputs, slow                   0.229 ns        0.265 ns
SRAM buffer read                       1.078 ns        1.074 ns
SRAM table read                        1.081 ns        1.199 ns
SRAM port B inputs                     3.834 ns        2.165 ns
SRAM table inputs                      3.575 ns        4.158 ns
SRAM buffer write                      5.333 ns        4.715 ns
resampler loop                         0.517 ns        0.402 ns
core_clk skew, slow                    0.197 ns        0.239 ns
credit port skew, slow                 0.292 ns        0.351 ns
IR drop, VDD                           6.70 mV         6.77 mV
IR drop, VSS                           4.76 mV         5.08 mV
power                                  119.79 mW       118.73 mW
cells placed, area                     739,502 um2     742,122 um2
=====================================  ==============  ==============

Four figures lost more than 50 ps, none below its limit.

- SRAM port B inputs (2.165 ns, limit 0.4 ns). Channel 7's ``B_CLK`` ends
  1.043 ns ahead of its capture registers after routing (0.864 ns in release
  2.1), so hold at ``B_MEN`` asks for more delay, and hold repair strung four
  ``sg13g2_dlygate4sd3_1`` (2.67 ns) where release 2.1 had one.
- SRAM buffer write (4.715 ns). The write data bus from ``u_link_rx`` to all
  eight buffers runs the length of the macro column as a chain of
  ``sg13g2_inv_1`` stages from repair, as in release 2.1. Here the chain has
  one more stage and a hold delay cell at its head (0.64 ns).
- Resampler loop (0.402 ns). The worst loop is now channel 4's, from
  ``step[1]`` to ``window_low[28]``. One ``sg13g2_o21ai_1`` on the window
  select takes 1.109 ns into its load, and the capture flop's clock arrives
  0.259 ns before the launch's (0.203 ns of it given back as reconvergence
  pessimism).
- Credit port skew (0.351 ns, limit 0.5 ns). ``credit_channel[1]`` is clocked
  at 1.292 ns against a mean of 1.643 ns of the 30 credit port registers,
  after the tree builder hung the credit registers' branch on a higher
  ``link_clk`` net, 606 um away.

The table above is from the unrecorded run in the clone. The recorded and
release figures are in *Release 3.0*.
