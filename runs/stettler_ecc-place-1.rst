stettler_ecc: first placement on the partition's views
======================================================

The top netlist (13,890 cells from synthesis, the partition as a black box)
was taken through ``make place-stettler_ecc`` with the views that the
partition flow wrote from its first placement: a 135.108 x 135.0 um abstract
and its slow Liberty. Clocks are ideal, with the functional constraints'
uncertainties and 5% derates, at the slow corner.

Setup failed by 272 ps, all of it on ports that the top passes straight to a
partition pin::

   Startpoint: u_chan6 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: phy_c6_p0_wrdata[151] (output port clocked by core_clk)
     36.02  590.11  347.02  347.02 ^ u_chan6/phy_p0_wrdata[151] (ecc_channel)
     15.83   51.89  188.23  535.25 ^ rebuffer7642/Y (BUFx6f_ASAP7_75t_L)
     ...
     47.15   30.23   68.14  740.69 ^ rebuffer8851/Y (BUFx12f_ASAP7_75t_L)
            456.86  150.95  891.64 ^ phy_c6_p0_wrdata[151] (out)
                                   -271.64   slack (VIOLATED)

Cause
-----

Each PHY and controller port sits 4.32 um under or over its partition pin,
outside the core, which spans only the partitions' height. The timing-driven
global placement and ``repair_design`` buffered 171 of these nets for slew
at the partition pins, and the buffers, placed at the pins, had no row nearer
than the channels.
Legalization moved them up to 225 um (HPWL +37%), so each 4 um wire became a
detour of some hundred um, and setup repair then chained 3,375 more buffers
behind them. The same path before placement had 401 ps of slack with no
buffer at all.

Fix
---

The floorplan marks every net between a port and a partition pin as
don't-touch, so that repair leaves these wires as they are. The top adds
nothing on the PHY and controller paths, so the partition's own budget holds
them.

======================  ==============  ==============
Figure                  Before          After
======================  ==============  ==============
core_clk WNS            -271.6 ps       +85.3 ps
core_clk TNS            -11,000.4 ps    0 ps
pclk WNS                +1,417.2 ps     +1,364.7 ps
tck WNS                 +1,473.2 ps     +1,472.9 ps
Top cells placed        19,244          15,679
Top cell area           2,784 um2       2,400 um2
======================  ==============  ==============

Not checked here: hold, which waits for the clock tree, and the partition's
own paths, which its Liberty view hides.

Check on a bad input
--------------------

The floorplan stops when a port does not land exactly in line with its
partition pin. With the partitions moved 0.024 um east, off the M5 track
grid, a scratch copy of the floorplan stopped at the first pin::

   port phy_c0_p0_wrdata_en is off the line of its pin on u_chan0
