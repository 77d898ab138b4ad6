-- Record-state pipeline

const
  SLOTS: 2;
  DIST_MAX: 6;
  WB_DEPTH: 2;
  HISTORY_DEPTH: 3;
  WAIT_MAX: 8;

  -- Checks run: data follows stored states, order follows the verdict and install ghosts
  CHECK_DATA: 1;
  CHECK_ORDER: 1;
  CHECK_DEADLOCK: 1;
  CHECK_WAIT: 1;

  -- Longest segment in beats, and whether a beat can hold two headers
  MAX_BEATS: 3;
  TWO_HEADERS: 1;

  -- Forward of written states: 0 none, 1 snoop into read data, 2 history of recent writes
  WRITTEN_FORWARD: 1;

  -- Ingress holds a new segment of the slot that a waiting install names
  INGRESS_HOLD: 1;

  -- Cut stage sees the previous cycle's cut by slot compare
  CUT_FORWARD: 1;

type
  slot_t: 0..SLOTS-1;
  dist_t: 0..DIST_MAX;
  stage_t: 0..5;
  buffer_t: 0..1;
  wb_index_t: 0..WB_DEPTH-1;
  wb_count_t: 0..WB_DEPTH;
  history_index_t: 1..HISTORY_DEPTH;
  outcome_t: enum { FREE, SEE_VERDICT, SEE_CLEAN };
  event_t: enum { NO_EVENT, VERDICT_ACCEPTED, INSTALL_ACCEPTED, INSTALL_ENTERED };
  mode_t: enum { PASS, DROP, DIVERT };
  buffer_state_t: enum { BUF_FREE, BUF_FILL, BUF_REPLAY };

  -- age and carried are kept only on first beats before the tracker takes them
  beat_t: record
    valid: boolean;
    slot: slot_t;
    first: boolean;
    last: boolean;
    install: boolean;
    age: dist_t;
    carried: dist_t;
    read_done: boolean;
    outcome: outcome_t;
    extra_done: boolean;
    at_cut: boolean;
  end;

  value_t: record
    valid: boolean;
    slot: slot_t;
    dist: dist_t;
  end;

  history_entry_t: record
    valid: boolean;
    slot: slot_t;
    dist: dist_t;
  end;

  buffer_entry_t: record
    state: buffer_state_t;
    slot: slot_t;
  end;

var
  stage: array [stage_t] of beat_t;
  tracker_out: value_t;
  sram: array [slot_t] of dist_t;
  wb: array [wb_index_t] of value_t;
  wb_count: wb_count_t;
  history: array [history_index_t] of history_entry_t;

  pending: array [slot_t] of boolean;
  closed: array [slot_t] of boolean;
  cut_valid: boolean;
  cut_slot: slot_t;

  cut_mode: mode_t;
  cut_buffer: buffer_t;
  buffer: array [buffer_t] of buffer_entry_t;
  turn: buffer_t;

  ingress_left: 0..2;
  ingress_slot: slot_t;
  ingress_bubble: boolean;

  ctx_valid: boolean;
  ctx_slot: slot_t;
  ctx_ready: boolean;
  vrd_valid: boolean;
  vrd_slot: slot_t;
  vrd_behind: 0..2;
  install_wait: 0..WAIT_MAX;

  draining: boolean;
  last_event: array [slot_t] of event_t;
  cut_done: array [slot_t] of boolean;

-- Helpers

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure bump(var d: dist_t);
begin
  if d < DIST_MAX then
    d := d + 1;
  endif;
end;

function slot_in_flight(s: slot_t): boolean;
begin
  for i: stage_t do
    if stage[i].valid & stage[i].slot = s then
      return true;
    endif;
  endfor;
  return ingress_left > 0 & ingress_slot = s;
end;

function drained(): boolean;
begin
  for i: stage_t do
    if stage[i].valid then
      return false;
    endif;
  endfor;
  for b: buffer_t do
    if buffer[b].state != BUF_FREE then
      return false;
    endif;
  endfor;
  return !ctx_valid & !vrd_valid & wb_count = 0 & ingress_left = 0 & !cut_valid;
end;

function slot_held(s: slot_t): boolean;
begin
  for b: buffer_t do
    if buffer[b].state != BUF_FREE & buffer[b].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- Installs of the slot that have not cleared the flags yet
function installs_ahead(s: slot_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if ctx_valid & ctx_slot = s then
    count := count + 1;
  endif;
  for i: stage_t do
    if stage[i].valid & stage[i].install & stage[i].slot = s & !stage[i].at_cut then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function install_can_enter(): boolean;
begin
  return ctx_valid & ingress_left = 0 & !ingress_bubble
         & !slot_in_flight(ctx_slot) & !slot_held(ctx_slot);
end;

function buffer_replaying(): boolean;
begin
  for b: buffer_t do
    if buffer[b].state = BUF_REPLAY then
      return true;
    endif;
  endfor;
  return false;
end;

-- Cut stage decision for a first beat, from the flags and the cut forward
function seen_closed(s: slot_t): boolean;
begin
  return closed[s] | (CUT_FORWARD = 1 & cut_valid & cut_slot = s);
end;

function wants_buffer(): boolean;
begin
  return stage[5].valid & stage[5].first & !stage[5].install & !stage[5].at_cut
         & pending[stage[5].slot] & !seen_closed(stage[5].slot);
end;

function freeze_all(stall: 0..2): boolean;
begin
  return stall = 2 | (wants_buffer() & buffer[turn].state != BUF_FREE);
end;

function front_stall(stall: 0..2): boolean;
begin
  return stall = 1;
end;

-- Forward at the tracker input, newest first
function forward_value(s: slot_t; carried: dist_t): dist_t;
begin
  if stage[5].valid & tracker_out.valid & tracker_out.slot = s then
    return tracker_out.dist;
  endif;
  for k: wb_index_t do
    if WB_DEPTH - 1 - k < wb_count then
      if wb[WB_DEPTH - 1 - k].slot = s then
        return wb[WB_DEPTH - 1 - k].dist;
      endif;
    endif;
  endfor;
  if WRITTEN_FORWARD = 2 then
    for h: history_index_t do
      if history[h].valid & history[h].slot = s then
        return history[h].dist;
      endif;
    endfor;
  endif;
  return carried;
end;

-- Ingress acceptance moves every stored value of the slot one transaction back
procedure age_slot(s: slot_t);
begin
  if CHECK_DATA = 0 then
    return;
  endif;
  bump(sram[s]);
  for k: wb_index_t do
    if k < wb_count then
      if wb[k].slot = s then
        bump(wb[k].dist);
      endif;
    endif;
  endfor;
  if tracker_out.valid & tracker_out.slot = s then
    bump(tracker_out.dist);
  endif;
  for h: history_index_t do
    if history[h].valid & history[h].slot = s then
      bump(history[h].dist);
    endif;
  endfor;
  for i: stage_t do
    if stage[i].valid & stage[i].slot = s & stage[i].first & !isundefined(stage[i].age) then
      bump(stage[i].age);
      if stage[i].read_done then
        bump(stage[i].carried);
      endif;
    endif;
  endfor;
end;

procedure record_write(s: slot_t; d: dist_t);
begin
  sram[s] := d;
  if WRITTEN_FORWARD = 1 then
    for i: 2..4 do
      if stage[i].valid & stage[i].first & !stage[i].install & stage[i].slot = s & !isundefined(stage[i].age) then
        stage[i].carried := d;
      endif;
    endfor;
  endif;
  if WRITTEN_FORWARD = 2 then
    for h: history_index_t do
      if h < HISTORY_DEPTH then
        history[HISTORY_DEPTH + 1 - h] := history[HISTORY_DEPTH - h];
      endif;
    endfor;
    history[1].valid := true;
    history[1].slot := s;
    history[1].dist := d;
  endif;
end;

procedure age_history();
begin
  if WRITTEN_FORWARD = 2 then
    for h: history_index_t do
      if h < HISTORY_DEPTH then
        history[HISTORY_DEPTH + 1 - h] := history[HISTORY_DEPTH - h];
      endif;
    endfor;
    undefine history[1];
    history[1].valid := false;
  endif;
end;

-- One clock cycle

procedure clock(ingress: 0..8; stall: 0..2; cut: boolean);
var
  frozen: boolean;
  front: boolean;
  read_now: boolean;
  wrote: boolean;
  s: slot_t;
  value: dist_t;
  next_cut_valid: boolean;
  next_cut_slot: slot_t;
  install_clear: boolean;
  install_slot: slot_t;
  tracker_next: value_t;
  new_beat: beat_t;
begin
  frozen := freeze_all(stall);
  front := !frozen & front_stall(stall);
  next_cut_valid := false;
  undefine next_cut_slot;
  install_clear := false;
  undefine install_slot;
  wrote := false;
  tracker_next := tracker_out;

  -- Decide at the cut stage
  if stage[5].valid & !stage[5].at_cut then
    s := stage[5].slot;
    if stage[5].install then
      install_clear := true;
      install_slot := s;
      stage[5].at_cut := true;
    else
      if stage[5].first then
        switch stage[5].outcome
        case SEE_VERDICT:
          if !(pending[s] | seen_closed(s)) then
            error "segment accepted after a verdict passed without it";
          endif;
        case SEE_CLEAN:
          if pending[s] | seen_closed(s) then
            error "segment accepted after an install saw the old flags";
          endif;
        else
        endswitch;
        if cut_done[s] & !seen_closed(s) then
          error "segment behind a cut segment was not dropped";
        endif;
        if seen_closed(s) then
          cut_mode := DROP;
          stage[5].at_cut := true;
        elsif pending[s] then
          if buffer[turn].state = BUF_FREE then
            cut_mode := DIVERT;
            cut_buffer := turn;
            buffer[turn].state := BUF_FILL;
            buffer[turn].slot := s;
            turn := 1 - turn;
            stage[5].at_cut := true;
          endif;
        else
          cut_mode := PASS;
          stage[5].at_cut := true;
        endif;
      else
        stage[5].at_cut := true;
      endif;
      if stage[5].at_cut & stage[5].last & cut_mode = DIVERT then
        if cut then
          next_cut_valid := true;
          next_cut_slot := s;
          cut_done[s] := true;
        endif;
        buffer[cut_buffer].state := BUF_REPLAY;
      endif;
      if stage[5].at_cut & stage[5].last then
        undefine cut_mode;
        undefine cut_buffer;
      endif;
    endif;
  endif;

  -- Run the tracker, forwarding into a first beat
  if !frozen & stage[4].valid then
    s := stage[4].slot;
    if stage[4].install then
      tracker_next.valid := true;
      tracker_next.slot := s;
      tracker_next.dist := stage[4].age;
    elsif stage[4].first & !isundefined(stage[4].age) then
      assert stage[4].age < DIST_MAX - 1 "distance range too small";
      value := forward_value(s, stage[4].carried);
      if CHECK_DATA = 1 & value != stage[4].age + 1 then
        error "segment tracked from a stale state";
      endif;
      tracker_next.valid := true;
      tracker_next.slot := s;
      tracker_next.dist := stage[4].age;
      undefine stage[4].age;
      undefine stage[4].carried;
    endif;
  endif;

  -- Use the state port: the read first, then the oldest write-back
  read_now := !frozen & !front & stage[1].valid & stage[1].first & !stage[1].install;
  if read_now then
    stage[1].carried := sram[stage[1].slot];
    stage[1].read_done := true;
  endif;

  if !read_now & wb_count > 0 then
    record_write(wb[0].slot, wb[0].dist);
    wrote := true;
    for k: wb_index_t do
      if k < WB_DEPTH - 1 then
        wb[k] := wb[k + 1];
      endif;
    endfor;
    undefine wb[WB_DEPTH - 1];
    wb[WB_DEPTH - 1].valid := false;
    wb_count := wb_count - 1;
  endif;

  if stage[5].valid & (stage[5].last | stage[5].install) & !stage[5].extra_done then
    stage[5].extra_done := true;
    if !read_now & !wrote then
      record_write(tracker_out.slot, tracker_out.dist);
      wrote := true;
    else
      if wb_count = WB_DEPTH then
        error "write-back buffer overflow";
      endif;
      wb[wb_count].valid := true;
      wb[wb_count].slot := tracker_out.slot;
      wb[wb_count].dist := tracker_out.dist;
      wb_count := wb_count + 1;
    endif;
  endif;

  if !wrote then
    age_history();
  endif;

  -- Update the flags, a verdict after the install's clear
  if cut_valid then
    closed[cut_slot] := true;
    pending[cut_slot] := false;
  endif;
  if install_clear then
    pending[install_slot] := false;
    closed[install_slot] := false;
    cut_done[install_slot] := false;
  endif;
  if vrd_valid & install_clear then
    if install_slot = vrd_slot & vrd_behind > 0 then
      vrd_behind := vrd_behind - 1;
    endif;
  endif;
  if vrd_valid & vrd_behind = 0 then
    if !closed[vrd_slot] then
      pending[vrd_slot] := true;
    endif;
    vrd_valid := false;
    undefine vrd_slot;
    undefine vrd_behind;
  endif;
  cut_valid := next_cut_valid;
  if next_cut_valid then
    cut_slot := next_cut_slot;
  else
    undefine cut_slot;
  endif;
  tracker_out := tracker_next;

  -- Raise the context port ready one cycle after an install entered
  ctx_ready := true;

  -- Count cycles an install waits only for segments of its slot
  if CHECK_WAIT = 1 & !frozen & !front then
    if ctx_valid & !slot_held(ctx_slot) & !(ingress_left > 0 & ingress_slot = ctx_slot)
       & exists i: stage_t do stage[i].valid & stage[i].slot = ctx_slot end then
      if install_wait = WAIT_MAX then
        error "install waits without bound behind segments of its slot";
      endif;
      install_wait := install_wait + 1;
    else
      install_wait := 0;
    endif;
  endif;

  -- Move the stages
  if front then
    stage[4].extra_done := true;
    clear_beat(stage[5]);
  elsif !frozen then
    stage[5] := stage[4];
    if stage[5].valid then
      stage[5].at_cut := false;
      stage[5].extra_done := false;
    endif;
    for i: 1..4 do
      stage[5 - i] := stage[4 - i];
    endfor;
    if stage[4].valid then
      stage[4].extra_done := false;
    endif;

    -- Accept at ingress
    clear_beat(new_beat);
    if ingress = 1 then
      new_beat.valid := true;
      new_beat.slot := ingress_slot;
      new_beat.first := false;
      new_beat.install := false;
      new_beat.last := ingress_left = 1;
      new_beat.extra_done := false;
      new_beat.at_cut := false;
      ingress_left := ingress_left - 1;
      if ingress_left = 0 then
        undefine ingress_slot;
      endif;
    elsif ingress = 2 then
      s := ctx_slot;
      age_slot(s);
      new_beat.valid := true;
      new_beat.slot := s;
      new_beat.first := true;
      new_beat.last := true;
      new_beat.install := true;
      new_beat.age := 0;
      new_beat.read_done := false;
      new_beat.extra_done := false;
      new_beat.at_cut := false;
      if last_event[s] = INSTALL_ACCEPTED then
        last_event[s] := INSTALL_ENTERED;
      endif;
      ctx_valid := false;
      undefine ctx_slot;
      ctx_ready := false;
      install_wait := 0;
    elsif ingress >= 3 then
      s := (ingress - 3) / 3;
      age_slot(s);
      new_beat.valid := true;
      new_beat.slot := s;
      new_beat.first := true;
      new_beat.install := false;
      new_beat.last := (ingress - 3) % 3 = 0;
      new_beat.age := 0;
      new_beat.read_done := false;
      new_beat.extra_done := false;
      new_beat.at_cut := false;
      switch last_event[s]
      case VERDICT_ACCEPTED:
        new_beat.outcome := SEE_VERDICT;
      case INSTALL_ENTERED:
        new_beat.outcome := SEE_CLEAN;
      else
        new_beat.outcome := FREE;
      endswitch;
      ingress_left := (ingress - 3) % 3;
      if ingress_left > 0 then
        ingress_slot := s;
      endif;
    endif;
    stage[0] := new_beat;
  endif;

  -- Forget the tracker output once no beat needs it
  if !stage[5].valid & !(stage[4].valid & (!stage[4].first | isundefined(stage[4].age))) then
    undefine tracker_out;
    tracker_out.valid := false;
  endif;

  -- Insert a bubble after a one-beat segment, held through stalls
  if !frozen & !front then
    ingress_bubble := ingress >= 3 & (ingress - 3) % 3 = 0;
  endif;

  if drained() then
    draining := false;
  endif;
end;

-- Which ingress choices this cycle allows
function ingress_allowed(ingress: 0..8; stall: 0..2): boolean;
var
  s: slot_t;
begin
  if freeze_all(stall) | front_stall(stall) then
    return ingress = 0;
  endif;
  if ingress = 0 then
    return ingress_left = 0;
  elsif ingress = 1 then
    return ingress_left > 0;
  elsif draining & ingress >= 3 then
    return false;
  elsif ingress = 1 then
    return ingress_left > 0;
  elsif ingress = 2 then
    return install_can_enter();
  else
    if (ingress - 3) / 3 >= SLOTS then
      return false;
    endif;
    s := (ingress - 3) / 3;
    if ingress_left > 0 | ingress_bubble | (ingress - 3) % 3 >= MAX_BEATS then
      return false;
    endif;
    if INGRESS_HOLD = 1 & ctx_valid & ctx_slot = s then
      return false;
    endif;
    return true;
  endif;
end;

function stall_allowed(stall: 0..2): boolean;
begin
  if draining & stall != 0 then
    return false;
  endif;
  if stall = 1 then
    return TWO_HEADERS = 1 & stage[4].valid & !stage[4].install & !stage[4].extra_done;
  elsif stall = 2 then
    return buffer_replaying();
  endif;
  return true;
end;

function cut_relevant(): boolean;
begin
  return stage[5].valid & !stage[5].at_cut & stage[5].last & !stage[5].install
         & (wants_buffer() | (!stage[5].first & cut_mode = DIVERT));
end;

startstate
begin
  for i: stage_t do
    clear_beat(stage[i]);
  endfor;
  undefine tracker_out;
  tracker_out.valid := false;
  for s: slot_t do
    sram[s] := 0;
    pending[s] := false;
    closed[s] := false;
    if CHECK_ORDER = 1 then
      last_event[s] := INSTALL_ENTERED;
    else
      last_event[s] := NO_EVENT;
    endif;
    cut_done[s] := false;
  endfor;
  for k: wb_index_t do
    undefine wb[k];
    wb[k].valid := false;
  endfor;
  wb_count := 0;
  for h: history_index_t do
    undefine history[h];
    history[h].valid := false;
  endfor;
  cut_valid := false;
  undefine cut_slot;
  undefine cut_mode;
  undefine cut_buffer;
  for b: buffer_t do
    buffer[b].state := BUF_FREE;
    undefine buffer[b].slot;
  endfor;
  turn := 0;
  ingress_left := 0;
  undefine ingress_slot;
  ingress_bubble := false;
  ctx_valid := false;
  undefine ctx_slot;
  ctx_ready := true;
  vrd_valid := false;
  undefine vrd_slot;
  undefine vrd_behind;
  install_wait := 0;
  draining := false;
end;

ruleset ingress: 0..8; stall: 0..2; cut: boolean do
  rule "clock"
    ingress_allowed(ingress, stall) & stall_allowed(stall) & (cut -> cut_relevant())
  ==>
  begin
    clock(ingress, stall, cut);
  end;
endruleset;

ruleset s: slot_t do
  rule "install request"
    !ctx_valid & ctx_ready & !draining
  ==>
  begin
    ctx_valid := true;
    ctx_slot := s;
    if CHECK_ORDER = 1 then
      last_event[s] := INSTALL_ACCEPTED;
    endif;
  end;

  rule "verdict request"
    !vrd_valid & !draining
  ==>
  begin
    vrd_valid := true;
    vrd_slot := s;
    vrd_behind := installs_ahead(s);
    if CHECK_ORDER = 1 then
      last_event[s] := VERDICT_ACCEPTED;
    endif;
    for i: stage_t do
      if stage[i].valid & stage[i].slot = s & stage[i].first & !stage[i].install then
        if !isundefined(stage[i].outcome) then
          if stage[i].outcome = SEE_CLEAN then
            stage[i].outcome := FREE;
          endif;
        endif;
      endif;
    endfor;
  end;
endruleset;

ruleset b: buffer_t do
  rule "replay ends"
    buffer[b].state = BUF_REPLAY & (buffer[1 - b].state = BUF_FREE | b = turn)
  ==>
  begin
    buffer[b].state := BUF_FREE;
    undefine buffer[b].slot;
  end;
endruleset;

invariant "state written back for an idle slot"
  forall s: slot_t do
    (!slot_in_flight(s) & forall k: wb_index_t do k >= wb_count | wb[k].slot != s end)
    -> sram[s] = 0
  end;

-- Stop new requests; a stuck pipeline then shows as a deadlock
rule "stop requests"
  CHECK_DEADLOCK = 1 & !draining & !drained()
==>
begin
  draining := true;
end;
