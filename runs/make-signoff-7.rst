make signoff of the mended design
=================================

The eleventh ``make signoff`` ran in a fresh clone of commit 1eae7bc with an
empty build folder, eight layout threads and 10 sign-off job slots. It is
the first whole run of the seven RTL mends and the partition's -25 ps
minimum output delay (README, RTL freeze). Both levels built to GDS, the
partition's run ended with ``SIGNOFF PASS`` after 22 minutes, and the top's
run, started when it ended, took about 1 h 50 min. The clone has no lock
folder beside it, so the lock check had nothing to compare.

First attempt
-------------

A run of commit 78c1c27 was stopped after its partition run, which failed
gate-level simulation in all 14 items::

   FAIL  gatesim      0 of 14 items passed, 1031 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: mbist_ctrl.sv:255: Assertion failed in stettler_tb.dut.u_mbist_ctrl.fail_only_while_running

The partition's gate-level runs simulate the top's RTL around the
partition's netlist and fill registers at random. At the first edge
``$past`` gives that fill, not a sampled value, so both new MBIST run state
assertions fired at time 1000 ps in every run. RTL runs start from zeros and
never showed it. Commit 1eae7bc arms both assertions one edge after time
zero, outside synthesis. The sign-off command's gate-level check then
passed 14 of 14 on a partition netlist of the checkout, and a run of the
controller alone showed the armed assertions still fire on a start that
moves the run state from 00 to 11 and on fail bits written while idle.

Verdicts
--------

The partition::

   PASS  slack        84 of 84 items passed, 415 s
   PASS  gatesim      14 of 14 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1086 s
   PASS  sdc          38 of 38 items passed, 1326 s
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top::

   PASS  slack        84 of 84 items passed, 422 s
   OPEN  electrical   24 of 25 items passed, 422 s
         fail port_buffers: 17568 ports meet logic with no buffer or pad between: ctl_c0_p0_rd_data[0], ... [open: tool: ...]
   PASS  gatesim      22 of 22 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 3300 s
   PASS  drc          3 of 3 items passed, 3707 s
   PASS  sdc          40 of 40 items passed, 5941 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN stettler_ecc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, design, placement, crossings, parasitics, corners, grid,
bench (16 items), coverage, macros, equivalence, power, routing, LVS, rtl,
IR, exceptions, clocks, constrained and goals passed as well. The port
buffer item is the 'tool:' row of ``signoff/pending``. Both runs recorded
their figures in ``runs/signoff.csv``.

==============================  ==================  ==================
Figure (sign-off command)       Partition           Top
==============================  ==================  ==================
Setup / hold WNS, all modes     +16.8 / +5.7 ps     +32.4 / +9.8 ps
Synthesis cells                 26,043              17,206
Cell area                       5,192.8 um2         2,972.2 um2
Utilization                     53.12%              n/a
Power, workload                 17.53 mW            146.32 mW
Static drop VDD / VSS           0.549 / 0.553%      1.209 / 1.280%
Lines / branches covered        98.7 / 98.3%       96.5 / 93.8%
Mutants caught, all / control   30 of 30, 20 of 20  28 of 30, 19 of 20
==============================  ==================  ==================

The partition has nothing in ``signoff/pending``, so its release bars were
run as well, on the same build (``make release-ecc_channel``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecc_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, with the record check against the
figures that the run had just written among the 28.

The top's three survivors were 10, 16 and 106. Commit 6a842be adds the
bench run ``apb_reset_answer``, and with it the command's mutant check on
the same draw catches 16 (29 of 30). Mutants 10 and 106 change no port
(README, open items).

Worst paths by mode
-------------------

=======  ===========================================================  ========
Level    worst setup at SS / worst hold at FF (func, capture, mbist)  slack
=======  ===========================================================  ========
top      ``count[0][4][0]`` to ``count[0][4][23]`` (counters)          +32.4 ps
         ``ctl_c7_p1_rd_ready`` to ``u_chan7``                         +9.8 ps
top      shift: ``gate_enable[3]`` to ``u_gate_g3``                    +114.0 ps
         shift FF: ``counter_kind[1]`` to ``count[0][2][17]``          +12.8 ps
part.    shift and capture: ``core_rst_n`` to ``ctl_p1_wr_ready``      +16.8 ps
         ``phy_p1_rdecc[18]`` to ``input_ecc[18]``                     +5.7 ps
=======  ===========================================================  ========

Project checks
--------------

The project's checks ran beside the top's run, before its views were
written, so the flat timing failed there for want of parasitics. ``make
signoff`` ran them again at its end, with these results:

===================================  ==================================  ======
Check                                Result                              Verdict
===================================  ==================================  ======
pass-through ports                   17,568, worst wire 4.46 um of 6 um  pass
channels                             9.828 um                            pass
SLVT, each level                     0% / 0%                             pass
hold cells, partition / top          7.70% / 1.75%                       pass
partition utilization                53.12%                              pass
scan shift, partition                4 chains of 1,491 and 1,492         pass
scan shift, top                      34 chains, 1,491 to 1,555, 4.12%    pass
MBIST, 40 macros                     40 of 40, 4,220 core cycles         pass
IR summed, 1.25x workload            2.142% / 2.247%                     pass
IR summed, shift                     1.684% / 1.752%                     pass
flat setup, func SS                  +27.0 ps                            pass
core skew, SS / FF                   85.1 / 68.8 ps                      pass
group shares                         26.5, 26.5, 23.5, 23.5%             pass
stagger gaps 0-1, 1-2, 2-3, 3-0      999.6, 993.8, 1,000.8, 999.7 ps     fail
flat shift, SS / FF                  hold +30.8 / +9.4 ps                pass
flat hold, func FF / SS              -23.5 / -7.3 ps                     fail
flat hold, capture FF / SS           -22.8 / -7.4 ps                     fail
flat hold, mbist FF / SS             -23.5 / -7.3 ps                     fail
===================================  ==================================  ======

The worst flat hold is at ``ctl_c2_p1_rd_data[124]`` in every mode. The
stagger gaps at the registers alone are 1,044.3, 1,038.4, 1,045.4 and
1,044.3 ps, and the partitions' SRAM taps take the rest. Run record "Partition
SRAM clock lead against the stagger gaps" gives the cause and a lead that
closes the gaps, which this run did not carry.

Hand-off package
----------------

``make handoff`` in the same clone wrote 39 views and reports and their
``SHA256SUMS`` into ``build/handoff/``. The scan and MBIST descriptions were
checked against the simulations::

   PASS chain rows: 34 of 34 rows match the simulation
   PASS SRAM rows: 40 of 40 rows match the simulation
   PASS stuck SRAM: u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram held stuck sets fail bit 17, described as u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram

The stagger report in the package gives the groups' spreads of clock
arrival at SS with OCV as 198.1, 259.1, 257.9 and 291.1 ps, 1,006.2 ps in
all, and its verdict is that of the flat timing, a miss.

.. image:: make-signoff-7-top.png
   :width: 700

The routed top of this run, 1,219.97 x 136.08 um.

.. image:: make-signoff-7-partition.png
   :width: 500

The routed partition of this run, 138.78 x 127.44 um.
