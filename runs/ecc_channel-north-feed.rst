Partition static drop with the north third fed from both ends
=============================================================

Every partition run so far missed the static drop limit by a few percent of
it, always in the north third, where M6 is left to the strip's routes::

   OPEN  ir  drop/VDD: 0.511 % (at most 0.5), 3.58 mV at
             clkbuf_4_7__f_core_clk (86.589, 116.91)
             drop/VSS: 0.51743 % (at most 0.5), 3.62 mV at
             clkbuf_leaf_44_core_clk (90.342, 115.56)

The band runs from 88.4 um to the north edge of the die, so the cells under
it draw their current down M5 straps fed from the south end alone, about
44 um of strap from the last M6 pair. The three earlier attempts
(``ecc_channel-ports-1.rst``) added or widened M5 straps. Both grids that would
have lowered the drop enough overflowed the global route.

Fourth attempt
--------------

Commit 2afd957 kept the band's height, a third of the core, and its place at
the same height in all eight partitions, but ended it 2.7 um below the
core's north edge (85.7 to 129.6 um). The power grid's regular M6 pitch then
put one M6 pair at 130.65 and 131.04 um, above the band, with supply pins at
both side edges, and the M5 straps under the band were fed from both ends.

The sixth ``make signoff`` (``make-signoff-2.rst``, commit 028d65c) built
both levels with it. The partition signed off::

   PASS  ir  drop/VDD: 0.44414 % (at most 0.5), 3.11 mV at
             g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.48)
             drop/VSS: 0.44757 % (at most 0.5), 3.13 mV at
             g_pc[0].u_retry_buffer.u_check.u_sram (7.855, 72.096)
   SIGNOFF PASS ecc_channel: 27 passed; not applicable: lock, frozen,
             antenna, rebuilt, levels, faults, record

Its controller inputs, though, lost 24 ps of setup, and the top, which wires
those ports straight to the partition pins, missed setup::

   FAIL  slack  setup/func/SS: -0.018937 ns (at least 0),
                ctl_c0_p0_wr_data[128] to u_chan0/ctl_p0_wr_data[128];
                374 of 16308 endpoints miss
                setup/capture/SS: -0.024889 ns, same path, 463 endpoints
                hold/func/FF: -0.003149 ns (at least 0),
                ctl_c7_p1_rd_ready to u_chan7/ctl_p1_rd_ready; 2 endpoints

The partition's hold repair after global routing also grew from 1,712 to
2,715 cells (the worst hold before that repair went from +1.9 to -6.9 ps),
which took the hold cells to 8.27% of the cell area against the
specification's 8%.

=============================  ===============  ===============
Figure                         Before           Fourth attempt
=============================  ===============  ===============
static drop, VDD / VSS         0.511 / 0.517%   0.444 / 0.448%
worst place                    north third      p0 64x28 SRAM
partition setup, worst mode    +30.8 ps         +6.3 ps
partition hold, worst corner   +0.7 ps          +7.5 ps
partition hold cells           7.12%            8.27%
top setup, func / capture SS   +2.3 / +2.3 ps   -18.9 / -24.9 ps
top hold, FF                   +4.0 ps          -3.1 ps
=============================  ===============  ===============

The partition's figures are from its whole sign-off and the top's from its
timing check, which had finished when the top's run was stopped. The hold
cell share is the route stage's own count. Where the partition's setup and
hold moved is not traced further: the partition's worst setup is now at
``ctl_p0_wr_data[246]`` into its input register behind its hold pad, after
the placement and routes moved with the band.

The change was taken back in the next commit, since it trades a drop 2% over
its limit for misses at the top and in the hold cell share. The drop stays
open with 0.511%, after four attempts.

.. image:: ecc_channel-north-feed.png
   :width: 300

The routed partition of the fourth attempt, from the sixth run.
