stettler_ecc: clock tree balanced by group
==========================================

The top's clock tree feeds the top's 3,000 registers in the west band, the
eight partitions' clock pins along the strip and the stagger logic. The four
stagger gates sit at the root, so each group's tree lies behind its own gate,
and group 3 reaches ``u_chan6`` and ``u_chan7`` up to 1,000 um east. Every run
below starts from the same placed database and the partition's routed views
(registers 204 ps and SRAM taps 125 ps behind the clock pin at SS), and is
timed at SS and FF with 5% OCV on placement parasitics.

Stock tree
----------

Built in one call over ``core_clk`` with a 50 ps skew bound, the tree builder
balanced the gated branches only coarsely and reported the bound as met while
the registers spread over 880 ps. The fence that keeps the top logic in the
west band also kept 24 of its buffers out of the band, in the channels. Mid
arrivals by group, partitions counted with their registers::

   clock stock SS group 0: 1445 sinks on core_clk, mean 951.1 ps, mid 925.3 to 977.3 ps
   clock stock SS group 1: 1559 sinks on core_clk, mean 629.3 ps, mid 620.7 to 880.6 ps
   clock stock SS group 2: 2 sinks on core_clk, mean 874.8 ps, mid 860.4 to 889.2 ps
   clock stock SS group 3: 2 sinks on core_clk, mean 901.6 ps, mid 890.3 to 912.9 ps

Fix
---

The clock tree stage lifts the fence once the cells are placed, gives each
group mux (and gate 0) a BUFx16f root of its own, and builds one tree for
each group net, the core clock's own net, the APB clock and ``tck``. The
groups are then balanced ahead of their gates: each gate hangs on the clock
port through a string of BUFx4 cells, the stagger registers' tree through
another, and three rounds set each string's length from what its cells gave,
aiming at the latest group (group 3, one cell). The APB test clock mux takes
the group 0 tree net that leads the group by the APB tree behind it, so that
in shift the APB registers arrive with the rest of group 0. The finished tree
is kept from repair, which had moved the group means apart by up to 70 ps.
The trunks, 59 nets that reach no register, get a rule of double width and
spacing.

::

   clock tree round 3: group 0 string of 12 cells, 31.3 ps each, mean 766.7 ps
   clock tree round 3: group 1 string of 8 cells, 31.2 ps each, mean 753.5 ps
   clock tree round 3: group 2 string of 5 cells, 30.9 ps each, mean 749.0 ps
   clock tree round 3: group 3 string of 1 cells, 20.0 ps each, mean 750.0 ps
   clock tree round 3: stagger string of 22 cells, mean 745.2 ps

======================================  ==============  ==============
Figure                                  Stock tree      By group
======================================  ==============  ==============
Func skew, mid arrivals, SS             357 ps          50 ps
Func skew, mid arrivals, FF             310 ps          33 ps
Latest group mean at SS                 951 ps          767 ps
Setup WNS at SS                         -235 ps         -57 ps
Hold WNS at SS / FF                     -308 / -225 ps  -101 / -122 ps
Hold cells (share of top cell area)     not repaired    613 (2.0%)
======================================  ==============  ==============

The shift gaps after the tree, latest edge of a group to the earliest
register of the next at SS, are 1,041, 1,031 and 1,024 ps, and 1,181 ps from
group 3 to the next frame's group 0. Counting the partitions' SRAM taps as
the earliest edges, the first three fall to 978, 956 and 949 ps.

What is left
------------

Every remaining setup and hold miss is on a PHY or controller port, which the
top passes straight to a partition pin and may not buffer. The partition's
clock pin and the register that port budgets count from share no clock path
beyond the port, so 5% OCV applies to about 750 ps on each side::

   PORT SS min outputs slack -100.2 endpoint ctl_c7_p0_rd_data[159]
   PORT FF min inputs  slack  -35.2 endpoint u_chan7/ctl_p0_wr_data[86]
   PORT SS max inputs  slack  -56.6 endpoint u_chan7/ctl_p0_rd_ready

The three group clock muxes also show clock gating checks on their selects,
which change only while all four gates are closed. Not checked here: the
routed and extracted figures, which the sign-off run records.
