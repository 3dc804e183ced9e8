ecc_channel: first synthesis and capture depth
==============================================

The full partition RTL was synthesized with ``make synth-ecc_channel`` at the
slow corner with LVT and RVT cells, registers kept under their RTL names and
the functional constraints. The run decided two things: the capture-queue
depth that brings the partition nearest the planned 26,000 cells, and the
outline of the floorplan.

Cell count against depth
------------------------

The depth was changed as a top parameter for the trial builds
(``make synth-ecc_channel CAPTURE_DEPTH=N BUILD=...``), never in the RTL.

=============  ========  ===========  =========  =================
Depth          Cells     Logic cells  Registers  Area (um2)
=============  ========  ===========  =========  =================
16 (RTL)       27,547    27,542       6,411      8,120.6
9              25,935    25,930       5,962      7,881.4
8              25,779    25,774       5,896      7,846.0
=============  ========  ===========  =========  =================

Area includes the 3,990 um2 of the five SRAM macros. Each queue entry costs
about 220 cells between depths 8 and 16, but only 156 from 8 to 9, so the
count does not grow in strict proportion. Depth 9 comes within 65 cells of
26,000, and depth 10 is about 26,150 by the same steps, so 9 is the nearest.
Synthesis reported the 1.0 ns clock met by its own layout estimate at every
depth, with 0 to 2 ps to spare, since it trades spare time for area. The
closing notes of the three logs are kept in ``tools/logs``.

The layout ran at the RTL's default of 16 until the RTL took the new value,
because a flow-only override would part the layout from the RTL that the
testbench and sign-off read. The RTL now sets depth 9.

Outline
-------

The core was sized from the depth-16 build for 52% utilization once routed
(cells, taps and macros over the core):

==============================================  ============
Item                                            Area (um2)
==============================================  ============
Standard cells after synthesis                  4,131
Scan flops in place of plain flops (6,409)      467
Growth to routing, 12% of the scan netlist      552
Taps and end caps                               186
SRAM macros                                     3,990
Total                                           9,326
Core at 52%                                     17,935
==============================================  ============

The core is 134.028 x 133.920 um (2,482 sites by 496 rows, 17,949 um2). The
12% growth sits in the lower half of the 8 to 24% range because the first
placement met the clock with margin, and it is checked against the placed
utilization in the placement record. At depth 9 the same sums give a core of
about 17,340 um2 (131.7 um on a side).

Depth 9 placed
--------------

To see what the smaller queue gives, the depth-9 netlist was placed once in a
scratch copy of the flow with a core of 131.76 x 131.76 um (17,361 um2). It
placed at 49.8% utilization with a setup WNS of +45.5 ps at SS and four chains
of 1,490 flops, and the floorplan check passed. Once the RTL took depth 9,
the outline in ``flow/ecc_channel/settings.tcl`` was set to that size.

Not checked here
----------------

The cell counts come from synthesis and do not include the buffers, clock
tree and hold cells that layout adds.
