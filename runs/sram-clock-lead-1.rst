Partition SRAM clock lead against the stagger gaps
==================================================

The mended layout missed the stagger gaps by up to 7.7 ps
(``runs/mended-rtl-layout-1.rst``). This trial, in the project's checkout
with six layout threads, found where the groups' spread comes from and
tried the partition's SRAM clock lead at 25 ps in place of 50 ps. It is not
a ``make signoff`` run, and the change was not taken, for the reason below.

Cause
-----

Each group's earliest clock edge is a partition SRAM, which the partition's
tree clocks ahead of its registers' mean to cover the SRAMs' 50 ps hold
time. The flat script's gaps at the registers alone and with the SRAM taps
show what the lead costs::

   timing: group 1 to group 2 1036.9 ps at registers alone
   FIGURE stagger_g1_g2_ps 992.3

The taps took 44.7 ps from every gap. The SRAMs' own timing does not need
that much lead. On the mended partition's extracted wires the worst setup
path from an SRAM has 108.7 ps of slack at SS and the worst into one
73.1 ps, and the worst hold into one has 33.3 ps at FF, where the lead is
only about 27 ps. The SRAM tap buffers also load the tree's inner nets, so
the latest register moved from 234.8 to 248.8 ps at SS once they were hung.
With every gap at about 1,000 ps, a few ps of layout noise decide the
check, which is why the tenth run passed by 2.3 ps and this layout failed.

Trial
-----

With ``sram_clock_lead`` at 25 ps the partition was laid out again, and the
top on its views:

==============================  ===========================  ===========================
Figure                          Lead 50 ps (mended layout)   Lead 25 ps (trial)
==============================  ===========================  ===========================
Register arrivals, routed, SS   205.3 to 238.9 ps            206.6 to 229.4 ps
Partition setup / hold          +16.8 / +5.7 ps              +23.6 / +5.7 ps
Partition hold cells            7.70%                        6.95%
Stagger gaps, SRAM taps         1,009.0 992.3 993.2 994.0    1,029.8 1,029.4 1,027.9 1,028.6
Stagger gaps, registers alone   1,053.7 to 1,038.7 ps        1,057.8 to 1,055.9 ps
Flat setup, func SS             +22.2 ps                     +7.1 ps
Flat hold, func FF / SS         -23.5 / -7.8 ps              -7.4 / -11.9 ps
Flat hold, capture FF / SS      -18.5 / -7.7 ps              -7.4 / -3.3 ps
Top setup / hold                +30.5 / +9.0 ps              +30.7 / -11.2 ps
==============================  ===========================  ===========================

Partition and top figures are the sign-off command's slack check, and the
rest the project's flat timing. Every stagger gap passes with 28 ps in hand,
and flat hold at FF improves by 16 ps, but the top misses hold at FF on 719
partition inputs, by 2.5 ns in all::

   fail hold/func/FF: -0.01122 ns (at least 0), phy_c7_p0_rddata[92] to u_chan7/phy_p0_rddata[92]; 719 of 16283 endpoints miss, by 2.495 ns in all

The top's clock reached ``u_chan7/core_clk`` at 375.2 ps at FF against a
port reference of 415.6 ps, where the mended layout had 354.7 and 419.4 ps.
The top's tree balances its groups at SS, and how far they drift apart at
FF moves by about 20 ps with each new set of partition views. The inputs
of ``u_chan7`` sit on the last PHY port, with no top cell between, so the
top can't pad them.

Decision
--------

The ``make signoff`` run kept the 50 ps lead, with the stagger miss listed in
``signoff/pending``. A 25 ps lead closes the stagger gaps, but it needs the
top's tree to hold the partitions' clock pins against its registers at FF as
well as at SS first. The settings change stays out of the tree until then.
The top's DRC, LVS, IR, bench and audits were not run on this layout.

.. image:: sram-clock-lead-partition.png
   :width: 500

The partition routed with the 25 ps lead, 138.78 x 127.44 um.
