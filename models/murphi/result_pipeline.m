-- ============================================================================
-- result_pipeline.m : reorder buffer and frame builder, cycle by cycle
-- ============================================================================

-- One rule firing is one core clock. Every table of the result unit is here
-- at reduced size: FRAME_MAX stands for 45 records, RECORD_WORDS for 8 words
-- and FLUSH_CYCLES for the flush timer. Memory words that the unit no longer
-- owns are undefined, so any read of stale data stops the check.
-- Register updates below are ordered so that each reads only values of the
-- current cycle, as nonblocking assignments would.

const
  SLOTS:        3;
  PTR_MOD:      6;
  WRITERS:      2;
  FRAME_MAX:    2;
  RECORD_WORDS: 2;
  FLUSH_CYCLES: 2;
  ID_MOD:       6;
  REPLY_MOD:    2;
  BODY_MAX:     1;

type
  slot_t:    0..SLOTS-1;
  held_t:    0..SLOTS;
  ptr_t:     0..PTR_MOD-1;
  id_t:      0..ID_MOD-1;
  writer_t:  0..WRITERS-1;
  offer_t:   0..SLOTS;
  frame_n:   0..FRAME_MAX;
  word_t:    0..RECORD_WORDS-1;
  timer_t:   0..FLUSH_CYCLES;
  reply_t:   0..REPLY_MOD-1;
  body_n:    0..BODY_MAX;

  phase_t: enum { IDLE, RESULT_HEAD0, RESULT_HEAD1, RESULT_RECORD,
                  REPLY_HEAD0, REPLY_HEAD1, REPLY_BODY };

  word_kind_t: enum { W_RESULT_HEAD0, W_RESULT_HEAD1, W_RECORD_ID,
                      W_RECORD_RESULT, W_REPLY_HEAD0, W_REPLY_HEAD1,
                      W_REPLY_BODY };

  owner_t: enum { FREE, ADMITTED, OFFERED, ACCEPTED, WRITTEN };

  check_t: enum { C_HEAD0, C_RESULT_HEAD1, C_RECORD_ID, C_RECORD_RESULT,
                  C_REPLY_HEAD1, C_REPLY_BODY };

  writer_state_t: record
    valid: boolean;
    slot:  slot_t;
  end;

var
  -- reorder buffer
  done:          array [slot_t] of boolean;
  id_store:      array [slot_t] of id_t;
  result_store:  array [slot_t] of id_t;
  id_q:          id_t;
  result_q:      id_t;
  record_id:     id_t;
  record_result: id_t;
  head:          ptr_t;
  scan:          ptr_t;
  admitted:      ptr_t;

  -- write stage and arbiter
  write_valid:   boolean;
  write_slot:    slot_t;
  write_data:    id_t;
  last_grant:    writer_t;

  -- frame builder
  phase:         phase_t;
  word:          word_t;
  frame_count:   frame_n;
  remaining:     frame_n;
  timer:         timer_t;
  probe_pending: boolean;
  prefer_reply:  boolean;
  release_pulse: boolean;

  -- output register
  tx_valid:      boolean;
  tx_kind:       word_kind_t;
  tx_value:      id_t;
  tx_last:       boolean;

  -- environment: intake, writers, loader replies
  intake_held:   held_t;
  writers:       array [writer_t] of writer_state_t;
  reply_valid:   boolean;
  reply_number:  reply_t;
  reply_words:   body_n;

  -- ghost state for the checks
  owner:         array [slot_t] of owner_t;
  check:         check_t;
  check_left:    frame_n;
  check_id:      id_t;
  check_reply:   reply_t;
  check_words:   body_n;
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

function id_of_slot(s: slot_t): id_t;
begin
  return id_store[s];
end;

startstate "reset"
begin
  for s: slot_t do
    done[s] := false;
    owner[s] := FREE;
  end;
  undefine id_store;
  undefine result_store;
  undefine id_q;
  undefine result_q;
  undefine record_id;
  undefine record_result;
  head := 0;
  scan := 0;
  admitted := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_data;
  last_grant := WRITERS - 1;
  phase := IDLE;
  word := 0;
  frame_count := 0;
  remaining := 0;
  timer := 0;
  probe_pending := false;
  prefer_reply := false;
  release_pulse := false;
  tx_valid := false;
  undefine tx_kind;
  undefine tx_value;
  tx_last := false;
  intake_held := 0;
  for w: writer_t do
    writers[w].valid := false;
    undefine writers[w].slot;
  end;
  reply_valid := false;
  reply_number := 0;
  reply_words := 0;
  check := C_HEAD0;
  check_left := 0;
  check_id := 0;
  check_reply := 0;
  check_words := 0;
  probe_wait := 0;
  idle_wait := 0;
end;

-- ============================================================================
-- Stream checker on the tx side
-- ============================================================================

procedure check_word();
begin
  switch check
    case C_HEAD0:
      if tx_kind = W_RESULT_HEAD0 then
        if tx_last then error "result header word 0 marked last"; end;
        check_left := tx_value;
        check := C_RESULT_HEAD1;
      elsif tx_kind = W_REPLY_HEAD0 then
        if tx_last then error "reply header word 0 marked last"; end;
        if tx_value != check_reply then error "reply lost or repeated"; end;
        check := C_REPLY_HEAD1;
      else
        error "frame does not start with a header";
      end;
    case C_RESULT_HEAD1:
      if tx_kind != W_RESULT_HEAD1 then error "result header word 1 missing"; end;
      if tx_last != (check_left = 0) then error "last flag wrong on result header"; end;
      if check_left = 0 then
        check := C_HEAD0;
        if probe_wait = 2 then probe_wait := 0; end;
      else
        check := C_RECORD_ID;
      end;
    case C_RECORD_ID:
      if tx_kind != W_RECORD_ID then error "record id word missing"; end;
      if tx_last then error "last flag on record id word"; end;
      if tx_value != check_id then error "record out of admission order"; end;
      check := C_RECORD_RESULT;
    case C_RECORD_RESULT:
      if tx_kind != W_RECORD_RESULT then error "record result word missing"; end;
      if tx_value != check_id then error "record carries another read's result"; end;
      check_id := (check_id + 1) % ID_MOD;
      check_left := check_left - 1;
      if tx_last != (check_left = 0) then error "last flag wrong on record"; end;
      if check_left = 0 then
        check := C_HEAD0;
        if probe_wait = 2 then probe_wait := 0; end;
      else
        check := C_RECORD_ID;
      end;
    case C_REPLY_HEAD1:
      if tx_kind != W_REPLY_HEAD1 then error "reply header word 1 missing"; end;
      check_words := tx_value;
      if tx_last != (check_words = 0) then error "last flag wrong on reply header"; end;
      if check_words = 0 then
        check := C_HEAD0;
        check_reply := (check_reply + 1) % REPLY_MOD;
      else
        check := C_REPLY_BODY;
      end;
    case C_REPLY_BODY:
      if tx_kind != W_REPLY_BODY then error "reply body word missing"; end;
      if tx_value != check_reply then error "reply words mixed"; end;
      check_words := check_words - 1;
      if tx_last != (check_words = 0) then error "last flag wrong on reply body"; end;
      if check_words = 0 then
        check := C_HEAD0;
        check_reply := (check_reply + 1) % REPLY_MOD;
      end;
  end;
end;

-- ============================================================================
-- One core clock
-- ============================================================================

-- Inputs of the cycle: an admission, a new offer from each idle writer (SLOTS
-- means none), tx_ready, a probe and a new loader reply (0 none, else 1 plus
-- its body words). A writer offers a slot from the cycle after its admission
-- and holds the offer until it is granted.
ruleset adm_in: boolean; offer0: offer_t; offer1: offer_t; tx_ready: boolean;
        probe: boolean; new_reply: 0..BODY_MAX+1 do
rule "clock"
  (adm_in -> (intake_held - (release_pulse ? 1 : 0)) < SLOTS)
  & (offer0 != SLOTS -> (!writers[0].valid & owner[offer0] = ADMITTED))
  & (offer1 != SLOTS -> (!writers[1].valid & owner[offer1] = ADMITTED))
  & (offer0 != SLOTS -> offer0 != offer1)
  & (new_reply != 0 -> !reply_valid)
==>
var
  offer_valid:   array [writer_t] of boolean;
  offer_slot:    array [writer_t] of slot_t;
  grant:         0..WRITERS;
  advance:       boolean;
  ready:         0..PTR_MOD;
  result_due:    boolean;
  open_result:   boolean;
  open_reply:    boolean;
  store_read:    boolean;
  fetch:         boolean;
  head_slot:     slot_t;
  reply_ready:   boolean;
  load_word:     boolean;
  next_kind:     word_kind_t;
  next_value:    id_t;
  next_last:     boolean;
  scan_step:     boolean;
  adm_slot:      slot_t;
  old_done:      array [slot_t] of boolean;
begin
  -- writer requests seen this cycle
  for w: writer_t do
    offer_valid[w] := writers[w].valid;
    if writers[w].valid then
      offer_slot[w] := writers[w].slot;
    else
      undefine offer_slot[w];
    end;
  end;
  if offer0 != SLOTS then
    offer_valid[0] := true;
    offer_slot[0] := offer0;
    owner[offer0] := OFFERED;
  end;
  if offer1 != SLOTS then
    offer_valid[1] := true;
    offer_slot[1] := offer1;
    owner[offer1] := OFFERED;
  end;

  -- round-robin grant, last granted writer goes last
  grant := WRITERS;
  if offer_valid[0] & offer_valid[1] then
    grant := (last_grant = 0) ? 1 : 0;
  elsif offer_valid[0] then
    grant := 0;
  elsif offer_valid[1] then
    grant := 1;
  end;

  -- builder decisions
  advance := !tx_valid | tx_ready;
  ready := ready_count();
  result_due := ready >= FRAME_MAX
                | (ready > 0 & timer = FLUSH_CYCLES)
                | probe_pending;
  open_reply := phase = IDLE & reply_valid & (!result_due | prefer_reply);
  open_result := phase = IDLE & result_due & !open_reply;
  store_read := advance & remaining > 0
                & (phase = RESULT_HEAD0
                   | (phase = RESULT_RECORD & word = RECORD_WORDS - 2));
  fetch := advance & remaining > 0
           & (phase = RESULT_HEAD1
              | (phase = RESULT_RECORD & word = RECORD_WORDS - 1));
  head_slot := slot_of(head);
  reply_ready := advance
                 & ((phase = REPLY_HEAD1 & reply_words = 0)
                    | (phase = REPLY_BODY & word = reply_words - 1));
  scan_step := done[slot_of(scan)] & ready != SLOTS;
  adm_slot := slot_of(admitted);

  -- An idle builder must open a frame for a ready record within the flush
  -- time, with no help from new reads or probes.
  if phase = IDLE & ready > 0 & !open_result & !open_reply then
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
  if store_read & adm_in & adm_slot = head_slot then
    error "admission write and store read on one slot in one cycle";
  end;

  -- frame builder
  load_word := false;
  switch phase
    case IDLE:
      if open_reply then
        phase := REPLY_HEAD0;
        prefer_reply := false;
      elsif open_result then
        phase := RESULT_HEAD0;
        frame_count := (ready < FRAME_MAX) ? ready : FRAME_MAX;
        remaining := frame_count;
        prefer_reply := true;
        if probe_wait = 1 then probe_wait := 2; end;
      end;
    case RESULT_HEAD0:
      if advance then
        load_word := true;
        next_kind := W_RESULT_HEAD0;
        next_value := frame_count;
        next_last := false;
        phase := RESULT_HEAD1;
      end;
    case RESULT_HEAD1:
      if advance then
        load_word := true;
        next_kind := W_RESULT_HEAD1;
        next_value := 0;
        next_last := (frame_count = 0);
        word := 0;
        phase := (frame_count = 0) ? IDLE : RESULT_RECORD;
      end;
    case RESULT_RECORD:
      if advance then
        load_word := true;
        if word = 0 then
          next_kind := W_RECORD_ID;
          next_value := record_id;
        else
          next_kind := W_RECORD_RESULT;
          next_value := record_result;
        end;
        next_last := (word = RECORD_WORDS - 1) & (remaining = 0);
        if word = RECORD_WORDS - 1 then
          word := 0;
          if remaining = 0 then
            phase := IDLE;
          end;
        else
          word := word + 1;
        end;
      end;
    case REPLY_HEAD0:
      if advance then
        load_word := true;
        next_kind := W_REPLY_HEAD0;
        next_value := reply_number;
        next_last := false;
        phase := REPLY_HEAD1;
      end;
    case REPLY_HEAD1:
      if advance then
        load_word := true;
        next_kind := W_REPLY_HEAD1;
        next_value := reply_words;
        next_last := (reply_words = 0);
        word := 0;
        phase := (reply_words = 0) ? IDLE : REPLY_BODY;
      end;
    case REPLY_BODY:
      if advance then
        load_word := true;
        next_kind := W_REPLY_BODY;
        next_value := reply_number;
        next_last := (word = reply_words - 1);
        if word = reply_words - 1 then
          word := 0;
          phase := IDLE;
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
    tx_last := next_last;
  elsif advance then
    tx_valid := false;
    undefine tx_kind;
    undefine tx_value;
    tx_last := false;
  end;

  -- The record register is idle once the last word of a frame is loaded.
  if phase = IDLE & load_word then
    undefine record_id;
    undefine record_result;
  end;

  -- fetch of the head record
  for s: slot_t do
    old_done[s] := done[s];
  end;
  if fetch then
    if owner[head_slot] != WRITTEN | !done[head_slot] then
      error "slot released before its result was written";
    end;
    if isundefined(id_q) | isundefined(result_q) then
      error "record fetched before its store read";
    end;
    record_id := id_q;
    record_result := result_q;
    undefine id_q;
    undefine result_q;
    undefine id_store[head_slot];
    undefine result_store[head_slot];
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
  end;

  -- write stage commit
  if write_valid then
    if owner[write_slot] != ACCEPTED | old_done[write_slot] then
      error "slot written twice before release";
    end;
    result_store[write_slot] := write_data;
    done[write_slot] := true;
    owner[write_slot] := WRITTEN;
  end;

  -- admission
  if adm_in then
    if owner[adm_slot] != FREE then
      error "admission into a slot still owned";
    end;
    id_store[adm_slot] := admitted % ID_MOD;
    owner[adm_slot] := ADMITTED;
    admitted := (admitted + 1) % PTR_MOD;
  end;

  -- write stage load
  if grant != WRITERS then
    write_valid := true;
    write_slot := offer_slot[grant];
    write_data := id_of_slot(offer_slot[grant]);
    owner[offer_slot[grant]] := ACCEPTED;
    last_grant := grant;
  else
    write_valid := false;
    undefine write_slot;
    undefine write_data;
  end;
  for w: writer_t do
    if offer_valid[w] & grant != w then
      writers[w].valid := true;
      writers[w].slot := offer_slot[w];
    else
      writers[w].valid := false;
      undefine writers[w].slot;
    end;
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

  -- intake counts release pulses
  intake_held := intake_held + (adm_in ? 1 : 0) - (release_pulse ? 1 : 0);
  release_pulse := fetch;

  -- loader reply source
  if reply_ready then
    reply_valid := false;
    reply_number := (reply_number + 1) % REPLY_MOD;
    reply_words := 0;
  end;
  if new_reply != 0 then
    reply_valid := true;
    reply_words := new_reply - 1;
  end;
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

invariant "ownership: intake count covers held slots"
  intake_held = (admitted + PTR_MOD - head) % PTR_MOD + (release_pulse ? 1 : 0);

invariant "order: records in a frame are all finished"
  remaining <= ready_count();

-- One combined property costs a third of three separate ones and implies
-- each of them.
liveness "every read, reply and probe is eventually sent"
  admitted = head & phase = IDLE & !tx_valid & !reply_valid & probe_wait = 0;
