Testbench of release 2.2
========================

Release 2.2 adds CONTROL.MUTE and LINK_STATE.STOPPED, as *Pattern timing chip
interface*, sections Mute and Overflow, give them. Release 2.1's testbench
stays locked in ``tb/``, so release 2.2's cases are a patch of it,
``eco/tb.patch``, which ``make eco-src`` applies together with the RTL and
model patches. The patch adds no run. The new cases go into the runs
``burst``, ``resets`` and ``overflow``. The only expectations of release 2.1
that change are the CONTROL writes and reads around a datapath reset, which
now carry MUTE as the bench last wrote it.

How the bench follows a mute
----------------------------

The bench writes MUTE with the frame's 32nd rising ``spi_sclk`` edge placed
half-way between two core edges. CONTROL takes the write on the third core
edge after it (two synchronizer registers, then the register itself), and the
bench counts its latencies from that edge, as the interface does. A trace of
``mute_q`` in a scratch copy of the bench showed the register changing on
exactly that edge at every write of the runs ``burst``, ``overflow`` and
``resets``, at 6.60, 6.6666, 7.2727 and 7.30 ns.

While the pins are muted, every word must be 0 with ``ser_valid`` low. The
pin checker steps each playing channel through the UIs that it would have
shown, without comparing them, and keeps an idle channel idle. The stream that
the checker expects after the unmute therefore skips what played while muted,
and a channel that froze or stalled shows as a mismatch at the first unmuted
word. An idle channel that starts while muted cannot be followed, so each case
either mutes channels that already play and go on playing, or lets whole
streams play while muted. In the second form the bench waits for
CHANNEL_ACTIVE to read 0, checks that every credit has come back and that
every FILL reads 0, and then takes each channel as idle after its last
segment.

A latency is measured only where the words on both sides of the change would
show pattern UIs, so that ``ser_valid`` marks the change. Where the pins are
idle or stopped, the bench follows the mute without measuring it.

Latency bound
-------------

Let W be the core edge at which CONTROL takes the write. ``stop_word`` in the
output packer takes MUTE on the core edges at which ``ser_phase`` is 1, and
each of them precedes a rising edge of the divided clock, on which the output
registers launch the next word. The first such edge after W is W + 1 or
W + 2, depending on the phase of W against the word, so the first word with
the new MUTE is launched on W + 2 or W + 3. Counted as core edges after W up
to and including the launch edge, the latency is 2 to 3 core cycles, for
setting and clearing alike. This is the interface's table in section Mute.

The bench fails a measured latency outside 2 to 3, a word still valid more
than 3 cycles after MUTE was set, and a word still at 0 more than 3 cycles
after MUTE was cleared while the channels play. In ``burst`` the frames are
placed so that W falls on each word phase for both the set and the clear.
The sign-off run measured:

=============  =====================  =====================
Run            MUTE set               MUTE cleared
=============  =====================  =====================
``burst``      4 writes, 2 to 3       4 writes, 2 to 3
``overflow``   1 write, 2             not measured (pins stopped or idle)
``resets``     1 write, 2             not measured (pins idle)
=============  =====================  =====================

Sign-off takes the bench's lines into the figures ``bench_mute_set_cycles``
(3, from 2 to 3 over the runs) and ``bench_mute_clear_cycles`` (3).

Cases
-----

==================  ========================================  ==============================================
Run                 Case                                      Checked
==================  ========================================  ==============================================
``burst``           MUTE set and cleared four times while     every word against the expected stream with
                    all eight channels play 5,000 to 6,000    the muted UIs skipped, the latency bound,
                    UIs started by one trigger, with every    CONTROL 0x0002 and LINK_STATE 0x0003 while
                    bit in the buffers                        muted, then UNDERRUN_CHANNELS 0, every credit
                                                              back and FILL 0
``resets``          MUTE set in mid-frame, then ``rst_n``     CONTROL reads 0 as the first access after the
                                                              reset, and the replayed streams show
``resets``          MUTE set in mid-playback, then a          CONTROL 0x0003 as the first access in the
                    datapath reset written as 0x0003 and      reset and 0x0002 as the first after it,
                    released with 0x0002                      LINK_STATE 0 in the reset; new streams play
                                                              with the pins at 0 and their credits and FILL
                                                              as unmuted; a burst shows once MUTE is cleared
``overflow``        every overflow                            LINK_STATE 0x0003 before it
``overflow``        first overflow                            LINK_STATE 0x0007 after it and after
                                                              STATUS.OVERFLOW is cleared, 0 during the
                                                              datapath reset and 0x0003 after it
``overflow``        a fifth overflow, sent while muted        the mute latency, LINK_STATE 0x0007, the pins
                                                              at 0 after MUTE is cleared while stopped and
                                                              set again, CONTROL 0x0003 in the datapath
                                                              reset and 0x0002 after it, STOPPED 0 in and
                                                              after the reset; new streams play unseen, and
                                                              the run's closing playback shows once MUTE is
                                                              cleared
``overflow_queue``  first overflow                            LINK_STATE 0x0003 after the datapath reset,
                                                              from the task it shares with ``overflow``
==================  ========================================  ==============================================

Results
-------

Sign-off's bench on the copy that ``make eco-src ECO_BUILD=build/eco2_bench``
patched passed every run at 6.6666 ns (the bench rounds it to 6.666 ns)::

    PASS  bench        17 of 17 items passed, 57 s
    SIGNOFF PARTIAL pg_chip_eco2 (not signed off): 1 passed; not run: lock, design, coverage, ...

The times below are simulated time and sign-off's wall time for each run.
Before the patch, release 2.1's bench passed all twelve runs on release 2.2's
RTL in a scratch build.

==================  ==============  =============  ========  ===========
Run                 Before (us)     After (us)     Watchdog  Wall (s)
==================  ==============  =============  ========  ===========
``smoke``           15              15             50        0.03
``workload``        202             202            400       0.70
``tails``           28              28             100       0.06
``burst``           66              108            200       0.36
``trigger``         49              49             200       0.10
``bist``            75              75             200       0.12
``resets``          231             277            400       0.61
``header``          75              75             200       0.17
``underrun``        307             307            600       0.79
``restart_slow``    83              83             200       0.28
``overflow``        134             199            300       0.62
``overflow_queue``  127             128            300       0.40
==================  ==============  =============  ========  ===========

The configuration's extra benches were run by hand on binaries built from the
same patched copy, as the team's bench targets build them. ``spi`` and
``restart_late`` pass on the patched bench, and ``overflow_restart``,
``overflow_reset``, ``overflow_bist`` and ``overflow_capture`` pass on the
extra bench with its own patch. Without that patch, ``overflow_restart``
fails on release 2.2's RTL, because it reads LINK_STATE while stopped::

    [56938000] %Error: pg_chip_extra_tb.sv:560: Assertion failed in pg_chip_extra_tb.spi_expect: LINK_STATE after a restart frame while stopped (0x07) reads 0007, expected 0003

Faults
------

Each fault below was made in a scratch copy of the patched RTL only, and the
twelve runs were made on it with the final bench. The runs not listed passed.

=================================  ===================================  ==========================
Fault                              Change                               Runs failing
=================================  ===================================  ==========================
``ser_valid`` high under MUTE      a separate mute register zeroes      ``burst``, ``resets``,
                                   ``ser_data`` only                    ``overflow``
``ser_data`` shown under MUTE      the mute register clears             ``burst``, ``resets``,
                                   ``ser_valid`` only                   ``overflow``
MUTE cleared by a datapath reset   ``mute_q`` cleared while             ``resets``, ``overflow``
                                   DATAPATH_RESET is 1
MUTE kept by ``rst_n``             ``mute_q`` without a reset           ``resets``
MUTE not cleared by a write of 0   ``mute_q`` ORs the written bit       ``burst``, ``resets``,
                                                                        ``overflow``
mute delayed by a cycle            one more register between            ``burst``, ``resets``,
                                   ``mute_q`` and the packer            ``overflow``
mute freezes the channels          each channel's buffer valid gated    ``burst``, ``resets``,
                                   by MUTE                              ``overflow``
STOPPED set by MUTE                LINK_STATE bit 2 reads               ``burst``, ``resets``,
                                   ``playback_stopped | mute_q``        ``overflow``
STOPPED not cleared at the         a copy that only ``rst_n`` clears    ``overflow``,
datapath reset                                                          ``overflow_queue``
STOPPED never set                  LINK_STATE bit 2 tied to 0           ``overflow``
STOPPED cleared with the status    LINK_STATE bit 2 gated by            ``overflow``
                                   STATUS.OVERFLOW
release 2.1's RTL                  no MUTE or STOPPED                   ``burst``, ``resets``,
                                                                        ``overflow``
=================================  ===================================  ==========================

The line that each new case gave, in ``burst`` where it fails there, else in
``resets`` or ``overflow``::

    ser_valid high:        follow_mute: core cycle 11058: ser_valid still high 4 core cycles after MUTE was set, expected the mute within 3
    ser_data shown:        check_word: core cycle 11056: ser_data f137f381 ser_valid 0 while muted, expected 0
    cleared by reset:      spi_expect: CONTROL during a datapath reset with MUTE set (0x01) reads 0001, expected 0003
    kept by rst_n:         spi_expect: CONTROL right after rst_n rises with MUTE set (0x01) reads 0002, expected 0000
    not cleared:           follow_mute: core cycle 11656: pins still at 0 4 core cycles after MUTE was cleared, expected playback within 3
    delayed:               note_mute_latency: pins muted 4 core cycles after MUTE was set, expected 2 to 3
    freezes channels:      check_channel: channel 1 core cycle 11656 UI0-1: expected 11 (segment 74 UI 962), seen 00
    STOPPED by MUTE:       spi_expect: LINK_STATE while muted (0x07) reads 0007, expected 0003
    STOPPED kept:          spi_expect: LINK_STATE during the datapath reset (0x07) reads 0004, expected 0000
    STOPPED never set:     spi_expect: LINK_STATE after the overflow (0x07) reads 0003, expected 0007
    STOPPED with status:   spi_expect: LINK_STATE after clearing STATUS.OVERFLOW (0x07) reads 0003, expected 0007
    release 2.1:           follow_mute: core cycle 11058: ser_valid still high 4 core cycles after MUTE was set, expected the mute within 3

Note that with ``ser_valid`` high under MUTE the checker's mismatch at the
first muted word (``channel 0 core cycle 11056 UI0-1: expected 10 ... seen
00``) comes one word before the mute check. With frozen channels the first
error is the underrun's ``irq``, then the unmute latency of 4 cycles, then
the mismatch above. The bench's own checks were seen failing on scratch
copies of the bench: streams too short for the four mutes (``bench: only 0
channels still play after the last mute`` and ``bench: 1 mutes and 0 unmutes
measured, expected 4 each``), a last segment without its last flag
(``channel 3 core cycle 9998: muted while playing a segment not yet
defined``) and 50 cycles given to the muted streams (``streams sent while
muted not played after 50 core cycles, CHANNEL_ACTIVE 0038``).

Not checked
-----------

- A CONTROL write of 0x0002 that ends a datapath reset started with 0x0001, so
  that MUTE is set on the edge that releases the reset.
- MUTE cleared with the channels playing, outside ``burst``. In ``overflow``
  and ``resets`` the pins are stopped or idle when MUTE is cleared.
- MUTE over an underrun cycle, or in capture mode. The checker takes every
  muted cycle of a playing channel as played, so a case with an underrun
  while muted would need a checker that branches.
- STOPPED while stopped in ``overflow_queue``, whose stop is read only during
  and after the datapath reset.
- The gate-level runs of the patched bench.
