-- Session protocol

const
  SLOTS: 1;
  SESSIONS: 2;
  RECORDS: 2;
  STREAM_BYTES: 5;
  MAX_PAYLOAD: 2;
  HEADER_BYTES: 3;
  MAX_BODY: 2;
  SEQ_MOD: 16;
  NUMBER_MOD: 4;
  QUEUE_DEPTH: 1;

  -- Ingress holds a new segment of the slot that a waiting install names
  INGRESS_HOLD: 1;

  -- A buffer whose alert is discarded stays busy until the engine has finished
  DISCARD_WAIT: 1;

type
  slot_t: 0..SLOTS-1;
  session_t: 0..SESSIONS;
  seq_t: 0..SEQ_MOD-1;
  position_t: 0..STREAM_BYTES;
  length_t: 0..MAX_PAYLOAD;
  body_t: 0..MAX_BODY;
  held_t: 0..HEADER_BYTES-1;
  number_t: 0..NUMBER_MOD-1;
  buffer_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  description_t: 0..1;
  step_t: enum { FREE, WAIT_ENGINE, SEND_SEGMENT, SEND_ALERT, SEND_RESET, DRAIN };
  item_t: enum { SEGMENT, INSTALL };
  egress_t: enum { OPEN, CUT_SENT, ALERT_SENT, RESET_SENT };

  -- Tracking state of one slot, kept only while it is valid and in sync
  track_t: record
    valid: boolean;
    in_sync: boolean;
    expected: seq_t;
    body_left: body_t;
    held: held_t;
    held_high: 0..1;
    number: number_t;
    pending: boolean;
    closed: boolean;
    description: description_t;
    session: session_t;
  end;

  item_record_t: record
    kind: item_t;
    slot: slot_t;
    start: position_t;
    length: length_t;
    session: session_t;
    after_verdict: boolean;
  end;

  buffer_record_t: record
    step: step_t;
    slot: slot_t;
    session: session_t;
    cut: boolean;
    alert: boolean;
    alert_seq: seq_t;
    number: number_t;
    description: description_t;
    engine_needed: boolean;
    engine_done: boolean;
  end;

var
  body: array [0..RECORDS-1] of body_t;

  track: array [slot_t] of track_t;
  key: array [slot_t] of session_t;
  queue: array [queue_index_t] of item_record_t;
  queue_count: queue_count_t;
  buffer: array [buffer_t] of buffer_record_t;
  turn: buffer_t;
  engine_busy: boolean;
  engine_buffer: buffer_t;
  engine_slot: slot_t;
  engine_key_read: boolean;
  engine_key: session_t;

  ctx_valid: boolean;
  ctx_slot: slot_t;
  ctx_session: session_t;
  vrd_valid: boolean;
  vrd_slot: slot_t;
  vrd_description: description_t;
  vrd_behind: 0..2;

  draining: boolean;
  sender: array [slot_t] of session_t;
  verdict_seen: array [slot_t] of boolean;
  verdict_description: array [slot_t] of array [session_t] of description_t;
  egress: array [slot_t] of egress_t;

-- Ideal tracker over the whole byte stream

function base(s: session_t): seq_t;
begin
  return (13 + 8 * s) % SEQ_MOD;
end;

function first_number(s: session_t): number_t;
begin
  return (2 * s) % NUMBER_MOD;
end;

function boundary(r: 0..RECORDS): 0..STREAM_BYTES + RECORDS * (HEADER_BYTES + MAX_BODY);
var
  p: 0..STREAM_BYTES + RECORDS * (HEADER_BYTES + MAX_BODY);
begin
  p := 0;
  for i: 0..RECORDS-1 do
    if i < r then
      p := p + HEADER_BYTES + body[i];
    endif;
  endfor;
  return p;
end;

function record_of(p: position_t): 0..RECORDS;
begin
  for r: 0..RECORDS-1 do
    if p < boundary(r + 1) then
      return r;
    endif;
  endfor;
  return RECORDS;
end;

-- Value of header byte k of record r (type, length high, length low)
function header_byte(r: 0..RECORDS-1; k: held_t): 0..1;
begin
  if k = 1 then
    return body[r] / 2;
  elsif k = 2 then
    return body[r] % 2;
  endif;
  return 0;
end;

function stream_covered(p: position_t): boolean;
begin
  return record_of(p) < RECORDS;
end;

procedure check_ideal(s: slot_t);
var
  p: position_t;
  r: 0..RECORDS;
  offset: 0..STREAM_BYTES;
  t: track_t;
begin
  t := track[s];
  p := (t.expected + SEQ_MOD - base(t.session)) % SEQ_MOD;
  if p > STREAM_BYTES then
    error "expected sequence number left the stream";
  endif;
  if !stream_covered(p) then
    return;
  endif;
  r := record_of(p);
  offset := p - boundary(r);
  if offset < HEADER_BYTES then
    if t.body_left != 0 | t.held != offset then
      error "record boundary differs from the ideal tracker";
    endif;
    if offset = 2 & t.held_high != header_byte(r, 1) then
      error "held header byte differs from the ideal tracker";
    endif;
    if t.number != (first_number(t.session) + r) % NUMBER_MOD then
      error "record number differs from the ideal tracker";
    endif;
  else
    if t.held != 0 | t.body_left != boundary(r + 1) - p then
      error "bytes left in the record differ from the ideal tracker";
    endif;
    if t.number != (first_number(t.session) + r + 1) % NUMBER_MOD then
      error "record number differs from the ideal tracker";
    endif;
  endif;
end;

-- Serial arithmetic on sequence numbers
function before(a: seq_t; b: seq_t): boolean;
begin
  return a != b & (b + SEQ_MOD - a) % SEQ_MOD < SEQ_MOD / 2;
end;

function distance(a: seq_t; b: seq_t): 0..SEQ_MOD-1;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

-- Block behaviour

procedure go_out_of_sync(s: slot_t);
begin
  track[s].in_sync := false;
  undefine track[s].expected;
  undefine track[s].body_left;
  undefine track[s].held;
  undefine track[s].held_high;
  undefine track[s].number;
end;

procedure emit(s: slot_t; session: session_t; what: egress_t);
begin
  -- Check the order of cut segment, alert and reset
  switch what
  case OPEN:
    if egress[s] = RESET_SENT then
      error "segment of a closed slot after its reset";
    endif;
    if egress[s] = CUT_SENT | egress[s] = ALERT_SENT then
      error "segment between a cut segment and its reset";
    endif;
  case CUT_SENT:
    if egress[s] = CUT_SENT | egress[s] = ALERT_SENT then
      error "second cut before the reset";
    endif;
    egress[s] := CUT_SENT;
  case ALERT_SENT:
    if egress[s] != CUT_SENT then
      error "alert without its cut segment";
    endif;
    egress[s] := ALERT_SENT;
  case RESET_SENT:
    if egress[s] != CUT_SENT & egress[s] != ALERT_SENT then
      error "reset without its cut segment";
    endif;
    egress[s] := RESET_SENT;
  endswitch;
end;

-- Walk the tracked payload and report the first record end
procedure track_segment(s: slot_t; start: seq_t; length: length_t;
                        var cut_found: boolean; var cut_offset: length_t; var cut_number: number_t);
var
  offset: 0..MAX_PAYLOAD;
  gap: 0..SEQ_MOD-1;
  atomic_sync: boolean;
  t: track_t;
  position: 0..MAX_PAYLOAD;
  byte_record: 0..RECORDS;
  byte_offset: 0..STREAM_BYTES;
  p: 0..STREAM_BYTES + MAX_PAYLOAD;
begin
  cut_found := false;
  undefine cut_offset;
  undefine cut_number;
  t := track[s];
  if length = 0 then
    return;
  endif;

  -- Place the segment against the expected number
  if !before(t.expected, (start + length) % SEQ_MOD) then
    return;
  endif;
  if !before(t.expected, start) then
    offset := distance(start, t.expected);
  else
    gap := distance(t.expected, start);

    -- Apply the gap rule as a whole, to compare with the walk below
    atomic_sync := t.held = 0 & gap + length <= t.body_left;
    if t.held != 0 | gap > t.body_left then
      if atomic_sync then
        error "gap rule differs from its progressive form";
      endif;
      go_out_of_sync(s);
      return;
    endif;
    t.body_left := t.body_left - gap;
    if t.body_left < length then
      if atomic_sync then
        error "gap rule differs from its progressive form";
      endif;
      go_out_of_sync(s);
      return;
    endif;
    if !atomic_sync then
      error "gap rule differs from its progressive form";
    endif;
    offset := 0;
  endif;

  -- Walk the bytes from the first new one
  p := (start + SEQ_MOD - base(t.session)) % SEQ_MOD;
  for k: 0..MAX_PAYLOAD-1 do
    if k >= offset & k < length then
      if t.body_left = 0 & t.held = 0 & !cut_found then
        cut_found := true;
        cut_offset := k;
        cut_number := t.number;
      endif;
      if t.body_left > 0 then
        t.body_left := t.body_left - 1;
      else
        byte_record := record_of(p + k);
        byte_offset := p + k - boundary(byte_record);
        if byte_record = RECORDS then
          error "segment runs past the modelled stream";
        endif;
        if t.held = 1 then
          t.held_high := header_byte(byte_record, byte_offset);
        endif;
        if t.held = HEADER_BYTES - 1 then
          t.body_left := t.held_high * 2 + header_byte(byte_record, byte_offset);
          t.held := 0;
          undefine t.held_high;
          t.number := (t.number + 1) % NUMBER_MOD;
        else
          t.held := t.held + 1;
        endif;
      endif;
    endif;
  endfor;
  t.expected := (start + length) % SEQ_MOD;
  track[s] := t;
  check_ideal(s);
end;

-- Ideal cut point: the first record boundary in the newly tracked bytes
procedure check_cut(s: slot_t; session: session_t; start: position_t; length: length_t; first_new: position_t;
                    cut_found: boolean; cut_offset: length_t; cut_number: number_t);
var
  found: boolean;
begin
  found := false;
  for r: 0..RECORDS do
    if !found & boundary(r) >= first_new & boundary(r) < start + length & boundary(r) < STREAM_BYTES then
      found := true;
      if !cut_found then
        error "record end in the segment was not found";
      endif;
      if cut_offset != boundary(r) - start then
        error "cut at the wrong byte";
      endif;
      if cut_number != (first_number(session) + r) % NUMBER_MOD then
        error "alert sealed with the wrong record number";
      endif;
    endif;
  endfor;
  if cut_found & !found then
    error "cut where no record ends";
  endif;
end;

-- A verdict takes effect at once unless it waits behind an install of its slot
procedure apply_verdict();
begin
  if !track[vrd_slot].pending & !track[vrd_slot].closed then
    track[vrd_slot].pending := true;
    track[vrd_slot].description := vrd_description;
  endif;
  vrd_valid := false;
  undefine vrd_slot;
  undefine vrd_description;
  undefine vrd_behind;
end;

-- Cut stage: track, then pass, drop or divert
procedure cut_stage();
var
  item: item_record_t;
  s: slot_t;
  tracked: boolean;
  cut_found: boolean;
  cut_offset: length_t;
  cut_number: number_t;
  first_new: position_t;
  start_seq: seq_t;
  b: buffer_t;
  was_in_sync: boolean;
begin
  item := queue[0];
  for k: queue_index_t do
    if k < QUEUE_DEPTH - 1 then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  s := item.slot;

  if item.kind = INSTALL then
    track[s].valid := true;
    track[s].in_sync := true;
    track[s].expected := base(item.session);
    track[s].body_left := 0;
    track[s].held := 0;
    undefine track[s].held_high;
    track[s].number := first_number(item.session);
    track[s].pending := false;
    track[s].closed := false;
    undefine track[s].description;
    track[s].session := item.session;
    egress[s] := OPEN;
    if vrd_valid & vrd_slot = s & vrd_behind > 0 then
      vrd_behind := vrd_behind - 1;
      if vrd_behind = 0 then
        apply_verdict();
      endif;
    endif;
    return;
  endif;

  -- Drop everything of a closed slot
  if track[s].closed then
    return;
  endif;

  if item.after_verdict & !track[s].pending then
    error "segment accepted after a verdict passed without it";
  endif;

  -- Track a valid slot in sync
  cut_found := false;
  undefine cut_offset;
  undefine cut_number;
  start_seq := (base(item.session) + item.start) % SEQ_MOD;
  was_in_sync := track[s].valid & track[s].in_sync;
  if was_in_sync then
    if item.session != track[s].session then
      error "segment tracked under another session";
    endif;
    first_new := (track[s].expected + SEQ_MOD - base(item.session)) % SEQ_MOD;
    if first_new < item.start then
      first_new := item.start;
    endif;
    track_segment(s, start_seq, item.length, cut_found, cut_offset, cut_number);
    if track[s].in_sync then
      check_cut(s, item.session, item.start, item.length, first_new, cut_found, cut_offset, cut_number);
    endif;
  endif;
  tracked := was_in_sync & track[s].in_sync;

  if !track[s].pending then
    emit(s, item.session, OPEN);
    return;
  endif;

  -- Divert a pending slot's segment
  b := turn;
  if buffer[b].step != FREE then
    error "no free buffer at the cut stage";
  endif;
  turn := 1 - turn;
  buffer[b].slot := s;
  buffer[b].session := item.session;
  buffer[b].description := track[s].description;
  buffer[b].engine_needed := was_in_sync;
  buffer[b].engine_done := false;
  if tracked then
    buffer[b].cut := cut_found;
    buffer[b].alert := cut_found;
    if cut_found then
      buffer[b].alert_seq := (start_seq + cut_offset) % SEQ_MOD;
      buffer[b].number := cut_number;
    endif;
  else
    buffer[b].cut := true;
    buffer[b].alert := false;
  endif;
  if buffer[b].alert then
    buffer[b].step := WAIT_ENGINE;
  else
    buffer[b].step := SEND_SEGMENT;
  endif;
  if !buffer[b].alert then
    undefine buffer[b].description;
  endif;
  if buffer[b].cut then
    track[s].closed := true;
    track[s].pending := false;
  endif;
end;

function buffer_holds(s: slot_t): boolean;
begin
  for b: buffer_t do
    if buffer[b].step != FREE & buffer[b].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function queue_holds(s: slot_t): boolean;
begin
  for k: queue_index_t do
    if k < queue_count then
      if queue[k].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function installs_ahead(s: slot_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if ctx_valid & ctx_slot = s then
    count := count + 1;
  endif;
  for k: queue_index_t do
    if k < queue_count then
      if queue[k].kind = INSTALL & queue[k].slot = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure core_reset();
begin
  for s: slot_t do
    undefine track[s];
    track[s].valid := false;
    track[s].in_sync := false;
    track[s].pending := false;
    track[s].closed := false;
    egress[s] := OPEN;
    verdict_seen[s] := false;
    undefine verdict_description[s];
  endfor;
  for k: queue_index_t do
    undefine queue[k];
  endfor;
  queue_count := 0;
  for b: buffer_t do
    undefine buffer[b];
    buffer[b].step := FREE;
  endfor;
  turn := 0;
  engine_busy := false;
  undefine engine_buffer;
  undefine engine_slot;
  undefine engine_key_read;
  undefine engine_key;
  ctx_valid := false;
  undefine ctx_slot;
  undefine ctx_session;
  vrd_valid := false;
  undefine vrd_slot;
  undefine vrd_description;
  undefine vrd_behind;
end;

ruleset first: body_t; second: body_t do
  startstate "stream"
  begin
    body[0] := first;
    body[1] := second;
    for s: slot_t do
      key[s] := 0;
      sender[s] := 0;
    endfor;
    draining := false;
    core_reset();
  end;
endruleset;

-- Segments at ingress

ruleset s: slot_t; start: 0..STREAM_BYTES-1; length: length_t do
  rule "segment"
    !draining & queue_count < QUEUE_DEPTH & sender[s] > 0 & start + length <= STREAM_BYTES
    & !(INGRESS_HOLD = 1 & ctx_valid & ctx_slot = s)
  ==>
  begin
    queue[queue_count].kind := SEGMENT;
    queue[queue_count].slot := s;
    queue[queue_count].start := start;
    queue[queue_count].length := length;
    queue[queue_count].session := sender[s];
    queue[queue_count].after_verdict := verdict_seen[s];
    queue_count := queue_count + 1;
  end;
endruleset;

rule "cut stage"
  queue_count > 0 & (queue[0].kind = INSTALL | !track[queue[0].slot].pending | track[queue[0].slot].closed | buffer[turn].step = FREE)
==>
begin
  cut_stage();
end;

-- Context and verdict ports

ruleset s: slot_t do
  rule "install request"
    !draining & !ctx_valid & sender[s] < SESSIONS
  ==>
  begin
    ctx_valid := true;
    ctx_slot := s;
    ctx_session := sender[s] + 1;
    sender[s] := sender[s] + 1;
    verdict_seen[s] := false;
  end;

  ruleset d: description_t do
    rule "verdict request"
      !draining & !vrd_valid
    ==>
    begin
      vrd_valid := true;
      vrd_slot := s;
      vrd_description := d;
      vrd_behind := installs_ahead(s);
      if !verdict_seen[s] then
        verdict_seen[s] := true;
        verdict_description[s][sender[s]] := d;
      endif;
      if vrd_behind = 0 then
        apply_verdict();
      endif;
    end;
  endruleset;
endruleset;

rule "install enters"
  ctx_valid & queue_count < QUEUE_DEPTH & !queue_holds(ctx_slot) & !buffer_holds(ctx_slot)
  & !(engine_busy & engine_slot = ctx_slot)
==>
begin
  key[ctx_slot] := ctx_session;
  queue[queue_count].kind := INSTALL;
  queue[queue_count].slot := ctx_slot;
  queue[queue_count].session := ctx_session;
  undefine queue[queue_count].start;
  undefine queue[queue_count].length;
  undefine queue[queue_count].after_verdict;
  queue_count := queue_count + 1;
  ctx_valid := false;
  undefine ctx_slot;
  undefine ctx_session;
end;

-- Alert engine, one job at a time, oldest buffer first

function oldest(): buffer_t;
begin
  if buffer[turn].step != FREE then
    return turn;
  endif;
  return 1 - turn;
end;

function waits_for_engine(b: buffer_t): boolean;
begin
  return buffer[b].step != FREE & buffer[b].engine_needed & !buffer[b].engine_done;
end;

rule "engine starts"
  !engine_busy & exists b: buffer_t do waits_for_engine(b) end
==>
begin
  engine_busy := true;
  if waits_for_engine(oldest()) then
    engine_buffer := oldest();
  else
    engine_buffer := 1 - oldest();
  endif;
  engine_slot := buffer[engine_buffer].slot;
  engine_key_read := false;
  undefine engine_key;
end;

rule "engine reads the key"
  engine_busy & !engine_key_read
==>
begin
  engine_key_read := true;
  engine_key := key[engine_slot];
end;

rule "engine done"
  engine_busy & engine_key_read
==>
var
  b: buffer_t;
begin
  b := engine_buffer;
  if !waits_for_engine(b) then
    error "engine result for a buffer that does not expect it";
  endif;
  if buffer[b].alert & engine_key != buffer[b].session then
    error "alert sealed under another session's key";
  endif;
  buffer[b].engine_done := true;
  if buffer[b].step = WAIT_ENGINE then
    buffer[b].step := SEND_SEGMENT;
  elsif buffer[b].step = DRAIN then
    undefine buffer[b];
    buffer[b].step := FREE;
  endif;
  engine_busy := false;
  undefine engine_buffer;
  undefine engine_slot;
  undefine engine_key_read;
  undefine engine_key;
end;

-- Replay in diversion order

rule "replay sends"
  buffer[oldest()].step = SEND_SEGMENT | buffer[oldest()].step = SEND_ALERT | buffer[oldest()].step = SEND_RESET
==>
var
  b: buffer_t;
  s: slot_t;
begin
  b := oldest();
  s := buffer[b].slot;
  switch buffer[b].step
  case SEND_SEGMENT:
    if buffer[b].cut then
      emit(s, buffer[b].session, CUT_SENT);
      if buffer[b].alert then
        buffer[b].step := SEND_ALERT;
      else
        buffer[b].step := SEND_RESET;
      endif;
    else
      emit(s, buffer[b].session, OPEN);
      if DISCARD_WAIT = 1 & buffer[b].engine_needed & !buffer[b].engine_done then
        buffer[b].step := DRAIN;
      else
        undefine buffer[b];
        buffer[b].step := FREE;
      endif;
    endif;
  case SEND_ALERT:
    if buffer[b].description != verdict_description[s][buffer[b].session] then
      error "alert carries another verdict's description";
    endif;
    if buffer[b].alert_seq != (base(buffer[b].session) + boundary(0)) % SEQ_MOD
       & buffer[b].alert_seq != (base(buffer[b].session) + boundary(1)) % SEQ_MOD
       & buffer[b].alert_seq != (base(buffer[b].session) + boundary(2)) % SEQ_MOD then
      error "alert placed off a record boundary";
    endif;
    emit(s, buffer[b].session, ALERT_SENT);
    buffer[b].step := SEND_RESET;
  case SEND_RESET:
    emit(s, buffer[b].session, RESET_SENT);
    if DISCARD_WAIT = 1 & buffer[b].engine_needed & !buffer[b].engine_done then
      buffer[b].step := DRAIN;
    else
      undefine buffer[b];
      buffer[b].step := FREE;
    endif;
  endswitch;
end;

rule "core reset"
  !draining
==>
begin
  core_reset();
end;

-- Stop new requests; a stuck protocol then shows as a deadlock
function drained(): boolean;
begin
  return queue_count = 0 & !ctx_valid & !vrd_valid & !engine_busy
         & forall b: buffer_t do buffer[b].step = FREE end;
end;

rule "stop requests"
  !draining & !drained()
==>
begin
  draining := true;
end;

rule "requests resume"
  draining & drained()
==>
begin
  draining := false;
end;
