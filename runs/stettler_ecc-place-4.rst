stettler_ecc: delay steps kept through placement
================================================

The first look at the placed top ahead of the clock tree found the shift-only
delay steps gone. Each ``delay_step`` is a string of two HB4xp67 and one
HB3xp67 that synthesis keeps as the RTL instantiates it. Setup repair at
placement took them for spare buffers on a clock path that func mode never
times (the delayed mux legs are cut there), removed 15 of the 18 cells and
resized the first cell of each step to BUFx2. The check written for this stops
the placed database::

   Error: stagger: 18 faults in the delay steps, first: u_delay_g1_s0.u_buffer_0 is BUFx2_ASAP7_75t_R

With the delay steps gone, every group in shift would be clocked one core
period after the one before, with no margin for OCV across the group trees.

Fix
---

The floorplan marks the 18 delay cells, the nets inside each string and the
three group clock muxes as don't-touch. The mux outputs are left free, since
the group trees start there. Placement ends with the same check, which now
reports all six steps in place, and the clock tree and routing stages repeat
it.

======================  ==============  ==============
Figure                  Before          After
======================  ==============  ==============
Delay cells in place    3 of 18         18 of 18
core_clk WNS            +72.1 ps        +48.1 ps
Top cells placed        15,705          15,738
======================  ==============  ==============

The 24 ps of core_clk slack that went with the fix is on the ICG enable path
of group 3, which ideal clocks time against the root and which the clock tree
sets anew. Not checked here: the shift timing itself, which needs the tree.
