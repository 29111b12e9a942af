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

Main holds release 2.0, the 150 MHz speed grade (300 Mb/s per pin, 75 MHz
output clock), with release 1.1's function in the same package, pad order and
die. Its work has started and is **not closed**: the RTL, bench and
constraints are judged at 150 MHz, and the layout is still release 1.0's flow
and floorplan, which misses setup at 150 MHz on the buffer reads.

![Placed layout at 150 MHz](runs/placed_150mhz_small.png)

The picture is the placed layout at 150 MHz: the west column of nine SRAMs,
the logic east of it, the corridor without cells and the empty keep-out in
the core's northeast corner, the TopMetal power grid and the pad ring.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 2.0 | main, not released | 150 MHz | release 1.1's function at the faster speed grade | not closed (below) |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged by
`make signoff` in a clean clone of its commit, outside any other checkout;
its records are [runs/release.rst](runs/release.rst) and
[runs/release_1.1.rst](runs/release_1.1.rst). Main no longer carries the
1.x configurations or the ECO stage: release 1.1's RTL, bench and model
patches are folded into `rtl/`, `tb/` and `model/`, and
[signoff/pg_chip_150mhz.toml](signoff/pg_chip_150mhz.toml) judges main
against the speed grade's limits.

## Targets and results at 150 MHz

Every figure below comes from the whole `make signoff` in a clean clone of
commit 224defa beside the project, 33 minutes
([runs/signoff_150mhz.rst](runs/signoff_150mhz.rst), excerpt in
[runs/signoff_150mhz.txt](runs/signoff_150mhz.txt)), which ended:

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 27 passed; open: routing, slack, record; not applicable: frozen, rebuilt, levels, faults

The placed figures come from the placement at 150 MHz
([runs/placement_150mhz.rst](runs/placement_150mhz.rst)), and the bench
periods from [runs/bench_150mhz.rst](runs/bench_150mhz.rst); both ran on the
same RTL, constraints and flow. Release 1.1's
figures from its release run follow for comparison. "Sign-off" means the
sign-off command's check of that name.

| Target | Limit | 150 MHz (main) | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | **-0.260 ns** in func and bist on 7 and 14 buffer-read endpoints; shift met | 0.000 ns (latch) | sign-off slack |
| Setup outside the borrowing latches | reported | func and bist -0.259 ns (buffer read of channel 3), shift 3.743 ns | 0.053 ns, 2.879 ns | `make report-setup` |
| Placed setup, func and bist | reported | -0.569 ns, 68 and 136 failing endpoints, all buffer reads | release 1.0: 0.587 ns | placed timing |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.054 ns | 0.055 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.243 ns | 0.252 ns | sign-off slack |
| Playback stop after an overflow | at most 8 core cycles | 6 to 8, at nine periods from 6.60 to 7.30 ns | 6 to 8 | bench `overflow`, `overflow_queue`; sign-off goals |
| Starting utilization after macros, halos and keep-out | 52% | 52.2% | 51.7% | floorplan check |
| Static IR drop per rail | <= 3% | 7.93 mV on VDD (0.66%) | 6.89 mV (0.57%) | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8, 0 | bench `trigger` |
| Functional SRAM paths, setup slack | >= 0.4 ns | **buffer read -0.259 ns**, table read 1.180 ns | 0.516 ns, 1.724 ns | `make check-sram-slack` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 89.0%, 119.71 mW | 0, 2.000, 79.9%, 111.32 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | 99.7%, 99.7% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | sign-off drc, lvs |
| Cells | about 32,000 (ceiling 64,000) | 24,952 synthesized; 712,988 um2 of cells placed | 24,259; 707,917 um2 | sign-off size, placement |
| Die | at most 7,546,100 um2 | 7,546,009 um2 (2,747 x 2,747 um with seal ring) | same | sign-off goals |

## Status

Main is **not signed off** at 150 MHz. The open items stand in
[signoff/pending](signoff/pending).

Closed:

- the lock with the speed grade's limits, and the 150 MHz configuration,
  design file and constraints (`core_clk` 6.6666 ns in `func` and `bist`,
  13.3332 ns divided and forwarded clocks);
- release 1.1 folded into main, and release 1.x's configurations, ECO stage
  and release-base check retired from it;
- the bench faults R4-5 (phase cases of the overflow runs at a 3:2 clock
  ratio) and R4-6 (reset windows around the CONTROL write), both fixed in the
  bench, with every run passing at nine core periods from 6.60 to 7.30 ns and
  no fault of the RTL found;
- coverage and mutants of the 150 MHz configuration at release 1.1's
  figures;
- the placed setup at 150 MHz by mode and by cause, with the implementation
  constraints' exception that hides the buffer paths from repair;
- the traced cause of release 1.1's 10 ps on the resampler loop (a later
  capture clock, slowed by coupling to a net the ECO routed again), in the
  release 1.1 and ECO records.

Open:

- Setup at 150 MHz: the buffer reads miss at the slow corner in `func` and
  `bist`, at placement and after the first route. The implementation
  constraints cut the buffer macros' paths out of repair, since the macros
  count as registers of `link_clk`. Closing it is the speed work, with R4-1
  to R4-4 of the review.
- The functional SRAM read paths miss the target of 0.4 ns of setup slack.
- No 150 MHz run is recorded in runs/signoff.csv yet, so sign-off's record
  check fails until the layout closes and a run is recorded.
- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool. The own check
  `make check-signal-layers` reads every routed signal wire and stands in.
- One mutant survives (the trigger pulse's reset), which no pin sequence can
  show.
- Not run at the pins: an overflow during a restart, one that is still
  crossing when a datapath reset starts, and one in `bist` mode or scan
  capture. The interface settles each of them, and the reference model covers
  the lost overflow.
- The sign-off command allows twelve bench runs. The design file holds ten
  runs and the two overflow runs; `spi` and `restart_late` run as an extra
  bench in coverage and mutants, which every run must pass, but not in the
  gate simulation.
- No fault of the RTL was found at the new clock ratio, so release 1.1 has
  no new open fault from this work.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench, mutant and coverage checks of
`pg_chip_150mhz`, the flow from synthesis through scan stitching with its
floorplan and constraint checks, the equivalence proof of the stitched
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
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out |
| `make report-setup` | worst setup slack outside the latches in each mode at the slow corner |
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
  and bring-up, from release 1.x's layout.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
