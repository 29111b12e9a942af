Overflow runs outside the locked bench at 150 MHz
=================================================

Three overflow cases of *Pattern timing chip interface* had never been run at
the pins: an overflow during a restart, one still crossing to the core clock
when a datapath reset starts, and one in ``bist`` mode or scan capture. The
locked bench (``tb/pg_chip_tb.sv``) may not change, so they run in a bench of
their own, ``tb/pg_chip_extra_tb.sv`` (top ``pg_chip_extra_tb``), as a second
``[[extra_bench]]`` of ``signoff/pg_chip_150mhz.toml``. Its four runs check the
pins and registers against the interface, print ``BENCH PASS`` as their last
line only when every check held, and stop on a watchdog at about twice their
length.

``tests/bench.mk`` adds three targets that run the benches outside the
sign-off command: ``make bench-6650``, ``make bench-seeds`` and
``make bench-gate-extra``.

Every figure below comes from the RTL of commit 75ef09e, which has not changed
since, up to and including commit ae84d72. The bench is that of commit 0d740a4,
and the targets are those of commit ae84d72. No run fails on the RTL or on the
gate netlist, so no miss is kept. The gaps in the specification and the reading
chosen for each are listed under `Specification gaps and choices`_.

New runs
--------

The bench reuses the locked bench's FPGA link model (credits, restart marker
handling, a late FPGA, the link clock's offset and slide), its SPI master and
its rounding of the core period to 1 ps. Its pin checker is smaller. Every
burst is one segment with the last flag and its first bit at 1. All of its
data are sent before its descriptor, so it plays from UI0 of a cycle with no
stall, and each UI is compared with the rule floor(*k* x *s*). ``ser_valid``
must be high exactly in the words that hold UIs. The overflow write edge W is
the link edge at which the word past the room would be written. For a buffer
word that is the third edge after the edge that samples it, and for a
descriptor the second edge after the edge that samples its third word. The
bench takes W from the edge at which its FPGA model actually drives the
tagged word. The stop latency is counted as the interface counts it, in core
edges strictly after W up to the launch of the first word of zeros with
``ser_valid`` low. It must lie within 6 to 8, and every later word must be 0
until a datapath reset.

``overflow_restart`` (interface: *Where requests meet*, "overflow during a
restart"; *Restart*; *Overflow*)

- A datapath reset in mid-playback. A late FPGA, which ignores the markers,
  sends 630 link words (24 of them idle) from the start of the reset until
  well after its release (469 of them after the release): data for channel 5
  beyond its buffer (288 words), 48 descriptors for channel 2 beyond its
  ring, frames after idle gaps of exactly 4, restart headers with no gap
  before them and headers with a bad sync field. Checked: ``irq`` low throughout, STATUS 0000 (no
  OVERFLOW, no HEADER_ERROR), FILL[5] 0, LINK_STATE 0002, CHANNEL_ACTIVE 0,
  no credit before the restart frame, and a marker every 16 link cycles.
- The FPGA then answers a marker, and bursts for channels 2, 3, 5 and 6 follow
  its restart frame at full rate for more than 32 link cycles. Checked: STATUS
  0000, every UI of the four bursts exact (so no stale word or descriptor of
  the flood reached a buffer or ring), LINK_STATE 0003, every credit back.
- Later, channel 7's buffer is filled (FILL 254 of 256 with no descriptor) and
  overflowed while channels 0 and 1 play. Checked: the stop within 6 to 8,
  STATUS 0002, ``irq``, FILL[7] 0100.
- While stopped, a restart frame after an idle gap of 5, and a burst on
  channel 4 that plays unseen. Checked: the pins stay 0, no marker (any marker
  more than 32 link cycles after the last restart frame is an error),
  LINK_STATE 0003, channel 4's credits all back.
- STATUS.OVERFLOW cleared, then a datapath reset with the same flood. Checked:
  STATUS stays 0000 before and after the restart, and bursts on channels 0 to
  3 and 7 play exactly after the restart frame, so the stop ended.
- A second overflow of channel 7, ended by ``rst_n``. Checked: outputs 0 in
  reset, STATUS 0000, IRQ_ENABLE 000F, bursts on all eight channels exact,
  every credit back.

``overflow_reset`` (interface: *Where requests meet*, "overflow up to 2
``link_clk`` and 4 ``core_clk`` cycles before a datapath reset starts";
*Registers*)

- 18 trials. Each starts with bursts on channels 0 and 1 at a step of 1/16,
  which play for 55 us. Even trials fill channel 5's buffer and send one word
  past its room. Odd trials fill channel 2's lookahead and ring with
  descriptors and send one descriptor past its slots, so both crossings are
  run: the overflow toggle and the descriptor queue's pointers. The link clock
  slides by 50 ps a cycle for 0 to 66 cycles before each trial, so W falls at
  other phases of the core clock.
- The CONTROL write's 32nd ``spi_sclk`` edge is placed 26 ns before W up to
  63 ns after it, in steps of 5 ns with up to 4 ns of jitter. The reset's
  start R is read at the pins: ``ser_clk`` stays low while the core datapath
  is in reset, so R is the rising core edge at which ``ser_clk`` falls, or the
  one before the falling edge at which it fails to rise.
- After the restart, STATUS.OVERFLOW says whether the overflow was kept or
  lost, and ``irq`` must agree. Checked: no other STATUS bit. A word whose W
  comes after R (the reset had started) is lost. An overflow more than 2 link
  and 4 core cycles before R (46.664 ns at 6.6666 ns) is kept. A stop seen at
  the pins implies STATUS.OVERFLOW. The stop comes within 8 core cycles of W
  whenever the reset has not cut it off. The lost and kept overflows are
  separated by one distance (no lost overflow is further from R than a kept
  one). At least one overflow is lost after its write edge, and one is kept.
  Every trial's restart runs as after any datapath reset (markers, restart
  frame, credits), and the next trial's bursts play exactly. A last set of
  bursts on all eight channels follows the sweep.

``overflow_bist`` (interface: *Where requests meet*, "overflow in ``bist``
mode"; *BIST*; *Speed grade*: "BIST keeps its 10,250 cycles")

- ``bist`` mode from ``rst_n`` (``test_se`` high). IRQ_ENABLE is set to 0008,
  so that ``irq`` rises at the end of BIST alone. The FPGA restarts the link,
  sends bursts for channels 0 to 3 (not judged, since playback in ``bist`` is
  not supported), fills channel 5 and sends the word past its room while BIST
  runs. Checked: FILL[5] 254 before and 0100 after, so the pointers move as in
  ``func``. The stop is checked as above; ``ser_valid`` was high before it, so
  its latency was measured. STATUS.OVERFLOW is set, and BIST_RESULT shows BIST
  not yet done at the overflow.
- Checked at the end of BIST: ``FIGURE bist_cycles`` exactly 10,250 (as
  without traffic), BIST_RESULT C000, STATUS bits OVERFLOW and BIST_DONE.
  After a datapath reset the registers keep these values, with BIST_RESULT
  still C000.

``overflow_capture`` (interface: *Modes*, capture; *Where requests meet*,
"overflow in scan capture")

- Capture from ``rst_n`` (``test_mode`` high, ``test_se`` low), with the link
  on ``core_clk`` and ``ser_data[15:0]`` left unjudged as scan outputs.
  Channels 4 to 7 play one shared segment, and channel 1 (unseen, no
  descriptor) fills its buffer. FILL cannot be read in capture, so flushed
  words for channel 1 go one at a time, 40 core cycles apart. Checked: the
  stop within 6 to 8 core cycles of the write edge of the word that overflows,
  ``irq`` high (IRQ_ENABLE's reset value), the pins 0 while channels 4 to 7
  play a second segment unseen, and their credits all back.
- ``rst_n`` in capture ends the stop: ``irq`` low, channels 4 to 7 play
  exactly. Then ``rst_n`` with ``test_mode`` low leads back to ``func``:
  STATUS 0000, and all eight channels play exactly with every credit back.

Figures at the sign-off period
------------------------------

Command: ``python3 tests/bench_runs.py --name bench-6.6666 --config
signoff/pg_chip_150mhz.toml --jobs 4 --bin
pg_chip_tb=build/bench_extra/rtl/pg_chip_tb/obj/bench --bin
pg_chip_extra_tb=build/bench_extra/rtl/pg_chip_extra_tb/obj/bench --out
build/bench_extra/p6666``. These are the binaries of ``make bench-6650``, run
at design.json's 6.6666 ns with the default seed, as sign-off runs them. All
18 runs pass.

======================  ================================================================
Run                     Figures (``FIGURE`` lines, and the run's own summary lines)
======================  ================================================================
``overflow_restart``    overflow_stop_cycles 7 (two stops: 6 and 7)
``overflow_reset``      overflow_lost_max_ns 28.610, overflow_kept_min_ns 31.380,
                        overflow_stop_cycles 7 (six stops seen before the reset: 6 to
                        7); 8 lost, 10 kept, window 46.664 ns
``overflow_bist``       bist_cycles 10250, overflow_stop_cycles 6
``overflow_capture``    overflow_stop_cycles 7
``workload``            underrun_uis 0, uis_per_cycle 2.000, link_use_pct 89.0
``trigger``             trigger_latency_max_cycles 8, trigger_latency_min_cycles 8
``bist``                bist_cycles 10250
``overflow``            overflow_stop_cycles 8 (four phase cases: 6 to 8)
``overflow_queue``      overflow_stop_cycles 8 (four phase cases: 6 to 8)
======================  ================================================================

The sweep of ``overflow_reset`` at 6.6666 ns, from its log:

=====  ======  ===========  =============  ========================================
Trial  Kind    R - W (ns)   Core edges     Outcome
=====  ======  ===========  =============  ========================================
0      buffer  -7.734       -1             lost
1      ring    -6.256       0              lost
2      buffer  0.914        1              lost
3      ring    9.186        2              lost
4      buffer  13.990       3              lost
5      ring    20.502       4              lost
6      buffer  22.688       4              lost
7      ring    28.610       5              lost
8      buffer  31.380       5              kept
9      ring    36.086       6              kept
10     buffer  39.418       6              kept
11     ring    50.294       8              kept, stop seen at the pins
12     buffer  49.382       8              kept
13     ring    56.928       9              kept, stop seen at the pins
14     buffer  59.464       9              kept, stop seen at the pins
15     ring    70.586       11             kept, stop seen at the pins
16     buffer  73.366       12             kept, stop seen at the pins
17     ring    79.532       12             kept, stop seen at the pins
=====  ======  ===========  =============  ========================================

The boundary agrees with a crossing of one link edge and three core edges:
the toggle or write pointer leaves the link side on the edge after W, passes
the core's two-register synchronizer and its event register, and an overflow
is lost when the reset starts on or before that third core edge. That is at
most 10 + 3 x 6.666 = 30.0 ns after W. In 30 development runs over five
periods from 6.60 to 7.2727 ns and six seeds, no lost overflow lay more than
31.3 ns before R (at 7.2727 ns, where the bound is 31.8 ns), and no kept one
less than 30.5 ns. Both lie inside the window of 2 link and 4 core cycles
(46.4 to 49.1 ns over those periods).

Runs at 6.650 ns
----------------

Command: ``make bench-6650`` (all 18 runs pass, 2.5 s once built; logs in
``build/bench_extra/6650``).

======================  ======  ========  =======  =====  =======  ======  ===============================
Run                     Result  Underrun  UIs per  Link   Trigger  BIST    Overflow stop (core cycles)
                                UIs       cycle    (%)    latency  cycles
======================  ======  ========  =======  =====  =======  ======  ===============================
``smoke``               pass
``workload``            pass    0         2.000    89.2
``tails``               pass
``burst``               pass
``trigger``             pass                              8 / 8
``bist``                pass                                       10250
``resets``              pass
``header``              pass
``underrun``            pass
``restart_slow``        pass
``overflow``            pass                                               8 (6 to 8)
``overflow_queue``      pass                                               8 (6 to 8)
``spi``                 pass
``restart_late``        pass
``overflow_restart``    pass                                               7 (7 and 7)
``overflow_reset``      pass                                               8 (6 to 8); lost up to 28.558 ns,
                                                                           kept from 35.208 ns, window
                                                                           46.600 ns
``overflow_bist``       pass                                       10250   6
``overflow_capture``    pass                                               7
======================  ======  ========  =======  =====  =======  ======  ===============================

The trigger latency is given as maximum / minimum. The overflow stop is the
``FIGURE`` line (the highest), with the range of the run's stops in brackets.

Runs at seeds 2 to 5
--------------------

Command: ``make bench-seeds`` at 6.6666 ns (72 of 72 runs pass; logs in
``build/bench_extra/seeds``).

======================  =========================  =========================  =========================  =========================
Run                     Seed 2                     Seed 3                     Seed 4                     Seed 5
======================  =========================  =========================  =========================  =========================
``smoke``               pass                       pass                       pass                       pass
``workload``            pass; 0, 2.000, 90.7%      pass; 0, 2.000, 90.2%      pass; 0, 2.000, 89.6%      pass; 0, 2.000, 92.2%
``tails``               pass                       pass                       pass                       pass
``burst``               pass                       pass                       pass                       pass
``trigger``             pass; 8 / 8                pass; 8 / 8                pass; 8 / 8                pass; 8 / 8
``bist``                pass; 10250                pass; 10250                pass; 10250                pass; 10250
``resets``              pass                       pass                       pass                       pass
``header``              pass                       pass                       pass                       pass
``underrun``            pass                       pass                       pass                       pass
``restart_slow``        pass                       pass                       pass                       pass
``overflow``            pass; 6 to 8               pass; 6 to 8               pass; 6 to 8               pass; 6 to 8
``overflow_queue``      pass; 6 to 8               pass; 6 to 8               pass; 6 to 8               pass; 6 to 8
``spi``                 pass                       pass                       pass                       pass
``restart_late``        pass                       pass                       pass                       pass
``overflow_restart``    pass; 7 to 7               pass; 7 to 7               pass; 6 to 7               pass; 7 to 7
``overflow_reset``      pass; 6 to 8; 26.356 /     pass; 6 to 8; 28.208 /     pass; 6 to 8; 26.494 /     pass; 7 to 8; 28.108 /
                        33.832 ns                  36.550 ns                  30.648 ns                  36.318 ns
``overflow_bist``       pass; 10250; 6             pass; 10250; 6             pass; 10250; 6             pass; 10250; 6
``overflow_capture``    pass; 6                    pass; 7                    pass; 6                    pass; 6
======================  =========================  =========================  =========================  =========================

``workload`` gives underrun UIs, UIs per cycle and link load, ``trigger`` the
maximum and minimum latency, ``bist`` its cycles, and the overflow runs the
range of their stop latencies in core cycles. ``overflow_reset`` also gives
the latest lost and the earliest kept overflow before the reset.

Gate runs
---------

Command: ``make bench-gate-extra`` (24 of 24 runs pass; 9 min 26 s with both
builds; logs in ``build/bench_extra/gate_final/runs``). The netlist is
``build/flow/final.v``, sha256 ``6c0bb53735a6567177329f1d5cc39f2a0622968a337bc1f2917602d2d9f6e821``,
written at 02:23 UTC on 22 December 2026 by the layout work that went on beside
this one. It is a routed netlist of the same RTL. When this work started the
file was an older one (``81139712...``), which was replaced before the target
first ran. The netlist has the RTL's ports and no more (bond pads, I/O
fillers and corners aside), so sign-off's ``[[inserted]]`` hold covers no
input, and the bench drives ``test_mode`` and ``test_se``. Each run starts
from three random states (``+verilator+rand+reset+2``, seeds 1 to 3) and from
all ones, as sign-off's gate simulation starts its own.

======================  ===========  ===========  ===========  ===========  =====================================
Run                     seed1        seed2        seed3        ones         Figures (the same from every start)
======================  ===========  ===========  ===========  ===========  =====================================
``spi``                 pass 131.9s  pass 132.4s  pass 134.2s  pass 130.9s
``restart_late``        pass 8.9s    pass 9.3s    pass 9.0s    pass 8.8s
``overflow_restart``    pass 38.7s   pass 37.7s   pass 40.5s   pass 37.6s   stops 6 and 7
``overflow_reset``      pass 69.0s   pass 67.8s   pass 69.7s   pass 69.3s   stops 6 to 7; lost up to 28.610 ns,
                                                                            kept from 31.380 ns
``overflow_bist``       pass 27.5s   pass 25.5s   pass 26.3s   pass 26.1s   bist_cycles 10250, stop 6
``overflow_capture``    pass 15.6s   pass 16.1s   pass 15.6s   pass 16.4s   stop 7
======================  ===========  ===========  ===========  ===========  =====================================

The gate runs' figures equal the RTL's at 6.6666 ns. The power-on event that
``tests/bench_cells.py`` gives every register of a Liberty cell is needed. On
a scratch build of the same netlist with the cells as read from Liberty,
``restart_late`` passed from random start 1 but failed from all ones::

    [8538000] %Error: pg_chip_tb.sv:662: Assertion failed in pg_chip_tb.credit_monitor: link cycle 854: credit (channel 2 kind 0) before the restart frame

Coverage and mutants
--------------------

Commands: ``signoff run signoff/pg_chip_150mhz.toml --only lock,design,bench
-j 4 --out build/bench_extra/so_bench_final`` (lock 3 of 3, design 14 of 14,
bench 17 of 17, with the figures of the locked bench unchanged) and
``signoff run signoff/pg_chip_150mhz.toml --only coverage,mutants -j 4 --out
build/bench_extra/so_cov_final``. Both ran on commit ae84d72, with the RTL of
75ef09e and both extra benches. The same two runs on the working tree just
before commit 0d740a4 (``so_bench``, ``so_cov``) gave the same figures.

==========================  =====================  =====================  =====
Figure                      Before (bench record)  With the new bench     Bar
==========================  =====================  =====================  =====
lines                       99.7% (746 of 748)     99.7% (746 of 748)     90%
branches                    99.7% (290 of 291)     99.7% (290 of 291)     90%
mutants, all modules        29 of 30               29 of 30               26
mutants, control logic      20 of 20               20 of 20               14
==========================  =====================  =====================  =====

The lines and the branch not reached are still the default arm of the case at
``rtl/pg_mbist.sv`` line 150. The draw is unchanged. Mutant 3 (the descriptor
table's ``access_enable`` stuck at 1) is set aside by the checker's rule, and
the one survivor is still mutant 10 (``trigger_pulse`` in ``pg_trigger`` never
reset), which no pin sequence shows. No new survivor appeared, so no further
test was needed. With no mutant on, every run of all three benches passes.

Each new run seen failing
-------------------------

Each run was run once against a deliberate fault in a scratch copy of the RTL,
or against a wrong expectation in a scratch copy of the bench, under
``build/bench_extra/scratch/faults/`` (not committed). First failing lines:

=====================  ==========================================  ==========================================================
Run                    Scratch change                              Result and first failing lines
=====================  ==========================================  ==========================================================
``overflow_restart``   ``pg_link_rx``: a header is taken in the    BENCH FAIL (100 errors): ``link cycle 580: irq 1,
                       HUNT state, so data enter before the        expected 0``; ``STATUS after words past every credit
                       restart frame                               before the restart frame (first restart) (0x02) reads
                                                                   0001, expected 0000``; ``FILL[5] before the restart
                                                                   frame (0x15) reads 00d6, expected 0000``
``overflow_restart``   ``pg_core``: the overflow toggle's core     BENCH FAIL (3 errors): ``STATUS after words past every
                       side reset by the register reset, not the   credit before the restart frame (restart after the stop)
                       datapath's                                  (0x02) reads 0002, expected 0000``; ``STATUS after the
                                                                   restart that ended the stop (0x02) reads 0002``
``overflow_reset``     ``pg_out_packer``: the stop register reset  BENCH FAIL (17 errors): ``wait_playing: channels
                       by ``rst_n`` alone                          00000011 do not all play 3000 core cycles after their
                                                                   bursts were sent`` (trial after the first kept overflow)
``overflow_reset``     bench: every overflow within the window     BENCH FAIL (3 errors): ``literal reading: trial 8:
                       must be lost (the table read literally)     overflow 31.380 ns before the datapath reset kept,
                                                                   within the 46.664 ns in which the table calls it lost``;
                                                                   also trials 9 (36.086 ns) and 10 (39.418 ns)
``overflow_bist``      ``pg_core``: ``overflow_event`` masked in   BENCH FAIL (6 errors): ``core cycle 1604: ser_data
                       ``bist`` mode                               00000000 ser_valid 1 8 core cycles after the overflow,
                                                                   expected the stop within 8``; ``STATUS.OVERFLOW in bist
                                                                   mode (0x02) reads 0000, expected 0002``
``overflow_capture``   ``pg_out_packer``: the stop register holds  BENCH FAIL (6 errors): ``capture: playback not stopped
                       while ``test_mode`` is high                 by 6 words past a buffer of 256``
=====================  ==========================================  ==========================================================

The toggle fault passes ``overflow_reset``. It keeps some overflows that are
still crossing when the reset starts, and the sweep allows that inside the
window (see the first gap below). It is caught in ``overflow_restart``,
where it sets STATUS.OVERFLOW with no overflow at all.

A fault of the new bench, found while writing it: the first version took W
from the planned link edge. Its test thread read ``link_cycle`` before the edge
process had counted the edge, so the overflowing word went one link edge
later than planned. Two trials of ``overflow_reset`` then reported a stop of
9 core cycles. A trace of the crossing showed the header sampled one edge
after the planned one, so the stop counted from the true edge was 7 or 8
cycles. The bench now takes W from the edge at which its FPGA model drives the
tagged word. No 9 appeared in any later run.

Specification gaps and choices
------------------------------

- **The window of the lost overflow.** The interface's row says an overflow
  "up to 2 ``link_clk`` and 4 ``core_clk`` cycles before a datapath reset
  starts" is lost: neither STATUS.OVERFLOW nor the stop is set. Its
  *Registers* section says the overflow that is lost is one "still crossing
  to the core clock", and its *Overflow* section says the crossing takes one
  cycle more or less with the phase. A fixed window cannot mark which
  overflows are still crossing, so the bench reads the window as the longest
  time an overflow can still be crossing. An overflow earlier than the window
  must be kept. One inside it may be lost, but then wholly. A word written
  after the reset started must be lost. Lost and kept must be separated by one
  distance. Read literally, with every overflow inside the window lost, the
  RTL fails: it keeps overflows from 30.5 ns before the reset on (scratch run
  above, trials 8 to 10 at 31.4 to 39.4 ns), against a window of 46.7 ns. The
  interface, or review finding E1-2, should state which reading it means,
  for example "an overflow up to one link and three core cycles before ... is
  lost, one more than two link and four core cycles before is kept".
- **When the reset starts and when the overflow happens.** Neither is defined
  at the pins. The bench takes the overflow at its write edge W, from which
  the interface counts the stop latency, and the reset's start at the core
  edge where ``ser_clk`` is held low, which the interface ties to the core
  datapath's reset. That edge came 2 to 3 core cycles after the CONTROL
  write's 32nd ``spi_sclk`` edge.
- **The stop latency in ``bist`` and capture.** The interface gives 6 to 8 core
  cycles for ``func``. The bench holds ``bist`` and capture to the same bound.
  In capture the link runs on ``core_clk``, and the write edge is a core edge.
  The measured stops were 6 (``bist``) and 6 to 7 (capture).
- **Playback in ``bist``.** Link traffic "is not supported", so the bench
  judges no UI in ``bist`` mode. It judges only the stop, STATUS, FILL, BIST
  and BIST_RESULT. In every run the channels showed words with ``ser_valid``
  high before the overflow (190 to 210 words, 208 at 6.6666 ns, from
  descriptors that the table read in BIST mode). The stop latency could therefore be measured, but a design that
  showed nothing in ``bist`` would meet the stop check without showing it.
- **Capture.** The registers cannot be reached in capture, so STATUS is not
  read. ``irq`` stands in for it, with IRQ_ENABLE at its reset value.
  ``ser_data[15:0]`` are the scan outputs "whatever its state" and are not
  judged, in the RTL (tied to 0) or in the netlist (chain ends).
- **FILL of an idle channel.** With 256 words written and no descriptor,
  FILL reads 254. The bench reads "reads up to two words ahead of the bit
  being played" as at most two words taken by an idle channel, and requires
  254 to 256.
- **"Can't fill in the 32 cycles after it."** Full-rate frames for more than
  32 link cycles after the restart frame cannot complete 256 words or 32
  descriptors. The run checks that they cause no overflow and play exactly.
  The claim itself cannot fail at the pins.

Not checked
-----------

- The gate runs used the routed netlist 6c0bb537 only. Sign-off's
  ``files.synth`` netlist (``NETLIST=build/flow/1_synth.v``) was not run, and
  the layout's later netlists will need the target again.
- ``overflow_reset`` covers the buffer toggle and the descriptor queue's
  pointers. A descriptor queue that is full (only while ``core_clk`` is
  stopped) was not combined with a reset.
- The 120 development runs over five periods and six seeds used a bench that
  differed from the committed one only in its watchdog limits.
