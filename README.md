# pg_chip: multi-rate pattern timing chip

`pg_chip` turns vector bits from a tester's vector-memory FPGA into eight pin
streams of 275 Mb/s for eight external 4:1 serializers. Bits arrive on a
24-bit source-synchronous link at 100 MHz and are held per channel in a
two-port SRAM. Each channel's resampler places two unit intervals per
137.5 MHz core cycle at a fractional rate that changes from segment to
segment, and the output packer sends four UIs per channel on a 68.75 MHz
forwarded clock. The chip is one flat level with a 91-pad ring in IHP SG13G2,
with nine SRAM macros, memory BIST, full scan and an SPI register port.

Release 1.1 adds one function to release 1.0: from an overflow, which only a
credit error of the FPGA causes, every serializer pin shows 0 and `ser_valid`
stays low until the next datapath reset. It was made as an ECO on release
1.0's routed database.

![Routed layout of release 1.1](runs/routed_eco1_small.png)

The picture is the routed layout of release 1.1: the west column of nine
SRAMs, the logic east of it, the corridor without cells and the empty
keep-out in the core's northeast corner, the TopMetal power grid and the pad
ring. It looks as release 1.0's does, since the ECO adds 53 cells.

## Releases

| Release | Commit | What it is | Release run verdict |
|---|---|---|---|
| 1.1 | ecfc00f (tag `release-1.1`) | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 (tag `release-1.0`) | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`, in its own release run and again in release 1.1's |

Release 1.0 is still built and judged. `rtl/`, `tb/`, `constraints/` and
`flow/` are release 1.0's, so `make` rebuilds its final database, and
`make check-release-base` compares the rebuilt final DEF and netlist with
the SHA-256 sums of release 1.0's release run
([runs/release_1.0.sha256](runs/release_1.0.sha256)). Its sign-off
configuration, [signoff/pg_chip.toml](signoff/pg_chip.toml), judges that
layout with release 1.0's RTL and bench.

The ECO is a make stage on that database. Its RTL, bench and model changes
are patches in [eco/](eco/) that `make eco-src` applies to a copy under
`build/eco1/src`; the stage ([eco/eco1.tcl](eco/eco1.tcl)) copies the changed
registers' cones from the synthesized patched RTL into the routed database,
places them with every old cell locked, and routes only the nets they touch
and those whose wires lay on their pins, with every other wire held.
[signoff/pg_chip_eco1.toml](signoff/pg_chip_eco1.toml) judges it, with a
frozen table against release 1.0's layout and the ECO's own goals. Its record
is [runs/eco1.rst](runs/eco1.rst).

## Targets and results

Every figure below comes from release 1.1's release run, one
`make -j2 signoff` in a clean clone of ecfc00f (38 minutes on 8 threads; record in
[runs/release_1.1.rst](runs/release_1.1.rst), excerpt in
[runs/signoff_release_1.1.txt](runs/signoff_release_1.1.txt), recorded
figures in [runs/signoff.csv](runs/signoff.csv)), unless a row names another
run. Where the two layouts differ, release 1.0's figure follows in
parentheses. "Sign-off" means the sign-off command's check of that name.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns worst (a lockup latch that borrows time); 63 of 63 slack items met in all three modes and corners | sign-off slack |
| Setup outside the borrowing latches, slow corner | reported | func and bist 0.053 ns (0.043 ns), from `ui1_fraction[4]` to `ui1_pointer[3]` in channel 7's resampler; shift 2.879 ns (2.875 ns), from `test_se` to `ser_clk_q` | `make report-setup` |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.055 ns worst (fast corner) | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.252 ns | sign-off slack |
| Port skew of the credit registers | <= 0.5 ns | 0.376 ns | sign-off clocks |
| Playback stop after an overflow | at most 10 core cycles; the interface states 6 to 8 | 6 to 8 in eight cases of two runs, 8 at most | bench `overflow`, `overflow_queue`; sign-off goals |
| ECO: cells moved, added; nets routed again | 0; at most 84 and 145 (the estimate of 56 and 97 and half again) | 0; 53 and 133 | sign-off frozen and goals |
| Starting utilization after macros, halos and keep-out | 52% | 51.7% at release 1.0's floorplan, which the ECO keeps | floorplan check of the CI run on a clean clone of 36fd15b |
| Static IR drop per rail | <= 3% | 6.89 mV on VDD (0.57%), 4.80 mV on VSS | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 in simulation | bench `trigger` |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 0.516 ns (0.512 ns), table read 1.724 ns (1.719 ns) | `make check-sram-slack` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 79.9%, 111.32 mW (111.27 mW) | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches (99.6%) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) in both | sign-off mutants |
| DRC and LVS, no waiver | clean | clean: every rule of the kit's deck, density included; LVS of 78,968 instances (78,926) | sign-off drc, lvs |
| Keep-out | nothing below TopMetal1 | no shape below TopMetal1, fill included; lowest metal density window over it 32.9% (Metal2, at least 25%) | `make check-keepout`, fill log, sign-off drc |
| Cells | about 32,000 (ceiling 64,000) | 24,259 synthesized from the patched RTL (24,193); 707,917 um2 of cells placed (707,342 um2) | sign-off size, placement |
| Die | at most 7,546,100 um2 | 2,747 x 2,747 um with seal ring; core 1,361.76 x 1,784.16 um | sign-off goals |
| Global route into detailed routing | no overflow | release 1.0's: 4 gcell edges over the adjusted capacity by 4 tracks (133 by 141 at commit 2269136) | global route log, routing record |

## Status

Neither release is **signed off**: both configurations end SIGNOFF OPEN, on
the same one open row, a fault of the sign-off command (below). Every other
check passed, and the own checks passed on both layouts.

Closed:

- release 1.0: the specification, interface, review table, integration notes
  and reference model; the RTL; the testbench with its twelve runs; the
  constraints for func, bist and shift; the flow from synthesis to the GDS
  with seal ring and fill; the hand-off views; the keep-out; the pad and lead
  order; CI and the own checks (scan shift through all 16 chains, four-state
  reset, SRAM slack, clock tree, supply electromigration, signal layers,
  keep-out);
- release 1.1: the change's specification (*Pattern timing chip interface*,
  section Overflow) and its review (E1-1 to E1-7 in
  [doc/design_review.rst](doc/design_review.rst)); the RTL, bench and model
  patches; the bench runs `overflow` and `overflow_queue`, which also run on
  both netlists in sign-off's gate simulation; the ECO stage and its GDS;
  its sign-off with the frozen table and the ECO's goals; its hand-off views;
  the setup margin outside the latches for both layouts
  (`make report-setup`); CI runs the patched copy's model tests, bench,
  coverage and mutants.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool for both configurations in
  [signoff/pending](signoff/pending). The own check
  `make check-signal-layers` reads every routed signal wire, finds none above
  Metal5 in either layout, and stands in; it was seen to fail on a DEF with
  one wire moved to TopMetal1 (routing record).
- The global route of release 1.0 enters detailed routing with 4 gcell edges
  over the adjusted capacity by 4 tracks, within full capacity, against the
  aim of none. The attempts and figures are in the routing record.
- One mutant survives in both benches (the trigger pulse's reset), which no
  pin sequence can show.
- Not run at the pins: an overflow during a restart, one that is still
  crossing when a datapath reset starts, and one in `bist` mode or scan
  capture. The interface settles each of them, and the reference model covers
  the lost overflow.
- The sign-off command allows twelve bench runs. The ECO's bench runs the two
  overflow runs and ten of release 1.0's; release 1.0's `spi` and
  `restart_late` run in the ECO's coverage and mutant checks, which every run
  must pass, but not in its gate simulation.
- The frozen table's `layers` key holds the layers it lists unchanged, so the
  ECO lists TopVia1, TopMetal1, TopVia2 and TopMetal2, which leaves only
  Metal1 to Metal5 and the vias between them free to change.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench, mutant and coverage checks of
release 1.0, the same for the ECO's patched copy with its model tests, the
flow from synthesis through scan stitching with its floorplan and constraint
checks, the equivalence proof of the stitched netlist against the RTL
(`make equivalence`), and the early sign-off run on the placed layout, and
ends on a line that counts the passed and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with pad ring, macro column, power grid, scan, placement |
| `make route` | clock trees, global and detailed routing, fill cells, routed ECO of release 1.0 |
| `make gds` | release 1.0's GDS with seal ring and fill, density rules |
| `make eco-src` | the patched copy of RTL, bench and model in build/eco1/src |
| `make eco-layout` | the first ECO on release 1.0's final database, and its GDS |
| `make signoff` | everything from a clean checkout to both GDS files, the sign-off command on both configurations, the check of release 1.0's sums, the own checks and the setup margin on both layouts (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make views`, `make eco-views` | hand-off views of release 1.0 in build/views and of release 1.1 in build/views_eco1 |
| `make views-check`, `make eco-views-check` | opens every view with the tool that reads it and compares its timing with the last sign-off run |
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out |
| `make report-setup` | worst setup slack outside the latches in each mode at the slow corner |
| `make congestion-picture` | congestion map of release 1.0's global route |

`build/` holds every result and is not committed; it may be a link to a
folder on a larger disk. The views are built, not committed.

Required tools: the project's sign-off command `signoff`, which judges the
design and is not part of this repository, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow reads the
IHP SG13G2 kit from `$PDK_ROOT` and its platform files from `$FLOW_HOME`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  pad and lead order and the derived sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI,
  registers and the playback stop at an overflow, complete enough to verify
  from.
- [doc/integration.rst](doc/integration.rst): the integrator's and test
  engineer's guide, with the outline, pads and leads, pin timing, test modes
  and bring-up.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
