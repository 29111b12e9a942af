Release 2.2
===========

Release 2.2 is commit bb97c88: release 2.1 with CONTROL.MUTE and
LINK_STATE.STOPPED and the link clock mux's select behind a spare buffer,
made on release 2.1's spare cells on Metal1 to Metal5 and Via1 to Via4
alone (record *Release 2.2: the metal-only change*). It was built and judged
in a clean clone beside the project, with the locked files beside it so
that the lock is compared, by ``make signoff`` (release 2.1,
``pg_chip_150mhz``), then ``make eco-signoff`` (release 2.2,
``pg_chip_eco2``), then ``make eco-views eco-views-check``. The excerpt of
the report is ``signoff_release_2.2.txt``::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 of 9 failed
    setup margin: done, worst slack (ns) outside the latches func 0.241, bist 0.173, shift 3.202, in func and bist and shift at slow
    SIGNOFF OPEN pg_chip_eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    base layers: PASS, 30 layers equal
    own checks: 0 of 10 failed
    setup margin: done, worst slack (ns) outside the latches func 0.102, bist 0.102, shift 3.206, in func and bist and shift at slow
    views check: compare: slow_1p08V_125C link_hold model 0.667 ns, flat 0.666 ns (+0.000)
    views check: compare: fast_1p32V_m40C link_hold model 0.807 ns, flat 0.806 ns (+0.000)
    views check: PASS, 12 views opened, 12 timing runs

Release 2.1's part rebuilt its layout byte for byte: the final DEF
(``3386b4c3``), the final netlist (``c61cbe9c``) and ``1_synth.v``
(``9736edf9``), which ``make check-release-base`` held to the release run's
sums before the patch (``release base: final DEF, netlist and synthesis
equal release 2.1's``), and its record check passed 23 of 23. The patch
stage then gave the layout of the recorded run byte for byte: final DEF
``0f482de3``, final netlist ``8b986e0e`` and the patched synthesis
``82ab9697`` have the same sums in the clone and in the working build. The
synthesis difference found the same 6 changed inputs, and the stage used the
committed table's 14 spares and routed 52 nets, changing no cell.

Neither release is signed off. The one open item of each is sign-off's
routing top-layer item, which counts the 75 signal ports' bond pads on
TopMetal2 as wires above Metal5. The own check ``make check-signal-layers``
stands in and passed for both layouts.

Results of release 2.2
----------------------

``pg_chip_eco2`` passed 30 checks. Against the recorded run its record
check now compared the figures and passed 25 of 25, so every figure of the
record *Release 2.2: the metal-only change* held in the clean clone: frozen
12 of 12 (0 cells added, removed, resized or moved, 52 nets rerouted
against a goal of 78), hold 0.070 ns, credit outputs 0.232 ns, IR drop
6.70 mV, power 119.81 mW, DRC and LVS clean, coverage 99.7% of lines and
branches, mutants 29 of 30 and 20 of 20. The own checks passed 10 of 10,
among them the scan shift through 16 chains (chain 11 with the MUTE flop in
455 cycles), the spare check against ``eco/eco2_spares.txt`` and the
base-layer comparison of the two streams.

The views check passed. The slow model's link hold is 0.667 ns against
0.666 ns flat, where release 2.1's was 0.677 against 0.666 ns, and the fast
model's 0.807 against 0.806 ns. The LEF written from release 2.2's layout in
the clone is release 2.1's byte for byte (release 2.1's written by ``make
views`` in the working build from the same layout), and
``scripts/compare_lef.py`` passed on it.

Not run
-------

Releases 1.0, 1.1 and 2.0 were not rebuilt in this run. Release 2.0 was
rebuilt from e93188a for the held-pin report only (record *Held pins of
clock-path cells*).
