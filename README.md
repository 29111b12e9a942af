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

Main now carries release 3.0, the next full build of the 150 MHz part, in
progress: release 2.2's MUTE and STOPPED are in `rtl/`, the model and the
bench, every held select and scan enable of a clock-path cell is driven by a
buffer beside its cell (`make check-held-pins`), and the spare cells are
inserted afresh. Its sign-off figures are not yet recorded here, so the
figures below are still release 2.2's and 2.1's. Release 2.2 is rebuilt and
judged from its commit bb97c88 (`make eco-signoff` there), as release 1.1 is
from its own; its patch stage and `pg_chip_eco2` are no longer on main.

Release 2.2 is the first metal-only change of the 150 MHz speed grade. It
adds CONTROL bit 1 MUTE, which holds every serializer pin at 0 while the
channels play on, and LINK_STATE bit 2 STOPPED, which shows the overflow
stop, and it drives the link clock mux's held select from a spare buffer,
which closes release 2.1's views miss. The change uses 14 of release 2.1's
spare cells and is routed on Metal1 to Metal5 alone: no cell is added,
moved, resized or removed, so the masks of the base layers, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are release 2.1's and only Metal1 to
Metal5 and Via1 to Via4 are new. Release 2.1 (`rtl/`, `tb/`, `model/`, the
flow and `pg_chip_150mhz`) stays on main and rebuilds byte for byte;
release 2.2 is the patches in [eco/](eco/) applied to a copy and the patch
stage on release 2.1's final database (`make eco-signoff`). Both end
SIGNOFF OPEN with only the routing top-layer item open, a fault of the
sign-off command's count of bond pads (below), so neither is **signed off**,
though every check that applies passes.

![Routed layout of release 2.2](runs/routed_eco2_small.png)
![Spare clusters of release 2.2, used spares in red](runs/spares_eco2.png)

The first picture is the routed layout of release 2.2: the west column of
nine SRAMs with their routing channels, the logic east of it, the corridor
without cells, the empty keep-out in the core's northeast corner, the
TopMetal power grid and the 91-pad ring; it cannot be told from release
2.1's at this scale. The second (`make eco-spare-picture`) marks the 44
spare clusters in yellow and the 14 used spares in red, over the cell
density (green), the SRAMs (blue) and the keep-out and corridor (brown):
clusters 25 and 32 beside the register port, 15 beside the output packer
and 31 beside the link clock mux.

## Releases

| Release | Commit | Core clock | What it is | Release run verdict |
|---|---|---|---|---|
| 2.2 | bb97c88 | 150 MHz | release 2.1 with MUTE and STOPPED, a metal-only change on its spares | `SIGNOFF OPEN pg_chip_eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` (release 2.1 in the same run: `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`) |
| 2.1 | ad3be6f | 150 MHz | release 2.0 with spare cells for metal-only changes | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 2.0 | e93188a | 150 MHz | release 1.1's function at the faster speed grade | `SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |
| 1.1 | ecfc00f | 137.5 MHz | release 1.0 and the first ECO: playback stops at an overflow | `SIGNOFF OPEN pg_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` |
| 1.0 | f424283 | 137.5 MHz | the frozen design | `SIGNOFF OPEN pg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults` |

The repository holds no tags. Each release is rebuilt and judged in a clean
clone of its commit beside the project; its records are
[runs/release_2.2.rst](runs/release_2.2.rst),
[runs/release_2.1.rst](runs/release_2.1.rst),
[runs/release_2.0.rst](runs/release_2.0.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and
[runs/release.rst](runs/release.rst). Release 2.2's run is `make signoff`
(release 2.1, `pg_chip_150mhz`), then `make eco-signoff` (release 2.2,
`pg_chip_eco2`) and `make eco-views eco-views-check`.

## Targets and results at 150 MHz

Every figure in the release 2.2 column comes from the recorded whole
sign-off of `pg_chip_eco2` in the working build at bb97c88
([runs/eco2.rst](runs/eco2.rst), excerpt in
[runs/signoff_eco2.txt](runs/signoff_eco2.txt)), whose layout the release
run rebuilt byte for byte (final DEF 0f482de3; its record check passed 25 of 25, excerpt in [runs/signoff_release_2.2.txt](runs/signoff_release_2.2.txt)). Release 2.1's come from its release run of
ad3be6f ([runs/release_2.1.rst](runs/release_2.1.rst)). "Sign-off" means
the sign-off command's check of that name.

| Target | Limit | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns (lockup latch) in every mode | 0.000 ns | sign-off slack |
| Setup outside the borrowing latches | reported | func 0.102 ns, bist 0.102 ns (both the STOPPED read), shift 3.206 ns | 0.241, 0.173, 3.202 ns | `make report-setup` |
| The patch's paths, slow / fast | >= 0 | setup 3.339 to 4.295 / 5.310 to 5.691 ns, hold 1.118 to 1.509 / 0.365 to 0.482 ns | none | `make report-new-paths` |
| Resampler loop | reported | 0.518 ns | 0.517 ns | `make report-setup` |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.070 ns | 0.070 ns | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.232 ns | 0.229 ns | sign-off slack |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 1.075 ns, table read 1.082 ns, port B inputs 3.833 ns, table inputs 3.574 ns, buffer write 5.335 ns | 1.078, 1.081, 3.834, 3.575, 5.333 ns | `make check-sram-slack` |
| Clock skew, core_clk at slow; credit port skew | budget 0.3 ns; at most 0.5 ns | 0.195 ns; 0.293 ns | 0.197 ns; 0.292 ns | `make check-clock-tree`; sign-off clocks |
| Metal-only change | no cell added, removed, resized or moved; nets rerouted at most 78 | 0, 0, 0, 0; 52 | none | sign-off frozen |
| Base layers, TopVia1 to TopMetal2 | equal to release 2.1's | 30 layers equal | none | `make check-base-layers`, sign-off frozen |
| Mute latency after the write takes effect | 2 to 3 core cycles (interface) | 2 to 3, set and clear | none | bench `burst`, `overflow`, `resets` |
| Playback stop after an overflow | at most 8 core cycles | 8 at most | 6 to 8 | bench `overflow`, `overflow_queue`, extra bench; sign-off goals |
| Static IR drop per rail | <= 3% | 6.70 mV on VDD (0.56%), 4.79 mV on VSS | 6.70, 4.76 mV | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 | 8, 0 | bench `trigger` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles | 10,250 | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 89%, 119.81 mW | 0, 2.000, 89%, 119.79 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | the same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | sign-off mutants |
| DRC and LVS, no waiver | clean | clean | clean | sign-off drc, lvs |
| Cells | about 32,000 (ceiling 64,000) | 25,005 synthesized from the patched RTL; 739,502 um2 placed, the same cells as release 2.1 | 24,952; 739,502 um2 | sign-off size, placement |
| Die | at most 7,546,100 um2 | 7,546,009 um2 | same | sign-off goals |
| Hand-off views | views check passes | PASS; slow link hold model 0.667 against flat 0.666 ns | FAIL, 0.677 against 0.666 ns | `make eco-views-check` |

The setup margin outside the latches fell by 139 ps in func: the worst path
is now the SPI read of LINK_STATE, whose old next state passes the spare mux
that ORs in STOPPED, 0.432 ns with its wire ([runs/eco2.rst](runs/eco2.rst)).

## Status

Releases 2.1 and 2.2 are **not signed off**, because sign-off's routing
top-layer item stays open for both. The pending list is
[signoff/pending](signoff/pending).

Closed in release 2.2:

- the specification of both bits and the mute in its own terms, with its
  latency of 2 to 3 core cycles, in the interface; the release's section in
  the specification with every used spare, its function, net and distance;
  and the integration guide's section with the bits, the chain and the
  masks;
- the RTL, model and bench patches in `eco/`, applied to a copy by `make
  eco-src`; the model's new tests; the bench's new cases in the runs
  `burst`, `resets` and `overflow` of the twelve, each seen failing on a
  scratch fault of the patched RTL ([runs/eco2_bench.rst](runs/eco2_bench.rst),
  review finding R6-1 and R6-2);
- the patch stage: the changed cones read from the two syntheses'
  difference, 14 named spares wired one step a connection, the MUTE flop on
  a free core_clk leaf, stitched between two flops of that leaf and no
  synchronizer (R6-3), 52 nets routed, 0 cells changed, 0 router markers;
- sign-off of `pg_chip_eco2` with the locked limits and its `[frozen]`
  table and goals; the own checks, with the spare check holding the used
  spares to [eco/eco2_spares.txt](eco/eco2_spares.txt) and the base-layer
  comparison of the GDS streams;
- the views check: the slow model's link hold within 1 ps of the flat
  timing, and the report of held clock-path pins on releases 2.0, 2.1 and
  2.2 ([runs/held_clock_pins.rst](runs/held_clock_pins.rst)), which finds
  the select's slew of 0.630, 0.997 and 0.110 ns;
- the LEF of release 2.2 equal to release 2.1's;
- CI builds the patched copy, tests its model and runs `pg_chip_eco2`'s
  lock, design and bench.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool for `pg_chip_150mhz` and
  `pg_chip_eco2`, tried again with sign-off 1.6d on both layouts; the
  command's help says ports count too. The own check `make
  check-signal-layers` reads every routed signal wire and stands in.
- The setup margin outside the latches is 139 ps less than release 2.1's in
  func, on the new STOPPED read. It meets its limit; a full build would put
  the term nearer the register.
- Chain 11, which took the MUTE flop, had 454 flops, so the scan shift stays
  at 455 cycles rather than growing to 456.
- Two held pins of clock-path cells (the BIST clock gate's SCE and GATE)
  still slew above 0.5 ns. They have no arc to the gate's output, so they
  add no latency; the next full build should cap those nets.
- One mutant survives (the trigger pulse's reset), which no pin sequence can
  show.
- The sign-off command allows twelve bench runs, so `spi`, `restart_late`
  and the four overflow runs of the extra bench run in coverage and mutants
  but not in sign-off's gate simulation; `make eco-bench-gate-extra` runs
  them on release 2.2's routed netlist, where 24 of 24 passed.
- The bench does not cover a 0x0002 write that itself ends a datapath
  reset, a mute over an underrun cycle or in capture, or a STOPPED read in
  `overflow_queue`.
- The spare checks do not hold the grid pitch or the cluster count, only
  the 150 um reach and the mix.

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
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out, SRAM clock pairs, spare cells with free loads, held clock-path pins at 0.3 ns |
| `make check-held-pins` | every held select and scan enable of a clock-path cell at 0.3 ns or less at the slow corner, in each mode |
| `make check-base-layers` | for a metal-only change: every base layer of `PATCHED_GDS` equal to `BASE_GDS`'s |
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
