make signoff from a clean checkout
==================================

``make signoff`` was run three times, each in a fresh clone of the repository
with an empty build folder. It builds the partition to GDS with its hand-off
views, runs the partition's sign-off while it builds the top, runs the top's
sign-off while it writes the top's views, and ends with the project's own
checks and the scan and MBIST descriptions. A layout build of both levels
takes about 15 minutes; the two sign-off runs take most of the rest.

==========  =======  ============================================  ==============================
Run         Commit   Reached                                       Stopped or ended
==========  =======  ============================================  ==============================
first       e5115db  partition to GDS and its sign-off, top to     top global route, 1 gcell
                     its clock tree                                over capacity (M6, west end)
second      428ce8d  both levels to GDS, both sign-offs            whole runs of both levels
third       7a280ad  both levels to GDS, both sign-offs, checks    see below
==========  =======  ============================================  ==============================

The third run was pulled to c04ae5c while its top was being built. That
brought the pending list, the pass-through port check and the description
script, and no file of the design or the flow.

Partition
---------

The second and third runs built the same partition, and its sign-off gave
the same figures in both::

   SIGNOFF OPEN ecc_channel (not signed off): 26 passed; open: ir, record
   figures: synth_cells=26008 cell_area_um2=5154 power_mw=17.469
            setup_slack_ns=0.03077 hold_slack_ns=0.000674 clock_skew_ns=0.025
   OPEN  ir  fail drop/VDD: 0.511 % (at most 0.5), 3.58 mV at
             clkbuf_4_7__f_core_clk (86.589, 116.91)

Every other check passed, in all four modes at SS, TT and FF: slack, clocks,
electrical, DRC, LVS, routing, equivalence, the RTL proof, crossings, bench,
coverage, mutants and gate-level simulation. The static drop and its three
attempts are in ``ecc_channel-ports-1.rst``.

Top
---

The second run's top (commit 428ce8d) was the first top on the partition's
early-input views. Its sign-off passed structure, crossings and gate-level
simulation, which the pending list still held, and its timing missed only
setup on controller write data at SS::

   OPEN  slack  fail setup/func/SS: -0.006614 ns (at least 0),
                ctl_c2_p0_wr_data[135] to u_chan2/ctl_p0_wr_data[135]; 45 of 16308 endpoints miss
   OPEN  electrical  fail port_buffers: 17603 ports meet logic with no buffer or pad between
   OPEN  ir  error drop/VDD: power.sources: ['M9', 40.268, 20.74] lies on no wire of VDD

The committed feed points had gone stale when the die grew by 4.3 um, so the
top's configuration now takes them from its own floorplan. Timed again on
that layout, the drop was 2.29% on VDD against 1.9% at u_chan2's pins, with
a 1.6 um M8 and M9 mesh and two feed points per bump. Besides the 17,568
pass-through ports, the electrical check listed the 34 scan outputs and
scan_phase, which ``buffer_ports`` had skipped under case analysis.

The third run's top has the stagger strings retuned, the shift and capture
constraints, the scan output buffers and the generated feed points::

   OPEN  slack  fail setup/capture/SS: -0.012926 ns (at least 0),
                ctl_c6_p0_wr_data[135] to u_chan6/ctl_p0_wr_data[135]; 247 of 16305 endpoints miss
   OPEN  electrical  fail port_buffers: 17568 ports meet logic with no buffer or pad between

Func, shift and mbist timing pass at every corner, and so do structure,
crossings, equivalence, the RTL proof, bench, coverage, gate-level
simulation, mutants, LVS, routing and DRC (81 minutes). The clocks, sdc,
constrained and exceptions checks were still auditing shift and capture at SS
after 90 minutes when this record was written, so the run has no verdict
line yet. The
electrical check now lists only the PHY and controller ports, which the plan
wires straight to the partitions (a 'tool:' row, with
``scripts/check_pass_through.tcl`` beside it).

Project checks
--------------

The third run's own checks, on its routed levels (``make -k project-checks``,
then ``make test-descriptions``):

==============================  ==========================================  =======
Check                           Figure                                      Verdict
==============================  ==========================================  =======
pass-through ports              17,568 ports, each on its own pin only      pass
SLVT share                      0% and 0%                                   pass
hold cells, share of area       7.12% (partition), 3.06% (top)              pass
partition utilization           53.03%                                      pass
channels                        9.720 um                                    pass
scan shift, partition           4 x 1,490, 12,048 bits compared             pass
scan shift, top                 34 chains of 1,490 to 1,555 (4.18%)         pass
MBIST, final netlists           40 of 40 in 4,220 core cycles               pass
flat timing                     setup +5.0 ps SS (func), hold fails         fail
core skew, flat                 86.4 ps SS, 39.1 ps FF                      pass
stagger, SS with OCV            1,027.2 / 1,010.7 / 1,022.5 / 1,004.7 ps    pass
group shares                    26.5 / 26.5 / 23.5 / 23.5%                  pass
IR, 1.25x workload, summed      2.34% VDD, 2.60% VSS                        pass
IR, shift, summed               1.85% VDD, 2.07% VSS                        pass
==============================  ==========================================  =======

Flat timing's hold misses have three causes. The timer infers clock gating
checks on the stagger's clock muxes, -212.8 ps at FF in func and -801.4 ps
at SS in shift, which the constraints leave to the ``quiet_switch``
assertion because the selects change only with every gate closed. In shift
the script allows group 1's scan enables four core periods where the
constraints give six (-170.5 ps). And the partitions' ``rd_data`` outputs
reach the controller ports 29.3 ps (SS) and 32.1 ps (FF) early for hold,
which the partition's timing view hides from the sign-off command's top
timing, where every output meets hold. The first two are faults of the
script, the third a real one, and all stand in the pending list.

The mesh
--------

The third run's top still has the 1.6 um mesh. The mesh was then widened to
2.0 um straps every 6 um on M8 and M9, which carry no signal, and each bump
pad feeds every strap of its net under it every 2 um over the pad's height.
The same top rebuilt with that grid (``--only power,ir``, each partition at
the 17.47 mW of its own run)::

   PASS  ir  drop/VDD 1.1996 % (at most 1.9), 8.4 mV at u_chan2 (386.1, 48.957)
             drop/VSS 1.1486 % (at most 1.9), 8.04 mV at u_chan4 (671.22, 48.573)

==========================  ================  ================
Figure                      1.6 um, 2 points  2.0 um, 7 points
==========================  ================  ================
VDD drop at workload power  2.29%             1.20%
VSS drop                    under 1.9%        1.15%
Top power                   n/a               145.9 mW
==========================  ================  ================

The same layout passed ``--only drc,routing,lvs`` (DRC on 351 windows, 102
minutes). Not run on the widened mesh: a whole run of the top.
