-- ============================================================================
-- reseed_messages.m : record kinds, admission hold and in-order release
-- ============================================================================

-- The admission travels to the result unit as a message, and the intake sees
-- the result unit's empty signal only through a register of its own. Both
-- lag, so the hold may end only on a flag refreshed after the result unit
-- has taken every earlier admission. The link, credit and host repeats are
-- left to the result messages model, because the upgrade keeps their rules.

const
  SLOTS:       3;
  LANES:       2;
  ID_MOD:      4;
  FRAME_MAX:   2;
  SEQ_MOD:     2;
  RETRY_MAX:   1;

type
  slot_t:   0..SLOTS-1;
  held_t:   0..SLOTS;
  lane_t:   0..LANES-1;
  id_t:     0..ID_MOD-1;
  frame_n:  0..FRAME_MAX;
  frame_i:  0..FRAME_MAX-1;
  seq_t:    0..SEQ_MOD-1;
  retry_t:  0..RETRY_MAX;

  owner_t:      enum { FREE, IN_LANE, WRITTEN };
  lane_phase_t: enum { LANE_IDLE, SEARCH, RESULT_STAGE };

  record_t: record
    id:   id_t;
    long: boolean;
  end;

  frame_t: record
    count:       frame_n;
    long:        boolean;
    sequence:    seq_t;
    after_reset: boolean;
    long_record: array [frame_i] of boolean;
  end;

  lane_state_t: record
    phase:   lane_phase_t;
    slot:    slot_t;
    id:      id_t;
    long:    boolean;
    retries: retry_t;
  end;

  admission_t: record
    id:   id_t;
    long: boolean;
  end;

var
  -- host
  reseed_on:      boolean;
  host_sequence:  seq_t;
  to_host_valid:  boolean;
  to_host:        frame_t;

  -- intake
  next_id:        id_t;
  waiting_valid:  boolean;
  waiting:        admission_t;
  long_records:   boolean;
  intake_held:    held_t;
  admit_slot:     slot_t;
  empty_flag:     boolean;
  flag_current:   boolean;
  lanes:          array [lane_t] of lane_state_t;

  -- admission message to the result unit
  adm_valid:      boolean;
  adm:            admission_t;
  adm_slot:       slot_t;

  -- result unit
  id_store:       array [slot_t] of id_t;
  done:           array [slot_t] of boolean;
  result:         array [slot_t] of record_t;
  held:           held_t;
  head:           slot_t;
  frame:          frame_t;
  sequence:       seq_t;
  probe_pending:  boolean;
  reset_mark:     boolean;

  -- ghost state for the checks
  reset_used:     boolean;
  owner:          array [slot_t] of owner_t;
  admitted_long:  array [slot_t] of boolean;
  admit_log:      array [slot_t] of admission_t;
  admit_log_n:    held_t;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function result_unit_empty(): boolean;
begin
  return held = 0 & frame.count = 0;
end;

procedure clear_frame();
begin
  undefine frame;
  frame.count := 0;
end;

-- core reset, keeps RESEED and whatever has left the core
procedure core_reset();
begin
  waiting_valid := false;
  undefine waiting;
  long_records := false;
  intake_held := 0;
  admit_slot := 0;
  empty_flag := true;
  flag_current := true;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
  end;
  adm_valid := false;
  undefine adm;
  undefine adm_slot;
  undefine id_store;
  undefine result;
  for s: slot_t do
    done[s] := false;
    owner[s] := FREE;
  end;
  undefine admitted_long;
  held := 0;
  head := 0;
  clear_frame();
  sequence := 0;
  probe_pending := false;
  undefine admit_log;
  admit_log_n := 0;
end;

startstate "power on"
begin
  reseed_on := false;
  host_sequence := 0;
  to_host_valid := false;
  undefine to_host;
  next_id := 0;
  reset_used := false;
  core_reset();
  reset_mark := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- Values of R above zero act alike here, so RESEED is one bit.
rule "host writes RESEED"
  true
==>
begin
  reseed_on := !reseed_on;
end;

rule "host sends probe"
  !probe_pending
==>
begin
  probe_pending := true;
end;

rule "host receives result frame"
  to_host_valid
==>
var f: frame_t;
begin
  f := to_host;
  undefine to_host;
  to_host_valid := false;
  if f.after_reset then
    host_sequence := 0;
  end;
  if f.sequence != host_sequence then
    error "frame number out of sequence";
  end;
  host_sequence := (host_sequence + 1) % SEQ_MOD;
  if f.count = 0 & f.long then
    error "frame without records sent as RESULT_RESEED";
  end;
  for i: frame_i do
    if i < f.count & f.long_record[i] != f.long then
      error "frame mixes record kinds";
    end;
  end;
end;

-- ============================================================================
-- Intake and lanes
-- ============================================================================

-- R is latched when the read is parsed, so a held read keeps it.
rule "intake parses read"
  !waiting_valid & intake_held < SLOTS
==>
begin
  waiting_valid := true;
  waiting.id := next_id;
  waiting.long := reseed_on;
  next_id := (next_id + 1) % ID_MOD;
  intake_held := intake_held + 1;
end;

ruleset l: lane_t do
  rule "intake admits read to lane"
    waiting_valid & !adm_valid & lanes[l].phase = LANE_IDLE
    & (waiting.long = long_records | (empty_flag & flag_current))
  ==>
  begin
    if owner[admit_slot] != FREE then
      error "admission into a slot that is still owned";
    end;
    adm_valid := true;
    adm := waiting;
    adm_slot := admit_slot;
    owner[admit_slot] := IN_LANE;
    admitted_long[admit_slot] := waiting.long;
    admit_log[admit_log_n] := waiting;
    admit_log_n := admit_log_n + 1;
    lanes[l].phase := SEARCH;
    lanes[l].slot := admit_slot;
    lanes[l].id := waiting.id;
    lanes[l].long := waiting.long;
    lanes[l].retries := 0;
    long_records := waiting.long;
    flag_current := false;
    waiting_valid := false;
    undefine waiting;
    admit_slot := next_slot(admit_slot);
  end;

  rule "lane search ends"
    lanes[l].phase = SEARCH
  ==>
  begin
    lanes[l].phase := RESULT_STAGE;
  end;

  rule "result stage sends retry"
    lanes[l].phase = RESULT_STAGE & lanes[l].long
    & lanes[l].retries < RETRY_MAX
  ==>
  begin
    lanes[l].retries := lanes[l].retries + 1;
    lanes[l].phase := SEARCH;
  end;

  -- Lanes finish in any order, but never before the result unit has taken
  -- the admission, because a writer offers from the cycle after it.
  rule "lane writes result"
    lanes[l].phase = RESULT_STAGE
    & !(adm_valid & adm_slot = lanes[l].slot)
  ==>
  var s: slot_t;
  begin
    s := lanes[l].slot;
    if owner[s] != IN_LANE | done[s] then
      error "result written to a slot that does not expect it";
    end;
    owner[s] := WRITTEN;
    done[s] := true;
    result[s].id := lanes[l].id;
    result[s].long := lanes[l].long;
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
  end;
end;

-- A refresh after the admission has reached the result unit is current.
rule "empty flag follows result unit"
  true
==>
begin
  empty_flag := result_unit_empty();
  if !adm_valid then
    flag_current := true;
  end;
end;

rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  core_reset();
  reset_mark := true;
end;

-- ============================================================================
-- Result unit
-- ============================================================================

rule "result unit takes admission"
  adm_valid
==>
begin
  if held = SLOTS then
    error "admission beyond the slots";
  end;
  id_store[adm_slot] := adm.id;
  held := held + 1;
  adm_valid := false;
  undefine adm;
  undefine adm_slot;
end;

-- The builder takes the kind as a level, for the frame and for each record.
rule "release head into frame"
  held > 0 & done[head] & frame.count < FRAME_MAX
==>
begin
  if owner[head] != WRITTEN then
    error "release of a slot that was not written";
  end;
  if result[head].id != id_store[head] then
    error "released result belongs to another read";
  end;
  if admit_log_n = 0 | admit_log[0].id != id_store[head] then
    error "release out of admission order";
  end;
  if result[head].long != admit_log[0].long | long_records != admit_log[0].long then
    error "record leaves with another kind";
  end;
  if frame.count = 0 then
    frame.long := long_records;
  end;
  frame.long_record[frame.count] := long_records;
  frame.count := frame.count + 1;
  for i: slot_t do
    if i + 1 < admit_log_n then
      admit_log[i] := admit_log[i + 1];
    end;
  end;
  admit_log_n := admit_log_n - 1;
  undefine admit_log[admit_log_n];
  done[head] := false;
  undefine id_store[head];
  undefine result[head];
  undefine admitted_long[head];
  owner[head] := FREE;
  head := next_slot(head);
  held := held - 1;
  intake_held := intake_held - 1;
end;

-- The flush timer is left free. A probe closes a frame even when it is empty.
rule "result frame sent"
  (frame.count > 0 | probe_pending) & !to_host_valid
==>
begin
  to_host := frame;
  if frame.count = 0 then
    to_host.long := false;
  end;
  to_host.sequence := sequence;
  to_host.after_reset := reset_mark;
  to_host_valid := true;
  reset_mark := false;
  sequence := (sequence + 1) % SEQ_MOD;
  clear_frame();
  probe_pending := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: done only on written slots"
  forall s: slot_t do
    done[s] = (owner[s] = WRITTEN)
  end;

invariant "ownership: intake count matches parsed and owned reads"
  intake_held = admit_log_n + (waiting_valid ? 1 : 0);

invariant "order: held records are of the level's kind"
  forall s: slot_t do
    owner[s] != FREE -> admitted_long[s] = long_records
  end;

invariant "order: open frame is of the level's kind"
  frame.count > 0 -> frame.long = long_records;

-- The hold ends, and every admitted read reaches the host.
liveness "every parsed read reaches the host"
  !waiting_valid & admit_log_n = 0 & frame.count = 0 & !to_host_valid;
