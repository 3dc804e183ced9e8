Stettler-ECC specification
==========================

Stettler-ECC is the ECC slice between an HBM4 memory controller and its PHY for
eight channels of an AI accelerator. It is built in ASAP7 at a 1.0 GHz core
clock as two levels. The partition ``ecc_channel`` serves one channel of two
pseudo-channels (p0 and p1). It is hardened once and placed eight times as
``u_chan0`` to ``u_chan7``, west to east. The top ``stettler_ecc`` holds the
eight partitions in one row together with the APB4 registers, the error
counters, the log readout, the MBIST controller, an IEEE 1149.1 TAP and the
shift stagger logic.

On the write path each pseudo-channel encodes every 32-byte write once, keeps
it in a retry buffer of 64 writes and sends it to the PHY. The stack's link
check and on-die repair reuse the same check symbols, as in the encode-once,
decode-many scheme of *Cerberus: Cross-Layer ECC Co-Design for Robust and
Efficient Memory Protection* (abstract). On the read path the block
computes syndromes, corrects one symbol, detects two, weighs the result with
the stack's severity bits and returns data, corrected data or poison. Error
records go through a capture queue into a log SRAM per channel, which you read
over APB.

The ports, registers and the outcome of every collision are specified in
:doc:`interface`. The replay protocol is model-checked as described in
:doc:`retry_model`.


The code
--------

Field and generator
~~~~~~~~~~~~~~~~~~~

All layers use one Reed-Solomon code over GF(2^8). The field polynomial is
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element is a = 0x02. The
generator is

  g(x) = (x + 1)(x + a)(x + a^2) = x^3 + 0x07 x^2 + 0x0E x + 0x08

A codeword has 35 symbols and distance 4. Symbol position i is the coefficient
of x^i. The check symbols c0, c1 and c2 sit at positions 0 to 2 and are the
remainder of m(x) x^3 divided by g(x). Data symbol j (0 to 31) sits at position
3 + j.

The syndromes are S_k = sum over i of c_i a^(i k), for k = 0, 1, 2, so S0 is
the XOR of all 35 symbols. The decoder classifies a read as follows:

* S0 = S1 = S2 = 0 is no error (NE).
* If S0 is nonzero and exactly one position i has S1 = S0 a^i and
  S2 = S1 a^i, the read is correctable (CE) at position i with error value
  S0. The corrected symbol is the received symbol XOR S0.
* Every other syndrome is a detected uncorrectable error (DUE).

The locator makes the 35 comparisons in parallel with constant multipliers, so
no divider is needed. Because the powers a^0 to a^34 are distinct, at most one
position can match when S0 is nonzero.

Lines and symbols
~~~~~~~~~~~~~~~~~

A pseudo-channel has 35 lines, 32 DQ and 3 ECC, and a burst has eight beats.
One symbol is one line over the eight beats, and beat b is symbol bit b. A
fault on one pin therefore stays inside one symbol, which the code corrects.
The same map holds for ``wr_data``, ``wrdata``, ``rddata`` and ``rd_data``
(256 bits, written *data* below) and for ``wrecc`` and ``rdecc`` (24 bits,
written *ecc*).

The table gives the locator constant a^i for each position in hex.

======== ====== ======================== ======
position line   symbol bit b             a^i
======== ====== ======================== ======
0        ECC0   ecc[3b]                  01
1        ECC1   ecc[3b + 1]              02
2        ECC2   ecc[3b + 2]              04
3        DQ0    data[32b]                08
4        DQ1    data[32b + 1]            10
5        DQ2    data[32b + 2]            20
6        DQ3    data[32b + 3]            40
7        DQ4    data[32b + 4]            80
8        DQ5    data[32b + 5]            1D
9        DQ6    data[32b + 6]            3A
10       DQ7    data[32b + 7]            74
11       DQ8    data[32b + 8]            E8
12       DQ9    data[32b + 9]            CD
13       DQ10   data[32b + 10]           87
14       DQ11   data[32b + 11]           13
15       DQ12   data[32b + 12]           26
16       DQ13   data[32b + 13]           4C
17       DQ14   data[32b + 14]           98
18       DQ15   data[32b + 15]           2D
19       DQ16   data[32b + 16]           5A
20       DQ17   data[32b + 17]           B4
21       DQ18   data[32b + 18]           75
22       DQ19   data[32b + 19]           EA
23       DQ20   data[32b + 20]           C9
24       DQ21   data[32b + 21]           8F
25       DQ22   data[32b + 22]           03
26       DQ23   data[32b + 23]           06
27       DQ24   data[32b + 24]           0C
28       DQ25   data[32b + 25]           18
29       DQ26   data[32b + 26]           30
30       DQ27   data[32b + 27]           60
31       DQ28   data[32b + 28]           C0
32       DQ29   data[32b + 29]           9D
33       DQ30   data[32b + 30]           27
34       DQ31   data[32b + 31]           4E
======== ====== ======================== ======

Poison codeword
~~~~~~~~~~~~~~~

A poisoned write is sent as the poison codeword, whose data symbol j is
0xB5 XOR j. Its check symbols are c0 = 0x08, c1 = 0xE4 and c2 = 0xEC. It is a
valid codeword, so the link check and the on-die repair treat it as ordinary
data and a read returns it unchanged or corrected.

A read whose 256 data bits after correction equal the poison pattern returns
poisoned. Real data that happens to equal the pattern is also read as
poisoned. For random data the probability is 2^-256, which the design accepts.


Partition ``ecc_channel``
-------------------------

Each pseudo-channel has its own write path, retry buffer and read path. The
capture queue, the log and the ring node are shared.

=================== ==============================================================
unit                function
=================== ==============================================================
``rs_encoder``      three check symbols per write, XOR trees
``retry_buffer``    ``fakeram7_64x256`` (data) and ``fakeram7_64x28`` (check
                    symbols and parity) per pseudo-channel, 64 slots, a valid
                    flop per slot
``retry_ctrl``      write and replay pointers, report acceptance, drain and
                    go-back-N replay
``syndrome_calc``   S0, S1 and S2 from the registered 280-bit codeword
``symbol_locator``  correction of one symbol, detection of two
``budget_arbiter``  outcome from the decoder class and the stack's severity bits
``capture_queue``   flop FIFO of ``CAPTURE_DEPTH`` 64-bit error records
``error_log``       ``fakeram_256x64`` circular log with write pointer and wrap flag
``ring_node``       the partition's stop on the service ring
wrappers            ``sram_*`` (functional and MBIST ports, compare logic),
                    ``clock_gate``, ``sync_cell``, ``reset_sync``
=================== ==============================================================

Every partition port is registered, except the clock, the reset, the scan
ports, ``test_mode`` and ``chan_id``. The register behind ``wr_ready`` passes
an AND with the partition's synchronized reset, so that ``wr_ready`` falls as
the reset asserts.

Write pipeline
~~~~~~~~~~~~~~

Edges are counted from the controller port. A write is accepted at an edge
where ``wr_valid`` and ``wr_ready`` are both high.

==== ===================== =========================================================
edge register              work before it
==== ===================== =========================================================
1    controller input      none (data, poison, accept)
2    check                 encoder, poison codeword substituted, slot assigned,
                           four quarter parities
3    PHY output            none (``wrdata_en``, ``wrdata``, ``wrecc``, ``wrptr``,
                           ``wrreplay`` = 0)
==== ===================== =========================================================

A write accepted in cycle t is at the PHY port in cycle t + 3, against the
specification's limit of 4. At edge 3 both retry SRAMs are written at the
write's slot from the check register. The 64x256 takes the data and the 64x28
takes the parity in bits 27:24 and the check symbols (``ecc``) in bits 23:0.
Parity bit q is the XOR of data bits 64q + 63 to 64q.

Read pipeline
~~~~~~~~~~~~~

Edges are counted from the PHY port.

==== ===================== =========================================================
edge register              work before it
==== ===================== =========================================================
1    PHY input             none (``rddata_valid``, ``rddata``, ``rdecc``, ``rdsev``)
2    syndrome              syndrome trees, codeword and SEV delayed
3    corrected             locator and correction, class NE, CE or DUE
4    verdict               budget arbiter, poison compare, ``rd_status``, data mux
5    controller output     none (``rd_valid``, ``rd_data``, ``rd_status``), error
                           record formed
==== ===================== =========================================================

Data at the PHY port in cycle t appears at the controller port in cycle t + 5,
against the specification's limit of 6. The path from the syndrome register to
the corrected register is one cycle and holds the whole locator, which is the
tightest logic stage (see `Read-path budget`_).

Correction budget
~~~~~~~~~~~~~~~~~

``rdsev[1:0]`` reports what the stack did to the read: 00 nothing, 01 one bit
corrected, 10 several bits corrected inside one symbol, 11 uncorrectable. The
arbiter returns:

========== ========== ========== ========== ==========
decoder    SEV 00     SEV 01     SEV 10     SEV 11
========== ========== ========== ========== ==========
NE         data       data       data       poison
CE         corrected  corrected  corrected  poison
DUE        poison     poison     poison     poison
========== ========== ========== ========== ==========

When the outcome is data or corrected and the corrected data equals the poison
pattern, the outcome becomes poison. A poisoned read carries the poison data
pattern on ``rd_data``, not the received bits. ``rd_status`` is 00 for data,
01 for corrected and 10 for poisoned. The value 11 is never driven.

A read that reaches the controller output stage while ``rd_ready`` is low is
dropped. It is not held or retried, and it is counted and logged as an
overrun. The controller keeps ``rd_ready`` high while reads are outstanding,
because DFI read data can't be stalled.


Link retry
----------

Normal operation
~~~~~~~~~~~~~~~~

Each pseudo-channel's ``retry_ctrl`` keeps a write pointer ``wptr``, the next
slot to allocate (six bits, reset 0). Every write takes the slot ``wptr`` in
the check register, and ``wptr`` advances. The slot goes to the PHY as
``wrptr``, and the stack's link check names it in ``wrerr_ptr`` if the write
fails. The age of slot x is (``wptr`` - 1 - x) mod 64, so the newest write
has age 0.

Each slot has a valid flop, set when the slot is written and cleared by reset
and at MBIST exit, and a two-bit replay count, cleared when the slot is
written. The count has no reset of its own, because a slot with a clear valid
flop is rejected before its count matters and is written before it becomes
valid.

Reports
~~~~~~~

A report is ``wrerr`` with ``wrerr_ptr`` = x, registered in the PHY input
register and judged in the next cycle against the current ``wptr``. It is
accepted when all four conditions hold:

* ``valid[x]`` is set,
* x has at most 52 newer writes (age <= 52),
* the replay count of x is below 2,
* the partition is not in the MBIST test state.

Every report is counted as a link-retry event. An accepted report increments
the replay count of x and makes a record with the ``link_error`` bit. A
rejected report makes a record with the ``link_fatal`` bit. It starts no
replay and leaves the range of a running replay unchanged (see `Repeated
reports`_).

Acceptance window
~~~~~~~~~~~~~~~~~

The stack's bound (rule 1 of `Obligations of the stack and the controller`_)
counts every transfer that it receives, replays included. Writes that already
hold a slot but have not reached the PHY port are not in the stack's count.
When the report is at the PHY port in cycle t, these are:

========================================================== ======
writes newer than the failed one                           slots
========================================================== ======
received by the stack up to cycle t                        48
in the check register in cycle t                           1
in the controller input register in cycle t                1
accepted at the edge that registers the report             1
accepted at the next edge, before ``wr_ready`` is low      1
total                                                      52
========================================================== ======

After the drain no slot is allocated until the replay ends. A second report
taken after the drain therefore sees every drained write in the age of its
slot, and a window of 48 would reject it. The block accepts a report naming a
slot with at most 52 newer writes (age <= 52). The 11 slots of ages 53 to 63
stay above the window, so a slot in the window has never been overwritten. A
report that names a write more than 64 slots old aliases to a younger slot and
can't be detected, which is why the stack's bound is an obligation of the
stack.

Drain and replay
~~~~~~~~~~~~~~~~

An accepted report while no recovery is running starts one. With the report
at the PHY port in cycle t:

1. ``wr_ready`` is low and ``wr_retry`` high from cycle t + 2.
2. The writes already accepted drain through the check register into the
   retry SRAMs and out to the PHY, in order.
3. The replay reads both SRAMs at the named slot and continues slot by slot,
   in order, up to the last drained slot. The first read comes in the cycle
   after the drain has emptied the controller input and check registers. A
   slot read at one edge loads the PHY output register at the next, with
   ``wrreplay`` = 1 and ``wrptr`` = the slot. No SRAM drives a port, and the
   PHY port is idle for at least one cycle between the last drained write and
   the first replay.
4. ``wr_ready`` rises and ``wr_retry`` falls in the cycle after the last
   replayed write has been on the PHY port.

A report accepted during the drain or the replay for a slot older than the
current replay read pointer moves the read pointer back to that slot, and the
replay continues from there to the same last slot. Once the read pointer has
passed the last slot, every slot counts as older, so a report accepted while
the last replay is still on its way to the PHY rewinds the replay as well. A
report for a slot that the replay has not yet reached only raises its replay
count.

A report at the PHY port in the cycle of the last replayed transfer is
registered in the cycle in which ``wr_ready`` rises. The recovery has ended by
then, so the report is judged like any first report and starts a new one.
``wr_ready`` is high and ``wr_retry`` low for that one cycle only, because
the new report lowers ``wr_ready`` and raises ``wr_retry`` again two cycles
after it was at the PHY port. A write offered in that cycle is accepted at the
edge that lowers ``wr_ready``. It drains first, and the new replay runs from
the named slot through that write.

Replay parity
~~~~~~~~~~~~~

The replay recomputes the four quarter parities of the data read from the
64x256 and compares them with the stored ones. On a mismatch the poison
codeword is sent instead, with the same ``wrptr`` and ``wrreplay`` = 1, and a
record with the ``replay_parity`` bit is made. A soft error in a retry SRAM
word thus costs that write its data but can't hold ``wr_ready`` low forever.

Repeated reports
~~~~~~~~~~~~~~~~

The block accepts at most two reports per write, counted by the slot's
replay count. A third report for the same slot is rejected and logged with
``link_fatal``. A rejected report leaves the replay range unchanged. The
running replay still finishes through the last drained write, because the
other writes it carries may be the subject of their own accepted reports, and
it still sends the rejected slot when that slot lies inside the range. A slot
inside a range that another accepted report moves back is resent as well,
whatever its count.

A write can therefore be resent more than twice. Take slot x older than slot
z. The block accepts two reports for z, each resending z, and then one for x,
which moves the replay back to x. The replay then resends z a third time,
although z has had only its two accepted reports.

Obligations of the stack and the controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sees no read command and no address, so it can't order a read
behind a write that is being replayed. The stack and the controller must keep
these rules for the read data to be current:

1. The stack reports a failed write at the latest in the cycle in which it
   receives the 48th further write of the same pseudo-channel, and at the
   latest 48 cycles after the cycle in which it received the failed write.
   Every transfer counts as a received write, replays and the transfers that
   it discards included.
2. After a failed write the stack stores no later write of that pseudo-channel
   until the named slot arrives with ``wrreplay`` = 1, and then stores the
   writes in order (go-back-N).
3. After a failed write the stack returns no data for a read command that it
   received after that write until it has stored the write's replay, or has
   dropped the write under rule 6. It therefore reports the failed write
   before it returns data for such a read.
4. From the cycle after the controller registers ``ctl_pN_wr_retry`` high
   until it registers it low, it issues no read command on that
   pseudo-channel to an address whose write may still be undelivered. Such a
   write is any write with at most 52 newer writes (age <= 52) among those
   accepted before ``wr_retry`` rose. Holding every read of the
   pseudo-channel is a correct simplification.
5. The controller discards the data of every read on that pseudo-channel that
   is still outstanding when it registers ``wr_retry`` high, a read issued in
   that same cycle included, whenever that data arrives. It issues each such
   read again after ``wr_retry`` falls.
6. When the transfer of a write that the stack has reported twice fails
   again, the write is lost. The stack reports it a third time, and the block
   rejects that report and logs it with ``link_fatal``. The stack drops the
   write at once and stores the writes from the next slot on, in order,
   looking for that slot from the transfer that follows the failed one. It
   must not wait for a replay of the lost write or for its report to be
   rejected, because no such replay comes and the running replay goes on
   from where it is.

At full rate the 48th further write arrives 48 cycles after the failed one,
so the bound in cycles of rule 1 binds only while writes are sparse. The
block needs it at MBIST entry, where no further write comes, to know when no
report can still arrive (see :doc:`interface`, "MBIST against writes").

Rules 3 and 5 guard the read ordering from both ends. A recovery can end
before the data of a read answered during it reaches the controller, and the
controller can't act on ``wr_retry`` in the cycle in which it rises, which is
why rule 5 holds for every outstanding read, whenever its data arrives. A
report at the PHY port in cycle t raises ``wr_retry`` at the controller port
in cycle t + 2, while read data at the PHY port in cycle t reaches the
controller port in cycle t + 5. A read that the stack answers after its
report is therefore still outstanding when the controller registers
``wr_retry`` high. Because reads return in order, the controller can track
the reads to discard with a count. The controller learns of a write lost
under rule 6 from the record and the link-retry event, not from
``wr_retry``.


Error records
-------------

Each pseudo-channel forms at most one 64-bit record per cycle, at the
controller output stage. The record carries the read's outcome, a possible
overrun and any link report registered in the same cycle, so the two
pseudo-channels never offer more than two records in one cycle.

======= ===================================================================
bits    field
======= ===================================================================
63:48   timestamp, the low 16 bits of a free-running core cycle counter
47:40   S0
39:32   S1
31:24   S2
23:18   position 0 to 34 of the located symbol, 63 if none
17:16   SEV of the read
15:10   slot named by a link report in this cycle, 0 if none
9       pseudo-channel
8       ``replay_parity``: a replayed entry failed parity and was sent as the
        poison codeword
7       ``link_fatal``: report rejected (invalid slot, outside the window,
        third report)
6       ``link_error``: report accepted, replay started or extended
5       ``overrun``: read dropped because ``rd_ready`` was low
4       ``poison_codeword``: corrected data equalled the poison pattern
3       ``poisoned``: ``rd_status`` poisoned, for any cause
2       ``due``: decoder uncorrectable
1       ``corrected``: decoder corrected one symbol and the read returned
        corrected
0       1, valid record
======= ===================================================================

A record is made when any of bits 1 to 8 is set. Bit 1 alone makes a record
only while ``log_corrected_en`` is 1. Bit 4 is set only on a read that would
otherwise return data or corrected. The position field names the located
symbol of every CE read, also one returned poisoned. A record without a read
has S0 to S2 and SEV at 0 and the position at 63. The cycle counter resets to
0 with the core.


Capture queue and log
---------------------

The capture queue is a flop FIFO of ``CAPTURE_DEPTH`` records, planned at 16
and accepted from 8 to 24. In each cycle it takes up to two records, p0's
first, and passes one to the log. When the queue is empty the first record
goes straight to the log and the second enters the queue. A record that finds
the queue full is lost and counted as a log-overflow event of its
pseudo-channel.

With the bypass, a burst of back-to-back records from both pseudo-channels
leaves one record in the queue after the first cycle and one more after each
further cycle. A depth of D therefore holds D cycles without loss, and in cycle
D + 1 one record is lost.

The log is one ``fakeram_256x64`` per channel. Each record is written at the
log's write pointer, which then advances. The wrap flag is set when the
pointer passes from 255 to 0. Pointer and flag are cleared by reset and at
MBIST exit, so the log always holds the newest 256 records.

A log read request from the ring waits while records are queued or arriving,
for at most 32 cycles, and then takes the log port for one cycle. In that
cycle no record is written and arriving records enter the queue. A readout
inside a burst therefore costs the burst one cycle of its guarantee, and a
depth of D holds D - r cycles when r readouts fall inside the burst. The
32-cycle limit bounds the wait of an APB read during a sustained error stream.


Service ring
------------

Nothing crosses the strip at 1 GHz without a register. Commands travel east
through each partition's ring node, and responses and events travel west, one
register stage per partition. Each hop is a short wire across a channel
between registered ports. ``u_chan0`` takes its commands from the top and
gives its responses and events to it. ``u_chan7``'s response inputs are tied
to 0.

Commands
~~~~~~~~

A command is ``cmd_valid``, ``cmd_op[2:0]``, ``cmd_chan[2:0]``,
``cmd_addr[7:0]`` and ``cmd_data[1:0]``. Every node registers its command
input, acts on it when it is addressed to its ``chan_id`` or broadcast, and
forwards the registered copy east.

==== ============= ==========================================================
op   name          action
==== ============= ==========================================================
0    NOP           none
1    CONFIG        broadcast, ``data[0]`` is ``log_corrected_en`` (reset 1)
2    LOG_READ      node ``chan`` reads its log entry at ``addr``
3    STATUS        node ``chan`` returns its status
4    MBIST_ENTER   broadcast, enter the test state
5    MBIST_OP      broadcast, ``addr`` is the SRAM address, ``data[0]`` 1 for
                   write and 0 for read and compare, ``data[1]`` the
                   background bit
6    MBIST_EXIT    broadcast, leave the test state
7    reserved      ignored
==== ============= ==========================================================

Responses
~~~~~~~~~

A response is ``rsp_valid`` and ``rsp_data[63:0]``. A node with a response to
LOG_READ or STATUS drives it, registered, in place of what arrives from the
east. Otherwise it forwards its response input registered. The LOG_READ
response is the log entry. The STATUS response is:

======== ============================================================
bits     field
======== ============================================================
7:0      log write pointer
8        log wrap flag
13:9     MBIST fail bits: 0 p0 64x256, 1 p0 64x28, 2 p1 64x256,
         3 p1 64x28, 4 log 256x64
14       test state (MBIST entered)
63:15    0
======== ============================================================

Events
~~~~~~

``rsp_event[87:0]`` holds eight slots of 11 bits, slot k at bits
11k + 10 to 11k. Node k replaces slot ``chan_id`` with its own registered
events and forwards the other slots registered. Bits 0 to 9 are one-cycle
pulses per occurrence, and bit 10 is high while the partition is in the test
state.

======= ============================================================
bits    event
======= ============================================================
4:0     p0 events
9:5     p1 events
10      ``test_ready``: partition in the test state, writes refused,
        write pipeline drained, no replay running
======= ============================================================

Within each pseudo-channel's five bits, bit 0 is corrected, bit 1 poisoned,
bit 2 link retry (any report), bit 3 overrun and bit 4 log overflow. The top's
counters see an event from partition k after k + 1 hops, which is harmless for
statistics.

Reset
~~~~~

A node in reset drives ``cmd_out_valid``, ``rsp_out_valid`` and
``rsp_out_event`` to 0 and drops whatever arrives. A node's own response
replaces a response arriving from the east in the same cycle, so the top keeps
at most one LOG_READ or STATUS command on the ring at a time. A command lost this way is
covered by the top's time-out (see :doc:`interface`).

MBIST over the ring
~~~~~~~~~~~~~~~~~~~

On MBIST_ENTER a partition refuses writes, lets accepted writes drain and any
running replay finish, and waits until no report within rule 1 of
`Obligations of the stack and the controller`_ can still arrive. It then
enters the test state, in which it drops reads (counted as overruns, without
a record because the log is under test). Each
SRAM wrapper applies MBIST_OP when ``addr`` is below its depth. A read and
compare reads at the command's edge and compares the SRAM output with the
background pattern (every bit equal to ``data[1]``) at the next edge, setting
a sticky fail bit on a mismatch. MBIST_EXIT clears the retry valid flops, the
log pointer and the wrap flag, leaves the test state and
accepts writes again. The fail bits stay until the next MBIST_ENTER.


Top ``stettler_ecc``
--------------------

=================== ========== ===========================================================
unit                clock      function
=================== ========== ===========================================================
``apb_regs``        pclk       APB4 slave, registers, request and acknowledge to core
``error_counters``  core_clk   five saturating counters per pseudo-channel from the events,
                               in two banks (channels 0 to 3 and 4 to 7)
``log_readout``     core_clk   LOG_READ and STATUS over the ring for APB, with time-out
``mbist_ctrl``      core_clk   March sequence over the ring for all 40 SRAMs
``jtag_tap``        tck        TAP controller, IDCODE, BYPASS and the MBIST instructions
``shift_stagger``   core_clk   phase counter, group clock gates, delay steps and muxes,
                               per-group scan enables, capture window, ``scan_phase``
=================== ========== ===========================================================

The top adds no pipeline stage on the data path. Its PHY and controller ports
wire straight to the partition pins under them. The block has no boundary
register of its own.


Clocks, resets and modes
------------------------

========================= =========================== ========== ===================
clock                     port or source              period     setup / hold
                                                                 uncertainty
========================= =========================== ========== ===================
``core_clk``              ``core_clk``                1.0 ns     30 / 8 ps
``pclk``                  ``pclk``                    4.0 ns     100 / 8 ps
``tck``                   ``tck``                     20.0 ns    400 / 8 ps
``shift_g0`` to           group gates, shift mode     5.0 ns     30 / 8 ps
``shift_g3``              only
========================= =========================== ========== ===================

The three source clocks are asynchronous to each other. A reset of one
domain alone can't leave a request pending or repeat one. The receiving
side of every handshake acts only on a request that it has seen rise after
seeing it low, and answers an older one without acting on it. After an APB
reset the APB side first completes a handshake of its own, so the
acknowledge of an access that the reset cut is never taken for the next
one (see :doc:`interface`, section "APB reset alone"). ``core_rst_n``,
``presetn`` and ``trst_n`` assert asynchronously and release through a
``reset_sync`` in their domain after two edges of its clock. Each partition
synchronizes ``core_rst_n`` itself. ASAP7's scan flops have no asynchronous
reset, so every other register uses a synchronous reset, and the reset
synchronizers stay out of the scan chains. In test mode the synchronizers
are bypassed so that the tester drives the reset directly.

======== ============= =========== ==================================================
mode     ``test_mode`` ``scan_en`` clocks at the partitions
======== ============= =========== ==================================================
func     0             0           ``core_clk`` through open group gates
shift    1             1           gate g passes core cycle g of every five, then a
                                   delay of g steps
capture  1             0           all gates open together for two core cycles
mbist    0             0           as func, with MBIST selected at the SRAM wrappers
======== ============= =========== ==================================================

In test mode the pclk domain is clocked from group 0's clock through a test
clock mux. The TAP and the stagger logic are not scanned.


Stagger and scan
----------------

Groups
~~~~~~

Shift uses four staggered groups to spread the package's peak shift current.
Group g holds partitions 2g and 2g + 1. The top's own scanned flops are split
between groups 0 and 1, so that no group holds more than 30% of the flops
(planned 27%). No scan chain crosses from one group to another. If one ever
must, it runs from a later group to an earlier one, which is a hold-safe
crossing.

Group clocks
~~~~~~~~~~~~

``shift_stagger`` runs a modulo-5 phase counter on ``core_clk``. In shift
mode the gate of group g passes core cycle g of every five, which gives each
group a 200 MHz clock with the gates one core period apart. The four gates are
``clock_gate`` wrappers with their test enable tied low, because a gate forced
open in test mode would shift every group on the same edge. Each group's
clock then passes g ``delay_step`` wrappers behind a clock mux. Func and
capture select the bypass, so they see no added skew.

Scan enables
~~~~~~~~~~~~

``scan_en`` can't reach four staggered groups within its 2 ns budget, so
``shift_stagger`` synchronizes it through two flops and registers it once for
each group. The per-group enables are registered on the free-running
``core_clk``, never on a gated group clock. A register on the gated clock
would update only at its group's next pulse, which is the first pulse of the
capture window, so that pulse would shift instead of launching.

Shift runs in frames of five core cycles, one edge for each group and a fifth
that reaches none. The stagger logic looks at the synchronized ``scan_en``
once per frame, after the frame's last group edge. The enables and the delay
selects switch at one core edge, and every gate is closed at the edge before
the switch, at the switch and at the four edges after it. The phase counter
counts only while shift runs. It holds at 0 while the gates are closed, so the
first frame after a switch gives group 0 the fifth edge after it.

An enable drives the scan-enable pins of every flop in its group, out to the
far end of the strip, through a buffer tree that needs more than one core
period. The closed gates give it one whole 5 ns shift period, so the
constraints time the paths from the enable and delay-select registers to the
flops of every group as a five-cycle path of ``core_clk``. Assertions in the
stagger logic check that every gate is closed in those cycles, which is what
makes the exception safe. The closed edge before the switch lets the last
pulse leave the longest delay string before its mux select moves. The test
protocol in :doc:`integration` counts the resulting delay.

Phase marker
~~~~~~~~~~~~

The tester supplies ``core_clk`` but can't see the phase counter. The top
output ``scan_phase`` comes from a register on group 0's clock, outside the
chains, that toggles at every group 0 shift edge. It is timed against
``shift_g0`` with the 2 ns scan budget, so each change follows its edge by at
most 2 ns. Its input is the group 0 scan enable, which is low at every capture
pulse and in func, so it is 0 from the first capture pulse on and at the
start of every shift that follows func or a capture window. Group g's edge
follows group 0's by g core cycles and g delay steps.

Outside shift the scan ports carry nothing the tester reads. Every top
``scan_out`` bit and ``scan_phase`` therefore pass an AND with ``test_mode``
and ``scan_en``, so in func, capture and mbist case analysis holds them low
and no timing path reaches them. The top's own two chains are empty in the
RTL, where each passes its ``scan_in`` bit to the gate. The layout stitches
the chain's flops in front of the gate.

Capture window
~~~~~~~~~~~~~~

When ``scan_en`` falls in test mode, the running frame completes. The
per-group enables then fall and the clock muxes switch to the bypass with the
gates closed, and all four gates open together for two core cycles, which
launch and capture at 1.0 GHz. The gates then stay closed until ``scan_en``
rises again or ``test_mode`` falls.

In test mode the stagger logic, like every other register, takes
``core_rst_n`` without its synchronizer. A reset restarts it with the gates
open, so ``core_rst_n`` must stay high from the rise of ``scan_en`` to the end
of the capture window.

Chains
~~~~~~

Each partition has four chains (``scan_in[3:0]`` and ``scan_out[3:0]``,
declared in the RTL with the outputs tied low). The top has two chains of its
own. At the top, chain 4k + c is chain c of partition k (0 to 31), and chains
32 and 33 are the top's, in groups 0 and 1. Flops are swapped to scan flops
after the floorplan and stitched by location after a first global placement.
Every clock gate is a ``clock_gate`` wrapper on an ICG cell. Its test enable
is tied to ``test_mode``, except in the four stagger gates, where it is tied
low (see `Group clocks`_). Chains must be within 10% of each other in length. At the planned 5,400 flops per partition a
partition chain holds 1,350 flops, so the top's two chains fit when the top
has at most about 2,970 scanned flops. The 80 event counters alone hold 2,560,
so they are split into two banks, channels 0 to 3 in group 0 and 4 to 7 in
group 1, and each bank's flops join the chain of its group. The chain report
of the scan insertion gives the lengths.


Floorplan
---------

Partition
~~~~~~~~~

The partition core is 137.70 x 126.36 um, derived in `Partition area`_. It is
wider than tall so that the row of eight comes to a top nine times as wide as
tall (see `Die and channels`_). Pseudo-channel 0 takes the west half and p1 the east half. A band of about
20 um along the south edge holds the PHY registers and the pin escapes, and no
macro enters it. A like band along the north edge holds the controller
registers.

=================== ================ ============================== ===========
macro               size (um)        place                          orientation
=================== ================ ============================== ===========
p0 64x256 (data)    33.25 x 46.80    west edge, above the south     MY
                                     band
p0 64x28 (check)    14.63 x 6.00     above p0's 64x256              MY
p1 64x256 (data)    33.25 x 46.80    east edge, above the south     R0
                                     band
p1 64x28 (check)    14.63 x 6.00     above p1's 64x256              R0
256x64 (log)        16.72 x 42.00    middle of the north half,      R0
                                     beside the capture queue
=================== ================ ============================== ===========

The macros' pins are on their west side at R0, so every macro faces the logic
between the two pseudo-channels.

PHY pins run along the south edge on M5 and controller pins along the north
edge, also on M5, each pseudo-channel under its own half and symbol by
symbol. Ring, clock, reset and scan pins sit on M4 on the west and east edges
above the retry SRAMs, at the same heights on both edges so that each hop runs
straight. The
read path flows north from the PHY input registers and the write path south
from the controller registers. Each syndrome bit gathers about half of the 280
codeword bits from the partition's full width, so the PHY input registers sit
in a compact band and the trees are built from partial XORs per symbol group.

The north third of every partition is a routing blockage on M6 across its
full width, at the same height in all eight, which leaves a third of the M6
tracks to the top's and the chip's routes along the strip. Partition signals
route on M1 to M6. Supply straps run on M5 and M6, and the supply pins are
on M6.

Top
~~~

The die is about 1,220 x 136 um (see `Die and channels`_). The top logic takes
at least 36.3 um at the west end, with the APB, TAP and scan pins on the west edge. The
partitions follow in one row, ``u_chan0`` westmost, with channels of at most
10 um. They sit a few um inside the south and north edges, and the top's PHY
and controller ports sit directly under and over the partition pins. Top
signals route up to M7. M7 connects the partitions' M6 supply pins to an M8
and M9 mesh, which is fed from bumps on a 50 um grid with VDD and VSS
alternating in a checkerboard.


Sizes and margins
-----------------

Partition area
~~~~~~~~~~~~~~

================================================ ============
item                                             area (um2)
================================================ ============
5,400 scan flops                                 1,960
about 7,800 XOR cells                            1,020
other logic                                      1,150
cells                                            4,130
two ``fakeram7_64x256`` (33.25 x 46.80)          3,112
two ``fakeram7_64x28`` (14.63 x 6.00)            176
one ``fakeram_256x64`` (16.72 x 42.00)           702
macros                                           3,990
core at 52% utilization                          15,615
================================================ ============

A square core of 125 x 125 um gives 15,625 um2. The outline is set from the
first synthesis so that the routed utilization (cells, taps and macros over
the core) is 52%. That synthesis, at ``CAPTURE_DEPTH`` 9, had 3,891 um2 of
cells, and with 434 um2 more for the scan flops, 12% growth to routing,
182 um2 of taps and the macros it needs 17,340 um2 of core. The first full
pass used a square core of 131.76 um, which routed at 53.0%. The core is now
137.70 x 126.36 um (17,400 um2, 0.27 um rows and 0.054 um sites), the same
area in the shape that the top's aspect asks for. ``CAPTURE_DEPTH`` is set in the same synthesis to the value
that comes nearest the planned 26,000 cells, and the locked ceiling is 52,000.

Pins and macros
~~~~~~~~~~~~~~~

Each pseudo-channel has 578 PHY pins under a 68.85 um half. At the M5 pitch of
48 nm that half has 1,434 tracks, so the pins take every second track with
278 to spare, less the M5 supply straps. A retry SRAM flush with the south
edge would cover 33 um of the half with no escape for the pins above it,
hence the south band. Each stack of retry macros reaches 20 + 46.8 + 2.0 +
6.0 = 74.8 um above the core's south edge (75.3 um from the die edge, 77.3 um
with the halo). The M6 band starts two thirds of the way up the core, at
84.24 um (84.78 um from the die edge), so the stacks stay below it, and the
edge from the stacks to the north band holds the ring, clock, reset and scan
pins, from 79.5 um up to the controller band at 106.9 um, about 27 um of each
side edge. The log SRAM, 42 um tall, sits from 64.9 um to 106.9 um, where the
controller band starts, just north of the core's middle at 63.7 um. (Heights
in this section count from the die's south edge unless they say otherwise.)

Die and channels
~~~~~~~~~~~~~~~~

A partition's outline is its core plus 0.54 um on each side, 138.78 x
127.44 um. The row needs a west band for the top logic, sized for its cells
at 50% and at least 36.288 um, then eight partitions and seven channels. The
partitions step along the row by a whole number of 0.432 um grid steps, so
that their pins stay on the top's tracks. The floorplan takes the largest
step that leaves a channel of at most 10 um. For this outline that is 344
steps (148.608 um) and a channel of 9.828 um, and one step more would give
10.26 um. With 4.32 um at the south and north edges and at least 4.32 um at
the east end (4.64 um once the die's width snaps to the grid), the die comes
to 1,219.97 x 136.08 um, 8.97 to 1, and 166,013 um2 against the
goal of 167,000 um2. The square partition of the first full pass gave
1,169.9 x 141.5 um, 8.3 to 1. The project's floorplan check derives the top's
outline from the partition's die with the same rules and holds the aspect at
9 to 1 within 5% (8.55 to 9.45). A channel carries
only the ring hop, clock, reset and scan wires between facing pins at equal
heights, so its width is set by spacing, not by tracks. The channels' width is
checked by the project's floorplan script against the specification's 10 um.

Stagger margin
~~~~~~~~~~~~~~

The group gates sit at the root, so each group's whole insertion delay L, up
to about 0.6 ns to ``u_chan7``, is uncommon between groups. With 5% OCV, a
spread s inside a group and a delay step d, the gap between the latest edge of
group g and the earliest edge of group g + 1 at SS is

  T + 0.95 (L + (g + 1) d) - 1.05 (L + g d) - s = T - 0.1 L - s + (0.95 - 0.1 g) d

with T = 1.0 ns. A group further east has a longer tree, which only adds to
this gap. The wrap from group 3 to group 0 of the next frame is the other way
round. Group 0 sits nearest the root, and its tree can be up to 100 ps (the
skew target) shorter than group 3's, so that gap is

  2 T + 0.95 (L - 0.1) - 1.05 (L + 3 d) - s = 2 T - 0.1 L - 0.095 - s - 3.15 d

The specification asks for 1.0 ns everywhere. The table takes L = 0.6 ns, s
equal to the 100 ps skew target and group 0's tree shorter than group 3's by
that same target:

=========================== ========== ========== ========== ==========
pair                        d = 0      d = 213 ps d = 225 ps d = 236 ps
=========================== ========== ========== ========== ==========
group 0 to 1                0.84 ns    1.04 ns    1.05 ns    1.06 ns
group 1 to 2                0.84 ns    1.02 ns    1.03 ns    1.04 ns
group 2 to 3                0.84 ns    1.00 ns    1.01 ns    1.02 ns
group 3 to group 0, next    1.75 ns    1.07 ns    1.04 ns    1.00 ns
=========================== ========== ========== ========== ==========

The step must be at least about 213 ps, set by the pair from group 2 to 3,
because the earlier group's longer delay string is derated late. It must be
at most about 236 ps, set by the wrap, because group 3's three steps are
derated late and shorten the gap to the next group 0 edge. A longer L or a
wider s narrows the range from both ends. At the planned step the pair from
group 2 to 3 is the tightest and the wrap comes next, and the wrap becomes
the tightest only near the upper bound.

``delay_step`` is two HB4xp67 and one HB3xp67, about 225 ps by the slow
Liberty before placement. The layout sizes its cells to buffers and puts
a string of buffers behind each group's last step, tuned on extracted wires
so that every gap clears 1.0 ns with the SRAM taps. A string cell moves its
group by about 24 ps at SS, and the four gaps add to about 4,117 ps, five
core periods less the groups' spreads, so the ECO on the routed top then
swaps some string cells for the RVT buffer of the same outline, each about
7 ps slower at SS, which needs no new routes. The stagger report measures the real gaps. It
compares the latest clock arrival in group g with the earliest in group
g + 1, and in group 3 with the earliest in group 0 one frame later, at SS
with OCV. Delaying each group's tree in func mode instead would put over
200 ps of skew into func, against the 100 ps target, which is why the delay
is shift-only.

Read-path budget
~~~~~~~~~~~~~~~~

Every stage has the 1.0 ns period less 30 ps of uncertainty, at SS with 5%
OCV. The top adds no register on the PHY and controller paths, only a few um
of M5 wire to its port, under 10 ps at SS with derate. The top times these ports from its
own register nearest the mean clock arrival, which hangs on another branch of
the clock tree than the partition's clock pin. The two branches share only
the root, and 5% OCV on about 0.6 ns of each costs about 70 ps, which the
first top layout measured (63 ps of setup on ``rd_ready``). The partition's
port budgets are therefore the top's plus 80 ps (10 ps of wire and 70 ps of
OCV), and the clock offset below.

Clock offset. The top's budgets count from its own registers, and the
partition's from its own mean register. The two differ by the offset X of
the partition's clock pin plus its mean insertion against the top's
registers, positive when the partition is later. The first full pass had no
term for it, and the partitions' offsets spread over 29 ps at SS and 32 ps
at FF. An input then reaches the partition at
350 + 10 + 70 - X ps after its mean clock, and an output must arrive by
350 + 10 + 70 + X ps before the next edge. For hold, an input arrives X ps
earlier against the partition's clock and an output is taken X ps later.
The top's tree therefore holds every partition between 25 ps ahead of its
registers and level with them, -25 <= X <= 0 at SS and at FF, and aims at
X = -12.5 ps. Its string cells, about 24 ps at SS and 14 ps at FF, move both
corners together, so each string takes the count that leaves the larger of
its two corners' errors smallest. That fits only while a partition and the
top's registers drift apart by less than the window from SS to FF. The
partitions' trunks are wire between buffers in the channels, about 150 um
apart, and wire delay barely shrinks at FF, so the trunks are routed at five
times the minimum width to keep that drift inside the window. The inputs' setup budgets take the 25 ps (455 ps at the
PHY, 605 ps at the controller), and the outputs' hold budgets take it
(25 ps). The outputs' setup and the inputs' hold gain from a partition that
runs early, so they need no term. A window that allowed X > 0 would add the
term to the inputs' hold instead, which costs delay cells on 1,100 inputs at
FF, three times their delay at SS.

The same OCV works against hold at the inputs. Hold binds at FF, where the
top's tree is about 450 ps to a partition and to the top's registers, so 5% on
both sides gives 45 ps, and the partition's inputs take data 45 ps before its
mean clock arrival. Its hold repair pads them with delay cells. Earlier
layouts took the SS figure of 70 ps, which the first top layout measured,
for the data inputs. At FF that asked for delay cells whose delay at SS is
three times as long, so the padding took the setup that the clock offset
needs and 8.5% of the cell area, while the top kept more than 26 ps of hold
at every such input. At SS the same cells give more than the 70 ps that hold
needs there.

A ring hop runs between registers in neighbouring partitions, over 10 um of
wire with 30 ps of skew between neighbours. A hop from partition 2g + 1 to
2g + 2 also crosses from one stagger group to the next. Each group's tree
below its gate is uncommon, so 5% OCV on it adds up to about 60 ps more. The
same holds on the hop between ``u_chan0`` and the top's counter bank in group
1, while the top's other ring registers are in group 0. The partition is
hardened once, so every ring port allows for a crossing hop. Each side gets
half of the cycle that is left after the uncertainty, the wire, the skew, the
OCV and up to 25 ps between two partitions' clock offsets. That is 547.5 ps,
and a ring port has 555 ps outside it, 7.5 ps in hand. The ports' hold is
left to the top's timing, which sees both ends of a hop.

========================== ============ ==========================================
path                       outside the  inside the partition
                           partition
========================== ============ ==========================================
PHY pin to input register  455 ps       1,000 - 455 - 30 = 515 ps
output register to PHY pin 430 ps       540 ps
controller input           605 ps       365 ps
controller output          580 ps       390 ps
ring pins                  555 ps       415 ps each way
syndrome to corrected                   970 ps for the locator and correction
                                        across the full width
replay SRAM to PHY output               970 ps for the SRAM's clock-to-output
register                                (estimate below), parity check and
                                        poison mux
========================== ============ ==========================================

The SRAM's clock-to-output is 218 ps in its typical-only view and 240 ps with
the 10% derate applied for SS, an estimate because no slow view exists. The
SRAM clock pins take an early tap of the partition's tree, about 25 ps, which
with the data paths' own delay meets the macros' 50 ps hold without strings
of hold buffers. The tap gives the SRAM-to-register paths 25 ps more and
takes 25 ps from the register-to-SRAM paths. A partition SRAM is the earliest
clock edge of its stagger group, so the tap also takes its lead from every
stagger gap. Read latency is 5 cycles against 6, and the spare cycle is kept as
margin, not spent.

IR drop
~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the power of
the full-rate read and write workload. The two levels' drops add, so the
budget is shared between them. The sign-off command computes each level's
drop at 1.0 times the workload, so the locked limits are the shares divided
by 1.25, and they add to exactly 3.0% at 1.25 times, with no margin.

============ ============== ===================== ===================
level        share at 1.25x at 1.0x workload       where it is checked
============ ============== ===================== ===================
partition    0.8125%        0.65%                 sign-off, locked
top          2.1875%        1.75%                 sign-off, locked
============ ============== ===================== ===================

The first split (0.5% and 1.9% at 1.0 times) was set before any top-level
run, with the partition fed over its whole M6 straps. The first full pass on
the square outline measured 0.511% and 0.517% for the partition and 1.20%
and 1.15% for the top (``runs/make-signoff-3.rst``), 1.71% and 1.67% per
rail together, and the split was moved to the present one.

The project's own script checks the summed drop at 1.25 times and in shift
with random patterns. It gives the SRAMs the specification's estimates of
2.5 mW per 64x256, 0.5 mW per 64x28 and 2.0 mW per 256x64 at full rate,
8.0 mW per partition, where the sign-off command takes each SRAM's fakeram
view, 2.69 mW a macro. On the 50 um grid, 66 bump sites of 16 um fit the
die, 33 per rail, so each rail's bumps are 71 um apart diagonally and 100 um
apart along a row.

The two analyses differ most in how they join an SRAM's supply pins. The
sign-off command joins all the M4 pin shapes of a macro into one node. The
log SRAM reaches 24 um into the north third, which has no M6 supply, so in
that model it acts as a wire without resistance that feeds the third from
the straps to the south. The project's script spreads each SRAM's power
evenly over its pin shapes and joins them only through the grid's M5
straps, so about half of that SRAM's current climbs the straps into the
third. With the same powers on one partition layout (17.5 mW, the SRAMs at
their fakeram power), the sign-off command gave 4.00 mV (0.57%) and the
script 12.20 mV (1.74%) on VDD, and the script with each macro's pins joined
gave 4.05 mV at the sign-off's worst node, so the pin model accounts for the
whole difference. The SRAMs' abstracts give no resistance for their
internal grid, so you should read the sign-off figure as a lower bound for
the north third, and the script's as the figure held against the
specification's 3%.

On the routed top of ``runs/make-signoff-4.rst`` the relation is the other
way round: the sign-off command reads 1.21% and 1.28% at workload power and
the script 0.495% and 0.606% at 1.25 times, about half the sign-off's drop
for each mW. The difference lies at the partitions, which both analyses
reduce to one entry at their middle: there the sign-off command reads
0.483 mV for each mW and the script 0.140 mV, while the average drop for
each mW is lower in the sign-off command's analysis. The script run in the
open OpenROAD build of the solver, which the sign-off command uses, gave
0.489 mV for each mW at the same entry, so the two builds join a hardened
block's current to the grid differently (``runs/stettler_ecc-ir-1.rst``).
The script keeps the router's build. By the sign-off figures
the two levels add to 2.30% at 1.25 times, and by the script's to 2.15% and
2.26%, both within 3%.

Cells and other targets
~~~~~~~~~~~~~~~~~~~~~~~

============================= ===================== ======================
target                        value                 checked by
============================= ===================== ======================
partition cells               26,000 planned        sign-off, ceiling
                                                    52,000
top cells                     17,200 planned        sign-off, ceiling
                              (14,000 at first)     28,000
SLVT cells                    at most 32%           project script
hold buffers                  under 8% of cell area project script
                              at each level
core skew                     100 ps                project script
shift group share             at most 30% of flops  project script
chain balance                 within 10%            project script
============================= ===================== ======================

The specification's estimate of about 222,000 cells and 40 SRAMs as placed
is eight partitions of 26,000 and a top of 14,000. The first synthesis gave
26,008 partition cells at ``CAPTURE_DEPTH`` 9, and the top 17,236. The top
is larger than planned because of its two counter banks, 2 x 8
pseudo-channels x 5 kinds of 32-bit count (2,560 registers with their
incrementers and read multiplexers, 2,718 of the top's 3,205 registers), and
because the kit's flops have only an inverted output, which costs an
inverter on most registers (4,105 inverters). The plan takes 17,200 as the
top's size from then on. No logic was cut or added to move either figure.

Placement, the clock trees, port buffers, hold cells and repair then add to
both levels. In the routed layouts of ``runs/make-signoff-4.rst`` the
partition holds 34,756 cells (3,995 of them hold cells and 1,442 port
buffers) and the top 21,208 (1,179 hold cells), fill and tap cells left out.
The whole block as placed is 8 x 34,756 + 21,208 = 299,256 cells and 40
SRAMs, 35% over the estimate, of which 33,139 are hold cells.

The testbench reports ``FIGURE pc_transfers_per_cycle`` (lowest
pseudo-channel in the sustained workload, at least 0.99),
``FIGURE read_latency_cycles`` (at most 6) and
``FIGURE write_latency_cycles`` (at most 4). The figures that the runs
produce are in the run record.
