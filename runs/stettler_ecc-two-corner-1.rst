Top clock balance at both corners
=================================

A 25 ps SRAM clock lead closes the stagger gaps (run record "Partition SRAM
clock lead against the stagger gaps"), but with it the top missed hold at FF
on the inputs of ``u_chan7``. These trials, each a partition layout with the
25 ps lead and a top layout on its views, with eight partition and four top
layout threads, found why and what closes it. The figures are the sign-off
command's slack check (``--only slack``) and the project's flat timing
script. None of them is a ``make signoff`` run.

Cause
-----

The top balanced its groups and the partitions' branches at SS only. On the
control layout the flow's last balance found group 3 (``u_chan6`` and
``u_chan7``) 9.3 ps early at SS and 22.3 ps late at FF against its aim, a
drift of 31.6 ps between the corners where the partitions' window is 25 ps
wide::

   clock rebalance: 3 off by 9.3 ps at SS and -22.3 ps at FF, cells of 24.5 and 14.3 ps, string of 1 cells to 1

A string cell moves both corners together, so no count of cells can hold
such a partition inside the window at both corners. The trunks to the east
partitions have their buffers in the channels, about 150 um apart, because
no cell can sit over a partition, and the wire between them is a large share
of the insertion. Wire delay barely changes from SS to FF, while the strings
ahead of the top's registers are 1.7 times faster at FF.

Two further faults hid the size of the miss from the flow. The router's own
extraction read the trunks too fast: on the wide-trunk trial it put
``u_chan7``'s clock pin at 300.0 ps at FF where sign-off's extraction of the
same layout gives 356.7 ps, and the flow saw +32.9 ps of hold on
``phy_c7_p0_rddata[92]`` where sign-off found -17.9 ps. The flow's timer read
with sign-off's SPEF gave -20.8 ps, so only the extraction was off. The first
balance on extracted wires also moved strings by up to three cells and
routed them once, with no second look.

Fix
---

* Each balance string takes the count that makes the larger of its SS and FF
  errors smallest, with the partitions' FF insertion from their FF view, and
  the balance on extracted wires takes a second round when the first one
  changed strings (``flow/stettler_ecc/clocks.tcl``, ``route.tcl``).
* Extracted wires come from OpenROAD's extractor on a DEF of the routed
  layout, with the kit's rules and cut resistances, in the balance and in
  the hand-off SPEF that the flat timing script reads
  (``flow/common/extract.tcl``).
* The trunks are routed at five times the minimum width, the next width that
  the layers' width tables allow, which made the trunk from group 3's root
  buffer to ``u_chan7`` 33 ps faster at FF (276.6 to 243.2 ps in sign-off's
  report) and narrowed the drift.

Trials
------

================  =========  ==========  =====  ================  ==============================  ===============
Trial             Balance    Extraction  Trunk  Top setup / hold  Stagger gaps (flat script)      Flat hold FF/SS
================  =========  ==========  =====  ================  ==============================  ===============
A (control)       SS         router      x2     +30.7 / -11.2     1,029.8 1,029.4 1,027.9 1,028.6  -7.4 / -11.9
B                 SS and FF  router      x2     +33.0 / -11.8     1,027.2 1,031.4 1,028.8 1,029.1  -24.3 / -3.2
C                 SS and FF  router      x5     +42.2 / -17.9     1,014.9 1,029.4 1,040.5 1,012.3  -10.6 / -2.4
D                 SS and FF  OpenROAD    x2     +30.4 / -6.1      1,033.3 1,020.3 1,044.2 1,015.2  -17.1 / -8.8
E (taken)         SS and FF  OpenROAD    x5     +21.7 / +8.6      1,025.0 1,037.0 1,031.2 1,023.9  -22.4 / -8.7
================  =========  ==========  =====  ================  ==============================  ===============

Every top hold miss is at the inputs of ``u_chan7`` at FF, in func, capture
and mbist::

   A  fail hold/func/FF: -0.01122 ns (at least 0), phy_c7_p0_rddata[92] to u_chan7/phy_p0_rddata[92]; 719 of 16283 endpoints miss
   C  fail hold/func/FF: -0.017908 ns (at least 0), phy_c7_p0_rddata[92] to u_chan7/phy_p0_rddata[92]; 1662 of 16283 endpoints miss
   D  fail hold/capture/FF: -0.00607 ns (at least 0), phy_c7_p0_rddata[92] to u_chan7/phy_p0_rddata[92]; 186 of 16294 endpoints miss
   E  figures: period_ns=1 setup_slack_ns=0.021686 hold_slack_ns=0.008554

Trials A to C ran the flat script on the router's SPEF and D and E on
OpenROAD's, so their flat figures are not on one footing. On trial E the flat
script also gives +18.0 ps setup at SS, shift hold +8.4 ps at FF and +21.9 ps
at SS, and 64.6 ps of core skew. Its flat hold misses at the partitions'
outputs are those of ``signoff/pending``, no better than before. The
partition's sign-off slack on the 25 ps lead is +23.6 / +5.7 ps.

What was not run
----------------

Only sign-off's slack check ran on the trials, and its routing and electrical
checks on trial E. Routing passed 6 of 6 items, with the note that the
command holds nets with a non-default rule to the LEF's spacing, and
electrical was open on the port buffer item alone, the 'tool:' row of
``signoff/pending``. Every other check runs in the ``make signoff`` that
follows, on the committed flow. A denser string of buffers along the trunks
was tried (``-distance_between_buffers 75``) and changed nothing, because the
buffers can only sit in the channels; the trial was stopped after its tree.
