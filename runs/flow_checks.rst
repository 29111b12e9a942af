Checks that stop the flow
=========================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an open supply pin, and
the floorplan check must fail on a bad layout. Each was provoked once on the
design as it stood.

==================================  ==========================================  ====
Fault put in                        What the flow printed                       Exit
==================================  ==========================================  ====
clock-only constraints              ``Warning: There are 7390 unconstrained     2
                                    endpoints.`` then ``Error: unconstrained
                                    endpoints or unclocked registers remain``
a false path to a missing register  ``[WARNING STA-0363] pin                    1
                                    'u_core/u_link_rx/no_such_register/D' not
                                    found`` then ``Error: 2 warnings ... of
                                    objects that a query did not find``
buffer channels of 250 um           ``Error: macro ... g_channel[6] ... lies     2
                                    outside the core``
buffer 3 turned to R180             ``Error: macro ... is turned to R180``,      1
                                    off the row grid and outside the core
one VDD pin disconnected            ``Error: supply pin ... _416_/VDD has no     1
                                    net``
buffer 7 moved into the keep-out    ``FAIL  keep-out holds no cell or macro``    1
in the placed DEF                   and ``FAIL  9 macros, all R0 or MX``
==================================  ==========================================  ====

The first three went through make with other settings in a scratch build
folder, the next two through the global placement script on an edited
database, and the last through ``scripts/check_floorplan.py`` on an edited DEF.
The grid check was also seen to fail while the supply pads had no links
(see the power grid record).
