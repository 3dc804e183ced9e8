The top's two static drop analyses
==================================

In the eighth ``make signoff`` (``make-signoff-4.rst``) the sign-off
command read the top's VDD drop as 1.21% at workload power, and the
project's IR script 0.495% at 1.25 times, about half as much for each mW.
This record compares the two on that run's layout (eea4a4a) and finds where
they part.

Both analyses solve the same grid with the same layer and via resistances
(M7 to M9 at 0.401 ohm a square), and both are fed at the same 700 bump
points on M9. The sign-off command's solve reads each partition at its own
power from the partition's run (17.485 mW), and the script at the
specification's SRAM estimates (14.237 mW at 1.25 times). Both voltage
files give each partition one entry, at its middle (y = 46.257 um), which
is compared below.

======================================  ==================  ===================
VDD, layout of eea4a4a                  sign-off command    project script
======================================  ==================  ===================
power of the top                        146 mW              121.6 mW (1.25x)
worst drop                              8.44 mV             3.47 mV
worst node                              ``u_chan5``'s       a row's edge cell
                                        entry               at the west end
                                                            (35.15, 130.41 um)
drop at ``u_chan5``'s entry              8.44 mV             1.99 mV
drop for each mW there           0.483 mV            0.140 mV
average drop                            0.682 mV            0.862 mV
======================================  ==================  ===================

The average drop for each mW is lower in the sign-off command's analysis,
and the difference is confined to the partitions' entries, where the
sign-off command reads 3.4 times the script's drop for each mW.

The solver builds differ
------------------------

The script runs in the router's own build of the grid solver, and the
sign-off command in the open OpenROAD build. For a diagnostic, not part of
the flow, the unchanged script ran in the open build on the same layout
and inputs::

   ir: stettler_ecc workload power 121.577 mW: logic 7.683 mW at 1.25 times, 0 SRAMs 0.000 mW, 8 partitions 14.237 mW each
   u_chan5,VDD,M1,848.7180,46.2570,0.693043

That is 6.96 mV at the entry, 0.489 mV for each mW, within 1.3% of the
sign-off command's 0.483 mV. The two builds therefore join a hardened
block's current to the grid differently, as the partition's SRAMs showed
(see the plan, "IR drop"), and the project's script and the sign-off
command agree once they run the same build. In that diagnostic the open
build also read 103 mV at one shift string cell at the die's north-west
corner (``u_stagger.shift_string_g3_13``), which neither the sign-off
command's run nor the router's build shows; this record does not explain
it.

The script stays on the router's build, as the flow's tools do. The summed
drop holds 3% per rail by either analysis: by the sign-off command's
figures, 1.25 x (0.56% + 1.28%) = 2.30% on VSS.
