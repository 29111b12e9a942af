# pg_chip: multi-rate pattern timing chip

`pg_chip` turns vector bits from a tester's vector-memory FPGA into eight pin
streams for eight external 4:1 serializers. Bits arrive on a 24-bit
source-synchronous link at 100 MHz and are held per channel in a two-port
SRAM. Each channel's resampler places two unit intervals per core cycle at a
fractional rate that changes from segment to segment, and the output packer
sends four UIs per channel on a forwarded clock of half the core clock. From
an overflow, which only an error of the FPGA causes, every serializer
pin shows 0 until the next datapath reset, and CONTROL.MUTE blanks the pins
on software's request while the channels play on. The chip is one flat level
with a 91-pad ring in IHP SG13G2, with nine SRAM macros, memory BIST, full
scan and an SPI register port.

The chip comes in two parts built from one RTL. The 150 MHz part
(`pg_chip`, sign-off level `pg_chip_150mhz`) is release 3.1. The deep-buffer
part (`pg_chip_deep`, level `pg_chip_deep`) holds 512 words a channel in
`RM_IHPSG13_2P_512x32_c2_bm_bist` buffers, reads them over two core cycles,
runs a three-background BIST, and stands in two macro columns inside the
150 MHz part's die and pad ring, with the same pins, package and lead order.
Its software tells the parts apart by ID (`0x5044` against `0x5047`).
`make PART=deep ...` builds it, and `make signoff` judges both parts.

Release 3.1 mends two playback faults that release 3.0 and the deep part's
first layout share. A payload word of a frame that the FPGA had paused
across a datapath reset could pass for the restart frame, so the link now
marks frame boundaries by a gap of 16 idle cycles, and a pause inside a
frame is at most 15 (interface, *Link frames*). An armed segment inside a
burst could start on a trigger that came before its first word and then
underrun; it now waits for that word, as an idle channel does. Both parts
were laid out again from main with every mask new, and the routed ECO now
sizes up the clock buffer of any SRAM whose clock pins slew over 0.4 ns.
Pins, pad order, die, package, board timing and the register map are
release 3.0's, but an FPGA must keep the new gap and pause rule.

The 150 MHz part ends SIGNOFF OPEN with only the routing top-layer item
open, a fault of the sign-off command's count of bond pads (below), so it is
**not signed off**, though every check that applies passes. The deep part
ends SIGNOFF OPEN with that item and its credit outputs, which miss their
budget by 0.271 ns counted from the link clock's ideal edge, so it is **not
closed** (see *Deep-buffer part*).

Main's layouts of both parts (flow of 0f5cbbd) differ from release 3.1's
only in the core ring, whose two wires now stand 5 um apart, as the kit's
rule TM2.bR asks beside a wide TopMetal2 line; every cell and signal wire is
release 3.1's. Both were signed off again with the same verdicts
([runs/topmetal2_ring.rst](runs/topmetal2_ring.rst)).

![Routed layout of release 3.1](runs/routed_3.1_small.png)
![Spare clusters of release 3.1](runs/spares_3.1.png)

The first picture is the routed layout of release 3.1 (main's differs only
in the ring's spacing, which does not show at this scale): the west column of
nine SRAMs with their routing channels, the logic east of it, the corridor
without cells, the empty keep-out in the core's northeast corner, the
TopMetal power grid and the 91-pad ring. The second (`make spare-picture`)
marks the 43 spare clusters in yellow over the cell density (green), the
SRAMs (blue) and the keep-out (brown); none is used.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 3.1 | d99faf8 | 150 MHz | release 3.0 with the two playback mends, a full build | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record` (recorded run, own checks 0 of 10 failed) |
| 3.0 | bc2a7fb | 150 MHz | release 2.2's function as a full build, held clock-path pins driven, spares afresh | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` (record 25 of 25, own checks 0 of 10 failed, views check PASS) |
| 2.2 | bb97c88 | 150 MHz | release 2.1 with MUTE and STOPPED, a metal-only change on its spares | `SIGNOFF OPEN pg_chip_eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` (release 2.1 in the same run: `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`) |
| 2.1 | ad3be6f | 150 MHz | release 2.0 with spare cells for metal-only changes | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 2.0 | e93188a | 150 MHz | release 1.1's function at the faster speed grade | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged in a clean
clone of its commit beside the project. Release 3.1's run is `make signoff
SIGNOFF_ARGS=--record` in a clean clone of d99faf8, which judges both parts
([runs/playback_mends.rst](runs/playback_mends.rst)), then `make views
views-check` and `make bench-gate-extra` for each part in the same clone
([runs/views_3.1_both.txt](runs/views_3.1_both.txt)). The records of the
earlier releases are
[runs/release_3.0.rst](runs/release_3.0.rst),
[runs/release_2.2.rst](runs/release_2.2.rst),
[runs/release_2.1.rst](runs/release_2.1.rst),
[runs/release_2.0.rst](runs/release_2.0.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and
[runs/release.rst](runs/release.rst). Release 3.0's run is `make signoff`,
then `make views views-check`. Release 2.2 is rebuilt from bb97c88, where its
patches and patch stage still stand: `make signoff` (release 2.1), then `make
eco-signoff` (release 2.2) and `make eco-views eco-views-check`. Main no
longer holds that stage or the configuration `pg_chip_eco2`, whose limits
have left the lock, so a run of `pg_chip_eco2` at bb97c88 now fails its
lock check.

## Targets and results at 150 MHz

Every figure in the release 3.1 column comes from the recorded whole
sign-off of `pg_chip_150mhz` in a clean clone of d99faf8 (layout of the flow
at 7f8c6ee, final DEF 3c2889fb; record
[runs/playback_mends.rst](runs/playback_mends.rst), excerpt in
[runs/signoff_3.1.txt](runs/signoff_3.1.txt)), its own checks and `make
report-setup`. Release 3.0's come from its recorded whole sign-off in a
clean clone of 18867f0 ([runs/release_3.0.rst](runs/release_3.0.rst)),
whose layout the release run of bc2a7fb rebuilt byte for byte, and release
2.2's from its recorded run at bb97c88. "Sign-off" means the sign-off
command's check of that name.

| Target | Limit | Release 3.1 | Release 3.0 | Release 2.2 | Source |
|---|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns (lockup latch) in every mode | 0.000 ns (lockup latch) in every mode | 0.000 ns | sign-off slack |
| Setup outside the borrowing latches | reported | func 0.073 ns, bist 0.073 ns (both the core reset's recovery into channel 6), shift 5.418 ns | func 0.264 ns, bist 0.264 ns (both the credit outputs), shift 3.220 ns | 0.102, 0.102, 3.206 ns | `make report-setup` |
| Resampler loop | reported | 0.838 ns | 0.402 ns | 0.518 ns | `make report-setup` |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.050 ns | 0.066 ns | 0.070 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.240 ns | 0.265 ns | 0.232 ns | sign-off slack |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 0.490 ns, table read 1.018 ns, port B inputs 1.760 ns, table inputs 2.933 ns, buffer write 5.226 ns | buffer read 1.074 ns, table read 1.199 ns, port B inputs 2.165 ns, table inputs 4.158 ns, buffer write 4.715 ns | 1.075, 1.082, 3.833, 3.574, 5.335 ns | `make check-sram-slack` |
| Clock skew, core_clk at slow; credit port skew | budget 0.3 ns; at most 0.5 ns | 0.199 ns; 0.485 ns | 0.239 ns; 0.351 ns | 0.195; 0.293 ns | `make check-clock-tree`; sign-off clocks |
| Held pins of clock-path cells, slowest slew at slow | <= 0.3 ns | 0.068 ns (53 pins, each on its own buffer) | 0.059 ns (53 pins, each on its own buffer) | 1.184 ns (BIST gate SCE; link select 0.110) | `make check-held-pins` |
| Mute latency after the write takes effect | 2 to 3 core cycles (interface) | 2 to 3, set and clear | 2 to 3, set and clear | 2 to 3 | bench `burst`, `overflow`, `resets`, `underrun` |
| Playback stop after an overflow | at most 8 core cycles | 8 at most | 8 at most | 8 at most | bench `overflow`, `overflow_queue`, extra bench; sign-off goals |
| Static IR drop per rail | <= 3% | 6.77 mV on VDD (0.56%), 6.20 mV on VSS | 6.77 mV on VDD (0.56%), 5.08 mV on VSS | 6.70, 4.79 mV | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8 cycles, spread 0 | 8, 0 | bench `trigger` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles | 10,250 cycles | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 87.8%, 118.34 mW | 0 underrun UIs, 2.000 UIs per cycle, link at 89%, 118.73 mW | 0, 2.000, 89%, 119.81 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | 99.7% lines, 99.7% branches | the same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | the same | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | clean | sign-off drc, lvs |
| Wide TopMetal2 spacing (kit's rule TM2.bR) | 5 um beside a line wider than 5 um over more than 50 um | 4 um between the ring's south and north wires (2 markers); 5 um on main's layout (flow of 0f5cbbd) | not measured | not measured | `make check-topmetal2` |
| Cells | about 32,000 (size check at most 48,000) | 24,940 synthesized; 747,758 um2 placed | 25,005 synthesized; 742,122 um2 placed | 25,005; 739,502 um2 | sign-off size, placement |
| Utilization of the free core area | about 52% | 52.3% without spares, 53.4% with | 52.3% without spares, 53.4% with | 52.2%, 53.4% | `make ci-flow` floorplan check |
| Scan | every flop on a chain | 16 chains of 454 to 455 flops, 7,279 flops, 455 shift cycles | 16 chains of 454 to 455 flops, 7,277 flops, 455 shift cycles | 7,277, 455 | `make check-scan`, floorplan check |
| Die | at most 7,546,100 um2 | 7,546,009 um2 | 7,546,009 um2 | same | sign-off goals |
| Hand-off views | views check passes | PASS; link hold of the model against flat timing 0.663 / 0.664 ns slow, 0.754 / 0.754 ns fast | PASS; link hold of the model against flat timing 0.504 / 0.505 ns slow, 0.772 / 0.772 ns fast | PASS; 0.667 / 0.666, 0.807 / 0.806 ns | `make views-check` |

Seven figures lost more than 50 ps against release 3.0, two of them close to
their limits, with the causes read from the reports in
[runs/playback_mends.rst](runs/playback_mends.rst). Setup outside the
latches (0.073 ns): the release of the core datapath reset reaches channel
6's read pointer through 38 repair buffers, a recovery path. Credit port
skew (0.485 ns against 0.5): one credit register hangs on a link branch
0.48 ns ahead of the port registers' mean. Buffer read (0.490 ns against
0.4): channel 3's read data, behind the smallest SRAM clock lead, 0.637 ns.
Port B and table inputs lost 0.4 and 1.2 ns with the new tree's leads, hold
16 ps, and the SRAM clock pins of channel 7 slew 0.378 ns at the fast corner
against 0.38. Why the buffer read and the SRAM inputs moved this far from
release 3.0's was not traced further.

## Deep-buffer part

Built from main's RTL with `BUFFER_WORDS` of 512. The figures come from its
recorded whole sign-off on its layout from main (clean clone of d99faf8,
layout of the flow at 7f8c6ee, final DEF f7357f26; record
[runs/playback_mends.rst](runs/playback_mends.rst), excerpt
[runs/signoff_deep_2.txt](runs/signoff_deep_2.txt)), beside release 3.1's.
The first layout's records are
[runs/signoff_deep_first.rst](runs/signoff_deep_first.rst),
[runs/floorplan_deep.rst](runs/floorplan_deep.rst),
[runs/placement_deep.rst](runs/placement_deep.rst),
[runs/routing_deep.rst](runs/routing_deep.rst),
[runs/closing_deep.rst](runs/closing_deep.rst) and
[runs/closing_deep_2.rst](runs/closing_deep_2.rst).

![Routed layout of the deep-buffer part](runs/routed_deep_2_small.png)
![Spare clusters of the deep-buffer part](runs/spares_deep_2.png)

| Figure | Limit | Deep-buffer part | 150 MHz part, release 3.1 |
|---|---|---|---|
| Full-rate burst (`bench_full_rate_burst_uis`) | deep: >= 25,000 | 30,208 UIs | 14,720 UIs (ratio 2.05) |
| Setup at slow, func and bist | >= 0 | 0.000 ns inside the chip; credit outputs -0.271 ns (5 of 40 endpoints) | 0.000 ns; credit outputs 0.240 ns |
| Setup outside the latches; resampler loop | reported | recovery 0.253 ns, worst with the outputs -0.269 ns; 0.550 ns | 0.073 ns; 0.838 ns |
| Hold | >= 0 | 0.060 ns | 0.050 ns |
| Link clock port skew | <= 0.5 ns | 0.076 ns | 0.485 ns |
| Slew and load | Liberty limits | met | met |
| SRAM slack (reads of the deep buffers over two cycles) | >= 0.4 ns | buffer read 4.086, table read 1.002, port B 4.702, table inputs 3.358, buffer write 5.541 ns | 0.490, 1.018, 1.760, 2.933, 5.226 ns |
| Clock skew, core_clk at slow | 0.3 ns | 0.253 ns | 0.199 ns |
| Static IR drop | <= 3% | 5.87 mV on VDD (0.49%) | 6.77 mV (0.56%) |
| BIST | < 20,000 cycles | 16,923 (three backgrounds) | 10,250 (four) |
| Workload, trigger, overflow stop | as for the 150 MHz part | no underrun, 2.0 UIs a cycle, link at 94.6%; 8 cycles, spread 0; 8 cycles | the same, link at 87.8% |
| Power (workload run) | reported | 94.84 mW | 118.34 mW |
| Cells | about 32,000 (size check at most 48,000) | 26,925 synthesized, 789,358 um2 placed | 24,940, 747,758 um2 |
| Core, utilization | 52% | 1,826.9 x 1,629.2 um, 52.7% (54.1% with spares) | 1,362 x 1,785 um, 52.3% |
| Scan | every flop on a chain | 16 chains, 7,464 flops, 467 cycles | 7,279, 455 |
| Die | <= 7,546,100 um2 | 7,546,009 um2 | the same |
| DRC, LVS | clean | clean | clean |
| Own checks | all pass | 10 of 10, with the clock tree check of 0635c44; 11 of 11 on main's layout (flow of 0f5cbbd), TM2.bR included | 10 of 10; 11 of 11 on main's layout |
| Hand-off views; extra benches on the routed netlist | views check passes | PASS; 24 of 24 | PASS; 24 of 24 |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 99.8% lines, 99.7% branches; 29 of 30, 19 of 20 | 99.7%, 99.7%; 29 of 30, 20 of 20 |

The survivors are mutant 10 on both parts and mutant 109 on the deep part,
named under *Status*.

The deep part misses one sign-off item besides the routing tool item: its
credit outputs, counted from the link clock's ideal edge, miss their 3.5 ns
budget by up to 0.271 ns. Sign-off counts port budgets from the clock tree's
mean arrival at the port registers where the constraints say so, and the
deep part's registers hang on the balanced link tree, so the constraints
must state the port delays from that mean in the sign-off modes; that is the
next step of its closure. The first layout's misses (setup -1.56 ns, slew
and load, link port skew 1.177 ns, table read slack 0.015 ns) are gone on
this layout, built with the flow changes of the closing rounds.

## Status

The figures of this README come from the runs of d99faf8 named above,
and those of main's layouts from the runs of 0f5cbbd
([runs/topmetal2_ring.rst](runs/topmetal2_ring.rst)); the commits between
them change the clock tree check, the unit-bench target and the documents,
and 0f5cbbd the ring. `.ci/run` in a clean clone with an empty HOME
passed 9 of 9 steps at 117c4ae in 388 s. Release 3.1 is **not signed off**, because
sign-off's routing top-layer item stays open, as in every release. The
deep-buffer part is built, laid out from main and signed off with one item
of its own open, so it is not closed. The pending list is
[signoff/pending](signoff/pending).

Closed after release 3.1 (both parts):

- `pg_chip_150mhz:drc:rule/TM2.bR`: the core ring's south and north
  TopMetal2 wires, 10 um wide, stood 4 um apart over 2,045 um, two markers
  on each part's release 3.1 layout, which sign-off's DRC and the kit's
  deck did not report. The ring now stands 5 um apart, and the own check
  `make check-topmetal2` measures the rule: it failed with the two markers
  on both release 3.1 layouts and passes on main's. Both parts were laid
  out again and signed off with release 3.1's verdicts, own checks 11 of 11
  ([runs/topmetal2_ring.rst](runs/topmetal2_ring.rst)). The views of the
  new layouts were not built.

Documents alone:

- the limits around a stop of `core_clk`, in the interface's *Overflow*,
  *Header errors* and *SPI register port*; record in
  [runs/core_clk_stop_limits.rst](runs/core_clk_stop_limits.rst). No bench
  checks them.

Closed in release 3.1 (both parts):

- a paused frame of the old stream can no longer pass for the restart frame
  or for the header after a header error: a gap is 16 idle cycles and a
  pause inside a frame at most 15, in the interface, the RTL, the model and
  the testbench's FPGA, which fails if it breaks the rule;
- an armed segment inside a burst waits for its first word, counts no
  underrun meanwhile, reads active, and starts at the trigger latency after
  the next trigger;
- a case for each in the testbench (`restart_slow`, `trigger`), each seen
  failing on 9bac709 and passing on main on both parts, and in the link and
  channel unit benches; sign-off's bench 17 of 17, `bench-seeds` 72 of 72
  and `bench-6650` 18 of 18 on each part;
- `make unit-benches`, which first failed on the SPI unit bench's stale
  reading of CONTROL;
- the interface's statements on a stopped `core_clk`, `rst_n` against an
  SPI frame, the outputs when a reset starts, write timing, `irq`, FILL,
  MISO, UNDERRUN_COUNT, CHANNEL_ACTIVE, BIST_RESULT and a restart frame near
  the DATAPATH_RESET release, with the same words in the integration guide,
  the specification and the `rst_n` waiver's reason;
- the sign-off limits of both levels plan 32,000 cells, so the size check
  passes at most 48,000 (both parts meet it);
- a layout of each part from main, the routed ECO's sizing of SRAM clock
  buffers, and a recorded whole sign-off of each: the 150 MHz part OPEN on
  the tool item alone with every own check passing, the deep part OPEN on
  the tool item and its credit outputs
  ([runs/playback_mends.rst](runs/playback_mends.rst));
- the views of both parts, with the views check passing at its 10 ps
  tolerance with no hand fix ([runs/views_3.1_both.txt](runs/views_3.1_both.txt)),
  the two parts' LEFs differing only in the supply straps over each
  keep-out and the obstructions
  ([runs/lef_parts_3.1.txt](runs/lef_parts_3.1.txt)), and `make
  bench-gate-extra` 24 of 24 on each routed netlist.

Closed for the deep-buffer part:

- one RTL for both parts (`BUFFER_WORDS`), the top `pg_chip_deep`, the
  two-cycle buffer read and the three-background BIST with separate port
  addresses, each with a wrapper assertion seen failing on a scratch fault
  (review finding R8-3);
- the model at both depths, and the testbench on both parts, with the
  full-rate burst measured on both;
- the multicycle paths of the deep reads in every functional mode and in the
  implementation constraints, with the exception census allowing them for the
  deep buffers alone;
- the specification, interface, integration guide and review table
  (R8-1 to R8-5) for the derivative;
- the two-column floorplan in the 150 MHz part's ring at 52.7%, and a
  routed layout from main with DRC and LVS clean, every goal met, setup,
  hold, slew, load, port skew and IR met inside the chip, every own check
  passing and a recorded run.

Open for the deep-buffer part:

- the credit outputs miss their budget by 0.271 ns against the link clock's
  ideal edge, a pending row; the port delays are to be stated from the link
  tree's mean arrival in the sign-off modes;
- the routing top-layer item, a fault of the tool as for the 150 MHz part;
- mutant 109 (the table's BIST background counter) survives on the deep
  part: the kit's fault-free macro model passes any background order, so no
  pin shows it; mutant 10 survives on both parts as before;

Closed in release 3.0 (150 MHz part):

- MUTE and STOPPED as ordinary RTL in the register file and the packer's
  stop word, the model's tests and both bench patches folded in one commit
  (review finding R7-2); the specification describes both bits as the
  chip's own function, and the interface is unchanged;
- three new cases in the twelve bench runs, each seen failing on a scratch
  fault of the RTL: a CONTROL write of 0x0002 that ends a datapath reset
  begun by 0x0001 and sets MUTE on that edge, with no UI at the pins and a
  read in the first SPI cycle after (`resets`, R7-3); a mute that spans an
  underrun (`underrun`); and STOPPED read in `overflow_queue`
  ([runs/bench_fold.rst](runs/bench_fold.rst));
- the held-pin drive in the flow and the own check at 0.3 ns, seen failing on
  release 2.1's layout (R7-1, [runs/held_pins_3.0.txt](runs/held_pins_3.0.txt));
- the spare clusters inserted afresh, and the spare check's hold on the
  cluster count and pitch, seen failing on wrong settings;
- a whole sign-off with every own check passing, the views check passing
  at its 10 ps tolerance with no hand fix, and the LEF equal to release
  2.2's byte for byte.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It was tried again with sign-off 1.6d on both parts' layouts of
  release 3.1, once more after them ([runs/routing_retry_3.1.txt](runs/routing_retry_3.1.txt)),
  and stays a pending row of the tool. The own check `make check-signal-layers`
  reads every routed signal wire and stands in.
- Seven figures of release 3.1 lost more than 50 ps against release 3.0
  (above), all within their limits; the buffer read (0.490 ns against 0.4),
  the credit port skew (0.485 ns against 0.5) and channel 7's SRAM clock
  slew at the fast corner (0.378 ns against 0.38) keep little margin, and
  why the SRAM paths moved this far was not traced.
- The SRAM clock buffer that the ECO sizes up is routed again by the ECO,
  which gave channel 7's net more slew than the clock tree step's route of
  the same length; the cause in the router was not found.
- A mute in scan capture is not a bench case (R7-4): the interface gives
  software no access in capture, holds the mode pins steady while `rst_n` is
  high, and `rst_n` clears MUTE, so no stimulus that the interface allows
  puts MUTE at 1 in capture.
- The new `underrun` case compares the words after the unmute with the
  bench's own expected stream, not with the reference model, and its pin
  checker keeps at most 32 possible stall positions open while muted; about
  30 were open in the runs seen.
- One mutant survives (mutant 10, the trigger pulse's reset), which no pin
  sequence can show. No mutant was drawn in the MUTE logic; the one that
  touches the stop register is caught.
- The sign-off command allows twelve bench runs, so `spi`, `restart_late`
  and the four overflow runs of the extra bench run in coverage and mutants
  but not in sign-off's gate simulation; `make bench-gate-extra` runs them
  on the routed netlist.
- Releases 1.0 to 3.0 were not rebuilt for release 3.1; release 3.0 is rebuilt from bc2a7fb.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests and
then, for each part side by side, the sign-off command's lock, design, bench,
mutant and coverage checks, the flow from synthesis through scan stitching
with its floorplan, spare-cell and constraint checks (among them the timed
SRAM pins and the census of exceptions), the equivalence proof of the
stitched netlist against the RTL (`make equivalence`), and the early sign-off
run on the placed layout, and ends on a line that counts the passed and
failed steps (9 in all).

Every target builds the 150 MHz part in `build/flow`, or with `PART=deep` the
deep-buffer part in `build/deep/flow`; `make signoff` without `PART` builds
and judges both, one after the other.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with pad ring, macro column (two columns for the deep part), power grid, scan, placement, and the placed timing of each mode by cause |
| `make route` | clock trees, global and detailed routing, fill cells, routed ECO |
| `make gds` | the GDS with seal ring and fill, density rules |
| `make signoff` | everything from a clean checkout to the GDS, the sign-off command, the own checks and the setup margin (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make views` | hand-off views in build/views |
| `make views-check` | opens every view with the tool that reads it and compares its timing with the last sign-off run |
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out, SRAM clock pairs, spare cells with free loads, held clock-path pins at 0.3 ns, wide TopMetal2 spacing |
| `make check-topmetal2` | the kit's rule TM2.bR on the final GDS: 5 um beside a TopMetal2 line wider than 5 um over more than 50 um |
| `make check-held-pins` | every held select and scan enable of a clock-path cell at 0.3 ns or less at the slow corner, in each mode |
| `make check-base-layers` | for a metal-only change: every base layer of `PATCHED_GDS` equal to `BASE_GDS`'s |
| `make check-spares` | the stitched layout's spare clusters: mix, count, pitch, places, reach, ties and open outputs (in CI) |
| `make spare-picture` | map of the spare clusters on the final layout |
| `make report-setup` | worst setup slack outside the latches, and the resampler loop, in each mode at the slow corner |
| `make report-read-terms` | the worst buffer read split into its terms, with and without OCV |
| `make check-exceptions` | endpoints under each exception of the implementation constraints; fails on a core_clk path under one |
| `make bench-6650`, `make bench-seeds` | every bench run on the RTL at 6.650 ns, and at seeds 2 to 5 |
| `make bench-gate-extra` | the extra benches' runs on the routed netlist (`NETLIST=` names another) |
| `make unit-benches` | the unit benches of the part on the RTL: link receiver, channel, SPI and BIST (150 MHz part), gearbox and BIST (`PART=deep`) |
| `make congestion-picture` | congestion map of the global route |
| `make compare-parts-lef` | the deep part's LEF against the 150 MHz part's, every difference listed |

`build/` holds every result and is not committed; it may be a link to a
folder on a larger disk. The views are built, not committed.

Required tools: the project's sign-off command `signoff`, which judges the
design and is not part of this repository, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow reads the
IHP SG13G2 kit from `$PDK_ROOT` and its platform files from `$FLOW_HOME`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  the 150 MHz speed grade, pad and lead order, the derived sizes and
  margins, the spare cells with the rules for a metal-only change, the
  held-pin drive of release 3.0, and the deep-buffer derivative.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI,
  registers and the playback stop at an overflow, complete enough to verify
  from.
- [doc/integration.rst](doc/integration.rst): the integrator's and test
  engineer's guide, with the outline, pads and leads, pin timing, test modes
  and bring-up, the registers and scan chains of each release, and where the
  spare cells stand.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
