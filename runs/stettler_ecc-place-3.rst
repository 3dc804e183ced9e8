stettler_ecc: chain inputs buffered at placement
================================================

The top is placed and repaired with the functional constraints alone, which
hold ``test_mode``, ``scan_en`` and every ``scan_in`` at 0. A timing run of
the placed top with the shift constraints showed that the repair had left
these nets as single wires, because no slew is propagated on a constant. The
chain of ``u_chan7`` starts 1,040 um east of its port::

   Startpoint: scan_in[28] (input port clocked by shift_g3)
   Endpoint: u_chan7 (rising edge-triggered flip-flop clocked by shift_g3)
   2000.00 5000.00 ^ input external delay
    167.42 5167.42 ^ scan_in[28] (in)
   2715.45 7882.87 ^ u_chan7/scan_in[0] (ecc_channel)
   -911.85 7058.15   library setup time
                     -824.72   slack (VIOLATED)

Cause and fix
-------------

``repair_design`` now takes the nets of ports under case analysis as well and
cuts every wire longer than 120 um. The first try, at 250 um, mended the long
chains but left the four chain inputs of ``u_chan1`` (about 180 um) over the
slew limit of the partition pins in shift, by up to 218 ps. At 120 um, 138
nets take 342 buffers, which stand in the channels between the partitions.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
shift: ``u_chan7/scan_in[0]``     -824.7 ps       +1,705.7 ps
shift: slew misses                4 pins          0
func: core_clk WNS                +82.9 ps        +87.8 ps
Top cells placed                  15,654          15,911
================================  ==============  ==============

Still open in shift and capture, both in the constraints rather than the
layout: in shift, ``scan_phase`` has a 2,000 ps output delay on the 1,000 ps
``core_clk`` and misses by 1,181 ps. In capture, the APB inputs arrive 500 ps
after ``core_clk`` and the decode into ``u_apb_regs.apb_prdata`` misses by
292 ps at 1.0 GHz. Hold was not checked, as the clocks are still ideal.
