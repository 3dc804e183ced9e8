Integrating Stettler-ECC
========================

Stettler-ECC reaches chip integration as one hard block, ``stettler_ecc``,
that contains eight placed instances of the hardened partition
``ecc_channel``. You place it as a long strip between the memory controller
to the north and the HBM4 PHY to the south. It adds no pipeline stage between
its PHY and controller ports and the partition pins under them, so its
latencies are those of the partition (see :doc:`interface`). Figures that
come from runs are in the run record.


What you receive
----------------

The Makefile builds every view below from a clean checkout of the
repository. None of them is committed.

========================== ===================== ================================================
view                       levels                contents
========================== ===================== ================================================
layout database and GDS    top, partition        routed design, the partition's GDS merged into
                                                 the top's
netlist                    top, partition        routed Verilog netlist with the scan chains
                                                 stitched
LEF                        top, partition        abstract with pins and obstructions; the
                                                 partition's keeps the M6 band of the north
                                                 third free for the top
Liberty                    top, partition        timing views at SS (0.63 V, 100 C) and FF,
                                                 made from the func constraints
SPEF                       top, partition        extracted parasitics at each corner
SDC                        top, partition        one file per mode: func, shift, capture, mbist
scan description           top                   34 chains with their ports, length, group,
                                                 group clock and registered enable
MBIST description          top                   the 40 SRAMs, their partition, wrapper and fail
                                                 bit, and the TAP sequence below
stagger report             top                   latest and earliest clock arrival per group at
                                                 SS with OCV, and the gap between groups
IR reports                 top, partition        static drop per rail at 1.0 and 1.25 times the
                                                 workload power, and in shift
========================== ===================== ================================================

The SRAMs are ASAP7's fakeram macros, whose views are typical only. Timing
through them is derated by 10% and every figure that rests on them is an
estimate.


Placing the block
-----------------

The block is a rectangle about 8.3 times as wide as tall. Its width is a west
band for the top logic (at least 30 um), eight partitions of 126.08 um and
seven channels of at most 10 um, placed on the 0.432 um grid of the top's
tracks. Its height is a partition's plus 4.3 um at the south and north edges.
The exact outline is in the LEF.

============= ================================================================
edge          ports
============= ================================================================
south         ``phy_cK_pN_*``, on M5, each directly under its partition pin
north         ``ctl_cK_pN_*``, on M5, each directly over its partition pin
west          APB, ``pclk``, ``presetn``, ``core_clk``, ``core_rst_n``,
              ``test_mode``, scan ports, ``scan_phase``, ``tck``, ``trst_n``
              and TAP, on M4
east          none
============= ================================================================

Channel K sits at the K-th position from the west, so you route each
channel's PHY and controller buses straight north and south.

The PHY and controller ports keep the specification's budgets (350 and
500 ps, hold at 0) against the block's mean clock arrival. Behind each pin
the partition has a buffer or a register, and its inputs are padded to take
data up to 70 ps before its own mean arrival (45 ps on ``wr_valid`` and
``rd_ready``), which covers the OCV between the block's clock branches. The block
routes signals up to M7. Over the north third of each partition M6 is left to
you for routes along the strip, and M8 and M9 carry the block's power mesh.

Power
~~~~~

The block has one supply pair, VDD and VSS. Its pins are the M9 straps of the
mesh (2.0 um straps, one of each net every 6 um, on M8 and M9), which must be
fed from bumps on a 50 um grid, centred on the die, with VDD and VSS
alternating in a checkerboard. At this outline 72 sites of 16 um
fit, 36 per rail. The floorplan writes the feed points under them, seven along
each strap that a pad covers, and ``make signoff`` hands them to the sign-off
command as its power sources.
Inside, M7 ties the mesh to each partition's M6 supply pins, and the
partitions carry the supply on M5 and M6 straps. The static drop budget of 3%
per rail at 1.25 times the workload power is split 0.625% to the partition and
2.375% to the top, as derived in :doc:`plan`.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` (1.0 GHz), ``pclk`` (250 MHz) and ``tck`` (50 MHz) are
asynchronous to each other. Drive ``core_clk`` from a tree whose insertion you
account against the block's mean arrival. The block's own tree enters at the
west end and spreads east along the strip. The three resets may assert at any
time and release asynchronously. Each is synchronized inside the block.


Test
----

Modes
~~~~~

============ ============== =========== ==============================================
mode         ``test_mode``  ``scan_en`` what you drive
============ ============== =========== ==============================================
func         0              0           functional traffic
shift        1              1           ``core_clk`` at 1.0 GHz; the block divides it
capture      1              0           ``core_clk`` at 1.0 GHz; the block gives two
                                        pulses to all groups
mbist        0              0           TAP sequence below, no traffic needed
============ ============== =========== ==============================================

In test mode the reset synchronizers are bypassed, so ``core_rst_n`` reaches
the flops directly, the stagger logic's included. A reset restarts the
stagger with its gates open, so the sequence below keeps ``core_rst_n`` high.

Groups and chains
~~~~~~~~~~~~~~~~~

The chains are split over four groups that shift one core cycle apart. Group
g contains partitions 2g and 2g + 1. Top chain 4k + c is chain c of partition
k, so chains 0 to 7 are in group 0, 8 to 15 in group 1, 16 to 23 in group 2
and 24 to 31 in group 3. Chains 32 and 33 are the top's own, in groups 0 and
1. No chain crosses groups. Apply and compare each chain's data against its
group's edge, within the 2 ns budget of the scan ports.

Shift sequence
~~~~~~~~~~~~~~

``scan_en`` passes a two-flop synchronizer on ``core_clk``, and the stagger
logic registers one enable per group on the free-running ``core_clk``. Shift
runs in frames of five core cycles. In a frame, group g's gate passes core
edge E0 + g, where E0 is group 0's edge, and edge E0 + 4 reaches no group.
Group g's edge then passes g delay steps of about 225 ps. The enables switch
only while every gate is closed, from the edge before the switch to the
fourth edge after it, so the first group edge after a switch is the fifth
core edge after it.

``scan_phase`` toggles at every E0 and settles within 2 ns after it, so each
change tells you where E0 fell. It is 0 before the first shift edge after a
reset, after func and after a capture window, so the first change is a rise.
Outside shift (``test_mode`` or ``scan_en`` at 0) it is held low, like every
``scan_out`` bit.

1. Hold ``core_rst_n`` high from here to the end of the capture window.
2. Set ``test_mode`` to 1 and ``scan_en`` to 1. The gates close, and the
   enables and delay selects switch while they are closed.
3. Wait for ``scan_phase`` to rise. E0 of the first frame lies at most 2 ns
   before the rise, and counting core edges from the rise of ``scan_en``
   fixes it exactly (step 8). Every later change of ``scan_phase`` follows
   the next frame's E0 in the same way, five core cycles apart.
4. In each frame, present the next bit on the scan inputs of group g before
   its edge E0 + g and take the bit on its scan outputs after it. Change a
   partition's PHY and controller inputs no sooner than 0.5 ns after its
   group's edge. No register reads them in shift, but the block's shift
   constraints time them so.
5. A frame is followed by another while ``scan_en`` is high at core edge
   E0 + 2 of that frame. Keep ``scan_en`` high until the frame that shifts the
   last bit.

Capture window
~~~~~~~~~~~~~~

6. Lower ``scan_en`` so that it is low at edge E0 + 2 of the last shift frame.
   That frame completes. The enables fall and the clock muxes switch to the
   undelayed path at edge E0 + 5, with every gate closed.
7. All four gates open together for core edges E0 + 10 and E0 + 11 of the
   last frame, which launch and capture at 1.0 GHz with no stagger between the
   groups.
8. The gates stay closed until ``scan_en`` rises again. Group 0's first shift
   edge comes eight core edges after the first edge at which ``scan_en`` is
   high, and the rise of ``scan_phase`` marks it. Unloading starts there.

Keep every APB pin steady from group 0's last shift edge before the window to
five core edges after it, and don't compare the APB outputs in that span. The
capture constraints give the APB ports five core periods on that condition,
and the testbench asserts it (``apb_steady_in_capture``).

When ``test_mode`` falls, the running frame or capture window completes,
the gates close while the enables and muxes return to func, and then all
gates open.

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

MBIST tests all 40 SRAMs, five in each partition, over the service ring. It
runs March C- over 256 addresses, 2,560 operations at one per core cycle, and
then reads the status of each partition. It needs no traffic to stop first. The partitions refuse writes, finish any
replay and drop reads while it runs.

1. Load instruction ``MBIST_START`` (0100) and shift a 1 into its one-bit
   data register. MBIST starts at Update-DR.
2. Load instruction ``MBIST_STATUS`` (0101) and capture and shift its 42 bits
   until bit 1 (running) is 0 and bit 0 (done) is 1.
3. Read the fail bits, bits 41:2, five per partition as listed in
   :doc:`interface`. A set bit names a failing SRAM.

The same status is visible in APB ``STATUS`` bits 2:1. At MBIST exit the
partitions clear their retry valid flops and log pointers, so reports on
writes from before the test are rejected as fatal. The test's length in core
cycles is in the run record.
