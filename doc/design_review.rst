Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below is a failing case that the plan had, the fix
that :doc:`plan` now carries, and the test or run that covers it. DR-1 to
DR-13 were found before design work started. L-1 to L-5 came from the later
work on the retry protocol and the scan scheme, which got the same review.
"pending" marks a test or run that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A link report lowers ``wr_ready`` one edge later, but the writes
       accepted just before still need the retry SRAMs and the PHY output
       register when the replay wants them, so either the replay or three
       writes are lost.
     - serious
     - Refuse new writes, drain the accepted ones to the SRAMs and the PHY,
       then start the replay reads, and end the replay after the drained
       writes.
     - Both retry models, run without error, fail on the planted variant
       without the drain (see :doc:`retry_model`). Bench run with a report in
       the middle of back-to-back writes: pending.
   * - DR-2
     - Under sustained writes a report for the oldest slot arrives while the
       slot is rewritten, a report after reset names a slot never written,
       and a soft error in a retry word fails every replay and holds
       ``wr_ready`` low forever.
     - serious
     - Report bound of 48 writes stated, valid flop per slot cleared by reset
       and MBIST, reports outside the window or on invalid slots logged as
       fatal, four parity bits checked on replay with the poison codeword
       sent on a mismatch, at most two replays per write.
     - Both retry models, run without error, fail on the planted variants
       without the valid flops and the window. Bench runs with a report at
       the window's limit and beyond it, a report in the first cycle after
       reset and a corrupted retry entry: pending.
   * - DR-3
     - With a stuck DQ line and reads every cycle the log is written every
       cycle, a readout never gets the log port and ``apb_pready`` stays low.
     - serious
     - A readout waits at most 32 cycles, then takes the log port for one
       cycle, and the depth guarantee counts that cycle.
     - bench run reading the log over APB during a sustained error stream
       (pending)
   * - DR-4
     - Overrun records come two cycles after the read's own record, so four
       records can meet a queue that takes two, and a registered FIFO of D
       entries holds only D - 1 cycles.
     - moderate
     - One record per read, formed at the controller output stage with the
       overrun and any link report of that cycle, and a bypass to the log
       when the queue is empty.
     - bench runs of ``CAPTURE_DEPTH`` cycles of back-to-back errors on both
       pseudo-channels and of one cycle more (pending)
   * - DR-5
     - The PHY has no poison signal. A poisoned write sent as a valid
       codeword reads back clean, and one sent as a non-codeword is replayed
       forever.
     - serious
     - Send the poison codeword and return poisoned for a read whose corrected
       data equals its pattern. The aliasing of real data (2^-256) is stated.
     - bench runs writing poison and reading it back clean and with one bad
       symbol (pending)
   * - DR-6
     - A symbol on a DQ pair is 16 bits, 35 symbols don't fit 17.5 pairs, and
       a pair fault hits two symbols, which is only detected.
     - moderate
     - One symbol is one of the 35 lines over eight beats, tabulated in the
       specification.
     - bench run with one stuck line on every beat (pending)
   * - DR-7
     - An APB access to a core register during a core reset is never
       answered, and a lone APB reset leaves a toggle handshake one-sided so
       the core repeats the last write.
     - serious
     - A synchronized core-in-reset flag ends such accesses at once with
       PSLVERR, and both ends of every handshake reset when either domain
       does.
     - bench runs with each reset alone in mid-traffic and an access in the
       first cycle after each reset ends (pending)
   * - DR-8
     - MBIST overwrites retry slots with all-zero words, a valid codeword that
       a later report replays unnoticed, and a log write can collide with a
       March sequence.
     - moderate
     - MBIST refuses writes and drops reads first, and clears the valid flops
       and the log pointers at exit.
     - bench run of traffic, MBIST, then traffic with a link error (pending)
   * - DR-9
     - ``scan_en`` fans out to about 45,000 flops within 2 ns and arrives
       after the next group's edge for three of the four groups.
     - serious
     - Register the scan enable once per group (pipelined scan enable).
       L-3 changed the clock of these registers.
     - shift timing at both corners; scan shift simulation through every
       chain with a capture between loads (pending)
   * - DR-10
     - The whole insertion delay to a group is uncommon, so with 5% OCV the
       gates' 1.0 ns spacing shrinks to about 0.94 ns before the spread
       inside a group, and delaying the trees would cost func mode 200 ps
       of skew.
     - serious
     - Shift-only delay of g steps after gate g behind a clock mux that func
       and capture bypass, and a stagger report of latest against earliest
       arrival. The derivation in the specification bounds the step to 213
       to 236 ps, and it is sized at about 225 ps.
     - stagger report from flat timing (pending)
   * - DR-11
     - The plan's own cell and macro areas need about 15,600 um2 at 52%,
       more than its partition outline.
     - moderate
     - Core of about 125 x 125 um, die of about 1,140 x 133 um, outline set
       from the first synthesis.
     - cell area of the first synthesis and the utilization check (pending)
   * - DR-12
     - A 64x256 flush with the south edge covers 33 um of a pseudo-channel's
       61 um half, leaving the 578 PHY pins above it without escape and
       pushing the west macro stack to 109 of 120 um.
     - moderate
     - No macro within about 20 um of the south edge, and the log SRAM moved
       to the middle of the north half.
     - floorplan check script and the congestion map at the first global
       route (pending)
   * - DR-13
     - A 50 um pitch per rail needs about 126 bumps where the die has 63
       sites, and with alternating rails each rail's bumps are 71 to 100 um
       apart.
     - moderate
     - Bumps on the shared 50 um grid in a checkerboard, IR split moved to
       0.625% partition and 2.375% top (0.5% and 1.9% at workload power),
       revisited after the first top-level IR run.
     - first top-level IR run and the 1.25x IR script (pending)
   * - L-1
     - A read to an address whose write is waiting for a replay returns old
       data. The block sees no address, so it can't hold the read itself.
     - serious
     - Output ``ctl_pN_wr_retry``, high while a recovery is pending or
       running, and the stack's and controller's ordering rules in the
       specification.
     - Read property of the retry message model, run without error. Bench
       run with reads during a replay: pending.
   * - L-2
     - A third report for one write, arriving during the replay of another
       failed write, ended the recovery and abandoned that other write.
     - serious
     - Log the third report as fatal and finish the running replay through
       the last drained write.
     - Both retry models, run without error, fail on the planted variant
       that ends the replay. Bench run with a refused report during a
       replay: pending.
   * - L-3
     - A per-group scan enable registered on its own gated group clock
       updates only at the group's next pulse, which is the first capture
       pulse, so every capture shifts instead.
     - serious
     - Register the per-group enables on the free-running core clock and
       change them only while all group gates are closed.
     - scan shift simulation with a capture between loads (pending)
   * - L-4
     - The scan ports run on a divided clock whose phase the tester can't
       see, so it can't place scan data against the right edge.
     - moderate
     - Top output ``scan_phase``, a ``core_clk`` register that is high in the
       core cycle ending in each group 0 shift edge, so the tester knows
       every group's edge.
     - scan shift simulation driven from ``scan_phase`` (pending)
   * - L-5
     - A second report taken after the drain names a slot whose age includes
       the drained writes, so a 48-slot window rejected a valid report and
       lost the write.
     - serious
     - Acceptance window of 52 slots, 48 plus the four writes that get a slot
       before the refusal takes effect.
     - Retry pipeline model, run without error, fails with a window of the
       stack's figure and of that figure plus three. Bench run with a second
       report at age 52 and one at age 53: pending.
