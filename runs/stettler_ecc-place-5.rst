stettler_ecc: top chains stitched ahead of the scan output gates
================================================================

The RTL now gates every scan output with ``test_mode`` and ``scan_en`` and
passes ``scan_in[33:32]`` straight to the gates of the top's own chains, so
that the layout can put the chains in between. The placement still moved the
``scan_out[32]`` and ``scan_out[33]`` ports off their gates onto the chains'
last flops, which left the two ports ungated. With the functional constraints,
which rely on the gates, the routed top then showed::

   scan_out[32] (output)                -293.06  967.82 -1260.87 (VIOLATED)
   scan_out[33] (output)                -183.16  994.43 -1177.59 (VIOLATED)

Fix
---

Placement now disconnects the gate input that ``scan_in`` reaches, runs the
chain from the port through the flops, and hands the last flop's output to
that gate input. It stops unless ``scan_in`` reaches exactly one gate input.
With that input cut in a scratch copy of the floorplan, placement stopped::

   Error: place.tcl, 63 scan chain 32: scan_in[32] reaches 0 gate inputs, not one

======================  ==============  ==============
Figure                  Before          After
======================  ==============  ==============
func setup WNS at SS    -1,260.9 ps     -46.9 ps
Chain 32 / 33 length    1,551 / 1,557   1,551 / 1,557
======================  ==============  ==============

Both figures are the routed top on global-route wires. The remaining setup
miss is on the controller ports into the partitions, which the clock tree and
sign-off records take up.
