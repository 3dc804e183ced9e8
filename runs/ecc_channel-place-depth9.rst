ecc_channel: placement at capture depth 9
=========================================

The RTL took a capture depth of 9, so the partition was synthesized again
(25,935 cells, 5,962 registers, 27 clock gates) and placed with
``make place-ecc_channel`` on a core of 131.76 x 131.76 um, sized by the same
sums as the first outline. The PHY and controller pins now keep clear of the
M5 supply straps: the first placement had 126 of them under a strap, which the
floorplan check now reports as a failure. This run decided the outline, the
pin rule and the equivalence settings for the depth-9 RTL.

Results
-------

=======================================  ================  ================
Figure                                   Depth 16, 134 um  Depth 9, 131.76 um
=======================================  ================  ================
Cells after synthesis                    27,547            25,935
Utilization after floorplan              49%               49%
Utilization placed                       50.0%             49.8%
Setup WNS before setup repair            +30.1 ps          -19.6 ps
Setup WNS / TNS placed                   +48.0 / 0 ps      +55.0 / 0 ps
Cells placed (with taps)                 31,607            29,982
Threshold mix, SLVT share                0 SLVT            0 SLVT
Scan chains                              1,602 to 1,603    1,490 each
Pins under an M5 strap                   126               0
Equivalence after global placement       pass              pass
=======================================  ================  ================

The die is 132.84 x 132.84 um.

Failing path and fix
--------------------

After slew repair and detailed placement one endpoint failed, the enable of
pseudo-channel 0's error-record clock gate
(``g_pc[0].u_error_record.u_record_gate.u_icg/ENA``, -19.6 ps). Its path
starts at the controller input ``ctl_p0_rd_ready``, which arrives 570 ps into
the cycle, and runs through the overrun term into ``make_record``, the gate's
enable, whose setup time (56 ps) is longer than a flop's. The pin is on the
north edge and the gate sits by the capture queue, so the path crosses the
north band. The setup repair that the flow runs after detailed placement sized
that cone and the encoder's sums and ended at +55.0 ps, 0.4% smaller in area.
The closest endpoints are now the encoder's check registers::

   g_pc[1].u_write_path.check_ecc[20]$_DFF_P_/D   927.71  872.68  55.04 (MET)
   g_pc[1].u_write_path.check_ecc[12]$_DFF_P_/D   937.00  871.95  65.05 (MET)
   g_pc[1].u_read_path.syndrome[5]$_DFF_P_/D      936.57  864.94  71.63 (MET)

Paths from the retry SRAM outputs keep 122 ps, into their address pins 82 ps,
and the ports 119 ps or more.

Equivalence
-----------

With 9 entries the capture queue's read index can pass the end of its array.
The RTL gives x there, so the reference holds an open value and the netlist
may give anything, while the proof under the default rule asked the netlist to
agree with every value of that x and found no answer within its budget (also
from reset). The equivalence job now lets such an x take any value whenever the
reference lists one, and prints the RTL line behind it
(``rtl/channel/capture_queue.sv``, line 40). The proof then passed in 14 s. A
queue of 2^n entries, or a read that stays inside the array, would remove the
open value.

Stage checks
------------

The global-placement stage, which CI runs, now stops on a constraint that
matched nothing, an endpoint without timing, an illegal macro or a supply pin
off its grid, and the placement stage checks macros and supplies again on the
legal placement. Each check was seen to fail once in a scratch session on the
global-placement database: a false path from a port that does not exist gave
two warnings while the constraints were read, an output delay taken off
``ctl_p0_rd_valid`` left one unconstrained endpoint, the log SRAM unfixed and
moved onto pseudo-channel 0's 64x28 gave an overlap, and one inverter's VDD
pin taken off its net gave a loose supply pin. On the real database all four
pass.

Not checked
-----------

As in the first placement, timing rests on ideal clocks, placement parasitics
and typical-only SRAM views, and no clock tree, hold repair, routing or test
mode was run. The picture ``ecc_channel-place.png`` was drawn by
``flow/common/picture.tcl`` from ``build/ecc_channel/place.def`` of this run.
