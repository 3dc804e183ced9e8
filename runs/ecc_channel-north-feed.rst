Partition static drop with the north third fed from both ends
=============================================================

Every partition run so far missed the static drop limit by a few percent of
it, always in the north third, where M6 is left to the strip's routes::

   FAIL  ir  drop/VDD: 0.511 % (at most 0.5), 3.58 mV at
             clkbuf_4_7__f_core_clk (86.589, 116.91)
             drop/VSS: 0.51743 % (at most 0.5), 3.62 mV at
             clkbuf_leaf_44_core_clk (90.342, 115.56)

The band ran from 88.4 um to the north edge of the die, so the cells under
it drew their current down M5 straps fed from the south end alone, about
44 um of strap from the last M6 pair. The three earlier attempts
(``ecc_channel-ports-1.rst``) added or widened M5 straps. Both grids that would
have lowered the drop enough overflowed the global route.

Fix
---

The band keeps its height, a third of the core, and its place at the same
height in all eight partitions, but it now ends 2.7 um below the core's north
edge (85.7 to 129.6 um). The power grid's regular M6 pitch then puts one M6
pair at 130.65 and 131.04 um, above the band, with supply pins at both side
edges. The M5 straps under the band are fed from both ends, which divides the
longest current path by two. Nothing else of the grid changed, and the
floorplan check now finds the band below that pair.

Result
------

The change was first built in a clone and judged with the sign-off command's
power and static drop checks alone (``--only power,ir``)::

   PASS  ir  drop/VDD: 0.44414 % (at most 0.5), 3.11 mV at
             g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.48)
             drop/VSS: 0.44757 % (at most 0.5), 3.13 mV at
             g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.096)
   figures: power_mw=17.516

=========================  ===============  ===============
Figure                     Before           After
=========================  ===============  ===============
static drop, VDD / VSS     0.511 / 0.517%   0.444 / 0.448%
worst place                north third      p0 64x28 SRAM
global route overflow      0                0
router's DRC markers       0                0
setup slack after routing  +23.5 ps         +10.3 ps
=========================  ===============  ===============

The worst place is now the west 64x28 SRAM's supply pins, the place that
the SRAM straps of ``ecc_channel-ports-1.rst`` had already brought below the
limit. The setup figures are the router's own, on its extraction after
detailed routing. The whole sign-off of the partition with this grid is in
``make-signoff-2.rst``.
