Pattern timing chip specification
=================================

The pattern timing chip takes vector bits from the tester's vector-memory FPGA
and plays them as eight pin streams of 275 Mb/s, each at a fractional rate that
can change from one segment to the next. The bits arrive on a 24-bit
source-synchronous link at 100 MHz and are held per channel in a two-port SRAM.
The resampler of each channel places two unit intervals (UIs) per 137.5 MHz
core cycle on the pin grid, and the output packer sends four UIs per channel to
eight external 4:1 serializers on a 68.75 MHz forwarded clock. The chip is one
flat level in IHP SG13G2, the top ``pg_chip`` with its pad ring around the core
``pg_core``. The deep-buffer derivative ``pg_chip_deep`` is the same chip with
buffers of 512 words, see `Deep-buffer derivative`_.

Everything that you can observe at the ports and in the registers is specified
in *Pattern timing chip interface*, and that document governs wherever the two
seem to differ. This specification gives the architecture behind the ports, the
rules that the interface rests on, and the sizes and margins derived from them.


Data flow
---------

The FPGA sends two kinds of frames. A descriptor frame carries one 64-bit
segment descriptor (step, length in UIs, trigger and last flags), and a data
frame carries at most 16 payload words of vector bits for one channel. The link
receiver appends the bits of every data frame to the stream of its channel and
writes each complete 32-bit word into the gearbox buffer of that channel. Descriptors
go through a small link-to-core FIFO into the descriptor table, where every
channel owns a ring of 32 slots. The fetch unit moves descriptors from the
table into the lookahead registers of each channel, at most one per core cycle
for all channels together.

Each resampler plays its segments in order. In every core cycle it shows two
UIs, UI0 and UI1, takes their source bits from a 64-bit window over the buffer,
and hands over to the next segment at the exact UI where the current one ends.
The output packer joins two core cycles into one 32-bit word of four UIs per
channel and launches it on the divided clock, with ``ser_clk`` forwarded beside
it.

The fill monitor counts the buffer words that each resampler has finished with
and the descriptors that have left the table, and the credit return sends them
to the FPGA on the link clock. The FPGA sends only what it holds credit for, so
no buffer or table overflows in normal operation. Because a data frame is short
and the FPGA interleaves channels frame by frame, a long segment on one channel
does not hold up the others.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells
   * - ``link_rx``
     - link
     - input registers at the pads, frame parser, eight partial-word packers,
       buffer writes, descriptor push
     - 3,500
   * - ``gearbox`` (x8)
     - link, core
     - two-port SRAM wrapper, write and read pointers, Gray-coded pointer
       crossings, read capture registers
     - 2,500
   * - ``desc_table``
     - link, core
     - link-to-core descriptor FIFO, single-port SRAM holding eight rings of 32
       slots
     - 2,500 with ``desc_fetch``
   * - ``desc_fetch``
     - core
     - round-robin refill of every lookahead, one descriptor per cycle
     -
   * - ``lookahead`` (x8)
     - core
     - ``LOOKAHEAD`` entries per channel with s, 2s and the length in cycles
       precomputed
     - 4,000
   * - ``resampler`` (x8)
     - core
     - phase loop, length count, handover, 64-bit bit window, idle skip,
       trigger arming
     - 12,000
   * - ``out_packer``
     - core, divided
     - four-UI words, output registers, ``ser_valid``
     - 2,500 with the fill monitor
   * - ``fill_monitor`` and credit return
     - core, link
     - buffer fill, underrun flags and counts, credit return, restart marker
     -
   * - ``spi_regs``
     - SPI, core
     - SPI frame logic, register file in the core domain
     - 2,000
   * - ``mbist``
     - core
     - March C- sequencer and one collar per macro
     - 2,500
   * - ``clock_reset``
     - all
     - clock muxes and gates, reset synchronizers, mode decode
     - 500

The cell counts in the table are the plan's estimates, which add up to
32,000. One lookahead entry was estimated at about 1,000 cells over the eight
channels, so ``LOOKAHEAD`` (2 to 6, planned 4) is the parameter that brings the
first synthesis nearest that figure. The first synthesis gave 22,578 cells at 4
entries and 24,134 at 6, about 780 cells an entry, so ``LOOKAHEAD`` is 6, the
end of its range that is nearest 32,000.

The planned size of the chip is therefore about 24,200 cells, the synthesized
count at ``LOOKAHEAD`` = 6, and it replaces the estimate of 32,000 wherever a
size is derived. No logic was added to reach the estimate and no function was
cut to stay under it. The sign-off limits give the requirements' planned size
of 32,000 cells, and sign-off's size check passes a synthesized netlist of up
to 1.5 times that, 48,000 cells. The synthesized cells by unit are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - ``resampler`` (x8)
     - 12,000
     - 9,892
   * - ``lookahead`` (x8)
     - 4,000
     - 3,035
   * - ``gearbox`` (x8)
     - 2,500
     - 2,607
   * - ``link_rx``
     - 3,500
     - 2,233
   * - ``desc_table``, ``desc_fifo`` and ``desc_fetch``
     - 2,500
     - 2,005
   * - ``spi_regs``
     - 2,000
     - 982
   * - ``mbist``
     - 2,500
     - 979
   * - ``out_packer``, fill monitor and credit return
     - 2,500
     - 1,027
   * - ``clock_reset``, synchronizers, scan mux and trigger
     - 500
     - 68
   * - Core top level, channel tops and pad ring
     -
     - 1,390
   * - Total
     - 32,000
     - 24,218

The synthesized counts come from the synthesis report of the flow (cells by
unit, before scan, clock tree and repair buffers). Scan flops, the clock trees
and the repair and hold buffers of the layout add about 9,000 cells, so the
routed chip holds about 33,000 placed cells.


Playback
--------

Resampling rule
~~~~~~~~~~~~~~~

UI *k* of a segment with step *s* shows source bit floor(*k* x *s*), counted
from the segment's first bit. The step is held in units of 2^-24, so you
compute the rule exactly in integers as (*k* x step) >> 24. Because *s* is at
most 1.0, two neighbouring UIs show either the same bit or the next one, so no
bit is ever skipped, and a segment of *n* UIs uses floor((*n* - 1) x *s*) + 1
bits. The next segment starts at the bit after the last one used, with its
phase at zero, so there is no gap and no repeated bit between segments.

.. list-table:: Worked cases (each is a test of the reference model)
   :header-rows: 1

   * - Step (units of 2^-24)
     - Length
     - Source bit of each UI
     - Bits used
   * - 16,777,216 (1.0)
     - 6
     - 0 1 2 3 4 5
     - 6
   * - 8,388,608 (0.5)
     - 6
     - 0 0 1 1 2 2
     - 3
   * - 5,592,405 (1/3 rounded down)
     - 8
     - 0 0 0 0 1 1 1 2
     - 3
   * - 5,592,406 (1/3 rounded up)
     - 8
     - 0 0 0 1 1 1 2 2
     - 3
   * - 1 (2^-24)
     - 3
     - 0 0 0
     - 1

Note that 3 x 5,592,405 is 2^24 - 1, so a third rounded down shows bit 0 four
times. The FPGA must count bits with the same integer rule and never with a
floating-point step.

Phase loop and handover
~~~~~~~~~~~~~~~~~~~~~~~

The resampler keeps the 24 fraction bits of the phase and a source-bit pointer.
Each cycle it shows UI0 at the current phase *p* and UI1 at *p* + *s*, then
moves to *p* + 2\ *s* and carries the integer part into the pointer. The
lookahead stores *s*, 2\ *s* and the length in cycles, so the loop is one
precomputed add and a select, and the end of a segment is known one cycle
ahead. Every segment is at least 2 UIs long, so at most one handover falls in
a cycle:

* When a segment ends in UI0, UI1 shows the first bit of the next segment, and
  the phase moves to *s'*, the next segment's step.
* When a segment ends in UI1, the next segment starts in UI0 of the following
  cycle with phase 0.

``LOOKAHEAD`` counts the descriptors queued behind the segment that is being
played. That segment sits in the loop registers of the resampler and leaves the
lookahead when it starts. This definition fixes the burst length derived under
`Short-segment bursts`_.

Idle channels and the start rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is idle after reset and after a segment with the last flag. When a
last segment ends, the channel skips to the next multiple of 32 source bits, so
every burst starts at bit 0 of a buffer word. A last segment that ends exactly
on a word boundary skips nothing. The FPGA ends each burst with a flushed data
frame, which pads its stream in the same way.

An idle channel starts when the next descriptor is at the head of its
lookahead and the buffer word holding the segment's first bit has been written.
It decides this in one cycle and plays from UI0 of the next cycle, so at least
one cycle between two bursts shows 0. A segment with the trigger flag arms the
channel under the same two conditions instead of starting it. The same holds
for an armed segment that follows a segment without the last flag, and waiting
for its first word is not an underrun. An armed channel starts when the
synchronized trigger edge reaches it in a later cycle than the one in which it
armed.

Underrun
~~~~~~~~

A channel that plays a segment underruns in a cycle in which it lacks the
source bits of either UI, or lacks the next descriptor while the current
segment (without the last flag) ends in that cycle. Such a cycle is not
played. Both UIs show 0, the phase and the UI count stop, and 2 UIs are added
to the channel's underrun count. The cycle is played as soon as the bits or the
descriptor are there, from the bit that was due. The rule above therefore stays
exact through any stall and only the timing shifts, which keeps the bit counts
of the FPGA and the credits correct.

Note that the descriptor check falls in the last cycle of a segment even when
the segment ends in UI1, because the loop decides the handover one cycle ahead.
A last segment needs no next descriptor. The start rule and this underrun rule
settle the behaviour of a channel whose bits or next descriptor are late (case
R2-3 of *Pattern timing chip design review*).

Overflow stop and mute
~~~~~~~~~~~~~~~~~~~~~~

Two conditions blank the output word while the channels play on: the overflow
stop and CONTROL.MUTE (see *Pattern timing chip interface*, sections
*Overflow* and *Mute*). The output packer holds a stop register, set by the
synchronized overflow event and cleared only by the datapath reset, and a
stop word register that takes ``stop | overflow event | MUTE`` on the core
edge before each edge of the divided clock. The output registers sample the
word and the stop word on the same divided edge, so a word is blanked whole
or not at all, and the stop word never changes on their own edge. A blanked
word leaves with ``ser_data`` at 0 and ``ser_valid`` low.

MUTE is bit 1 of the CONTROL register in the register file, on
``rst_core_reg_n``, so ``rst_n`` clears it and a datapath reset keeps it. It is
written with DATAPATH_RESET by every CONTROL write, also by one that ends a
datapath reset. LINK_STATE bit 2 (STOPPED) reads the packer's stop register
through the register file's read mux. The two bits came in as a metal-only
change in release 2.2 (see `Release 2.2`_) and are ordinary RTL from release
3.0 on, with the same function and the same mute latency of 2 to 3 core
cycles.


Link protocol decisions
-----------------------

Restart frame and marker
~~~~~~~~~~~~~~~~~~~~~~~~

After any reset of the link or core datapath the receiver drops every word
until it takes a restart frame. It accepts one only as the first word after a
gap, ``link_valid`` low for at least 16 link cycles, counted once both
datapaths are out of reset. Payload bits are free, so no pattern of a word can
mark a restart frame, and the restart rests on a property of the link instead.
The interface bounds a pause inside a frame at 15 cycles, so a frame that the
FPGA started before it saw the marker never shows a gap, and none of its
words can pass for a restart frame, whatever its payload (case R2-1). After a
header error the receiver finds the next header by the same gap. The chip
sends the marker when both datapaths are out of reset and repeats it every 16
link cycles until the restart frame arrives, so an FPGA that missed the first
marker, for example in its own reset, sees another within 160 ns.

An FPGA that reacts to a marker within 2 cycles, holds ``link_valid`` low for
16 cycles and has a board delay of 1 cycle each way delivers its restart frame
about 20 cycles after the marker left, after the next marker. A marker that is
still on its way when the chip takes the restart frame reaches an FPGA that
has just restarted, and an FPGA that restarts a second time leaves the chip's
parser out of step. The interface therefore has the FPGA ignore every marker
from the one it acts on until 32 cycles after its restart frame. The
interface also leaves open what a restart frame does outside the wait after a
reset, and the reference model takes it as a frame without payload that changes
nothing.

Data credits
~~~~~~~~~~~~

A data credit stands for 8 buffer words (case R2-2). The chip returns one for
every 8 words that a resampler has finished with, and carries the remainder
over to later credits. A descriptor credit stands for one table slot and is
returned when the descriptor moves from the table into the lookahead.

At the workload (eight channels at 275 Mb/s, mean step 0.5, segments of 256
UIs) each channel takes 137.5 Mb/s / 32 = 4.30 M words/s, which gives
4.30 M data credits/s for all eight channels together. The channels use
8 x 275 M / 256 = 8.59 M descriptors/s. The total of 12.9 M credits/s uses 13%
of the credit port, which carries one credit per link cycle. With one word per
credit the same workload would need 34.4 M + 8.6 M = 43.0 M credits/s.

The remainder never locks the link. It is below 8 words, so an FPGA facing an
empty buffer always holds at least 249 words of credit and can send the last
bits of any burst. Credits are counted per channel and kind, not queued, so a
run of short segments that frees slots faster than one per link cycle only
delays their return.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Frequency
     - Clocks
   * - ``core_clk``
     - pad
     - 137.5 MHz (7.273 ns), 25 MHz in ``shift``
     - resamplers, read side of the buffers, descriptor table, fetch, register
       file, BIST
   * - ``link_clk``
     - pad, forwarded by the FPGA
     - 100 MHz
     - link receiver, write side of the buffers, descriptor FIFO write side,
       credit return
   * - ``spi_sclk``
     - pad
     - 25 MHz at most, only inside a frame
     - SPI frame logic
   * - ``ser_div_clk``
     - divider on ``core_clk``
     - 68.75 MHz
     - output registers (defined at the divider)
   * - ``ser_clk``
     - falling-edge register on ``core_clk``
     - 68.75 MHz
     - the serializers (generated on its port and forwarded)

In ``shift`` only ``core_clk`` is defined, and it clocks every register at
25 MHz. The divider register toggles on every rising core edge, and the output
registers launch when it rises. The forwarded clock register takes the
inverted divider output on the falling core edge, so ``ser_clk`` rises 1.5
core periods (10.91 ns) after the data launch, three quarters into the
14.55 ns word.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Method
   * - buffer write pointer
     - link to core
     - Gray code, two-register synchronizer
   * - buffer read pointer
     - core to link
     - Gray code, two-register synchronizer
   * - freed descriptor slots
     - core to link
     - Gray-coded count, two-register synchronizer
   * - descriptor FIFO
     - link to core
     - data qualified by Gray-coded FIFO pointers
   * - SPI write
     - SPI to core
     - held registers and a toggle synchronized on ``core_clk``
   * - SPI read
     - core to SPI
     - data qualified by the same handshake, answered within bits 23:16
   * - ``trigger``
     - pin to core
     - two-register synchronizer
   * - ``rst_n``
     - pin to each domain
     - reset synchronizer per domain, asserted at once and released on the
       clock of the domain
   * - datapath ready
     - link to core and core to link
     - two-register synchronizer of the other domain's reset


Speed grade of 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the same chip at a faster core clock, so a channel card takes
either grade. Package, pad order, die, board timing and function (release
1.1's, with the playback stop at an overflow) are unchanged. Only the core
clock and the clocks derived from it change.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.x
     - Release 2.0
   * - ``core_clk`` in ``func`` and ``bist``
     - 137.5 MHz (7.2727 ns)
     - 150 MHz (6.6666 ns)
   * - ``ser_div_clk``, ``ser_clk``
     - 68.75 MHz (14.5454 ns)
     - 75 MHz (13.3332 ns)
   * - pin rate
     - 275 Mb/s
     - 300 Mb/s
   * - ``core_clk`` in ``shift``, ``link_clk``, ``spi_sclk``
     - 25, 100 and 25 MHz
     - unchanged

At 150 MHz the workload of the throughput budget consumes 1.20 Gb/s of
vector bits and 9.4 M descriptors/s, which loads the link to about 91 M of its
100 M words/s. A full buffer holds 27 us of play at 300 Mb/s. ``ser_clk`` rises
1.5 core periods (10.0 ns) after the word leaves, which leaves 3.5 ns of setup
margin against the serializers' 6.5 ns and 3.3 ns of hold before pad skew and
OCV. BIST keeps its 10,250 cycles. The constraints of every mode take the new
periods, and the bounds that are one core period (crossings, trigger, reset and
interrupt) take 6.6666 ns with them.

Two paths set the grade: the resampler's single-cycle phase loop and the
buffer read access, about 5.4 ns of the 6.6666 ns period at the slow corner
(5.7 ns with 5% OCV). The read meets the 0.4 ns SRAM target only because the
register that captures each ``B_DOUT`` bit stands beside its pin and the
macro's clock runs ahead of that register. Both buffer clock pins of a read
port, ``B_CLK`` and ``B_BIST_CLK``, must share one net, because the macro's
timing view times read data from ``B_CLK`` alone while BIST reads launch from
``B_BIST_CLK``. The same holds for ``A_CLK`` and ``A_BIST_CLK`` of the table.
Every read stays a single-cycle path, so BIST keeps its 10,250 cycles and
the phase loop keeps the RTL of release 1.1.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four at their rates
   * - ``bist``
     - 0
     - 1
     - ``core_clk`` at 137.5 MHz on both ports of every macro
   * - ``shift``
     - 1
     - 0 or 1
     - ``core_clk`` at 25 MHz clocks every register

``test_se`` is left free in ``shift`` so that shift and capture paths are both
timed at 25 MHz. Scan enable is ``test_mode`` and ``test_se`` together, and the
clock gates take ``test_mode`` as their test enable. In test mode the link, SPI
and divided clocks are replaced by ``core_clk`` through clock muxes, and the
reset synchronizers are bypassed from ``rst_n``.

``rst_n`` resets every domain at once, and the link and core domains each leave
reset on their own clock. CONTROL.DATAPATH_RESET resets both datapaths through
the same synchronizers and keeps the registers. Both sides of every pointer
pair are reset together, and the restart marker then resets the credit counts
in the FPGA. A domain whose clock is stopped stays in reset until two cycles
after its clock starts, and the other
domain treats its side of each crossing as empty. The link receiver ignores
``link_valid``, and no credit or marker leaves, until each of the link and core
domains has seen the other out of reset.

The SPI frame logic is reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high. It has no synchronizer, because ``spi_sclk`` runs only
inside a frame. Its release by ``spi_cs_n`` is timed as a recovery check
against the first ``spi_sclk`` edge. Its release by ``rst_n`` is untimed, so
the interface has ``spi_cs_n`` high while ``rst_n`` rises. A completed write is held in registers that only ``rst_n``
clears and is passed to the core by the toggle, so raising ``spi_cs_n`` right
after the last bit loses nothing.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - 702.83 x 136.97
     - one gearbox buffer per channel, port A writes on ``link_clk``, port B
       reads on ``core_clk``
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - descriptor table, eight rings of 32 slots, on ``core_clk``

The nine macros cover 0.863 mm2. Every signal pin lies on Metal2 along one
long edge. The supplies are upright Metal4 stripes across the whole width, and
the macros block Metal1 to Metal4, so Metal5 straps cross them and Metal5
signals can pass over them. No macro is rotated, so the stripes stay upright,
but a macro may be mirrored about its horizontal axis to turn its pin edge.

BIST drives the macros' own BIST pins. ``A_BIST_EN`` switches the write clock
of port A inside the macro from ``A_CLK`` (link) to ``A_BIST_CLK`` (core), and
BIST reads through port B on the core clock. ``A_DLY`` and ``B_DLY`` are tied
to 1, the bit-mask pins are tied so that every bit is written, and the unused
functional and BIST pins are tied. Each macro is reached only through its
wrapper.

``B_DOUT`` of every buffer and ``A_DOUT`` of the table go straight into capture
registers placed at the pins, and each macro's clock arrives about 0.4 ns
before the clock of the registers around it. See `SRAM timing`_ for why.


Floorplan
---------

The die is pad-limited. The 34 serializer pads must stand on the east edge and
the east half of the south edge, and every edge carries one supply pad of each
kind. With *N* slots per edge the east edge holds *N* - 4 serializer pads and
the east half of the south edge *N* / 2 - 1, because the other three south
supplies sit with the control pads in the west half. So 1.5 *N* - 5 must reach
34, which gives 26 slots of 80 um between 180 um corners. The ring is
therefore 26 x 80 + 2 x 180 = 2,440 um on a side, and the 13 spare
slots take I/O fillers. With the seal ring the die was estimated at about
2.5 mm. The first floorplan reported 2,747 um instead, because the layout separates
neighbouring pads with a 1 um filler (81 um pitch) and places the 70 um bond
pads and the seal ring outside the pad cells.

The core is sized for 52% utilization measured after the macros, their halos
and the keep-out (see `Core and die size`_). The keep-out is the core's
northeast corner, about 12% of its area, reserved for a process and
temperature monitor that is added at die level. No cells, macros or routing
below TopMetal1 go there.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Content
   * - West band, 110 um wide
     - link input registers, frame parser, descriptor FIFO, credit return
   * - West column, south end
     - descriptor table, pin edge facing north into a channel that it shares
       with the first buffer and the fetch unit
   * - West column, above the table
     - the eight buffers, mirrored in pairs so that two pin edges face one
       shared channel of about 110 um holding the write side and the read
       capture registers, with the back edges of neighbouring pairs together
   * - East, south of the keep-out
     - resampler and lookahead tiles in the column's channel order, fill
       monitor, SPI register port, BIST sequencer, reset and mode logic, and
       the output packer at the southeast next to the serializer pads
   * - Between the column and the keep-out
     - a corridor of 90 um without cells, for routing only

The column must fit the core height. Nine macros take
8 x 136.97 + 118.78 = 1,214.5 um, four shared channels of 110 um and four
back-to-back gaps of 10 um bring that to 1,694.5 um, and the north pin edge of
the last buffer needs the rest. A core of about 1.8 mm height therefore keeps a
channel of about 90 um at the top, and narrower shared channels are the first
thing to trade if the core shrinks. The column is 703 um wide, so with the
110 um band and halos the east region starts about 830 um from the core's west
edge.

Every route from the east region to the cells north of the keep-out's south
edge passes between the column and the keep-out, and the macros and the
keep-out block Metal1 to Metal5 on either side. With cells in it, that
corridor overflowed in global routing, so it holds no cells. It is 90 um wide
and 639 um tall (0.057 mm2), and the cells fill the rest of the free area at
about 54%, where the 52% of the utilization target counts the corridor as
free.

The link domain stays inside the west band and the column. That keeps its
clock tree short, which the credit outputs need (see `Output timing`_).

Signals route on Metal1 to Metal5 only. The core ring and the straps are on
TopMetal1 and TopMetal2 with stacked vias down to the Metal1 rails, and Metal5
straps cross the Metal4 supply stripes of every SRAM. A rail via has four cuts
in a row, about 1.4 um, not the strap's 6 um, because a via stack as wide as
the strap covers every upright track of Metal2 and Metal4 beneath it at each
rail. The busiest stack carries 0.12 mA, 7% of the four cuts' rating. The static IR drop limit
is 3% per rail, and the supply pads must meet the DC electromigration limits.

Keep-out and fill density
~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out is 453.6 x 638.8 um, from (1600.8, 1625.4) um to the core's
northeast corner at (2054.4, 2264.22) um. Nothing below TopMetal1 may lie in
it, fill included: no well, implant, Activ, GatPoly, contact, via or Metal1 to
Metal5 shape, and no part of a cell. The core's TopMetal1 and TopMetal2 grid
and their fill cross it. Fill keeps its own spacing to foreign shapes from the
keep-out's edge (0.42 um for metal, 1.1 um for Activ and GatPoly), so that the
monitor may bring any layer up to that edge.

The kit's density rules count each metal, drawn and fill together, in windows
of 800 x 800 um that step by 400 um from the die's lower left corner, with a
last row and column flush with its top and right edges. Every window must hold
25 to 75% of each metal (MFil.h, MFil.k), and the die as a whole at most 60%
(Mn.k). Nine windows overlap the keep-out, which counts in them as empty, so
the rest of each window must hold more than 25%:

.. list-table:: Windows over the keep-out
   :header-rows: 1

   * - Window (lower left, um)
     - Keep-out in it (um2)
     - Share
     - Rest must hold
   * - (1600, 1600)
     - 289,769
     - 45.3%
     - 45.7%
   * - (1200, 1600)
     - 255,017
     - 39.8%
     - 41.6%
   * - (1600, 1200)
     - 169,919
     - 26.5%
     - 34.0%
   * - (1200, 1200)
     - 149,540
     - 23.4%
     - 32.6%
   * - (1600, 1947)
     - 143,891
     - 22.5%
     - 32.3%
   * - (1200, 1947)
     - 126,634
     - 19.8%
     - 31.2%
   * - (1947, 1600)
     - 68,609
     - 10.7%
     - 28.0%
   * - (1947, 1200)
     - 40,232
     - 6.3%
     - 26.7%
   * - (1947, 1947)
     - 34,069
     - 5.3%
     - 26.4%

The window at (1600, 1600) holds the whole keep-out, 289,769 of its
640,000 um2, so the rest needs 160,000 / 350,231 = 45.7%, about 46%. That
rest is mostly the empty ring between the core and the pad ring, where fill
alone sets the density. The windows at (1200, 1200) and (1200, 1600) are
harder, because most of their rest is routed logic and SRAM, where the die's
regular fill of 2.5 um and 1 um squares finds little room: with it, and the
keep-out empty, they read 22.8% on Metal2 and 23.8% on Metal3.

Inside the pad ring and off the macros, these nine windows therefore get
free-form fill instead of squares. Every area at least 0.42 um from the metal
of its layer (1 um from TRANS) is cut on a 5 um grid by gaps of 0.42 um, into
pieces of at most 4.58 um under the kit's 5 um limit, and every part narrower
than the kit's 1 um minimum is dropped. A piece that comes out whole is
trimmed to a 4.2 um square, so an empty area is covered 71%, under the 75%
window limit, and the rest of the window at (1600, 1600) still holds far more
than 46%.

Pad order
~~~~~~~~~

The table below is the same as the pad order file of the layout flow
(``flow/pad_order.csv``), rendered edge by edge. Slots count from south to
north on the west and east edges and from west to east on the north and south
edges, so slots 1 to 13 are the south or west half of an edge. VDD, VSS, IOVDD
and IOVSS are supply pads, and filler is an I/O filler. The number after each
pad is the package lead that it is bonded to (see `Package leads`_).

.. list-table::
   :header-rows: 1

   * - Slot
     - West (south to north)
     - North (west to east)
     - East (south to north)
     - South (west to east)
   * - 1
     - filler
     - ``link_data[18]`` (100)
     - ``ser_data[12]`` (51)
     - filler
   * - 2
     - VSS (24)
     - ``link_data[19]`` (99)
     - ``ser_data[13]`` (52)
     - VDD (27)
   * - 3
     - ``link_data[0]`` (23)
     - ``link_data[20]`` (98)
     - ``ser_data[14]`` (53)
     - ``core_clk`` (28)
   * - 4
     - ``link_data[1]`` (22)
     - VDD (97)
     - ``ser_data[15]`` (54)
     - VSS (29)
   * - 5
     - ``link_data[2]`` (21)
     - ``link_data[21]`` (96)
     - ``ser_data[16]`` (55)
     - ``rst_n`` (30)
   * - 6
     - ``link_data[3]`` (20)
     - ``link_data[22]`` (95)
     - VDD (56)
     - ``trigger`` (31)
   * - 7
     - ``link_data[4]`` (19)
     - ``link_data[23]`` (94)
     - ``ser_data[17]`` (57)
     - ``test_mode`` (32)
   * - 8
     - IOVDD (18)
     - ``credit_valid`` (93)
     - ``ser_data[18]`` (58)
     - ``test_se`` (33)
   * - 9
     - ``link_data[5]`` (17)
     - ``credit_channel[0]`` (92)
     - ``ser_data[19]`` (59)
     - IOVDD (34)
   * - 10
     - ``link_data[6]`` (16)
     - ``credit_channel[1]`` (91)
     - ``ser_data[20]`` (60)
     - filler
   * - 11
     - ``link_data[7]`` (15)
     - ``credit_channel[2]`` (90)
     - ``ser_data[21]`` (61)
     - filler
   * - 12
     - ``link_data[8]`` (14)
     - ``credit_kind`` (89)
     - ``ser_clk`` (62)
     - filler
   * - 13
     - ``link_clk`` (13)
     - VSS (88)
     - ``ser_valid`` (63)
     - filler
   * - 14
     - ``link_valid`` (12)
     - ``spi_sclk`` (87)
     - VSS (64)
     - ``ser_data[0]`` (38)
   * - 15
     - ``link_data[9]`` (11)
     - ``spi_cs_n`` (86)
     - ``ser_data[22]`` (65)
     - ``ser_data[1]`` (39)
   * - 16
     - ``link_data[10]`` (10)
     - ``spi_mosi`` (85)
     - ``ser_data[23]`` (66)
     - ``ser_data[2]`` (40)
   * - 17
     - ``link_data[11]`` (9)
     - ``spi_miso`` (84)
     - ``ser_data[24]`` (67)
     - ``ser_data[3]`` (41)
   * - 18
     - ``link_data[12]`` (8)
     - ``irq`` (83)
     - ``ser_data[25]`` (68)
     - ``ser_data[4]`` (42)
   * - 19
     - IOVSS (7)
     - IOVDD (82)
     - ``ser_data[26]`` (69)
     - ``ser_data[5]`` (43)
   * - 20
     - ``link_data[13]`` (6)
     - IOVSS (81)
     - IOVDD (70)
     - IOVSS (44)
   * - 21
     - ``link_data[14]`` (5)
     - filler
     - ``ser_data[27]`` (71)
     - ``ser_data[6]`` (45)
   * - 22
     - ``link_data[15]`` (4)
     - filler
     - ``ser_data[28]`` (72)
     - ``ser_data[7]`` (46)
   * - 23
     - ``link_data[16]`` (3)
     - filler
     - ``ser_data[29]`` (73)
     - ``ser_data[8]`` (47)
   * - 24
     - ``link_data[17]`` (2)
     - filler
     - ``ser_data[30]`` (74)
     - ``ser_data[9]`` (48)
   * - 25
     - VDD (1)
     - filler
     - ``ser_data[31]`` (75)
     - ``ser_data[10]`` (49)
   * - 26
     - filler
     - filler
     - IOVSS (76)
     - ``ser_data[11]`` (50)

.. list-table:: Placement rules against the pad order
   :header-rows: 1

   * - Edge
     - Rule
     - Pad order
   * - West
     - 20 link pads with ``link_clk`` central, 4 supply
     - 20 link, ``link_clk`` 10th of 20 (slot 13), 4 supply, 2 fillers
   * - North, west half
     - 6 link and 5 credit
     - 6 link, 5 credit, VDD and VSS
   * - North, east half
     - 4 SPI and ``irq``
     - 4 SPI and ``irq``, IOVDD and IOVSS, 6 fillers
   * - East
     - 22 serializer, 4 supply
     - 22 serializer (``ser_clk`` in slot 12), 4 supply
   * - South, east half
     - 12 serializer and 1 supply
     - 12 serializer, IOVSS
   * - South, west half
     - ``core_clk``, ``rst_n``, ``trigger``, ``test_mode``, ``test_se`` and 3
       supply
     - 5 control, VDD, VSS and IOVDD, 5 fillers

The order meets every rule. It holds each of the 75 signal ports of
``pg_chip`` exactly once, one VDD, VSS, IOVDD and IOVSS on every edge, and 13
fillers, 104 slots in all. Scan inputs (``link_data[15:0]``) are all on the
west edge, and scan outputs (``ser_data[15:0]``) run from the east half of the
south edge around the southeast corner.

Package leads
~~~~~~~~~~~~~

The chip is packaged in a 100-lead LQFP with 25 leads a side, the die's north
edge towards the package's north side. The leads are numbered as usual for the
package: lead 1 is the north end of the west side seen from above, and the
numbers run counter-clockwise, 1 to 25 north to south on the west side, 26 to
50 west to east on the south side, 51 to 75 south to north on the east side
and 76 to 100 east to west on the north side.

Each pad is bonded to the nearest lead in the same counter-clockwise order, so
that no two bond wires cross. To place pads and leads on one scale, you count
both counter-clockwise along their side: the slot in place *p* of 26 lies at
(*p* - 0.5) / 26 of the side, and the lead in place *l* of 25 at
(*l* - 0.5) / 25. The 91 pads take 91 of the 100 leads in order, chosen so
that the sum of the squared offsets between pad and lead is smallest. Every pad
is then within one lead pitch of its lead, the largest offset being 0.98 of a
pitch (IOVSS in slot 26 of the east edge), and the floorplan check holds the
placed pads to that limit.

.. list-table:: Leads by package side
   :header-rows: 1

   * - Side
     - Leads
     - Pads bonded
     - Unused leads
   * - West
     - 1 to 25
     - west slots 25 down to 2 on leads 1 to 24
     - 25
   * - South
     - 26 to 50
     - south slots 2 to 9 on leads 27 to 34, slots 14 to 26 on leads 38 to 50
     - 26, 35, 36, 37
   * - East
     - 51 to 75
     - east slots 1 to 25 on leads 51 to 75
     - none
   * - North
     - 76 to 100
     - east slot 26 (IOVSS) on lead 76, north slots 20 down to 1 on leads 81
       to 100
     - 77, 78, 79, 80

The east edge holds 26 pads for 25 leads, so its northern end pad (IOVSS) is
bonded round the corner to lead 76, which the six fillers at the east end of
the north edge leave free. The nine unused leads are the ones that face filler
slots: leads 25 and 26 face the fillers in slot 1 of the west and south edges,
leads 35 to 37 face the four fillers in slots 10 to 13 of the south edge, and
leads 77 to 80 face the fillers at the east end of the north edge, beside the
lead that the east edge takes. On the west edge the 24 pads fit leads 1 to 24
and leads 2 to 25 equally well. Leads 1 to 24 are used, so that lead 1 carries
a pad and the two unused leads of the southwest corner lie together. The
unused leads are not bonded, and the board may leave them open.


Budgets and margins
-------------------

Figures that rest on the macros' abstract Liberty views or on typical values
are marked as estimates. Slow-corner figures for pads and cells come from the
kit's Liberty tables at 1.08 V and 125 C.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Pin rate
     - 2 UIs x 137.5 MHz
     - 275 Mb/s per channel
   * - Vector bits consumed
     - 8 channels x 275 Mb/s x 0.5 mean step
     - 1.10 Gb/s
   * - Descriptors consumed
     - 8 x 275 M / 256 UIs
     - 8.59 M/s, one per 16 core cycles
   * - Link load
     - 8.59 M x 4 words (descriptor frames) + 1.10 G / 24 bits x 17/16 (data
       frames of 16 payload words and a header)
     - 34.4 M + 48.7 M = 83.1 M of 100 M words/s
   * - Buffer depth
     - 256 x 32 = 8,192 bits at 275 Mb/s and at 137.5 Mb/s
     - 29.8 us and 59.6 us
   * - Credits
     - 4.30 M data (8 words each) + 8.59 M descriptor
     - 12.9 M/s, 13% of the port
   * - Descriptor table port
     - writes first, at most one per 4 link words (25 M/s), reads take the rest
     - at least 112.5 M reads/s
   * - Sustained mean segment length
     - 8 x 275 M / 112.5 M
     - about 20 UIs over all channels

Short-segment bursts
~~~~~~~~~~~~~~~~~~~~

A channel in a run of 2-UI segments uses one descriptor per cycle, and the
fetch unit delivers at most one descriptor per cycle to all channels together.
Take the worst case, in which all eight channels enter a run of *R* 2-UI
segments in the same cycle, each with a full lookahead of *L* entries behind a
long segment, and the run is followed by another long segment.

In run cycle *t* a channel plays short segment *t* and, because the handover is
decided a cycle ahead, needs descriptor *t* + 1 in its lookahead. The run and
the segment after it take *R* + 1 descriptors, and the lookahead holds *L* of
them when the run starts. The first free entries appear in all eight channels
at once when the run starts, and the fetch unit serves the channels one per
cycle, so the last channel served gets its first refill no earlier than cycle
8 plus the fetch latency. Descriptor *L* + 1 is needed in cycle *L*, and
*L* is at most 6, so that refill is always too late for some channel.

* A run of *R* = *L* - 1 segments needs no refill at all and never underruns.
* A run of *R* = *L* segments underruns in every channel that the fetch unit
  serves after cycle *L* less its latency.

With ``LOOKAHEAD`` = 6 the longest run that all eight channels absorb at once
is 5 segments, and a run of 6 is the first that underruns. The reference model
confirms the rule *R* = *L* - 1 for every depth from 2 to 6 (at the planned
depth of 4 it gives 3 and 4). A
run that ends the burst (the last flag on its final segment) needs no following
descriptor and absorbs *L* segments. After a run the fetch unit needs about
48 cycles to refill the 48 entries that it emptied before the next run can
start.

Trigger latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Core edges
   * - synchronizer, two registers
     - 2
   * - arm (edge reaches the armed channels)
     - 1
   * - phase loop loads the armed segment
     - 1
   * - bit select
     - 1
   * - pack into the half word
     - 1
   * - output word on the divided clock
     - 1 to 2

The stages add up to 2 + 1 + 1 + 1 + 1 + 1 = 7 edges when the first UI falls
in the second half of the nibble of its channel, and to 8 edges when it falls
in the first half. The interface counts
one more edge for a first UI in the second half, so the latency is 8 cycles
whatever the trigger's phase against the divided clock, and that is what you
see in simulation. In silicon the first synchronizer register may resolve one
edge late, which gives 9. Both stay within the limit of 10 cycles, with a
spread of 1.

BIST
~~~~

March C- makes 10 operations per address (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0).
With N = 256 words that is 2,560 operations per data background, and four
backgrounds (all zeros, checkerboard, column stripes, row stripes) give
10,240 operations. All nine macros run in parallel, the 64-bit table having the
same 256 addresses as the buffers. At one operation per cycle the test takes
about 10,300 cycles with the turnaround between elements (an estimate),
against the limit of 20,000, which leaves room for up to 1.9 cycles per
operation.

SRAM timing
~~~~~~~~~~~

.. list-table:: Read path into the capture register (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - core period
     - 7.27
   * - setup uncertainty
     - -0.20
   * - read access ``B_CLK`` to ``B_DOUT``, slow corner, realistic slews
     - -5.25 to -5.40
   * - 5% OCV on the access
     - -0.26 to -0.27
   * - slack target
     - -0.40
   * - macro clock about 0.4 ns early
     - +0.40
   * - left for wire, capture setup and skew
     - 1.40 to 1.56

Without the early macro clock only 1.0 to 1.16 ns would be left. That leaves
roughly 1.4 ns for the wire to the capture register, its setup and
clock skew, so the capture registers stand at the pins. Paths into the macros
lose the same 0.4 ns, which they can spare, because the macro setup times in
the Liberty view are negative.

Hold is the harder side. At the slow corner the address and data pins need 1.0
to 1.4 ns of hold at realistic slews. The early macro clock takes 0.4 ns of
that, and the rest is met with delay cells on about 1,000 functional and BIST
pins (the bit-mask pins are tied). That is about two cells per pin, 2,000 cells
or 0.033 mm2, which the core size counts. These figures rest on the macros'
abstract timing views and are estimates. The project's SRAM-path slack report
measures them on the layout.

Output timing
~~~~~~~~~~~~~

.. list-table:: Credit outputs on ``link_clk``
   :header-rows: 1

   * - Item
     - ns
   * - budget: 10 period - 3.5 output delay - 0.2 uncertainty
     - 6.3
   * - ``link_clk`` input pad, light load
     - 0.2
   * - link clock tree to the credit registers (estimate)
     - 1.0
   * - clock to output, ``sg13g2_dfrbp_1``
     - 0.4
   * - wire and buffer to the pad (estimate)
     - 0.3
   * - ``sg13g2_IOPadOut30mA`` at 8 pF, 0.1 ns input slew
     - 3.9
   * - margin before OCV
     - 0.5

The 5% OCV on this path takes about 0.3 ns, so about 0.2 ns remain. At 10 pF
the pad alone takes 4.1 ns and nothing is left. This is why the link domain
stays in the west band and the credit registers sit at their pads.

The serializer outputs launch on the rising edge of the divided clock, and
``ser_clk`` rises 10.91 ns later. Against the 6.5 ns output delay that leaves
10.91 - 6.5 = 4.41 ns of setup margin, and the next launch comes
14.55 - 10.91 = 3.64 ns after the clock edge, which is the hold margin against
a minimum output delay of 0 ns. The data and ``ser_clk`` use the same pad type
and load, so their pad delays cancel. Pad-to-pad skew and 5% OCV on the two
3.9 ns pad delays (about 0.4 ns together) come out of these margins.

``spi_miso`` changes after the rising ``spi_sclk`` edge and is sampled on the
next one, which leaves 40 - 18 = 22 ns for the pad path against the 18 ns
output delay. The path needs about 5.5 ns at 10 pF (input pad, tree, clock to
output and a 4.1 ns output pad), so more than 16 ns remain. A launch on the
falling edge would have left 2 ns, less than the output pad alone (3.1 ns even
at 2 pF).

Board loads
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pads
     - Load
     - Reason
   * - ``ser_data``, ``ser_valid``, ``ser_clk``
     - 8 pF
     - given by the requirements
   * - ``credit_valid``, ``credit_channel``, ``credit_kind``
     - 8 pF
     - a short point-to-point line to the FPGA on the same channel card, one
       FPGA input of a few pF and a few cm of trace, like the serializer lines.
       At 10 pF the credit path has no margin, so the board must keep these
       nets at 8 pF or less.
   * - ``spi_miso``
     - 10 pF
     - a line to the card's controller that may pass a connector or one more
       device, with 16 ns of margin to spare
   * - ``irq``
     - 10 pF
     - the same kind of line, a level that is not timed

Every one of these loads is above the 2.63 pF that the Liberty view of
``sg13g2_IOPadOut30mA`` allows at the slow corner, but inside its delay tables,
which run from 2 to 30 pF. In sign-off the outside pin of each such pad is
therefore held to the delay tables' range instead of the capacitance limit.

Core and die size
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Scan flops
     - 7,680 x 63.5 um2
     - 0.488 mm2
   * - Other cells
     - about 24,300 at 9 um2
     - 0.22 mm2
   * - Hold delay cells
     - 2,000 x 16.3 um2
     - 0.033 mm2
   * - Cells
     - sum
     - 0.74 mm2
   * - Macros and halos
     - 0.863 mm2 and 10 um halos (0.156 mm2)
     - 1.02 mm2
   * - Core
     - (0.74 / 0.52 + 1.02) / (1 - 0.12 keep-out)
     - 2.78 mm2, about 2.8 mm2
   * - Example core
     - 1.55 x 1.8 mm
     - 2.79 mm2, keep-out 0.335 mm2
   * - Pad ring
     - 26 x 80 + 2 x 180 um
     - 2,440 um

These are estimates made before synthesis. The core is resized from the cell
area of each new synthesis for 52% after macros, halos and keep-out, and the
layout flow's settings hold the current figure (the first floorplan used
1,362 x 1,784 um). A 1.55 x 1.8 mm core leaves 265 um on the east and west and
140 um on the north and south inside the 2,080 um opening of the pad ring for
the core ring and the pad wiring.


Test
----

Full scan uses 16 chains of about 480 flops, with scan inputs on
``link_data[15:0]`` and scan outputs on ``ser_data[15:0]``, muxed by
``test_mode``. One chain shifts in 480 cycles, 19.2 us at 25 MHz. Clock gates
are ``sg13g2_slgcp_1`` behind a wrapper. BIST runs March C- on all nine macros
in parallel after ``rst_n`` rises in ``bist`` mode. Each buffer is written on
port A and read on port B. The result is readable in BIST_RESULT and raises
``irq`` through STATUS.BIST_DONE.


Spare cells
-----------

Release 2.1 is release 2.0 with clusters of spare cells in the standard-cell
area. A later functional change can then be made on Metal1 to Metal5 and
their vias alone, and the base masks of release 2.1 are used again. Function,
die, pad ring, core and floorplan are those of release 2.0. The figures in
this section come from release 2.1's stitched layout.

Mix and size
~~~~~~~~~~~~

Each cluster holds the 21 cells below, 312 um2 in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
   * - ``sg13g2_sdfrbp_1``
     - 2
     - 10
   * - ``sg13g2_nand2_1``
     - 3
     - 6
   * - ``sg13g2_nor2_1``
     - 3
     - 6
   * - ``sg13g2_inv_1``
     - 2
     - 2
   * - ``sg13g2_mux2_1``
     - 2
     - 6
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
   * - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``sg13g2_tielo``
     - 5
     - none

The 39 inputs are tied low by the cluster's own tie cells, with at most 8
inputs on one tie cell, the kit's fanout limit. Every output is therefore
constant, nothing toggles, and the outputs are left open. The clock pin of a
spare flop is tied low and its reset is held, so the clock tree builder
passes the flop over. The combinational spares and the tie cells are
dont_touch with their nets, so that no repair sizes, buffers or removes them.
The spare flops are not dont_touch.

The clusters are sized for two kinds of change. A gating term on one
channel's playback needs 2 registers and about 6 gates in that channel's
resampler tile, which one cluster holds. A status field with its SPI read
path and an ``irq`` term needs up to about 8 registers and 30 gates near the
register port, which takes four clusters. The four clusters nearest the
register port lie within 260 um of the middle of its registers. A change
larger than the spares near it is not metal-only.

Places
~~~~~~

The clusters stand on a grid of 200 um (``SPARE_PITCH``) over the free core
area. In each tile the cluster takes the free place nearest the tile's
middle, unless another cluster stands within half a pitch. The free places
are found from the core, the macros with their halos, and the placement
blockages of the keep-out and the corridor, and no cluster stands in a halo,
the keep-out or the corridor. A tile of 200 um puts each of its points
within 141 um of its middle, but a free place can lie off the middle.
Clusters are therefore added beside the register furthest from one until
every register lies within ``SPARE_REACH`` = 140 um of a cluster. That
leaves 10 um of the 150 um limit for legalization and repair to move
registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Clusters
   * - West band
     - west of the column, one cluster in each row of tiles
     - 9
   * - Shared channels
     - between the table and the first buffer and between the pairs of
       buffers, three clusters in each of the four channels
     - 12
   * - Strip above the last buffer
     - north of the column, below the core's edge
     - 3
   * - East region
     - east of the column, south of the keep-out and the corridor
     - 20, of which 2 added for reach

The strip above the column is a region of its own because the last buffer
faces north alone, with channel 7's write side and read capture in that
strip. The nearest clusters of the other regions lie outside the reach.

Release 2.1's stitched layout holds 44 clusters, 42 on the grid and 2 added
for reach, with 924 cells (13,731 um2). At insertion every register lay
within 139 um of a cluster. The spares raise the starting utilization from
52.2% to 53.4% of the 1.203 mm2 of free core area.

The clusters are inserted at the end of the scan stitch stage, after the
chains are built and the registers legalized, so no chain takes a spare flop
and CI's floorplan and scan check sees them.

Scan and clock tree room
~~~~~~~~~~~~~~~~~~~~~~~~

A register is exempt from the scan chains only while its clock pin is tied,
whatever its name. The scan check of the floorplan check fails on any other
register outside a chain, so a spare flop that you put to use must join a
chain.

Each leaf of each clock tree drives at most 7 sinks (``CTS_CLUSTER_SIZE``,
which release 2.0 set to 8, the kit's fanout limit), and the repairs keep
every net at 7 loads or fewer (``REPAIR_MAX_FANOUT``). Each clock leaf, scan
enable branch and reset branch thus has a free load, and a spare flop can be
hung on a leaf near it without a new buffer. ``make check-spares-routed``, one
of the own checks, holds the final layout to this.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

You make the change on release 2.1's final database (``13_eco.odb`` of its
release build) in the way that the ECO stage works on the routed database.
It is timed on sign-off's parasitics, and only the changed nets are routed
again. Keep to these rules:

1. Use the spares of the clusters nearest the logic that you change. Take a
   spare input off its tie net only where you use it, and leave unused
   outputs open.
2. Hang a spare flop on the nearest leaf of its clock that has a free load
   and is not behind a clock gate of another enable. The nearest leaf is
   often the wrong one, because 318 of the 494 registers of a lookahead tile
   sit behind the entry clock gates and the BIST leaves near the register
   port run only in ``bist``. Take its scan enable and reset from branches
   with a free load.
3. Stitch each spare flop that you use into the nearest chain of its clock
   by metal, between two flops of the same clock and edge, and add it to the
   chain list that the scan checks read. That chain grows by one flop.
4. Add, move, resize and remove no cell, and leave the fill cells in place.
   The repairs, the legalizer and the fill cell steps of the ECO stage are
   therefore not run. Mend timing with spare cells and routes.
5. Route only the changed nets, on Metal1 to Metal5. Mend an antenna on a
   changed net by a jump to a higher metal, because a diode is a base-layer
   change.
6. Build the GDS again with ``make gds``. The metal fill is redrawn, and the
   base layers come out as before.

The table gives each GDS step with the base layers that it draws (Activ,
GatPoly, the wells, the implants, Cont, and fill on Activ and GatPoly) and
what it draws them from.

.. list-table::
   :header-rows: 1

   * - Step
     - Base layers drawn
     - Drawn from
   * - stream of the final DEF (``final_streamed.gds``)
     - the layers of each placed cell's layout: logic, spare, tie and fill
       cells, pads, bond pads and SRAMs
     - each component's master, place and orientation. The DEF's wires,
       vias and pins add Metal1 to TopMetal2, their cuts and the outline
   * - kit's seal ring script (``final_sealed.gds``)
     - Activ, pSD and Cont of the seal ring
     - the die's width and height, from the DEF's DIEAREA
   * - kit's fill script with ``no_activ`` and ``no_metal``
       (``final_topfill.gds``)
     - none (TopMetal1 and TopMetal2 fill only)
     - the TopMetal shapes, TRANS and the seal ring
   * - project fill (``final.gds``)
     - Activ and GatPoly fill
     - the seal ring's inner edge, the keep-out box and the outline of each
       placed cell

The fill cells are placed in every free site of the rows by the final stage
of the flow, and they reach the GDS through the stream. The layout holds no
decap cells. The project fill takes every instance of the top cell as a cell
outline except the vias, the seal ring and the kit's TopMetal fill cells, so
new vias do not move the Activ fill. A change that keeps the DEF's
components, the die and the keep-out box thus keeps every base layer, fill
included.

The change has a sign-off configuration of its own. Its ``[frozen]`` table
names release 2.1's final database as its start and keeps ``base_layers``,
``ports``, ``pins`` and ``outline``. Each spare flop put to use is listed
under ``except`` with its reason. The change is judged as follows:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - sign-off frozen
     - the same cells in the same places, fill included, and release 2.1's
       ports, pins and outline
   * - sign-off electrical
     - no net above the kit's fanout limit, the new flops' leaves included
   * - sign-off equiv
     - the routed netlist against the changed RTL, resynthesized
   * - scan check of the floorplan check, ``make check-scan``
     - each used spare flop on a chain, and the shift through each chain


Release 2.2
~~~~~~~~~~~

Release 2.2 is the first metal-only change on release 2.1. It adds CONTROL
bit 1 MUTE and LINK_STATE bit 2 STOPPED (see the interface's sections
*Mute* and *Overflow*), and it drives the link clock mux's select from a
spare buffer. Release 2.1's select net is a ``sg13g2_buf_1`` branch of
``test_mode`` that also feeds the BIST clock gate's scan enable. It slews
about 1 ns at the slow corner, and sign-off's timer passes that slew on to the
link clock, 11 ps of latency that the timing model of the hand-off leaves
out. The views check failed on it by 1 ps.

The change is a patch of release 2.1's RTL: the MUTE register with its write
enable and read term, the read term of the packer's stop register, and MUTE
in the stop word's input. The two syntheses differ in exactly four registers
(``make`` reads them from the syntheses by random simulation of every
register's next state and stops on any other difference): the new
``mute_q``, ``stop_word``, and ``read_data[1]`` and ``read_data[2]`` of the
register file. The patch stage maps these cones onto 14 spare cells of four
clusters by hand, one step for each connection.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Output net
     - Load, distance
   * - ``spare_25_sdfrbp_1_0``
     - ``sg13g2_sdfrbp_1``
     - MUTE register
     - ``mute_q``
     - NAND, buffer, next scan flop and write mux, 8 to 211 um
   * - ``spare_32_mux2_1_0``
     - ``sg13g2_mux2_1``
     - write enable: written bit 1 on a CONTROL write, else MUTE
     - ``mute_next``
     - MUTE register, 211 um
   * - ``spare_25_nor2_1_0``
     - ``sg13g2_nor2_1``
     - read address is CONTROL
     - ``control_read``
     - NAND, 11 um
   * - ``spare_25_nand2_1_0``
     - ``sg13g2_nand2_1``
     - not (CONTROL selected and MUTE)
     - ``mute_read_n``
     - NOR, 14 um
   * - ``spare_25_nor2_1_2``
     - ``sg13g2_nor2_1``
     - MUTE read: read pending, CONTROL selected and MUTE
     - ``mute_read``
     - mux S and A1, 12 um
   * - ``spare_25_mux2_1_0``
     - ``sg13g2_mux2_1``
     - old next state of ``read_data[1]`` (A0) or the MUTE read
     - ``read_data_1_next``
     - ``read_data[1]``, 105 um
   * - ``spare_25_nor2_1_1``
     - ``sg13g2_nor2_1``
     - read address is LINK_STATE
     - ``link_state_read``
     - NAND, 6 um
   * - ``spare_25_nand2_1_1``
     - ``sg13g2_nand2_1``
     - not (LINK_STATE selected and the stop register)
     - ``stopped_read_n``
     - AOI, 22 um
   * - ``spare_25_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - NOR of no read pending (both AND inputs) and the above: the STOPPED read
     - ``stopped_read``
     - mux S and A1, 18 um
   * - ``spare_25_mux2_1_1``
     - ``sg13g2_mux2_1``
     - old next state of ``read_data[2]`` (A0) or the STOPPED read
     - ``read_data_2_next``
     - ``read_data[2]``, 130 um
   * - ``spare_25_buf_4_0``
     - ``sg13g2_buf_4``
     - MUTE towards the packer
     - ``u_out_packer/mute``
     - AOI of cluster 15, 798 um
   * - ``spare_15_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - not (old next state, or ``ser_phase`` and MUTE)
     - ``stop_word_next_n``
     - inverter, 9 um
   * - ``spare_15_inv_1_0``
     - ``sg13g2_inv_1``
     - next state of ``stop_word``
     - ``stop_word_next``
     - ``stop_word``, 127 um
   * - ``spare_31_buf_4_0``
     - ``sg13g2_buf_4``
     - link clock mux select, from the old ``test_mode`` branch
     - ``link_select``
     - ``u_link_clock_mux/u_cell`` pin S, 89 um

Distances are Manhattan, between cell origins of the final layout.
``eco/eco2_spares.txt`` lists every connected pin with its net, and the
spare check holds the layout to it. Cluster 25 stands 67 um from the register
file, cluster 32 north of it, cluster 15 beside the packer and cluster 31
beside the link clock mux. A mux whose S and A1 share one net is the OR of
that net and A0. The old next state of ``read_data`` arrives late in its
cycle, so it passes that one mux alone. The first mapping put an inverter and
an OAI on it, which left the CONTROL read 0.049 ns at the slow corner.

The MUTE register hangs on ``clknet_leaf_154__026_``, the nearest
``core_clk`` leaf behind no clock gate, which had 7 sinks and now has 8. Its
reset comes from ``net14047``, a branch of the register file's reset, and its
scan enable from ``net10381``; both had 7 loads and now have 8. It is stitched
into chain 11 between ``window_high[23]`` and ``window_low[17]`` of channel
4's resampler, two flops of the same leaf 4 um away, neither a synchronizer
stage. Chain 11 grows from 454 to 455 flops, so the longest chain stays at
455 shift cycles.

The patch stage routes the 40 nets whose pins changed, among them the tie
nets that the used inputs leave, and 12 nets whose Metal1 or Metal2 wires lay
over the used spares' pins. It stops on a changed net with more than 8 loads. Every other net is held as it was. No cell is
added, moved, resized or removed, and no timing repair runs.
Sign-off judges release 2.2 with ``pg_chip_eco2`` (the limits of
``pg_chip_150mhz``). Its ``[frozen]`` table starts from release 2.1's final
DEF as main's flow rebuilds it, keeps the base layers, placement, ports,
pins, pin order, outline and clock tree, holds TopVia1 to TopMetal2, and
excepts only the MUTE register, which becomes a new clock sink. Its goals
hold the cells added, removed, resized and moved at 0 and the nets routed
again at 78, half again the stage's 52. The project's base-layer check
compares the two GDS streams on every layer but Metal1 to Metal5, Via1 to
Via4 and their fill.

Release 3.0
-----------

Release 3.0 is the next full build of the 150 MHz part, with every mask new.
It has release 2.2's function, pins, pad order, die and register interface,
so a channel card and its software take either release. MUTE and STOPPED are
ordinary RTL (see `Overflow stop and mute`_), synthesized and placed by the
flow, and the MUTE register is a scan flop like any other. The flow gives 16
chains, 13 of 455 flops and 3 of 454 (7,277 flops), so the scan shift takes
455 cycles as in release 2.2.

Held pins of clock-path cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held pin is an input of a clock-path cell that carries no clock and that a
mode's case analysis holds at a constant: the selects of the link, SPI and
serializer clock muxes, the scan enables of the 48 lookahead clock gates, and
the SCE and GATE inputs of the memory BIST clock gate. The sign-off timer
carries a held net's own slew through the pin's arc into the clock, where
the layout tool's timing model, from which the views are written, sees none.
In release 2.1 the link clock mux's select slewed 0.997 ns at the slow corner
and put 11 ps into the link clock's latency that the views left out.

The implementation constraints leave ``test_mode`` and ``test_se`` free, so
repair sees these nets, but only to the Liberty limit of 2.5 ns, and a maximum
transition in the constraints cannot name a single net. So after the repairs
on the global routes, the flow finds every clock-path cell by the clocks at
its pins and every held pin by the case analysis of func, bist and shift,
and gives each pin a ``sg13g2_buf_2`` of its own, placed on its cell and
legalized beside it. The buffer and its net are dont_touch, so later repairs
keep them. Every held pin must slew 0.3 ns or less at the slow corner on
sign-off's parasitics, and ``make check-held-pins`` holds that in each mode.

Fresh spare clusters
~~~~~~~~~~~~~~~~~~~~

The clusters are inserted afresh at the end of the scan stitch by the rules
of `Spare cells`_, none used. The spare check also holds the cluster count
within a fifth of the planned 45 and the median distance between
neighbouring clusters within 15% of the 200 um pitch, with no cluster more
than 250 um from another.

Deep-buffer derivative
----------------------

The deep-buffer derivative (``pg_chip_deep``) is the 150 MHz chip with gearbox
buffers of twice the depth, for channel cards whose patterns play long bursts
at full source rate. Both parts are built from one RTL. The core parameter
``BUFFER_WORDS`` (256 or 512) picks the buffer macro behind the two-port
wrapper and sets the pointer, FILL and credit widths, the read latency, the
BIST schedule and backgrounds, and the ID. The tops ``pg_chip`` and
``pg_chip_deep`` share their ports, pad ring and core, so every instance name
of the flat netlists is the same in both parts. The descriptor table,
``LOOKAHEAD``, clocks, modes, ports, board timing, die, pad ring, package and
lead order are release 3.0's, so a card takes either part and its software
tells them apart by the ID.

.. list-table::
   :header-rows: 1

   * - Item
     - 150 MHz part
     - Deep-buffer part
   * - Buffer macro
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.8 x 137.0 um
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.5 x 219.8 um
   * - Buffer read
     - one core cycle
     - two core cycles
   * - ID
     - ``0x5047``
     - ``0x5044``
   * - Data credit at restart, FILL
     - 256 words, 0 to 256
     - 512 words, 0 to 512
   * - BIST of the buffers
     - March C-, four backgrounds
     - March C-, three backgrounds
   * - Floorplan
     - one macro column
     - two columns of four buffers

The eight buffer macros of both parts stand in the generate block that
picks them (``u_buffer/g_macro.u_macro``). Before the mends of release 3.1,
a synthesis of ``pg_chip`` from this RTL differed from release 3.0's only in
those names, and the equivalence checker proved the two netlists equal
register by register. Release 3.1 changes the link receiver and the
resampler of both parts, and both are laid out from main.

Buffer read over two cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Read access ``B_CLK`` to ``B_DOUT`` in the kit's Liberty tables
   :header-rows: 1

   * - Macro
     - Slow, 1.08 V 125 C
     - Typical, 1.2 V 25 C
     - Fast, 1.32 V -55 C
   * - 256 x 32
     - 5.15 to 5.39 ns
     - 2.98 to 3.13 ns
     - 1.87 to 1.96 ns
   * - 512 x 32
     - 6.45 to 6.70 ns
     - 3.84 to 3.99 ns
     - 2.35 to 2.44 ns

A one-cycle read of the deep macro needs 6.70 ns of access, 0.34 ns of OCV on
it, 0.2 ns of uncertainty, about 0.15 ns of wire and capture setup and the
0.4 ns slack target, 7.79 ns in all against the 6.667 ns period. Every buffer
would then need more than 1.1 ns of macro clock lead at every corner, since
the access alone is as long as the period. So port B of a deep buffer is
read over two core cycles, which leaves about 5.5 ns of the 13.33 ns.

With ``BUFFER_WORDS`` of 512 the gearbox puts one register stage between the
read edge and the capture. The capture register loads on the second edge
after the read edge and at no other edge, and port B reads at most every
other cycle, in practice at most one read in four cycles, because the head
word is read only while its register is empty. ``B_DOUT`` holds between
reads, since the macro changes it only on a read. The BIST compare register
also loads only on the second edge after each BIST read. The constraints of
func and bist and the implementation constraints give the paths through the
deep buffers' ``B_DOUT`` ``set_multicycle_path 2 -setup`` and ``1 -hold``.
Assertions in the wrapper fail on a port B read on the edge after another
read, on a function or BIST capture at any other edge, and on a port A BIST
write to the address of a port B read in progress. Each was seen failing on a
scratch fault. Scan shift runs at 40 ns, where a read fits in one cycle, and
takes no exception.

The read pointer moves only when the channel takes the head word, which is
after the word's capture, so no word is freed to the link side while its
read is in progress. A taken head word is followed by the next one 4 core
cycles later, against 3 with 256 words.

The head word and the 64-bit window cover the extra cycle. At step 1.0 a
channel plays 2 bits a cycle and takes one word every 16 cycles. The window
holds two words and the head register a third. When UI0 leaves the low word,
the window moves on by a word and takes the head word at once, and the next
head word arrives 4 cycles later, while the window's two words last at least
15 more cycles. When a segment with the last flag ends, the channel skips to
the next word boundary. A skip can empty both window words at once, if the
segment ended on the first bit of the high word. The head word then fills the
low word in the same cycle, and the next burst starts from it. Its UI1 reaches
the high word no sooner than 15 cycles later, and the next head word has
arrived after 4. A trigger starts an armed channel from the word already in
its window, so the trigger latency does not change.

BIST of the deep buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Port A must not write a word while port B's read of it is in progress. The
macro has no conflict handling between its ports, and a deep read ends up to
0.4 ns after the next edge at the slow corner with OCV. So the deep buffers
get a March C- schedule of their own, with separate port A and port B
addresses. In each (r, w) element port B reads address *a* + 1 on the edge on
which port A writes address *a*, two edges after *a*'s read and so on its
capture. A turnaround cycle separates the elements and the backgrounds.

.. list-table:: Cycles of one background, 512 words
   :header-rows: 1

   * - Element
     - Cycles an address
     - Cycles
   * - w0
     - 1
     - 512
   * - r0 w1, r1 w0, r0 w1, r1 w0
     - 2 each
     - 4,096
   * - r0
     - 2
     - 1,024
   * - turnarounds
     -
     - 6
   * - background
     -
     - 5,638

Four backgrounds would take about 22,600 cycles against the limit of 20,000,
so the deep buffers run three: all zeros, checkerboard and column stripes.
Row stripes are left out. They are the only background in which every bit of
a word is equal while the words at neighbouring addresses hold the
complement. Two-cell coupling faults stay covered, because March C- finds
coupling between different words in any background, and neighbouring bits of
a word still see both equal states (all zeros) and opposite states
(checkerboard and column stripes). What is lost is coupling that needs that
combined pattern, a victim whose neighbouring words hold its complement while
its neighbouring bits equal it. The descriptor table keeps its one-cycle
reads and its four backgrounds and runs in parallel. The buffers' sequence
takes 3 x 5,638 = 16,914 cycles, and the whole test 16,919 from the release
of the BIST's reset in the unit testbench. At the pins BIST_DONE rises 16,923
core cycles after ``rst_n``, where the 150 MHz part, which keeps its four
backgrounds, takes 10,250.

Core and die size of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is sized as release 3.0's was, for 52% utilization of the
scan-swapped synthesis after the macros, their 5 um halos and the keep-out.
The derivative's first synthesis had 26,285 cells, 0.646 mm2 of cells with
scan flops. Its current synthesis, with the two-cycle read and the deep BIST,
has 26,813 cells and 0.655 mm2, which the floorplan check reads as 52.7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Free area for the cells
     - 0.646 / 0.52
     - 1.242 mm2
   * - Buffers with halos
     - 8 x 695.5 x 229.8 um
     - 1.278 mm2
   * - Table with halos
     - 794.5 x 123.8 um, its south halo outside the core
     - 0.098 mm2
   * - Core
     - (1.242 + 1.377) / (1 - 0.12 keep-out)
     - 2.976 mm2
   * - Core on the site and row grid
     -
     - 1,826.9 x 1,629.2 um
   * - Ring opening between the pads' inner edges
     -
     - 2,107 um

The core stands centred in release 3.0's ring, with 140 um of the opening
left on the east and west and 239 um on the north and south for the core ring
and the pad wiring, so the die (2,747 x 2,747 um), pad order, lead order and
bond plan are release 3.0's. One column of the nine macros would be 2,467 um
tall, more than the opening.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight buffers stand in two columns of four west of the logic. Each column
is mirrored in pairs, so that two rows of pin edges face one street across
both columns, and each street holds, west to east, the write side of its four
buffers, their read capture at the pins and the four channels' lookahead and
resampler tiles. The descriptor table stands at the south end of the west
column, its pins facing a street of its own with the fetch unit and the
descriptor FIFO. Heights run from the core's south edge.

.. list-table::
   :header-rows: 1

   * - Row or space
     - Height
     - Holds
   * - descriptor table, pins north
     - 118.8 um
     -
   * - table street
     - 92.9 um
     - fetch unit, descriptor FIFO and table
   * - buffers 0 and 2, pins north
     - 219.8 um
     -
   * - south street
     - 241.4 um
     - channels 0 to 3
   * - buffers 1 and 3, pins south
     - 219.8 um
     -
   * - back-to-back gap
     - 10.8 um
     -
   * - buffers 4 and 6, pins north
     - 219.8 um
     -
   * - north street
     - 241.4 um
     - channels 4 to 7
   * - buffers 5 and 7, pins south
     - 219.8 um
     -
   * - top strip
     - 44.8 um
     - logic of the north pads

.. list-table::
   :header-rows: 1

   * - Column or space
     - Width
     - Holds
   * - west band
     - 110.4 um
     - link receiver and credit return
   * - west column
     - 685.5 um
     - buffers 0, 1, 4 and 5 and the table
   * - gap between the columns
     - 60.4 um
     - routes between the streets, no cells
   * - east column
     - 685.5 um
     - buffers 2, 3, 6 and 7
   * - halo and corridor
     - 55.2 um
     - no cells
   * - keep-out
     - 229.9 um
     - nothing below TopMetal1, 1,549.8 um tall from 79.4 um above the core's
       south edge, 12.0% of the core

Each street holds about 0.22 mm2 of cells in 241 x 1,542 um. The four rows of
macros block Metal1 to Metal4, so every vertical route between the streets
passes the west band, the gap between the columns or the corridor, and the
gap holds no rows for that reason (at 10 um it overflowed in global routing).
South of the east column and east of the table, about 930 x 212 um hold the
output packer by the serializer pads at the southeast, the fill monitor, the
SPI registers and most of the memory BIST. Global placement guides each
channel's tiles to the street that its buffer faces, and the table's logic to
its street, and the guides are taken off before repair. The record
*Floorplan of the deep-buffer derivative* gives the runs that set the gap,
the streets and the guides.

Credit outputs of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link tree reaches the west band and the write side in the west part of
both streets, across 1.5 mm of core, and release 3.0's credit outputs had
0.265 ns of slack. So the credit registers and the link input registers hang
on short branches of their own from the top of the link tree, each group of
at most seven behind a buffer beside the tree, at a planned arrival of
1.35 ns. Placement times the credit outputs with 1.39 ns of estimated link
tree at their launch registers, release 3.0's routed arrival, so the
registers stay beside their pads while the clocks are ideal. The credit port
skew stays within sign-off's 0.5 ns.

Full-rate burst
~~~~~~~~~~~~~~~

With every channel at step 1.0 a channel plays 300 Mb/s, while data frames
carry at most 24 x 100 M x 16 / 17 = 2.26 Gb/s for all eight, so full buffers
drain whenever the FPGA sends less than the channels play. The testbench
measures the burst that each part absorbs: every channel plays one segment at
step 1.0 that does not end, the FPGA fills every buffer to its credits before
the trigger, and then sends data frames of 16 words at one link word every
second link cycle at most (1.13 Gb/s, 141 Mb/s a channel). The buffers then
drain at 300 - 141 = 159 Mb/s a channel.

.. list-table::
   :header-rows: 1

   * - Part
     - Buffer bits
     - Estimate, bits x 300 / 159
     - Reference model
   * - 150 MHz
     - 8,192
     - 15,500 UIs
     - 14,720 UIs
   * - Deep-buffer
     - 16,384
     - 30,900 UIs
     - 30,208 UIs

The model plays 2.5 to 5% fewer UIs than the estimate, because the FPGA must
first get a frame's credit back after the trigger. The figure
``full_rate_burst_uis`` is the number of UIs that the first channel to
underrun has played from the trigger to that underrun, and the specification
asks for at least 25,000 on the deep-buffer part.


Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/pg_model.py``) gives the behaviour at the ports
in plain Python. It covers the resampling rule in 24-bit fixed point, the
handover in UI0 and UI1, the idle skip, the start, trigger and underrun rules
per core cycle, the serializer word, frame parsing with header errors and the
gap rule, the restart frame and marker, and credits of 8 words with their
remainders. A two-clock chip model connects these to an FPGA model that keeps
the credit rules. You run its tests with::

   python3 -m pytest model -q

The interface does not fix the latency of the crossings or the fetch unit, so
the model takes 3 cycles for each. These latencies decide when an underrun
happens and never which bit a UI shows, so the model is exact for the UI
sequence of every channel, for the frames and for the credit totals, while the
testbench takes the cycle timing of starts and stalls from the RTL's own
latencies. Each test has been seen to fail on a deliberately broken model.

Testbench runs
~~~~~~~~~~~~~~

The testbench plays the FPGA by the credit rules and compares every UI with its
own model. Built with the define ``PG_CHIP_DEEP`` it tests the deep-buffer
part. Every run reads ID first and fails on the other part's value, and
credits, FILL, the overflow point and the BIST count follow the part.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Result
   * - ``smoke``
     - one short burst per channel
     - every UI matches
   * - ``workload``
     - eight channels at 275 Mb/s, mean step 0.5, 256-UI segments, one channel
       playing a segment several times longer than its buffer
     - ``FIGURE underrun_uis`` (0), ``FIGURE uis_per_cycle`` (2.0 for the
       lowest channel over its measured window), link use
   * - ``tails``
     - bursts ending at every bit count modulo 32, and an armed segment of
       fewer than 32 bits
     - flush and idle skip exact
   * - ``burst``
     - runs of 2-UI segments in all eight channels at once, of
       ``LOOKAHEAD`` - 1 and ``LOOKAHEAD``
     - no underrun, then an underrun
   * - ``trigger``
     - armed segments over trigger phases and both halves of the word; on
       every channel an armed segment inside a burst whose first word is held
       back past a trigger, after a segment ending in UI1 and in UI0
     - ``FIGURE trigger_latency_max_cycles`` and
       ``FIGURE trigger_latency_min_cycles``, 8 in simulation; the waiting
       segment ignores the early trigger, counts no underrun, reads active
       and starts 8 cycles after the next trigger
   * - ``bist``
     - ``bist`` mode from reset
     - ``FIGURE bist_cycles`` below 20,000 and equal to the part's schedule
       (10,250 or 16,923), BIST_RESULT pass, ``irq``
   * - ``spi``
     - the first frame after ``rst_n``, ``spi_cs_n`` raised at the last edge,
       reads while the core is in reset, two frames under one chip select and
       a frame cut short
     - register values, MISO low after the 32nd edge
   * - ``resets``
     - ``rst_n``, DATAPATH_RESET and ``spi_cs_n`` each alone in mid-frame, with
       an access in the first cycle after each; each reset with its clocks
       stopped; scan capture (``test_mode`` high, ``test_se`` low) with a
       frame sent, and an armed channel whose lookahead takes another
       channel's follow-on descriptor
     - restart sequence, no stale word, outputs before the first edge and
       after the first access, the capture frame's bits at the pins, the
       armed channel waiting for the trigger
   * - ``header``
     - a corrupted header
     - HEADER_ERROR, ``irq``, words dropped until the gap, the frame after it
       taken
   * - ``restart_late``
     - the FPGA misses the first marker and answers a later one, and a frame
       started before the marker resumes after a gap
     - the stale frame never reaches a buffer
   * - ``underrun``
     - data and descriptors held back in mid-segment and at a handover; the
       full-rate burst of `Full-rate burst`_ on the part's depth
     - zero UIs, 2 UIs counted per stalled cycle, play resumes from the due
       bit, UNDERRUN_CHANNELS; ``FIGURE full_rate_burst_uis`` (14,720 on the
       150 MHz part, 30,208 on the deep-buffer part), every UI up to each
       channel's first underrun equal to its source
   * - ``restart_slow``
     - an FPGA that answers each marker 40 link cycles late, after start-up,
       a datapath reset and ``rst_n``; a data frame paused across a datapath
       reset's release whose payload shows a restart header and a data
       header, going on before and after the first marker
     - every marker of a restart absorbed, no stale or repeated bit at the
       pins, every credit returned; no word of the paused frame in a buffer,
       the markers going on until the FPGA's own restart frame
