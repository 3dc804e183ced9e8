Link retry models
=================

The link retry rules of :doc:`plan` (section "Link retry") were checked in two
Murphi models before ``retry_ctrl`` was written. Both model one
pseudo-channel, the block's retry control and a go-back-N receiver in the
stack, and both treat a message that a state does not expect as an error.

* ``model/murphi/retry_messages.m`` is the message model. Writes, link
  failures, reports, replays and reads are separate steps that interleave
  freely, with no clock. It checks ownership of the retry slots, the data and
  order of what the stack stores, and what a read can return while
  ``wr_retry`` is low.
* ``model/murphi/retry_pipeline.m`` is the pipeline model, one rule per clock
  edge. It holds the controller input register, the check register, the PHY
  output register, the retry SRAMs with their valid flops and replay counts,
  the write pointer, the SRAM read register, the replay read pointer and the
  PHY input register that takes ``wrerr``. It has the stalls that the plan
  states (``wr_ready`` low from the edge after a report is accepted, and the
  drain) and no bypass.

Running the models
------------------

You run both models with ``make model``. It generates each verifier with
rumur, compiles it with ``-O2 -mcx16`` and runs it with two threads
(``MODEL_THREADS``). A verifier that reports an error, does
not finish within 300 s (``MODEL_TIMEOUT``) or is missing fails the target.
The logs are in ``build/model``. The target is not part of CI.

============== ========== =========== ============ ========
model          states     rules fired run time     result
============== ========== =========== ============ ========
retry_messages 286,538    784,445     3 s          no error
retry_pipeline 3,097,548  10,149,413  140 to 160 s no error
============== ========== =========== ============ ========

Most of the pipeline model's time goes to the two liveness properties, which
rumur checks after the safety pass.

Each model has a constant ``PLANTED_FAULT`` that brings back an earlier rule.
``make model-faults`` runs every such variant and passes only if each ends in
its own error, so every property below is seen to fail once. The variants and
their errors are listed with the counterexamples.

Sizes
-----

The models keep the full-size rules and shrink the buffer. Sequence numbers
stand in for the data, and a slot's content is the sequence number of its
write, so a wrong or reordered write shows as a wrong number.

============================== ============ ============= ================
quantity                       design       pipeline      message
============================== ============ ============= ================
retry slots                    64           8             8
stack's report figure          48 writes    2 writes      2 writes
writes in flight at the stop   4            4             3 (2 unsent, 1
                                                          on the link)
acceptance window              52           6             5
unused slots above the window  11           1             2
link failures per run          any          3             3
stale reports per run          any          1             1
retry entry upsets per run     any          1             none
sequence numbers               data         16            16
addresses                      many         none          2
============================== ============ ============= ================

The window is the stack's figure plus the writes that already hold a slot or
get one before the refusal takes effect. In the pipeline model these are the
same four writes as at full size (the check register, the controller input
register, and the writes accepted at the two edges before ``wr_ready`` is
low), so its window of 6 maps to 52 directly. The message model has no
registers, and its three writes in flight are the two accepted but unsent
writes and the transfer on the link. Its stack figure counts the writes that
the stack receives until the block takes the report. Every model size leaves at least one
slot above the window, so a slot in the window has never been overwritten.
Three link failures allow a third report for one slot, and one stale report
covers both a report from before reset and one outside the window.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - property
     - messages
     - pipeline
     - checked as
   * - The stack stores every write once, in order, with its own data (or
       the poison codeword after an upset retry entry).
     - yes
     - yes
     - assertion on every transfer
   * - A replay reads only a slot that a write has filled, and the slot holds
       the write that the stack waits for.
     - yes
     - yes
     - assertion on every replay
   * - The retry SRAMs are never read and written at one edge, and the PHY
       output register never gets a write and a replay at one edge.
     - no
     - yes
     - assertion on every edge
   * - A report that keeps the stack's figure is refused only as a third
       report.
     - yes
     - yes
     - assertion on every report
   * - A stale report is refused.
     - by its effect
     - yes
     - assertion on every report
   * - ``wr_retry`` is high while the stack waits for a replay whose report
       was taken, unless a fatal report was logged.
     - yes
     - yes
     - invariant
   * - A read returns the latest write to its address, unless it is
       explained as below.
     - yes
     - no
     - invariant
   * - Writes resume. From every state a state with ``wr_ready`` high can be
       reached.
     - yes
     - yes
     - liveness
   * - Every accepted write is delivered unless a fatal report was logged.
     - yes
     - yes
     - liveness

The read property of the message model is exact as follows. Take an address
whose latest accepted write is not what the stack holds for it. Then at least
one of these holds:

* a write to that address is still in the block or on the link,
* ``wr_retry`` is high,
* the stack has a failed write whose report the block has not yet taken,
* a fatal report has been logged.

The third case is the block's half of the obligations in :doc:`plan` (section
"Obligations of the stack and the controller"). The stack returns no read data
while its report is outstanding (rule 3), and a report at the PHY port raises
``wr_retry`` two cycles later while read data takes five (rule 5). The fourth
case means that after a fatal report the controller learns of lost writes
from the record and the link-retry event, not from ``wr_retry``.

In the message model ``wr_retry`` falls as the last replay transfer leaves,
while that transfer may still be on the link. The invariant on ``wr_retry``
allows this one transfer. The pipeline model needs no such case, because the
stack takes the transfer in the cycle it is at the port.

Decisions made in the models
----------------------------

The rules leave some timing open. The models fix it as follows, and the RTL
must do the same or the models must be rerun.

* The report is registered at the PHY input and judged in the next cycle.
  ``wr_ready`` and ``wr_retry`` are registered, so both change at the edge
  after the cycle in which the report is judged.
* The drain is over in the first cycle in which the controller input register
  and the check register are both empty. The first replay read is at the next
  edge. Nothing else gates it, because in that cycle no write can still reach
  the SRAMs or the PHY output register.
* Ages are always taken from the current ``wptr``, which still moves during
  the drain. "Older" means a larger age.
* During the replay, a report that moves the read pointer back takes effect
  at the next edge. The read already issued at that edge goes out and is
  discarded by the stack, which keeps the age compare off the SRAM address
  path. A report judged in the last cycle of the drain moves the first replay
  read itself, so there the age compare is on the SRAM address path.
* The replay has read its last slot when the read pointer equals ``wptr``.
  It ends in the cycle after that read has loaded the PHY output register,
  and ``wr_ready`` rises at the next edge.
* The stack counts its 48 writes from the failed transfer to the cycle in
  which it drives ``wrerr``, that cycle's transfer included.
* The stack checks only the transfers it would store. Transfers it discards
  are neither checked nor reported, so it never has two failures outstanding.
* A stale report is judged as it is registered, because a slot written in
  the meantime would make it a report that no block can tell from a real one.
* A replayed entry that fails parity goes out as the poison codeword, and the
  stack stores that as the write's data.

What the models leave out
-------------------------

* The second pseudo-channel, which shares nothing with the first in retry.
* Reset and MBIST in mid-operation. Both models start from reset with every
  valid flop clear, and the stale report stands for a report from before
  reset or MBIST.
* The bound in cycles of the stack's rule 1, which the block needs only at
  MBIST entry. The models' stack may report any number of idle cycles after
  the failed transfer, so they cover every stack that keeps that bound too.
* Data and check symbols, the encoder, the poison compare, the error record,
  the capture queue and the log.
* The read path. Reads appear only in the message model, as a look at the
  stack's memory.
* ``wr_valid`` while ``wr_ready`` is low, which changes no state.
* Counter widths and the six-bit pointer arithmetic at 64 slots.
* In the message model, free addresses. Each write goes to the address given
  by the parity of its sequence number, because free addresses multiply the
  states by two for every write held, and two interleaved addresses already
  let a read meet one delivered write and one that is not.

Counterexamples and the rules they produced
-------------------------------------------

The scenarios below are written at the ports of one pseudo-channel, with
cycle n being the cycle after clock edge n. ``wr_valid`` in cycle n is taken
at edge n+1 when ``wr_ready`` is high in cycle n, and reaches the PHY in cycle
n+3. ``wrerr`` in cycle n is judged in cycle n+1. The stack's report is given
in the cycle in which it drives ``wrerr``. Cycles after reset start at 0, with
every valid flop clear. Signals not listed are low.

Report taken after the last replay read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was found by the pipeline model with the rules as first written. Once the
replay had read its last slot, the read pointer equalled ``wptr``, whose age
is the largest of all. A report judged then was accepted but never older than
the read pointer, so the replay ended, writes resumed and the stack waited for
its replay forever.

Rule: after the last replay read and until ``wr_ready`` rises, the read
pointer counts as newer than every slot, so an accepted report moves it back
and the replay goes on. ``PLANTED_FAULT`` 4 of the pipeline model restores the
first rule and fails "retry raised for every report taken".

===== ============ ============ ============= ========= ============ ========= =============
cycle ``wr_valid`` ``wr_ready`` ``wrdata_en`` ``wrptr`` ``wrreplay`` ``wrerr`` ``wrerr_ptr``
===== ============ ============ ============= ========= ============ ========= =============
0     1            1
2     1            1
3                  1            1             0                      1         0
5                  0            1             1
7                  0            1             0         1            1         0
8                  0            1             1         1
11                 0            1             0         1
12                 0            1             1         1
13                 1
===== ============ ============ ============= ========= ============ ========= =============

The stack fails slot 0 in cycle 3 and again on its replay in cycle 7. The
second report is judged in cycle 8, the cycle of the last replay transfer. The
replay must then send slot 0 and slot 1 again (cycles 11 and 12), and
``wr_ready`` rises in cycle 13. With the first rule ``wr_ready`` rose in cycle
9 and slot 0 was never sent again.

Replay without the drain (DR-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the review's first rule the replay starts reading at once. The pipeline
model's shortest trace takes one write in cycle 0 and one in cycle 3, fails
slot 0 in cycle 3, and reads slot 0 for the replay at the edge that writes
slot 1 into the retry SRAMs ("retry SRAM read and written at one edge",
``PLANTED_FAULT`` 1). The message model's variant replays a slot that the
unsent write holds but has not filled ("replay of a slot that no write has
filled").

Rule: the drain. For the bench, with writes back to back:

===== ============ ============ ============= ========= ============ ========= =============
cycle ``wr_valid`` ``wr_ready`` ``wrdata_en`` ``wrptr`` ``wrreplay`` ``wrerr`` ``wrerr_ptr``
===== ============ ============ ============= ========= ============ ========= =============
0-2   1            1
3     1            1            1             0                      1         0
4     1            1            1             1
5-7   1            0            1             2-4
8     1            0
9-13  1            0            1             0-4       1
14-16 1            1
17    1            1            1             5
===== ============ ============ ============= ========= ============ ========= =============

The five writes accepted in cycles 0 to 4 drain to the PHY by cycle 7,
cycle 8 is empty for the first SRAM read, and slots 0 to 4 are replayed in
cycles 9 to 13. ``wr_retry`` is high in cycles 5 to 13. The stack stores the
five writes from the replay, and the next write, taken in cycle 14, in cycle
17.

Window of 48 (DR-2 and L-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a window equal to the stack's figure, the pipeline model refuses a report
that keeps the figure ("report within the stack's figure refused",
``PLANTED_FAULT`` 2). Its shortest trace is already the first report. The two
writes in the check register and the PHY output register when the report is
judged are not in the stack's count. With a window of the figure plus three,
the model still fails, on a second report after the drain. That confirms the
window of 52 as the smallest that works. The trace of that run, at model
size:

===== ============ ============ ============= ========= ============ ========= =============
cycle ``wr_valid`` ``wr_ready`` ``wrdata_en`` ``wrptr`` ``wrreplay`` ``wrerr`` ``wrerr_ptr``
===== ============ ============ ============= ========= ============ ========= =============
0-2   1            1
3     1            1            1             0
4     1            1            1             1
5     1            1            1             2                      1         0
6     1            1            1             3
7-9                0            1             4-6
11                 0            1             0         1            1         0
===== ============ ============ ============= ========= ============ ========= =============

The stack fails slot 0 in cycle 3, sees two more writes and reports in cycle 5.
The replay of slot 0 fails in cycle 11 and is reported at once, at age 6.

At full size the same run is the bench case for the window's limit. Writes go
back to back from cycle 0, the stack fails slot 0 in cycle 3, sees slots 1 to
48 in cycles 4 to 51 and reports slot 0 in cycle 51. ``wr_ready`` is low from
cycle 53, so slots 0 to 52 are written. The drain ends with slot 52 in cycle
55, and the replay sends slot 0 in cycle 57. The stack fails it and reports
slot 0 in cycle 57, which is judged at age 52 and accepted. The replay sends
slots 1 to 3 in cycles 58 to 60, slot 0 again in cycle 61, slots 1 to 52 in
cycles 62 to 113, and ``wr_ready`` rises in cycle 114. When the stack instead
reports the first failure one cycle later (cycle 52, outside its figure),
every later cycle moves by one and the second report is judged at age 53. It
is then refused with ``link_fatal``, and the replay goes on unchanged from
slot 1 to slot 53. These full-size cycles follow from the model's rules and
were not run in a 64-slot model.

Refused report ending the replay (L-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the review's rule that writes resume after a fatal report, a refused
report that arrives during a replay ends it. ``PLANTED_FAULT`` 3 of both
models restores that rule. In the pipeline model one write is taken in cycle
0 and fails in cycle 3, and a report on slot 1, never written since reset,
follows in cycle 5. It is judged in cycle 6 and ends the replay, so
``wr_ready`` rises and ``wr_retry`` falls in cycle 7, one cycle before the
rules allow and before the stack has the replay of slot 0 ("retry raised for
every report taken"). In the message model the replay ends before slot 0 is sent,
and a read of its address returns old data with ``wr_retry`` low ("read
returns the latest write").

Rule: a refused report never stops or shortens a running replay.

With a go-back-N stack that keeps its figure, the models found no run in
which a third report meets the replay of another failed write. Both variants
pass when stale reports are removed, because a third report always comes
while the stack waits for that same slot, so the link is lost anyway. The rule
matters for every refused report, and the bench case uses a stale one. It
extends the drain case above:

===== ============ ============ ============= ========= ============ ========= =============
cycle ``wr_valid`` ``wr_ready`` ``wrdata_en`` ``wrptr`` ``wrreplay`` ``wrerr`` ``wrerr_ptr``
===== ============ ============ ============= ========= ============ ========= =============
0-2   1            1
3     1            1            1             0                      1         0
4     1            1            1             1
5-7   1            0            1             2-4
8     1            0
9     1            0            1             0         1            1         9
10-13 1            0            1             1-4       1
14    1            1
===== ============ ============ ============= ========= ============ ========= =============

Slot 9 has not been written since reset, so the report in cycle 9 is refused
and makes a record with ``link_fatal``. The replay still sends slots 1 to 4,
and ``wr_ready`` rises in cycle 14 as without the report.

Stale report after reset (DR-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the valid flops and the window check, the message model takes a
report on slot 0 before any write and replays a slot that no write has filled
(``PLANTED_FAULT`` 2 of the message model). For the bench, drive ``wrerr``
with ``wrerr_ptr`` = 0 in the first cycle after reset. The report must make a
record with ``link_fatal``, and ``wr_ready`` must stay high.
