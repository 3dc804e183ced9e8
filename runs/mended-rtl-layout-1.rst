Layout of the mended RTL and the restored output hold budget
============================================================

Seven RTL changes (README, RTL freeze) and the partition's output hold budget
were laid out once, in the project's checkout, with eight layout threads:
the partition at commit 83bbb15 and the top at 9e6bee3, whose partition
inputs are the same. This is not a ``make signoff`` run. The partition had
the sign-off command's whole run, the top only its slack, electrical and
crossing checks, and the project's checks ran on both layouts.

Output hold budget
------------------

The partition's PHY and controller outputs had a minimum output delay of
+25 ps, which adds hold slack, where the plan's clock offset needs the
outputs to hold for 25 ps. The partition was therefore repaired and signed
off against a budget 50 ps weaker than the plan's. With -25 ps (c76ab77) a
first layout of the unchanged RTL repaired hold to +7.1 ps at route, and the
sign-off slack check passed at +18.5 / +8.1 ps, with hold cells at 7.74% of
cell area. The mended RTL then gave:

==========================  ===============  ==============
Partition                   tenth run        this layout
==========================  ===============  ==============
setup / hold, all modes     +20.8 / +8.9 ps  +16.8 / +5.7 ps
hold cells                  7.25%            7.70%
synthesis cells             26,020           26,043
utilization                 52.90%           53.12%
static drop, workload       0.56%            0.55%
power                       17.5 mW          17.53 mW
==========================  ===============  ==============

The partition's run passed 28 checks, DRC, LVS, IR, coverage (98.7 /
98.3%) and mutants (100%) among them::

   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 1476, recorded as 1436 (within 0.02)
   SIGNOFF FAIL ecc_channel (not signed off): 28 passed; failed: record

The record check compares the run with ``runs/signoff.csv``, which holds
the tenth run, and the endpoints under the partition's exceptions rose by
40 with the RTL changes, a little over the 2% that it allows. A run with
``--record``, as ``make signoff`` gives, records the new figures. Its bench
had the seven runs of before. The runs mbist_entry and reset_edge were added
after it.

Top
---

The top's slack, electrical and crossing checks on the mended layout::

   PASS  slack        84 of 84 items passed
   OPEN  electrical   24 of 25 items passed
         fail port_buffers: 17568 ports meet logic with no buffer or pad between [open: tool: ...]
   figures: period_ns=1 setup_slack_ns=0.030452 hold_slack_ns=0.009034

Crossings passed with the Gray-coded MBIST run state. The top's margins
are +30.5 / +9.0 ps, against +6.9 / +4.4 ps in the tenth run and the 10 ps
aimed at. The same top flow on the first partition layout (unchanged RTL)
had missed setup by 1.3 ps at ``ctl_c3_p1_rd_ready`` into ``u_chan3``, a
path through the partition's record logic that carries three hold cells for
the 45 ps input allowance, so the margin moves with each partition layout.
The port buffer item was tried again with the command's version 1.6d and
stays a 'tool:' row.

Project checks
--------------

================================  ==================================  =======
Check                             Result                              Verdict
================================  ==================================  =======
pass-through ports                17,568, worst wire 4.46 um of 6 um  pass
channels                          9.828 um                            pass
SLVT, each level                  0% / 0%                             pass
hold cells, partition / top       7.70% / 1.92%                       pass
partition utilization             53.12%                              pass
scan shift, partition / top       4 chains / chains 1,491 to 1,555    pass
MBIST, 40 macros, final netlists  40 of 40, 4,220 core cycles         pass
core skew, SS                     86.3 ps                             pass
flat setup, func SS               +22.2 ps                            pass
flat shift, SS                    setup +110.3, hold +30.8 ps         pass
flat shift, FF                    hold +9.4 ps                        pass
flat hold, func FF / SS           -23.5 / -7.8 ps                     fail
flat hold, capture FF / SS        -18.5 / -7.7 ps                     fail
flat hold, mbist FF / SS          -23.5 / -7.8 ps                     fail
stagger gaps 0-1, 1-2, 2-3, 3-0   1,009.0, 992.3, 993.2, 994.0 ps     fail
================================  ==================================  =======

Flat hold at the partitions' outputs improved by 4.9 ps at FF and 9.2 ps
at SS with the restored budget, and still misses (worst
``ctl_c2_p1_rd_data[124]``). The partition's budget holds its outputs for
the 25 ps offset, and the flat script adds 5% OCV on the top's uncommon
branches and the spread of the partitions' pins, which no budget carries.

The first flat run of this layout failed shift setup at SS by 93.8 ps at
``ctl_c7_p1_wr_ready``. In test mode the bypassed reset synchronizers let
the raw ``core_rst_n`` reach the new wr_ready gate, and on to the port
against the outputs' scan budget. The tester holds the reset still through
shift, so commit cce90cf holds it by case analysis in the shift mode, with
the bench assertion ``core_reset_steady_in_shift``, which
``make bench-fault-reset-shift`` sees fail on a reset pulsed in a shift.
The second run passed shift setup by 110.3 ps.

The stagger gaps, which passed at 1,002.3 ps and more in the tenth run, now
miss by up to 7.7 ps. The four gaps add up to five core periods less the
four groups' spreads of clock arrival at SS with OCV, 198.7, 262.5, 258.9
and 291.3 ps, so no trim of the shift strings can make all four reach
1,000 ps. The ECO's trim stopped at a smallest gap of 992.3 ps for that
reason. The latest arrivals of groups 2 and 3 are at the partitions' read
data output registers (``g_pc[1].u_read_path.ctl_rd_data[193]``), and the
earliest at the retry SRAMs' early clock taps. The cause of the larger
spread in the mended partition has not been found.

Not run
-------

The top's DRC, LVS, IR, power, bench, coverage, mutants, equivalence and
its four constraint audits were not run on this layout, and neither was
``make handoff``. The project's IR script did not run, because it reads the
sign-off runs' power reports from the folders that ``make signoff`` gives.

.. image:: mended-rtl-top.png
   :width: 700

The routed top of this layout, 1,219.97 x 136.08 um.
