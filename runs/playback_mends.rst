Two playback mends on both parts
================================

Two faults put wrong vectors on the serializer pins under input that the
interface allowed, on both parts. Both were mended in the RTL, the model and
the interface, the testbench gained a case for each, and both parts were laid
out again from main and signed off in a clean clone of d99faf8 (layout of the
flow at 7f8c6ee).

Faults and mends
----------------

=====================================  ============================================  ============================================
Fault                                  Cause                                         Mend
=====================================  ============================================  ============================================
A paused frame's payload word taken    the receiver took a restart frame, and the    a gap is 16 idle cycles and a pause inside
as the restart frame after a           header after a header error, as the first     a frame at most 15 (interface, Link
datapath reset                         word after 4 idle cycles, while a frame       frames*); the receiver counts to 16
                                       could pause for any number of cycles          (54adaea), the model too (6d038cb)
An armed segment inside a burst        the end of a segment armed the next one       the armed start waits for the window's
started on a trigger before its        without the word holding its first bit,       low word as an idle channel's does
first word was written, then           and the armed start did not check it          (c0bc819)
underran
=====================================  ============================================  ============================================

The testbench's FPGA keeps the new rule (restart gap of 16 to 18 cycles,
pauses of at most 15, and a frame held across a reset creeps on one word
every 16 cycles), and fails if it breaks it. New cases, each failing on
9bac709 (before the mends) and passing on main, on both parts:

- ``restart_slow``: a data frame for channel 3 paused 4 to 8 cycles across a
  datapath reset's release, whose payload goes on with 0xA80000 (a restart
  header's bits) and 0xA00120 (a data header's), before and after the first
  marker. On 9bac709: ``FILL[0] before the FPGA sends channel 0 anything
  reads 0007``, ``LINK_STATE ... reads 0003, expected 0002``, ``restart
  marker missing 16 cycles after the previous one``.
- ``trigger``: on all eight channels, segment A (64 UIs ending in UI1, or 65
  at step 63/64 ending in UI0) and armed segment B whose words are held back
  past a second trigger. On 9bac709: ``UNDERRUN_COUNT[0..7] reads 0210``,
  ``UNDERRUN_CHANNELS reads 00ff``, ``armed segment B started before the
  third trigger``.
- ``header`` now sends its dropped frames after 1, 15 and 8 idle cycles.
- Link and channel unit benches: restart patterns after 15 and 16 idle
  cycles, the header after an error, and an armed segment waiting for its
  word (``make unit-benches``).

Bench runs on main: sign-off's bench 17 of 17 on each part, ``make
bench-seeds`` 72 of 72 and ``make bench-6650`` 18 of 18 on each part, the
model's tests 62 of 62. The twelve runs took 6.2 s (150 MHz) and 7.2 s
(deep) together.

Layout
------

Main's flow rebuilt both parts (synthesis 24,940 and 26,925 cells at
sign-off). The first routed 150 MHz layout failed sign-off's electrical
group on one net::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/g_channel[7].u_gearbox/u_buffer/g_macro.u_macro/B_BIST_CLK 0.6468 ns (at most 0.5952)

The clock tree step hangs each SRAM's clock pins behind a buffer on a tree
net of the right arrival, and puts the buffer beside that net's driver.
Channel 7's only early net was driven from the south end of the macro
column, so a ``sg13g2_buf_4`` drove 1.7 mm of wire (0.25 pF) to the north
end. The routed ECO now sizes such a buffer up while a macro clock pin slews
more than 0.4 ns at slow (0e2e7e9, 7f8c6ee). A buffer of eight units read
0.430 ns on the old wire but 0.579 ns slow and 0.383 ns fast (limit 0.38 ns)
once the ECO had routed the net again, so the threshold is 0.4 ns and the
buffer is of sixteen units: 0.527 ns slow and 0.378 ns fast in sign-off. The
fast margin is 2 ps. On the deep part the ECO sized the table's clock buffer
to eight units (0.271 ns).

The deep part's first sign-off run failed the own clock tree check on two
macros: ``no capture registers found`` for channels 1 and 6, whose read data
reach their registers through repair buffers, beyond the check's two cells.
The check now follows buffers and delay cells as wire (0635c44) and passes,
finding 30 to 32 registers a channel.

Sign-off
--------

==========================================  ========================  ========================  ========================
Figure (slow corner unless named)           150 MHz part, mends       release 3.0               deep part, mends
==========================================  ========================  ========================  ========================
Verdict                                     OPEN (routing tool item)  OPEN (routing tool item)  OPEN (routing tool item,
                                                                                                credit outputs)
Setup outside the latches, func and bist    0.073 ns (recovery)       0.264 ns                  -0.271 ns (credit
                                                                                                outputs)
Resampler loop                              0.838 ns                  0.402 ns                  0.550 ns
Hold                                        0.050 ns                  0.066 ns                  0.060 ns
Credit outputs                              0.240 ns                  0.265 ns                  -0.271 ns
Link port skew                              0.485 ns                  0.351 ns                  0.076 ns
SRAM buffer read                            0.490 ns                  1.074 ns                  4.086 ns (two cycles)
SRAM table read                             1.018 ns                  1.199 ns                  1.002 ns
SRAM port B inputs                          1.760 ns                  2.165 ns                  4.702 ns
SRAM table inputs                           2.933 ns                  4.158 ns                  3.358 ns
SRAM buffer write                           5.226 ns                  4.715 ns                  5.541 ns
core_clk skew (own check)                   0.199 ns                  0.239 ns                  0.253 ns
IR drop VDD                                 6.77 mV (0.56%)           6.77 mV                   5.87 mV (0.49%)
Power (workload run)                        118.34 mW                 118.73 mW                 94.84 mW
Cells (sign-off size), cell area            24,940, 747,758 um2       25,005, 742,122 um2       26,925, 789,358 um2
Link use in the workload run                87.8%                     89%                       94.6%
BIST cycles                                 10,250                    10,250                    16,923
Full-rate burst                             14,720 UIs                14,720 UIs                30,208 UIs
Coverage, lines and branches                99.7%, 99.7%              99.7%, 99.7%              99.8%, 99.7%
Mutants, all and control                    29 of 30, 20 of 20        29 of 30, 20 of 20        29 of 30, 19 of 20
Own checks failed                           0 of 10                   0 of 10                   0 of 10 (1 before the
                                                                                                check's mend)
DRC, LVS                                    clean                     clean                     clean
==========================================  ========================  ========================  ========================

Figures more than 50 ps worse than release 3.0's, each read from the run's
reports:

- Setup outside the latches (0.073 ns): the release of the core datapath
  reset reaches channel 6's ``read_gray[4]`` through 38 repair buffers
  (5.6 ns) from the synchronizer, a recovery path. Release 3.0's worst was
  the credit outputs.
- Link port skew (0.485 ns, limit 0.5): ``credit_channel[1]``'s register
  hangs on a link tree branch at 1.319 ns against the port registers' mean
  of 1.803 ns; the clock tree step hung the credit registers 1,448 um from
  their branch.
- SRAM buffer read (0.490 ns, limit 0.4): channel 3's read data to
  ``head_data[19]``, with its ``B_CLK`` ahead of its registers by 0.637 ns as
  the flow measures it. Why release 3.0's worst read kept 1.074 ns was not
  traced.
- SRAM port B inputs and table inputs (1.760 and 2.933 ns): the moved clock
  leads of the new tree; not traced further.
- Hold (0.050 ns, fast corner): channel 7's ``write_enable`` to its
  buffer's ``A_MEN``, on the link clock; within the limit, not traced
  further.
- The link use of the workload run fell from 89% to 87.8%, since each
  restart now waits 16 idle cycles.

In the same clone, ``make views views-check`` passed on both parts (12
views opened, the models within 3 ps of flat timing; the deep part's credit
setup -0.271 ns in the views and in sign-off), ``make compare-parts-lef``
found only the supply straps and obstructions different (outline and 77
signal pins equal), and ``make bench-gate-extra`` passed 24 of 24 on each
routed netlist. Releases 1.0 to 3.0 were not rebuilt.
