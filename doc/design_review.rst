Pattern timing chip design review
=================================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and worked concrete cases through it. Findings DR-1 to DR-11 come
from that review, and the plan was fixed as shown. A second review of the fixed
plan found three cases, R2-1 to R2-3, in which the specification had to settle
behaviour, and a later review of the restart handshake found R3-1. The change
of release 1.1, which stops playback at an overflow, was reviewed before its
RTL by a reviewer who had only its specification and the requirements, and
found E1-1 to E1-7. The plan of the 150 MHz speed grade (release 2.0) was
read by a reviewer who had no part in it and worked its budgets against the
kit data, and found R4-1 to R4-4. Running release 1.1's bench on release
1.1's RTL at the new clock found R4-5 and R4-6, and the first placement at
150 MHz found R4-7 in the implementation constraints. *Pattern
timing chip interface* now states each of these, and *Pattern timing chip
specification* derives the figures. A review of the spare cells planned for
release 2.1 found R5-1 to R5-4, whose fixes the specification gives in its
section "Spare cells", and the review of release 2.1 found R5-5 and R5-6 in
its hand-off views. The review of release 2.2, which adds CONTROL.MUTE and
LINK_STATE.STOPPED on release 2.1's spare cells, found R6-1 to R6-3. The
review of release 3.0, the next full build with both bits in the source,
found R7-1 to R7-4, and the review of the deep-buffer derivative (release
4.0) found R8-1 to R8-5. Each row names the testbench run, sign-off check or
report that covers it, with the result of release 2.2's recorded run (record
*Release 2.2: the metal-only change*) or, from R7-1 on, of release 3.0's
(records *Release 3.0 build* and *Testbench cases for MUTE and STOPPED in the
locked runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Channel 0 plays one segment of 65,536 UIs at step 0.5, which needs
       32,768 bits, four buffers' worth. With one frame per segment the FPGA
       stalls in mid-frame at the drain rate of channel 0 for 179 us, while
       the other seven channels run dry after 60 us.
     - serious
     - Descriptors and vector bits travel in separate frames, and a data frame
       carries at most 16 words, so the FPGA interleaves channels frame by
       frame as their credits allow.
     - ``workload``, in which one channel plays a segment several times longer
       than its buffer
   * - DR-2
     - A last segment of 40 UIs at step 1.0 uses 40 bits. The packer writes one
       word and keeps 8 bits for a frame that never comes, so UIs 32 to 39
       underrun, and an armed segment of fewer than 32 bits never starts.
     - serious
     - The flush flag pads the partial word and writes it. After a last
       segment the channel skips to the next word boundary, and the FPGA pads
       its stream the same way.
     - ``tails``
   * - DR-3
     - When ``rst_n`` rises with ``spi_sclk`` idle, a reset synchronizer on
       ``spi_sclk`` releases inside the first frame and decodes it two bits
       out of place. A master that raises ``spi_cs_n`` 20 ns after the last
       edge clears a write that the core needs up to 23 ns to take.
     - serious
     - The frame logic is reset asynchronously by ``rst_n`` or ``spi_cs_n``,
       and its release is timed as recovery against the first edge. A
       completed write is held in registers that only ``rst_n`` clears and is
       handed over by a toggle. The interface states the chip-select high time,
       the read turnaround and what reads return during a core reset.
     - ``spi``, and recovery in ``slack``
   * - DR-4
     - A datapath reset in the middle of a frame makes the parser take a
       payload word as a header, so every later frame boundary is wrong. The
       credit counts in the FPGA are not reset, and nothing on the credit port
       tells it to start again.
     - serious
     - Every header carries a sync code. After a reset or a header error the
       parser waits for a gap, ``link_valid`` low for 16 cycles, which no
       frame shows, since a pause inside a frame is at most 15 cycles. After every
       reset the chip sends the restart marker, and the FPGA resets its
       credits.
     - ``resets``, ``header``
   * - DR-5
     - With 23 slots of 80 um per edge, the east half of the south edge holds
       11 pads, so at most 33 of the 34 serializer pads meet the placement
       rule.
     - serious
     - 26 slots per edge. The east edge takes 22 serializer and 4 supply pads,
       and the east half of the south edge 12 serializer pads and 1 supply pad.
     - the pad order table in the specification and the floorplan check of
       pad sides
   * - DR-6
     - A 100 um west band, the 702.8 um buffer column and the 784.5 um table
       side by side fill 1,587 um of a 1,600 um core and leave no routing
       channel past macros that block Metal1 to Metal4. The 7,680 scan flops
       alone take 0.49 mm2 and raise utilization to 56%.
     - serious
     - All nine macros stand unrotated in the west column, the table at its
       south end sharing a channel with the first buffer. The core is sized for
       52% from the first synthesis, about 1.55 x 1.8 mm, and the channel and
       halo widths are settled at the first floorplan.
     - the floorplan check of utilization after macros, halos and keep-out,
       and a global route without overflow
   * - DR-7
     - ``sg13g2_IOPadOut30mA`` allows 2.63 pF at the slow corner, so the
       capacitance check fails on all 34 serializer pads at their 8 pF load.
     - serious
     - No change to the load, which is a requirement. The outside pin of each
       such pad is listed in the sign-off configuration with its reason and
       held to the delay tables' range. The specification states the loads of
       the credit, MISO and interrupt pads.
     - ``electrical``
   * - DR-8
     - The link budget counted a descriptor frame as 3 words, but a header and
       a 64-bit descriptor take 4, and partial last words cost more.
     - minor
     - The budget is recomputed with 4-word descriptor frames and data frames
       of at most 16 payload words, 83 M of 100 M words/s.
     - ``workload``, which reports the link use
   * - DR-9
     - At the slow corner the address and data pins need 1.0 to 1.4 ns of hold
       at realistic slews. About 1,000 pins need 0.8 to 0.95 ns of added
       delay, and the delay cells were missing from the area estimate.
     - minor
     - The mask and unused pins are tied, the macro clocks arrive about 0.4 ns
       early, and about 2,000 delay cells are counted in the core area.
     - hold at the slow and fast corners in ``slack``, and the SRAM-path slack
       report
   * - DR-10
     - The VDD, VSS and VDDARRAY pins of each SRAM are Metal4 stripes across
       the whole macro, not pins at one end.
     - minor
     - Metal5 straps cross every macro along its whole width, and no macro is
       rotated.
     - ``grid``, ``macros``
   * - DR-11
     - With ``spi_miso`` launched on the falling edge, 2 ns remain before the
       rising capture edge against the 18 ns output delay, less than the output
       pad alone takes at the slow corner (3.1 ns even at 2 pF).
     - minor
     - ``spi_miso`` changes after the rising edge, which leaves 22 ns.
     - the output budget of ``spi_miso`` in ``slack``
   * - R2-1
     - After a reset the parser could take a frame that the FPGA had started
       before it saw the restart marker, whenever the link happened to be idle
       for 4 cycles.
     - serious
     - The parser takes only a restart frame after a gap of 16 idle cycles,
       and a pause inside a frame is at most 15 cycles, so no word of a frame
       in progress follows a gap, whatever its payload. The chip repeats the
       marker every 16 link cycles until the restart frame arrives. A
       marker can cross the restart frame on the link, so the FPGA ignores
       markers for 32 link cycles after its restart frame.
     - ``restart_late``, ``resets``, and ``restart_slow`` with a frame paused
       across a datapath reset's release whose payload shows a restart
       header
   * - R2-2
     - The number of buffer words per data credit was undefined. The budget
       implied 8 and the recovery rule implied 1, and an FPGA and a chip that
       disagree either overrun a buffer or lose credit.
     - serious
     - A data credit stands for 8 words, and remainders are carried over. The
       credit rate is recomputed as 4.3 M data and 8.6 M descriptor credits per
       second, 13% of the port.
     - ``workload``, ``tails``
   * - R2-3
     - The behaviour of a channel whose source bits or next descriptor arrive
       late was undefined, so the bit count of the FPGA could drift from the
       pins.
     - serious
     - An idle channel starts only with its descriptor and first word present.
       A late cycle is not played, both pins show 0, the phase and UI count
       stop, 2 UIs are counted, and play resumes from the bit that was due.
     - ``underrun``, ``burst``
   * - R3-1
     - After a reset the chip repeats the restart marker every 16 link cycles
       until the restart frame arrives, and the FPGA ignored markers only in
       the 32 cycles after its restart frame. An FPGA that answers its first
       marker after 20 link cycles sees a second one before it has sent its
       restart frame, and restarts twice. It then resets its credits to 256
       words while the words sent after the first restart sit in the buffers,
       and plays its streams again from their first bits. The testbench's FPGA
       model answered within 16 link cycles, which hid the case.
     - serious
     - A restart is in progress from the marker that the FPGA acts on until 32
       link cycles after the last word of its restart frame, and every marker
       seen in that time belongs to it. The FPGA may answer as late as it
       needs. No RTL change.
     - ``restart_slow``, in which the FPGA answers each marker 40 link cycles
       late, after two more markers, at start-up, in a datapath reset and in a
       ``rst_n`` reset. It passes with no stale or repeated bit at the pins and
       every credit returned. An FPGA model that follows the old rule fails it
       on the pins, the credits and FILL.
   * - E1-1
     - A word or descriptor past the credits reaches a full buffer or ring.
       Whether it is dropped or overwrites the oldest word was not stated, so
       FILL could read 257 or wrap, and whether a word one past the credits
       overflows depended on the crossing delay of the freed count.
     - moderate
     - An overflow drops the word or descriptor, so FILL stays at 256 or
       less. Full is counted on the link side, a credit is returned only once
       the freed words have crossed, and a word past the credits overflows
       unless the channel has taken up to 7 uncredited words. No RTL change.
     - ``overflow``, which sends words past the credits and checks FILL
   * - E1-2
     - The registers said STATUS.OVERFLOW is set at every overflow, while the
       new rows said an overflow close to a datapath reset may be lost, and
       the stop section said a second overflow changes nothing, although it
       sets the bit again after software has cleared it.
     - moderate
     - An overflow in the last 2 link and 4 core cycles before a datapath
       reset is lost with the reset, and the registers point to that row. A
       later overflow sets STATUS.OVERFLOW again and the stop goes on. No
       register shows the stop itself: a read-only bit would rebuild the
       register read multiplexer in the ECO, so software that clears
       STATUS.OVERFLOW resets the datapath before playback shows again.
     - ``overflow``, which overflows twice and checks STATUS.OVERFLOW and
       ``irq`` after clearing; the lost overflow is not run
   * - E1-3
     - The stated aim, that the device under test never sees the vectors of a
       damaged stream, also covers a header error, which damages the stream
       as well but does not stop playback.
     - moderate
     - The aim is narrowed to the vectors that follow an overflow, and the
       section says that a header error does not stop playback, as in release
       1.0. Stopping at a header error too would change the ``header`` run of
       release 1.0, which must pass unchanged.
     - ``header`` (release 1.0's run, unchanged)
   * - E1-4
     - The write edge of a buffer word was tied to the payload word carrying
       its last bits. A flushed word completed by the same payload word as
       another word is written one edge later, and a flush without payload
       has no payload word.
     - minor
     - The interface gives the write edge of each case: the third edge after
       the completing word, one later for the second of two words, and the
       third after the header of a flush without payload.
     - ``overflow`` measures from the completing word
   * - E1-5
     - The ``bist`` row specified playback for link traffic, which ``bist``
       does not support.
     - minor
     - The row says that link traffic is not supported in ``bist``, and that
       words sent anyway move the buffer pointers and stop playback as in
       ``func``, with BIST unaffected. No RTL change.
     - not run: no bench run sends link traffic in ``bist``
   * - E1-6
     - The latency row counted from the core edge at which the table takes a
       descriptor, which no pin shows, and the row from the link edge held
       only while no descriptor waited in the queue.
     - minor
     - The core-edge row is removed. The table takes each descriptor in the
       first core cycle in which it is there, so the link-edge row holds
       always, and the interface says so.
     - ``overflow_queue``
   * - E1-7
     - With clocks that start in phase, a link edge can coincide with a core
       edge, and whether that core edge counts was not stated.
     - minor
     - The latency counts core edges strictly after the link edge.
     - ``overflow`` and ``overflow_queue`` count so
   * - R4-1
     - The worst path outside the latches, ``ui1_fraction`` to
       ``ui1_pointer`` in the resampler (0.053 ns at 7.2727 ns, about
       -0.55 ns at 6.6666 ns), is the 24-bit fraction carry into the pointer
       add and the selects after it. The plan moved into the lookahead only
       terms that release 1.x already kept there, so the path kept its depth.
     - serious
     - The pointer's two candidates are computed beside the fraction add and
       picked by its carry, or the carry is registered and added a cycle
       later. The stop and idle holds act as register enables. One channel's
       loop is synthesized alone at 6.6666 ns before layout.
     - the loop's signed-off setup at the slow corner, and the runs
       ``tails`` and ``burst``, which play every handover position. The RTL
       of the loop was kept: it places at 0.938 ns and signs off at
       0.209 ns (channel 7), and read -0.202 ns only on a route whose ECO
       had not sized its cells (record *Closing setup at 150 MHz*)
   * - R4-2
     - The buffer's Liberty view times ``B_DOUT`` only from ``B_CLK``, but
       BIST reads launch from ``B_BIST_CLK``. With a smaller lead on
       ``B_BIST_CLK`` (0.4 ns against 1.2 ns) the real BIST read has about
       -0.09 ns at the slow corner while sign-off reports about +0.5 ns.
     - serious
     - ``B_CLK`` and ``B_BIST_CLK`` of each buffer, and ``A_CLK`` and
       ``A_BIST_CLK`` of the table, share one clock net at the macro.
     - ``make check-macro-clocks`` on the routed layout, which reads each
       pair on its macro's own clock buffer net and failed on a copy with
       one ``B_BIST_CLK`` moved (record *SRAM clock pair check*)
   * - R4-3
     - With two-cycle reads kept in sequence, March C- takes 15 cycles an
       address and background. Four backgrounds give 15,360 cycles, but six
       would give 23,040, above 20,000.
     - minor
     - If the two-cycle fallback is taken, the specification states the
       backgrounds and the cycle total, and the multicycle path has a proof or
       an assertion in the wrapper, since the bench is locked.
     - ``bist`` and its cycle figure in sign-off (10,250 cycles at 6.6666 ns
       with single-cycle reads). The fallback was not needed, since the
       buffer reads keep 1.010 ns with one cycle
   * - R4-4
     - ``B_MEN`` needs +0.32 ns and ``B_REN`` +0.46 ns of setup at the slow
       corner, so a larger macro clock lead is taken from paths that do have
       setup.
     - minor
     - The plan's wording is corrected. The enables come from registers with
       more than 4 ns to spare at 1.2 ns of lead.
     - setup at the slow corner in sign-off, and ``make check-sram-slack``:
       the port B inputs keep 2.475 ns and the table's inputs 3.598 ns at
       the 0.7 ns lead (record *Closing setup at 150 MHz*)
   * - R4-5
     - At the sign-off command's 6.6666 ns (6.666 ns in the bench) the runs
       ``overflow`` and ``overflow_queue`` stop with "no link edge of phase
       case 1 in 200 cycles". Two link cycles last almost exactly three core
       cycles, so the link edges stay at two phases of the core cycle and
       the search never finds the case.
     - serious
     - A fault of the bench. While it waits for a phase case the FPGA model
       stretches or shrinks each link cycle by 50 ps, with the drift, and
       keeps the nominal period from the edge that finds the case. No RTL
       change.
     - ``overflow`` and ``overflow_queue`` at 6.6666 and 6.650 ns, and at
       seven more periods from 6.60 to 7.30 ns (testbench record at 150 MHz)
   * - R4-6
     - In ``spi`` at 6.650 ns, with the core datapath in reset, the bench
       reports "credit port active in reset" at link cycle 39978. The chip
       releases the datapath and sends the first restart marker as the
       interface states, but the bench ends its held window only when the
       SPI write task returns, 65 ns after the frame's last edge.
     - serious
     - A fault of the bench. The datapath reset and release tasks set their
       windows at the 32nd rising edge of the CONTROL frame, at which the
       write is complete. The settle window at the start of a reset moves
       to the same edge. No RTL change.
     - ``spi`` at 6.650 ns, and ``spi``, ``resets``, ``restart_slow`` and
       ``restart_late`` at nine periods from 6.60 to 7.30 ns
   * - R4-7
     - The implementation constraints, which leave the test pins free, cut
       setup from ``core_clk`` through every output of a ``link_clk``
       register and to ``core_clk`` through every data pin of one. The
       buffer SRAMs count as ``link_clk`` registers, because their write
       port is on ``link_clk``, so 752 of 1,302 SRAM pins had no timed setup
       path in placement, repair and the clock tree, among them every
       ``B_DOUT``, ``B_ADDR``, ``B_MEN``, ``B_REN`` and BIST data pin. This
       was so in release 1.x too. The first route at 150 MHz then missed by
       0.260 ns on the buffer reads.
     - serious
     - The exception names the link and SPI registers and leaves the SRAMs
       out, but for their ``link_clk`` write port. Placed at the slow corner
       with ideal clocks, the buffer reads go from no timed path to
       0.552 ns.
     - the flow stops on an SRAM data output or address, enable or data
       input without a timed setup path (752 pins failed on the old
       exception), and ``make check-exceptions`` fails on a path between
       ``core_clk`` registers or macro pins under any exception (1,008
       failed on the old exception); both run in CI
   * - R5-1
     - A spare flop put to use must hang on a leaf of its clock. Release 2.0
       built leaves of 8 sinks, the kit's fanout limit, and most of the
       5,700 core registers sat on full leaves, so the flop makes a ninth
       load and fails the electrical check, while a new buffer is a
       base-layer change. In a lookahead tile 318 of 494 registers sit
       behind the entry clock gates, and near the register port the BIST
       leaves run only in ``bist``.
     - serious
     - Clock leaves take at most 7 sinks and the repairs keep each net at 7
       loads, so each scan enable and reset branch also keeps a free load. A
       used flop goes on the nearest leaf of its clock that has a free load
       and is not behind a clock gate of another enable.
     - ``make check-spares-routed``, among the own checks, which holds each
       clock leaf and scan enable and reset branch of the routed layout to
       7 loads. On release 2.0's final layout it fails on 435 of 1,200 clock
       leaves, 594 of 1,293 scan enable branches and 571 of 1,353 reset
       branches, each at 8 loads. The later change's own sign-off
       (electrical, equiv) covers the flop put to use
   * - R5-2
     - The scan check exempted spare flops by the name ``spare_*``. After a
       change that puts 8 of them to use they would stay exempt, so the new
       field and its read cone lie outside every chain while the chain
       check passes.
     - serious
     - A flop is exempt only while its clock pin is tied, whatever its name.
       A used spare flop is stitched into the nearest chain of its clock by
       metal.
     - the scan check of the floorplan check, seen failing on a copy with an
       untied spare flop outside the chains, and the scan shift simulation
       (``make check-scan``) after the later change
   * - R5-3
     - Inserted after global placement, the spares meet the scan stitch,
       which collects every scan flop, the spares too, and the flow's
       unclocked-register check stops on their 88 tied clock pins. Inserted
       a stage later, they are not in CI's flow.
     - minor
     - The spares are inserted at the end of the scan stitch stage. The
       flow's unclocked-register check passes a clock pin that a tie cell
       alone drives.
     - CI's flow and its floorplan and scan check on the stitched layout.
       The flow's check failed on a copy in which ``spare_00_buf_4_0`` drove
       the clock pin of ``spare_00_sdfrbp_1_0``, with ``Error: unclocked pin
       spare_00_sdfrbp_1_0/CLK``
   * - R5-4
     - The last buffer faces north alone into the strip above the column,
       which holds channel 7's write side and read capture. The nearest
       planned clusters were about 380 um south and 400 um west, outside the
       150 um reach.
     - minor
     - The strip is a cluster region of its own, with three clusters in
       release 2.1's stitched layout.
     - ``make check-spares`` in CI, which fails on a function register more
       than 150 um from the nearest spare cell and was seen failing once
   * - R5-5
     - The hand-off views check fails on the slow corner's Liberty model,
       which reads the hold of the link inputs 11 ps optimistic against the
       flat timing, 1 ps over the check's 10 ps tolerance. The held select of
       the link clock mux (pin S of
       ``u_core/u_clock_reset/u_link_clock_mux/u_cell``) has a slew of
       0.998 ns at the slow corner. Sign-off's timer carries that slew into
       the link clock's tree, while the layout tool that writes the model
       leaves it out (record *Release 2.1*, section "Cause of the
       difference").
     - moderate
     - Release 2.2 drives that select with a spare ``sg13g2_buf_4``.
     - release 2.2's views check, which passed with the slow model's link
       hold at 0.667 ns against 0.666 ns flat; the select's net now slews
       0.110 ns
   * - R5-6
     - Release 2.1's record leaves open why the model's difference on link
       hold grew from release 2.0's 6 ps to 11 ps.
     - minor
     - A report of every held select or enable pin of a clock-path cell,
       with its net's slew at the slow corner, is run on release 2.1's and
       release 2.0's layouts.
     - that report on both layouts (record *Held pins of clock-path
       cells*): the select slewed 0.630 ns on release 2.0 and 0.997 ns on
       release 2.1, on a net grown from 484 to 725 um, which accounts for
       the growth; why the repair placed its driver farther away was not
       traced
   * - R6-1
     - A patched RTL that forces ``ser_data`` to 0 under MUTE but leaves
       ``ser_valid`` high passes if the mute's runs stand only in the extra
       bench, which sign-off counts for coverage and mutants but does not
       run at a release, while the twelve runs only have their register
       expectations patched.
     - serious
     - The new cases go into existing runs of the twelve: the stop bit and a
       mute before, during and after the stop in ``overflow``, MUTE through
       ``rst_n`` and a datapath reset in ``resets``, and a mute during
       playback, checked word for word against the model, in a playback run
       other than ``workload``.
     - sign-off's bench and gate simulation of the patched RTL, synthesis
       and layout (17 and 24 items passed), and each new case seen failing
       once on a scratch fault of the patched RTL (record *Testbench of
       release 2.2*); the cases stand in ``burst``, ``resets`` and ``overflow``
   * - R6-2
     - A plan that words the mute as "muted channels go on as during the
       stop", while the phase loop has stop and idle holds as register
       enables (R4-1), leads a bench to expect a muted channel to freeze,
       with no credits, no underrun and playback resuming where it left off,
       and so to fail a chip that gates only the word.
     - minor
     - The mute is defined in its own terms. It gates only the output word,
       and the channels, phase loops, fetch unit and link side run as
       unmuted. The phase loop's holds are the underrun's and the idle
       channel's.
     - *Pattern timing chip interface*, section "Mute", and the playback
       run's check of credits, FILL and the resumed stream against the
       model
   * - R6-3
     - The nearest chain link to the register port can be the one from the
       first to the second stage of the SPI write toggle's synchronizer. A
       MUTE flop inserted after the first stage makes that stage feed both
       the second stage and the new flop's scan input, and sign-off's
       crossing check, which requires each stage but the last to feed only
       the next, fails.
     - minor
     - The used flop is stitched at a link whose upstream flop is no
       synchronizer stage, preferably between neighbours on the same clock
       leaf, because the clusters hold no delay cell to mend a scan hold
       miss.
     - sign-off's crossing check of ``pg_chip_eco2`` (17 of 17 passed), and
       the scan shift simulation through the grown chain: the MUTE flop
       stands between two flops of channel 4's resampler on its own leaf, in
       chain 11, which grew from 454 to 455 cycles, so no chain reaches 456
   * - R7-1
     - The plan capped every net reaching a held input of a clock-path cell
       with a maximum transition in the implementation constraints. The
       layout tool's timer takes ``set_max_transition`` only on clocks, ports
       or the whole design, so the net that drives the link clock mux's
       select and the BIST clock gate's scan enable cannot be named, and a
       design-wide 0.3 ns would bind the bond pads. Releases 2.0 and 2.1 had
       held pins at up to 0.63 and 1.0 ns, so a check at 0.3 ns would fail.
     - serious
     - The drive is built into the layout. A flow step after the repairs on
       the global routes finds every held pin by the clocks at its cell's
       pins and the sign-off modes' case analysis, and gives it a
       dont_touch ``sg13g2_buf_2`` placed beside its cell.
     - ``make check-held-pins`` in the own checks, 0.3 ns at the slow corner
       on sign-off's parasitics in each mode: failed on release 2.1's layout
       (9 of 53 pins above, 0.997 ns), passes on release 3.0's (53 pins, each
       driven from 1 to 16 um away, slowest 0.059 ns); and the views check
       (slow link hold of the model 0.504 ns against 0.505 ns flat)
   * - R7-2
     - The extra bench's patch (``overflow_restart`` reads LINK_STATE 0x0007
       while stopped) was left out of the fold. With the bits in the RTL that
       run fails, and with it coverage and mutants in CI.
     - minor
     - Both bench patches are folded in the same commit as the RTL and the
       model.
     - CI's sign-off bench, coverage and mutants of ``pg_chip_150mhz``: bench
       17 of 17, coverage 99.73 and 99.66%, mutants 29 of 30 and 20 of 20
   * - R7-3
     - The planned CONTROL case, 0x0002 after 0x0003, only releases a reset
       whose write had already set MUTE, which the ``resets`` run already
       does. A MUTE that ignores writes during the datapath reset passes it.
     - minor
     - Write 0x0001, then 0x0002, check that no UI reaches the pins before
       the mute, and read CONTROL in the first SPI cycle after the reset
       ends.
     - the ``resets`` run, which failed on that scratch fault (CONTROL read
       0x0000 for 0x0002) and passes on the RTL
   * - R7-4
     - The interface gives software no access in scan capture, holds the
       mode pins steady while ``rst_n`` is high, and ``rst_n`` clears MUTE.
       The RTL that the bench simulates has no scan chains, so no stimulus
       that the interface allows puts MUTE at 1 in capture.
     - minor
     - No bench case. It stays listed as not covered.
     - none; listed as not covered in the README and the bench record
   * - R8-1
     - The plan sized the derivative's core from release 3.0's placed cell
       area with repair and clock buffers (0.75 mm2) and 10 um halos, 3.3 mm2
       around one column of 2,467 um. Release 3.0's 52.3% rests on about
       0.63 mm2 of scan-swapped cells and 5 um halos, so that core would
       start near 44%, and a core sized right and 2.55 mm tall would leave
       356 um east of the column for the resampler and lookahead logic.
     - serious
     - The core is sized from the scan-swapped synthesis and the flow's halos
       (2.976 mm2, 1,826.9 x 1,629.2 um), and the buffers stand in two
       columns of four with two streets across both, inside release 3.0's
       ring.
     - the floorplan check on the derivative's placed layout (utilization
       52.7% against 52% +/- 3, keep-out 12.0%), sign-off's placement check
       of its first routed layout, and the placement density
       and congestion map in the records *Floorplan of the deep-buffer
       derivative* and *Placement of the deep-buffer derivative*
   * - R8-2
     - Keeping the pad sequence on a die of 20 by 35 slots puts
       ``link_data[23]`` 6.9 lead pitches from its lead 94 and the north VDD
       4.9 pitches from lead 1, against the bond rule of one pitch, and the
       south edge's east half has 10 slots for 13 pads.
     - serious
     - The derivative keeps release 3.0's die, pad ring, pad order, lead
       order and bond plan, which the two-column core fits with 140 um to
       spare on each side.
     - the floorplan check's pad sides and bond offsets on the derivative,
       and the locked outline goal ``die_area_um2`` in sign-off (7.546 mm2,
       passed on the first routed layout)
   * - R8-3
     - In each (r, w) element the plan read word *a* on port B at edge *t*
       and wrote it on port A at *t* + 1. The deep read ends up to 0.4 ns
       after *t* + 1 at the slow corner with OCV, and the macro has no
       conflict handling between its ports. Neither the ideal macro model
       nor static timing shows it.
     - serious
     - Port A writes address *a* on the edge that reads *a* + 1 on port B,
       after *a*'s capture, with separate port addresses and a turnaround
       cycle at each change of element and background: three backgrounds,
       16,919 cycles. The read pointer of the function never frees a word
       before its capture.
     - the wrapper's assertion that port A never writes the address of a
       port B read in progress, which failed on the plan's first schedule
       (the BIST still passed on the ideal model), the unit testbench of the
       deep BIST, and sign-off's ``bist`` run and gate-level simulation of
       the deep part's first routed layout (24 of 24 runs, BIST done in
       16,923 cycles against the limit of 20,000)
   * - R8-4
     - ``BUFFER_WORDS`` was said to set only the listed items while the parts
       differ in ID, the interface's BIST section named four backgrounds,
       and the one-cycle read's lead was misstated.
     - minor
     - The ID and the backgrounds are in the lists, and the two-cycle read
       rests on the access being as long as the period.
     - *Pattern timing chip interface* (the parts' table and BIST) and the
       specification's section "Deep-buffer derivative"
   * - R8-5
     - Mutants and coverage would have run in CI on one level only, so code
       that only ``BUFFER_WORDS`` of 512 switches on (the two-cycle read and
       the deep BIST) would land unmutated and uncovered.
     - minor
     - CI runs lock, design, bench, mutants and coverage, the flow through
       placement, the equivalence proof and the early run for both levels.
     - CI's sign-off runs of both levels at 55f9aa7: coverage 99.7% and
       99.3% (150 MHz) and 99.8% and 99.4% (deep) by the bench alone,
       mutants 29 of 30 and 20 of 20 (150 MHz) and 29 of 30 and 19 of 20
       (deep), the flow, equivalence and early run of each part
