Partition reshaped to nine to one, with the clock offset in its budgets
=======================================================================

The square partition of the first full pass (132.84 um) gave a top of
1,169.9 x 141.5 um, 8.3 to 1, where the specification asks for about nine
times as wide as tall. The partition keeps its area and becomes 138.78 x
127.44 um (core 137.70 x 126.36 um), and the top derives its die from it:

   die 1219.968 x 136.080 um (8.97 to 1), partitions 138.780 x 127.440 um, channels 9.828 um
   PASS aspect: partition 138.78 x 127.44 um gives a top of 1220.0 x 136.1 um, 8.97 to 1, allowed 8.55 to 9.45
   FAIL aspect: partition 132.84 x 132.84 um gives a top of 1171.6 x 141.5 um, 8.28 to 1, allowed 8.55 to 9.45

The second line is the floorplan check on the placed partition, the third the
same check on a copy of it with a square die (``make
check-floorplan-aspect-fault-ecc_channel``, which CI now runs). The same
builds also carried the clock offset term of the boundary budgets (see the
plan, "Read-path budget"). Each row below is a full partition build to GDS
on this machine, 6 threads, about 7 minutes each.

Congestion
----------

The wider partition raised horizontal demand in the north third, where M6
is left to the strip. With the square outline's reserves the global route
left single gcells a track over, each time in another place as the netlist
moved:

=================================================  ========  ====================================
Reserves kept (M2 / M3 / M4)                       Overflow  Place
=================================================  ========  ====================================
20% / 10% / 15%, stock rip-up                      1         M3 beside the p0 data SRAM's corner
20% / 10% / 15%, 100 rounds of rip-up              1         same gcell, same usage
20% / 5% / 15%                                     1         M4 at (27.4, 87.2), north third
20% / 5% / 10%                                     0 or 1    M2 at (65.0, 108.9) in one build
15% / 5% / 10%                                     0         final routes: M2 22.3%, M3 36.0%,
                                                             M4 34.8%, M5 37.9%, M6 23.7%
=================================================  ========  ====================================

A region adjustment on M3 beside the SRAM corner was also tried and gave 13
overflowing gcells, so it was taken out. Every build that reached detailed
routing ended with 0 markers. The tightest area stays the p0 data SRAM's
pin-side corner on the south band (115% of what detailed routing can fill).

Hold cells and the input window
-------------------------------

With the offset term the controller write-data inputs took 605 ps outside
and still 70 ps of early data. The hold repair met that at FF with two
HB4xp67 per input, which take 240 ps at SS, and the register behind the
write-path input gate is clocked 48 ps ahead of the partition's mean. The
sign-off command then missed setup::

   fail setup/func/SS: -0.007051 ns (at least 0), ctl_p0_wr_data[20] to g_pc[0].u_write_path.input_data[20]$_DFF_P_/D; 35 of 12619 endpoints miss

and the hold cells took 8.8% of the cell area against the 8% target.

==========================================  ==========  ===========
Build                                       Hold cells  Note
==========================================  ==========  ===========
square, old budgets (``make-signoff-3``)    7.12%       reference
square, offset term                         8.17%
wide, offset term, four delay cells         8.83%
wide, HB3 and HB4 only                      9.00%       larger cells overshoot
wide, route hold margin 5 ps                8.49%       kept
wide, input offset 10 ps instead of 25      8.46%       not the cause
wide, inputs 45 ps early                    7.25%       kept
==========================================  ==========  ===========

The input offset made little difference, so the padding came from the hold
allowance. That allowance (70 ps) was the SS figure of the first top
layout. Hold binds at FF, where the delay cells give a third of their SS
delay and the top's tree is about 450 ps to each side, so 5% OCV asks for
45 ps. The top built on the 70 ps partition with the partitions aimed level
kept more than 26 ps of hold at every partition input at FF (its 15 worst
hold paths at FF were all inside the top). With
45 ps the partition's sign-off timing passes::

   PASS  slack        84 of 84 items passed
   figures: period_ns=1 setup_slack_ns=0.020774 hold_slack_ns=0.008891

and its route ends at 52.9% utilization, 7.25% hold cells.

The top on the 70 ps partition
------------------------------

Two tops were built on the 70 ps partition, with the partitions aimed
12.5 ps ahead of the top's registers and level with them. Sign-off's timing
of the top (``signoff run --only slack``) missed setup at the controller
write-data inputs in both:

==============================  ===========  ==========
Partitions aimed                Setup (SS)   Hold
==============================  ===========  ==========
12.5 ps ahead                   -15.9 ps     +8.8 ps
level                           -17.0 ps     +14.7 ps
==============================  ===========  ==========

The failing paths count from ``u_stagger.capture_armed`` (808.7 ps at SS),
the top register nearest the mean, against a partition clock pin at
478.5 ps and that partition's own setup of 134.3 ps, which held the padded
input path. The 45 ps partition takes about 75 ps of that padding out at
SS. Its top is the one built by the next ``make signoff``.

.. image:: ecc_channel-final.png
   :width: 400

The routed partition at 45 ps, 138.78 x 127.44 um.
