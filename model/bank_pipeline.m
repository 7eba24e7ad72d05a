-- one bank, one clock rule per cycle. two stops send requests, and stop s
-- gets its flits on result port s. stop 1 is the home's own stop and port 1
-- its local port, which a lookup from stop 0 may issue without while the
-- port is blocked; such a lookup is retried if it would send on port 1
-- without a credit there.
-- lines 0 and 1 share set 0 and evict each other from its one way. line 2
-- is alone in set 1 and is only read by stop 0, which is enough to keep a
-- second row in the PUT. requests come in rounds of three, and a round
-- starts when the last one has drained.
-- FAULT selects a planted fault for make faults, 0 in every real run.

const
  STOPS : 2;
  LINES : 3;
  SETS : 2;
  QUEUE_DEPTH : 2;
  PUT_ENTRIES : 4;
  RECORD_CAP : 2;
  RESULT_CREDITS : 2;
  REQUESTS : 3;
  FAULT : 0;
  LOCAL : 1;

type
  stop_t : 0..STOPS-1;
  line_t : 0..LINES-1;
  set_t : 0..SETS-1;
  entry_t : 0..PUT_ENTRIES-1;
  queue_t : 0..QUEUE_DEPTH-1;
  credit_t : 0..RESULT_CREDITS;

  opcode_t : enum { READ_SHARED, READ_UNIQUE, EVICT, BINV_ACK };
  state_t : enum { INVALID, SHARED, EXCLUSIVE, DOWNGRADED };
  kind_t : enum { ROW, EVICTION };

  stop_set_t : array [stop_t] of boolean;
  stop_credits_t : array [stop_t] of credit_t;

  -- tag and sharers are held at zero in an invalid row
  row_t : record
    state : state_t;
    line : line_t;
    sharers : stop_set_t;
  end;

  lookup_t : record
    opcode : opcode_t;
    stop : stop_t;
    line : line_t;
    row : row_t;
    snooped : stop_set_t;
    held : boolean;
  end;

  -- a row entry holds the newest row of its set, a record the victim line
  -- with its remaining sharers and the ports that still owe a BACK_INV
  entry_r : record
    kind : kind_t;
    set : set_t;
    row : row_t;
    dirty : boolean;
    line : line_t;
    sharers : stop_set_t;
    owed : stop_set_t;
  end;

var
  -- dispatch registers (top) and lookup queue
  lane : array [0..1] of lookup_t;
  lane_full : array [0..1] of boolean;
  lookup_credits : 0..QUEUE_DEPTH;
  queue : array [queue_t] of lookup_t;
  queue_count : 0..QUEUE_DEPTH;

  -- stage registers 3 to 5; a drain write also occupies stage 3
  stage : array [3..5] of lookup_t;
  stage_full : array [3..5] of boolean;
  drain_entry : 0..PUT_ENTRIES;
  drain_set : set_t;
  drain_row : row_t;
  result_ports : stop_set_t;

  sram : array [set_t] of row_t;
  reference : array [set_t] of row_t;

  entries : array [entry_t] of entry_r;
  entry_used : array [entry_t] of boolean;
  entries_reserved : 0..PUT_ENTRIES;

  credits : array [stop_t] of credit_t;
  credits_reserved : array [stop_t] of credit_t;
  top_buffer : array [stop_t] of credit_t;

  -- the record whose BACK_INVs are being sent, and whether it has waited
  -- long enough to be urgent
  staging : 0..PUT_ENTRIES;
  urgent : boolean;

  -- the top has held every port 1 credit for a while, and has not yet
  -- returned them all
  local_blocked : boolean;

  acks_owed : array [stop_t] of array [line_t] of 0..RECORD_CAP;
  budget : 0..REQUESTS;
  in_flight : 0..10;

-- functions

function set_of(l : line_t) : set_t;
begin
  return (l = 2 ? 1 : 0);
end;

function none(s : stop_set_t) : boolean;
begin
  for i : stop_t do
    if s[i] then return false; endif;
  endfor;
  return true;
end;

function empty_set() : stop_set_t;
var s : stop_set_t;
begin
  for i : stop_t do s[i] := false; endfor;
  return s;
end;

function invalid_row() : row_t;
var r : row_t;
begin
  r.state := INVALID;
  r.line := 0;
  r.sharers := empty_set();
  return r;
end;

function is_request(l : lookup_t) : boolean;
begin
  return l.opcode != BINV_ACK;
end;

function entries_free() : 0..PUT_ENTRIES;
var n : 0..PUT_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !entry_used[e] then n := n + 1; endif;
  endfor;
  return n;
end;

-- the cap must leave one lookup's two entries besides the records, because
-- an ack can queue behind a request that waits for them
function record_cap() : 0..PUT_ENTRIES;
begin
  return (FAULT = 9 ? PUT_ENTRIES - 1 : RECORD_CAP);
end;

function records_in_use() : 0..PUT_ENTRIES;
var n : 0..PUT_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry_used[e] & entries[e].kind = EVICTION then n := n + 1; endif;
  endfor;
  return n;
end;

function staging_owes(p : stop_t) : boolean;
begin
  return staging != PUT_ENTRIES & entries[staging].owed[p];
end;

function row_entry(s : set_t) : 0..PUT_ENTRIES;
begin
  for e : entry_t do
    if entry_used[e] & entries[e].kind = ROW & entries[e].set = s then return e; endif;
  endfor;
  return PUT_ENTRIES;
end;

function free_entry() : 0..PUT_ENTRIES;
begin
  for e : entry_t do
    if !entry_used[e] then return e; endif;
  endfor;
  return PUT_ENTRIES;
end;

-- older lookup to the same set that has read its row but not yet inserted
function set_busy(s : set_t) : boolean;
begin
  if FAULT = 1 then return false; endif;
  for i : 3..5 do
    if stage_full[i] & is_request(stage[i]) & set_of(stage[i].line) = s then return true; endif;
  endfor;
  return false;
end;

-- issue and send decide on the state at the start of the cycle, so a
-- lookup and a BACK_INV can count the same credit
function credits_ready(unreserved : credit_t; urgent_owed : boolean) : boolean;
begin
  return unreserved >= (urgent_owed ? 2 : 1);
end;

function binv_ready(unreserved : credit_t) : boolean;
begin
  return unreserved >= (urgent | FAULT = 10 ? 1 : 2);
end;

-- a lookup needs a credit on the ring port, and on the local port unless the
-- port is blocked and the lookup comes from stop 0; every answer to stop 1
-- leaves on the local port
function may_issue(l : lookup_t; unreserved : stop_credits_t; urgent_owed : stop_set_t) : boolean;
begin
  if !is_request(l) then return true; endif;
  if entries_free() < entries_reserved + 2 then return false; endif;
  for p : stop_t do
    if FAULT != 2 & (p != LOCAL | l.stop = LOCAL | !local_blocked)
       & !credits_ready(unreserved[p], urgent_owed[p]) then
      return false;
    endif;
  endfor;
  return !set_busy(set_of(l.line));
end;

procedure send_flit(p : stop_t);
begin
  assert credits[p] > 0 "result sent without a credit";
  assert top_buffer[p] < RESULT_CREDITS "result buffer overflow";
  credits[p] := credits[p] - 1;
  top_buffer[p] := top_buffer[p] + 1;
end;

procedure insert_row(s : set_t; r : row_t; var used : 0..2);
var e : 0..PUT_ENTRIES;
begin
  e := row_entry(s);
  if e = PUT_ENTRIES then
    e := free_entry();
    assert e != PUT_ENTRIES "PUT overflow";
    entry_used[e] := true;
    undefine entries[e];
    entries[e].kind := ROW;
    entries[e].set := s;
    used := used + 1;
  endif;
  entries[e].row := r;
  if FAULT != 5 | used > 0 then
    entries[e].dirty := true;
  endif;
end;

-- result stage: next state, PUT insert, result flits
procedure finish(l : lookup_t);
var r : row_t;
    s : set_t;
    hit : boolean;
    used : 0..2;
    snooped : stop_set_t;
    e : 0..PUT_ENTRIES;
    done : boolean;
    retry : boolean;
    local_sent : boolean;
begin
  s := set_of(l.line);
  r := l.row;

  if l.opcode = BINV_ACK then
    done := false;
    for i : entry_t do
      if !done & entry_used[i] & entries[i].kind = EVICTION & entries[i].line = l.line
         & entries[i].sharers[l.stop] & !entries[i].owed[l.stop] then
        done := true;
        if FAULT != 6 then
          entries[i].sharers[l.stop] := false;
        endif;
        if none(entries[i].sharers) then
          entry_used[i] := false;
          undefine entries[i];
        endif;
      endif;
    endfor;
    assert done "acknowledgement matches no record";
    in_flight := in_flight - 1;
    return;
  endif;

  assert r = reference[s] "lookup saw a stale directory row";
  hit := r.state != INVALID & r.line = l.line;
  snooped := l.snooped;
  snooped[l.stop] := false;
  used := 0;

  switch l.opcode
  case EVICT:
    if hit then
      r.sharers[l.stop] := false;
      if none(r.sharers) then r := invalid_row(); endif;
    endif;
    snooped := empty_set();

  case READ_SHARED:
    if hit then
      if (r.state = EXCLUSIVE & !r.sharers[l.stop]) | r.state = DOWNGRADED then
        for p : stop_t do
          if r.sharers[p] & p != l.stop then snooped[p] := true; endif;
        endfor;
        r.state := DOWNGRADED;
      else
        r.state := SHARED;
      endif;
      r.sharers[l.stop] := true;
    endif;

  case READ_UNIQUE:
    if hit then
      for p : stop_t do
        if r.sharers[p] & p != l.stop then snooped[p] := true; endif;
      endfor;
      r.state := EXCLUSIVE;
      r.sharers := empty_set();
      r.sharers[l.stop] := true;
    endif;
  endswitch;

  -- retry at the record cap, or for a flit to the local port that the lookup
  -- holds no credit for: no directory change
  retry := !hit & l.opcode != EVICT & r.state != INVALID & records_in_use() >= record_cap();
  if l.opcode != EVICT & !l.held
     & (snooped[LOCAL] | (!hit & r.state != INVALID & r.sharers[LOCAL])) then
    retry := true;
  endif;
  if retry then
    r := l.row;
    snooped := empty_set();
  elsif !hit & l.opcode != EVICT then
    if r.state != INVALID then
      e := free_entry();
      assert e != PUT_ENTRIES "PUT overflow";
      entry_used[e] := true;
      undefine entries[e];
      entries[e].kind := EVICTION;
      entries[e].set := s;
      entries[e].line := r.line;
      entries[e].sharers := r.sharers;
      entries[e].owed := r.sharers;
      used := used + 1;
    endif;
    r.state := (l.opcode = READ_SHARED ? SHARED : EXCLUSIVE);
    r.line := l.line;
    r.sharers := empty_set();
    r.sharers[l.stop] := true;
  endif;

  if r != l.row then
    insert_row(s, r, used);
  endif;
  reference[s] := r;

  -- unused reservations go back
  assert used <= 2 "lookup used more PUT entries than it reserved";
  entries_reserved := entries_reserved - 2;

  send_flit(l.stop);
  result_ports[l.stop] := true;
  local_sent := (l.stop = LOCAL);
  for p : stop_t do
    if snooped[p] then
      send_flit(p);
      result_ports[p] := true;
      local_sent := local_sent | (p = LOCAL);
    endif;
  endfor;
  assert !local_sent | l.held "local flit without a local credit";
  for p : stop_t do
    if p != LOCAL | l.held then
      credits_reserved[p] := credits_reserved[p] - 1;
    endif;
  endfor;
  in_flight := in_flight - 1;
end;

startstate
begin
  undefine lane;
  for i : 0..1 do lane_full[i] := false; endfor;
  lookup_credits := QUEUE_DEPTH;
  undefine queue;
  queue_count := 0;
  undefine stage;
  for i : 3..5 do stage_full[i] := false; endfor;
  drain_entry := PUT_ENTRIES;
  undefine drain_set;
  undefine drain_row;
  result_ports := empty_set();
  for s : set_t do
    sram[s] := invalid_row();
    reference[s] := invalid_row();
  endfor;
  undefine entries;
  for e : entry_t do entry_used[e] := false; endfor;
  entries_reserved := 0;
  for p : stop_t do
    credits[p] := RESULT_CREDITS;
    credits_reserved[p] := 0;
    top_buffer[p] := 0;
    for l : line_t do acks_owed[p][l] := 0; endfor;
  endfor;
  staging := PUT_ENTRIES;
  urgent := false;
  local_blocked := false;
  budget := REQUESTS;
  in_flight := 0;
end;

-- top: dispatch registers, result buffers, acknowledgements

ruleset i : 0..1; o : opcode_t; p : stop_t; l : line_t do
  rule "dispatch"
    !lane_full[i] & (i = 0 | lane_full[0]) & lookup_credits > 0
    & (o = BINV_ACK ? acks_owed[p][l] > 0 : budget > 0)
    & (l != 2 | (o = READ_SHARED & p = 0))
  ==>
  begin
    lookup_credits := lookup_credits - 1;
    lane[i].opcode := o;
    lane[i].stop := p;
    lane[i].line := l;
    undefine lane[i].row;
    undefine lane[i].snooped;
    undefine lane[i].held;
    lane_full[i] := true;
    if o = BINV_ACK then
      acks_owed[p][l] := acks_owed[p][l] - 1;
    else
      budget := budget - 1;
      in_flight := in_flight + 1;
    endif;
  end;
endruleset;

ruleset p : stop_t do
  rule "top sends result"
    top_buffer[p] > 0
  ==>
  begin
    top_buffer[p] := top_buffer[p] - 1;
    credits[p] := credits[p] + 1;
  end;
endruleset;

-- one clock edge; with hurry the staged record turns urgent at this edge, and
-- with block the local port turns blocked once the top holds all its
-- credits, which both stand for any wait limit

ruleset hurry : boolean; block : boolean do
rule "clock"
  (lane_full[0] | queue_count > 0 | stage_full[3] | stage_full[4] | stage_full[5]
   | drain_entry != PUT_ENTRIES
   | exists e : entry_t do entry_used[e] & (entries[e].kind = EVICTION | entries[e].dirty) endexists
   | exists e : entry_t do entry_used[e] & entries[e].kind = ROW endexists)
  & (!hurry | (staging != PUT_ENTRIES & !urgent))
  & (!block | (!local_blocked & top_buffer[LOCAL] = RESULT_CREDITS))
==>
var next3 : lookup_t;
    full3 : boolean;
    found : lookup_t;
    e : 0..PUT_ENTRIES;
    result_ports : stop_set_t;
    n : 0..QUEUE_DEPTH;
    unreserved : stop_credits_t;
    urgent_owed : stop_set_t;
begin
  for p : stop_t do
    unreserved[p] := credits[p] - credits_reserved[p];
    urgent_owed[p] := urgent & staging_owes(p);
  endfor;

  -- sram access of this cycle: the drain write chosen at the last edge
  if drain_entry != PUT_ENTRIES then
    sram[drain_set] := drain_row;
  endif;

  -- PUT search and forward (stage 4 to 5), ahead of this edge's inserts
  if stage_full[4] then
    found := stage[4];
    e := row_entry(set_of(found.line));
    if e != PUT_ENTRIES then
      found.row := entries[e].row;
    endif;
    found.snooped := empty_set();
    for i : entry_t do
      if entry_used[i] & entries[i].kind = EVICTION & entries[i].line = found.line then
        for p : stop_t do
          if entries[i].sharers[p] then found.snooped[p] := true; endif;
        endfor;
      endif;
    endfor;
  endif;

  -- result stage (stage 5 to 6)
  result_ports := empty_set();
  if stage_full[5] then
    finish(stage[5]);
  endif;

  -- back-invalidations of the staged record on a port the result stage left free
  if staging != PUT_ENTRIES then
    e := staging;
    for p : stop_t do
      if entries[e].owed[p] & !result_ports[p] & binv_ready(unreserved[p]) then
        send_flit(p);
        entries[e].owed[p] := false;
        acks_owed[p][entries[e].line] := acks_owed[p][entries[e].line] + 1;
        in_flight := in_flight + 1;
      endif;
    endfor;
    if none(entries[e].owed) then
      staging := PUT_ENTRIES;
      urgent := false;
    elsif hurry then
      urgent := true;
    endif;
  endif;
  if staging = PUT_ENTRIES then
    for i : entry_t do
      if staging = PUT_ENTRIES & entry_used[i] & entries[i].kind = EVICTION & !none(entries[i].owed) then
        staging := i;
      endif;
    endfor;
  endif;

  -- a written entry stays searchable until the lookups that read the old
  -- row have searched
  if drain_entry != PUT_ENTRIES then
    drain_entry := PUT_ENTRIES;
    undefine drain_set;
    undefine drain_row;
  endif;
  for i : entry_t do
    if entry_used[i] & entries[i].kind = ROW & !entries[i].dirty
       & !(stage_full[3] & set_of(stage[3].line) = entries[i].set)
       & !(stage_full[4] & set_of(stage[4].line) = entries[i].set) then
      entry_used[i] := false;
      undefine entries[i];
    endif;
  endfor;

  -- issue from the queue head into stage 3, else a drain write
  full3 := false;
  if queue_count > 0 then
    if may_issue(queue[0], unreserved, urgent_owed) then
      next3 := queue[0];
      full3 := true;
      for j : queue_t do
        if j + 1 < queue_count then queue[j] := queue[j + 1]; endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      lookup_credits := lookup_credits + 1;
      next3.held := false;
      if is_request(next3) then
        entries_reserved := entries_reserved + 2;
        next3.held := credits_ready(unreserved[LOCAL], urgent_owed[LOCAL]);
        for p : stop_t do
          if p != LOCAL | next3.held then
            credits_reserved[p] := credits_reserved[p] + 1;
          endif;
        endfor;
      endif;
    endif;
  endif;
  if !full3 then
    for i : entry_t do
      if drain_entry = PUT_ENTRIES & entry_used[i] & entries[i].kind = ROW & entries[i].dirty then
        drain_entry := i;
        drain_set := entries[i].set;
        drain_row := entries[i].row;
        entries[i].dirty := false;
        if FAULT = 8 then
          entry_used[i] := false;
          undefine entries[i];
        endif;
      endif;
    endfor;
  endif;

  -- shift stages
  stage_full[5] := stage_full[4];
  if stage_full[4] then stage[5] := found; else undefine stage[5]; endif;
  stage_full[4] := stage_full[3];
  if stage_full[3] then
    stage[4] := stage[3];
    stage[4].row := sram[set_of(stage[3].line)];
  else
    undefine stage[4];
  endif;
  stage_full[3] := full3;
  if full3 then stage[3] := next3; else undefine stage[3]; endif;

  if block then
    local_blocked := true;
  elsif top_buffer[LOCAL] = 0 then
    local_blocked := false;
  endif;

  -- dispatch registers into the queue, two writes a cycle
  for i : 0..1 do
    if lane_full[i] then
      assert queue_count < QUEUE_DEPTH "lookup queue overflow";
      n := queue_count;
      queue[n] := lane[i];
      queue_count := n + 1;
      lane_full[i] := false;
      undefine lane[i];
    endif;
  endfor;
end;
endruleset;

-- new work once the bank has drained

rule "start again"
  budget = 0 & in_flight = 0 & !lane_full[0] & queue_count = 0
  & !stage_full[3] & !stage_full[4] & !stage_full[5] & drain_entry = PUT_ENTRIES
  & forall e : entry_t do !entry_used[e] endforall
  & forall p : stop_t do top_buffer[p] = 0 endforall
==>
begin
  budget := REQUESTS;
end;

invariant "reservations within the PUT"
  entries_reserved + (PUT_ENTRIES - entries_free()) <= PUT_ENTRIES + 2;

invariant "reservations within the credits"
  forall p : stop_t do credits_reserved[p] <= credits[p] endforall;

invariant "staged record owes a BACK_INV"
  staging = PUT_ENTRIES
  | (entry_used[staging] & entries[staging].kind = EVICTION & !none(entries[staging].owed));

invariant "records within the cap"
  records_in_use() <= record_cap();

invariant "every lookup accounted for"
  in_flight = (lane_full[0] ? 1 : 0) + (lane_full[1] ? 1 : 0) + queue_count
              + (stage_full[3] ? 1 : 0) + (stage_full[4] ? 1 : 0) + (stage_full[5] ? 1 : 0)
              + (acks_owed[0][0] + acks_owed[0][1] + acks_owed[0][2])
              + (acks_owed[1][0] + acks_owed[1][1] + acks_owed[1][2]);

invariant "lookup credits match the queue"
  lookup_credits + queue_count
  + (lane_full[0] ? 1 : 0) + (lane_full[1] ? 1 : 0) = QUEUE_DEPTH;
