Project checks on the first routed layouts
==========================================

The targets that sign-off does not measure are held by the project's own
checks in ``flow/project_checks.mk``. Each prints its progress, one or more
``FIGURE`` lines and a last line ``CHECK PASS`` or ``CHECK FAIL``. A missing
input, a crash or a log without a verdict counts as a failure. You run them
all with ``make -k project-checks``, so that one failure does not stop the
rest, and the planted faults with ``make -k project-check-faults``.

Each check reads the furthest stage of the level's current run
(``scripts/latest_stage``): a later stage that is older than an earlier one
is left over from a run before the earlier stage was redone, so it is
skipped. You can name another input with ``ECC_CHECK_DEF``,
``ECC_CHECK_NETLIST``, ``TOP_CHECK_DEF`` or ``TOP_CHECK_NETLIST``.

Results
-------

Both levels were read at their final, routed stage, from one copy of each
level's ``final.def`` and ``final.v`` taken for this run, so that a layout
run that started meanwhile could not change the inputs halfway.

==================================  ==========  ==================  ===========  =======
Check (make target)                 Level       Input               Figure       Result
==================================  ==========  ==================  ===========  =======
``check-slvt-ecc_channel``          partition   ``final.def``       0.00%        pass
``check-slvt-stettler_ecc``         top         ``final.def``       0.00%        pass
``check-hold-ecc_channel``          partition   ``final.def``       4.97%        pass
``check-hold-stettler_ecc``         top         ``final.def``       2.85%        pass
``check-utilization-ecc_channel``   partition   ``final.def``       51.69%       pass
``check-channels-stettler_ecc``     top         ``final.def``       9.720 um     pass
``check-scan-ecc_channel``          partition   ``final.v``         4 x 1,490    pass
``check-scan-stettler_ecc``         top         both ``final.v``    4.30%        pass
``check-mbist-stettler_ecc``        top         both ``final.v``    40 of 40     pass
``check-flat-timing``               both        netlists, SPEF      none         fail
``check-ir``                        both        layouts, activity   none         fail
==================================  ==========  ==================  ===========  =======

The SLVT share is the count of cells whose master ends in ``_SL`` over all
logic cells of the level, taps, fill and macros left out. No step of the flow
uses SLVT yet (partition 25,633 RVT and 5,618 LVT, top 14,703 RVT and 1,489
LVT). At the top the partitions count as macros, so each level is judged on
its own cells.

Hold buffers are the cells named ``hold`` followed by a number at the
level's own top. The repair names every cell it adds for hold that way, and
no other step uses the name. The check also requires each of them to be a
buffer or a delay cell.

=========  ==========  ======================================  ==================  ======
Level      Hold cells  Masters                                 Area (um2)          Share
=========  ==========  ======================================  ==================  ======
partition  2,854       1,607 BUFx2, 1,247 BUFx4                244.4 of 4,920.4    4.97%
top        851         537 BUFx2 and BUFx4, 314 HB1 to HB4     70.5 of 2,474.3     2.85%
=========  ==========  ======================================  ==================  ======

Utilization is the area of logic cells, taps and macros over the core, with
fill left out. The partition uses 8,973.2 um2 of a 131.76 um square core
(17,360.7 um2).

The channel figure is the widest gap in x between neighbouring partitions,
from the placed instances' boxes. All seven channels are 9.720 um, and the
check also requires one row and no overlap.

Assumption
~~~~~~~~~~

The specification gives the partition's utilization as 52% with no band.
The check passes 50% to 54% (52% plus or minus 2 points). The figure moves
with repair after the floorplan is fixed: the hold buffers of this run alone
are 244.4 um2, 1.4 points of the core. A tighter band would fail on repair
rather than on the floorplan.

Scan shift simulation
---------------------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_out[c]`` back to ``scan_in[c]``, through buffers, inverters and, at
the top, through the AND gates that hold the scan outputs low outside shift
and through the partitions' netlists, and counts its flops and inversions. Every SDFH inverts from SI to QN, so a chain of even length
passes its bits straight and the top's two chains (1,551 and 1,557 flops)
invert. The bench (``tests/cases/scan_shift_tb.sv``) is built by the
simulator from the netlist, cell models written from the kit's Liberty
functions (``scripts/cell_models.py``) and the SRAM models in
``rtl/models``, and runs from random flop values.

The bench sets ``test_mode`` and ``scan_en``, shifts 2L + 16 random bits
through every chain (L the longest chain), gives one capture, and shifts a
second pattern. Every bit that leaves a chain must equal the bit entered
exactly its traced length earlier, with its polarity, in both loads. The
capture must change at least one flop of every chain, and the chains must be
within 10% of each other. At the top the bench finds group 0's edge (E0)
from ``scan_phase``, which must rise at the first frame and change once in
every frame after it. It drives each bit in the core cycle before E0, so
every group shifts once between two bits, and the capture window is the
stagger's own.

============  ======  ===========  ===============  ===============
Level         Chains  Lengths      Bits compared    Balance
============  ======  ===========  ===============  ===============
partition     4       1,490 each   12,048           0.00%
top           34      1,490 to     111,264          4.30%
                      1,557
============  ======  ===========  ===============  ===============

The top's bench took 18 minutes to build on one core and 16 s to run.

A first version of the bench, which took ``scan_phase`` as a pulse in the
cycle before E0, passed all 34 chains on the placed netlists. On the next
top netlist, in which ``scan_phase`` toggles at E0, every chain failed at
every length, because the bench then stepped once per cycle while
``scan_phase`` was high. The bench now follows the toggle, as the
integration notes describe it, and the result above is from that version.

MBIST
-----

``tests/cases/mbist_tb.sv`` runs the top netlist with the partitions'
netlists and the SRAM models. It resets all three domains, reads IDCODE
(``0ECC0001``), loads ``MBIST_START`` with a 1, and polls ``MBIST_STATUS``
until done is set and running is clear. All 40 fail bits were clear, done
came within about 4,220 core cycles of the start (the poll's resolution), and
the figure ``mbist_macros_passed`` is 40.

Planted faults
--------------

Each check was seen to fail once on a bad input. Every fault target passes
only if the check ends ``CHECK FAIL`` on the line that names the planted
property.

=======================================  =================================================================  ============================
Target                                   Planted fault                                                      Check's result
=======================================  =================================================================  ============================
``check-slvt-fault-ecc_channel``         every cell of the DEF made SLVT                                    100.00%, fail
``check-hold-fault-ecc_channel``         4,000 BUFx4 named as hold cells added                              12.25%, fail
``check-utilization-fault-ecc_channel``  8,000 BUFx4 added                                                  56.39%, fail
``check-channels-fault-stettler_ecc``    ``u_chan5`` moved 1.08 um east                                     10.800 um, fail
``check-scan-fault-ecc_channel``         last flop of chain 2 held at 0                                     chain 2 fails
``check-scan-fault-stettler_ecc``        last flop of chain 32 held at 0                                    chain 32 fails
``check-mbist-fault-stettler_ecc``       ``rd_out[17]`` of the p1 retry data SRAM of ``u_chan3`` held at 1  ``u_chan3`` bits 00100, fail
=======================================  =================================================================  ============================

Left for the routed databases
-----------------------------

``check-flat-timing`` and ``check-ir`` are written but have not run, so they
fail. Flat timing links the top's final netlist with every partition's final
netlist and SPEF, at SS and FF in every mode with 5% OCV, and judges slack,
core skew over every register of the block (at most 100 ps) and, in shift,
each group's share of the flops (at most 30%) and the earliest clock arrival
of group g + 1 against the latest of group g (at least 1.0 ns). It stopped on
the top's SPEF, which the top's hand-off target writes and which has not been
made yet. The IR check solves each rail of
each level from the bench's activity, scales the workload drop by 1.25, and
adds the levels' drops against 3% per rail. It stopped on the activity
files, which the bench does not dump yet. The solver's voltage file, which
the check reads for the worst drop, was tried on the partition's final layout
with the default activity (0.373 mV worst on VDD). Note that the check takes
the SRAMs' power from their timing views, not the estimates of the
specification.

Every check is to be rerun on the databases that go to sign-off. The scan
bench is a zero-delay, two-state simulation: it proves the chains' order,
length, polarity and the stagger sequence, not their timing, and it does not
compare the captured values with a model.
