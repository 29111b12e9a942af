Pad ring pitch and die size
===========================

The ring holds 26 slots on each edge between 180 um corners. With the pads
abutting on an 80 um pitch the ring would be 2,440 um on a side. The kit's DRC
deck was run on a short row of pads (IOPadIn, IOPadVdd, IOPadVss, IOPadIOVdd,
IOPadIOVss, IOPadOut30mA, IOPadIn) laid three ways: abutting, with a 1 um I/O
filler between neighbours, and with a 5 um filler. Density and the extra rules
were left out.

=============  ================================  ==================================
Row            Violations                        Cause
=============  ================================  ==================================
abutting       82 Cnt.b, 12 metal1_pin_Offgrid   contacts of neighbouring pads too close
1 um filler    12 metal1_pin_Offgrid             pin labels inside the pad cells
5 um filler    12 metal1_pin_Offgrid             pin labels inside the pad cells
=============  ================================  ==================================

The Cnt.b markers stand on the shared edge at x = 80 um, where the input pad
meets the VDD pad. A 1 um filler (sg13g2_Filler200) clears them, and a wider
gap gains nothing. The off-grid pin markers come from the pad cells themselves
and are the same in all three rows.

Decision
--------

The pads stand on an 81 um pitch, so a 1 um filler parts every pair of pads
and each supply pad sits between fillers. The die is then sized as below.

==========================================  ==========
Part                                        Size (um)
==========================================  ==========
corners, 2 x 180                            360
26 slots of 81 um                           2,106
closing filler at the last slot             1
ring side                                   2,467
bond pads outside the ring, 2 x 70          140
seal ring margin, 2 x 70                    140
die side                                    2,747
==========================================  ==========

The bond pads (bondpad_70x70) are placed outside each pad, as the kit's flow
does. The seal ring itself is not drawn yet. The 13 filler slots of the pad
order hold I/O fillers.

Not checked: the whole ring with its corners was not run through DRC, and the
row above covers one neighbour pair of each supply pad kind only.
