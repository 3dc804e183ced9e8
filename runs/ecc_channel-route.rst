ecc_channel: clock tree, routing and GDS
========================================

The depth-9 partition was taken from detailed placement to a routed, filled
layout and its merged GDS with ``make final-ecc_channel``. The tree is built
at 1.0 GHz with the SRAM clock pins held back, setup and hold are repaired at
SS and FF together, and the router's own check must end with no marker. This
series of runs decided the SRAM clock tap, the global-route reserve on the
vertical layers, the gap between the stacked retry SRAMs and the buffers at
the ports.

.. image:: ecc_channel-route.png
   :width: 400

Results
-------

The first column is the first complete pass of the new stages, the second the
layout that the sign-off runs read last (with the M2 rails of
``runs/ecc_channel-signoff-1.rst``).

=======================================  ==================  ==================
Figure                                   First pass          Final layout
=======================================  ==================  ==================
Register clock arrivals at SS            224 to 351 ps       200 to 221 ps
Register clock arrivals at FF            not measured        113 to 130 ps
SRAM clocks ahead of the register mean   -65 to +42 ps       40 to 61 ps
Hold buffers (share of cell area)        9.1% after the tree 5.0% routed
Global route overflow                    20 gcell edges      0
Router markers after detailed route      5                   0
Ports that meet a gate directly          163                 0 (167 buffered)
Setup WNS / TNS (extracted, SS and FF)   not reached         +46.8 / 0 ps
Hold WNS / TNS (extracted, SS and FF)    not reached         +0.9 / 0 ps
Utilization routed                       not reached         51.7%
SLVT share                               0                   0
Signal wire length                       not reached         368,248 um
=======================================  ==================  ==================

The hold share counts every buffer that repair named for hold, at the tree,
at global route and on the extracted routes, against all cells but macros,
taps and fillers (244.4 of 4,920.4 um2). Utilization counts cells, taps and
macros over the 17,360.7 um2 core. Slack here is the flow's own, from its
extraction with both corners loaded. The routed arrivals come from the final
report::

   clock arrivals routed at SS: 5962 registers, 200.1 to 221.1 ps, mean 209.4 ps
   clock arrivals routed at FF: 5962 registers, 112.5 to 129.5 ps, mean 121.1 ps
   hold cells: 2854 cells, 244.4 um2 of 4920.4 um2 cell area (4.97%)
   utilization: 8973.2 um2 of 17360.7 um2 core (51.7%)

SRAM clock tap
--------------

The first tree hung each SRAM clock pin straight on the inner net whose
driver was about 50 ps ahead of the registers. The 40 to 60 um of wire to the
macros loaded those nets, so the registers behind them moved to 351 ps
against a mean of 233 ps, and hold repair then needed 5,656 buffers. Each
SRAM now gets a buffer of its own. The script tries every inner net that
drives only buffers, with the buffer midway or beside the macro, times the
arrival at the macro pin, keeps the closest to the aim and then picks the
buffer size. The tree itself is balanced to 16 ps at SS before the SRAMs are
added, and the SRAMs' extra load on the upper nets widens the register spread
by 5 to 13 ps. The macros are clocked 40 to 61 ps ahead at SS. The aim is 50 ps,
and the first SRAMs drift later as the others are hung on the same nets.

Congestion at the SRAM corners
------------------------------

With the kit's usual 25% reserve on every layer, global routing ended with 20
gcell edges one track over, all at macro edges. The tightest place was the
pin-side bottom corner of the p0 64x256, where its 256 read-data pins turn
down into the PHY registers and the read path climbs north past the macro
(107 to 118% of what detailed routing can fill, on 0.3 to 1.0% of the die).
Partial blockages of 50% density over 10 um at the pin-side corners of both
64x256s and of the log SRAM now steer global placement, and are removed
before legalization because taps stand under them. That left one to three
tracks over on M3 or M5 at the same corner. The vertical layers M3 and M5
keep a 10% reserve and the others 20%, with 35 to 38% of each layer in use,
and global routing then ends without overflow. Detailed routing went from
1,952 violations to none in eight passes.

Stacked retry SRAMs
-------------------

With the 64x28 abutting the 64x256 below it, detailed routing stopped with
five markers, all on the lowest read-data pin of each 64x28 (a short and a
spacing marker on M4 at y = 67.39 um, between the pin and the 64x256's
obstruction), which the router could reach only through the other macro.

A 2 um gap now parts the two macros, and the router check reports no marker.

Ports
-----

The first sign-off timing run (``--only timing,layout``) passed slack in all
84 items but failed the electrical check::

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 163 ports meet logic with no buffer or pad
         between: chan_id[0], chan_id[1], chan_id[2], cmd_in_valid,
         ctl_p0_wr_valid and 158 more

The placement stage now puts a buffer on every port whose net reaches a cell
other than a register, buffer or inverter (167 ports), and the buffers are
kept from later repair.

Not checked
-----------

Paths through the SRAMs rest on their typical-only views with a 10% derate,
and the flow repairs in the functional mode only, so shift, capture and MBIST
timing is seen first at sign-off. The FF view of the RVT simple cells has an
extra non-unate arc on XOR and XNOR cells that the flow's two-corner session
passes by, and sign-off, which loads one corner at a time, reads it. The
three SPEF files of the hand-off hold the same extraction, because the kit
has one set of RC rules.
