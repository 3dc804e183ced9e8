ecc_channel: first sign-off of the routed partition
===================================================

The routed partition of ``runs/ecc_channel-route.rst`` (port buffers not yet
kept from repair) went through a whole run of the sign-off command with six
jobs, ``build/signoff/ecc_channel-full``. It ended in SIGNOFF FAIL with 20
checks passed. The layout failures were mended in the flow and checked again
with ``--only drc,electrical,slack,routing`` on the next layout
(``build/signoff/ecc_channel-drc2``). Every failure below is a finding for the
next work.

Figures
-------

The timing figures are sign-off's own, on extracted parasitics with 5% OCV and
the SRAMs' 10% derate. Setup and hold slack in ns, whole run and then the
layout that followed.

=========================  ===============  ===============  ===============
Mode                       Setup SS         Setup FF         Hold FF
=========================  ===============  ===============  ===============
func, mbist                +0.036 / +0.054  +0.222 / +0.214  +0.003 / +0.003
capture                    +0.036 / +0.007  +0.222 / +0.214  +0.003 / +0.003
shift                      +0.075 / +0.007  +0.530 / +0.490  +0.003 / +0.003
=========================  ===============  ===============  ===============

Hold at SS is +0.010 ns in every mode, and TNS is 0 everywhere. The closest
setup path in shift and capture on the second layout is the raw reset, which
test mode sends past the synchronizer under its 1 ns bound::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: g_pc[1].u_retry_ctrl.slot_valid[2]$_SDFFE_PP0P_
                                           0.0069   slack (MET)

=============================  ============================================
Figure (whole run)             Value
=============================  ============================================
Clock skew, latency            29 ps, 207 ps at SS
Port skew                      20 ps
Clock slew at the registers    24 ps
Utilization                    51.7% (core 131.76 x 131.76 um)
Cells placed                   31,212 (25,974 from synthesis)
Signal wire length, vias       369,920 um, 330,422
Router violations              0
DRC markers beyond stock       35 (V1.S.3), 15,671 in stock rules
=============================  ============================================

Checks that failed
------------------

``drc`` failed on V1.S.3 in 40 of the 196 windows::

   fail rule/V1.S.3: 35 of 'Min. corner-to-corner spacing between two V1
   instances—both without a 5 nm M2 end-cap : 30nm' at (22.39, 95.56) ...

Every marker lay beside the rail-to-strap via stacks at the M5 straps
(x = 5.4k + 0.79 and 5.4k + 0.98 um). The grid stacked its vias straight from
the M1 rails to M5, so the V1 cuts had no M2 end-cap. The grid now has M2
rails under the M1 rails, as the kit's own grid does, and stacks from M2.

``electrical`` failed on slew and port buffers::

   fail slew/func/SS: 15 pins over; worst
   u_capture_queue.g_entry[8].u_entry_gate.u_icg/SE 0.344 ns (at most 0.32)
   fail port_buffers: 87 ports meet logic with no buffer or pad between:
   chan_id[0], chan_id[1], chan_id[2], cmd_in_valid, ctl_p0_rd_ready and 82 more

All 15 pins were clock-gate test enables on ``test_mode``, whose slew repair
never saw because case analysis holds it. Setup repair had removed 87 of the
169 port buffers. Repair now runs with the case analysis on ``test_mode`` and
``scan_en`` lifted, and the port buffers are kept from repair. The next
layout passed electrical (25 of 25), slack (84 of 84) and routing.

``power`` and ``ir`` could not run, because the workload fails on the final
netlist::

   error run: the workload test=workload fails on the final netlist:
   BENCH FAIL (26 errors), after: ERROR at 2140000, core cycle 2140:
   COUNT read: read 0x0000002e, expected 0x00000000

The same workload passes on the RTL, and the final netlist is proved equal to
the synthesized one (``equiv``) and to the RTL (``rtl``). ``gatesim`` fails
the same way on the synthesized netlist as on the final one, from every
start::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: ERROR in
   core cycle 1: c0_p0 wr_ready 1 wr_retry 1 rd_valid 0 wrdata_en 1
   wrreplay 1 in reset

The partition's registers take their reset through the synchronizer, so
from a random start the ports keep random values for the first cycles of
reset, and the top's counters count those events. This is a matter of the
RTL and the testbench, not of the layout.

``bench``, ``coverage`` and ``mutants`` failed on a testbench that was being
changed during the run (``unknown test retry``, a method missing from a
model, and the reset test on the RTL). ``record`` failed because the runs
table has no row for this partition yet.

Static IR drop, estimated
-------------------------

Since the sign-off check could not run, the flow's own grid analysis was run
as an estimate, with 20% input activity at SS (52 to 54 mW) and the M6
straps as the supply. On the routed layout the drop is 0.4 to 1.8% in the
south two thirds and reaches 11.0% in the north third, where M6 is left to
the top's routes and the M5 straps alone carry the current for 44 um. A
scratch placement with M6 straps over the whole core, band and all, gave
2.9% at worst, just above the retry SRAMs:

==============================  ===================  ===================
Rows (y, um)                    M6 band kept         M6 straps everywhere
==============================  ===================  ===================
0 to 30                         0.3 to 0.5%          0.3 to 0.4%
30 to 80                        1.0 to 2.1%          1.0 to 1.6%
80 to 90                        3.1%                 2.9%
90 to 132                       7.8 to 9.8%          0.2 to 1.6%
==============================  ===================  ===================

The locked limit is 0.5% at workload power. The band alone costs a factor of
three, and even without it the grid of 0.12 um M5 and 0.288 um M6 straps on a
5.4 um pitch is five times over at this power. Meeting the limit needs M6
supply in the band (straps at a wide pitch, with the band widened to keep a
third of the tracks), a denser strap grid, or a split of the drop budget that
allows for the band. Each changes the floorplan of the strip or the limit,
and is left to the plan. These figures rest on assumed activity and must be
replaced by sign-off's once the workload runs on the final netlist.

Not checked
-----------

The DRC deck ran on a sample of 40 windows. Paths through the SRAMs rest on
typical-only views. Power and IR are unmeasured by sign-off.
