# pg_chip: multi-rate pattern timing chip

`pg_chip` turns vector bits from a tester's vector-memory FPGA into eight pin
streams for eight external 4:1 serializers. Bits arrive on a 24-bit
source-synchronous link at 100 MHz and are held per channel in a two-port
SRAM. Each channel's resampler places two unit intervals per core cycle at a
fractional rate that changes from segment to segment, and the output packer
sends four UIs per channel on a forwarded clock of half the core clock. From
an overflow, which only a credit error of the FPGA causes, every serializer
pin shows 0 until the next datapath reset. The chip is one flat level with a
91-pad ring in IHP SG13G2, with nine SRAM macros, memory BIST, full scan and
an SPI register port.

Release 2.1, on main, is release 2.0's 150 MHz speed grade (300 Mb/s per
pin, 75 MHz output clock) with 44 clusters of spare cells in its layout, so
that a later change of the function can be made on Metal1 to Metal5 alone
and the base masks are reused. Function, package, pad order, pins, die and
core are release 2.0's. Its layout meets setup and hold in every mode at
150 MHz, and its release run ended SIGNOFF OPEN with only the routing
top-layer item open, a fault of the sign-off command's count of bond pads
(below). So release 2.1 is **not signed off**, though every check that
applies to it passes.

![Routed layout of release 2.1](runs/routed_spares_small.png)
![Spare clusters of release 2.1](runs/spares_150mhz.png)

The first picture is the routed layout of the release run: the west column
of nine SRAMs with their routing channels, the logic east of it, the
corridor without cells, the empty keep-out in the core's northeast corner,
the TopMetal power grid and the 91-pad ring. The spare cells cannot be told
apart there, so the second picture (`make spare-picture`) marks the 44
clusters in yellow over the cell density (green), the SRAMs (blue) and the
keep-out and corridor (brown): 9 in the west band, 12 in the column's
shared channels, 3 in the strip above the last buffer and 20 in the east
region.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 2.1 | ad3be6f | 150 MHz | release 2.0 with spare cells for metal-only changes | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 2.0 | e93188a | 150 MHz | release 1.1's function at the faster speed grade | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged by
`make signoff` in a clean clone of its commit beside the project; its
records are [runs/release_2.1.rst](runs/release_2.1.rst),
[runs/release_2.0.rst](runs/release_2.0.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and
[runs/release.rst](runs/release.rst). Release 2.0 stays rebuildable from its
commit, whose flow has no spare cells. Main no longer carries the 1.x
configurations or the ECO stage of release 1.1: release 1.1's RTL, bench
and model patches are folded into `rtl/`, `tb/` and `model/`, and
[signoff/pg_chip_150mhz.toml](signoff/pg_chip_150mhz.toml) judges main
against the speed grade's limits.

## Targets and results at 150 MHz

Every figure in the release 2.1 column comes from the release run of commit
ad3be6f (`make signoff` in a clean clone beside the project,
[runs/release_2.1.rst](runs/release_2.1.rst), excerpt in
[runs/signoff_release_2.1.txt](runs/signoff_release_2.1.txt)) unless the
source names another run; the placed figures come from `make place` of the
same flow ([runs/spares_150mhz.rst](runs/spares_150mhz.rst)). Release 2.0's
come from its release run of e93188a. "Sign-off" means the sign-off
command's check of that name.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns (lockup latch) in every mode | 0.000 ns | sign-off slack |
| Setup outside the borrowing latches | reported | func 0.241 ns (credit outputs), bist 0.173 ns (BIST address), shift 3.202 ns | 0.196, 0.196, 4.691 ns | `make report-setup` |
| Resampler loop | reported | 0.517 ns | 0.300 ns | `make report-setup` |
| Placed setup, func and bist | within 5% of the period | 0.553 ns, no failing endpoint | 0.552 ns | placed timing |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.070 ns | 0.038 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.229 ns | 0.189 ns | sign-off slack |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 1.078 ns, table read 1.081 ns, port B inputs 3.834 ns, table inputs 3.575 ns, buffer write 5.333 ns | 1.010, 1.044, 2.475, 3.598, 4.794 ns | `make check-sram-slack` |
| Clock skew, core_clk at slow; credit port skew | budget 0.3 ns; at most 0.5 ns | 0.197 ns; 0.292 ns | 0.186 ns; 0.293 ns | `make check-clock-tree`; sign-off clocks |
| Playback stop after an overflow | at most 8 core cycles | 6 to 8, also during a restart, in bist and in scan capture | 6 to 8 | bench `overflow`, `overflow_queue`, extra bench; sign-off goals |
| Starting utilization after macros, halos and keep-out | 52% | 52.2%, 53.4% with the spares | 52.2% | floorplan check |
| Static IR drop per rail | <= 3% | 6.70 mV on VDD (0.56%) | 7.54 mV (0.63%) | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8, 0 | bench `trigger` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 89%, 119.79 mW | 0, 2.000, 89%, 118.62 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches (99.3% by the locked bench alone) | the same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | sign-off drc, lvs |
| Cells | about 32,000 (ceiling 64,000) | 24,952 synthesized; 739,502 um2 of cells placed, 13,731 um2 of them spare | 24,952; 708,541 um2 | sign-off size, placement |
| Die | at most 7,546,100 um2 | 7,546,009 um2 (2,747 x 2,747 um with seal ring) | same | sign-off goals |

## Status

Release 2.1 is **not signed off**, because sign-off's routing top-layer item
stays open. The pending list is [signoff/pending](signoff/pending).

Closed:

- the lock with the speed grade's limits and the locked bench, and the
  150 MHz configuration, design file and constraints;
- the spare cells: 44 clusters of the planned mix of 21 cells (924 cells,
  13,731 um2), inserted at the end of the scan stitch stage on a grid of
  about 200 um, every function register within 150 um of a cluster, none in
  the keep-out, corridor or a macro halo, inputs tied low, flops' clocks
  tied, outputs open (`make check-spares` in CI, `make check-spares-routed`
  among the own checks; review findings R5-3 and R5-4);
- the clock tree room: every clock leaf and every scan enable and reset
  branch of the routed layout has at most 7 loads, one free for a spare put
  to use (R5-1);
- a register is exempt from the scan chains only while its clock pin is
  tied, in the flow's unclocked-register check, the floorplan and scan
  check and the scan shift check (R5-2);
- the closure at 150 MHz with the spares, every figure within its limit,
  beside release 2.0's ([runs/spares_150mhz.rst](runs/spares_150mhz.rst));
- the routed timing reports on sign-off's own parasitics, where the
  router's extraction had read the credit outputs at -1.748 ns
  ([runs/routed_report.rst](runs/routed_report.rst)), and the scan
  exception's pin lists written as plain loops with the same endpoint
  counts;
- the pins, outline and pad order of release 2.0, by a comparison of the
  LEF abstracts (`scripts/compare_lef.py`);
- the specification's section on spare cells and the later metal-only
  change, and the integration guide's section on release 2.1;
- the 150 MHz figures recorded in runs/signoff.csv.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool, tried again with sign-off
  1.6d on release 2.1's layout (rebuilt from 4ac7fbb, same verdict); the
  command's help says ports count too, so bond-pad ports cannot pass it. The own check `make check-signal-layers` reads every routed signal
  wire and stands in.
- `make views-check` fails on one comparison: the slow corner's Liberty
  model reads the link inputs' hold margin 11 ps above the flat netlist
  (0.677 against 0.666 ns), 1 ps over the check's tolerance. The whole
  difference lies in the link clock's tree below its clock mux: the mux's
  select is held in func mode, but its net has a 1 ns slew at the slow
  corner, which the sign-off timer gives the mux output and the layout
  tool, which writes the model, leaves out. Closing it would take a sharper
  select net, a change to the base layers. Every other view and comparison
  passed, and the fast corner, where link hold binds, is within 2 ps
  ([runs/release_2.1.rst](runs/release_2.1.rst), section Cause of the
  difference).
- One mutant survives (the trigger pulse's reset), which no pin sequence can
  show.
- The sign-off command allows twelve bench runs, so `spi`, `restart_late`
  and the four overflow runs of the extra bench run in coverage and mutants
  but not in sign-off's gate simulation; `make bench-gate-extra` runs them
  on the routed netlist only.
- The extra bench holds bist and scan capture to the functional stop bound,
  and judges no UI in bist, where playback is not supported.
- No metal-only change has been made with the spares yet. That a change
  keeps every base layer rests on reading the GDS scripts, and the spare
  checks do not hold the grid pitch or the cluster count, only the 150 um
  reach and the mix.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench, mutant and coverage checks of
`pg_chip_150mhz`, the flow from synthesis through scan stitching with its
floorplan, spare-cell and constraint checks (among them the timed SRAM pins and the
census of exceptions), the equivalence proof of the stitched
netlist against the RTL (`make equivalence`), and the early sign-off run on
the placed layout, and ends on a line that counts the passed and failed
steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with pad ring, macro column, power grid, scan, placement, and the placed timing of each mode by cause |
| `make route` | clock trees, global and detailed routing, fill cells, routed ECO |
| `make gds` | the GDS with seal ring and fill, density rules |
| `make signoff` | everything from a clean checkout to the GDS, the sign-off command, the own checks and the setup margin (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make views` | hand-off views in build/views |
| `make views-check` | opens every view with the tool that reads it and compares its timing with the last sign-off run |
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out, SRAM clock pairs, spare cells with free loads |
| `make check-spares` | the stitched layout's spare clusters: mix, places, reach, ties and open outputs (in CI) |
| `make spare-picture` | map of the spare clusters on the final layout |
| `make report-setup` | worst setup slack outside the latches, and the resampler loop, in each mode at the slow corner |
| `make report-read-terms` | the worst buffer read split into its terms, with and without OCV |
| `make check-exceptions` | endpoints under each exception of the implementation constraints; fails on a core_clk path under one |
| `make bench-6650`, `make bench-seeds` | every bench run on the RTL at 6.650 ns, and at seeds 2 to 5 |
| `make bench-gate-extra` | the extra benches' runs on the routed netlist (`NETLIST=` names another) |
| `make congestion-picture` | congestion map of the global route |

`build/` holds every result and is not committed; it may be a link to a
folder on a larger disk. The views are built, not committed.

Required tools: the project's sign-off command `signoff`, which judges the
design and is not part of this repository, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow reads the
IHP SG13G2 kit from `$PDK_ROOT` and its platform files from `$FLOW_HOME`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  the 150 MHz speed grade, pad and lead order, the derived sizes and
  margins, and the spare cells with the rules for a metal-only change.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI,
  registers and the playback stop at an overflow, complete enough to verify
  from.
- [doc/integration.rst](doc/integration.rst): the integrator's and test
  engineer's guide, with the outline, pads and leads, pin timing, test modes
  and bring-up, release 2.0's layout figures and where release 2.1's spare
  cells stand.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
