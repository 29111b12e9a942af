Testbench cases for MUTE and STOPPED in the locked runs
=======================================================

CONTROL.MUTE and LINK_STATE.STOPPED are ordinary RTL on main, and the bench
cases that release 2.2 added as a patch are folded into ``tb/``.
*Testbench of release 2.2*, section Not checked, lists what that patch left
out. Three of those items are now cases in the twelve runs that sign-off
counts at a release, so that the bench and gate simulation of a release cover
them. The cases follow
*Pattern timing chip interface*, sections Mute, Overflow, Resets and Where
requests meet. The RTL is not changed.

Cases
-----

==================  ==============================  =================================================
Run                 Case                            Checked
==================  ==============================  =================================================
``resets``          a datapath reset written        CONTROL 0x0001 and LINK_STATE 0 in the reset;
                    0x0001 in mid-playback, ended   CONTROL 0x0002 read in a frame joined to the
                    by a write of 0x0002 that sets  write under one chip select, so that the read
                    MUTE on the releasing edge      starts at the first ``spi_sclk`` edge after the
                                                    reset ends; no UI (``ser_valid`` high or a
                                                    non-zero word) at the pins on any core cycle
                                                    from the write until MUTE is cleared; new streams
                                                    play unseen with credits and FILL as unmuted; a
                                                    burst shows once MUTE is cleared
``underrun``        MUTE set while all eight        the mute latency; while muted and in the
                    channels play about 8,000 UIs,  underrun, ``irq`` high, STATUS 0x0004,
                    then channel 0 runs out of      UNDERRUN_CHANNELS 0x0001, CHANNEL_ACTIVE 0x00FF
                    data at bit 800 while muted;    and UNDERRUN_COUNT[0] rising by 2 per core cycle;
                    its frames are released while   after the unmute, every word against the
                    muted, then MUTE is cleared     expected stream, the first underrun at the UI
                                                    where bit 800 is due, UNDERRUN_COUNT of every
                                                    channel equal to 2 UIs per stalled cycle, every
                                                    credit back and FILL 0
``overflow_queue``  each of the four descriptor     LINK_STATE 0x0007 after the overflow, after
                    overflows                       STATUS.OVERFLOW is cleared and after the burst
                                                    played while stopped; 0 from the start of each
                                                    datapath reset and 0x0003 after its restart
==================  ==============================  =================================================

In the ``underrun`` case the pins cannot show how long the channel stalled
while muted. The pin checker therefore keeps both outcomes of each muted
cycle in which the channel could stall. A muted channel with underruns
allowed may stall only while the word or descriptor that the cycle needs has
not been sent, or was sent less than 32 core cycles before. It may play a
word only from three link cycles after the FPGA sent it, when the buffer can
first hold it. A probe of the run (a scratch copy of the bench with a print
added) found the channel playing again 18 core cycles after the word was sent,
and 33 positions open at the unmute before that lower bound was added.
The first unmuted words then leave one position, which fixes the number of
stalled cycles, so that UNDERRUN_COUNT can be compared exactly. Channels
without underruns allowed are followed while muted as before.

Changes to the bench
--------------------

The hunks below are those of ``diff -u`` between release 2.2's patched bench
(``tb/`` of bb97c88 with ``eco/tb.patch`` and ``eco/tb_extra.patch``
applied) and the bench of this commit. Before this change the two were equal.
``tb/pg_chip_extra_tb.sv`` has no hunk. No hunk removes or loosens an
expectation. The one removed comment line is reworded in the same hunk, and
the other removed line is a call of ``reset_after_stop()`` that now reads the
registers.

==========================  ====================================================
Hunk                        Adds
==========================  ====================================================
``@@ -235,6 +235,11``       the flag for the pin watch and the stall window
                            (``resets``, ``underrun``)
``@@ -934,8 +939,35``       the edges at which the FPGA sent what a muted cycle
                            needs (``underrun``)
``@@ -950,6 +982,25``       the stalled outcome of a muted cycle, and no play
                            before the word is in the buffer (``underrun``)
``@@ -1133,6 +1184,14``     the pin watch on every core cycle (``resets``)
``@@ -2145,6 +2204,7``      the call of the new case in ``resets``
``@@ -2174,6 +2234,64``     the release by a write of 0x0002 with the joined
                            read, and the case itself (``resets``)
``@@ -2629,9 +2747,121``    the mute over an underrun and its call
                            (``underrun``)
``@@ -3098,6 +3328,7``      LINK_STATE 0x0007 after each descriptor overflow
                            (``overflow_queue``)
``@@ -3117,6 +3348,7``      LINK_STATE 0x0007 after STATUS.OVERFLOW is cleared
                            (``overflow_queue``)
``@@ -3135,6 +3367,7``      LINK_STATE 0x0007 after the burst while stopped
                            (``overflow_queue``)
``@@ -3143,7 +3376,7``      the register reads in and after the datapath reset
                            of phase cases 1 to 3 (``overflow_queue``)
==========================  ====================================================

Faults
------

Each fault was made in a scratch copy of the repository, and sign-off's bench
was run on it with ``--only design,bench``. Each fails only the run of its
case, with 16 of 17 items passing. The bench before this change passes all
twelve runs on each of the three faults.

=====================  ============================================  ==================
Fault                  Change                                        Run failing
=====================  ============================================  ==================
MUTE not written in    ``if (!control) mute_q <= write_data[1];``    ``resets``
the datapath reset     in the register file
MUTE freezes the       ``.underrun(underrun & ~{8{mute}})`` into     ``underrun``
underrun registers     the register file
STOPPED only after a   LINK_STATE bit 2 gated by a flop that only    ``overflow_queue``
link-side overflow     the link overflow event sets, cleared with
                       the core datapath
=====================  ============================================  ==================

The faults as diffs of the RTL::

    rtl/pg_register_file.sv (MUTE not written)
    -                mute_q  <= write_data[1];
    +                if (!control) mute_q <= write_data[1];

    rtl/pg_core.sv (underrun frozen)
    -        .underrun(underrun),
    +        .underrun(underrun & ~{8{mute}}),

    rtl/pg_core.sv (STOPPED link only)
    +    logic link_stop;
    +
    +    always_ff @(posedge clk_core or negedge rst_core_n) begin
    +        if (!rst_core_n) link_stop <= 1'b0;
    +        else if (link_overflow_event) link_stop <= 1'b1;
    +    end
    ...
    -        .playback_stopped(playback_stopped)
    +        .playback_stopped(playback_stopped & link_stop)

The first error line of each::

    MUTE not written:  check_joined: SPI write of 0x0002 to CONTROL that ends a datapath reset, then a read of CONTROL: MISO 0000000000010000, expected 0000000000010002 over 64 edges
    underrun frozen:   link cycle 5801: irq 0, expected 1
    STOPPED link only: spi_expect: LINK_STATE after the descriptor overflow (0x07) reads 0003, expected 0007

With MUTE not written, the pin watch reports next (``core cycle 40815:
ser_data 03000000 ser_valid 1 while no UI may show``). With the underrun
registers frozen, the reads of STATUS, UNDERRUN_CHANNELS and UNDERRUN_COUNT
in the underrun fail after the ``irq`` check.

Results
-------

Sign-off on the clean tree with this bench (``--only
design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 481 s
    SIGNOFF PARTIAL pg_chip_150mhz (not signed off): 4 passed; not run: lock, gatesim, ...

=================================  ===================  ===================
Figure                             Before               After
=================================  ===================  ===================
lines                              99.73 %              99.73 % (748 of 750)
branches                           99.66 %              99.66 % (290 of 291)
lines, own bench alone             99.7 %               99.7 %
branches, own bench alone          99.3 %               99.3 %
mutants, all                       29 of 30             29 of 30
mutants, control                   20 of 20             20 of 20
mutants, all, own bench alone      93.3 %               93.3 %
mutants, control, own bench alone  100 %                100 %
=================================  ===================  ===================

The survivor is still mutant 10, the trigger pulse that is never reset. Of
the drawn mutants only number 15 touches the stop register, and ``smoke``
catches it. None changes MUTE. The figures do not move, because the lines and
branches of both bits were already covered. What is gained is the
checking of the three situations above.

The runs' simulated times, against their watchdogs:

==================  ===========  ==========  ========
Run                 Before (us)  After (us)  Watchdog
==================  ===========  ==========  ========
``resets``          277          316         400
``underrun``        307          388         600
``overflow_queue``  128          148         300
==================  ===========  ==========  ========

The other nine runs are unchanged. The three runs were also passed with the
simulator alone at core periods of 6.60, 6.650, 6.6666, 7.2727 and 7.30 ns
with seeds 1 to 3. The longest were 332, 412 and 152 us.

Seed 5 of resets
----------------

``make bench-seeds`` runs every bench run on the RTL at seeds 2 to 5. It
passed 71 of 72 runs, and ``resets`` at seed 5 failed in the case that ends a
datapath reset with a write of 0x0002::

    MUTE set at core edge 40362, first muted word launched at edge 40363: 1 core cycles
    [269150000] %Error: pg_chip_tb.sv:1041: Assertion failed in pg_chip_tb.note_mute_latency: pins muted 1 core cycles after MUTE was set, expected 2 to 3

The bench measures a mute latency only when the word before the change had
``ser_valid`` high, as recorded in ``last_word_valid`` when each word is
judged on the rising edge of ``ser_clk``. A scratch copy of the bench with
prints added showed that ``ser_clk`` has no rising edge for about 600 core
cycles while the datapath is in reset, so the flag still described the last
word before the reset. At seed 5 that word was 0x000000F0 with ``ser_valid``
high. The first word after the release, blank because the datapath had only
just left reset, was then taken as the first muted word. At seeds 1 to 4 the
last word before the reset was already blank, and nothing was measured. No
word around the release had a UI or ``ser_valid`` high, and the pin watch of
the case reported nothing, so the RTL is not at fault.

The bench now clears ``last_word_valid`` in ``note_reset_end()``, which every
reset release calls, because the pins are blank while either reset is held. A
MUTE set on the releasing edge is therefore not measured, as at seeds 1 to 4.
The pin watch of the case and the 2 to 3 cycle limit are unchanged. Every
other run measures as many mute latencies as before, and only ``resets`` at
seed 5 drops its second one, which was the false one.

======================================  ===============  ===============
Run                                     Before           After
======================================  ===============  ===============
``make bench-seeds``                    71 of 72 passed  72 of 72 passed
MUTE sets measured in ``resets``,       1, 1, 1, 2       1, 1, 1, 1
seeds 2 to 5
``make bench-6650``                     not run          18 of 18 passed
sign-off ``--only design,bench``        not run          17 of 17 items
======================================  ===============  ===============

The gate-level runs (``make bench-gate-extra``) were not run for this change.

Not checked
-----------

- MUTE in scan capture. The interface gives software no register access in
  capture, holds the mode pins steady while ``rst_n`` is high, and ``rst_n``
  clears MUTE, so no stimulus that it allows puts MUTE at 1 in capture. The
  RTL that the bench simulates also has no scan chains.
- The gate-level runs of the new cases. Sign-off's gatesim was not run here.
- The bench compares the words after the unmute with its own expected stream,
  not with the reference model.
