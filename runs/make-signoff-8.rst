Make signoff with the stagger gaps restored
===========================================

The twelfth ``make signoff`` ran in a fresh clone of commit 4c8fe62 with an
empty build folder, eight partition and four top layout threads and 10
sign-off job slots. It is the first whole run of the 25 ps SRAM clock lead,
the top's clock balance at both corners on OpenROAD's extraction and the
wide clock trunks (run record "Top clock balance at both corners"). The
RTL is that of the eleventh run. The partition's run took 22 minutes and the
top's, started when it ended, 77 minutes. The clone has no lock folder beside
it, so the lock check had nothing to compare.

The layouts are those of trial E of that record, stage for stage: the top's
route log gives the same string counts in every balance round.

Verdicts
--------

The partition::

   PASS  slack        84 of 84 items passed, 419 s
   PASS  gatesim      14 of 14 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  sdc          38 of 38 items passed, 1300 s
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top::

   PASS  slack        84 of 84 items passed, 375 s
   OPEN  electrical   24 of 25 items passed, 375 s
         fail port_buffers: 17568 ports meet logic with no buffer or pad between: ctl_c0_p0_rd_data[0], ... [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 2836 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  sdc          40 of 40 items passed, 4621 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN stettler_ecc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, design, placement, crossings, parasitics, corners, grid,
bench (17 items), coverage, macros, equivalence, power, routing, LVS, rtl,
IR, exceptions, clocks, constrained and goals passed as well. The port
buffer item is the 'tool:' row of ``signoff/pending``. Both runs recorded
their figures in ``runs/signoff.csv``.

==============================  ==================  ==================
Figure (sign-off command)       Partition           Top
==============================  ==================  ==================
Setup / hold WNS, all modes     +23.6 / +5.7 ps     +21.7 / +8.6 ps
Synthesis cells                 26,043              17,196
Cell area                       5,141.1 um2         2,980.7 um2
Utilization                     52.82%              n/a
Power, workload                 17.52 mW            146.29 mW
Static drop VDD / VSS           0.530 / 0.528%      1.208 / 1.279%
Lines / branches covered        98.7 / 98.3%        96.5 / 93.8%
Mutants caught, all / control   30 of 30, 20 of 20  29 of 30, 19 of 20
==============================  ==================  ==================

The partition has nothing in ``signoff/pending``, so its release bars were
run as well, on the same build (``make release-ecc_channel``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecc_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``. The top's two survivors are mutants 10
and 106, which change no port (README, open items).

Worst paths by mode
-------------------

=======  =============================================================================  ========
Level    worst setup at SS / worst hold at FF                                           slack
=======  =============================================================================  ========
top      func, capture, mbist: ``u_mbist_ctrl.state[2]`` to ``u_ring_mux.cmd_addr[7]``  +21.7 ps
         func, capture, mbist: ``phy_c7_p0_rddata[92]`` to ``u_chan7``                  +8.6 ps
top      shift: ``gate_enable[3]`` to ``u_gate_g3``                                     +113.2 ps
         shift FF: ``count[5][2][2]`` to ``count[5][3][2]``                             +13.5 ps
part.    ``ctl_p1_rd_ready`` to the record gate of pseudo-channel 1                     +44.9 ps
         ``ctl_p1_wr_data[163]`` to ``input_data[163]``                                 +5.7 ps
=======  =============================================================================  ========

The partition's +23.6 ps is its worst over every item of the slack check,
the figure that the command records.

Project checks
--------------

The project's checks ran beside the top's run, where the flat timing and the
workload IR runs failed for want of the top's SPEF and of the sign-off
command's power. ``make signoff`` ran them again at its end, with these
results:

===================================  ==================================  ======
Check                                Result                              Verdict
===================================  ==================================  ======
pass-through ports                   17,568, worst wire 4.46 um of 6 um  pass
channels                             9.828 um                            pass
SLVT, each level                     0% / 0%                             pass
hold cells, partition / top          6.95% / 2.43%                       pass
partition utilization                52.82%                              pass
scan shift, partition                4 chains of 1,491 and 1,492         pass
scan shift, top                      34 chains, 1,491 to 1,555, 4.12%    pass
MBIST, 40 macros                     40 of 40, 4,220 core cycles         pass
IR summed, 1.25x workload            2.196% / 2.188%                     pass
IR summed, shift                     1.630% / 1.704%                     pass
flat setup, func SS                  +18.0 ps                            pass
core skew, SS / FF                   64.6 / 68.1 ps                      pass
group shares                         26.5, 26.5, 23.5, 23.5%             pass
stagger gaps 0-1, 1-2, 2-3, 3-0      1,025.0, 1,037.0, 1,031.2, 1,023.9  pass
flat shift, SS / FF                  hold +21.9 / +8.4 ps                pass
flat hold, func FF / SS              -22.4 / -8.7 ps                     fail
flat hold, capture FF / SS           -21.6 / -9.8 ps                     fail
flat hold, mbist FF / SS             -22.4 / -8.7 ps                     fail
===================================  ==================================  ======

The flat timing now reads the hand-off SPEF that OpenROAD's extractor
writes, where the eleventh run read the router's. The worst flat hold is at
``ctl_c0_p1_rd_data[154]`` at FF and ``ctl_c5_p1_rd_data[93]`` at SS in func.

Hand-off package
----------------

``make handoff`` in the same clone wrote 39 views and reports and their
``SHA256SUMS`` into ``build/handoff/``. The scan and MBIST descriptions were
checked against the simulations::

   PASS chain rows: 34 of 34 rows match the simulation
   PASS SRAM rows: 40 of 40 rows match the simulation
   PASS stuck SRAM: u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram held stuck sets fail bit 17, described as u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram

The stagger report in the package gives the groups' spreads of clock
arrival at SS with OCV as 190.7, 211.6, 224.5 and 256.2 ps, 883.0 ps in all,
against 1,006.2 ps in the eleventh run, and every gap met.

Before and after
----------------

==============================  ====================  ====================
Figure                          Eleventh run          Twelfth run
==============================  ====================  ====================
Stagger gaps, smallest          993.8 ps (fail)       1,023.9 ps (pass)
Top setup / hold                +32.4 / +9.8 ps       +21.7 / +8.6 ps
Partition setup / hold          +16.8 / +5.7 ps       +23.6 / +5.7 ps
Hold cells, partition / top     7.70% / 1.75%         6.95% / 2.43%
Flat hold, func FF / SS         -23.5 / -7.3 ps       -22.4 / -8.7 ps
Flat shift hold, SS / FF        +30.8 / +9.4 ps       +21.9 / +8.4 ps
Flat setup, func SS             +27.0 ps              +18.0 ps
Core skew, SS                   85.1 ps               64.6 ps
IR summed, 1.25x workload       2.142% / 2.247%       2.196% / 2.188%
==============================  ====================  ====================

Every check that the eleventh run passed passes again. The top's hold margin
stays short of the 10 ps aimed at, and flat hold at the partitions' outputs
stays in ``signoff/pending``.

.. image:: make-signoff-8-top.png
   :width: 600

.. image:: make-signoff-8-partition.png
   :width: 400

The routed top, 1,219.97 x 136.08 um, and the routed partition,
138.78 x 127.44 um.
