The 150 MHz part on main
========================

Adding the deep-buffer derivative changed the RTL that the 150 MHz part is
built from. With ``BUFFER_WORDS`` of 256 every width, the read latency, the
BIST schedule and the ID keep their release 3.0 logic, but the buffer macro
now stands in the generate block that picks it, so its instance is
``u_buffer/g_macro.u_macro`` where release 3.0 had ``u_buffer/u_macro``. No
form of a conditional instance keeps the old name, so main's synthesis of
``pg_chip`` is not release 3.0's byte for byte. This record shows that it is
release 3.0's logic and layout.

Synthesis
---------

Main's synthesis of ``pg_chip`` (sha256 48eb94ae, at 1766061 and unchanged
through 0ce390b and the later RTL commits) differs from release 3.0's
(82ab9697) in 16 lines, the eight macro instance lines of each. The
equivalence checker proves the two netlists equal register by register
(``tools/eqcheck/netlists.sh``, mode strict)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, ...; boxes, compared at their pins alone: 9

The script was seen to give no proof (exit 2) on a copy of release 3.0's
netlist with two address bits of one buffer macro swapped.

Layout
------

The layout was rebuilt from main at 0ce390b in a clean clone beside the
project (``make gds route``, 21 minutes). Its final DEF (d5ec9c88) differs
from release 3.0's (8f9ac220) only in names: with ``g_macro.u_macro`` read
as ``u_macro`` in the macros and in the names that the flow derives from
them (tie cells and the macro clock buffers), it is release 3.0's final DEF
byte for byte (sha256 8f9ac220).

Sign-off
--------

A whole sign-off of ``pg_chip_150mhz`` on that layout (``make PART=150mhz
signoff``, 27 minutes) ended as release 3.0's did::

    SIGNOFF OPEN pg_chip_150mhz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Its record check passed 25 of 25 figures against release 3.0's recorded run,
the own checks failed 0 of 10, and setup outside the latches was 0.264,
0.264 and 3.220 ns in func, bist and shift, as in release 3.0. The excerpt is
in ``runs/signoff_150mhz_main.txt``. This run used the testbench of 0ce390b,
before the bench learned the deep part, so the bench of the release commit
is still to be run in a whole sign-off of this part.

The layout was built again from a clean clone of 02c2c57, after the deep
part's closing rounds had changed the flow scripts and settings (``make
PART=150mhz build/flow/final.def``, 5 minutes). Its final DEF is d5ec9c88
again, so the 150 MHz part's layout did not move with those changes.
