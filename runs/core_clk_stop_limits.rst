Limits while core_clk is stopped
================================

The interface stated two limits for the time while ``core_clk`` is stopped:
at most 4 descriptor frames from the FPGA, and at most one SPI write. Both
failed at their edge, and header errors were lost in the same way as
overflows. Stopping ``core_clk`` in func is not a requirement, so the mend is
in the interface alone (sections *Overflow*, *Header errors* and *SPI
register port*). The RTL, the model, the benches and the layouts are
unchanged, so no layout or sign-off was run for this change.

What was found
--------------

Chip-level RTL runs at 150 MHz ``core_clk`` and 100 MHz ``link_clk``, made with
a scratch bench that is not in this repository and was not rerun for this
record, showed the three faults on both parts:

=====================================  ===================================================
Input                                  Outcome
=====================================  ===================================================
a descriptor frame for channel 4       with 1 to 6 link cycles between the driving of
ending before the stop, then 4         its last word and the stop: STATUS.OVERFLOW and
frames for channels 0 to 3 while       LINK_STATE.STOPPED set, playback stopped, 4 of the
stopped, all within the credits        5 descriptors kept. With 7 or more: all 5 kept
two data headers with a bit count      STATUS reads 0 and ``irq`` stays low; with one
of 385 to 511, a gap apart, while      such header HEADER_ERROR is set and ``irq`` rises
stopped
a write of 0x0008 to IRQ_ENABLE,       stop after 0 edges: both writes lost; after 1 or
the stop 0 to 3 ``core_clk`` rising    2: the first lost, the second (CONTROL 0x0002)
edges after its 32nd ``spi_sclk``      taken; after 3: both taken
edge, then a write to CONTROL
while stopped
=====================================  ===================================================

Causes, read in the RTL
-----------------------

- **Descriptor queue.** The link side writes a descriptor into the queue on
  the third ``link_clk`` edge after the last word is driven, and publishes the
  Gray-coded write pointer one edge later. The core side's two-register
  synchronizer passes it, the table pops in the cycle in which the descriptor
  is there, and the read pointer is published as Gray code one cycle after
  the pop. Only once that register has changed does the link side see the
  place free. A stop before then leaves the descriptor holding one of the 4
  places for the whole stop. After the clock runs again, a place is freed
  only after the same core-side steps and the two-register synchronizer on
  the link side, so a frame that ends in the first few link cycles after the
  clock runs again can also find the queue full.
- **Header errors and overflows.** Each crosses to the core by a toggle of
  its own (a two-register synchronizer and an edge detector). Two toggles
  while the core side cannot sample cancel, so neither event is seen. An
  overflow lost this way does not stop playback either, since the stop is set
  by the same event. A descriptor that finds its table ring full is found in
  the core domain and is not affected.
- **SPI write.** The write toggle crosses by a two-register synchronizer, and
  the write takes effect on the third ``core_clk`` edge after the 32nd
  ``spi_sclk`` edge, the fourth when the first register resolves late. Until
  then the held address, data and toggle still belong to that write, and a
  second write replaces them and flips the toggle back.

The window and its margin
-------------------------

Edge counting at 137.5 MHz, the slowest ``core_clk`` stated for the chip
(7.273 ns), with ``link_clk`` at 10 ns, the worst phase and a late
synchronizer register:

- Before the stop: the last word is driven after link edge 0, the queue
  write is at edge 3 (30 ns) and the pointer is published at edge 4 (40 ns).
  The core side then needs its first edge after that (up to 7.3 ns), one
  more if the first register resolves late, and three more edges for the
  second register, the pop and the published read pointer: at most
  40 + 5 x 7.27 = 76.4 ns, 7.6 link cycles. The window of 10 link cycles
  before the last rising edge leaves 23.6 ns.
- After the clock runs again: the read pointer changes 3 core edges after
  the first rising edge (21.8 ns), and the link side's synchronizer passes it
  within 3 link edges after that (two registers, one late): 51.8 ns. A frame
  whose last word is driven 10 link cycles after the first rising edge is
  written at the 13th link edge, at least 120 ns after it.
- Header errors and overflows: the core side keeps an event once the first
  synchronizer register has taken its toggle. A buffer word is written at the
  fourth link edge after it is driven, the fifth for a flushed word, and the
  toggle flips one edge later: at most 60 ns, plus two core edges (14.5 ns),
  so 74.5 ns inside the 100 ns window. Header errors come at least a gap
  apart, so outside the window two of them cannot meet in one synchronizer
  interval.

So 10 link cycles on each side cover the crossing with margin at 137.5 MHz,
and more at 150 MHz.

Scratch runs of the units
-------------------------

Scratch benches of single units, not kept in the repository and not part of
the test command, run by the simulator on the RTL of ca87bd7. The simulator
has no metastability, so the late-register cases are the counting above, not
these runs. One clock phase each.

=====================================  ===========================================================
Run                                    Outcome
=====================================  ===========================================================
descriptor queue alone, pop as the     150 MHz: one descriptor written at a link edge, 4 more
table pops; a descriptor written,      while stopped: lost with the last core rising edge 28.32 ns
the core stopped after its rising      after the write edge, kept at 34.98 ns (the fourth core
edge at the time shown, 4 more         edge after the edge that publishes the pointer). 137.5 MHz:
written while stopped                  lost at 28.62 ns, kept at 35.89 ns
descriptor queue alone, 4 written      150 and 137.5 MHz: the fifth overflows when written up to
while stopped, a fifth written after   32 ns after the first rising edge, and is kept from 34 ns
the clock runs again
event toggle alone at 137.5 MHz,       1 event: 1 seen; 2 events: 0 seen; 3 events: 1 seen
events 18 link cycles apart while
stopped
the SPI unit bench with a probe        stop after 0 edges: IRQ_ENABLE 000f, CONTROL 0000; after 1
added (137.5 MHz): IRQ_ENABLE 000F,    or 2: 000f, 0002; after 3 or 4: 0008, 0002. The bench's
write 0x0008, stop after k rising      own 356 checks passed in each run
edges after the 32nd edge, write
0x0002 to CONTROL while stopped
=====================================  ===========================================================

The first mend
--------------

Interface, *Overflow*: from 10 ``link_clk`` cycles before ``core_clk`` stops
until 10 after it runs again, at most 4 descriptor frames, each counted by
the cycle that drives its last word, and an overflow or a header error in
that window may go unreported (an unreported overflow leaves playback
running). *Header errors* refers to that window. *SPI register port*: the
write held while stopped counts a write whose 32nd ``spi_sclk`` edge came
fewer than four ``core_clk`` rising edges before the stop, and a second
write before the held one takes effect loses the first and may be lost too.

Correction: when the held write takes effect
--------------------------------------------

The first mend said that the held write takes effect on the third or fourth
rising edge after the clock runs again. That is false for a write whose 32nd
``spi_sclk`` edge came 1 to 3 edges before the stop: the synchronizer goes on
crossing while the clock runs, so those edges count. What the port does is
its general rule, the third rising edge after the 32nd ``spi_sclk`` edge (the
fourth with a late first register), counting the edges before and after the
stop, so by the fourth rising edge after the clock runs again. The interface
now says so, and bounds the second write by that fourth edge; since the held
write may already have taken effect by then, a second write there *may* make
the first one lost.

Scratch run of the SPI unit bench with a probe added, not kept in the
repository, on the RTL of 31c1bc3 (137.5 MHz ``core_clk``,
20 ns ``spi_sclk`` half period, one phase, no metastability): STATUS.HEADER_ERROR
set, IRQ_ENABLE 0x0000, then a write of 0x0001 to IRQ_ENABLE, the clock
stopped low d rising edges after the write's 32nd edge, run again 200 ns
later, IRQ_ENABLE read 50 cycles after that. Edge 0 is the last rising edge
before the stop and edge 1 the first after it.

==  ==================  =====================  ========================
d   IRQ_ENABLE read     IRQ_ENABLE changed on  ``irq`` rose on
==  ==================  =====================  ========================
0   0001                edge 3                 edge 4
1   0001                edge 2                 edge 3
2   0001                edge 1                 edge 2
3   0001                edge 0                 edge 1
4   0001                edge -1                edge 0
==  ==================  =====================  ========================

The write took effect on the third edge after its 32nd edge in every run. The
probe's own read of STATUS expected 0x0001 and read 0x0009, since an earlier
case of the bench leaves bit 3 set; only bit 0 is enabled, so ``irq`` was low
before the write, as the probe printed. The other 354 checks passed.

Not done: no bench checks these limits, because the requirements do not ask
for a stopped ``core_clk`` in func; the chip-level runs above were not
repeated here.
