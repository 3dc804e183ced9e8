stettler_ecc: shift legs of buffers, set on extracted wires
============================================================

The shift gaps, from the latest clock edge of a group to the earliest of the
next at SS with OCV, came to 1,001 ps at the registers but only 916 ps from
group 1 to group 2 once the partitions' SRAM taps count. The four gaps add up
to the 5 ns frame less the spread of each group, so no share of the delay
between the groups could lift all four: on sign-off's extraction of the
previous top they summed to 4,005 ps with the taps, and any delay moved
between groups costs its own spread.

Each group's spread is mostly the early and late arrival of a path of 0.6 to
1.4 ns. The delay steps' HB4xp67 and HB3xp67 cells, with their slow edges,
differed by about 20% between the early and the late analysis, against about
12% for BUFx4. Nine cells in series behind group 3's gate, swapped in a
timing session on the previous top's extraction::

   original                 early 598.6 late 715.5 span 116.9 ratio 1.195
   BUFx4_ASAP7_75t_R        early 270.1 late 303.9 span 33.8 ratio 1.125
   BUFx4_ASAP7_75t_L        early 208.2 late 234.0 span 25.9 ratio 1.124

Fix
---

The clock tree stage resizes the delay steps' cells to the buffer of the
group balancing strings, BUFx4 in LVT on the last top, and puts a string of
the same buffers behind the last step of groups 1 to 3, ahead of the mux leg
that only shift selects, so func and capture never see it. The steps keep
their cells and names. The strings are set for the widest smallest gap on a
linear model from the measured gaps (one LVT cell moves a group about 23 ps
early and 26 ps late), each string by up to eight cells a round, three rounds
on placement wires, once more on the global routes, and once on the extracted
wires after detailed routing, where the changed strings are routed again in
place. The extracted wires widen the
wrap from group 3 to group 0 by up to 60 ps over the global routes, which the
earlier rounds cannot see. The routing stage's last rounds::

   shift strings round 1: cells 22.9 ps early, 25.6 ps late, changes 0 1 2 for a smallest gap of 1017.7 ps
   shift strings routed: gap from group 0 1069.4 ps at registers, 1017.4 ps with SRAM taps
   shift strings routed: gap from group 1 1110.3 ps at registers, 1038.8 ps with SRAM taps
   shift strings routed: gap from group 2 1096.2 ps at registers, 1024.7 ps with SRAM taps
   shift strings routed: gap from group 3 1073.5 ps at registers, 1018.7 ps with SRAM taps

The strings end at 8, 15 and 24 cells, 65 cells in the three shift legs with
the steps'. Sign-off's extraction, timed with the shift constraints and the
partitions' insertion from their views at a 30 ps clock slew, gives at SS
(the middle column is a first rebuild with RVT strings of 4, 9 and 15
cells):

==========================  ==============  ==============  ==============
Gap, with SRAM taps         Previous top    RVT strings     LVT strings
==========================  ==============  ==============  ==============
group 0 to 1                1,020.7 ps      1,033.7 ps      1,033.4 ps
group 1 to 2                927.6 ps        1,012.2 ps      1,042.3 ps
group 2 to 3                944.4 ps        1,059.5 ps      1,022.3 ps
group 3 to group 0, next    1,112.0 ps      1,024.5 ps      1,014.8 ps
Sum of spreads              995.3 ps        870.0 ps        887.2 ps
==========================  ==============  ==============  ==============

At the registers alone the gaps are 1,073.7, 1,012.4, 1,029.2 and 1,176.5 ps
before and 1,101.1, 1,113.9, 1,093.9 and 1,067.2 ps on the last top. The
partition's new views put its SRAM taps 10 ps later and its registers 4 ps
earlier behind the clock pin, which accounts for about 54 ps of the lower
spread, and the buffers for the rest.

The project's flat timing of the last top, with the partition's routed
netlist and parasitics in place of its views, passes all four gaps::

   FIGURE stagger_g0_g1_ps 1015.7
   FIGURE stagger_g1_g2_ps 1039.5
   FIGURE stagger_g2_g3_ps 1024.9
   FIGURE stagger_g3_g0_ps 1015.1

Sign-off's equivalence and RTL checks pass on the rebuilt tops with the
resized steps and the strings. The planted stagger fault of the flat check
makes group 1's step cells BUFx2, which now moves group 1's edge by a few ps
rather than 150 ps, so the fault no longer takes the gap from group 0 to 1
under 1 ns and needs another change to be seen.
