ecc_channel: first placement of the full partition
==================================================

The depth-16 netlist was taken through ``make place-ecc_channel`` on the
134.0 x 133.9 um core: floorplan with the macros and pins placed by query,
power grid, swap to scan flops, timing-driven global placement, stitching of
four chains by location, a second incremental global placement, repair of
slew and load, detailed placement and setup repair. Clocks are ideal, with the
functional constraints' 30 ps uncertainty and 5% derates (10% on the SRAMs),
at the slow corner. The run decided that the outline and the flow settings
hold the clock without any change to the RTL.

Results
-------

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Core                                   134.028 x 133.920 um
Die                                    135.108 x 135.000 um
Utilization after floorplan            49% (8,769 um2)
Utilization after global placement     49.8%
Utilization placed                     50.0% (8,927 um2)
Setup WNS / TNS at SS                  +48.0 ps / 0 ps
Hold WNS before the clock tree         -7.2 ps (SI pins, ideal clocks)
Cells placed (with taps)               31,607
Threshold mix                          26,737 RVT, 4,870 LVT, 0 SLVT
Scan flops and chains                  6,409 in 4 chains of 1,602 to 1,603
Equivalence after global placement     pass
Floorplan check after global placement pass (planted fault: fail)
=====================================  ==========================

Setup repair after detailed placement lifted WNS from +30.1 to +48.0 ps at
0.2% less area, so the clock was met before it. The growth from the scan
netlist to placement was 4.1% in timing-driven global placement and under
0.5% after, which leaves about 4% for the clock tree and hold cells within
the 52% routed target.

Worst paths
-----------

No path fails. The closest endpoints are the encoder's check registers and
the syndrome and locator registers of the read path::

   g_pc[1].u_write_path.check_ecc[15]$_DFF_P_/D   927.60  879.63  47.98 (MET)
   g_pc[1].u_write_path.check_ecc[18]$_DFF_P_/D   927.52  873.51  54.01 (MET)
   g_pc[0].u_read_path.syndrome[4]$_DFF_P_/D      936.84  874.06  62.77 (MET)
   g_pc[0].u_read_path.corrected_position[3]$_DFF_P_/D  936.35  867.21  69.13 (MET)

The worst path runs from ``input_data[102]`` through the encoder's GF(2^8)
products and 32-symbol sum into ``check_ecc[15]``: 12 cells, three of them
full adders used as three-input XORs at about 90 ps each. The read path's
``input_data`` to ``syndrome`` sums have the same form. Paths from the retry
SRAM outputs have 128 ps of slack, paths into their address pins 109 ps, and
the PHY, controller and ring ports 121 ps or more.

Checks on bad inputs
--------------------

Both checks that the flow adds were seen to fail on a planted fault.
``make check-floorplan-fault-ecc_channel`` copies the global-placement DEF
with the log SRAM mirrored and ``phy_p0_wrdata[0]`` moved to the north edge,
and the check failed on exactly those two items (log SRAM orientation, pin
sides). ``make equiv-fault-ecc_channel`` copies the global-placement netlist
with one XOR2 made an XNOR2, and the proof ended not equivalent, naming
``ctl_p0_rd_data`` bits as suspects. The checker's verdicts are kept in
``tools/logs``.

Routing outlook
---------------

A trial global route of the placed design on M2 to M6 (not part of the flow)
used 34.6% of the resources, with 3 gcell edges over their adjusted capacity
and free tracks beside them. The tightest spot is at (35.3, 20.5) um, the
lower pin corner of pseudo-channel 0's 64x256, at 107% of what detailed
routing can fill.

Not checked
-----------

Timing rests on ideal clocks and placement parasitics. The macros' views are
typical only, so every figure through an SRAM is an estimate. Hold, the clock
tree, routing and the shift, capture and MBIST modes were not run here. The
timing views in ``build/ecc_channel/views`` come from this placed database,
so their clock latency is zero until a tree is built.

The RTL took capture depth 9 after this run, and the partition was placed
again on a smaller core (``ecc_channel-place-depth9.rst``).
