Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below is a failing case that the plan had, the fix
that :doc:`plan` now carries, and the test or run that covers it. DR-1 to
DR-13 were found before design work started. L-1 to L-5 came from the later
work on the retry protocol and the scan scheme, which got the same review.
DR-14 to DR-17 came from the review of the revision after the first full
pass, and R3-1 to R3-9 from the review of the changed plan that followed
(the nine-to-one outline, the clock offset in the boundary budgets, the
45 ps input hold allowance and the new static drop split).
"pending" marks a test or run that has not run yet, and "open" a change that
the constraints still need.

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
       the middle of back-to-back writes: test=retry, pass.
   * - DR-2
     - Under sustained writes a report for the oldest slot arrives while the
       slot is rewritten, a report after reset names a slot never written,
       and a soft error in a retry word fails every replay and holds
       ``wr_ready`` low forever.
     - serious
     - Report bound of 48 writes stated, valid flop per slot cleared by reset
       and MBIST, reports outside the window or on invalid slots logged as
       fatal, four parity bits checked on replay with the poison codeword
       sent on a mismatch, at most two accepted reports per write.
     - Both retry models, run without error, fail on the planted variants
       without the valid flops and the window. Bench run test=retry, with
       reports right after reset, on a never-written slot, at the window's
       limit and beyond it: pass. Bench run test=retry, with a data bit and a
       parity bit flipped in stored entries on all 16 pseudo-channels (the
       replay leaves as the poison codeword and is logged) and a check bit
       flipped on one (refused at the third report): pass
       (``runs/function-checks-2.rst``).
   * - DR-3
     - With a stuck DQ line and reads every cycle the log is written every
       cycle, a readout never gets the log port and ``apb_pready`` stays low.
     - serious
     - A readout waits at most 32 cycles, then takes the log port for one
       cycle, and the depth guarantee counts that cycle.
     - Bench run test=capture, reading the log over APB during a sustained
       error stream: pass.
   * - DR-4
     - Overrun records come two cycles after the read's own record, so four
       records can meet a queue that takes two, and a registered FIFO of D
       entries holds only D - 1 cycles.
     - moderate
     - One record per read, formed at the controller output stage with the
       overrun and any link report of that cycle, and a bypass to the log
       when the queue is empty.
     - Bench run test=capture, ``CAPTURE_DEPTH`` cycles of back-to-back
       records on both pseudo-channels with none lost, and one cycle more with
       the last record lost and counted: pass.
   * - DR-5
     - The PHY has no poison signal. A poisoned write sent as a valid
       codeword reads back clean, and one sent as a non-codeword is replayed
       forever.
     - serious
     - Send the poison codeword and return poisoned for a read whose corrected
       data equals its pattern. The aliasing of real data (2^-256) is stated.
     - Bench run test=errors, writing poison and reading it back clean and
       with bad symbols: pass.
   * - DR-6
     - A symbol on a DQ pair is 16 bits, 35 symbols don't fit 17.5 pairs, and
       a pair fault hits two symbols, which is only detected.
     - moderate
     - One symbol is one of the 35 lines over eight beats, tabulated in the
       specification.
     - Bench run test=errors, one stuck DQ or ECC line on every beat: pass.
   * - DR-7
     - An APB access to a core register during a core reset is never
       answered, and a lone APB reset leaves a toggle handshake one-sided so
       the core repeats the last write.
     - serious
     - A synchronized core-in-reset flag ends such accesses at once with
       PSLVERR, and both ends of every handshake reset when either domain
       does. The core can't reset its end on an APB reset alone, so after
       that reset the slave first sends a request of its own and waits for
       its acknowledge to rise and fall, and the acknowledge of an access
       that the reset cut never answers a later access.
     - Bench run test=resets, core, APB and TAP reset each alone in
       mid-traffic, with accesses during the core reset and right after each
       reset ends: pass. Bench run test=apb_reset, an APB reset during a
       log read that waits for its response: pass.
   * - DR-8
     - MBIST overwrites retry slots with all-zero words, a valid codeword that
       a later report replays unnoticed, and a log write can collide with a
       March sequence.
     - moderate
     - MBIST refuses writes and drops reads first, and clears the valid flops
       and the log pointers at exit.
     - Bench run test=mbist, traffic, MBIST from the TAP during a replay,
       then traffic with link errors: pass.
   * - DR-9
     - ``scan_en`` fans out to about 45,000 flops within 2 ns and arrives
       after the next group's edge for three of the four groups.
     - serious
     - Register the scan enable once per group (pipelined scan enable).
       L-3 changed the clock of these registers.
     - Scan shift simulation through every chain of both routed levels with
       a capture between loads (``runs/checks-first-layouts.rst``): pass.
       Shift timing: the partition misses hold at FF by 2 ps on four scan
       enables in the layout from the new RTL
       (``runs/ecc_channel-signoff-2.rst``), and the top's worst shift slack at
       SS is -484 ps setup and -773 ps hold
       (``runs/stettler_ecc-signoff-1.rst``): fail.
   * - DR-10
     - The whole insertion delay to a group is uncommon, so with 5% OCV the
       gates' 1.0 ns spacing shrinks to about 0.94 ns before the spread
       inside a group, and delaying the trees would cost func mode 200 ps
       of skew.
     - serious
     - Shift-only delay of g steps after gate g behind a clock mux that func
       and capture bypass, and a stagger report of latest against earliest
       arrival. The derivation in the specification bounds the step from
       both ends (see R2-5).
     - Stagger report from flat timing, SRAM taps included: 1,025.0,
       1,037.0, 1,031.2 and 1,023.9 ps (``runs/make-signoff-8.rst``): pass.
   * - DR-11
     - The plan's own cell and macro areas need about 15,600 um2 at 52%,
       more than its partition outline.
     - moderate
     - Core of about 125 x 125 um, die as derived in the specification,
       outline set from the first synthesis.
     - First synthesis at depth 9, 25,935 cells and 7,881.4 um2 with the
       SRAMs, which set the 131.76 um core
       (``runs/ecc_channel-synth.rst``). Utilization check, routed 51.69%
       (``runs/checks-first-layouts.rst``): pass.
   * - DR-12
     - A 64x256 flush with the south edge covers 33 um of a pseudo-channel's
       61 um half, leaving the 578 PHY pins above it without escape and
       pushing the west macro stack to 109 of 120 um.
     - moderate
     - No macro within about 20 um of the south edge, and the log SRAM moved
       to the middle of the north half.
     - Floorplan check after global placement: pass, and fails on a planted
       fault (``runs/ecc_channel-place.rst``). First global route: 20 gcell
       edges one track over, all at macro edges, worst at the pin-side corner
       of the p0 64x256; none after the corner blockages and the 10% reserve
       on M3 and M5 (``runs/ecc_channel-route.rst``).
   * - DR-13
     - A 50 um pitch per rail needs about 126 bumps where the die has 63
       sites, and with alternating rails each rail's bumps are 71 to 100 um
       apart.
     - moderate
     - Bumps on the shared 50 um grid in a checkerboard, IR split moved to
       0.625% partition and 2.375% top (0.5% and 1.9% at workload power),
       revisited after the first top-level IR run.
     - Top static drop at workload power, with the feed points of its own
       floorplan: 2.29% on VDD against 1.9% with a 1.6 um mesh, 1.20% with
       the widened mesh (``runs/make-signoff-1.rst``): pass. Partition static
       drop 0.511% against 0.5% (``runs/ecc_channel-ports-1.rst``): fail,
       listed. The project's IR script at 1.25 times workload power and in
       shift, the levels' drops added: see ``runs/checks-full-pass.rst``. The
       split itself has not been revisited.
   * - L-1
     - A read to an address whose write is waiting for a replay returns old
       data. The block sees no address, so it can't hold the read itself.
     - serious
     - Output ``ctl_pN_wr_retry``, high while a recovery is pending or
       running, and the stack's and controller's ordering rules in the
       specification.
     - Read property of the retry message model, run without error. Bench
       runs test=retry and test=mixed, with reads during replays and
       ``wr_retry`` checked every cycle: pass.
   * - L-2
     - A third report for one write, arriving during the replay of another
       failed write, ended the recovery and abandoned that other write.
     - serious
     - Log the third report as fatal and finish the running replay through
       the last drained write.
     - Both retry models, run without error, fail on the planted variant
       that ends the replay. Bench run test=retry, with a report on a
       never-written slot during a replay and a refused third report on
       every pseudo-channel: pass.
   * - L-3
     - A per-group scan enable registered on its own gated group clock
       updates only at the group's next pulse, which is the first capture
       pulse, so every capture shifts instead.
     - serious
     - Register the per-group enables on the free-running core clock and
       change them only while all group gates are closed.
     - Scan shift simulation of both routed levels with a capture between
       loads, which must change a flop of every chain
       (``runs/checks-first-layouts.rst``): pass. Bench run test=resets,
       shift and capture, then reset and traffic: pass.
   * - L-4
     - The scan ports run on a divided clock whose phase the tester can't
       see, so it can't place scan data against the right edge.
     - moderate
     - Top output ``scan_phase``, a register on group 0's clock that toggles
       at every group 0 shift edge and is timed against ``shift_g0``, so the
       tester knows every group's edge within the 2 ns scan budget.
     - Shift-mode timing of ``scan_phase`` against ``shift_g0``. Scan shift
       simulation of the routed top driven from ``scan_phase``
       (``runs/checks-first-layouts.rst``): pass.
   * - L-5
     - A second report taken after the drain names a slot whose age includes
       the drained writes, so a 48-slot window rejected a valid report and
       lost the write.
     - serious
     - Accept a report naming a slot with at most 52 newer writes
       (age <= 52), the stack's 48 plus the four writes that get a slot
       before the refusal takes effect.
     - Retry pipeline model, run without error, fails with a window of the
       stack's figure and of that figure plus three. Bench run test=retry,
       with a second report at age 52 accepted and one at age 53 refused:
       pass.


Review of the changed plan
--------------------------

A later review of the changed plan, by reviewers who had no part in it, found
the cases R2-1 to R2-10. The fixes are in :doc:`plan` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A recovery can end before stale read data reaches the controller. With
       a report at the PHY port in cycle t and one slot to replay,
       ``wr_retry`` is high from cycle t + 2 to t + 4, and data that the
       stack returns in cycle t + 3 arrives in cycle t + 8 with ``wr_retry``
       low and was kept. A read issued in the cycle ``wr_retry`` rises was
       covered by neither rule.
     - serious
     - The controller discards every read still outstanding when it
       registers ``wr_retry`` high, that cycle's read included, whenever its
       data arrives, and holds reads to possibly undelivered writes after
       that. The stack returns no data for a read received after a failed
       write until it has stored that write's replay.
     - Bench runs test=retry and test=mixed, with reads outstanding at
       reports and ``wr_retry`` checked every cycle: pass. Bench run
       test=retry, with a stack that holds reads after a failed write until
       its replay is stored, on short recoveries and 1,500 cycles of random
       failures: pass (``runs/function-checks-2.rst``).
   * - R2-2
     - A go-back-N stack that makes a third report for a slot waits for a
       replay that never comes, so the pseudo-channel stalls. The plan said
       both that a rejected slot is not replayed and that the running replay
       goes on, and "at most twice" was false: with x older than z, two
       reports for z and then one for x resend z a third time.
     - serious
     - After its third report for a slot the stack drops that write and
       stores from the next slot in order. A rejected report leaves the
       replay range unchanged, a slot inside a range moved back by another
       accepted report is resent, and the limit reads "at most two accepted
       reports per write", with that case given.
     - Both retry models, run without error, cover a rejected report
       leaving the running replay unchanged (L-2). They stop at the lost
       link and don't model the stack after a third report. Bench run
       test=retry, with a third report refused during a replay on every
       pseudo-channel and the stack dropping that write: pass. Bench run
       test=retry, with x reported during z's second replay, so that z is
       resent a third time: pass (``runs/function-checks-2.rst``).
   * - R2-3
     - The per-group scan enables need about 2 ns to settle along the strip,
       but the gates were closed for only one edge after a switch, so the
       first pulse after it could meet an enable still in flight.
     - serious
     - Every gate is closed at the edge before a switch, at the switch and at
       the four edges after it, the phase counter holds at 0 meanwhile, and
       the enables and delay selects are a five-cycle path of ``core_clk``
       whose reason is stated. Assertions in the stagger logic check the
       closed gates.
     - The top constraints state the five-cycle path (setup 5, hold 4) with
       the assertions as its proof. Bench run test=resets takes the RTL
       through shift and capture with the assertions live: pass. Scan shift
       simulation of both routed levels with a capture between loads
       (``runs/checks-first-layouts.rst``): pass.
   * - R2-4
     - The phase of ``scan_phase`` against the group edges was ambiguous, and
       after a reset in test mode the tester couldn't predict it.
     - moderate
     - ``scan_phase`` toggles at every group 0 shift edge. It is 0 from the
       first capture pulse on and starts every shift from func or capture at
       0, and outside shift an AND with ``test_mode`` and ``scan_en`` holds it
       low at the port. In test mode the stagger logic takes ``core_rst_n``
       without its synchronizer.
     - Scan shift simulation of the routed top driven from ``scan_phase``,
       which must rise at the first frame and change once in every frame
       (``runs/checks-first-layouts.rst``): pass. Bench run test=resets,
       checking that ``scan_phase`` toggles every five cycles in shift and
       after a capture: pass.
   * - R2-5
     - The step had only a lower bound, and the plan called the last pair of
       its table the tightest, which was the wrap from group 3 to group 0 and
       had the widest gap. That wrap shrinks as the step grows and sets an
       upper bound.
     - moderate
     - Both bounds with their assumptions, the tightest pair corrected, the
       step sized by the slow Liberty, and the wrap gap in the stagger
       report.
     - Stagger report from flat timing, SRAM taps included: the wrap from
       group 3 to group 0 is 1,023.9 ps, the tightest gap
       (``runs/make-signoff-8.rst``): pass.
   * - R2-6
     - Rule 4 held the last 52 writes, but the block accepts a report at age
       52, which names the 53rd-last write. The stack's bound did not say
       whether replayed transfers count, and a report after a failed replay
       could fall outside the window if they don't.
     - moderate
     - The window reads "a report naming a slot with at most 52 newer writes
       (age <= 52)" throughout, and the stack's 48-write bound counts
       replayed transfers as received writes.
     - Retry pipeline model, run without error, judges age against the
       window and counts every transfer the stack receives (L-5). Bench run
       test=retry, with a report at the stack's limit, a second report at
       age 52 accepted and one at age 53 refused: pass.
   * - R2-7
     - Each group's tree below its gate is uncommon, so a ring hop from
       partition 2g + 1 to 2g + 2, and from ``u_chan0`` to the top's counter
       bank in group 1, sees up to about 60 ps of OCV skew that the ring
       budget did not hold.
     - moderate
     - Ring port budgets of 535 ps outside and 435 ps inside the partition.
       The top's other ring registers stay in group 0.
     - The partition constraints give 535 ps. Flat timing of every ring hop
       at SS with OCV: the project's flat timing script.
   * - R2-8
     - A report registered in the cycle ``wr_ready`` rises, at the end of a
       replay, was not specified, and it meets a write accepted at the same
       edge.
     - minor
     - Specified as the RTL does it: the report starts a new recovery,
       ``wr_ready`` is high and ``wr_retry`` low for that one cycle, and the
       write accepted then drains before the new replay.
     - Retry pipeline model, whose rule here is the RTL's and whose stack may
       report in any cycle, run without error. Bench run test=retry, with a
       report after the last replay read and random late reports while
       writes are offered, ``wr_ready`` and ``wr_retry`` checked every
       cycle: pass. Bench run test=retry, with a report registered in the
       exact cycle ``wr_ready`` rises and the write offered then taken: pass
       (``runs/function-checks-2.rst``).
   * - R2-9
     - A channel of 9.9 um puts the partitions off the 0.432 um grid, and the
       stagger gates were bare ICG cells, built and checked unlike every
       other clock gate.
     - minor
     - Channels of 10.00 um, or 9.57 um one grid step down, and the stagger
       gates as ``clock_gate`` wrappers with their test enable tied low.
     - Channel check of the routed top, all seven channels 9.720 um in one
       row (``runs/checks-first-layouts.rst``): pass.
   * - R2-10
     - The reset synchronizer asserts at once, but ``wr_ready`` is a
       register with a synchronous reset and falls only at the first edge in
       reset. A write offered at that edge is handed over with ``wr_valid``
       and ``wr_ready`` both high, while the partition, already in reset,
       ignores it, so the write never reaches the PHY.
     - serious
     - The register behind ``wr_ready`` passes an AND with the synchronized
       reset, so ``wr_ready`` is low at every edge in reset. The other ports
       that take a transfer (``rddata_valid``, ``wrerr``, the ring inputs)
       are taken by registers that clear with that reset at the same edge,
       so they are ignored there already.
     - Bench run test=reset_edge, with writes offered back to back on both
       pseudo-channels as ``core_rst_n`` falls inside a cycle: pass.
   * - DR-14
     - The partition's port budgets were the top's plus wire and OCV, with
       no term for the offset of a partition's clock pin and mean insertion
       from the top's registers (29 ps of spread at SS, 32 ps at FF). The
       partition met setup on ``ctl_p0_wr_data[128]`` by 6.3 ps while the top
       missed it by 18.9 ps.
     - serious
     - The top's tree holds each partition between 25 ps ahead of its
       registers and level with them. Inputs take 25 ps more for setup,
       outputs 25 ps for hold, ring pins 555 ps.
     - Partition sign-off timing with the term: pass
       (``runs/ecc_channel-reshape.rst``). Top sign-off timing on the
       reshaped outline: ``runs/make-signoff-4.rst``.
   * - DR-15
     - Flat hold at the partitions' outputs (-35.7 ps at FF in capture) has
       three parts: 31 ps between partition pins, 15 ps by which output
       registers lead the partition's mean, 43 ps of OCV, against 55 ps of
       data. Hold cells can't cover it.
     - serious
     - Partition pins, the top's registers and the output registers line
       up within about 12 ps at both corners.
     - open: the project's flat timing script misses by 22.4 ps at FF
       (``runs/make-signoff-8.rst``); three trials in
       ``runs/stettler_ecc-flat-hold-1.rst``.
   * - DR-16
     - The retry stack reaches 75.3 um (77.3 um with halo); the summed drops
       are 1.71% and 1.67%; the die goals rest on a 53.0% outline; the wider
       partition adds about 9% of horizontal demand.
     - minor
     - The plan states these, and the die goals are 17,800 and 167,000 um2.
     - Floorplan check (stacks end at 75.36 um, band at 84.78 um) and the
       first global routes of the reshaped partition
       (``runs/ecc_channel-reshape.rst``).
   * - DR-17
     - The port lists give 1,097 PHY and controller ports per pseudo-channel,
       17,552 in all, where sign-off counts 17,568.
     - minor
     - :doc:`interface` gives 1,098 per pseudo-channel: the lists lacked
       ``ctl_pN_wr_retry`` (L-1).
     - Pass-through check: 17,568 ports, each on its own pin.
   * - R3-1
     - Output hold carries only the 25 ps offset and no OCV. With a
       partition 25 ps ahead at FF and 5% OCV on both branches, an output
       that just meets its budget misses hold at the top by about 53 ps.
     - serious
     - The partition's outputs hold for the 25 ps offset (a minimum output
       delay of -25 ps), and the OCV is left out of the budget, because the
       top times these paths whole.
     - Top sign-off output hold: pass. Flat timing script: miss, -22.4 ps
       at FF in func (``runs/make-signoff-8.rst``).
   * - R3-2
     - Ring ports have no hold budget, and a hop across stagger groups at FF
       can need about 108 ps of data delay.
     - serious
     - Hold on the hop is left to the top's timing, which sees both ends;
       the plan and the constraints say so.
     - Top sign-off hold and flat timing of every hop
       (``runs/make-signoff-4.rst``).
   * - R3-3
     - A string cell of about 24 ps at SS can't hold every partition inside
       a 25 ps window at both corners.
     - moderate
     - Each string takes the count that makes the larger of its SS and FF
       errors smallest, on OpenROAD's extraction, and the trunks to the
       partitions are routed at five times the minimum width, which keeps a
       partition's drift from SS to FF inside the window.
     - Top sign-off hold at FF, +8.6 ps on the inputs of ``u_chan7``
       (``runs/make-signoff-8.rst``): pass, short of the 10 ps aimed at.
       Trials in ``runs/stettler_ecc-two-corner-1.rst``.
   * - R3-4
     - The IR section still gave the old split.
     - moderate
     - The plan gives 0.65% and 1.75% (0.8125% and 2.1875% at 1.25 times),
       with no margin in the sum.
     - Sign-off ir at both levels (``runs/make-signoff-4.rst``).
   * - R3-5
     - The plan gave the top's wire to a port as about 40 ps and budgeted
       10 ps.
     - moderate
     - The wire is a few um of M5, under 10 ps at SS with derate; the plan
       says so.
     - Top sign-off setup at the ports.
   * - R3-6
     - The ring budget's margin was overstated: with 30 ps of skew and
       60 ps of OCV the break-even is 547.5 ps, so 555 ps keeps 7.5 ps.
     - minor
     - Corrected in the plan and the constraints.
     - Flat timing of every ring hop.
   * - R3-7
     - The reshaped core routes at 52.9%, not 52%.
     - minor
     - None: within two points of the target, and the die goal holds.
     - Utilization script.
   * - R3-8
     - The log SRAM seemed to enter the north band, from heights counted
       from the core and the die alike.
     - minor
     - None needed: it spans 64.9 to 106.9 um from the die's edge and the
       band starts at 106.9 um; the plan now says which edge it counts from.
     - Floorplan check (bands log: pass).
   * - R3-9
     - The side edges' span for ring, clock, reset and scan pins was not
       stated.
     - minor
     - The plan states 79.5 to 106.9 um.
     - Floorplan check (side pins above SRAMs: pass).
