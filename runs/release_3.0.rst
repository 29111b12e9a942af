Release 3.0
===========

Release 3.0 is commit bc2a7fb: the next full build of the 150 MHz part, with
release 2.2's MUTE and STOPPED in the RTL, every held pin of a clock-path
cell driven by a buffer beside its cell, and spare clusters inserted afresh
(record *Release 3.0 build*). It was built from scratch and judged in a
clean clone beside the project, with the locked files beside it so that the
lock is compared, by ``make signoff`` and then ``make views views-check``.
The excerpt of the report is ``signoff_release_3.0.txt``::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    held: PASS, 53 held pins, 0 above 0.3 ns, 0 of them with an arc to the clock output, in build/checks/held_pins/func.txt
    held: PASS, 52 held pins, 0 above 0.3 ns, 0 of them with an arc to the clock output, in build/checks/held_pins/bist.txt
    held: PASS, 53 held pins, 0 above 0.3 ns, 0 of them with an arc to the clock output, in build/checks/held_pins/shift.txt
    own checks: 0 of 10 failed
    setup margin: done, worst slack (ns) outside the latches func 0.264, bist 0.264, shift 3.220, in func and bist and shift at slow
    views check: compare: slow_1p08V_125C link_hold model 0.504 ns, flat 0.505 ns (-0.000)
    views check: compare: typ_1p20V_25C link_hold model 0.668 ns, flat 0.666 ns (+0.001)
    views check: compare: fast_1p32V_m40C link_hold model 0.772 ns, flat 0.772 ns (+0.000)
    views check: PASS, 12 views opened, 12 timing runs
    OPEN  routing      4 of 5 items passed, 353 s
    PASS  record       25 of 25 items passed, 0 s

The clean clone rebuilt the layout of the recorded run byte for byte: the
final DEF (``8f9ac220``), the final netlist (``79434ba2``) and ``1_synth.v``
(``82ab9697``) have the same sums as in the working build and in the clone
of 18867f0 that made the record. The synthesis is also release 2.2's patched
synthesis byte for byte, so the fold wrote the same logic as release 2.2's
RTL patch.

Release 3.0 is not signed off. Its one open item is sign-off's routing
top-layer item, which counts the 75 signal ports' bond pads on TopMetal2 as
wires above Metal5. It was tried again on this layout with sign-off 1.6d
and is unchanged. The own check ``make check-signal-layers`` stands in and
passed.

Results
-------

The sign-off command passed 29 checks, with the record check comparing the
figures against the recorded run and passing 25 of 25, so every figure of
the recorded run held in the clean clone. The own checks passed 10 of 10,
among them the held-pin check in func, bist and shift (53, 52 and 53 pins,
none above 0.3 ns), the scan shift through 16 chains of 454 to 455 cycles,
and the spare check with the cluster count and pitch. The views check
passed with no hand fix: the model's link hold is 0.504 ns against 0.505 ns
flat at the slow corner and 0.772 against 0.772 ns at the fast corner. The
LEF written in the clone is release 2.2's byte for byte, and
``scripts/compare_lef.py`` passed on it.

=====================================  ============  ============  ============
Figure                                 Release 3.0   Release 2.2   Release 2.1
=====================================  ============  ============  ============
setup outside the latches, func        0.264 ns      0.102 ns      0.241 ns
setup outside the latches, bist        0.264 ns      0.102 ns      0.173 ns
setup outside the latches, shift       3.220 ns      3.206 ns      3.202 ns
hold, every corner                     0.066 ns      0.070 ns      0.070 ns
credit outputs, slow                   0.265 ns      0.232 ns      0.229 ns
SRAM buffer read                       1.074 ns      1.075 ns      1.078 ns
SRAM table read                        1.199 ns      1.082 ns      1.081 ns
SRAM port B inputs                     2.165 ns      3.833 ns      3.834 ns
SRAM table inputs                      4.158 ns      3.574 ns      3.575 ns
SRAM buffer write                      4.715 ns      5.335 ns      5.333 ns
resampler loop                         0.402 ns      0.518 ns      0.517 ns
core_clk skew, slow                    0.239 ns      0.195 ns      0.197 ns
credit port skew, slow                 0.351 ns      0.293 ns      0.292 ns
IR drop, VDD and VSS                   6.77, 5.08    6.70, 4.79    6.70, 4.76
                                       mV            mV            mV
power                                  118.73 mW     119.81 mW     119.79 mW
cells synthesized                      25,005        25,005        24,952
placed cell area                       742,122 um2   739,502 um2   739,502 um2
utilization without, with spares       52.3, 53.4%   52.2, 53.4%   52.2, 53.4%
held pins, slowest slew                0.059 ns      1.184 ns      0.997 ns
DRC, LVS                               clean         clean         clean
views check                            PASS          PASS          FAIL
link hold, model / flat, slow          0.504 /       0.667 /       0.677 /
                                       0.505 ns      0.666 ns      0.666 ns
link hold, model / flat, fast          0.772 /       0.807 /       within 2 ps
                                       0.772 ns      0.806 ns
=====================================  ============  ============  ============

The four losses over 50 ps against release 2.1 (SRAM port B inputs and
buffer write, the resampler loop and the credit port skew) have their causes
in *Release 3.0 build*. None falls below its limit. Setup outside the
latches is back above release 2.1's in func and bist: the worst path is the
credit outputs again, since the STOPPED read is placed by the flow.

Other runs
----------

=====================================  =====================================
Run                                    Result
=====================================  =====================================
``make bench-6650`` (RTL, bench of     18 of 18
a8b3d14)
``make bench-seeds`` (RTL, seeds 2     72 of 72 (71 of 72 before the bench's
to 5)                                  stale-flag fix, *Testbench cases for
                                       MUTE and STOPPED in the locked runs*)
``make bench-gate-extra`` (routed      24 of 24, overflow stops of 6 to 7
netlist ``79434ba2``)                  cycles
LEF against release 2.2's,             PASS, byte for byte
``scripts/compare_lef.py``
=====================================  =====================================

Not run
-------

Releases 1.0 to 2.2 were not rebuilt for this release. The held-pin check on
release 2.1's layout was run on the working build of that release, made by
main's flow before the fold.
