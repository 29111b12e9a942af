First ECO: playback stops at an overflow
========================================

Release 1.0 leaves what the serializer pins show after an overflow
unspecified until a datapath reset. An overflow comes only from a credit error
of the FPGA, but until software sees the interrupt and resets the datapath
every channel could drive vectors of a damaged stream into the device under
test. From this ECO on, every ``ser_data`` bit is 0 and ``ser_valid`` low from
a fixed latency after the overflow until the next datapath reset, as
*Pattern timing chip interface*, section Overflow, states.

The change is made on release 1.0's routed database, as on a block that has
been handed off. The RTL change is ``eco/rtl.patch``: a register
``playback_stopped`` in the output packer, set by the overflow event that
already drives STATUS.OVERFLOW and cleared by the core datapath's reset, and
the serializer's output registers loading 0 while it is set.

Estimate
--------

This estimate was written before the first run of the ECO stage.

The synthesized netlist of the patched RTL gives the changed registers' cones:
``ser_data[31:0]`` and ``ser_valid`` each take one gate between their old data
and the stop (26 ``and2``, 6 ``nor2b`` and one ``nor2`` for ``ser_valid``,
with an inverter of ``word_valid``), and ``playback_stopped`` takes a ``nor2``
of the two overflow flags, a ``nand2`` and an inverter of its own output. The
old registers took their data straight from ``word`` and ``word_valid``, so
the change leaves no gate dead.

======================================  ========  ================================================
Cells added                             Estimate  Why
======================================  ========  ================================================
stop register, a scan flop              1         new register
cone gates                              37        copied from the new netlist, buffers left out
buffers of the stop net                 8         34 loads from the south to the north edge of
                                                  the core, at most 8 a buffer
hold delay cells                        10        the serializer registers' clock arrives late,
                                                  and each of their data inputs already needs one
total                                   56
======================================  ========  ================================================

Fill cells give way to the new cells and are put back in the gaps; sign-off's
frozen check counts no fill cell.

======================================  ========  ================================================
Nets routed again                       Estimate  Why
======================================  ========  ================================================
old data nets of the 33 registers       33        each now ends at a new gate instead of the
                                                  register
new data nets of the 33 registers       33        from the new gate to the register
stop net and its buffered branches      10
stop register's data cone               3
overflow flags, ``word_valid``          3         one more load each
stop register's clock, reset and scan   5         a leaf of the core clock tree, a reset
                                                  branch, the scan enable branch, and the
                                                  chain split in two
hold delay cells                        10
total                                   97
======================================  ========  ================================================

The ECO's own goals in its sign-off configuration allow half again: 84 cells
added and 145 nets routed again.
