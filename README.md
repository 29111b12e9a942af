# pg_chip: multi-rate pattern timing chip

`pg_chip` turns vector bits from a tester's vector-memory FPGA into eight pin
streams of 275 Mb/s for eight external 4:1 serializers. Bits arrive on a
24-bit source-synchronous link at 100 MHz and are held per channel in a
two-port SRAM. Each channel's resampler places two unit intervals per
137.5 MHz core cycle at a fractional rate that changes from segment to
segment, and the output packer sends four UIs per channel on a 68.75 MHz
forwarded clock. The chip is one flat level with a 91-pad ring in IHP SG13G2,
with nine SRAM macros, memory BIST, full scan and an SPI register port.

![Routed layout of release 1.0](runs/routed_small.png)

The picture is the routed layout of release 1.0: the west column of nine
SRAMs, the logic east of it, the corridor without cells and the empty
keep-out in the core's northeast corner, the TopMetal power grid and the pad
ring.

## Targets and results

Release 1.0 is commit f424283 (tag `release-1.0`). Every figure below comes from its release
run, one `make signoff` in a clean clone (44 minutes on 8 threads; record in
[runs/release.rst](runs/release.rst), excerpt in
[runs/signoff_release.txt](runs/signoff_release.txt), recorded figures in
[runs/signoff.csv](runs/signoff.csv)), unless a row names another run.
"Sign-off" means the sign-off command's check of that name.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns worst (a lockup latch that borrows time); 63 of 63 slack items met in all three modes and corners | sign-off slack |
| Hold at every corner, 50 ps uncertainty | >= 0 | 0.055 ns worst (fast corner) | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.252 ns | sign-off slack |
| Port skew of the credit registers | <= 0.5 ns | 0.376 ns | sign-off clocks |
| Starting utilization after macros, halos and keep-out | 52% | 51.7% at the floorplan (about 54% of the area left once the corridor beside the keep-out is kept free of cells) | floorplan check of the CI run on a clean clone of 36fd15b, the same floorplan |
| Static IR drop per rail | <= 3% | 6.9 mV on VDD (0.57%), 4.8 mV on VSS | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 in simulation | bench `trigger` |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 0.512 ns, table read 1.719 ns | `make check-sram-slack` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 79.9%, 111.3 mW | bench `workload`, sign-off power |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | sign-off mutants |
| DRC and LVS, no waiver | clean | clean: every rule of the kit's deck, density included; LVS of 78,926 instances | sign-off drc, lvs |
| Keep-out | nothing below TopMetal1 | no shape below TopMetal1, fill included; lowest density window over it 32.9% (Metal2, at least 25%) | `make check-keepout`, fill log, sign-off drc |
| Cells | about 32,000 (ceiling 64,000) | 24,193 synthesized (22,174 logic cells), the planned size at LOOKAHEAD 6; 707,342 um2 of cells placed with scan, tree and repair cells | sign-off size, placement |
| Die | at most 7,546,100 um2 | 2,747 x 2,747 um with seal ring; core 1,361.76 x 1,784.16 um | sign-off goals |
| Global route into detailed routing | no overflow | 4 gcell edges over the adjusted capacity by 4 tracks (133 by 141 at commit 2269136) | global route log, routing record |

## Status

Release 1.0 is **not signed off**: its release run ended SIGNOFF OPEN (29
passed; open: routing), and the own checks all passed. The one open sign-off
row is a fault of the sign-off command (below). RTL freeze is
declared at commit ba00498; an RTL change after it needs a reason from a
report, a review or a failing test. LOOKAHEAD is 6.

Closed:

- the specification, interface, review table, integration notes and
  reference model; the RTL at full size; the testbench with its twelve runs,
  which catch 29 of 30 mutants, including a late FPGA that answers the
  restart marker after 40 link cycles;
- constraints for func, bist and shift; the flow from synthesis through
  placement, clock trees, routing, fill cells, the routed ECO and the GDS
  with seal ring and fill; the hand-off views, each opened by the tool that
  reads it (`make views-check`);
- the keep-out: nothing below TopMetal1 in it, fill included, with every
  density window over it met by denser fill around it;
- the pad and lead order for the 100-lead LQFP, checked against the placed
  pads;
- CI (see Building and testing); the own checks (scan shift through all 16 chains, four-state
  reset, SRAM slack, clock tree, supply electromigration, signal layers,
  keep-out), all passing in the release run.

Open:

- Sign-off's routing top-layer item counts the 75 signal ports' bond pads on
  TopMetal2 as wires above Metal5, which a chip with wire-bond pads cannot
  avoid. It stays a pending row of the tool in
  [signoff/pending](signoff/pending). The own check
  `make check-signal-layers` reads every routed signal wire, finds none above
  Metal5, and stands in; it was seen to fail on a DEF with one wire moved to
  TopMetal1 (routing record).
- The global route enters detailed routing with 4 gcell edges over the
  adjusted capacity by 4 tracks, within full capacity, against the aim of
  none. The attempts and figures are in the routing record.
- One mutant survives (the trigger pulse's reset), which no pin sequence can
  show. The release run's one control survivor (mutant 108) is caught since
  the release by a check added to the `resets` run (commit 2c06707, whose own
  bench, coverage and mutant run caught 20 of 20 of the control draw).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench, mutant and coverage checks, the flow
from synthesis through scan stitching with its floorplan and constraint
checks, the equivalence proof of the stitched netlist against the RTL
(`make equivalence`), and the early sign-off run on the placed layout, and
ends on a line that counts the passed and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with pad ring, macro column, power grid, scan, placement |
| `make route` | clock trees, global and detailed routing, fill cells, routed ECO |
| `make congestion-picture` | congestion map of the global route |
| `make gds` | GDS with seal ring and fill, density rules |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make views-check` | opens every view with the tool that reads it and compares its timing with the last sign-off run |
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration, signal layers, keep-out |

`build/` holds every result and is not committed; it may be a link to a
folder on a larger disk. The views are built, not committed.

Required tools: the project's sign-off command `signoff`, which judges the
design and is not part of this repository, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow reads the
IHP SG13G2 kit from `$PDK_ROOT` and its platform files from `$FLOW_HOME`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  pad and lead order and the derived sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI and
  registers, complete enough to verify from.
- [doc/integration.rst](doc/integration.rst): the integrator's and test
  engineer's guide, with the outline, pads and leads, pin timing, test modes
  and bring-up.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
