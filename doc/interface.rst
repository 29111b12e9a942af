Pattern timing chip interface
=============================

The chip takes vector bits from the tester's vector-memory FPGA over a 24-bit
source-synchronous link, stores them per channel, and plays eight pin streams
of two unit intervals (UIs) per core cycle to eight external 4:1 serializers.
This document gives everything that is seen at the ports and in the registers.
You can verify the chip from it alone.

The chip comes in two parts with the same package, pins and board timing. The
150 MHz part (``pg_chip``) holds 256 words of 32 bits a channel, and the
deep-buffer part (``pg_chip_deep``) holds 512, for patterns that play long
bursts at full source rate. Software tells them apart by the ID register.
Where the parts differ, this document gives the deep-buffer part's value
beside the 150 MHz part's:

==========================  ===========================  ===========================
Item                        150 MHz part                 Deep-buffer part
==========================  ===========================  ===========================
ID                          ``0x5047``                   ``0x5044``
buffer words a channel      256                          512
data credit at restart      256 words a channel          512 words a channel
FILL                        0 to 256                     0 to 512
BIST data backgrounds       four                         three (no row stripes)
BIST length                 10,250 core cycles           16,923 core cycles
==========================  ===========================  ===========================

Nothing else differs. In the sections below, *depth* stands for the buffer
words a channel of the part.

Ports
-----

==================  ====  ====  ==============  =============================================
Port                Dir   Bits  Clock           Use
==================  ====  ====  ==============  =============================================
``core_clk``        in    1                     core clock, 150 MHz (25 MHz in scan shift)
``rst_n``           in    1     asynchronous    chip reset, active low
``trigger``         in    1     asynchronous    starts armed segments on its rising edge
``test_mode``       in    1     static          1 selects scan
``test_se``         in    1     static          scan enable in scan, BIST select otherwise
``link_clk``        in    1                     link clock, 100 MHz, forwarded by the FPGA
``link_valid``      in    1     ``link_clk``    link word valid
``link_data``       in    24    ``link_clk``    link word; scan inputs ``[15:0]`` in scan
``credit_valid``    out   1     ``link_clk``    credit strobe
``credit_channel``  out   3     ``link_clk``    credit channel
``credit_kind``     out   1     ``link_clk``    0 data credit, 1 descriptor credit
``ser_data``        out   32    ``ser_clk``     four UIs per channel; scan outputs ``[15:0]``
``ser_valid``       out   1     ``ser_clk``     word carries pattern UIs
``ser_clk``         out   1                     forwarded clock, ``core_clk`` / 2
``spi_sclk``        in    1                     SPI clock, 25 MHz at most
``spi_cs_n``        in    1     asynchronous    SPI chip select, active low
``spi_mosi``        in    1     ``spi_sclk``    SPI data in
``spi_miso``        out   1     ``spi_sclk``    SPI data out
``irq``             out   1     asynchronous    interrupt, active high level
==================  ====  ====  ==============  =============================================

All inputs are sampled on the rising edge of their clock. ``link_data`` and
``link_valid`` are valid from 1.0 ns to 4.0 ns after the rising edge of
``link_clk`` at the pins. The credit outputs leave on the rising edge of
``link_clk`` and must be valid 3.5 ns before the next one at the FPGA. When a
datapath reset starts, the credit outputs fall to 0 at once, so the FPGA may
miss or misread the credit or marker then on the port. The restart that
follows resets every count.

Modes
-----

=========  =============  ===========  ===========================================
Mode       ``test_mode``  ``test_se``  Behaviour
=========  =============  ===========  ===========================================
``func``   0              0            normal operation
``bist``   0              1            memory BIST runs after reset, see `BIST`_
``shift``  1              0 or 1       scan; ``test_se`` high shifts, low captures
=========  =============  ===========  ===========================================

The mode pins must be held steady while ``rst_n`` is high. In ``shift`` the
link, SPI and divided clocks are replaced by ``core_clk``, and ``rst_n``
drives every register's reset directly. Sixteen scan chains run from
``link_data[15:0]`` to ``ser_data[15:0]``.

In capture (``test_se`` low) the functional logic runs with every domain on
``core_clk``. Link words are taken on ``core_clk`` instead of ``link_clk``,
and credits and markers leave on it. Channels 4 to 7 play on
``ser_data[31:16]`` with the timing of ``func``, while ``ser_data[15:0]``
carry the scan outputs. Test mode holds the clock gates of the lookahead
registers open, so each of them takes every descriptor that is read from the
descriptor table, for any channel. The segments in play therefore follow the
last descriptor read, and the pins match ``func`` only when those segments
share one descriptor. The SPI frame logic takes a frame from ``spi_mosi``
every 32 ``core_clk`` cycles whatever ``spi_cs_n`` does, so the registers
cannot be reached. With ``spi_mosi`` low each frame reads ID, and
``spi_miso`` shows the answer.

Link frames
-----------

A frame is a header word followed by payload words. Words are taken in every
``link_clk`` cycle in which ``link_valid`` is high. ``link_valid`` may fall
between any two words of a frame for at most 15 ``link_clk`` cycles at a time,
which only pauses the frame. A **gap**, ``link_valid`` low for 16 cycles or
more, may come only between frames. Frames may follow one another with no
idle cycle. The chip finds the start of a frame by a gap after every reset
and after a header error, see `Restart`_ and `Header errors`_.

Header word:

=======  ===========  =========================================================
Bits     Field        Value
=======  ===========  =========================================================
23:20    sync         ``4'b1010``
19:18    kind         0 data, 1 descriptor, 2 restart, 3 reserved
17:15    channel      0 to 7 (ignored for restart)
14       flush        data frames only, see below
13:9     reserved     ignored
8:0      bit count    data frames only, 0 to 384
=======  ===========  =========================================================

A header is in error when its sync field is wrong, its kind is 3, or a data
frame's bit count is above 384.

**Data frame.** The header is followed by ceil(bit count / 24) payload words.
Payload bits are taken from bit 0 upwards of each word, and the unused high
bits of the last word are dropped. The bits are appended to the channel's
stream, and every complete 32-bit word is written to the channel's buffer,
stream bit *b* going to bit *b* mod 32 of buffer word *b* / 32. When the flush
flag is set, a partial word left at the end of the frame is padded with zeros
at its high end and written. A data frame with bit count 0 and the flush flag
carries no payload and only flushes.

**Descriptor frame.** Three payload words carry a 64-bit descriptor: word 1
holds bits 23:0, word 2 bits 47:24 and bits 15:0 of word 3 bits 63:48. Bits
23:16 of word 3 are ignored. The descriptor is queued on its channel. Its fields:

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
24:0     step         source bits per UI in units of 2^-24, 1 to 2^24 (1.0)
48:25    length       segment length in UIs, 2 to 2^24 - 1
49       trigger      1: wait for the trigger, 0: follow on
50       last         the channel goes idle after this segment
63:51    reserved     write 0
=======  ===========  =========================================================

A descriptor with a step or length outside these ranges must not be sent. The
chip does not check it, and the pattern that follows is unspecified.

**Restart frame.** A header alone. See `Restart`_.

At most one buffer word is written per ``link_clk`` cycle.

Credits
-------

The FPGA may only send what the chip has room for. It keeps two counts per
channel:

* data credit, in 32-bit buffer words, starting at the depth (256 or 512);
* descriptor credit, in slots, starting at 32.

A data frame costs the number of buffer words that it completes, counting the
flushed word. A descriptor frame costs one slot. The chip returns credit on
the credit port, one credit per ``link_clk`` cycle at most:

================  ===============  ===============  ===================================
``credit_valid``  ``credit_kind``  meaning          FPGA action
================  ===============  ===============  ===================================
1                 0                data credit      add 8 words to ``credit_channel``
1                 1                descriptor       add 1 slot to ``credit_channel``
0                 1                restart marker   see `Restart`_ (channel ignored)
0                 0                nothing
================  ===============  ===============  ===================================

A data credit is returned for every 8 words that the channel's resampler has
taken from its buffer. Words that do not yet make up 8 are carried over to
later credits. A descriptor credit is returned for every descriptor that moves
from the descriptor table into the channel's lookahead registers. Credits of
different channels and kinds are returned in a free order.

At the workload of the plan (eight channels at 300 Mb/s with a mean step of
0.5 and segments of 256 UIs) the chip returns 4.7 M data credits and 9.4 M
descriptor credits per second, 14% of the credit port. Release 1.x, at
137.5 MHz and 275 Mb/s, returns 4.3 M and 8.6 M, 13%.

Restart
-------

After every reset of the link or core datapath, the chip drops every link
word until it has seen a restart frame, and sends no credit before then.
From the moment both the link and core datapaths are out of reset, it sends
the restart marker for one ``link_clk`` cycle, and again every 16
``link_clk`` cycles until the restart frame arrives.

When the FPGA sees a marker it stops sending, even in mid-frame, holds
``link_valid`` low for at least 16 ``link_clk`` cycles, sends a restart frame,
resets its credit counts to the depth in words and 32 slots per channel, and starts its
streams again from their first bits. The chip takes a restart frame only when
it is the first word after a gap, counted once both datapaths are out of
reset. Any other word is dropped without a header error, and another gap is
needed. A paused frame never shows a gap, so no word of a frame that the FPGA
started before it saw the marker can pass for a restart frame or enter the
buffers, however long the FPGA takes to answer.

A restart is in progress from the marker that the FPGA acts on until 32
``link_clk`` cycles after the last word of its restart frame. Every marker
that the FPGA sees in that time belongs to the restart in progress and must be
ignored, because the chip repeats the marker until the restart frame arrives
and a marker may already be on its way when the frame reaches the chip. The
FPGA may take as long as it needs to answer a marker. The chip drops every word
that comes before the restart frame. A restart frame that arrives while the
chip is not waiting for one does nothing.

Header errors
-------------

A header in error sets STATUS.HEADER_ERROR and raises ``irq`` when enabled,
except that one in the window around a stop of ``core_clk`` that `Overflow`_
gives may go unreported. The chip then drops every word until a gap, and
takes the next word after the gap as a header.
Credits are not restored, so software normally follows a header error with a
datapath reset.

Overflow
--------

An overflow is a link word that finds its channel's buffer full, a descriptor
that finds the descriptor queue full, or a descriptor that the queue hands to
a channel whose table ring is full. The word or descriptor is dropped, so FILL
never exceeds the depth. A buffer is full when it holds depth words as the link side
counts them, and the chip returns a data credit only once the freed words have
reached the link side, so a word within the FPGA's credits never finds it
full. Only an error of the FPGA can cause an overflow, and a word past
the credits overflows unless the channel has taken up to 7 words since its
last data credit. The descriptor queue holds 4 descriptors and can fill only
around a stop of ``core_clk``, because the table takes each descriptor in the
first core cycle in which it is there, and a descriptor that reaches the
queue shortly before the clock stops, or while it is stopped, waits there
until the clock runs again. From 10 ``link_clk`` cycles before ``core_clk``
stops until 10 ``link_clk`` cycles after it runs again, the FPGA must send at
most 4 descriptor frames. A frame is counted by the cycle in which the FPGA
drives its last word, and the window by the last rising edge of ``core_clk``
before the stop and the first one after it. The window covers the queue's
crossing with margin at any ``core_clk`` of 137.5 MHz or faster. An overflow
or a header error in that window may go unreported, and an overflow that goes
unreported leaves playback running.

From an overflow on, playback is **stopped**: every ``ser_data`` bit shows 0
and ``ser_valid`` stays low until the next datapath reset, so the device under
test never sees the vectors that follow an error of the FPGA. STATUS.OVERFLOW is set
and ``irq`` rises when enabled. Release 1.0 of the chip leaves the pins
unspecified after an overflow. A header error does not stop playback, see
`Header errors`_.

The stop latency is the number of ``core_clk`` rising edges strictly after the
``link_clk`` edge at which the overflowing word or descriptor would be
written, up to and
including the edge that launches the first ``ser_data`` word of zeros with
``ser_valid`` low. Every later word is 0 until the datapath reset.

=============================================  ==========================================  =======
Overflow                                       Counted from the ``link_clk`` edge that     Latency
=============================================  ==========================================  =======
link word to a full buffer                     would write the buffer                      6 to 8
descriptor to a full table ring                writes the descriptor into the queue        6 to 8
=============================================  ==========================================  =======

A full descriptor queue has no stop latency, since it fills only around a
stop of ``core_clk``.

A buffer word is written on the third ``link_clk`` edge after the edge that
samples the link word completing it at the pins. A flushed word that follows
another word completed by the same link word is written one edge later, and
the word of a flush without payload bits on the third edge after its header.
A descriptor is written into the queue on the second edge after the edge that
samples its third word. Each count varies by one cycle with the phase of
``link_clk`` against ``core_clk``, because the overflow or the queue pointer
crosses to the core clock through a two-register synchronizer, and by one more
with the phase of the word, because a word lasts two core cycles. The stop
latency is at most 8 core cycles.

While playback is stopped, only the pins change. The channels go on as in
release 1.0: they take words and descriptors, play, arm, start on the trigger
and underrun, but what they play is not shown. So ``ser_clk`` keeps running,
CHANNEL_ACTIVE, FILL, UNDERRUN_CHANNELS, UNDERRUN_COUNT and STATUS.UNDERRUN
follow the channels, and the chip keeps returning data and descriptor credits
for what the channels take. No restart marker is sent, since a marker follows
only a datapath reset. A later overflow sets STATUS.OVERFLOW again if software
has cleared it, and the stop goes on. Only a datapath reset ends the stop,
so software that has cleared STATUS.OVERFLOW must still reset the datapath
before playback shows again.

From release 2.2, LINK_STATE.STOPPED shows the stop. It is set on the core
edge that sets STATUS.OVERFLOW, one or two core cycles before the edge that
launches the first word of zeros, and reads 1 until the datapath reset starts.
CONTROL.MUTE does not set it (see `Mute`_). In earlier releases no register
shows the stop.

A datapath reset (CONTROL.DATAPATH_RESET or ``rst_n``) ends the stop together
with the core datapath's reset. The restart then runs as described in
`Restart`_, and playback shows on the pins again from the first segment after
the restart frame.

Pattern playback
----------------

Each channel plays the segments queued for it, in order. A segment of *n* UIs
with step *s* shows source bit floor(*k* x *s*) at UI *k*, counted from the
segment's first bit, so it uses floor((*n* - 1) x *s*) + 1 bits. The next
segment starts at the following source bit. The chip shows two UIs per core
cycle, UI0 and UI1, and a segment may start or end at either. Between two
segments of one burst there is no gap and no repeated bit.

A channel is **idle** after reset and after a segment with the last flag. An
idle channel skips the source bits up to the next multiple of 32, so every
burst starts at bit 0 of a buffer word, and the FPGA pads its stream the same
way, usually with a flushed data frame. The pins of an idle channel show 0.

An idle channel starts its next segment when that segment's descriptor is in
the lookahead registers and the buffer word holding its first bit has been
written. A follow-on segment then starts at UI0 of the next cycle. A segment
that waits for the trigger **arms** the channel instead, and starts at a fixed
latency after the trigger, see `Trigger`_. A trigger segment that follows a
segment without the last flag arms the channel under the same condition.
Until that word has been written the channel waits, which is not an underrun,
and a trigger does nothing to it. A segment that ends in UI0 and is
followed by a segment that waits for the trigger shows 0 in UI1.

A channel **underruns** in a cycle in which it plays a segment but lacks
either the source bits of that cycle's UIs or, at the end of a segment without
the last flag, the next segment's descriptor. Such a cycle is not played: both
UIs show 0, the segment's phase and UI count stop, and 2 UIs are added to the
channel's underrun count. The cycle is played once the bits or the descriptor
are there, from the bit that was due, so no source bit is lost or repeated and
the FPGA's bit counts stay exact. Underrun sets the channel's bit in
UNDERRUN_CHANNELS and STATUS.UNDERRUN.

Trigger
-------

``trigger`` is synchronized to ``core_clk`` by two registers. Its rising edge
starts every channel that is armed in the cycle in which the synchronized edge
reaches it; a channel that arms later waits for the next rising edge.

The trigger latency is the number of ``core_clk`` rising edges after the
rising edge of ``trigger``, up to and including the edge that launches the
``ser_data`` word holding the armed segment's first UI, plus one when that UI
is in the second half of its channel's nibble (bit 4\ *c*\ +2 or 4\ *c*\ +3).
It is at most 10 cycles. In silicon it varies by one cycle with the trigger's
phase, because the first synchronizer register may resolve late; in
simulation it is constant.

Serializer output
-----------------

Every two core cycles the chip sends one 32-bit word on ``ser_data``. Channel
*c* owns ``ser_data[4c+3:4c]``, with its earliest UI in bit 4\ *c*. Bits
4\ *c* and 4\ *c*\ +1 hold UI0 and UI1 of the first core cycle of the word,
bits 4\ *c*\ +2 and 4\ *c*\ +3 those of the second. ``ser_valid`` is high in
every word in which at least one channel shows a UI of a segment. While the
core datapath is in reset, ``ser_clk`` stays low and the outputs stay 0.
When a reset starts, ``ser_clk`` and the outputs fall at once, so the last high
phase of ``ser_clk`` can be short. ``ser_data``
and ``ser_valid`` change on the rising edge of the internal divided clock, and
``ser_clk`` rises 1.5 core periods later, three quarters into the word, so the
serializers sample on the rising edge of ``ser_clk``. The outputs are rated
for 6.5 ns of setup at the serializer and an 8 pF load.

Mute
----

Release 2.2 adds CONTROL.MUTE, with which you can hold the serializer pins at
0 without a datapath reset, which would throw away the queued segments and the
buffered bits. While MUTE is 1, every word leaves with all ``ser_data`` bits 0
and ``ser_valid`` low, and ``ser_clk`` keeps running.

The mute gates the output word and nothing else. The channels, their phase
loops, the fetch unit and the link side run exactly as when MUTE is 0. They
take words and descriptors, play, arm, start on the trigger, underrun and
return credits, and CHANNEL_ACTIVE, FILL, UNDERRUN_CHANNELS, UNDERRUN_COUNT and
STATUS.UNDERRUN follow them. What the channels play while muted is lost, not
delayed, so when MUTE is cleared the pins show the UIs that are due at that
time. A muted channel does not freeze. Its phase loop holds only where it would
also hold unmuted, in an underrun cycle or while the channel is armed or idle.
MUTE sets no STATUS or LINK_STATE bit and does not change ``irq``.

A mute begins and ends on a word boundary, so each word is either muted whole
or not at all. The latency is the number of ``core_clk`` rising edges after the
edge at which the CONTROL write takes effect in the core (see `SPI register
port`_), up to and including the edge that launches the word.

==========================================  =======
Word                                        Latency
==========================================  =======
first muted word after MUTE is set          2 to 3
first unmuted word after MUTE is cleared    2 to 3
==========================================  =======

The write loads MUTE on a core edge. The output registers launch a word on
every second core edge, as the divided clock rises, and the register that
gates the word takes MUTE on the core edge before, together with the word's
second half. That register takes the new MUTE on the first or the second edge
after the write, whichever precedes a launch, and the word leaves on the next
edge. The latency thus varies by one cycle with the phase of the write against
the word. The pins have followed a write long before a later frame can read
CONTROL back.

MUTE and the overflow stop combine as an OR. Clearing MUTE while playback is
stopped leaves the pins at 0 until the datapath reset, and a datapath reset
ends the stop but keeps MUTE, as it keeps every register. Because a CONTROL
write sets both of its bits, you stay muted through a datapath reset by
writing ``0x0003`` and then ``0x0002``. A write of ``0x0001`` clears MUTE as it
starts the reset.

SPI register port
-----------------

A frame is 32 ``spi_sclk`` cycles with ``spi_cs_n`` low, most significant bit
first. ``spi_sclk`` idles low. ``spi_mosi`` is sampled on the rising edge.
``spi_miso`` changes after each rising edge and is sampled by the master on
the next rising edge.

=======  ===================  =========================================================
Bits     MOSI                 MISO
=======  ===================  =========================================================
31       1 write, 0 read      0
30:24    register address     0
23:17    ignored              0
16       ignored              ready: 1 if the read data below is valid, 0 in a write frame
15:0     write data           read data, 0 when not ready and in a write frame
=======  ===================  =========================================================

A write takes effect on the third ``core_clk`` rising edge after the 32nd
rising ``spi_sclk`` edge, the fourth when the first synchronizer register
resolves late, even when ``spi_cs_n`` rises right after that edge. While
``core_clk`` is stopped the port holds one write, counting a write whose 32nd
``spi_sclk`` edge came fewer than four ``core_clk`` rising edges before the
clock stopped. The write held takes effect on the edge given above, with the
edges before the stop counted too, so by the fourth rising edge after the
clock runs again. A second write whose 32nd ``spi_sclk`` edge comes before
that fourth rising edge may make the first one lost, and may be lost too, so
send at most one. ``spi_cs_n`` high resets the frame logic, so a frame cut
short does nothing. ``spi_cs_n`` must stay high for at least one ``spi_sclk`` period
between frames, and ``spi_sclk`` must be low when ``spi_cs_n`` falls. A read
is answered by the core within the 8 ``spi_sclk`` cycles of bits 23:16; while
``rst_n`` holds the registers in reset, or ``core_clk`` is stopped, the ready
bit is 0 and the data are 0. ``spi_cs_n`` must be high while ``rst_n`` rises.
A frame in progress when ``rst_n`` falls is lost. The first frame after
``rst_n`` rises is decoded like any other.

``spi_miso`` is 0 after the 32nd rising edge and while ``spi_cs_n`` is high.
You may also keep ``spi_cs_n`` low after the 32nd edge. The 33rd edge then
starts the next frame, which works exactly as one that follows a rise of
``spi_cs_n``, with the MISO bits of the table and its write or read taking
effect. Edges that do not complete a frame before ``spi_cs_n`` rises make up a
frame cut short.

Registers
---------

Registers are 16 bits wide and live in the core clock domain. Only ``rst_n``
resets them; a datapath reset keeps them. Unlisted addresses and bits outside
the listed fields read 0 and ignore writes. W1C bits are cleared by writing 1; when hardware sets a bit in
the same cycle as software clears it, the bit stays set.

========  ====================  ======  ===========================================
Address   Name                  Access  Content
========  ====================  ======  ===========================================
0x00      ID                    RO      ``0x5047``, or ``0x5044`` on the deep-buffer part
0x01      CONTROL               RW      bit 0 DATAPATH_RESET, bit 1 MUTE
                                        (release 2.2), reset value 0
0x02      STATUS                W1C     bit 0 HEADER_ERROR, bit 1 OVERFLOW,
                                        bit 2 UNDERRUN, bit 3 BIST_DONE
0x03      IRQ_ENABLE            RW      bits as STATUS, reset value ``0x000F``
0x04      UNDERRUN_CHANNELS     W1C     bit *c* for channel *c*
0x05      CHANNEL_ACTIVE        RO      bit *c* when channel *c* plays, is armed,
                                        or waits within a burst for an armed
                                        segment's first word
0x06      BIST_RESULT           RO      bit 15 done, bit 14 pass,
                                        bit *m* failed for macro *m* (8:0)
0x07      LINK_STATE            RO      bit 0 restart frame seen,
                                        bit 1 link datapath out of reset,
                                        bit 2 STOPPED (release 2.2)
0x10+c    FILL                  RO      buffer words held for channel *c*, 0 to the depth
0x18+c    UNDERRUN_COUNT        RO      underrun UIs of channel *c*, saturates
                                        at ``0xFFFF``
========  ====================  ======  ===========================================

``irq`` is a register. It follows, one core cycle later, whether any STATUS
bit is set whose IRQ_ENABLE bit is set.
FILL counts the words written to a buffer and not yet taken by its channel,
which reads up to two words ahead of the bit being played, or of the next
burst's first bit while idle. The data credits count the same words.
BIST_RESULT reads 0 until a BIST run has ended.
STATUS.OVERFLOW is set at every overflow, which also stops playback until
the next datapath reset, see `Overflow`_. An overflow that is still crossing to
the core clock when a datapath reset starts is lost, see `Where requests
meet`_.

CONTROL.DATAPATH_RESET high holds the link and core datapaths in reset, as
``rst_n`` does, while the registers keep their values. Both datapaths leave
reset, each on its own clock, when the bit is cleared; the restart marker then
follows.

CONTROL.MUTE holds every serializer word at 0 while it is 1, see `Mute`_.
LINK_STATE.STOPPED is 1 while playback is stopped after an overflow, see
`Overflow`_. In releases before 2.2 both bits read 0 and ignore writes.

Macros are numbered 0 to 7 for the buffers of channels 0 to 7 and 8 for the
descriptor table.

Resets
------

==================  =======================================================
Reset               Effect
==================  =======================================================
``rst_n`` low       every domain, registers included; each datapath domain
                    leaves reset on its own clock two cycles after the rise
DATAPATH_RESET      link and core datapaths; registers and SPI kept
``spi_cs_n`` high   the SPI frame logic alone; a completed write is kept
==================  =======================================================

``rst_n`` resets the SPI frame logic directly, with no synchronizer, which is
why ``spi_cs_n`` must be high while it rises (see `SPI register port`_).

While either datapath is in reset, the link receiver drops every word, no
credit or marker leaves, the channels are idle and ``ser_valid`` is low. Both
sides of each buffer and of the descriptor queue are reset together, so the
chip starts empty, and the restart marker tells the FPGA to start again.

BIST
----

In ``bist`` mode, after ``rst_n`` rises, the chip tests all nine macros at
once with March C- on the core clock, with four data backgrounds (all zeros,
checkerboard, column stripes and row stripes). Each two-port buffer is written
on port A and read on port B. When it ends, BIST_RESULT shows done, pass and
the failing macros, STATUS.BIST_DONE is set and ``irq`` rises. The test takes
under 20,000 core cycles, 10,250 or less on the 150 MHz part. Functional
traffic is not supported in ``bist`` mode.

The deep-buffer part reads its buffers over two core cycles, so their March
C- takes about twice as long, and runs three backgrounds: all zeros,
checkerboard and column stripes. Row stripes are left out, and with them the
test for coupling between words of neighbouring addresses that hold equal
bits. BIST_DONE is set 16,923 core cycles after the rise of ``rst_n``,
against 10,250 on the 150 MHz part.
The descriptor table keeps all four backgrounds on both parts.

Where requests meet
-------------------

================================================  ===============================================
Meeting                                           Outcome
================================================  ===============================================
descriptor table write and fetch read             the write goes first, the read waits a cycle
buffer write and read of one word                 cannot happen: a word is read only after
                                                  its write has crossed to the core clock,
                                                  and its place is written again only after
                                                  it has been taken and its credit returned,
                                                  which on the deep-buffer part is after its
                                                  two-cycle read has ended
BIST write and read of one buffer word            cannot happen: port A writes a word only
                                                  after port B's read of it has ended (on the
                                                  deep-buffer part, on the edge that captures
                                                  that read)
SPI write and hardware set of one bit             the hardware set wins
SPI read and register change                      the value of one core cycle is returned
trigger and arming in the same cycle              the channel waits for the next trigger
restart frame and marker                          the frame ends the marker repetition
release of DATAPATH_RESET and a restart frame     the frame may be taken or dropped; when it
within 24 link cycles after the write's 32nd      is dropped, the marker follows as after any
``spi_sclk`` edge                                 reset
credits of several channels and kinds             one per cycle, in a free order
datapath reset during a frame                     the frame is lost, see `Restart`_
overflow during a datapath reset                  cannot happen: words are dropped and the
                                                  overflow flags and the stop are held in reset
overflow crossing as a datapath reset starts      lost with the reset: neither STATUS.OVERFLOW
                                                  nor the stop is set, and the restart runs as
                                                  after any datapath reset; an overflow that
                                                  has crossed to ``core_clk`` is kept (the
                                                  crossing takes at most 2 ``link_clk`` and
                                                  4 ``core_clk`` cycles)
overflow in the cycle that clears DATAPATH_RESET  cannot happen: no word enters before the
                                                  restart frame, and the stop leaves reset clear
overflow during a restart                         none before the restart frame, and the empty
                                                  buffers and rings can't fill in the 32 cycles
                                                  after it; later the stop starts as at any other
                                                  time, and only a datapath reset ends it
overflow in ``bist`` mode                         link traffic is not supported in ``bist``;
                                                  words that the FPGA sends anyway move the
                                                  buffer pointers as in ``func``, and an overflow
                                                  stops playback there too; BIST and
                                                  BIST_RESULT are not affected
overflow in scan capture                          the stop register captures like every scan
                                                  register; ``ser_data[15:0]`` carry the scan
                                                  outputs whatever its state
MUTE set during the overflow stop                 the pins stay at 0 and STOPPED stays 1
MUTE cleared while playback is stopped            the pins stay at 0 until the datapath reset,
                                                  and STOPPED shows the stop
datapath reset while muted                        the stop ends and MUTE is kept when both
                                                  CONTROL writes carry it (``0x0003``, then
                                                  ``0x0002``); the pins stay at 0 through the
                                                  reset and after it until MUTE is cleared,
                                                  and STOPPED reads 0 from the reset's start
``rst_n`` while muted                             MUTE is cleared with every register; the pins
                                                  show 0 in reset, and the restarted streams
                                                  show after the restart
MUTE written in the first cycle after a reset     the write acts as at any other time, see
                                                  `Mute`_; no frame can end before the
                                                  registers have left the reset of ``rst_n``,
                                                  and a write of ``0x0002`` that clears
                                                  DATAPATH_RESET sets MUTE on the same edge;
                                                  no UI reaches the pins before the mute,
                                                  since the channels stay idle until the
                                                  restart frame
SPI read while MUTE or STOPPED changes            the value of one core cycle is returned, old
                                                  or new; the pins follow MUTE later, see
                                                  `Mute`_
MUTE and STOPPED in ``bist`` mode                 as in ``func``: MUTE gates the serializer
                                                  word, and STOPPED shows a stop by link words
                                                  sent anyway; BIST and BIST_RESULT are not
                                                  affected
MUTE and STOPPED in scan capture                  MUTE and the stop register capture like
                                                  every scan register and gate
                                                  ``ser_data[31:16]`` and ``ser_valid`` as in
                                                  ``func``; ``ser_data[15:0]`` carry the scan
                                                  outputs whatever their state
================================================  ===============================================
