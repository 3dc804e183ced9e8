Project checks on both routed levels, every check to a verdict
==============================================================

Every check of ``flow/project_checks.mk`` now reaches ``CHECK PASS`` or
``CHECK FAIL`` with its figures on the routed layouts, flat timing and the IR
drop included. You run them with ``make -k project-checks`` and the planted
faults with ``make -k project-check-faults``. Each check reads the latest
stage of each level (``scripts/latest_stage``), and a missing or stale input
ends as a failure that names it.

The run below read one copy of the layouts in ``build/``, taken so that a
rebuild could not change them halfway: the partition's final stage of 09:55
and the top's of 09:58, with their netlists, the partition's hand-off SPEF
and the top's SPEF from ``make handoff-stettler_ecc`` (SS and FF, one thread
each). Flat timing read the top's constraints of commit 94fd135. The workload
power came from ``signoff run ... --only power`` on the same two layouts,
written to ``build/signoff/checks-ecc-power`` and ``checks-top-power``,
because the power reports in ``build/signoff`` belonged to earlier layouts.

Results
-------

=========================================  ============================  ==========================  =======  ======
Check (make target)                        Input                         Figure                      Verdict  Time
=========================================  ============================  ==========================  =======  ======
``check-slvt-ecc_channel``                 partition ``final.def``       0.00%                       pass     6 s
``check-slvt-stettler_ecc``                top ``final.def``             0.00%                       pass     4 s
``check-hold-ecc_channel``                 partition ``final.def``       5.53%                       pass     5 s
``check-hold-stettler_ecc``                top ``final.def``             2.74%                       pass     6 s
``check-utilization-ecc_channel``          partition ``final.def``       51.92%                      pass     5 s
``check-channels-stettler_ecc``            top ``final.def``             9.720 um                    pass     6 s
``check-scan-ecc_channel``                 partition ``final.v``         4 x 1,490, 0.00%            pass     11 s
``check-scan-stettler_ecc``                both ``final.v``              1,490 to 1,557, 4.30%       pass     114 s
``check-mbist-stettler_ecc``               both ``final.v``              40 of 40                    pass     14 s
``check-flat-timing``                      both ``final.v``, SPEF        see below                   fail     216 s
``check-ir``                               both ``final.def``, power     2.82% and 2.05% at most     pass     79 s
=========================================  ============================  ==========================  =======  ======

The times are wall times of this run on the machine's shared cores, with the
scan and MBIST benches already built. The whole ``make -k project-checks``
took 7 min 43 s and ``make -k project-check-faults`` 3 min 51 s. A bench build from a new netlist adds
about 4 minutes for the partition's scan bench, 21 minutes for the top's and
9 minutes for the MBIST bench, on two threads.

Flat timing
-----------

``scripts/check_flat_timing.tcl`` links the top's netlist with the
partition's netlist under all eight instances, reads the top's SPEF and the
partition's SPEF with ``read_spef -path`` for each of ``u_chan0`` to
``u_chan7``, and times one mode at one corner in each session, because one
session with both corners mixes the latencies of the generated group clocks.
The eight sessions take a few minutes together on two threads.

The derate is the 5% that the top's constraints set. The top's files reach
the top's own cells alone, so the session also applies inside the partitions
what their own files give: ``scan_en`` held low outside shift at every scan
flop, the 10% derate of the SRAMs' typical views, and in shift the five core
periods from the stagger's group enables that the top's files give the top's
own scan flops. Clock arrivals are read with the clock gate enables and the
stagger mux selects cut, because those arcs carry data into the clock paths.

Worst slack by mode and corner, in ps, with the endpoint of the worst miss::

   mode     corner   setup     hold   worst miss
   func     SS        +2.4    -85.2   PHY input to u_chan0 read_path.input_data[192]
   func     FF      +222.9   -142.0   gating check at u_stagger.u_mux_g1/A2
   shift    SS       +82.5   -743.4   gating check at u_stagger.u_mux_g3/B2
   shift    FF      +516.9   -562.5   gating check at u_stagger.u_mux_g3/B2
   capture  SS        +2.0   -101.4   u_apb_regs.request_counter_pc[3]
   capture  FF      +221.7   -142.0   gating check at u_stagger.u_mux_g1/A2
   mbist    SS        +2.4    -85.2   as func
   mbist    FF      +222.9   -142.0   as func

Setup is met in every mode at both corners. The hold misses have four
causes:

* The PHY and controller inputs of the partitions miss hold by up to 85 ps at
  SS and 64 ps at FF. This is the port hold window that sign-off's timing of
  the top already lists, seen here through the partitions' own registers.
* The stagger's clock muxes take their selects from core_clk registers, and
  the timer checks them as clock gates against the group clocks (-142 ps in
  func at FF, -743 ps in shift at SS). The selects change only while all four
  group gates are closed, but no constraint or assertion says so yet.
* In shift, the SI pins of the top's own chains in groups 0 and 1 miss hold
  by up to 156 ps at SS (``u_apb_core_port.counter_pc[1]``,
  ``u_error_counters_low.count[2][1][6]``), and one SE pin in u_chan6 by
  64 ps.
* In capture, ``u_apb_regs.request_counter_pc[3]`` misses hold by 101 ps at
  SS.

The same sessions with the constraints of commit da5630e also missed setup
in shift and capture, where test_mode bypasses the reset synchronizers and
the raw core_rst_n reached u_chan7's registers 171 ps (shift) and 106 ps
(capture) beyond its 2 ns bound. Commit 94fd135 bounds it to one APB period,
and both modes now meet setup.

Core skew is the spread of the late clock arrival, with the derate, over
every ``core_clk`` register of both levels in func mode (50,723 registers).
The 40 SRAM clock pins take their early tap by design and are shown beside
it, not counted. The stagger report takes every clock pin of a group in
shift at SS, the SRAM clock pins too, and compares the latest arrival in
group g with the earliest in group g + 1, and group 3 with group 0 one shift
period (5 ns) later.

==========  =========  =====  ==============================  ================
Group       Registers  SRAMs  Earliest edge (ps)              Latest edge (ps)
==========  =========  =====  ==============================  ================
0           13,482     10     632.3 at a u_chan1 SRAM         837.4
1           13,481     10     1,842.1 at a u_chan2 SRAM       2,087.3
2           11,924     10     3,006.1 at a u_chan5 SRAM       3,284.1
3           11,924     10     4,208.7 at a u_chan7 SRAM       4,530.8
==========  =========  =====  ==============================  ================

==============  ===============  ===================  ======
Groups          With SRAM taps   At registers alone   Result
==============  ===============  ===================  ======
0 to 1          1,004.7 ps       1,042.8 ps           pass
1 to 2          918.8 ps         956.8 ps             fail
2 to 3          924.6 ps         962.7 ps             fail
3 to 0 (+5 ns)  1,101.4 ps       1,139.5 ps           pass
==============  ===============  ===================  ======

Core skew is 87.9 ps at SS (pass) and 65.6 ps at FF. The groups hold 26.5%,
26.5%, 23.5% and 23.5% of the 50,811 registers in shift, so every share
passes. Each latest edge is a capture queue register (in u_chan0, u_chan3,
u_chan4 and u_chan6), and each earliest edge the tap of a retry data SRAM in
the group's other partition, 38 ps ahead of that partition's first register.
The spacings from group 1 to 2 and from 2 to 3 fail even without the taps,
so those groups need about 40 ps (registers alone) to 80 ps (with the taps)
more between them, from the delay steps or the groups' insertion.

The first version of the sessions timed the top's files alone and read
clock arrivals with the gate enables in place. Both hid the real figures:

==============================  ================  ===============
Figure (func, SS)               Top's files only  Partitions' too
==============================  ================  ===============
Worst setup                     -1,076.0 ps       +2.4 ps
Worst hold                      -152.2 ps         -85.2 ps
Core skew                       947.7 ps          87.9 ps
==============================  ================  ===============

The setup miss was the scan enable of every partition flop, timed as a
one-cycle path from the stagger's enable registers, and half of the late
"clock" arrivals came through the enables of the partitions' clock gates.

Static IR drop
--------------

``scripts/check_ir.tcl`` solves VDD and VSS of one level in one scenario, and
``scripts/check_ir_sum.py`` adds the partition's and the top's worst drops
for each scenario and rail against 3%. Adding the two worst drops, wherever
each lies, bounds the drop at any cell from above. The drop is taken at the
typical corner (0.7 V), where the workload's power was found, and the shift
power counts the wires extracted from each layout in the session. The grid's
layers take the platform's wire resistance per micron at their minimum
width, because the technology LEF gives none.

==========  ========  ===========================================  ==========================
Level       Scenario  Power                                        Sources
==========  ========  ===========================================  ==========================
partition   workload  14.30 mW: logic 3.44 mW from the sign-off    the 17 M6 supply pins of
                      power report times 1.25, SRAMs 10.0 mW       each rail, a feed point
                      from the specification's estimates times     every 1.08 um
                      1.25
partition   shift     7.95 mW: logic 6.35 mW from the scan bench   as above
                      dump (122,792 pins annotated), SRAMs 1.6 mW
                      (a fifth of the estimates, at 200 MHz)
top         workload  121.9 mW: own logic 7.47 mW (5.97 mW times   ``power_sources.toml``, 70
                      1.25), eight partitions of 14.30 mW          VDD and 68 VSS feed points
                                                                   on M9
top         shift     67.8 mW: own logic 4.18 mW from the scan     as above
                      bench dump (104,554 pins), eight partitions
                      of 7.95 mW
==========  ========  ===========================================  ==========================

==========  ====  =========  ===========  ========  ======
Scenario    Rail  Partition  Top          Together  Result
==========  ====  =========  ===========  ========  ======
workload    VDD   1.566%     1.226%       2.792%    pass
workload    VSS   1.547%     1.276%       2.823%    pass
shift       VDD   1.286%     0.630%       1.916%    pass
shift       VSS   1.300%     0.747%       2.047%    pass
==========  ====  =========  ===========  ========  ======

::

   ir: ecc_channel workload VDD from 2074 sources, worst drop 10.97 mV at clkbuf_1_0__f_core_clk (67.3380, 115.2900)
   ir: stettler_ecc workload VDD from 70 sources, worst drop 8.58 mV at clkbuf_leaf_1__04599_ (28.4850, 83.9700)

The partition's worst drop lies in its north third, above the last M6 pin
at y = 88 um, which the band kept for the top's routes leaves without M6
straps. Its share is 1.57% against the 0.625% that the architecture plan
gives the partition, and the top's 1.23% is well inside its 2.375%, so the
sum passes with 0.2 points to spare. The split is for the plan to revisit,
as its IR budget foresees.

The scan bench writes the shift dump on request (``+dump``), over 200 shifts
of the first load with random scan data, with the clock at the real rate:
the partition's clock pin at 200 MHz and the top's core clock at 1 GHz. The
dump holds the nets of the level's own top, and each pin on a net takes its
activity. In shift the top's own logic draws 4.2 mW against 7.5 mW at 1.25
times the workload, and each partition 7.95 mW against 14.3 mW, so the
workload run bounds both levels.

Scan, MBIST and the layout checks
---------------------------------

The scan benches shifted 2L + 16 random bits through every chain before and
after a capture and compared every bit that left a chain with its polarity.
The chain reader traces each chain from ``scan_out`` to ``scan_in`` and
takes its length from the netlist, so the top's chains (1,551 and 1,557
flops in this netlist) need no fixed length.

The MBIST bench ran the top's netlist with the partitions' netlists and the
SRAM models, read IDCODE ``0ECC0001``, loaded ``MBIST_START`` over the TAP
and read ``MBIST_STATUS`` until done. All 40 fail bits were clear after
about 4,220 core cycles.

The SLVT, hold cell, utilization and channel checks read the latest DEF of
each level and gave the figures of the table. No step of either flow uses
SLVT cells (partition 27,478 RVT and 3,964 LVT, top 13,647 RVT and 2,481
LVT). The partition's hold cells are 3,108 buffers of 274.2 um2 and the
top's 929 cells of 67.6 um2.

Planted faults
--------------

Each target plants its fault in a copy of an input and passes only if the
check ends ``CHECK FAIL`` on the line that names the planted property.

=======================================  ===============================================  ================================  ======
Target                                   Planted fault                                    Check's result                    Caught
=======================================  ===============================================  ================================  ======
``check-slvt-fault-ecc_channel``         every cell of the DEF made SLVT                  100.00%                           yes
``check-hold-fault-ecc_channel``         4,000 BUFx4 named as hold cells added            12.71%                            yes
``check-utilization-fault-ecc_channel``  8,000 BUFx4 added                                56.62%                            yes
``check-channels-fault-stettler_ecc``    ``u_chan5`` moved 1.08 um east                   10.800 um                         yes
``check-scan-fault-ecc_channel``         last flop of chain 2 held at 0                   chain 2 wrong at every length     yes
``check-scan-fault-stettler_ecc``        last flop of chain 32 held at 0                  chain 32 wrong at every length    yes
``check-mbist-fault-stettler_ecc``       one output bit of a ``u_chan3`` SRAM held at 1   ``u_chan3`` bits 00100, 39 of 40  yes
``check-flat-timing-fault``              ring hop ``u_chan4`` to ``u_chan5`` loaded with  func SS setup -963.7 ps           yes
                                         400 times its capacitance in the top's SPEF
``check-stagger-fault``                  group 0's clock net at its gate loaded with 40   group 0 to 1 919.8 ps             yes
                                         times its capacitance in the top's SPEF
``check-ir-fault``                       the top's VDD feed points east of 1,000 um       top 6.139%, together 7.705%       yes
                                         removed
=======================================  ===============================================  ================================  ======

Note that the flat timing fault is caught on a line that passes on the
layout itself (func SS setup +2.4 ps), and the stagger fault on the group 0
to 1 spacing, which passes at 1,004.7 ps. The stagger fault first made
group 1's delay step cells BUFx2, about 150 ps on these cells, but a top
whose steps are BUFx4 strings would lose only about 25 ps that way, so the
fault now loads group 0's clock instead, which moves its edge about 85 ps.

Not run, or not checked
-----------------------

* Flat timing fails on hold in every mode for the four causes above and on
  two stagger spacings, which are for the layout and the constraints to
  close.
* Every figure rests on the layouts of 09:55 and 09:58. ``make signoff``
  runs the same checks on the layouts it builds, with the power reports of
  its own sign-off runs.
* Flat timing ran at SS and FF only, and judges the stagger at SS, as the
  specification asks. The TT views were not timed.
* The IR drop was taken at the typical corner only. Its power rests on the
  SRAM estimates of the specification, not on the macros' own views, and
  every partition at the top draws the one partition run's power. The shift
  dump covers 200 shifts of the first load of one seed.
* The scan and MBIST benches are zero-delay, two-state simulations of the
  netlists. They prove the chains' order, length and polarity and the March
  result, not their timing.
