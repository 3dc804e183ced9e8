ecc_channel: second sign-off and the M5 straps
==============================================

The layout with M2 rails and kept port buffers went through a second whole
run of the sign-off command. DRC, electrical, slack, routing, LVS and power
passed. With the workload now running on the final netlist, the static IR
check ran for the first time and failed::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.95543 % (at most 0.5), 6.69 mV at
         g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.48)
         fail drop/VSS: 0.97657 % (at most 0.5), 6.84 mV at
         g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.096)
         note: static, with ideal supplies: VDD over its 17 pin shapes on M6

The workload drew 17.4 mW at the typical corner. Sign-off's voltage map puts
the worst drop at the two 64x28 SRAMs (0.96%), whose eight M4 supply pins
meet only a few M5 straps, and the next worst in the north third (0.50 to
0.86%), which M6 leaves to the strip and which draws its current down the
M5 straps alone. The rest of the core stays under 0.35%.

The grid now carries a second pair of M5 straps in every 5.4 um, offset by
2.7 um. In the flow's own grid analysis of a scratch placement this halved
the drop in the north third (9.8 to 5.1% on its pessimistic power) and cut
the rows of the retry SRAMs from 1.2 to 0.35%.

Results
-------

A third whole run read the layout with two M5 pairs. The static drop fell to
0.63%, and the north third now stays under 0.48%. The worst place is still
the 64x28 SRAMs, so the limit of 0.5% is missed by a quarter::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.62757 % (at most 0.5), 4.39 mV at
         g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.48)

===============================  ==================  ==================
Figure                           One M5 pair         Two M5 pairs
===============================  ==================  ==================
Static drop VDD / VSS            0.96 / 0.98%        0.63 / 0.62%
Drop in the north third          0.50 to 0.86%       0.29 to 0.48%
Worst place                      p0 64x28 SRAM       p0 64x28 SRAM
Setup WNS SS (func, capture)     +0.054 / +0.007 ns  +0.060 / +0.060 ns
Setup WNS SS (shift)             +0.007 ns           +0.072 ns
Hold WNS SS / FF                 +0.010 / +0.003 ns  +0.008 / +0.003 ns
DRC beyond stock                 0                   0
Utilization                      51.7%               51.6%
Hold buffers                     5.0%                4.7%
===============================  ==================  ==================

The next step is the 64x28's own connection. Its eight M4 supply rails cross
only five or six M5 straps, and each V4 cut counts 11.8 ohm in sign-off. A
macro grid for that master with M5 straps at about 1.35 um over it, joined
to M4 below and M6 above, should bring its node under the limit. It was not
tried here.

The RTL changed during this run (the read data held in the MBIST test
state), so its ``rtl`` check compared the older layout with the newer RTL
and failed on 588 registers of ``ctl_rd_data``. The partition was
synthesized and laid out again from the new RTL. That layout routed clean
with setup +42 ps and hold +0.5 ps in the flow's own extraction, 5.5% hold
buffers and 51.9% utilization, and its equivalence with the RTL passed. Its
hand-off views are the current ones.

Other checks
------------

In the second run ``gatesim`` failed from every random start and from all
ones, on the synthesized netlist as on the final one, because the ports
carried their random values in the first cycle of reset (``c0_p0 wr_ready 1
... in reset``). In the third it failed from two of four starts on an
assertion of the top's stagger logic (``shift_stagger.sv:255``) and on the
MBIST test. ``bench`` and ``coverage`` failed on the MBIST test of the
testbench on the RTL (an APB access still waiting past the ring time-out),
and ``mutants`` passed in the third run. None of these depends on the
layout.

Layout from the new RTL
-----------------------

A partial run on that layout (``--only slack,electrical,routing,placement,
rtl,equiv``) passed placement, equivalence and the RTL proof, and found two
misses::

   fail port_buffers: 1 ports meet logic with no buffer or pad between:
   phy_p1_rddata_valid
   fail hold/shift/FF: -0.001999 ns (at least 0), scan_en to
   g_pc[0].u_read_path.input_ecc[6]$_DFF_P_/SE; 4 of 18578 endpoints miss,
   by 0.005081 ns in all

Repair after placement brought a gate onto ``phy_p1_rddata_valid``, which
had met only registers when the ports were buffered, and hold repair never
sees ``scan_en`` because the functional constraints hold it at 0. A trial
that buffered the ports again after each repair and repaired hold with
``scan_en`` free ended global routing with two gcells over, so it was not
kept. Both remain open for the next layout.
