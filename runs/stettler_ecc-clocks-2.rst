Top clock groups balanced on extracted wires
============================================

The clean run on 7a280ad (``make-signoff-1.rst``) missed capture setup at SS
by 12.9 ps on the controller write-data inputs of ``u_chan6``, while func
passed the same paths by 33.0 ps. The two modes time the same tree, so the
difference had to come from the register that the port budgets count from.

Cause
-----

The port budgets count from the top register nearest the mean clock arrival
of the top's own registers. Sign-off's timing reads the partitions as
macros, so only the top's registers enter that mean. With sign-off's
parasitics, read back into a timing session of the routed top at SS, the
top's registers formed two clusters:

==========================================  =============  ==============
Registers                                   count          mid arrival
==========================================  =============  ==============
group 0 (``u_error_counters_low``, ring)    about 1,440    773 ps
group 1 (``u_error_counters_high``, APB)    about 1,560    727 ps
mean of the top's registers                 3,027          749 ps
==========================================  =============  ==============

No register lay within 30 ps of the mean. In func the nearest one was in
group 1 (32.6 ps off), and in capture, where the 114 APB registers join the
core clock, the mean moved by 1.5 ps and the nearest one was in group 0
(31.7 ps off). The input budgets then started 46 ps later in capture::

   func    reference u_apb_core_port.response_data[11]/CLK     0.7781 ns (late)
   capture reference u_error_counters_low.count[6][0][1]/CLK   0.8239 ns (late)
   capture setup/SS   -0.0129 ns  ctl_c6_p0_wr_data[135] to u_chan6

The route stage had set the group strings on the global routes. Those read
the trunks to the partitions of groups 1 to 3 up to 70 ps later than
sign-off's extraction, so the flow saw the two clusters 9 ps apart, with
group 1 the later one, where sign-off saw them 46 ps apart the other way.

Fix
---

After detailed routing the route stage now extracts the wires with the
kit's via resistances, writes the SPEF and reads it back, which gave clock
arrivals within 20 ps of sign-off's. On those parasitics it aligns the
partitions of groups 0 and 1 with their registers again (the strings of the
first alignment are replaced in place), balances the four groups and the
stagger registers, and routes each change in place. The shift strings are
then set on the same parasitics. The route log of the rebuilt top reads::

   clock realign: group 0 partitions 780.8 ps, registers 758.1 ps, 2 cells ahead of the registers, now 3
   clock realign: group 1 partitions 754.2 ps, registers 720.4 ps, -1 cells ahead of the registers, now 0
   clock rebalance: 0 at 782.4 ps, string of 15 cells to 14
   clock rebalance: 1 at 720.4 ps, string of 9 cells to 11
   clock rebalance: 3 at 728.2 ps, string of 1 cells to 2
   clock rebalance: core at 801.3 ps, string of 30 cells to 28
   clock route final SS group 0: ... mean 762.6 ps ... partitions 763.1 758.7 ps
   clock route final SS group 1: ... mean 773.0 ps ... partitions 772.5 781.6 ps
   clock route final SS group 2: ... mean 760.4 ps
   clock route final SS group 3: ... mean 754.6 ps

Results
-------

The top was rebuilt from the clean run's clock tree database (same
partition views) and timed by ``signoff run --only slack``, and the
project's flat timing ran on its final netlist and hand-off SPEF.

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
setup at SS, func (sign-off)           +33.0 ps        +2.3 ps
setup at SS, capture (sign-off)        -12.9 ps        +2.3 ps
hold at SS, func (sign-off)            +0.3 ps         +41.1 ps
hold at FF, func (sign-off)            +13.9 ps        +4.0 ps
output hold at FF (sign-off)           n/a             +25.2 ps
core skew at SS (flat)                 86.4 ps         60.4 ps
smallest stagger gap (flat)            1,004.7 ps      1,003.3 ps
flat setup at SS                       +5.0 ps         +3.8 ps
flat hold at SS, func                  -29.3 ps        -12.0 ps
flat hold at FF, func                  -24.0 ps        -33.6 ps
flat hold at FF, shift                 +10.9 ps        -1.6 ps
=====================================  ==============  ==============

Every mode now counts its budgets from the same cluster, and sign-off's
slack passes in all four modes at all three corners. The margins are thin:
setup is 2.3 ps at the write-data inputs of ``u_chan6`` and hold is 4.0 ps
at the ``rd_ready`` inputs of ``u_chan7``.

What stays open
---------------

The flat timing still misses hold at the partitions' output ports, now
worst at FF (-33.6 ps at ``ctl_c0_p0_rd_data[192]``). The launching register
in ``u_chan0`` (group 0) is taken against the flat mean register, which
sits in ``u_chan2`` (group 1). At FF group 1's partition pin arrives 31 ps
after group 0's, because the groups are balanced at SS by strings of cells
while the trunks of groups 1 to 3 are mostly wire, and cells speed up at
FF where wires do not. The other 30 ps is 5% OCV on the two uncommon
branches. The partition alone keeps at least 49.8 ps of output hold at FF,
so a flat pass would need an output hold budget of about 90 ps in the
partition, about 165 um2 of delay cells on 1,100 outputs, beyond the 8%
hold cell target (7.12% now). Shift hold at FF misses by 1.6 ps at one top
scan input in group 1 (``u_apb_core_port.counter_pc[1]``), where sign-off's
worst shift hold at FF is +15.7 ps. The "before" column of the flat figures
is the third clean run's layout timed by the corrected flat script.
