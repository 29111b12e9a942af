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

The chip now comes in two parts built from one RTL. The 150 MHz part
(`pg_chip`, sign-off level `pg_chip_150mhz`) is release 3.0. The deep-buffer
part (`pg_chip_deep`, level `pg_chip_deep`) holds 512 words a channel in
`RM_IHPSG13_2P_512x32_c2_bm_bist` buffers, reads them over two core cycles,
runs a three-background BIST, and stands in two macro columns inside release
3.0's die and pad ring, with the same pins, package and lead order. Its
software tells the parts apart by ID (`0x5044` against `0x5047`). The deep
part is built and judged but **not closed**: its first routed layout misses
setup by 1.56 ns and the link clock's port skew (see *Deep-buffer part*
below). `make PART=deep ...` builds it, and `make signoff` judges both parts.

Release 3.0 is the next full build of the 150 MHz part, with every mask new.
Release 2.2's function (CONTROL.MUTE and LINK_STATE.STOPPED) is ordinary RTL
in `rtl/`, the model and the bench, synthesized and placed by the flow, and
the bench checks three more situations of it. A flow step after the repairs
on the global routes drives each of the 53 held selects and scan enables of
the clock muxes and clock gates from a buffer beside its cell, so every one
slews 0.06 ns or less (release 2.1: up to 0.997 ns), which the own check
`make check-held-pins` holds at 0.3 ns. The spare clusters are inserted
afresh, none used. Pins, pad order, die, package, board timing, LEF and
register interface are release 2.2's, so a channel card and its software
take either release. Release 3.0 ends SIGNOFF OPEN with only the routing
top-layer item open, a fault of the sign-off command's count of bond pads
(below), so it is **not signed off**, though every check that applies
passes.

![Routed layout of release 3.0](runs/routed_3.0_small.png)
![Spare clusters of release 3.0](runs/spares_3.0.png)

The first picture is the routed layout of release 3.0: the west column of
nine SRAMs with their routing channels, the logic east of it, the corridor
without cells, the empty keep-out in the core's northeast corner, the
TopMetal power grid and the 91-pad ring. The second (`make spare-picture`)
marks the 44 spare clusters in yellow over the cell density (green), the
SRAMs (blue) and the keep-out (brown); none is used.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 3.0 | bc2a7fb | 150 MHz | release 2.2's function as a full build, held clock-path pins driven, spares afresh | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` (record 25 of 25, own checks 0 of 10 failed, views check PASS) |
| 2.2 | bb97c88 | 150 MHz | release 2.1 with MUTE and STOPPED, a metal-only change on its spares | `SIGNOFF OPEN pg_chip_eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` (release 2.1 in the same run: `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`) |
| 2.1 | ad3be6f | 150 MHz | release 2.0 with spare cells for metal-only changes | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 2.0 | e93188a | 150 MHz | release 1.1's function at the faster speed grade | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged in a clean
clone of its commit beside the project; its records are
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

Every figure in the release 3.0 column comes from the recorded whole
sign-off of `pg_chip_150mhz` in a clean clone of 18867f0
([runs/release_3.0.rst](runs/release_3.0.rst), excerpt in
[runs/signoff_3.0.txt](runs/signoff_3.0.txt)), whose layout the release run
of bc2a7fb rebuilt byte for byte (final DEF 8f9ac220; its record check
passed 25 of 25, excerpt in
[runs/signoff_release_3.0.txt](runs/signoff_release_3.0.txt)). Release 2.2's come from its recorded
run at bb97c88 and release 2.1's from its release run of ad3be6f. "Sign-off"
means the sign-off command's check of that name.

| Target | Limit | Release 3.0 | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns (lockup latch) in every mode | 0.000 ns | 0.000 ns | sign-off slack |
| Setup outside the borrowing latches | reported | func 0.264 ns, bist 0.264 ns (both the credit outputs), shift 3.220 ns | 0.102, 0.102, 3.206 ns | 0.241, 0.173, 3.202 ns | `make report-setup` |
| Resampler loop | reported | 0.402 ns | 0.518 ns | 0.517 ns | `make report-setup` |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.066 ns | 0.070 ns | 0.070 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.265 ns | 0.232 ns | 0.229 ns | sign-off slack |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 1.074 ns, table read 1.199 ns, port B inputs 2.165 ns, table inputs 4.158 ns, buffer write 4.715 ns | 1.075, 1.082, 3.833, 3.574, 5.335 ns | 1.078, 1.081, 3.834, 3.575, 5.333 ns | `make check-sram-slack` |
| Clock skew, core_clk at slow; credit port skew | budget 0.3 ns; at most 0.5 ns | 0.239 ns; 0.351 ns | 0.195; 0.293 ns | 0.197; 0.292 ns | `make check-clock-tree`; sign-off clocks |
| Held pins of clock-path cells, slowest slew at slow | <= 0.3 ns | 0.059 ns (53 pins, each on its own buffer) | 1.184 ns (BIST gate SCE; link select 0.110) | 0.997 ns | `make check-held-pins` |
| Mute latency after the write takes effect | 2 to 3 core cycles (interface) | 2 to 3, set and clear | 2 to 3 | none | bench `burst`, `overflow`, `resets`, `underrun` |
| Playback stop after an overflow | at most 8 core cycles | 8 at most | 8 at most | 6 to 8 | bench `overflow`, `overflow_queue`, extra bench; sign-off goals |
| Static IR drop per rail | <= 3% | 6.77 mV on VDD (0.56%), 5.08 mV on VSS | 6.70, 4.79 mV | 6.70, 4.76 mV | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8, 0 | 8, 0 | bench `trigger` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles | 10,250 | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 89%, 118.73 mW | 0, 2.000, 89%, 119.81 mW | 0, 2.000, 89%, 119.79 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | the same | the same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | the same | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | clean | sign-off drc, lvs |
| Cells | about 32,000 (size check at most 48,000) | 25,005 synthesized; 742,122 um2 placed | 25,005; 739,502 um2 | 24,952; 739,502 um2 | sign-off size, placement |
| Utilization of the free core area | about 52% | 52.3% without spares, 53.4% with | as release 2.1 | 52.2%, 53.4% | `make ci-flow` floorplan check |
| Scan | every flop on a chain | 16 chains of 454 to 455 flops, 7,277 flops, 455 shift cycles | 7,277, 455 | 7,276, 455 | `make check-scan`, floorplan check |
| Die | at most 7,546,100 um2 | 7,546,009 um2 | same | same | sign-off goals |
| Hand-off views | views check passes | PASS; link hold of the model against flat timing 0.504 / 0.505 ns slow, 0.772 / 0.772 ns fast | PASS; 0.667 / 0.666, 0.807 / 0.806 ns | FAIL; 0.677 / 0.666 ns slow | `make views-check` |

Four figures lost more than 50 ps against release 2.1, none below its limit
([runs/build_3.0.rst](runs/build_3.0.rst)). SRAM port B inputs: channel 7's
B_CLK ends 1.043 ns ahead of its capture registers (0.864 ns in release 2.1),
so hold repair strung four delay cells on `B_MEN`. Buffer write: the write
bus along the macro column has one more repair inverter and a hold delay
cell. Resampler loop: channel 4's window select is driven by an
`sg13g2_o21ai_1` that takes 1.109 ns, with 0.26 ns of clock skew in the loop.
Credit port skew: the credit registers' branch hangs on a higher `link_clk`
net 606 um away. Setup outside the latches in func and bist is better than
release 2.1's, since the STOPPED read is now placed by the flow.

## Deep-buffer part

Built from main's RTL with `BUFFER_WORDS` of 512. The figures come from its
first whole sign-off, on the first routed layout (clean clone of a802657,
layout of the flow at 0e7b211, record
[runs/signoff_deep_first.rst](runs/signoff_deep_first.rst), excerpt
[runs/signoff_deep_first.txt](runs/signoff_deep_first.txt)), beside release
3.0's. The floorplan, placement and routing records are
[runs/floorplan_deep.rst](runs/floorplan_deep.rst),
[runs/placement_deep.rst](runs/placement_deep.rst),
[runs/routing_deep.rst](runs/routing_deep.rst) and
[runs/closing_deep.rst](runs/closing_deep.rst).

![First routed layout of the deep-buffer part](runs/routed_deep_small.png)

| Figure | Limit | Deep-buffer part, first layout | 150 MHz part, release 3.0 |
|---|---|---|---|
| Full-rate burst (`bench_full_rate_burst_uis`) | deep: >= 25,000 | 30,208 UIs | 14,720 UIs (ratio 2.05) |
| Setup at slow, func and bist | >= 0 | -1.5625 ns (63 endpoints, credit return inputs) | 0.000 ns |
| Hold | >= 0 | 0.057 ns | 0.066 ns |
| Link clock port skew | <= 0.5 ns | 1.177 ns | 0.351 ns |
| Slew and load | Liberty limits | 14 pins over on slew, 12 on load, all one-unit repair buffers | met |
| SRAM slack (reads of the deep buffers over two cycles) | >= 0.4 ns | buffer read 1.530, table read 0.015, port B 4.023, table inputs 4.787, buffer write 5.628 ns | 1.074, 1.199, 2.165, 4.158, 4.715 ns |
| BIST | < 20,000 cycles | 16,923 (three backgrounds) | 10,250 (four) |
| Workload, trigger, overflow stop | as for the 150 MHz part | no underrun, 2.0 UIs a cycle; 8 cycles, spread 0; 8 cycles | the same |
| Power (workload run) | reported | 94.49 mW | 118.73 mW |
| Cells | about 32,000 (size check at most 48,000) | 26,788 synthesized, 787,220 um2 placed | 25,005, 742,122 um2 |
| Core, utilization | 52% | 1,826.9 x 1,629.2 um, 52.7% (54.1% with spares) | 1,362 x 1,785 um, 52.3% |
| Scan | every flop on a chain | 16 chains, 7,462 flops, 467 cycles | 7,277, 455 |
| Die | <= 7,546,100 um2 | 7,546,009 um2 | the same |
| DRC, LVS | clean | clean | clean |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 99.8% lines, 99.4% branches by the bench alone; 29 of 30, 19 of 20 | 99.7%, 99.3%; 29 of 30, 20 of 20 |

The coverage and mutant figures of both parts are those of CI at 55f9aa7
(`.ci/run` in a clean clone, 9 of 9 steps passed in 370 s). The survivors are
mutant 10 on both parts and mutant 109 on the deep part, named under
*Status*.

The setup, slew and load misses come from one-unit repair buffers on nets
whose detailed routes detoured through global-route overflow at the mouth of
the gap between the macro columns; the port skew from the link input and
credit registers hung on early branches of a link tree that reaches both
streets. Two closing rounds followed in scratch builds
([runs/closing_deep.rst](runs/closing_deep.rst),
[runs/closing_deep_2.rst](runs/closing_deep_2.rst)). With the table at the
core's west edge, the serializer logic guided below the keep-out, no
one-unit buffers in repair, and the port registers left on the balanced link
tree, the best routed scratch layout has setup -0.454 ns at slow in func and
bist, recovery -0.239 ns, link port skew 0.037 ns and every electrical item
met by sign-off's clocks, slack and electrical groups. Its credit outputs
miss by 0.42 ns against the clock's ideal edge and keep 1.59 ns counted from
the link tree's mean arrival, as sign-off counts port budgets, so the
constraints must state the port delays from that mean. Global-route
overflow before detailed routing is still several thousand tracks. On that
scratch layout sign-off finds nothing failing under the pending rows for
the deep part's clocks and electrical groups; the rows stay, with the first
layout's figures, until a whole sign-off of a layout built from main
confirms it.

The 150 MHz part is unchanged by the derivative. Main's synthesis of
`pg_chip` differs from release 3.0's only in the eight buffer macros' names,
now under the generate block that picks the macro, and the equivalence
checker proves the two netlists equal register by register. Its layout
rebuilt from main is release 3.0's final DEF once those names are read back,
and its whole sign-off ended as release 3.0's, record 25 of 25
([runs/part150_main.rst](runs/part150_main.rst)).

## Status

Release 3.0 is **not signed off**, because sign-off's routing top-layer
item stays open, as in every release. The deep-buffer part is built to a
first routed layout and a whole sign-off, and is not closed. The pending list
is [signoff/pending](signoff/pending).

Closed for the deep-buffer part:

- one RTL for both parts (`BUFFER_WORDS`), the top `pg_chip_deep`, the
  two-cycle buffer read and the three-background BIST with separate port
  addresses, each with a wrapper assertion seen failing on a scratch fault
  (review finding R8-3);
- the model at both depths, and the testbench on both parts: all twelve runs,
  the extra bench, `bench-6650`, `bench-seeds` and `bench-gate-extra` pass on
  each, with the full-rate burst measured on both;
- the multicycle paths of the deep reads in every functional mode and in the
  implementation constraints, with the exception census allowing them for the
  deep buffers alone;
- the specification, interface, integration guide and review table
  (R8-1 to R8-5) for the derivative;
- the two-column floorplan in release 3.0's ring at 52.7%, placed timing met
  in every group, and a first routed layout with DRC and LVS clean and every
  goal met, the burst and the outline among them.

Open for the deep-buffer part:

- routed setup (-1.5625 ns), slew and load on one-unit repair buffers, link
  clock port skew (1.177 ns), the table reads' SRAM slack (0.015 ns against
  0.4), the link clock skew of the clock tree check and the spare pitch
  (160 um median against 170), each a row of the pending list with its
  figure;
- no recorded run of the deep part yet, so sign-off's record check fails
  on it;
- the routing top-layer item, a fault of the tool as for the 150 MHz part;
- mutant 109 (the table's BIST background counter) survives on the deep
  part: the kit's fault-free macro model passes any background order, so no
  pin shows it; mutant 10 survives on both parts as before;
- the views check of the deep part's first layout fails on one item: it
  takes the credit outputs' setup from sign-off's report, whose worst output
  there was irq ([runs/views_deep_first.txt](runs/views_deep_first.txt)).
  Every view opens and the model is flat timing's within 10 ps or
  pessimistic. The two parts' LEFs have the same outline and signal pins,
  and differ only in the supply straps over each keep-out and in the
  obstructions ([runs/lef_parts.txt](runs/lef_parts.txt)).

Closed in release 3.0:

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
  avoid. It was tried again with sign-off 1.6d on release 3.0's layout and
  stays a pending row of the tool. The own check `make check-signal-layers`
  reads every routed signal wire and stands in.
- Four figures lost more than 50 ps against release 2.1 (above), all within
  their limits.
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
- Releases 1.0 to 2.2 were not rebuilt for release 3.0.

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
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out, SRAM clock pairs, spare cells with free loads, held clock-path pins at 0.3 ns |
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
