Core supply pads and the ring
=============================

The core ring (TopMetal1 and TopMetal2, 10 um wide, 5 um apart) stands 20 um
inside the pads, and TopMetal1 and TopMetal2 straps (6 um on a 75 um pitch)
run from it across the core, with stacked vias down to the Metal1 rails. Each
SRAM gets Metal5 straps (2 um on a 25 um pitch) across its whole width, which
join its upright Metal4 VDD!, VDDARRAY! and VSS! stripes and reach the
TopMetal1 straps.

First try
---------

The grid generator's own pad connection joined the ring to every pad, since
every pad carries the core supply rails of the ring. With the other pads taken
off the supply nets while the grid was built, it joined none: the VDD pads
offer their core supply on a TopMetal2 landing behind the VSS rail, and the
generator drew no wire to it. The connectivity check then found the ring,
the straps and the 18 supply pins of the SRAMs cut off from the pads, and
failed::

    [ERROR PSM-0069] Check connectivity failed on VDD.

Fix
---

The grid script now draws a link from each of the eight core supply pads,
found by master, to its own ring: a stub on the pad's pin layer (the TopMetal2
landing of a VDD pad, the TopMetal1 rail of a VSS pad) out of the pad, and a
link on the layer that crosses the ring on that edge, with TopVia2 arrays where
link and stub meet and where the link crosses the ring of its net. Links start
5 um clear of the pad, since wide top-metal wires need that spacing.

=======================  ===================  =======================
Check                    Before               After
=======================  ===================  =======================
pads joined to the ring  every pad, or none   the 4 VDD and 4 VSS pads
check_power_grid VDD     failed (PSM-0069)    all shapes connected
check_power_grid VSS     failed               all shapes connected
=======================  ===================  =======================

A later run found cells unpowered in the row just below the keep-out: the
routing obstruction of the keep-out cut the Metal1 rail along its south edge.
Rows now stop one row short of that edge.

A trial static analysis of the placed design, with default activity, pad
power included and the clocks still unbuffered, read 3.44% on VDD and 2.27%
on VSS. The worst VDD node is the link clock multiplexer, which drives the
link clock pins alone until the clock tree is built; 99% of the cells
see under 0.84%. The figure is an estimate and no sign-off result.

Not checked: the current density of the links, and DRC of the grid. These
come with sign-off.
