ecc_channel: early input data for the top's clock OCV
=====================================================

The top's first sign-off missed func hold on the partitions' PHY and
controller inputs by 70 ps at SS and 56 ps at FF (``stettler_ecc-signoff-1``).
The top times these ports from its own register nearest the mean clock
arrival, on another branch of its tree than the partition's clock pin. The two
branches share only the root, so 5% OCV on about 0.7 ns of each takes about
70 ps, and the partition, which took its input data at its own mean arrival,
had no room for it::

   Startpoint: phy_c3_p0_rddata[192] (input port clocked by core_clk)
   Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by core_clk)
      0.7152   u_error_counters_high.count[7][0][20]$_SDFFE_PP0P_/CLK
      0.6365 ^ u_chan3/core_clk (ecc_channel)
      0.0000   clock reconvergence pessimism
      0.1601   library hold time
     -0.0698   slack (VIOLATED)

The outputs kept 25 ps at FF and 49 ps at SS, so the window of an input and an
output together was short by about 30 ps at FF, and no placement of the
partitions' clock at the top could close both.

Fix
---

The partition's inputs now take data before its mean clock arrival: 70 ps on
the PHY inputs and the controller's write data, and 45 ps on ``wr_valid`` and
``rd_ready``, which pass logic before a register and missed by 39 ps at
most. The port budgets count the top's OCV too (PHY 430 ps, controller 580 ps,
ring 535 ps). Hold repair pads the inputs with the HB delay cells, since HB4
gives 42 ps at FF for 0.102 um2 against 21 ps for 0.073 um2 from BUFx2. The
same runs moved four smaller faults:

* A delay cell behind ``scan_en`` covers the 2 ps shift hold miss at its
  first flops, which func mode hides from repair.
* Every port that meets anything but a register gets a buffer, because repair
  had rebuilt an inverter behind ``rsp_in_event[83]`` into an AO32.
* The raw reset's bound is the top's 2 ns less the 800 ps of strip wire. The
  kit-cell reset bypass put the test-mode reset path 39 ps over the old 1 ns.
* The 64x28 SRAMs got M5 straps of their own every 1.08 um (14 straps and 126
  vias per net over each, against 6 and 54).

Runs
----

Each row is a partition built by ``make final-ecc_channel`` in a folder of
its own and timed by ``signoff run signoff/ecc_channel.toml --only
electrical,slack`` (the first and third rows are whole runs). Hold cells are
a share of cell area.

=========================  ========  ===========  ==========================  ===========  =====
Run                        Hold      Utilization  Sign-off slack              Electrical   IR
                           cells
=========================  ========  ===========  ==========================  ===========  =====
first layout (d7e0690)     4.7%      51.6%        shift hold -2 ps FF         1 port       0.63%
HB and BUF, scan_en free   8.83%     53.1%        hold -5.5 ps FF, reset      pass         0.52%
(e5115db, clean run)                              setup -28.5 ps SS
HB only, handshake 45 ps   7.05%     52.3%        pass                        2 ports      pass
all ports buffered         6.74%     52.7%        hold -6.7 ps FF             pass         n/a
budgets 430/580, reset     6.17%     52.7%        hold -1.8 ps FF (1 end)     pass         n/a
1.2 ns
route hold margin 10       6.43%     52.8%        hold -1.6 ps FF (4 ends)    pass         n/a
route hold margin 20       8.16%     53.4%        not run                     not run      n/a
routed repair keeps 5 ps   7.12%     53.0%        pass                        pass         n/a
(1384e81)
=========================  ========  ===========  ==========================  ===========  =====

With buffers and delay cells both, and ``scan_en`` freed for hold repair,
hold cells took 8.8% of cell area against the 8% target, and the write data
lost 149 ps of setup after the tree. With the delay cells alone the ring's
event registers kept 17 to 23 ps of hold miss behind ``rd_ready`` until the
handshake inputs took 45 ps. A 20 ps hold margin on the global routes passed
the target's 8% again, so the last few picoseconds are won by the repair on
extracted wires after detailed routing, which now keeps 5 ps.

Static drop
-----------

The 64x28 straps took the worst place away from the SRAMs. The whole run of
``make signoff`` on commit 428ce8d (the last row's settings) passed every
check but the drop, which is now worst at clock buffers in the north third::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.511 % (at most 0.5), 3.58 mV at
         clkbuf_4_7__f_core_clk (86.589, 116.91)
         fail drop/VSS: 0.51743 % (at most 0.5), 3.62 mV at
         clkbuf_leaf_44_core_clk (90.342, 115.56)

M6 leaves that third to the strip, so its current runs down about 30 um of M5
straps from the last M6 strap. Two more grids were built to shorten that
path, and neither routed:

==================================  ==========================================
Grid                                Result
==================================  ==========================================
three M5 pairs every 5.4 um         global route overflow 1 (at 74.1, 84.4 um)
two M5 pairs 0.216 um wide          global route overflow 3
==================================  ==========================================

The figure rests on the fakeram views' 2.69 mW for every SRAM, 13.5 mW of the
partition's 17.5 mW, where the specification estimates 8.0 mW for the five.
The sign-off command adds a macro's power to its view and can't lower it, so
the drop stays listed with this figure.
