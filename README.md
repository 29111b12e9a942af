# pg_chip: multi-rate pattern timing chip

`pg_chip` turns vector bits from a tester's vector-memory FPGA into eight pin
streams of 275 Mb/s for eight external 4:1 serializers. Bits arrive on a
24-bit source-synchronous link at 100 MHz and are held per channel in a
two-port SRAM. Each channel's resampler places two unit intervals per
137.5 MHz core cycle at a fractional rate that changes from segment to
segment, and the output packer sends four UIs per channel on a 68.75 MHz
forwarded clock. The chip is one flat level with a 91-pad ring in IHP SG13G2,
with nine SRAM macros, memory BIST, full scan and an SPI register port.

![Routed layout](runs/routed_small.png)

The picture is the routed layout of the commit named under Status: the west
column of nine SRAMs, the logic east of it, the empty keep-out in the core's
northeast corner, the TopMetal power grid and the pad ring.

## Targets and results

Figures are from one `make signoff` of commit 2269136 in a clean clone
(42 minutes on 8 threads; excerpt in
[runs/signoff_final.txt](runs/signoff_final.txt)), unless a row names
another run. "Sign-off" means the sign-off command's check of that name.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 200 ps uncertainty | >= 0 in func, bist, shift | 0.000 ns worst (a lockup latch that borrows time); 63 of 63 slack items met in all three modes | sign-off slack |
| Hold at slow and fast, 50 ps uncertainty | >= 0 | 0.048 ns worst (fast corner) | sign-off slack |
| Credit outputs, 3.5 ns output delay at 8 pF | >= 0 | 0.269 ns | sign-off slack |
| Starting utilization after macros, halos and keep-out | 52% | 51.8% at the floorplan | `make check-floorplan` |
| Static IR drop per rail | <= 3% | 5.2 mV, under 0.5% | sign-off ir |
| Trigger to first UI | <= 10 cycles, spread <= 1 | 8 cycles, spread 0 in simulation (9 in silicon when the synchronizer resolves late) | bench `trigger` |
| Functional SRAM paths, setup slack | >= 0.4 ns | buffer read 0.554 ns | `make check-sram-slack` |
| BIST, all nine macros, one run | < 20,000 cycles | 10,250 cycles; passes on the synthesized and routed netlists | bench `bist`, sign-off gatesim |
| Sustained workload | no underrun, 2 UIs per cycle | 0 underrun UIs, 2.000 UIs per cycle, link at 79.9% | bench `workload`, sign-off gatesim |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30, open), 95% (19 of 20) | sign-off mutants |
| DRC and LVS, no waiver | clean | LVS clean; every kit DRC rule and the density rules clean (the check failed only on a stale pending row, since removed) | sign-off drc, lvs |
| Cells | about 32,000 | 24,193 synthesized (22,174 logic cells); 714,487 um2 of cells placed with scan, tree and repair cells | sign-off size, placement |
| Die and core | pad-limited, 52% utilization | die 2,747 x 2,747 um with seal ring; core 1,361.76 x 1,784.16 um | sign-off placement |

## Status

The design is **not signed off**: the sign-off run of commit 2269136 ended
SIGNOFF FAIL (25 passed; failed: drc, on a pending row that no longer
matched; open: mutants, routing, record). RTL freeze is declared at commit
ba00498; an RTL change after it needs a reason from a report, a review or a
failing test. LOOKAHEAD is 6. The hand-off views are built by `make views`.

Closed: the specification, interface and review table; the reference model;
the whole RTL at full size; the testbench with its eleven runs; constraints
for func, bist and shift; the flow from synthesis through placement, clock
trees, routing, fill cells, the routed ECO, GDS with seal ring and fill; CI;
the own checks (scan shift through all 16 chains, four-state reset, SRAM
slack, clock tree, supply electromigration, signal layers), all passing on
that run.

Open, each listed in [signoff/pending](signoff/pending):

- Mutants: 25 of 30 caught against a bar of 26. The five survivors change
  nothing at the pins in functional use (reasons in the pending row).
- Routing top layer: the sign-off command counts the signal ports' bond pads
  on TopMetal2 as wires above Metal5 (a fault of the command for a padded
  chip). The own check `make check-signal-layers` finds no routed signal wire
  above Metal5 and stands in.
- The run record (`runs/signoff.csv`) has not been written with `--record`.
- The keep-out band holds metal fill in its own cell `pg_fill_keepout`, which
  the rule of nothing below TopMetal1 there forbids; without it the density
  windows over the band fail, so this is unresolved.
- The locked limits plan 64,000 cells where the requirements plan about
  32,000; the design has 24,193 synthesized cells.

The pending-row changes after 2269136 (the stale DRC and SRAM slack rows
removed) have not been through a whole sign-off run.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, which also
installs the packages it needs). It runs the reference model's tests, the
sign-off command's lock, design, bench and mutant checks, the flow from
synthesis through scan stitching with its floorplan and constraint checks,
the equivalence proof of the stitched netlist against the RTL, and the early
sign-off run on the placed layout, and ends on a line that counts the passed
and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with pad ring, macro column, power grid, scan, placement |
| `make route` | clock trees, global and detailed routing, fill cells, routed ECO |
| `make gds` | GDS with seal ring and fill, density rules |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make own-checks` | scan shift, four-state reset, SRAM slack, clock tree, supply electromigration |

`build/` holds every result and is not committed; it may be a link to a
folder on a larger disk.

Required tools: the project's sign-off command `signoff`, which judges the
design and is not part of this repository, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow reads the
IHP SG13G2 kit from `$PDK_ROOT` and its platform files from `$FLOW_HOME`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  pad order and the derived sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, frames, credits, SPI and
  registers, complete enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  runs that cover them.
- [runs/](runs/): the runs table (`runs.csv`), a record of each run that
  decided something, sign-off report excerpts and the layout pictures.
