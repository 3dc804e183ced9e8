ECO on the routed top: shift strings and the top's scan inputs
==============================================================

The eighth ``make signoff`` (``make-signoff-4.rst``) left two misses in the
project's flat timing that a change on the routed top can reach: two
stagger gaps under 1.0 ns, and shift hold at FF at the top's own scan
inputs. This record is the trial of the new ``eco`` stage of the top
(``flow/stettler_ecc/eco.tcl``), which reads ``route.odb`` and writes
``eco.odb`` for the final stage. It ran on the routed top of that run
(layouts of eea4a4a), and the flat timing script timed its result against
the same partition netlist and parasitics.

Stagger gaps
------------

The route stage sets the length of each group's shift string in whole
cells, a BUFx4 in LVT of 23.0 ps early and 25.7 ps late at SS with OCV. Its
last round on extracted wires left a smallest gap of 995.5 ps with the SRAM
taps, where the four gaps add to about 4,028 ps, so a split with every gap
near 1,007 ps exists but needs a step of a few ps.

The ECO swaps string cells for BUFx4 in RVT, which has the same outline and
pins, so no route changes. A swap was measured at the mux of group 3 and
adds 6.9 ps early and 7.8 ps late. On the same model as the string lengths
the stage chose one swap in group 1, three in group 2 and one in group 3::

   shift trim round 1: gap from group 0 1082.1 ps at registers, 996.9 ps with SRAM taps
   shift trim round 1: gap from group 1 1080.8 ps at registers, 995.5 ps with SRAM taps
   shift trim round 1: gap from group 2 1105.3 ps at registers, 1020.1 ps with SRAM taps
   shift trim round 1: gap from group 3 1100.2 ps at registers, 1015.9 ps with SRAM taps
   shift trim round 1: a slower cell adds 6.9 ps early, 7.8 ps late, swaps 1 3 1 for a smallest gap of 1003.6 ps
   shift trim round 2: a slower cell adds 6.9 ps early, 7.8 ps late, swaps 0 0 0 for a smallest gap of 1003.6 ps

Scan inputs of the top's own chains
-----------------------------------

The flat timing missed shift hold at FF at the first flops of the top's
two chains, by 7.1 ps at ``u_apb_core_port.counter_pc[2]`` (from
``scan_in[33]``, group 1) and 1.5 ps at
``u_error_counters_low.count[6][4][30]`` (from ``scan_in[32]``, group 0).
The sign-off command passes both paths by 53 ps and more. The difference is
the budget's reference: the flat timing counts the 2 ns scan budget from
the group's mean register, as the chip sees it, which in group 1 is a
partition register at 1,508.5 ps, while the top's capture register is
clocked at 1,627.8 ps::

   Startpoint: scan_in[33] (input port clocked by shift_g1)
         10.4    1.4 1508.5 ^ u_chan3/u_capture_queue.g_entry[0].stored[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0 1508.5 ^ input external delay
         19.3    2.0 1627.8 ^ u_apb_core_port.counter_pc[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                       -7.1   slack (VIOLATED)

The ECO puts one HB3xp67 behind each scan input whose chain starts in the
top, found by following the input through its buffers to the first other
cell, so the partitions' 32 scan inputs stay as they are. The placed cells
are locked while the two new cells are legalized, the two nets that change
are routed again, and the fill is put back. The router's check gives the 8
markers that the route stage left against the partitions' abstract, which
the sign-off command's routing check does not count.

Before and after
----------------

=====================================  ==============  ===============
Flat timing (layouts of eea4a4a)       route stage     after the ECO
=====================================  ==============  ===============
stagger gap 0 to 1, SS with OCV        996.4 ps        1,003.2 ps
stagger gap 1 to 2                     993.6 ps        1,006.7 ps
stagger gap 2 to 3                     1,018.6 ps      1,002.3 ps
stagger gap 3 to 0                     1,013.6 ps      1,005.8 ps
shift hold, FF                         -7.1 ps         +9.2 ps
shift hold, SS                         +30.6 ps        +30.6 ps
shift setup, SS / FF                   +110.4 / +488.7 +110.4 / +488.7
=====================================  ==============  ===============

After the ECO the worst shift hold at FF is inside the partitions (9.2 ps
at ``ctl_rd_data[23]`` of each group), and the stagger check passes with
every gap at least 1,002.3 ps.

Not run in this trial: the sign-off command on the changed top, and the
func, capture and mbist flat timing, whose paths the ECO does not touch.
Both run in the next ``make signoff``, which builds the stage from a clean
checkout.
