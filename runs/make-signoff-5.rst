make signoff with the top's ECO stage
=====================================

The ninth ``make signoff`` ran in a fresh clone of commit 77d3917 with an
empty build folder and 8 sign-off job slots. It is the first with the top's
``eco`` stage (``stettler_ecc-eco-1.rst``), which trims the shift strings by
RVT swaps and puts one delay cell behind each of the top's own scan inputs.
Both levels built to GDS in 20 minutes. Every stage up to the top's route
gave the same database as the eighth run, and the ECO log matched the trial
line for line::

   eco: 2 top scan inputs delayed by HB3xp67_ASAP7_75t_R
   shift trim round 1: a slower cell adds 6.9 ps early, 7.8 ps late, swaps 1 3 1 for a smallest gap of 1003.6 ps
   eco check: 8 markers

The project's checks ran with ``make -k -j4 project-checks`` on the same
build of 77d3917 while the top's sign-off went on. At ``-j4`` the top's
shift IR run and its scan check built the scan bench in one folder at the
same time, and the scan check's bench failed to link. The scan check was
then run again alone, and 1eff41e makes each shift IR run wait for its
level's scan check.

Verdicts
--------

The partition signed off, as in the eighth run (the partition did not
change)::

   PASS  slack        84 of 84 items passed, 1775 s
   PASS  ir           2 of 2 items passed, 1949 s
   PASS  drc          3 of 3 items passed, 2942 s
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top, as far as it had run when this record was written::

   PASS  slack        84 of 84 items passed, 989 s
   OPEN  electrical   24 of 25 items passed, 994 s
         fail port_buffers: 17568 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  lvs          7 of 7 items passed, 1870 s
   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  drc          3 of 3 items passed, 7756 s

Size, structure, design, grid, placement, macros, equivalence, parasitics,
corners, crossings, bench, gate-level simulation, coverage, power, routing
and rtl passed as well. The port buffer item was tried again with the
command's version 1.6d and counts the same 17,568 ports, so it stays a
'tool:' row. The constraint audits of func, shift and capture at SS had
run for over two hours when this record was written, on a machine with
nothing else of weight beside them, and the mbist audit had not started.
The top's verdict line is therefore not part of this record.

Worst paths of the top by mode (sign-off command)
-------------------------------------------------

=========  ==================================================  =========
Mode       worst setup at SS / worst hold at FF                slack
=========  ==================================================  =========
func       ``ctl_c1_p1_rd_ready`` to ``u_chan1/ctl_p1_rd_ready`` +6.9 ps
           ``response_data[21]`` to ``response_data[16]/SI``     +14.5 ps
shift      ``gate_enable[3]`` to ``u_gate_g3`` enable            +116.0 ps
           ``u_chan2/ctl_p0_rd_data[207]`` to its port           +4.4 ps
capture    as func                                               +6.9 ps
           as func                                               +14.5 ps
mbist      as func                                               +6.9 ps
           as func                                               +14.5 ps
=========  ==================================================  =========

Every mode's hold at TT lies between (+23.0 to +26.2 ps), and setup at TT
and FF has 148 ps and more.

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
scan shift, partition                4 chains                            pass
scan shift, top (run alone)          34 chains, 1,490 to 1,555, 4.18%    pass
MBIST, 40 macros                     40 of 40, 4,220 core cycles         pass
IR summed, 1.25x workload            2.148% / 2.255%                     pass
IR summed, shift                     1.636% / 1.729%                     pass
flat setup, func SS                  +6.2 ps                             pass
core skew, SS / FF                   70.0 / 68.6 ps                      pass
group shares                         26.5, 26.5, 23.5, 23.5%             pass
stagger gaps 0-1, 1-2, 2-3, 3-0      1,003.2, 1,006.7, 1,002.3,          pass
                                     1,005.8 ps
flat shift, SS / FF                  hold +30.6 / +9.2 ps                pass
flat hold, func FF / SS              -28.4 / -17.0 ps                    fail
flat hold, capture FF / SS           -28.4 / -18.0 ps                    fail
flat hold, mbist FF / SS             -28.4 / -17.0 ps                    fail
===================================  ==================================  ======

The hold cell script counts the cells that repair named; the ECO's two
delay cells (0.3 um2) are not among them and would add 0.01 points to the
top's share.

What failed
-----------

Flat hold at the partitions' outputs is unchanged: -28.4 ps at FF at
``ctl_c2_p0_rd_data[207]`` and -17.0 ps at SS at
``ctl_c3_p1_rd_data[235]``. The ECO does not touch these paths. The cause
and the three trials are in ``stettler_ecc-flat-hold-1.rst`` and
``make-signoff-4.rst``, and the item stays in ``signoff/pending``.

The stagger gaps and the shift hold at the top's scan inputs now pass.
The final stage's own summary, which times the global routes, gives a gap
of 948.8 ps from group 3; the extracted wires of the route stage, the ECO
and the flat timing give 1,002.3 ps at least, as the route stage's
comments expect.

Hand-off package
----------------

``make handoff`` then ran in the same clone at 77d3917, after the project
checks, and wrote 39 views and reports and their ``SHA256SUMS`` into
``build/handoff/``: for each level the routed database, GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlist and the SDC of each mode, and for
the top the scan and MBIST descriptions, the stagger report and the IR
reports with their drop maps. The descriptions were checked against the
scan shift and MBIST simulations::

   PASS chain rows: 34 of 34 rows match the simulation
   PASS SRAM rows: 40 of 40 rows match the simulation
   PASS stuck SRAM: u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram held stuck sets fail bit 17, described as u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram

``make check-descriptions-fault-stettler_ecc`` caught both planted faults
(chain 17 one flop longer, and fail bit 17 moved to ``u_chan4``).

======================================  ===========  ===========
Top's static drop (project script)      VDD          VSS
======================================  ===========  ===========
workload at 1.00 times (97.3 mW)        0.396%       0.484%
workload at 1.25 times (121.6 mW)       0.495%       0.605%
shift, random scan data (69.2 mW)       0.271%       0.348%
both levels, 1.25 times                 2.148%       2.255%
both levels, shift                      1.636%       1.729%
======================================  ===========  ===========

The top's LEF in this package is that of 77d3917, which still claims M6
over the whole core. Commit 6fbb5c6 opens the partitions' band in it, and
was tried on the eighth run's layout only.

.. image:: stettler_ecc-final.png
   :width: 700

The routed top, 1,219.97 x 136.08 um.
