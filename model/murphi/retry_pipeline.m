-- Link retry pipeline model

const
  SLOTS: 8;
  STACK_LAG: 2;
  WINDOW: 6;
  SEQS: 16;
  LINK_FAILS: 3;
  STALE_REPORTS: 1;
  ENTRY_UPSETS: 1;

  -- Earlier rules, kept to show each property failing: 0 is the design,
  -- 1 replays without the drain, 2 sets the window to the stack's figure
  -- alone, 3 lets a refused report end the replay, 4 compares ages
  -- against a finished read pointer.
  PLANTED_FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  phase_t: enum { IDLE, DRAIN, REPLAY };
  receive_t: enum { ACCEPTING, DISCARDING };
  report_t: enum { NO_REPORT, UNREPORTED, IN_REGISTER, TAKEN };

var
  -- controller input register
  input_valid: boolean;
  input_seq: seq_t;
  next_seq: seq_t;

  -- check register
  check_valid: boolean;
  check_seq: seq_t;
  check_slot: slot_t;

  -- PHY output register
  wrdata_en: boolean;
  wrdata_seq: seq_t;
  wrptr: slot_t;
  wrreplay: boolean;
  wrpoison: boolean;

  -- retry SRAMs and slot flops
  sram_seq: array [slot_t] of seq_t;
  sram_bad: array [slot_t] of boolean;
  slot_valid: array [slot_t] of boolean;
  replay_count: array [slot_t] of 0..2;
  wptr: slot_t;

  -- SRAM read data
  read_valid: boolean;
  read_slot: slot_t;
  read_seq: seq_t;
  read_bad: boolean;

  -- replay control
  phase: phase_t;
  start: slot_t;
  rptr: slot_t;
  wr_ready: boolean;
  wr_retry: boolean;

  -- PHY input register
  wrerr_valid: boolean;
  wrerr_ptr: slot_t;
  wrerr_stale: boolean;

  -- go-back-N receiver in the stack
  receive: receive_t;
  expect_seq: seq_t;
  wait_slot: slot_t;
  report: report_t;
  seen: 0..STACK_LAG;
  fails_left: 0..LINK_FAILS;
  stale_left: 0..STALE_REPORTS;
  upsets_left: 0..ENTRY_UPSETS;
  link_lost: boolean;

function age(x: slot_t): slot_t;
begin
  return (wptr + SLOTS - 1 - x) % SLOTS;
end;

function window(): slot_t;
begin
  if PLANTED_FAULT = 2 then
    return STACK_LAG;
  endif;
  return WINDOW;
end;

-- Decide whether the slot named by a report is older than the read pointer.
-- A pointer that has passed the last slot equals wptr, whose age is the
-- largest, so it counts as newer than every slot.
function before_read_pointer(x: slot_t): boolean;
begin
  if PLANTED_FAULT != 4 & rptr = wptr then
    return true;
  endif;
  return age(x) > age(rptr);
end;

-- Decide whether a report made now would be refused at the next edge.
function refused_next(x: slot_t): boolean;
var next_wptr: slot_t;
begin
  if check_valid & check_slot = x then
    return false;
  endif;
  next_wptr := wptr;
  if input_valid then
    next_wptr := (wptr + 1) % SLOTS;
  endif;
  return !slot_valid[x] | (next_wptr + SLOTS - 1 - x) % SLOTS > window();
end;

-- Decide whether the stack can fail the transfer at its port.
function checkable(): boolean;
begin
  if !wrdata_en then
    return false;
  endif;
  if receive = ACCEPTING then
    return true;
  endif;
  return wrreplay & wrptr = wait_slot;
end;

startstate
begin
  input_valid := false;
  next_seq := 0;
  check_valid := false;
  wrdata_en := false;
  wrreplay := false;
  wrpoison := false;
  for x: slot_t do
    sram_bad[x] := false;
    slot_valid[x] := false;
    replay_count[x] := 0;
  endfor;
  wptr := 0;
  read_valid := false;
  read_bad := false;
  phase := IDLE;
  wr_ready := true;
  wr_retry := false;
  wrerr_valid := false;
  wrerr_stale := false;
  receive := ACCEPTING;
  expect_seq := 0;
  report := NO_REPORT;
  seen := 0;
  fails_left := LINK_FAILS;
  stale_left := STALE_REPORTS;
  upsets_left := ENTRY_UPSETS;
  link_lost := false;
end;

-- One clock edge. The controller may offer a write, the stack may fail the
-- transfer at its port, drive its report, or drive a stale report.
ruleset write_in: boolean; fail: boolean; report_now: boolean; stale: 0..SLOTS do
rule "edge"
  (write_in -> wr_ready)
  & (fail -> (fails_left > 0 & checkable()))
  & (report_now -> (report = UNREPORTED | fail))
  & (stale < SLOTS -> (stale_left > 0 & !report_now & refused_next(stale)))
  & !(report = UNREPORTED & !fail & !report_now & wrdata_en & seen + 1 = STACK_LAG)
  & !(report = UNREPORTED & !fail & !report_now & STACK_LAG = 0)
==>
var
  named: slot_t;
  accepted: boolean;
  older: boolean;
  issue_read: boolean;
  read_at: slot_t;
  next_phase: phase_t;
  drain_start: slot_t;
begin
  -- evaluate the registered report
  accepted := false;
  older := false;
  if wrerr_valid then
    named := wrerr_ptr;
    accepted := slot_valid[named] & age(named) <= window() & replay_count[named] < 2;
    if !wrerr_stale then
      assert accepted | replay_count[named] = 2 "report within the stack's figure refused";
      if !accepted then
        link_lost := true;
      endif;
      report := TAKEN;
    else
      assert !accepted "stale report accepted";
    endif;
    if accepted & phase = REPLAY then
      older := before_read_pointer(named);
    endif;
  endif;

  -- count the transfer seen by the stack since its failure
  if report = UNREPORTED & wrdata_en & !fail then
    seen := seen + 1;
  endif;

  -- receive the transfer at the PHY port
  if wrdata_en then
    if receive = ACCEPTING then
      assert wrdata_seq = expect_seq "transfer out of order";
      if fail then
        receive := DISCARDING;
        wait_slot := wrptr;
      else
        expect_seq := (expect_seq + 1) % SEQS;
      endif;
    elsif wrreplay & wrptr = wait_slot then
      assert wrdata_seq = expect_seq "replay of the wrong write";
      if !fail then
        receive := ACCEPTING;
        undefine wait_slot;
        expect_seq := (expect_seq + 1) % SEQS;
        report := NO_REPORT;
      endif;
    endif;
    if fail then
      fails_left := fails_left - 1;
      report := UNREPORTED;
      seen := 0;
    endif;
  endif;

  -- choose the next phase and the replay read
  next_phase := phase;
  issue_read := false;
  switch phase
  case IDLE:
    if accepted then
      next_phase := DRAIN;
      start := named;
      if PLANTED_FAULT = 1 then
        next_phase := REPLAY;
        rptr := named;
      endif;
    endif;
  case DRAIN:
    drain_start := start;
    if accepted & age(named) > age(start) then
      drain_start := named;
    endif;
    start := drain_start;
    if !input_valid & !check_valid then
      next_phase := REPLAY;
      issue_read := true;
      read_at := drain_start;
      rptr := (drain_start + 1) % SLOTS;
      undefine start;
    endif;
  case REPLAY:
    if rptr != wptr then
      issue_read := true;
      read_at := rptr;
      rptr := (rptr + 1) % SLOTS;
    elsif !read_valid & !older then
      next_phase := IDLE;
      undefine rptr;
    endif;
    if older then
      rptr := named;
    endif;
    if PLANTED_FAULT = 3 & wrerr_valid & !accepted then
      next_phase := IDLE;
      issue_read := false;
      undefine rptr;
    endif;
  endswitch;

  -- count the accepted report
  if accepted then
    replay_count[named] := replay_count[named] + 1;
  endif;

  -- load the PHY output register
  assert !(check_valid & read_valid) "PHY output register loaded by a write and a replay";
  if check_valid then
    wrdata_en := true;
    wrdata_seq := check_seq;
    wrptr := check_slot;
    wrreplay := false;
    wrpoison := false;
  elsif read_valid then
    wrdata_en := true;
    wrdata_seq := read_seq;
    wrptr := read_slot;
    wrreplay := true;
    wrpoison := read_bad;
  else
    wrdata_en := false;
    undefine wrdata_seq;
    undefine wrptr;
    wrreplay := false;
    wrpoison := false;
  endif;

  -- read the retry SRAMs
  assert !(check_valid & issue_read) "retry SRAM read and written at one edge";
  if issue_read then
    read_valid := true;
    read_slot := read_at;
    read_seq := sram_seq[read_at];
    read_bad := sram_bad[read_at];
  else
    read_valid := false;
    undefine read_slot;
    undefine read_seq;
    read_bad := false;
  endif;

  -- write the retry SRAMs from the check register
  if check_valid then
    sram_seq[check_slot] := check_seq;
    sram_bad[check_slot] := false;
    slot_valid[check_slot] := true;
    replay_count[check_slot] := 0;
  endif;

  -- advance the check register and allocate its slot
  check_valid := input_valid;
  if input_valid then
    check_seq := input_seq;
    check_slot := wptr;
    wptr := (wptr + 1) % SLOTS;
  else
    undefine check_seq;
    undefine check_slot;
  endif;

  -- accept a write
  input_valid := write_in & wr_ready;
  if input_valid then
    input_seq := next_seq;
    next_seq := (next_seq + 1) % SEQS;
  else
    undefine input_seq;
  endif;

  -- register the ready and retry outputs
  phase := next_phase;
  wr_ready := phase = IDLE;
  wr_retry := phase != IDLE;

  -- register the report at the PHY input
  if report_now then
    wrerr_valid := true;
    wrerr_ptr := wait_slot;
    wrerr_stale := false;
    report := IN_REGISTER;
  elsif stale < SLOTS then
    wrerr_valid := true;
    wrerr_ptr := stale;
    wrerr_stale := true;
    stale_left := stale_left - 1;
  else
    wrerr_valid := false;
    undefine wrerr_ptr;
    wrerr_stale := false;
  endif;
  if report != UNREPORTED then
    seen := 0;
  endif;
end;
endruleset;

-- Upset one retry entry, so that its parity fails on replay.
ruleset x: slot_t do
rule "entry upset"
  upsets_left > 0 & slot_valid[x] & !sram_bad[x]
==>
begin
  sram_bad[x] := true;
  upsets_left := upsets_left - 1;
end;
endruleset;

invariant "retry raised for every report taken"
  (receive = DISCARDING & report = TAKEN) -> (wr_retry | link_lost);

invariant "no replay pointer past the written slots"
  phase = REPLAY -> age(rptr) <= window() | rptr = wptr;

liveness "writes resume"
  wr_ready;

liveness "every write delivered unless the link is lost"
  (receive = ACCEPTING & !input_valid & !check_valid & !wrdata_en) | link_lost;
