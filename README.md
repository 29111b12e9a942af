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

Release 2.0, on main, is the 150 MHz speed grade (300 Mb/s per pin, 75 MHz
output clock) with release 1.1's function in the same package, pad order
and die. Its layout meets setup and hold in every mode at 150 MHz, and its
release run ended SIGNOFF OPEN with only the routing top-layer item open, a
fault of the sign-off command's count of bond pads (below). So release 2.0
is **not signed off**, though every check that applies to it passes.

![Routed layout at 150 MHz](runs/routed_150mhz_small.png)

The picture is the routed layout of the release run: the west column of
nine SRAMs with their routing channels, the logic east of it, the corridor
without cells, the empty keep-out in the core's northeast corner, the
TopMetal power grid and the 91-pad ring.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 2.0 | e93188a | 150 MHz | release 1.1's function at the faster speed grade | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged by
`make signoff` in a clean clone of its commit, outside any other checkout;
its records are [runs/release_2.0.rst](runs/release_2.0.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and
[runs/release.rst](runs/release.rst). Main no longer carries the 1.x
configurations or the ECO stage of release 1.1: release 1.1's RTL, bench
and model patches are folded into `rtl/`, `tb/` and `model/`, and
[signoff/pg_chip_150mhz.toml](signoff/pg_chip_150mhz.toml) judges main
against the speed grade's limits.

## Targets and results at 150 MHz

Every figure in the 150 MHz column comes from the release run of commit
e93188a (`make signoff` in a clean clone beside the project,
[runs/release_2.0.rst](runs/release_2.0.rst), excerpt in
[runs/signoff_release_2.0.txt](runs/signoff_release_2.0.txt)) unless the
source names another run. The placed figures come from `make place` of the
same flow ([runs/speed_150mhz.rst](runs/speed_150mhz.rst)), and the bench
periods and seeds from [runs/bench_extra_150mhz.rst](runs/bench_extra_150mhz.rst).
Release 1.1's figures come from its release run. "Sign-off" means the
sign-off command's check of that name.

| Target | Limit | 150 MHz (release 2.0) | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns (lockup latch) in every mode | 0.000 ns | sign-off slack |
| Setup outside the borrowing latches | reported | func and bist 0.196 ns (credit outputs; resampler loop 0.209 ns), shift 4.691 ns | 0.053 ns, 2.879 ns | `make report-setup` |
| Placed setup, func and bist | within 5% of the period | 0.552 ns, no failing endpoint | release 1.0: 0.587 ns | placed timing |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.038 ns | 0.055 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.189 ns | 0.252 ns | sign-off slack |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 1.010 ns, table read 1.044 ns, port B inputs 2.475 ns, table inputs 3.598 ns, buffer write 4.794 ns (the same in bist) | 0.516 ns, 1.724 ns | `make check-sram-slack` |
| Playback stop after an overflow | at most 8 core cycles | 6 to 8, also during a restart, in bist and in scan capture | 6 to 8 | bench `overflow`, `overflow_queue`, extra bench; sign-off goals |
| Starting utilization after macros, halos and keep-out | 52% | 52.2% | 51.7% | floorplan check |
| Static IR drop per rail | <= 3% | 7.54 mV on VDD (0.63%) | 6.89 mV (0.57%) | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8, 0 | bench `trigger` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 89%, 118.62 mW | 0, 2.000, 79.9%, 111.32 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches (99.3% by the locked bench alone) | 99.7%, 99.7% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | sign-off drc, lvs |
| Cells | about 32,000 (ceiling 64,000) | 24,952 synthesized; 708,541 um2 of cells placed | 24,259; 707,917 um2 | sign-off size, placement |
| Die | at most 7,546,100 um2 | 7,546,009 um2 (2,747 x 2,747 um with seal ring) | same | sign-off goals |

## Status

Release 2.0 is **not signed off**, because sign-off's routing top-layer item
stays open. The pending list is [signoff/pending](signoff/pending).

Closed:

- the lock with the speed grade's limits and the locked bench, and the
  150 MHz configuration, design file and constraints;
- the implementation constraints' fault R4-7, which hid every buffer read
  and write from placement, repair and the clock tree, with a flow check
  that stops on an untimed SRAM pin and a census of every exception
  (`make check-exceptions`), both in CI;
- the buffer reads: placed at 0.552 ns and signed off at 1.010 ns against
  the 0.4 ns target, with one-cycle reads (the two-cycle fallback of R4-3
  was not needed) and the resampler loop's RTL kept (R4-1, 0.209 ns);
- each SRAM's read and BIST clocks on one net, checked on the routed layout
  (R4-2, `make check-macro-clocks`), and the paths into the macros at
  2.475 ns and more (R4-4);
- the routed ECO on sign-off's own parasitics, which cleared the last setup
  misses that the router's extraction hid;
- the overflow runs that the locked bench lacks (during a restart, crossing
  into a datapath reset, in bist and in scan capture), every run at
  6.650 ns, at seeds 2 to 5, and the extra bench on the routed netlist;
- the 150 MHz figures recorded in runs/signoff.csv.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool, tried again with sign-off
  1.6d. The own check `make check-signal-layers` reads every routed signal
  wire and stands in.
- One mutant survives (the trigger pulse's reset), which no pin sequence can
  show.
- The sign-off command allows twelve bench runs, so `spi`, `restart_late`
  and the four overflow runs of the extra bench run in coverage and mutants
  but not in sign-off's gate simulation; `make bench-gate-extra` runs them
  on the routed netlist.
- The extra bench holds bist and scan capture to the functional stop bound,
  and judges no UI in bist, where playback is not supported.
- Every bench run used seeds 1 to 5 on the RTL, but the gate runs only the
  default seed with three random starts and all ones.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench, mutant and coverage checks of
`pg_chip_150mhz`, the flow from synthesis through scan stitching with its
floorplan and constraint checks (among them the timed SRAM pins and the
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
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out, SRAM clock pairs |
| `make report-setup` | worst setup slack outside the latches in each mode at the slow corner |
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
  the 150 MHz speed grade, pad and lead order and the derived sizes and
  margins.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI,
  registers and the playback stop at an overflow, complete enough to verify
  from.
- [doc/integration.rst](doc/integration.rst): the integrator's and test
  engineer's guide, with the outline, pads and leads, pin timing, test modes
  and bring-up, with release 2.0's layout figures.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
