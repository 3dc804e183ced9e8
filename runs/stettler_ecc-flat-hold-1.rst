Flat hold at the partitions' outputs: three trials
================================================

The flat timing of the fifth clean run (``make-signoff-2.rst``) misses hold
at the partitions' PHY and controller outputs, by 33.6 ps in func at FF and
12.0 ps at SS. Three changes were tried on builds of fa90916 (the design of
that run) in scratch clones. None was kept, and the repository's design is
unchanged. This record gives the cause as the trials measured it and what
each trial cost.

Cause
-----

The flat timing counts the output budgets from the register nearest the
mean clock arrival of all 50,811 registers, which is a partition register.
Sign-off's timing of the top counts them from the top's own registers, so
the two take different references. The worst flat path at FF launches from
``ctl_rd_data[192]`` in ``u_chan0`` (group 0) against a register in
``u_chan2`` (group 1)::

   launch clock at the register          385.1 ps (early, 5% OCV)
   data to ctl_c0_p0_rd_data[192]         63.2 ps
   reference register clock              473.8 ps (late, 5% OCV)
   hold uncertainty                        8.0 ps
   slack                                 -33.6 ps

Without the derates the clock pins of the eight partitions spread over
29 ps at SS and 32 ps at FF. The groups are balanced on their SS means, and
group 0's delay string (358 ps at SS, LVT BUFx4) keeps 0.58 of its delay at
FF, where the trunk of group 3 from its root to the partition pins keeps
0.67. Group 0's partitions therefore reach their pins about 21 ps ahead of
group 3's at FF. Inside the partition the output registers hang on short
branches behind their output gates, 15 ps ahead of the reference register
at FF in the flat timing. The 5% OCV on the two uncommon paths of about
420 ps each takes the other 40 ps. The partition alone keeps 50 ps of
output hold at FF, which covers the OCV but not the spread.

Trials
------

Every figure below is the project's flat timing script or the route log on
the trial's build, except the last row, which is ``signoff run --only
slack`` on the top.

1. Output registers clocked later. A buffer ahead of each output gate
   (``u_output_gate`` in the read and write paths) delayed the output data
   registers by 30.5 to 33.8 ps at SS. Their inputs come straight from the
   verdict registers with 17 ps of hold at FF, so route-stage hold repair put
   cells on 509 of the 512 ``ctl_rd_data`` inputs: hold cells 7.12% to
   8.32%, over the 8% target. The flat core skew rose to 97.8 ps. In this
   build the top's groups also came out of the rebalance up to 25 ps apart
   at SS, and flat setup at SS failed by 13.3 ps.
2. Read stages clocked later together. The same buffers ahead of the
   corrected, verdict and output gates kept the short paths between those
   stages inside one delayed group: the partition's hold cells came to 7.26%.
   The delay is the same 30 ps, so the core skew would rise as in trial 1.
   The top was not built.
3. SLVT strings. The group and alignment strings were built from SLVT
   BUFx12f, which keeps 0.65 of its delay at FF, with the shift-only steps
   and strings left on LVT BUFx4. This needs the SLVT views in the top's
   sessions (barred from repair) and SLVT fillers. The partition built
   from the same scripts was identical to the clean run's.

=========================================  =========  =========  =========
Figure                                     clean run  trial 1    trial 3
=========================================  =========  =========  =========
partition pins spread at SS / FF (ps)      29 / 32    n/a        15 / 20
flat hold, func FF                         -33.6      -28.5      -22.2
flat hold, func SS                         -12.0      -10.1      -15.2
flat hold, capture FF                      -35.7      -28.5      -29.9
flat hold, capture SS                      -24.0      -7.9       -15.9
flat hold, shift FF                        -1.6       n/a        -15.6
flat setup, func SS                        +3.8       -13.3      +15.1
flat core skew at SS                       60.4       97.8       64.9
smallest stagger gap                       1,003.3    n/a        1,007.1
partition hold cells                       7.12%      8.32%      7.12%
sign-off output hold at FF                 +25.2      n/a        -4.3
=========================================  =========  =========  =========

Trial 3 halved the spread of the partitions' pins and cut the insertion by
about 40 ps, but sign-off then missed output hold at FF by 4.3 ps on 122
endpoints (``u_chan0/ctl_p0_rd_data[192]``), since the top's own registers,
on trees of cells, moved against the partitions at FF. Its shift hold miss
is at the top scan input of ``u_apb_core_port.counter_pc[1]``. Setup at SS
was +3.4 ps at sign-off.

What stays open
---------------

Flat hold at the outputs needs the partitions' pins and the top's registers
to arrive together at SS and at FF, not only at SS. That takes branches of
like make-up (cells against wire) to the top's registers and to each
partition, or a balance of each branch at both corners with two kinds of
string cell. The spread at SS also comes from the one rebalance round on
routed wires and its 25 ps step. A later output clock inside the partition
is bounded by the 100 ps skew target and the hold cell target. The flat-timing
row of the pending list stays, with the clean run's figures.
