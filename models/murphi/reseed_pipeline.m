-- ============================================================================
-- reseed_pipeline.m : admission hold and long records, cycle by cycle
-- ============================================================================

-- One rule firing is one core clock. SHORT_WORDS and LONG_WORDS stand for
-- the records of 8 and 12 words, SHORT_FRAME and LONG_FRAME for frames of 45
-- and 30 records. The writers are one port that may offer any admitted slot,
-- because the arbiter is unchanged and the other model has lanes finishing
-- in any order. Register updates below read only values of the current
-- cycle, as nonblocking assignments would.

const
  SLOTS:        3;
  PTR_MOD:      6;
  SHORT_WORDS:  2;
  LONG_WORDS:   3;
  SHORT_FRAME:  3;
  LONG_FRAME:   2;
  FLUSH_CYCLES: 1;
  ID_MOD:       6;
  SEQ_MOD:      2;
  QUIET_CYCLES: 2;

type
  slot_t:   0..SLOTS-1;
  held_t:   0..SLOTS;
  ptr_t:    0..PTR_MOD-1;
  id_t:     0..ID_MOD-1;
  offer_t:  0..SLOTS;
  frame_n:  0..SHORT_FRAME;
  word_t:   0..LONG_WORDS-1;
  timer_t:  0..FLUSH_CYCLES;
  seq_t:    0..SEQ_MOD-1;
  quiet_t:  0..QUIET_CYCLES;

  phase_t:     enum { IDLE, RESULT_HEAD0, RESULT_HEAD1, RESULT_RECORD };
  word_kind_t: enum { W_HEAD0, W_HEAD1, W_RECORD_ID, W_RECORD_RESULT,
                      W_RECORD_RESEED };
  owner_t:     enum { FREE, ADMITTED, ACCEPTED, WRITTEN };
  check_t:     enum { C_HEAD0, C_HEAD1, C_RECORD_ID, C_RECORD_RESULT,
                      C_RECORD_RESEED };

var
  -- intake
  rec_valid:     boolean;
  rec_long:      boolean;
  long_records:  boolean;
  quiet:         quiet_t;
  empty_q:       boolean;
  intake_held:   held_t;
  adm_valid:     boolean;
  adm_long:      boolean;

  -- reorder buffer
  done:          array [slot_t] of boolean;
  id_store:      array [slot_t] of id_t;
  result_store:  array [slot_t] of id_t;
  long_store:    array [slot_t] of boolean;
  id_q:          id_t;
  result_q:      id_t;
  long_q:        boolean;
  record_id:     id_t;
  record_result: id_t;
  record_long:   boolean;
  head:          ptr_t;
  scan:          ptr_t;
  admitted:      ptr_t;

  -- write stage
  write_valid:   boolean;
  write_slot:    slot_t;
  write_data:    id_t;
  write_long:    boolean;

  -- frame builder
  phase:         phase_t;
  word:          word_t;
  frame_count:   frame_n;
  remaining:     frame_n;
  timer:         timer_t;
  probe_pending: boolean;
  sequence:      seq_t;
  release_pulse: boolean;

  -- output register
  tx_valid:      boolean;
  tx_kind:       word_kind_t;
  tx_value:      id_t;
  tx_long:       boolean;
  tx_sequence:   seq_t;
  tx_last:       boolean;

  -- ghost state for the checks
  owner:         array [slot_t] of owner_t;
  admitted_long: array [slot_t] of boolean;
  check:         check_t;
  check_left:    frame_n;
  check_long:    boolean;
  check_id:      id_t;
  check_sequence: seq_t;
  probe_wait:    0..2;
  idle_wait:     timer_t;

function ready_count(): 0..PTR_MOD;
begin
  return (scan + PTR_MOD - head) % PTR_MOD;
end;

function slot_of(p: ptr_t): slot_t;
begin
  return p % SLOTS;
end;

function frame_limit(long: boolean): frame_n;
begin
  return long ? LONG_FRAME : SHORT_FRAME;
end;

function record_words(long: boolean): 0..LONG_WORDS;
begin
  return long ? LONG_WORDS : SHORT_WORDS;
end;

-- admission decision of the intake
function take_now(): boolean;
begin
  return rec_valid & quiet > 0
         & (rec_long = long_records | (empty_q & quiet >= QUIET_CYCLES));
end;

procedure core_reset();
begin
  rec_valid := false;
  undefine rec_long;
  long_records := false;
  quiet := QUIET_CYCLES;
  empty_q := true;
  intake_held := 0;
  adm_valid := false;
  undefine adm_long;
  for s: slot_t do
    done[s] := false;
    owner[s] := FREE;
  end;
  undefine id_store;
  undefine result_store;
  undefine long_store;
  undefine admitted_long;
  undefine id_q;
  undefine result_q;
  undefine long_q;
  undefine record_id;
  undefine record_result;
  undefine record_long;
  head := 0;
  scan := 0;
  admitted := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_data;
  undefine write_long;
  phase := IDLE;
  word := 0;
  frame_count := 0;
  remaining := 0;
  timer := 0;
  probe_pending := false;
  sequence := 0;
  release_pulse := false;
  tx_valid := false;
  undefine tx_kind;
  undefine tx_value;
  undefine tx_long;
  undefine tx_sequence;
  tx_last := false;
  check := C_HEAD0;
  check_left := 0;
  undefine check_long;
  check_id := 0;
  check_sequence := 0;
  probe_wait := 0;
  idle_wait := 0;
end;

startstate "reset"
begin
  core_reset();
end;

-- ============================================================================
-- Stream checker on the tx side
-- ============================================================================

procedure end_of_frame();
begin
  check := C_HEAD0;
  undefine check_long;
  if probe_wait = 2 then probe_wait := 0; end;
end;

procedure end_of_record();
begin
  check_id := (check_id + 1) % ID_MOD;
  check_left := check_left - 1;
  if tx_last != (check_left = 0) then error "last flag wrong on record"; end;
  if check_left = 0 then
    end_of_frame();
  else
    check := C_RECORD_ID;
  end;
end;

procedure check_word();
begin
  switch check
    case C_HEAD0:
      if tx_kind != W_HEAD0 then error "frame does not start with a header"; end;
      if tx_last then error "header word 0 marked last"; end;
      if tx_sequence != check_sequence then error "frame number out of sequence"; end;
      if tx_value = 0 & tx_long then
        error "frame without records sent as RESULT_RESEED";
      end;
      if tx_value > (tx_long ? LONG_FRAME : SHORT_FRAME) then
        error "frame holds more records than its kind allows";
      end;
      check_sequence := (check_sequence + 1) % SEQ_MOD;
      check_left := tx_value;
      check_long := tx_long;
      check := C_HEAD1;
    case C_HEAD1:
      if tx_kind != W_HEAD1 then error "header word 1 missing"; end;
      if tx_last != (check_left = 0) then error "last flag wrong on header"; end;
      if check_left = 0 then
        end_of_frame();
      else
        check := C_RECORD_ID;
      end;
    case C_RECORD_ID:
      if tx_kind != W_RECORD_ID then error "record id word missing"; end;
      if tx_last then error "last flag on record id word"; end;
      if tx_value != check_id then error "record out of admission order"; end;
      if tx_long != check_long then error "frame mixes record kinds"; end;
      check := C_RECORD_RESULT;
    case C_RECORD_RESULT:
      if tx_kind != W_RECORD_RESULT then error "record result word missing"; end;
      if tx_value != check_id then error "record carries another read's result"; end;
      if check_long then
        if tx_last then error "long record ends after two words"; end;
        check := C_RECORD_RESEED;
      else
        end_of_record();
      end;
    case C_RECORD_RESEED:
      if tx_kind != W_RECORD_RESEED then error "reseed word missing"; end;
      if tx_value != check_id then error "reseed word of another read"; end;
      end_of_record();
  end;
end;

-- ============================================================================
-- One core clock
-- ============================================================================

-- Inputs of the cycle: a read parsed into the intake's record register (0
-- none, 1 with R = 0, 2 with R above 0), the slot a writer offers (SLOTS
-- means none), tx_ready and a probe. The slot count is taken when the read
-- is parsed, as the intake does it, so a held read keeps its slot.
ruleset new_read: 0..2; offer: offer_t; tx_ready: boolean; probe: boolean do
rule "clock"
  (new_read != 0 -> ((!rec_valid | take_now())
                     & intake_held - (release_pulse ? 1 : 0) < SLOTS))
  & (offer != SLOTS -> owner[offer] = ADMITTED)
==>
var
  take:        boolean;
  advance:     boolean;
  ready:       0..PTR_MOD;
  words:       0..LONG_WORDS;
  result_due:  boolean;
  open_result: boolean;
  store_read:  boolean;
  fetch:       boolean;
  head_slot:   slot_t;
  empty:       boolean;
  load_word:   boolean;
  next_kind:   word_kind_t;
  next_value:  id_t;
  next_long:   boolean;
  next_last:   boolean;
  scan_step:   boolean;
  adm_slot:    slot_t;
  old_done:    array [slot_t] of boolean;
begin
  -- intake decision
  take := take_now();

  -- builder decisions, with the kind taken as a level from the intake
  advance := !tx_valid | tx_ready;
  ready := ready_count();
  words := record_words(long_records);
  result_due := ready >= frame_limit(long_records)
                | (ready > 0 & timer = FLUSH_CYCLES)
                | probe_pending;
  open_result := phase = IDLE & result_due;
  store_read := advance & remaining > 0
                & (phase = RESULT_HEAD0
                   | (phase = RESULT_RECORD & word = words - 2));
  fetch := advance & remaining > 0
           & (phase = RESULT_HEAD1
              | (phase = RESULT_RECORD & word = words - 1));
  head_slot := slot_of(head);
  empty := admitted = head & phase = IDLE & !tx_valid;
  scan_step := done[slot_of(scan)] & ready != SLOTS;
  adm_slot := slot_of(admitted);

  -- A ready record must go out within the flush time.
  if phase = IDLE & ready > 0 & !open_result then
    if idle_wait = FLUSH_CYCLES then
      error "a ready record waits past the flush time";
    end;
    idle_wait := idle_wait + 1;
  else
    idle_wait := 0;
  end;

  -- words leaving on the tx stream this cycle
  if tx_valid & tx_ready then
    check_word();
  end;

  -- memory port collisions
  if store_read & write_valid & write_slot = head_slot then
    error "result write and store read on one slot in one cycle";
  end;
  if store_read & adm_valid & adm_slot = head_slot then
    error "admission write and store read on one slot in one cycle";
  end;

  -- frame builder
  load_word := false;
  switch phase
    case IDLE:
      if open_result then
        phase := RESULT_HEAD0;
        frame_count := (ready < frame_limit(long_records))
                       ? ready : frame_limit(long_records);
        remaining := frame_count;
        if probe_wait = 1 then probe_wait := 2; end;
      end;
    case RESULT_HEAD0:
      if advance then
        load_word := true;
        next_kind := W_HEAD0;
        next_value := frame_count;
        next_long := long_records & frame_count > 0;
        next_last := false;
        phase := RESULT_HEAD1;
      end;
    case RESULT_HEAD1:
      if advance then
        load_word := true;
        next_kind := W_HEAD1;
        next_value := 0;
        next_long := false;
        next_last := (frame_count = 0);
        word := 0;
        phase := (frame_count = 0) ? IDLE : RESULT_RECORD;
      end;
    case RESULT_RECORD:
      if word >= words then
        error "record length changed inside a record";
      end;
      if advance then
        load_word := true;
        if word = 0 then
          next_kind := W_RECORD_ID;
          next_value := record_id;
        elsif word = 1 then
          next_kind := W_RECORD_RESULT;
          next_value := record_result;
        else
          next_kind := W_RECORD_RESEED;
          next_value := record_result;
        end;
        next_long := record_long;
        next_last := (word = words - 1) & (remaining = 0);
        if word = words - 1 then
          word := 0;
          if remaining = 0 then
            phase := IDLE;
          end;
        else
          word := word + 1;
        end;
      end;
  end;
  if phase = IDLE then
    frame_count := 0;
  end;

  -- output register
  if load_word then
    tx_valid := true;
    tx_kind := next_kind;
    tx_value := next_value;
    tx_long := next_long;
    tx_last := next_last;
    if next_kind = W_HEAD0 then
      tx_sequence := sequence;
      sequence := (sequence + 1) % SEQ_MOD;
    else
      undefine tx_sequence;
    end;
  elsif advance then
    tx_valid := false;
    undefine tx_kind;
    undefine tx_value;
    undefine tx_long;
    undefine tx_sequence;
    tx_last := false;
  end;

  -- The record register is idle once the last word of a frame is loaded.
  if phase = IDLE & load_word then
    undefine record_id;
    undefine record_result;
    undefine record_long;
  end;

  -- fetch of the head record
  for s: slot_t do
    old_done[s] := done[s];
  end;
  if fetch then
    if owner[head_slot] != WRITTEN | !done[head_slot] then
      error "slot released before its result was written";
    end;
    if isundefined(id_q) then
      error "record fetched before its store read";
    end;
    record_id := id_q;
    record_result := result_q;
    record_long := long_q;
    undefine id_q;
    undefine result_q;
    undefine long_q;
    undefine id_store[head_slot];
    undefine result_store[head_slot];
    undefine long_store[head_slot];
    undefine admitted_long[head_slot];
    done[head_slot] := false;
    owner[head_slot] := FREE;
    head := (head + 1) % PTR_MOD;
    remaining := remaining - 1;
  end;

  -- store read one word ahead of the fetch, at the same slot
  if store_read then
    if owner[head_slot] != WRITTEN | !done[head_slot] then
      error "store read before the result was written";
    end;
    if !isundefined(id_q) then
      error "store read overwrote a record not yet fetched";
    end;
    id_q := id_store[head_slot];
    result_q := result_store[head_slot];
    long_q := long_store[head_slot];
  end;

  -- write stage commit
  if write_valid then
    if owner[write_slot] != ACCEPTED | old_done[write_slot] then
      error "slot written twice before release";
    end;
    result_store[write_slot] := write_data;
    long_store[write_slot] := write_long;
    done[write_slot] := true;
    owner[write_slot] := WRITTEN;
  end;

  -- admission into the result unit
  if adm_valid then
    if owner[adm_slot] != FREE then
      error "admission into a slot still owned";
    end;
    for s: slot_t do
      if owner[s] != FREE & admitted_long[s] != adm_long then
        error "reorder buffer holds records of both kinds";
      end;
    end;
    id_store[adm_slot] := admitted % ID_MOD;
    admitted_long[adm_slot] := adm_long;
    owner[adm_slot] := ADMITTED;
    admitted := (admitted + 1) % PTR_MOD;
  end;

  -- The writer carries the kind latched with its read at admission.
  if offer != SLOTS then
    write_valid := true;
    write_slot := offer;
    write_data := id_store[offer];
    write_long := admitted_long[offer];
    owner[offer] := ACCEPTED;
  else
    write_valid := false;
    undefine write_slot;
    undefine write_data;
    undefine write_long;
  end;

  -- scan over finished slots
  if scan_step then
    scan := (scan + 1) % PTR_MOD;
  end;

  -- flush timer and probe
  if open_result then
    timer := 0;
  elsif ready > 0 & timer < FLUSH_CYCLES then
    timer := timer + 1;
  end;
  probe_pending := probe | (probe_pending & !open_result);
  if probe then
    probe_wait := 1;
  end;

  -- intake registers
  if take then
    adm_valid := true;
    adm_long := rec_long;
    long_records := rec_long;
    quiet := 0;
  else
    adm_valid := false;
    undefine adm_long;
    if quiet < QUIET_CYCLES then quiet := quiet + 1; end;
  end;
  if new_read != 0 then
    rec_valid := true;
    rec_long := (new_read = 2);
  elsif take then
    rec_valid := false;
    undefine rec_long;
  end;
  empty_q := empty;
  intake_held := intake_held + (new_read != 0 ? 1 : 0) - (release_pulse ? 1 : 0);
  release_pulse := fetch;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: done bits match written slots"
  forall s: slot_t do
    done[s] = (owner[s] = WRITTEN)
  end;

invariant "ownership: scan never passes an unfinished slot"
  forall k: 0..SLOTS-1 do
    k < ready_count() -> done[slot_of((head + k) % PTR_MOD)]
  end;

invariant "ownership: intake count covers parsed and held reads"
  intake_held = (admitted + PTR_MOD - head) % PTR_MOD
                + (release_pulse ? 1 : 0) + (adm_valid ? 1 : 0)
                + (rec_valid ? 1 : 0);

invariant "order: records in a frame are all finished"
  remaining <= ready_count();

invariant "order: held records are of the level's kind"
  forall s: slot_t do
    owner[s] != FREE -> admitted_long[s] = long_records
  end;

-- The hold ends and every read and probe is sent, from every state.
liveness "every read and probe is eventually sent"
  !rec_valid & !adm_valid & admitted = head & phase = IDLE & !tx_valid
  & probe_wait = 0;
