Integrating Stettler-ECC
========================

Stettler-ECC reaches chip integration as one hard block, ``stettler_ecc``,
that contains eight placed instances of the hardened partition
``ecc_channel``, one for each HBM4 channel. You place it as a long strip
between the memory controller to the north and the PHY to the south. The
block adds no register and no buffer between its PHY and controller ports and
the partition pins under and over them, so its latencies are those of the
partition (see :doc:`interface`). The outline, pin and bump figures below
are those of the floorplan, and the routed block's run record gives the
measured timing and static drop.


What you receive
----------------

The Makefile builds every view below from a clean checkout of the
repository. None of them is committed.

======================= ==============================================================
view                    contents
======================= ==============================================================
GDS                     the routed top with the partition's GDS merged under its
                        eight instances
netlist                 routed Verilog netlist with the scan chains stitched
LEF                     abstract with pins, supply pins and routing obstructions
Liberty                 timing views at SS, TT and FF, made from the func constraints
SPEF                    extracted parasitics at SS, TT and FF
SDC                     one file per mode: func, shift, capture, mbist
scan description        34 chains with their ports, length, group, group clock and
                        registered enable
MBIST description       the 40 SRAMs, their partition, wrapper and fail bit, and the
                        TAP sequence
clock reports           mean insertion and spread of each group, at SS and FF, in
                        func and in shift, with the gaps between groups
IR reports              static drop per rail at 1.0 and 1.25 times the workload
                        power, and in shift
======================= ==============================================================


Outline and pins
----------------

The block is a rectangle about nine times as wide as tall. From west to east
it holds a band for the top logic, then the eight partitions ``u_chan0`` to
``u_chan7`` in one row with a channel between neighbours. Each partition
sits 4.32 um inside the south and north edges. The partitions step along
the row by a whole number of 0.432 um grid steps, so that their pins stay on
the block's tracks.

============================= ==========================================
figure                        value
============================= ==========================================
die                           1,219.968 x 136.08 um
aspect                        8.97 to 1 (checked within 8.55 to 9.45)
partition                     138.78 x 127.44 um (core 137.70 x
                              126.36 um)
west band for the top logic   36.288 um
partition step                148.608 um
channel between partitions    9.828 um (at most 10 um)
east margin                   4.644 um
============================= ==========================================

Every signal port is on the south, north or west edge:

======= ======================================= ====== ===== ========================================
edge    ports                                   count  layer place
======= ======================================= ====== ===== ========================================
south   ``phy_cK_pN_*``                         9,248  M5    in line with its partition pin, each
                                                             pseudo-channel under its own half of the
                                                             partition, symbol by symbol
north   ``ctl_cK_pN_*``                         8,320  M5    in line with its partition pin, each data
                                                             symbol over its PHY symbol
west    APB, ``pclk``, ``presetn``,             168    M4    in that order from the south, at a pitch
        ``core_clk``, ``core_rst_n``,                        of 0.72 um, centred on the edge
        ``test_mode``, ``scan_en``,
        ``scan_phase``, ``scan_in``,
        ``scan_out``, ``tck``, ``trst_n``, TAP
east    none
======= ======================================= ====== ===== ========================================

Channel K is the K-th partition from the west, so each channel's PHY and
controller buses run straight south and north from the block. The LEF gives
every pin's exact place.

The block routes its signals on M2 to M7, and M8 and M9 carry its power
mesh. Each partition leaves M6 free over the north third of its core, from
y = 89.10 um to its north edge at y = 131.76 um, for routes along the
strip. The block's own M6 routes also run in it. The block's LEF claims M1
to M7 over the rest of the core and leaves the band open across the whole
width, with the block's own M6 wires in it as obstructions. In the LEF of
the twelfth ``make signoff`` (``runs/make-signoff-8.rst``) 47% of the band's
area is open (574 of 1,220 um at 100 um from the south edge), but no track
is open from end to end. Over ``u_chan0``, where the top logic's own routes
run densely, the abstract claims the band whole, so a chip route along the
strip can use the band only east of x = 176.2 um.

Pass-through ports
~~~~~~~~~~~~~~~~~~

Each PHY and controller port is wired straight to its partition pin over the
4.32 um between the die edge and the partition, with no logic and no other
load. The partition has its own buffer or register behind every such pin,
which its own electrical and timing checks cover. The project's pass-through
check holds each of these wires to at most 6 um, routed length or the gap
between the port and the pin, whichever is larger. The bound is the
4.32 um gap plus about 1.7 um for the depth of the pin shapes and one jog,
and it keeps the wire well inside the 10 ps that the partition's budgets
allow for it.


Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps of a mesh on M8 and M9, 2.0 um wide, with a strap of each net every
6 um. Inside, M7 ties the mesh to each partition's M6 supply pins, and the
partitions carry the supply on M5 and M6 straps.

The mesh must be fed from bumps on a 50 um grid, centred on the die, with
16 um pads and VDD and VSS alternating in a checkerboard. The outline holds
25 columns and 3 rows, 75 sites:

====== ============== ================================== ==================================
row    y              VDD                                VSS
====== ============== ================================== ==================================
0      18.04 um       even columns (13)                  odd columns (12)
1      68.04 um       odd columns (12)                   even columns (13)
2      118.04 um      even columns (13)                  odd columns (12)
====== ============== ================================== ==================================

Column c (0 to 24) is at x = 9.984 + 50 c um, which makes 38 VDD and 37
VSS sites. The floorplan writes feed points on the M9 straps under each
pad, seven along each strap that the pad covers, and the static drop
analysis takes them as its sources.

The specification allows 3% static drop per rail at 1.25 times the power of
the full-rate read and write workload. The block's limits split it between
its two levels, from the bumps to every cell, so you can count on the
block's own drop staying within the figures below. Your package and bump
drop comes on top of it.

=========== ==================== ====================
level       at workload power    at 1.25x workload
=========== ==================== ====================
partition   0.65%                0.8125%
top         1.75%                2.1875%
together    2.4%                 3.0%
=========== ==================== ====================

On the routed block (``runs/make-signoff-8.rst``) the sign-off command
measured 0.53% on both rails for a partition and 1.21% (VDD) and 1.28% (VSS)
for the top at workload power, and the project's script 2.196% and 2.188%
for both levels together at 1.25 times.

The partition's figures rest on the fakeram views' own power, 2.69 mW for
each SRAM, where the specification estimates 8.0 mW for the five of a
partition. The project's own IR check also adds both levels at 1.25 times
the workload and in shift with random scan data, against 3% per rail.


Clocks
------

============ =========== ======================= ===========================
clock        period      uncertainty the block   domain
                         assumes (setup / hold)
============ =========== ======================= ===========================
``core_clk`` 1.0 ns      30 / 8 ps               partitions, counters, log
                                                 readout, MBIST, stagger
``pclk``     4.0 ns      100 / 8 ps              APB registers
``tck``      20.0 ns     400 / 8 ps              TAP
============ =========== ======================= ===========================

The three clocks are asynchronous to each other. Your clock's jitter must
fit in the uncertainty above. The block's own timing adds 5% OCV on every
cell and wire.

``core_clk`` enters on the west edge. The tree starts with the four group
gates and the stagger registers at the west end, and each group has a root
buffer and a tree of its own that runs east along the strip to its two
partitions. The groups are balanced against each other and against the top's
own registers by strings of buffers ahead of the gates. The top's tree holds
each partition's clock pin, with the partition's mean insertion, between
25 ps ahead of the top's own registers and level with them, at SS and at FF.

============== ================================================ ============================
mode           clock at the partitions                          mean insertion
============== ================================================ ============================
func, mbist    ``core_clk`` through the open group gates        one tree for all groups,
                                                                751 to 824 ps by group at
                                                                SS, 435 to 489 ps at FF
capture        all four gates open together for two core        as func
               edges
shift          gate g passes core edge E0 + g of every five,    group 0 as func, group g
               then g delay steps                               g core periods and g steps
                                                                after group 0
============== ================================================ ============================

A delay step is about 225 ps at SS, and the layout adds buffers behind the
steps, so that every gap between groups is about 1.0 ns at SS with OCV
(1,023.9 ps at the smallest in ``runs/make-signoff-8.rst``, SRAM taps
included). The last few ps come from an ECO on the routed block that swaps
some of those buffers for slower ones of the same outline. Func, capture and mbist
bypass the steps. The clock reports give each group's insertion at SS and
FF for the routed outline.


Port budgets
------------

The block's budgets are the time that your side may take outside each port.
Every budget counts from the mean clock arrival at the block's own
registers, not from its clock pin. Time the block with its Liberty views,
which carry its insertion delay. If your registers on these paths are
clocked earlier or later than the block's mean arrival, the difference
comes out of your budget.

============================= ========= ========== ======== =====================
ports                         setup     hold       clock    note
============================= ========= ========== ======== =====================
``phy_*``, in and out         350 ps    0          core_clk
``ctl_*``, in and out         500 ps    0          core_clk
``apb_*``                     1.8 ns    0          pclk
``tap_tms``, ``tap_tdi``,     8 ns      0          tck      ``tap_tdo`` changes on
``tap_tdo``                                                 the falling edge
``scan_in``, ``scan_out``,    2 ns      0          the      shift only
``scan_phase``                                     chain's
                                                   group
``test_mode``, ``scan_en``    2 ns      0          core_clk static in each mode
``core_rst_n``, ``presetn``,  4 ns      none       none     asynchronous
``trst_n``
============================= ========= ========== ======== =====================

Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output
drives 10 fF.


Resets
------

Each reset asserts at once and is released through two flops of its own
clock. No port accepts a transfer while the logic behind it is in reset.
:doc:`interface` (section "Resets") gives every case.

================ ============================================================
reset alone      effect
================ ============================================================
``core_rst_n``   The partitions refuse writes, drop reads and reports, and
                 drive ``wr_ready``, ``wr_retry``, ``rd_valid``,
                 ``wrdata_en`` and ``wrreplay`` low. Retry state, the log
                 pointers, the counters and MBIST are cleared. APB accesses
                 to core registers end with PSLVERR while ``STATUS`` bit 0
                 is 1. The TAP goes on.
``presetn``      No APB access ends. ``LOG_SEL``, ``LOG_DATA_HI`` and the
                 request side of the handshake are cleared. The core, the
                 counters, the log and the TAP go on. Reset the APB master
                 with the same ``presetn``.
``trst_n``       The TAP goes to Test-Logic-Reset with ``IDCODE`` selected. A
                 running MBIST goes on, and its result can be read after the
                 reset.
================ ============================================================

The first access after each reset ends is served normally. After an APB
reset alone, a core register access first waits until the core has finished
an access that the reset cut, which can take the whole March when a log read
was waiting for MBIST. In test mode the
reset synchronizers are bypassed, so ``core_rst_n`` reaches the flops
directly, the stagger logic's included.


Test
----

Modes
~~~~~

============ ============== =========== ==============================================
mode         ``test_mode``  ``scan_en`` what you drive
============ ============== =========== ==============================================
func         0              0           functional traffic
shift        1              1           ``core_clk`` at 1.0 GHz, which the block
                                        divides into the four group clocks
capture      1              0           ``core_clk`` at 1.0 GHz, from which the block
                                        gives two pulses to all groups
mbist        0              0           the TAP sequence below, no traffic needed
============ ============== =========== ==============================================

Groups and chains
~~~~~~~~~~~~~~~~~

The chains are split over four groups that shift one core cycle apart.
Group g contains partitions 2g and 2g + 1. Top chain 4k + c is chain c of
partition k, so chains 0 to 7 are in group 0, 8 to 15 in group 1, 16 to 23
in group 2 and 24 to 31 in group 3. Chains 32 and 33 are the top's own, in
groups 0 and 1. No chain crosses groups. Apply and compare each chain's data
against its group's edge, within the 2 ns budget of the scan ports.

``scan_en`` passes a two-flop synchronizer on ``core_clk``, and the stagger
logic registers one enable per group on the free-running ``core_clk``.
Shift runs in frames of five core cycles. In a frame, group g's gate passes
core edge E0 + g, where E0 is group 0's edge, and edge E0 + 4 reaches no
group. The enables switch only while every gate is closed, from the edge
before the switch to the fourth edge after it, so the first group edge
after a switch is the fifth core edge after it.

``scan_phase`` toggles at every E0 and settles within 2 ns after it. It is
0 before the first shift edge after a reset, after func and after a capture
window, so its first change is a rise. Outside shift it is held low, like
every ``scan_out`` bit.

Shift and capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold ``core_rst_n`` high from here to the end of the capture window,
   because a reset in test mode restarts the stagger with its gates open.
2. Set ``test_mode`` to 1 and ``scan_en`` to 1. The gates close, and the
   enables and delay selects switch while they are closed.
3. Wait for ``scan_phase`` to rise. E0 of the first frame lies at most 2 ns
   before the rise. When ``test_mode`` rises with ``scan_en``, or has been
   high for at least five core edges, counting core edges from the rise of
   ``scan_en`` fixes it exactly (step 8). Every later change of
   ``scan_phase`` follows the next frame's E0 in the same way, five core
   cycles apart.
4. In each frame, present the next bit on the scan inputs of group g before
   its edge E0 + g and take the bit on its scan outputs after it. Change a
   partition's PHY and controller inputs no sooner than 0.5 ns after its
   group's edge, as the shift constraints time them.
5. A frame is followed by another while ``scan_en`` is high at core edge
   E0 + 2 of that frame. Keep ``scan_en`` high until the frame that shifts
   the last bit.
6. Lower ``scan_en`` so that it is low at edge E0 + 2 of the last shift
   frame. That frame completes. The enables fall and the clock muxes switch
   to the undelayed path at edge E0 + 5, with every gate closed.
7. All four gates open together for core edges E0 + 10 and E0 + 11 of the
   last frame, which launch and capture at 1.0 GHz with no stagger between
   the groups.
8. The gates stay closed until ``scan_en`` rises again. Group 0's first
   shift edge is the seventh core edge after the first edge at which
   ``scan_en`` is high when ``test_mode`` rises with it, and the eighth when
   ``test_mode`` has been high for at least five core edges. The rise of
   ``scan_phase`` marks it in every case. Unloading starts there.

Keep every APB pin steady from group 0's last shift edge before the capture
window to five core edges after it, and don't compare the APB outputs in
that span, because the capture constraints give the APB ports five core
periods on that condition. When ``test_mode`` falls, the running frame or
capture window completes, the gates close while the enables and muxes
return to func, and then all gates open.

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

MBIST tests all 40 SRAMs, five in each partition, over the service ring.
It runs March C- over 256 addresses and then reads the status of each
partition. The partitions refuse writes, finish any replay and drop reads
while it runs, so no traffic needs to stop first.

1. Load instruction ``MBIST_START`` (0100) and shift a 1 into its one-bit
   data register. MBIST starts at Update-DR.
2. Load instruction ``MBIST_STATUS`` (0101) and capture and shift its 42
   bits until bit 1 (running) is 0 and bit 0 (done) is 1.
3. Read the fail bits, bits 41:2, five per partition as listed in
   :doc:`interface`. A set bit names a failing SRAM.

The same status is visible in APB ``STATUS`` bits 2:1. At MBIST exit the
partitions clear their retry valid flops and log pointers, so reports on
writes from before the test are rejected as fatal. The test took 4,220 core
cycles in the netlist simulation of the square outline.


Estimates
---------

The SRAMs are ASAP7's fakeram macros, whose views are typical only. Timing
through them is derated by 10%, and their power is that of
their views. Every figure that rests on them is an estimate: the replay
read and every path through an SRAM, the early SRAM clock taps in the
stagger gaps, and the partition's power and static drop.


What is open
------------

* The measured figures of the routed block are in ``runs/make-signoff-8.rst``.
* The project's flat timing, which counts the budgets from the block's mean
  register as you see it, misses hold at the partitions' PHY and controller
  outputs, by up to 22.4 ps at FF and 9.8 ps at SS. The sign-off command,
  which counts them from the top's own registers, passes.
* The sign-off command counts the 17,568 PHY and controller ports as ports
  without a buffer, because it reads each partition by its Liberty view. The
  project's pass-through check stands beside that item.
