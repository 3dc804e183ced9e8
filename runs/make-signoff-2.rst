make signoff with the clock groups balanced on extracted wires
===============================================================

Three more ``make signoff`` runs were made, each in a fresh clone with an
empty build folder. The fourth built the layouts of commit 99a2899, the clock
balance of ``stettler_ecc-clocks-2.rst``. Its top sign-off (at 78b5e06, which
changed only the pending list) ran every check except the last timing audit
of the mbist mode, and then the machine was restarted, so that run has no
verdict line. Its figures are those of ``stettler_ecc-clocks-2.rst``.

The fifth run built the same design again at c488ed3, which adds only
``--record`` to both sign-off runs. The sixth run, at 028d65c, had the
partition's new supply feed of ``ecc_channel-north-feed.rst`` and a pending
list without the record and levels rows. The two went side by side on one
machine. The sixth run's top missed setup, so the feed was taken back
(ba1eeb0), and the design of the repository is again that of the fifth
run.

=====  =======  =======================================  ==========================================
Run    Commit   Partition verdict                        Top verdict
=====  =======  =======================================  ==========================================
4      78b5e06  FAIL: gatesim (a bench check, fixed in   none: machine restarted in the last audit
                bcc7a38); open: ir, record
5      c488ed3  FAIL: record (stale pending row),        FAIL: record (stale pending row), four
                open: ir                                 audits stopped at 120 minutes; open:
                                                         electrical (tool row), levels
6      028d65c  PASS                                     none: stopped after its timing check
                                                         failed setup by 18.9 ps
=====  =======  =======================================  ==========================================

Fifth run
---------

The partition gave the figures of every earlier run of this design, and its
static drop stayed open::

   OPEN  ir      drop/VDD: 0.511 % (at most 0.5), 3.58 mV at clkbuf_4_7__f_core_clk (86.589, 116.91)
   FAIL  record  nothing fails under the pending row ecc_channel:record: remove the row
                 note: 16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=26008 cell_area_um2=5154 power_mw=17.469
            setup_slack_ns=0.03077 hold_slack_ns=0.000674

A run with ``--record`` writes the figures and does not compare them, so the
record item passes, and a pending row for it fails the run. The rows were
taken out for the sixth run.

The top passed every check that finished, timing included::

   PASS  slack   84 of 84 items passed
   PASS  ir      drop/VDD: 1.1996 % (at most 1.9), 8.4 mV at u_chan2 (386.1, 48.957)
                 drop/VSS: 1.1484 % (at most 1.9), 8.04 mV at u_chan4 (671.22, 48.573)
   PASS  drc     3 of 3 items passed, 7318 s
   ERROR sdc     run: openroad had not finished after 120 minutes (patience = 3
                 triples every time-out)
   SIGNOFF FAIL stettler_ecc (not signed off): 22 passed; failed: clocks, sdc,
                constrained, exceptions, record; open: electrical, levels
   figures: synth_cells=17236 cell_area_um2=2960.1 power_mw=145.87
            setup_slack_ns=0.002294 hold_slack_ns=0.003963

Setup is +2.3 ps at SS and hold +4.0 ps at FF in func, capture and mbist,
and +101.2 / +13.3 ps in shift. The electrical check again lists the 17,568
PHY and controller ports that the plan wires straight to the partitions'
pins as ports without a buffer (a 'tool:' row, with
``scripts/check_pass_through.tcl`` beside it), and the check of the levels
fails while the partition's drop is open.

The clocks, sdc, constrained and exceptions checks share one audit of the
constraints per mode at SS. The three audits of func, shift and capture ran
side by side from the start of the run, and the mbist audit after them. Each
was stopped by the command's time-out of 120 minutes, the mbist one with more
than nine tenths of its ports done. The machine was running the sixth run
beside this one for most of that time, while the fourth run's audits of
func, shift and capture had finished in 65 to 80 minutes. The top's
configuration now allows four hours (patience 4), so these checks have no
result on the routed top yet.

Sixth run
---------

The partition signed off with the new feed, and its static drop fell to
0.444%::

   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   figures: synth_cells=26008 cell_area_um2=5206.1 power_mw=17.516
            setup_slack_ns=0.006308 hold_slack_ns=0.007487

Its controller inputs lost 24 ps of setup, and the top, which wires those
ports straight to the partition pins, missed by 18.9 ps (24.9 ps in
capture). The top's run was stopped once its timing check had failed, and
the change was taken back. ``ecc_channel-north-feed.rst`` has the paths and
figures.

Project checks
--------------

The project's own checks ran on the fifth run's layouts, with the same
figures as on the fourth run's::

   FAIL flat-func-SS: flat hold func SS: worst slack -12.0 ps
   FAIL flat-func-FF: flat hold func FF: worst slack -33.6 ps
   PASS flat-shift-SS
   FAIL flat-shift-FF: flat hold shift FF: worst slack -1.6 ps
   FAIL flat-capture-SS: flat hold capture SS: worst slack -24.0 ps
   FAIL flat-capture-FF: flat hold capture FF: worst slack -35.7 ps
   PASS workload VDD: partition 1.337% and top 0.653%, together 1.990%, at most 3%

==========================================  ==========================  ======
Check                                       Figure                      Result
==========================================  ==========================  ======
pass-through ports                          0 ports with other loads    pass
SLVT share, partition / top                 0% / 0%                     pass
hold cells, partition / top                 7.12% / 2.92%               pass
partition utilization                       53.03%                      pass
channels between partitions                 9.72 um                     pass
scan shift, partition, 4 chains             1,490 each                  pass
scan shift, top, 34 chains                  1,490 to 1,555, 4.18%       pass
MBIST, 40 macros, final netlists            40 of 40, 4,220 cycles      pass
core skew, flat at SS / FF                  60.4 / 65.1 ps              pass
stagger gaps at SS with OCV                 1,003.3 ps at least         pass
group shares of the flops                   26.5% at most               pass
static drop summed, 1.25x workload          1.99% / 1.98%               pass
static drop summed, shift                   1.63% / 1.76%               pass
flat setup, every mode at SS and FF         +3.8 ps at least            pass
flat hold, func and mbist                   -12.0 ps SS, -33.6 ps FF    fail
flat hold, capture                          -24.0 ps SS, -35.7 ps FF    fail
flat hold, shift                            +32.6 ps SS, -1.6 ps FF     fail
==========================================  ==========================  ======

The static drops are VDD / VSS. The flat hold misses are at the partitions'
output ports and one top scan input, and their cause is in
``stettler_ecc-clocks-2.rst``. The scan and MBIST descriptions were written
from the routed netlists (34 top chains of 1,490 to 1,555 flops, 40 SRAMs).
The sixth run's layouts were not put through these checks.

.. image:: stettler_ecc-final.png
   :width: 600

.. image:: ecc_channel-final.png
   :width: 300
