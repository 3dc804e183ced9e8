stettler_ecc: the top logic fenced into the west band
=====================================================

Without a fence, global placement pulls the top's logic along the nets that
reach every partition (the four group clocks, the group scan enables,
``test_mode`` and the raw ``core_rst_n``) into the channels between the
partitions. This run compares the committed flow, whose floorplan puts every
synthesized top cell into an inclusive region over the west band, with the
same flow and inputs less that region. Repair buffers join no region, so
those on the long nets stand in the channels either way.

Cells by position after placement (x in um, top cells only)::

   x from      fenced             not fenced
     0-30      14,245  2,268 um2   8,289  1,303 um2
   160-180        263     25 um2   3,190    479 um2
   310-320        191     20 um2   4,102    639 um2

Unfenced, the group 1 counter bank (``u_error_counters_high``), whose clock
also drives ``u_chan2`` and ``u_chan3``, was pulled into the first two
channels, 135 to 290 um east of the band, with its share of the readout and
reset logic. The worst path then ran from the core reset synchronizer into
that spread logic.

======================  ==============  ==============
Figure                  Not fenced      Fenced
======================  ==============  ==============
core_clk WNS            -127.3 ps       +85.3 ps
core_clk TNS            -1,964.1 ps     0 ps
Top cells placed        16,654          15,679
Top cell area           2,521 um2       2,400 um2
======================  ==============  ==============

The west band is 30 um wide, derived from the synthesized cell area (2,003
um2) at 50% utilization of the partitions' height and held to at least the
planned 30 um. Placed, the band holds 2,268 um2, or 56%.

The picture ``stettler_ecc-place.png`` is the fenced placement, as
``make place-stettler_ecc`` draws it into ``build/stettler_ecc/place.png``.
