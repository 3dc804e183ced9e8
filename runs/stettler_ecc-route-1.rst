stettler_ecc: groups balanced again on the global routes
========================================================

The clock tree balances the four groups on placement wires. On the global
routes the groups came apart again, group 1 by 70 to 110 ps, and hold repair
then paid for the difference on the response ring, where each hop from
partition 2g + 2 to 2g + 1 runs between two groups. On the first routed top,
repair at global route put 2,658 hold cells on 300 ``rsp_out`` to ``rsp_in``
nets, and the final database held 3,135 hold cells, 8.60% of the top's own
cell area against the 8% target.

Fix
---

The routing stage measures the group means again on the global routes and
corrects each delay string once, aiming at the mean of the groups and the
stagger registers, so that the latency does not grow. It then repairs setup
at SS and hold at both corners, and routes the changed cells incrementally::

   clock rebalance: 0 at 800.5 ps, string of 13 cells to 13
   clock rebalance: 1 at 870.1 ps, string of 8 cells to 6
   clock rebalance: 2 at 794.7 ps, string of 5 cells to 5
   clock rebalance: 3 at 790.4 ps, string of 1 cells to 2
   clock rebalance: core at 766.4 ps, string of 21 cells to 22

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Hold cells at global route        2,658           146
Hold cells in the final top       3,135           768
Hold cell share of cell area      8.60%           2.46%
================================  ==============  ==============

That run left the partitions of group 0 60 ps behind the group's registers
and those of group 1 30 ps ahead, because the routes slow the long branches
to the partitions more than the placement wires did. The routing stage now
first aligns the partitions of these two groups with their registers, with a
string ahead of whichever side is early, and then balances the groups::

   clock align: group 0 partitions 859.9 ps, registers 800.4 ps, 2 cells
   clock align: group 1 partitions 837.0 ps, registers 870.1 ps, 1 cells

================================  ==============  ==============
Figure                            Groups only     Also aligned
================================  ==============  ==============
Func skew, mid arrivals, SS       103.3 ps        50.5 ps
Func skew, mid arrivals, FF       62.2 ps         43.3 ps
Shift gap 0 to 1, registers, SS   996.9 ps        1,057.8 ps
Shift gap 2 to 3, registers, SS   1,022.0 ps      1,000.9 ps
Setup WNS at SS                   -46.9 ps        -32.0 ps
Hold WNS at SS / FF               -123.4 / -112.5 -114.5 / -111.2 ps
Hold cell share of cell area      2.46%           3.49%
================================  ==============  ==============

The rest of the routed top, on global-route wires: overflow 0 (M5 18.2%
used, most of any layer), 16 router markers, shift gaps at SS of 1,057.8,
1,029.4, 1,000.9 and 1,137.7 ps from registers to registers, and 1,025.3,
948.9, 920.5 and 1,057.2 ps when the partitions' SRAM taps count as the
earliest edges.

All 16 router markers are M5 spacing at two partition pins,
``phy_p0_wrecc[16]`` and ``phy_p1_wrecc[8]``, in every copy::

   violation type: Metal Spacing
   	srcs: net:phy_c0_p1_wrecc[8] inst:u_chan0
   	bbox = (155.1600, 4.3200) - (155.2200, 4.4040) on Layer M5

A straight M5 wire from the port into the pin gives the same marker. Inside
the partition, these two pins' nets drop to M4 within 0.25 um of the edge,
and the abstract draws that via as part of the obstruction beside the pin.
The fix belongs to the partition's pins or abstract.

The setup miss left at SS (-32 ps) and the hold misses up to -111 ps in the
gated clock group are the clock gating checks on the selects of the three
group clock muxes, which switch only while every gate is closed and want an
exception in the constraints. The other hold misses, up to -114.5 ps, are on
PHY and controller ports, which the top may not buffer. Not checked here:
extracted timing, which sign-off runs.

The picture ``stettler_ecc-route.png`` is the routed top as
``make final-stettler_ecc`` draws it into ``build/stettler_ecc/final.png``.
