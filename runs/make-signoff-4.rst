make signoff on the nine-to-one outline
=======================================

The eighth ``make signoff`` ran in a fresh clone of commit eea4a4a with an
empty build folder, with 8 sign-off job slots, on a machine that also ran
the project checks and a CI rehearsal while the top was signed off. It is the
first on the reshaped partition (``ecc_channel-reshape.rst``), with the clock
offset in the boundary budgets and the inputs' 45 ps hold allowance. Before
its project checks the clone was brought to f1beae0, which adds the hand-off
target and the IR script's SRAM scaling and changes no layout input, so the
layouts are those of eea4a4a and the project's checks those of f1beae0. The
checks ran with ``make -k -j4 project-checks`` on the same build while the
top's sign-off went on.

Verdicts
--------

The partition signed off::

   PASS  ir           2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=26020 die_area_um2=17686 core_area_um2=17400 cell_area_um2=5155.4
            power_mw=17.485 setup_slack_ns=0.0207 hold_slack_ns=0.0089

The top, as far as it had run when this record was written::

   PASS  slack        84 of 84 items passed, 940 s
   OPEN  electrical   24 of 25 items passed, 952 s
         fail port_buffers: 17568 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  lvs          7 of 7 items passed, 1757 s
   PASS  mutants      2 of 2 items passed, 4060 s
   PASS  drc          3 of 3 items passed, 7092 s

Size, structure, design, placement, grid, bench, crossings, equivalence,
macros, parasitics, corners, coverage, power, gate-level simulation, routing
and rtl passed as well. After two hours the constraint audits of func,
shift and capture were still running (over 100 minutes each, where the
seventh run's four took 66 to 78 minutes side by side with 13 job slots),
and the mbist audit had waited for a job slot behind the DRC windows. The top's verdict line is therefore not part of this record. With
8 slots the mutant check's bench started and passed, so the race of the
seventh run did not recur. The top's coverage and mutant figures of the CI
run at f1beae0, on the same RTL and testbench, are 96.0% of lines, 92.7% of
branches and 29 of 30 mutants (19 of 20 control).

==========================================  ===============  ===============
Figure                                      ``make-signoff-3``  this run
==========================================  ===============  ===============
partition die                               132.84 x 132.84  138.78 x 127.44
top die                                     1,169.9 x 141.5  1,219.97 x 136.08
top aspect                                  8.3 to 1         8.97 to 1
partition setup / hold (sign-off)           +30.8 / +0.7 ps  +20.8 / +8.9 ps
top setup / hold (sign-off)                 +2.3 / +4.0 ps   +6.9 / +4.4 ps
partition static drop, workload power       0.511 / 0.517%   0.56 / 0.56%
top static drop, workload power             1.20 / 1.15%     1.21 / 1.28%
partition hold cells                        7.12%            7.25%
top hold cells                              2.92%            3.23%
partition utilization                       53.03%           52.90%
channels                                    9.72 um          9.828 um
partition cells, placed                     n/a              34,756
top cells, placed                           n/a              21,208
==========================================  ===============  ===============

Project checks
--------------

===================================  ==================================  ======
Check                                Result                              Verdict
===================================  ==================================  ======
pass-through ports                   17,568, worst wire 4.46 um of 6 um  pass
channels                             9.828 um                            pass
SLVT, each level                     0% / 0%                             pass
hold cells, partition / top          7.25% / 3.23%                       pass
partition utilization                52.90%                              pass
scan shift, 4 + 34 chains            1,490 to 1,555 flops, 4.18%         pass
MBIST, 40 macros                     40 of 40                            pass
IR summed, 1.25x workload            2.148% / 2.256%                     pass
IR summed, shift                     1.636% / 1.730%                     pass
flat setup, SS                       +6.2 ps                             pass
core skew, SS / FF                   70.0 / 68.6 ps                      pass
group shares                         26.5, 26.5, 23.5, 23.5%             pass
flat hold, func FF / SS              -28.4 / -17.0 ps                    fail
flat hold, capture FF / SS           -28.4 / -18.0 ps                    fail
flat hold, shift FF                  -7.1 ps                             fail
stagger gaps 0-1, 1-2, 2-3, 3-0      996.4, 993.6, 1,018.6, 1,013.6 ps   fail
===================================  ==================================  ======

The IR check ran with the corrected script, which gives the SRAMs their
1.25 times power in the solve. Per level, at 1.25 times the workload, the
partition drops 1.653% on VDD and 1.650% on VSS and the top 0.495% and
0.606%. The sign-off command's analysis of the same layouts at 1.0 times
gives 0.56% for the partition and 1.21% and 1.28% for the top.

=============  ===========================  ===================================
Level, rail    sign-off command, 1.0x       project script, 1.25x
               (SRAMs at fakeram power)     (SRAMs at the specification's)
=============  ===========================  ===================================
partition VDD  0.56% (3.95 mV)              1.653% (11.57 mV)
partition VSS  0.56% (3.92 mV)              1.650% (11.55 mV)
top VDD        1.21% (8.44 mV)              0.495% (3.47 mV)
top VSS        1.28% (8.94 mV)              0.606% (4.24 mV)
=============  ===========================  ===================================

On the partition the two part over the SRAMs' supply pins (see the plan,
"IR drop"): with each macro's pins joined, the script gives the sign-off's
figure. On the top the sign-off command reads about twice the script's drop
for each mW (146 mW against 122 mW), and this run does not explain it; the
script's partition power comes from the specification's SRAM estimates and
is placed on each partition's own supply pins, where the sign-off command
uses the partitions' own runs. The summed drop holds the 3% either way
(0.56% x 1.25 + 1.28% x 1.25 = 2.30% by the sign-off figures).

What failed
-----------

Flat hold at the partitions' outputs stays open, as in the three trials of
``stettler_ecc-flat-hold-1.rst``. The worst path at FF launches from
``u_chan2`` at ``ctl_c2_p0_rd_data[207]``, and at SS from
``u_chan3``. The partitions now lead the top's registers by design, which
the top's sign-off output hold allows for (its hold is +4.4 ps), but the
flat timing counts from the block's mean register, a partition register,
where the spread of the partitions' pins and 5% OCV on both branches still
exceed the 25 ps output hold budget. Shift hold at FF misses by 7.1 ps at
the scan input of ``u_apb_core_port.counter_pc[2]`` in group 1.

Two stagger gaps came out under 1,000 ps. The shift strings' tuner moves
whole cells of 23 ps (early) and 25.7 ps (late), and its best smallest gap
on the route's extracted wires was 996.5 ps. The four gaps add to 4,022 ps
in the flat timing, so a split into four gaps of 1,005 ps exists. The longer
trees of the wider top take about 4 ps from each gap against the square
outline (``make-signoff-3``: 1,003.3 ps at least). A step of a few ps (a
string cell of another threshold in place of one of the LVT BUFx4, which
needs no new routes) would reach it; this run does not have it.

.. image:: stettler_ecc-final.png
   :width: 700

The routed top, 1,219.97 x 136.08 um.
