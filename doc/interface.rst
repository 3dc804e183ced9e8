Stettler-ECC interface
======================

This document gives what you see at the ports and registers of both levels,
in enough detail to verify the block from it. The code, the pipelines, the
record format and the ring formats are specified in :doc:`plan`, and this
document refers to them by section.

Every signal is sampled and driven on the rising edge of its clock. A budget
is the delay outside the port, relative to the mean arrival of its clock at
the level's registers. Outputs are registered unless the table says
otherwise. At the top, each PHY and controller port of partition K appears
with ``cK_`` inserted after its prefix (``phy_p0_wrdata`` of ``u_chan3`` is
``phy_c3_p0_wrdata``) and wires straight to the partition pin. The driving
cell of every input is BUFx4_ASAP7_75t_R and the load of every output is
10 fF.


Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========= ========== ===============================================
port            dir   width level     clock      meaning
=============== ===== ===== ========= ========== ===============================================
``core_clk``    in    1     both      clock      core clock, 1.0 GHz; at a partition in shift
                                                 mode it carries its group's 200 MHz clock
``core_rst_n``  in    1     both      async      core reset, low active, released through
                                                 ``reset_sync`` after two core edges
``pclk``        in    1     top       clock      APB clock, 250 MHz
``presetn``     in    1     top       async      APB reset, low active
``tck``         in    1     top       clock      TAP clock, 50 MHz
``trst_n``      in    1     top       async      TAP reset, low active
``test_mode``   in    1     both      static     1 in shift and capture
``scan_en``     in    1     both      core_clk   1 to shift, 0 to capture; synchronized and
                                                 registered per group in the top
``scan_in``     in    34/4  top/part. group      chain inputs; top chain 4k + c is chain c of
                                                 partition k, 32 and 33 are the top's
``scan_out``    out   34/4  top/part. group      chain outputs; tied low in the partition RTL;
                                                 low at the top outside shift
``scan_phase``  out   1     top       group 0    toggles at every group 0 shift edge; low
                                                 outside shift and from the first capture pulse
``chan_id``     in    3     partition static     partition index, tied to K at the top
=============== ===== ===== ========= ========== ===============================================

The scan ports have a budget of 2 ns at the top, against the clock of the
chain's group, and ``scan_phase`` counts against group 0's clock. The partition
budgets them at 2.8 ns, which adds the repeated wire along the strip to the
farthest partition. At the top, every ``scan_out`` bit and ``scan_phase`` pass
an AND with ``test_mode`` and ``scan_en``, so they are held low unless both
are 1. A partition's own ``scan_out`` bits come straight from its chain ends.

In shift, the clock of group g (partitions 2g and 2g + 1) rises g core cycles
and g delay steps after each group 0 edge, which ``scan_phase`` marks by
toggling, so the outputs of these partitions change at no other time.

In test mode every clock gate inside a partition passes every edge of its
clock, and ``core_rst_n`` bypasses the reset synchronizers. A core reset then
opens the four group gates, so every partition register takes every core
edge. While ``core_rst_n`` is low in test mode, the pipeline registers, which
have no reset, carry whatever is on the pins, valid or not. ``wrdata`` and
``wrecc`` show the codeword of ``wr_data`` and ``wr_poison`` three cycles
later, and ``rd_data`` the verdict on the PHY read pins five cycles later.

PHY and controller
~~~~~~~~~~~~~~~~~~

N is the pseudo-channel (0 or 1). Every port in this table is clocked by
``core_clk``. The top's budgets are the specification's, with hold at 0. The
partition's budgets add 10 ps for the top's wire and 70 ps for OCV between the top's
clock branches (see :doc:`plan`, "Read-path budget"). The top's tree holds
each partition's clock pin, with the partition's mean insertion, between
25 ps ahead of the top's own registers and level with them, at SS and at FF.
The partition's inputs therefore take 25 ps more for setup, and its outputs
must hold for 25 ps. Its inputs also take data 45 ps before its mean clock
arrival, for the OCV at FF.

========================= ===== ===== ============== =====================================================
port (partition name)     dir   width budget         meaning
                                      top / part.
========================= ===== ===== ============== =====================================================
``phy_pN_wrdata_en``      out   1     350 / 430 ps   a write transfer is on the PHY port this cycle
``phy_pN_wrdata``         out   256   350 / 430 ps   write data, valid with ``wrdata_en``
``phy_pN_wrecc``          out   24    350 / 430 ps   check symbols, valid with ``wrdata_en``
``phy_pN_wrptr``          out   6     350 / 430 ps   retry slot of this transfer
``phy_pN_wrreplay``       out   1     350 / 430 ps   the transfer is a replay
``phy_pN_wrerr``          in    1     350 / 455 ps   link check failure report, one cycle per report
``phy_pN_wrerr_ptr``      in    6     350 / 455 ps   slot named by the report, valid with ``wrerr``
``phy_pN_rddata_valid``   in    1     350 / 455 ps   a read burst is on the PHY port this cycle
``phy_pN_rddata``         in    256   350 / 455 ps   read data, valid with ``rddata_valid``
``phy_pN_rdecc``          in    24    350 / 455 ps   read check symbols, valid with ``rddata_valid``
``phy_pN_rdsev``          in    2     350 / 455 ps   stack severity, valid with ``rddata_valid``
``ctl_pN_wr_valid``       in    1     500 / 605 ps   a write is offered
``ctl_pN_wr_ready``       out   1     500 / 580 ps   a write is taken at an edge with ``wr_valid`` high
``ctl_pN_wr_data``        in    256   500 / 605 ps   write data
``ctl_pN_wr_poison``      in    1     500 / 605 ps   send this write as the poison codeword
``ctl_pN_wr_retry``       out   1     500 / 580 ps   a link recovery is pending or running
``ctl_pN_rd_valid``       out   1     500 / 580 ps   a read is returned this cycle
``ctl_pN_rd_ready``       in    1     500 / 605 ps   the controller takes the read
``ctl_pN_rd_data``        out   256   500 / 580 ps   read data, valid with ``rd_valid``
``ctl_pN_rd_status``      out   2     500 / 580 ps   00 data, 01 corrected, 10 poisoned
========================= ===== ===== ============== =====================================================

The bit order of the data and check buses follows the line-to-symbol map in
:doc:`plan` (section "Lines and symbols"). When ``wrdata_en`` is low,
``wrptr`` holds its last value and ``wrreplay`` is 0, and outside test mode
``wrdata`` and ``wrecc`` hold theirs too. When ``rd_valid`` is low,
``rd_status`` holds its last value, and outside test mode so does ``rd_data``.

Each pseudo-channel has 1,098 PHY and controller ports, and the top has
17,568, which is the count of the netlist and of the sign-off command:

============== ======= ======= =================== ==================
interface      outputs inputs  per pseudo-channel  top, 16 of them
============== ======= ======= =================== ==================
PHY            288     290     578                 9,248
controller     261     259     520                 8,320
both           549     549     1,098               17,568
============== ======= ======= =================== ==================

Port lists written before case L-1 of :doc:`design_review` added
``ctl_pN_wr_retry`` count 1,097 ports a pseudo-channel and 17,552 in all,
16 fewer, one ``wr_retry`` for each pseudo-channel.

APB
~~~

All APB ports are at the top, clocked by ``pclk``, with a budget of 1.8 ns.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` leave their registers
through an AND with the synchronized APB reset, so they fall as soon as
``presetn`` asserts.

=================== ===== ===== ============================================
port                dir   width meaning
=================== ===== ===== ============================================
``apb_paddr``       in    12    byte address, bits 1:0 ignored
``apb_psel``        in    1     select
``apb_penable``     in    1     access phase
``apb_pwrite``      in    1     1 write, 0 read
``apb_pwdata``      in    32    write data
``apb_pstrb``       in    4     byte strobes for RW registers
``apb_pprot``       in    3     ignored
``apb_prdata``      out   32    read data
``apb_pready``      out   1     access ends
``apb_pslverr``     out   1     error, valid with ``apb_pready``
=================== ===== ===== ============================================

TAP
~~~

=========== ===== ===== ============================================================
port        dir   width meaning
=========== ===== ===== ============================================================
``tap_tms`` in    1     mode select, sampled on the rising edge of ``tck``
``tap_tdi`` in    1     data in, sampled on the rising edge of ``tck``
``tap_tdo`` out   1     data out, changes on the falling edge of ``tck``
=========== ===== ===== ============================================================

The TAP ports have a budget of 8 ns against ``tck``.

Service ring
~~~~~~~~~~~~

The ring ports exist at the partition only. The west ports of ``u_chan0``
connect to the top, the east ports of ``u_chan7``'s response inputs are tied
to 0, and every other pair connects neighbours across a channel. All are
clocked by ``core_clk`` with a budget of 555 ps, and hold at 0. It splits
one core cycle between the two partitions of a hop, a 10 um wire, the skew
of a hop that crosses from one stagger group to the next and the 25 ps by
which two partitions' clock offsets can differ, as derived in :doc:`plan`
(section "Read-path budget"). The field meanings are in :doc:`plan` (section
"Service ring").

======================= ===== ===== =================================
port                    dir   width meaning
======================= ===== ===== =================================
``cmd_in_valid``        in    1     command from the west
``cmd_in_op``           in    3     command code
``cmd_in_chan``         in    3     addressed partition
``cmd_in_addr``         in    8     log index or SRAM address
``cmd_in_data``         in    2     command data
``cmd_out_valid``       out   1     registered copy to the east
``cmd_out_op``          out   3
``cmd_out_chan``        out   3
``cmd_out_addr``        out   8
``cmd_out_data``        out   2
``rsp_in_valid``        in    1     response from the east
``rsp_in_data``         in    64    response data
``rsp_in_event``        in    88    event slots from the east
``rsp_out_valid``       out   1     response to the west
``rsp_out_data``        out   64
``rsp_out_event``       out   88    event slots, own slot replaced
======================= ===== ===== =================================


Transfers
---------

Writes
~~~~~~

A write is accepted at an edge where ``ctl_pN_wr_valid`` and
``ctl_pN_wr_ready`` are both high, and ``wr_data`` and ``wr_poison`` are
taken at that edge. It leaves on the PHY port three cycles later with
``wrdata_en`` high for one cycle. Writes leave in the order they were accepted,
one per cycle at most, each with the next slot in ``wrptr`` (0 after reset,
then counting modulo 64). A poisoned write leaves as the poison codeword.

``wr_ready`` is low in reset, during a link recovery and in the MBIST test
state. The controller may hold ``wr_valid`` high while ``wr_ready`` is low. The
write is then taken at the first edge with ``wr_ready`` high.

Link reports
~~~~~~~~~~~~

The stack reports a failed write by raising ``phy_pN_wrerr`` for one cycle
with the slot in ``wrerr_ptr``. One report per cycle is possible. The rules
for accepting it, the drain and the replay are in :doc:`plan` (section "Link
retry"). On the PHY port a recovery shows as the drained writes, followed by
the replayed slots in order with ``wrreplay`` high, from the named slot to the
last drained one, one per cycle, after an idle cycle for the first SRAM
read.

For an accepted report at the PHY port in cycle t while no recovery is
running, ``ctl_pN_wr_retry`` rises and ``wr_ready`` falls in cycle t + 2.
``wr_retry`` falls and ``wr_ready`` rises in the cycle after the last
replayed write has been on the PHY port. A rejected report changes neither.
The controller's and the stack's obligations around ``wr_retry`` are in
:doc:`plan` (section "Obligations of the stack and the controller").

Reads
~~~~~

A read enters with ``phy_pN_rddata_valid`` high for one cycle and leaves on
the controller port five cycles later with ``rd_valid`` high for one cycle.
Reads are returned in order. The read is transferred when ``rd_ready`` is high
in that cycle. ``rd_valid`` does not wait for ``rd_ready``.

Latencies
~~~~~~~~~

============================================================ ==========
from, to                                                     cycles
============================================================ ==========
``wr_valid`` and ``wr_ready`` high, to ``wrdata_en`` high    3
``rddata_valid`` high, to ``rd_valid`` high                  5
``wrerr`` high with an accepted report, to ``wr_ready`` low  2
``wrerr`` high with an accepted report, to ``wr_retry`` high 2
last replay on the PHY port, to ``wr_ready`` high            1
``core_rst_n`` rising, to ``wr_ready`` high                  3
``rd_valid`` in partition k, to the new count                k + 3
============================================================ ==========

A log-overflow event takes one cycle more than the other events, because it
is found when the record enters the capture queue.


Registers
---------

The registers are 32 bits wide at word addresses. The slave registers
``apb_pready``, so an access to a pclk-domain register ends in its first
access cycle without wait states. An access to a core-domain register passes a
four-phase request and acknowledge, each side synchronized by two flops, and
ends some pclk cycles later. A read of ``LOG_DATA_LO`` or ``LOG_STATUS`` also
travels the ring to the partition and back, and in the partition it waits for
the log port, so it takes up to about 60 core cycles more.

============== =============== ====== ======== ============= ==============================================
address        name            domain access   reset         contents
============== =============== ====== ======== ============= ==============================================
0x000          ``ID``          pclk   RO       0x5EC0_0100   block identifier
0x004          ``CTRL``        core   RW       0x0000_0001   bit 0 ``log_corrected_en``, broadcast on the
                                                             ring after each write
0x008          ``STATUS``      pclk   RO       see text      bit 0 core domain in reset, bit 1 MBIST
                                                             running, bit 2 MBIST done
0x00C          ``CNT_CLEAR``   core   WO       0             writing 1 to bit 0 clears every counter,
                                                             reads return 0
0x010          ``LOG_SEL``     pclk   RW       0             bits 2:0 channel, bits 15:8 log index
0x014          ``LOG_DATA_LO`` core   RO       0             reads the selected log entry over the ring,
                                                             returns bits 31:0 and latches 63:32
0x018          ``LOG_DATA_HI`` pclk   RO       0             bits 63:32 of the last ``LOG_DATA_LO`` read
0x01C          ``LOG_STATUS``  core   RO       0             STATUS response of channel
                                                             ``LOG_SEL.channel``, bits 31:0
0x100 + 4 n    ``COUNT``       core   RO       0             saturating event counter n = 8 p + k
============== =============== ====== ======== ============= ==============================================

In ``COUNT``, p = 2 x channel + pseudo-channel (0 to 15) and k selects the
event: 0 corrected, 1 poisoned, 2 link retry, 3 overrun, 4 log overflow.
Addresses with k from 5 to 7 are unused. ``STATUS`` bit 0 is 1 while
``core_rst_n`` is low and for two pclk edges after it rises. Bits 2:1 give
the MBIST run state as described in `MBIST status`_.

These accesses end at once with ``apb_pslverr`` high and ``apb_prdata`` 0:

* an access to an unused address,
* a write to a read-only register,
* an access to a core-domain register while ``STATUS`` bit 0 is 1.

A core-domain access already under way also ends with PSLVERR when ``STATUS``
bit 0 rises, and a ``LOG_DATA_LO`` or ``LOG_STATUS`` read ends with PSLVERR
when no ring response has arrived 256 core cycles after its command left the
top. The latter happens when the partition was in reset. ``LOG_DATA_HI`` keeps
its value after a failed read.

``apb_pstrb`` masks byte writes to ``CTRL`` and ``LOG_SEL``, and a write to
``CNT_CLEAR`` needs strobe bit 0. A ``CTRL`` write ends when the top's copy
has taken it, before its CONFIG broadcast reaches the partitions, and a read
of ``CTRL`` returns the top's copy. ``apb_pprot`` is ignored. The counters
count the events that reach the top over the ring and saturate at 2^32 - 1.
A clear wins over an event that reaches a counter in the same cycle, and
that event is lost.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block has
no boundary register of its own. ``trst_n`` is synchronized to ``tck`` and
releases after two edges.

====== ================= ====== ========================================================
IR     instruction       DR     contents
====== ================= ====== ========================================================
0001   ``IDCODE``        32     0x0ECC_0001, the reset instruction
0100   ``MBIST_START``   1      at Update-DR with the bit set, MBIST starts
0101   ``MBIST_STATUS``  42     captured: bit 0 done, bit 1 running, bits 41:2 fail bits
1111   ``BYPASS``        1      bypass, captures 0
others                   1      as ``BYPASS``
====== ================= ====== ========================================================

In ``MBIST_STATUS`` the five fail bits of partition k are at bits 2 + 5k to
6 + 5k, in the order of the STATUS response in :doc:`plan` (p0 64x256, p0
64x28, p1 64x256, p1 64x28, log). The IR captures 0001. ``tap_tdo`` changes
on the falling edge of ``tck`` and is 0 outside Shift-DR and Shift-IR.

MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) over addresses 0 to 255, one operation per core cycle, 2,560 in all.
Each SRAM takes the addresses below its depth. The controller then waits 16
cycles for the last compares and reads the STATUS of each partition in turn.
A partition that does not answer within 256 cycles is reported with all five
fail bits set. MBIST_EXIT is broadcast when the last status has been read,
and done rises at the same time. The March starts once every partition is in
the test state and no log read is waiting for its ring response.

MBIST status
~~~~~~~~~~~~

The MBIST controller passes its run state to the APB registers and to the
TAP as a two-bit Gray code, and each side synchronizes it through two flops
of its own clock. Every change moves one bit, a core reset included, so
every reading is a state that the controller was in. A reading trails the
controller by up to two edges of the reader's clock. These are the only
readings:

================ ================= ===================== ==================
state            ``STATUS`` 2:1    ``MBIST_STATUS`` 1:0  fail bits
================ ================= ===================== ==================
idle             00                00                    0
running          01                10                    0
done             10                01                    the run's result
================ ================= ===================== ==================

Idle is the state after every core reset, so a core reset during a run
abandons it. The fail bits change only while MBIST runs, and a core reset
leaves them as they are, so a reading of done always carries the run's own
result. After a finished run, a core reset can still read as done with that
result for up to two edges of the reader's clock.


Where requests meet
-------------------

Data path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two records in one cycle
     - p0's record is handled first. It goes to the log when the queue is
       empty and into the queue otherwise.
   * - records meeting a full queue
     - The entry that leaves for the log in the same cycle is free again. A
       record that still finds no entry is lost and counted as a log
       overflow, p1's before p0's.
   * - log write against a log readout
     - The ring node holds a command in the cycle after it is on ``cmd_in``.
       The readout waits while records are queued or arriving and then takes
       the log port for one cycle, at the earliest in the next cycle and at
       the latest 32 cycles after the node holds the command. Records of
       that cycle go into the queue. The response is on ``rsp_out`` two
       cycles after the readout takes the port.
   * - readout of an index being written
     - The order is free. The readout returns the entry as stored in the
       cycle it takes the port.
   * - read meeting ``rd_ready`` low
     - The read is lost. It is counted as an overrun, and its corrected or
       poisoned event is counted too. Its record carries its outcome beside
       the ``overrun`` bit.
   * - link report and a read at the record stage in one cycle
     - One record holds both. This is a report on ``wrerr`` in the cycle
       before the read's ``rd_valid``.
   * - ``CTRL`` write against reads in flight
     - The order is free. A read reaching the record stage in the cycle
       after the CONFIG command is on ``cmd_in`` uses the old or the new
       value. Reads at the record stage before that cycle use the old value,
       and reads after it the new one.
   * - ``CNT_CLEAR`` against an event
     - The clear wins, and an event counted in the clear's cycle is lost.

Link retry
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - replay against new writes
     - New writes wait with ``wr_ready`` low until the replay has ended. The
       writes accepted before the refusal drain before the first replay
       read, so new, drained and replayed writes never interleave on the PHY
       port.
   * - report during the drain or a replay, for a slot older than the replay
       read pointer
     - The read pointer moves back to the reported slot, and the replay runs
       from there to the same last slot. Every slot in that range is resent,
       whatever its replay count.
   * - report during the drain or a replay, for a slot not yet reached
     - Only the slot's replay count rises. The running replay sends it.
   * - report registered in the cycle ``wr_ready`` rises, at the end of a
       replay
     - The report starts a new recovery. ``wr_ready`` is high and
       ``wr_retry`` low for that one cycle only. A write accepted at its
       edge drains before the new replay, which runs from the named slot
       through that write (see :doc:`plan`, section "Drain and replay").
   * - report on an invalid slot, on a slot with more than 52 newer writes
       (age above 52), or third report for a slot
     - The report is rejected. It makes a record with ``link_fatal`` and a
       link-retry event, and it starts no replay. A running replay goes on
       over its range unchanged, the rejected slot included when it lies
       inside that range.
   * - replayed entry with bad parity
     - The poison codeword goes out with the same slot and ``wrreplay`` high,
       and a record with ``replay_parity`` is made.

MBIST
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - MBIST against writes
     - From MBIST_ENTER the partition refuses writes, and ``wr_ready`` falls
       three cycles after MBIST_ENTER is on ``cmd_in``. It enters the test
       state after 50 cycles in a row in which both pseudo-channels are
       idle, with ``wr_ready`` low, no accepted write in the controller input
       or check register, no recovery running and no report in the PHY input
       register. The last transfer on the PHY port is then at least 50
       cycles back. A report on it comes on ``wrerr`` at the latest 48
       cycles after it (rule 1 in :doc:`plan`, section "Obligations of the
       stack and the controller"), so it reaches the PHY input register
       within the 50 cycles and is judged there before the test state. A
       report accepted in the wait starts a normal recovery, and the count
       starts again after the replay has ended.
   * - MBIST against reads
     - In the test state reads are dropped with ``rd_valid`` low, and each is
       counted as an overrun without a record.
   * - MBIST against reports
     - In the test state a report is rejected. It is counted as a link-retry
       event and makes no record.
   * - MBIST against APB log reads and ``CTRL`` writes
     - MBIST commands have priority on the ring, so a ``LOG_DATA_LO`` or
       ``LOG_STATUS`` read and the CONFIG broadcast of a ``CTRL`` write wait
       until the March sequence and the status reads have finished. A read
       then returns the log entry as the test left it. A read whose command
       is already on the ring when MBIST starts is answered first, because
       the March waits for its response, and returns the entry from before
       the test.
   * - MBIST_START while MBIST runs
     - The request is acknowledged and ignored.
   * - MBIST exit
     - The retry valid flops, log pointer and wrap flag are cleared, so a
       later report on a slot written before the test is fatal. ``wr_ready``
       rises and reads are returned again three cycles after MBIST_EXIT is on
       ``cmd_in``. Records still queued when the test state starts are held
       and written after MBIST_EXIT, from log index 0.


Resets
------

Each reset asserts at once and releases through two flops of its own clock.
No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, or a partition's synchronized reset is still
active, the partition ignores ``wr_valid``, ``rddata_valid``, ``wrerr`` and
its ring inputs at every edge. ``wr_ready`` is low from the moment the reset
asserts, so no write is handed over at the first edge in reset. ``wr_retry``,
``rd_valid``, ``wrdata_en`` and ``wrreplay`` are low from the first edge in
reset, and so are the ring node's ``cmd_out_valid``, ``rsp_out_valid`` and
``rsp_out_event``. The retry valid flops and write pointer, the capture
queue, the log pointer and wrap flag, the cycle counter, ``log_corrected_en``,
the error counters and the MBIST controller are reset. The retry SRAM
contents are kept but unreachable, because every valid flop is clear. The log
SRAM keeps its entries, and a readout still returns them. A record that
reaches the log at the edge at which the reset acts may or may not be
written.

The APB side sees ``STATUS`` bit 0 high and ends core accesses with PSLVERR,
including one that was waiting for the core. A request that the core side
finds already high when its reset ends is acknowledged with an error and not
executed, so it is never carried out late. A MBIST start request pending from
the TAP is acknowledged the same way and dropped, and a running MBIST is
abandoned. ``MBIST_STATUS`` then reads neither running nor done. The TAP
itself is unaffected.

In the first cycle after the partition's reset ends, ``wr_ready`` is still low
and rises at the next edge. A read at the PHY port in that cycle is taken and
returned five cycles later. A report in that cycle names a slot whose valid
flop is clear, so it is fatal. ``STATUS`` bit 0 falls two pclk edges after
``core_rst_n`` rises, by which time the core is out of reset, and the first
core access after that is served.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low and
``apb_prdata`` is 0, so no access ends. ``LOG_SEL``, ``LOG_DATA_HI`` and the
request side of the handshake are cleared. A request that the core has
already started is finished there and not repeated, because the core acts
only on a request that it has seen rise after seeing it low. The core, the
counters, the log and the TAP go on unchanged.

After the reset the slave first sends a request of its own, a ``CTRL`` read
whose answer it discards, and waits for its acknowledge to rise and fall.
While the core is still serving the access that the reset cut, the
acknowledge that comes is that access's, so it is never taken for the
answer to a later access. The first core access after the reset therefore
waits until the cut access has finished in the core, which takes the whole
March when a log read was waiting for MBIST. A core reset ends the wait at
once, because it leaves no access in flight.

The slave starts an access only at its setup phase. An access in its setup
phase in the first cycle after the reset ends is served normally, a core
access after the wait above. An access whose setup phase fell inside the
reset is never answered, so the APB master must be reset by the same
``presetn``.

TAP reset alone
~~~~~~~~~~~~~~~

While ``trst_n`` is low, and for two ``tck`` edges after it rises, the TAP is
held in Test-Logic-Reset with ``IDCODE`` selected. Its registers reset
synchronously, so the TAP is in that state from the first rising edge of
``tck``, and ``tap_tdo`` is 0 from the first falling edge of ``tck``. A MBIST
start request is withdrawn. If the core had already seen it, MBIST runs, and
otherwise it never starts. A running MBIST goes on, and its result can be read
after the reset. In the first ``tck`` cycle after the reset ends, the TAP
leaves Test-Logic-Reset as ``tap_tms`` directs.
