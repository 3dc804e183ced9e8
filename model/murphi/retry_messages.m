-- Link retry message model

const
  SLOTS: 8;
  STACK_LAG: 2;
  PIPE: 2;
  WINDOW: 5;
  SEQS: 16;
  ADDRESSES: 2;
  LINK_FAILS: 3;
  STALE_REPORTS: 1;

  -- Earlier rules, kept to show each property failing: 0 is the design,
  -- 1 replays without the drain, 2 takes every report without the valid
  -- flop and window check, 3 lets a refused report end the replay.
  PLANTED_FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  address_t: 0..ADDRESSES-1;
  depth_t: 0..PIPE;
  phase_t: enum { IDLE, DRAIN, REPLAY };
  receive_t: enum { ACCEPTING, DISCARDING };
  report_t: enum { NO_REPORT, UNREPORTED, SENT, TAKEN };

  write_t: record
    seq: seq_t;
    slot: slot_t;
  end;

  transfer_t: record
    full: boolean;
    replay: boolean;
    seq: seq_t;
    slot: slot_t;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    count: 0..2;
  end;

var
  -- controller
  next_seq: seq_t;
  latest: array [address_t] of seq_t;
  written: array [address_t] of boolean;

  -- accepted writes not yet sent, oldest first
  pipe: array [0..PIPE-1] of write_t;
  pipe_depth: depth_t;

  -- retry buffer and replay control
  buffer: array [slot_t] of entry_t;
  wptr: slot_t;
  phase: phase_t;
  start: slot_t;
  rptr: slot_t;

  -- link and report channel
  link: transfer_t;
  report_full: boolean;
  report_slot: slot_t;

  -- go-back-N receiver and memory in the stack
  receive: receive_t;
  expect_seq: seq_t;
  wait_slot: slot_t;
  report: report_t;
  seen: 0..STACK_LAG;
  memory: array [address_t] of seq_t;
  fails_left: 0..LINK_FAILS;
  stale_left: 0..STALE_REPORTS;
  link_lost: boolean;

-- Give each write the address of its parity. Free addresses multiply the
-- states by two for every write held, and two interleaved addresses are
-- enough for a read to meet one delivered write and one that is not.
function address(s: seq_t): address_t;
begin
  return s % ADDRESSES;
end;

function age(x: slot_t): slot_t;
begin
  return (wptr + SLOTS - 1 - x) % SLOTS;
end;

function wr_ready(): boolean;
begin
  return phase = IDLE;
end;

function wr_retry(): boolean;
begin
  return phase != IDLE;
end;

-- Decide whether a write to the address is still in the pipe or on the link.
function in_flight(a: address_t): boolean;
begin
  for i: 0..PIPE-1 do
    if i < pipe_depth & address(pipe[i].seq) = a then
      return true;
    endif;
  endfor;
  return link.full & address(link.seq) = a;
end;

procedure send(replay: boolean; slot: slot_t);
begin
  link.full := true;
  link.replay := replay;
  link.seq := buffer[slot].seq;
  link.slot := slot;
end;

procedure clear_link();
begin
  link.full := false;
  link.replay := false;
  undefine link.seq;
  undefine link.slot;
end;

startstate
begin
  next_seq := 0;
  for a: address_t do
    written[a] := false;
  endfor;
  pipe_depth := 0;
  for x: slot_t do
    buffer[x].valid := false;
    buffer[x].count := 0;
  endfor;
  wptr := 0;
  phase := IDLE;
  clear_link();
  report_full := false;
  receive := ACCEPTING;
  expect_seq := 0;
  report := NO_REPORT;
  seen := 0;
  fails_left := LINK_FAILS;
  stale_left := STALE_REPORTS;
  link_lost := false;
end;

-- Accept a write and allocate its slot.
rule "write"
  wr_ready() & pipe_depth < PIPE
==>
begin
  pipe[pipe_depth].seq := next_seq;
  pipe[pipe_depth].slot := wptr;
  pipe_depth := pipe_depth + 1;
  latest[address(next_seq)] := next_seq;
  written[address(next_seq)] := true;
  next_seq := (next_seq + 1) % SEQS;
  wptr := (wptr + 1) % SLOTS;
end;

-- Send the oldest accepted write and store it in its slot.
rule "send write"
  pipe_depth > 0 & !link.full & phase != REPLAY
==>
var slot: slot_t;
begin
  slot := pipe[0].slot;
  buffer[slot].valid := true;
  buffer[slot].seq := pipe[0].seq;
  buffer[slot].count := 0;
  send(false, slot);
  for i: 0..PIPE-2 do
    pipe[i] := pipe[i + 1];
  endfor;
  pipe_depth := pipe_depth - 1;
  undefine pipe[pipe_depth];
end;

-- Start the replay once the drain is over.
rule "drain done"
  phase = DRAIN & pipe_depth = 0
==>
begin
  phase := REPLAY;
  rptr := start;
  undefine start;
end;

-- Send the next replay transfer. Writes resume once the last one has left.
rule "send replay"
  phase = REPLAY & !link.full
==>
begin
  assert buffer[rptr].valid & !isundefined(buffer[rptr].seq) "replay of a slot that no write has filled";
  send(true, rptr);
  rptr := (rptr + 1) % SLOTS;
  if rptr = wptr then
    phase := IDLE;
    undefine rptr;
  endif;
end;

-- Deliver the transfer on the link to the stack, which may fail its check.
ruleset fail: boolean do
rule "deliver"
  link.full
  & !((report = UNREPORTED | report = SENT) & seen = STACK_LAG)
  & (fail -> fails_left > 0)
==>
begin
  if report = UNREPORTED | report = SENT then
    seen := seen + 1;
  endif;

  if receive = ACCEPTING then
    if link.replay then
      assert link.seq = expect_seq "replay the stack does not expect";
    else
      assert link.seq = expect_seq "write out of order";
    endif;
    if fail then
      receive := DISCARDING;
      wait_slot := link.slot;
      report := UNREPORTED;
      seen := 0;
      fails_left := fails_left - 1;
    else
      memory[address(link.seq)] := link.seq;
      expect_seq := (expect_seq + 1) % SEQS;
    endif;
  elsif link.replay & link.slot = wait_slot then
    assert link.seq = expect_seq "replay of the wrong write";
    if fail then
      report := UNREPORTED;
      seen := 0;
      fails_left := fails_left - 1;
    else
      receive := ACCEPTING;
      undefine wait_slot;
      report := NO_REPORT;
      seen := 0;
      memory[address(link.seq)] := link.seq;
      expect_seq := (expect_seq + 1) % SEQS;
    endif;
  endif;

  clear_link();
end;
endruleset;

-- Send the stack's report.
rule "report"
  report = UNREPORTED & !report_full
==>
begin
  report_full := true;
  report_slot := wait_slot;
  report := SENT;
end;

-- Classify a report when the block takes it.
procedure take(x: slot_t; stale: boolean);
var accepted: boolean;
begin
  accepted := buffer[x].valid & age(x) <= WINDOW & buffer[x].count < 2;
  if PLANTED_FAULT = 2 then
    accepted := buffer[x].count < 2;
  endif;

  if !stale then
    assert accepted | buffer[x].count = 2 "report within the stack's figure refused";
    if !accepted then
      link_lost := true;
    endif;
    report := TAKEN;
  endif;

  if accepted then
    buffer[x].count := buffer[x].count + 1;
    switch phase
    case IDLE:
      phase := DRAIN;
      start := x;
      if PLANTED_FAULT = 1 then
        phase := REPLAY;
        rptr := x;
        undefine start;
      endif;
    case DRAIN:
      if age(x) > age(start) then
        start := x;
      endif;
    case REPLAY:
      if age(x) > age(rptr) then
        rptr := x;
      endif;
    endswitch;
  elsif PLANTED_FAULT = 3 & phase = REPLAY then
    phase := IDLE;
    undefine rptr;
  endif;
end;

-- Take the stack's report.
rule "take report"
  report_full
==>
begin
  take(report_slot, false);
  report_full := false;
  undefine report_slot;
end;

-- Take a report for a write from before reset or outside the window. It is
-- taken as it arrives, because a slot written in the meantime would make it
-- a report that no block can tell from a real one.
ruleset x: slot_t do
rule "stale report"
  stale_left > 0 & (!buffer[x].valid | age(x) > WINDOW)
==>
begin
  take(x, true);
  stale_left := stale_left - 1;
end;
endruleset;

invariant "read returns the latest write unless retry or a late report explains it"
  forall a: address_t do
    written[a] & (isundefined(memory[a]) | memory[a] != latest[a])
    -> in_flight(a) | wr_retry() | (receive = DISCARDING & report != TAKEN) | link_lost
  endforall;

invariant "retry raised for every report taken"
  (receive = DISCARDING & report = TAKEN)
  -> (wr_retry() | link_lost | (link.full & link.replay & link.slot = wait_slot));

liveness "writes resume"
  wr_ready();

liveness "every write delivered unless the link is lost"
  (receive = ACCEPTING & pipe_depth = 0 & !link.full) | link_lost;
