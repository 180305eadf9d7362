-- ============================================================================
-- result_messages.m : host, link, admission and in-order release messages
-- ============================================================================

-- Running totals wrap at TOTAL_MOD. The invariants on faithful serial numbers
-- hold every compared difference at or below BUFFER_WORDS, which is below
-- TOTAL_MOD / 2, so the wrapped model behaves exactly as one with unbounded
-- totals.

const
  SLOTS:        3;
  LANES:        2;
  READS:        2;
  BUFFER_WORDS: 1;
  BATCH_MAX:    1;
  LINK_DEPTH:   1;
  FRAME_MAX:    2;
  TOTAL_MOD:    4;

type
  slot_t:   0..SLOTS-1;
  held_t:   0..SLOTS;
  lane_t:   0..LANES-1;
  read_t:   0..READS-1;
  total_t:  0..TOTAL_MOD-1;
  batch_n:  0..BATCH_MAX;
  batch_i:  0..BATCH_MAX-1;
  link_n:   0..LINK_DEPTH;
  link_i:   0..LINK_DEPTH-1;
  frame_n:  0..FRAME_MAX;
  frame_i:  0..FRAME_MAX-1;
  buffer_n: 0..BUFFER_WORDS;
  buffer_i: 0..BUFFER_WORDS-1;

  host_read_t: enum { UNSENT, SENT, TIMED_OUT, RECEIVED };
  owner_t:     enum { FREE, ADMITTED, IN_LANE, WRITTEN };
  kind_t:      enum { BATCH, PROBE };

  batch_t: record
    kind:  kind_t;
    total: total_t;
    count: batch_n;
    reads: array [batch_i] of read_t;
  end;

  frame_t: record
    limit: total_t;
    count: frame_n;
    reads: array [frame_i] of read_t;
  end;

  lane_state_t: record
    busy: boolean;
    slot: slot_t;
    read: read_t;
  end;

var
  -- host
  host_total:  total_t;
  host_limit:  total_t;
  host_reads:  array [read_t] of host_read_t;

  -- link, both directions
  link_up:     boolean;
  to_card:     array [link_i] of batch_t;
  to_card_n:   link_n;
  to_host:     array [link_i] of frame_t;
  to_host_n:   link_n;

  -- intake
  t_latest:    total_t;
  buffer:      array [buffer_i] of read_t;
  buffered:    buffer_n;
  admit_slot:  slot_t;
  intake_held: held_t;
  dispatch_slot: slot_t;
  undispatched: held_t;
  lanes:       array [lane_t] of lane_state_t;
  reset_used:  boolean;

  -- result unit
  id_store:    array [slot_t] of read_t;
  done:        array [slot_t] of boolean;
  result:      array [slot_t] of read_t;
  head:        slot_t;
  frame:       frame_t;
  probe_pending: boolean;

  -- ghost state for the checks
  owner:       array [slot_t] of owner_t;
  admit_log:   array [slot_t] of read_t;
  admit_log_n: held_t;

-- serial-number helpers

function diff(a: total_t; b: total_t): total_t;
begin
  return (a + TOTAL_MOD - b) % TOTAL_MOD;
end;

function serial_max(a: total_t; b: total_t): total_t;
begin
  if diff(b, a) < TOTAL_MOD / 2 then
    return b;
  end;
  return a;
end;

function card_limit(): total_t;
begin
  return (t_latest + BUFFER_WORDS + TOTAL_MOD - buffered) % TOTAL_MOD;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

-- queue helpers

procedure pop_to_card();
begin
  for i: link_i do
    if i + 1 < to_card_n then
      to_card[i] := to_card[i + 1];
    end;
  end;
  to_card_n := to_card_n - 1;
  undefine to_card[to_card_n];
end;

procedure pop_to_host();
begin
  for i: link_i do
    if i + 1 < to_host_n then
      to_host[i] := to_host[i + 1];
    end;
  end;
  to_host_n := to_host_n - 1;
  undefine to_host[to_host_n];
end;

procedure clear_frame();
begin
  undefine frame;
  frame.count := 0;
end;

procedure send_to_card(m: batch_t);
begin
  if link_up then
    to_card[to_card_n] := m;
    to_card_n := to_card_n + 1;
  end;
end;

-- core reset, keeps t_latest

procedure core_reset();
begin
  undefine buffer;
  buffered := 0;
  admit_slot := 0;
  intake_held := 0;
  dispatch_slot := 0;
  undispatched := 0;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].busy := false;
  end;
  undefine id_store;
  undefine result;
  for s: slot_t do
    done[s] := false;
    owner[s] := FREE;
  end;
  head := 0;
  clear_frame();
  probe_pending := false;
  undefine admit_log;
  admit_log_n := 0;
end;

startstate "power on"
begin
  host_total := 0;
  host_limit := BUFFER_WORDS;
  for r: read_t do
    host_reads[r] := UNSENT;
  end;
  link_up := true;
  undefine to_card;
  to_card_n := 0;
  undefine to_host;
  to_host_n := 0;
  t_latest := 0;
  reset_used := false;
  core_reset();
end;

-- ============================================================================
-- Host
-- ============================================================================

-- A timed-out read is repeated. The timeout may fire while the result is
-- still on its way, so the host can receive a result twice.
function may_send(r: read_t): boolean;
begin
  return host_reads[r] = UNSENT | host_reads[r] = TIMED_OUT;
end;

ruleset n: 1..BATCH_MAX; a: read_t; b: read_t do
  rule "host sends batch"
    to_card_n < LINK_DEPTH
    & may_send(a)
    & ((n = 1 & a = b) | (n = 2 & a < b & may_send(b)))
    & n <= diff(host_limit, host_total)
  ==>
  var m: batch_t;
  begin
    undefine m;
    host_total := (host_total + n) % TOTAL_MOD;
    m.kind := BATCH;
    m.total := host_total;
    m.count := n;
    m.reads[0] := a;
    host_reads[a] := SENT;
    if n = 2 then
      m.reads[1] := b;
      host_reads[b] := SENT;
    end;
    send_to_card(m);
  end;
end;

rule "host times out"
  exists r: read_t do host_reads[r] = SENT end
==>
begin
  for r: read_t do
    if host_reads[r] = SENT then
      host_reads[r] := TIMED_OUT;
    end;
  end;
end;

-- A host short of credit for a full batch probes for a fresh limit.
rule "host sends probe"
  to_card_n < LINK_DEPTH & diff(host_limit, host_total) < BATCH_MAX
==>
var m: batch_t;
begin
  undefine m;
  m.kind := PROBE;
  m.total := host_total;
  m.count := 0;
  send_to_card(m);
end;

rule "host receives result frame"
  to_host_n > 0
==>
var f: frame_t;
begin
  f := to_host[0];
  pop_to_host();
  host_limit := serial_max(host_limit, f.limit);
  for i: frame_i do
    if i < f.count then
      switch host_reads[f.reads[i]]
        case UNSENT:
          error "result for a read the host never sent";
        case SENT, TIMED_OUT:
          host_reads[f.reads[i]] := RECEIVED;
        case RECEIVED:
          -- duplicate from a repeated read
      end;
    end;
  end;
end;

-- ============================================================================
-- Link
-- ============================================================================

-- Going down loses every frame on the wire, including a partial one.
rule "link goes down"
  link_up
==>
begin
  link_up := false;
  undefine to_card;
  to_card_n := 0;
  undefine to_host;
  to_host_n := 0;
end;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
end;

rule "frame to card lost"
  to_card_n > 0
==>
begin
  pop_to_card();
end;

rule "frame to host lost"
  to_host_n > 0
==>
begin
  pop_to_host();
end;

-- ============================================================================
-- Intake
-- ============================================================================

rule "card receives batch or probe"
  to_card_n > 0
==>
var m: batch_t;
begin
  m := to_card[0];
  pop_to_card();
  t_latest := serial_max(t_latest, m.total);
  if m.kind = PROBE then
    probe_pending := true;
  else
    if buffered + m.count > BUFFER_WORDS then
      error "batch from a host within its limit does not fit the buffer";
    end;
    for i: batch_i do
      if i < m.count then
        buffer[buffered] := m.reads[i];
        buffered := buffered + 1;
      end;
    end;
  end;
end;

-- Batches dropped whole in load mode, with no valid index, or for a bad record.
rule "card drops batch whole"
  to_card_n > 0 & to_card[0].kind = BATCH
==>
begin
  t_latest := serial_max(t_latest, to_card[0].total);
  pop_to_card();
end;

rule "intake admits read"
  buffered > 0 & intake_held < SLOTS
==>
begin
  if owner[admit_slot] != FREE then
    error "admission into a slot that is still owned";
  end;
  owner[admit_slot] := ADMITTED;
  id_store[admit_slot] := buffer[0];
  admit_log[admit_log_n] := buffer[0];
  admit_log_n := admit_log_n + 1;
  for i: buffer_i do
    if i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
  admit_slot := next_slot(admit_slot);
  intake_held := intake_held + 1;
  undispatched := undispatched + 1;
end;

ruleset l: lane_t do
  rule "intake dispatches read to lane"
    undispatched > 0 & !lanes[l].busy
  ==>
  begin
    if owner[dispatch_slot] != ADMITTED then
      error "dispatch of a slot that is not admitted";
    end;
    owner[dispatch_slot] := IN_LANE;
    lanes[l].busy := true;
    lanes[l].slot := dispatch_slot;
    lanes[l].read := id_store[dispatch_slot];
    dispatch_slot := next_slot(dispatch_slot);
    undispatched := undispatched - 1;
  end;

  -- Lanes finish in any order.
  rule "lane writes result"
    lanes[l].busy
  ==>
  var s: slot_t;
  begin
    s := lanes[l].slot;
    if owner[s] != IN_LANE | done[s] then
      error "result written to a slot that does not expect it";
    end;
    owner[s] := WRITTEN;
    done[s] := true;
    result[s] := lanes[l].read;
    undefine lanes[l];
    lanes[l].busy := false;
  end;
end;

rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  core_reset();
end;

-- ============================================================================
-- Result unit
-- ============================================================================

rule "release head into frame"
  done[head] & frame.count < FRAME_MAX
==>
begin
  if owner[head] != WRITTEN then
    error "release of a slot that was not written";
  end;
  if result[head] != id_store[head] then
    error "released result belongs to another read";
  end;
  if admit_log_n = 0 | admit_log[0] != id_store[head] then
    error "release out of admission order";
  end;
  frame.reads[frame.count] := result[head];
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
  owner[head] := FREE;
  head := next_slot(head);
  intake_held := intake_held - 1;
end;

-- The flush timer is left free: a frame with at least one record may close
-- at any time. A probe closes a frame even when it is empty.
rule "result frame sent"
  (frame.count > 0 | probe_pending)
  & !(link_up & to_host_n = LINK_DEPTH)
==>
var f: frame_t;
begin
  f := frame;
  f.limit := card_limit();
  if link_up then
    to_host[to_host_n] := f;
    to_host_n := to_host_n + 1;
  end;
  clear_frame();
  probe_pending := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "faithful serial numbers: host total ahead of card total"
  diff(host_total, t_latest) <= BUFFER_WORDS;

invariant "faithful serial numbers: host limit ahead of host total"
  diff(host_limit, host_total) <= BUFFER_WORDS;

invariant "faithful serial numbers: card limit ahead of host limit"
  diff(card_limit(), host_limit) <= BUFFER_WORDS;

invariant "faithful serial numbers: totals in flight"
  forall i: link_i do
    i < to_card_n ->
      (diff(host_total, to_card[i].total) <= BUFFER_WORDS
       & diff(to_card[i].total, t_latest) <= BUFFER_WORDS)
  end;

invariant "faithful serial numbers: limits in flight"
  forall i: link_i do
    i < to_host_n ->
      (diff(to_host[i].limit, host_limit) <= BUFFER_WORDS
       & diff(card_limit(), to_host[i].limit) <= BUFFER_WORDS)
  end;

invariant "credit: buffered words within capacity"
  buffered <= BUFFER_WORDS;

invariant "ownership: done only on written slots"
  forall s: slot_t do
    done[s] = (owner[s] = WRITTEN)
  end;

invariant "ownership: intake count matches owned slots"
  intake_held = admit_log_n;

-- From every state the host can still get every result, so it can always
-- send again. Reads lost on the link must not hold credit for this to hold.
liveness "host always gets every result eventually"
  forall r: read_t do host_reads[r] = RECEIVED end;
