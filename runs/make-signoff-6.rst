make signoff with the top's run beside the partition's
======================================================

The tenth ``make signoff`` ran in a fresh clone of commit 12bf347 with an
empty build folder and 10 sign-off job slots (``SIGNOFF_JOBS=10``), so that
the top's four constraint audits could start together. It is the first run
with the order of 302651b, which starts the top's sign-off as soon as its
layout is done, beside the partition's. Nothing that the
layouts read had changed since the ninth run (``make-signoff-5.rst``), and
the top's final DEF is byte for byte the ninth run's. The ECO log matched
line for line::

   eco: 2 top scan inputs delayed by HB3xp67_ASAP7_75t_R
   shift trim round 1: a slower cell adds 6.9 ps early, 7.8 ps late, swaps 1 3 1 for a smallest gap of 1003.6 ps

Both levels built to GDS in 19 minutes. The partition's sign-off started
at 05:44 beside the top's layout, and the top's at 06:00, as soon as its
layout was done. The project's checks ran with ``make -k -j4
project-checks`` in the same clone once the partition's runs had ended, and
``make handoff`` after them, while the top's audits went on. When both runs
had ended, ``make signoff`` stopped on the line that prints their last
lines, because ``tail -3`` with two files is an error for this ``tail``, so
its own pass over the project's checks and its summary did not run.
Commit 26c7177 uses ``tail -n 3``. The clone has
no lock folder beside it, so the lock check had nothing to compare in these
runs. ``signoff lock`` in the project's own checkout gave ``LOCK PASS``.

Verdicts
--------

The partition::

   PASS  slack        84 of 84 items passed, 1933 s
   PASS  ir           2 of 2 items passed, 2885 s
   PASS  drc          3 of 3 items passed, 4232 s
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The partition has nothing in ``signoff/pending``, so its release bars were
run as well, on the same build (``make release-ecc_channel`` runs the same
command)::

   SIGNOFF PASS ecc_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, with the record check (the figures
within 2% of ``signoff.csv``) among the 28.

The top's run ended after 3 h 17 min with every check passed but one::

   PASS  slack        84 of 84 items passed, 1119 s
   OPEN  electrical   24 of 25 items passed, 1122 s
         fail port_buffers: 17568 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4194 s
   PASS  drc          3 of 3 items passed, 7263 s
   PASS  exceptions   3 of 3 items passed, 11714 s
   PASS  clocks       35 of 35 items passed, 11715 s
   PASS  constrained  33 of 33 items passed, 11722 s
   PASS  sdc          40 of 40 items passed, 11797 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail ecc_channel: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL stettler_ecc (not signed off): 26 passed; failed: levels; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, design, grid, placement, macros, equivalence, parasitics,
corners, crossings, bench, gate-level simulation, coverage, power, routing,
ir, lvs and rtl passed as well. With ten slots the four constraint audits
started within five minutes of each other and took between 2.5 and 3 hours,
and the mutant bench started.

The levels check reads the partition's report when the top's run starts.
The top's run started at 06:00 and the partition's ended at 07:03, so the
top found no partition run on this GDS. A run of ``--only levels`` on the
same build afterwards found it::

   PASS  levels       1 of 1 items passed, 15 s

The power check reads the same report, and without it counted each
partition by its Liberty view, which has no power. The top's power is
therefore 6.1 mW instead of about 146 mW, and its static drop 0.34% /
0.44% instead of the ninth run's 1.21% / 1.28%. Both items passed, but
their figures are not the design's, and the ninth run's stand. For the same
reason the top's figures of this run are not recorded in ``signoff.csv``.
Commit 18d3d75 makes ``make signoff`` start the top's run only once the
partition's has ended, with the project's checks and the top's views in
that wait.

Worst paths of the top by mode (sign-off command)
-------------------------------------------------

The layout is the ninth run's, and so are its worst paths:

=======  =====================================================  =========
Mode     worst setup at SS / worst hold at FF                   slack
=======  =====================================================  =========
func     ``ctl_c1_p1_rd_ready`` to ``u_chan1/ctl_p1_rd_ready``  +6.9 ps
         ``response_data[21]`` to ``response_data[16]/SI``      +14.5 ps
shift    ``gate_enable[3]`` to ``u_gate_g3`` enable             +116.0 ps
         ``u_chan2/ctl_p0_rd_data[207]`` to its port            +4.4 ps
capture  as func                                                +6.9 ps
         as func                                                +14.5 ps
mbist    as func                                                +6.9 ps
         as func                                                +14.5 ps
=======  =====================================================  =========

Project checks
--------------

Every figure equals the ninth run's.

===================================  ==================================  ======
Check                                Result                              Verdict
===================================  ==================================  ======
pass-through ports                   17,568, worst wire 4.46 um of 6 um  pass
channels                             9.828 um                            pass
SLVT, each level                     0% / 0%                             pass
hold cells, partition / top          7.25% / 3.23%                       pass
partition utilization                52.90%                              pass
scan shift, partition                4 chains                            pass
scan shift, top                      34 chains, 1,490 to 1,555, 4.18%    pass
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

The hold cell figure of the top is that of the script at 12bf347. The
script of 123347f also counts the ECO's two delay cells, and gives 1,246
cells and 3.24% on the same layout.

Flat hold at the partitions' outputs stays open, with its three trials in
``stettler_ecc-flat-hold-1.rst`` and ``make-signoff-4.rst``.

Hand-off package
----------------

``make handoff`` wrote 39 views and reports and their ``SHA256SUMS`` into
``build/handoff/``. The scan and MBIST descriptions were checked against
the simulations::

   PASS chain rows: 34 of 34 rows match the simulation
   PASS SRAM rows: 40 of 40 rows match the simulation
   PASS stuck SRAM: u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram held stuck sets fail bit 17, described as u_chan3/g_pc[1].u_retry_buffer.u_data.u_sram

This package is the first whose top LEF opens the partitions' M6 band
(commit 6fbb5c6). Over the band, from y = 89.1 um to 131.7 um, 46% of the
area is open to the chip, and 591 of 1,220 um at y = 100 um. No track is
open from end to end, because over ``u_chan0`` (x = 35.2 to 176.2 um) the
abstract merges the top logic's dense M6 routes into one obstruction that
covers the band.

Continuous integration
----------------------

With its steps in three lanes (commit 137c5fd), CI on a clean clone of
88b96df with an empty HOME passed all nine steps in about 18 minutes,
beside the top's constraint audits, where it took 26 minutes in series at
the last landing::

   ci: step function-ecc_channel passed in 267 s
   ci: step function-stettler_ecc passed in 771 s
   ci: step early-stettler_ecc passed in 1011 s
   ci: 9 passed, 0 failed

.. image:: stettler_ecc-final.png
   :width: 700

The routed top, 1,219.97 x 136.08 um, the ninth run's layout.
