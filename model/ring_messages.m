-- three agents at other stops share line 0, homed at a fourth stop that has
-- no agent of its own. line 1 shares the one-way set and stands for other
-- traffic: it is allocated at the bank, so that line 0 is chosen as victim.
-- when line 1 has holders, its own eviction record holds record space until
-- it is released.

-- flits of the home reach each agent in the order the home sent them, and
-- the other flits in any order. an agent orders a snoop or BACK_INV against
-- its own read by arrival: before the grant it is older than the read, and
-- after the grant it is newer.

-- OTHER_HOLDERS: line 1 never has holders (0), always has (1), or either (2)
-- NUMBERS: values of the lookup number on the flits; 1 orders by the exact
-- lookup order, more lets the number wrap, and a lookup of another line can
-- take a number at any time
-- FAULT: a planted fault for make faults, 0 in every real run

const
  STOPS : 3;
  OTHER_HOLDERS : 1;
  RECORDS : 1;
  RING_FLITS : 3;
  FLITS : 8;
  HELD_FLITS : 9;
  SERIALS : 10;
  NUMBERS : 1;
  ACTIVE : 2;
  FAULT : 0;

type
  stop_t : scalarset(STOPS);
  line_t : 0..1;
  value_t : 0..1;
  count_t : 0..STOPS-1;
  slot_t : 0..FLITS-1;
  held_t : 0..HELD_FLITS-1;
  record_index_t : 0..RECORDS-1;
  serial_t : 0..SERIALS;
  number_t : 0..NUMBERS-1;

  opcode_t : enum {
    READ_SHARED, READ_UNIQUE, EVICT, BINV_ACK,
    RESULT_SHARED, RESULT_UNIQUE, RESULT_EVICT, RETRY, BACK_INV, SNOOP_ACK
  };

  -- DOWNGRADED (code 3) is a directory state only: shared, but a former
  -- owner may not have seen its downgrade yet
  cache_t : enum { INVALID, SHARED, EXCLUSIVE, DOWNGRADED };

  stop_set_t : array [stop_t] of boolean;

  -- all flits are for line 0, dest is undefined on flits to the home,
  -- serial is the place in the bank's order of the lookup that sent the
  -- flit, and number is the lookup number that the flit carries
  message_t : record
    opcode : opcode_t;
    dest : stop_t;
    src : stop_t;
    count : count_t;
    original : opcode_t;
    serial : serial_t;
    number : number_t;
  end;

  agent_t : record
    state : cache_t;
    data : value_t;
    request : opcode_t;
    unsent : boolean;
    looked_up : boolean;
    read_serial : serial_t;
    granted : boolean;
    grant_number : number_t;
    expected : count_t;
    acks : count_t;
  end;

  way_t : record
    state : cache_t;
    line : line_t;
    sharers : stop_set_t;
  end;

  record_t : record
    line : line_t;
    sharers : stop_set_t;
    owed : stop_set_t;
    serial : serial_t;
    number : number_t;
  end;

var
  agents : array [stop_t] of agent_t;
  memory : value_t;
  latest : value_t;

  ring : array [slot_t] of message_t;
  ring_count : 0..FLITS;
  inbox : array [stop_t] of array [slot_t] of message_t;
  inbox_count : array [stop_t] of 0..FLITS;
  held : array [held_t] of message_t;
  held_count : 0..HELD_FLITS;

  directory : way_t;
  records : array [record_index_t] of record_t;
  record_used : array [record_index_t] of boolean;
  lookup : message_t;
  lookup_full : boolean;
  outbox : array [stop_t] of message_t;
  outbox_full : array [stop_t] of boolean;
  serials_live : 0..SERIALS;
  counter : number_t;
  draining : boolean;
  other_held : boolean;

-- stop sets

function none(s : stop_set_t) : boolean;
begin
  for i : stop_t do
    if s[i] then return false; endif;
  endfor;
  return true;
end;

function popcount(s : stop_set_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : stop_t do
    if s[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function empty_set() : stop_set_t;
var s : stop_set_t;
begin
  for i : stop_t do s[i] := false; endfor;
  return s;
end;

-- flits

function make_message(opcode : opcode_t; dest : stop_t; src : stop_t) : message_t;
var m : message_t;
begin
  m.opcode := opcode;
  m.dest := dest;
  m.src := src;
  m.count := 0;
  m.original := READ_SHARED;
  m.serial := 0;
  m.number := 0;
  return m;
end;

function to_home(opcode : opcode_t; src : stop_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.opcode := opcode;
  m.src := src;
  m.count := 0;
  m.original := READ_SHARED;
  m.serial := 0;
  m.number := 0;
  return m;
end;

function back_inv(dest : stop_t; serial : serial_t; number : number_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.opcode := BACK_INV;
  m.dest := dest;
  m.count := 0;
  m.original := READ_SHARED;
  m.serial := serial;
  m.number := number;
  return m;
end;

function opcode_number(o : opcode_t) : 0..15;
var n : 0..15;
begin
  n := 0;
  for p : opcode_t do
    if p = o then return n; endif;
    n := n + 1;
  endfor;
  return n;
end;

-- stops are left out, because symmetry reduction permutes them
function message_key(m : message_t) : 0..1000000;
begin
  return (((opcode_number(m.opcode) * STOPS + m.count) * 4
           + (m.opcode = RETRY ? opcode_number(m.original) : 0)) * (SERIALS + 1) + m.serial) * NUMBERS + m.number;
end;

function home_bound(m : message_t) : boolean;
begin
  return m.opcode = READ_SHARED | m.opcode = READ_UNIQUE | m.opcode = EVICT | m.opcode = BINV_ACK;
end;

function is_snoop(m : message_t) : boolean;
begin
  if m.opcode != RESULT_SHARED & m.opcode != RESULT_UNIQUE then return false; endif;
  return m.src != m.dest;
end;

-- the planted faults 8 and 9 let the bank's flits pass each other
function ordered() : boolean;
begin
  return FAULT != 8 & FAULT != 9;
end;

-- flits in flight and flits held by agents are kept sorted, so that their
-- places in the arrays do not split states

procedure sort_ring();
var t : message_t;
begin
  for i : slot_t do
    for j : slot_t do
      if j + 1 < ring_count & message_key(ring[j]) > message_key(ring[j + 1]) then
        t := ring[j];
        ring[j] := ring[j + 1];
        ring[j + 1] := t;
      endif;
    endfor;
  endfor;
end;

procedure ring_put(m : message_t);
begin
  assert ring_count < FLITS "flit array overflow";
  ring[ring_count] := m;
  ring_count := ring_count + 1;
  sort_ring();
end;

procedure ring_take(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < ring_count then
      ring[j] := ring[j + 1];
    endif;
  endfor;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

procedure inbox_put(m : message_t);
begin
  assert inbox_count[m.dest] < FLITS "inbox overflow";
  inbox[m.dest][inbox_count[m.dest]] := m;
  inbox_count[m.dest] := inbox_count[m.dest] + 1;
end;

procedure inbox_take(s : stop_t);
begin
  for j : slot_t do
    if j + 1 < inbox_count[s] then
      inbox[s][j] := inbox[s][j + 1];
    endif;
  endfor;
  inbox_count[s] := inbox_count[s] - 1;
  undefine inbox[s][inbox_count[s]];
end;

-- a bank flit goes to the inbox of its agent, which keeps the order
procedure send_to_agent(m : message_t);
begin
  if ordered() then
    inbox_put(m);
  else
    ring_put(m);
  endif;
end;

function in_flight() : 0..FLITS * (STOPS + 1);
var n : 0..FLITS * (STOPS + 1);
begin
  n := ring_count;
  for s : stop_t do
    n := n + inbox_count[s];
  endfor;
  return n;
end;

procedure sort_held();
var t : message_t;
begin
  for i : held_t do
    for j : held_t do
      if j + 1 < held_count & message_key(held[j]) > message_key(held[j + 1]) then
        t := held[j];
        held[j] := held[j + 1];
        held[j + 1] := t;
      endif;
    endfor;
  endfor;
end;

procedure held_put(m : message_t);
begin
  assert held_count < HELD_FLITS "agent hold buffer overflow";
  held[held_count] := m;
  held_count := held_count + 1;
  sort_held();
end;

-- records

function record_key(i : record_index_t) : 0..1000000;
var k : 0..1000000;
begin
  if !record_used[i] then return 1000000; endif;
  k := records[i].line;
  for s : stop_t do
    k := k * 2 + (records[i].sharers[s] ? 1 : 0);
  endfor;
  for s : stop_t do
    k := k * 2 + (records[i].owed[s] ? 1 : 0);
  endfor;
  return (k * (SERIALS + 1) + records[i].serial) * NUMBERS + records[i].number;
end;

procedure sort_records();
var t : record_t;
    u : boolean;
begin
  for i : record_index_t do
    for j : record_index_t do
      if j + 1 < RECORDS & record_key(j) > record_key(j + 1) then
        t := records[j];
        u := record_used[j];
        records[j] := records[j + 1];
        record_used[j] := record_used[j + 1];
        records[j + 1] := t;
        record_used[j + 1] := u;
        if !record_used[j] then undefine records[j]; endif;
        if !record_used[j + 1] then undefine records[j + 1]; endif;
      endif;
    endfor;
  endfor;
end;

function records_in_use() : 0..RECORDS;
var n : 0..RECORDS;
begin
  n := 0;
  for i : record_index_t do
    if record_used[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function free_record() : 0..RECORDS;
begin
  for i : record_index_t do
    if !record_used[i] then return i; endif;
  endfor;
  return RECORDS;
end;

-- bank sequence numbers

-- only the order of the serials matters, so the live ones are renumbered
-- 1..n after every step. the hardware counter wraps instead.
procedure renumber();
var used : array [serial_t] of boolean;
    rank : array [serial_t] of serial_t;
    n : serial_t;
begin
  for v : serial_t do used[v] := false; endfor;
  for i : slot_t do
    if i < ring_count then used[ring[i].serial] := true; endif;
  endfor;
  for i : held_t do
    if i < held_count then used[held[i].serial] := true; endif;
  endfor;
  for s : stop_t do
    for i : slot_t do
      if i < inbox_count[s] then used[inbox[s][i].serial] := true; endif;
    endfor;
  endfor;
  for s : stop_t do
    if outbox_full[s] then used[outbox[s].serial] := true; endif;
  endfor;
  for i : record_index_t do
    if record_used[i] then used[records[i].serial] := true; endif;
  endfor;
  for s : stop_t do
    if !isundefined(agents[s].request) & agents[s].looked_up then
      used[agents[s].read_serial] := true;
    endif;
  endfor;

  n := 0;
  rank[0] := 0;
  for v : serial_t do
    if v > 0 & used[v] then
      n := n + 1;
      rank[v] := n;
    endif;
  endfor;
  serials_live := n;

  for i : slot_t do
    if i < ring_count then ring[i].serial := rank[ring[i].serial]; endif;
  endfor;
  for i : held_t do
    if i < held_count then held[i].serial := rank[held[i].serial]; endif;
  endfor;
  for s : stop_t do
    for i : slot_t do
      if i < inbox_count[s] then inbox[s][i].serial := rank[inbox[s][i].serial]; endif;
    endfor;
  endfor;
  for s : stop_t do
    if outbox_full[s] then outbox[s].serial := rank[outbox[s].serial]; endif;
  endfor;
  for i : record_index_t do
    if record_used[i] then records[i].serial := rank[records[i].serial]; endif;
  endfor;
  for s : stop_t do
    if !isundefined(agents[s].request) & agents[s].looked_up then
      agents[s].read_serial := rank[agents[s].read_serial];
    endif;
  endfor;
  sort_ring();
  sort_held();
  sort_records();
end;

-- agent

procedure clear_request(var a : agent_t);
begin
  undefine a.request;
  undefine a.unsent;
  undefine a.looked_up;
  undefine a.read_serial;
  undefine a.granted;
  undefine a.grant_number;
  undefine a.expected;
  undefine a.acks;
end;

function idle(a : agent_t) : boolean;
begin
  return isundefined(a.request);
end;

-- at most ACTIVE stops have a request out at once
function may_start() : boolean;
var n : 0..STOPS;
begin
  n := 0;
  for s : stop_t do
    if !idle(agents[s]) then n := n + 1; endif;
  endfor;
  return !draining & n < ACTIVE;
end;

procedure start_request(var a : agent_t; opcode : opcode_t);
begin
  a.request := opcode;
  a.unsent := true;
  a.looked_up := false;
  a.granted := false;
  a.expected := 0;
  a.acks := 0;
end;

-- a dirty copy is written back when it is dropped or downgraded
procedure write_back(s : stop_t; next : cache_t);
begin
  if agents[s].state = EXCLUSIVE then
    memory := agents[s].data;
  endif;
  agents[s].state := next;
  if next = INVALID then
    undefine agents[s].data;
  endif;
end;

-- a snoop or BACK_INV that arrives while the own read is at the home was
-- sent before the grant, so it acts at once on the copy held before the
-- read. one that arrives after the grant waits until the read has all its
-- snoop acks. fault 8 is the frozen rule: hold until the grant or retry,
-- then order by the lookup numbers of the flits.
function number_before(first : number_t; second : number_t) : boolean;
begin
  return (second + NUMBERS - first) % NUMBERS < NUMBERS / 2;
end;

function may_act(m : message_t) : boolean;
var a : agent_t;
begin
  a := agents[m.dest];
  if idle(a) then return true; endif;
  if a.request = EVICT | a.unsent then return true; endif;
  if FAULT = 8 then
    if !a.granted then return false; endif;
    if NUMBERS = 1 then return m.serial < a.read_serial; endif;
    return number_before(m.number, a.grant_number);
  endif;
  if FAULT = 4 & is_snoop(m) then return true; endif;
  if FAULT = 5 & m.opcode = BACK_INV then return true; endif;
  return !a.granted;
end;

procedure act(m : message_t);
var s : stop_t;
begin
  s := m.dest;
  alias a : agents[s] do
    if !idle(a) then
      if (a.request = READ_SHARED | a.request = READ_UNIQUE) & !a.unsent & a.looked_up then
        assert m.serial < a.read_serial "flit acted on before the read that it follows";
      endif;
    endif;
  endalias;
  if m.opcode = BACK_INV then
    write_back(s, INVALID);
    ring_put(to_home(BINV_ACK, s));
  else
    if m.opcode = RESULT_UNIQUE then
      write_back(s, INVALID);
    elsif agents[s].state = EXCLUSIVE then
      write_back(s, SHARED);
    endif;
    ring_put(make_message(SNOOP_ACK, m.src, s));
  endif;
end;

-- the held flits of an agent that may now act do so together, as an agent
-- does at its grant, retry or completion
procedure release_held(s : stop_t);
var waiting : array [held_t] of message_t;
    n : 0..HELD_FLITS;
    kept : 0..HELD_FLITS;
begin
  n := 0;
  kept := 0;
  for i : held_t do
    if i < held_count then
      if held[i].dest = s & may_act(held[i]) then
        waiting[n] := held[i];
        n := n + 1;
      else
        held[kept] := held[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i : held_t do
    if i >= kept then undefine held[i]; endif;
  endfor;
  held_count := kept;
  for i : held_t do
    if i < n then act(waiting[i]); endif;
  endfor;
end;

procedure try_complete(s : stop_t);
begin
  alias a : agents[s] do
    if a.granted & a.acks = a.expected then
      if a.state = INVALID then
        a.data := memory;
      endif;
      a.state := (a.request = READ_UNIQUE ? EXCLUSIVE : SHARED);
      clear_request(a);
      release_held(s);
    endif;
  endalias;
end;

-- home

function record_sharers(l : line_t; r : stop_t) : stop_set_t;
var s : stop_set_t;
begin
  s := empty_set();
  for i : record_index_t do
    if record_used[i] & records[i].line = l then
      for j : stop_t do
        if records[i].sharers[j] & j != r then s[j] := true; endif;
      endfor;
    endif;
  endfor;
  return s;
end;

procedure send_result(opcode : opcode_t; r : stop_t; snooped : stop_set_t; serial : serial_t; number : number_t);
var m : message_t;
begin
  m := make_message(opcode, r, r);
  m.count := popcount(snooped);
  if opcode != RESULT_EVICT then
    m.serial := serial;
    m.number := number;
    assert !idle(agents[r]) & agents[r].request = (opcode = RESULT_SHARED ? READ_SHARED : READ_UNIQUE)
           "lookup of a read that the agent does not have";
    agents[r].looked_up := true;
    agents[r].read_serial := serial;
  endif;
  outbox[r] := m;
  outbox_full[r] := true;
  for s : stop_t do
    if snooped[s] then
      m := make_message(opcode, s, r);
      m.serial := serial;
      m.number := number;
      outbox[s] := m;
      outbox_full[s] := true;
    endif;
  endfor;
end;

-- one way, so a valid entry of the other line is the victim
procedure make_record(serial : serial_t; number : number_t);
var i : 0..RECORDS;
begin
  i := free_record();
  record_used[i] := true;
  records[i].line := directory.line;
  records[i].sharers := directory.sharers;
  records[i].owed := directory.sharers;
  records[i].serial := (directory.line = 0 ? serial : 0);
  records[i].number := (directory.line = 0 ? number : 0);
  sort_records();
end;

function record_needed(l : line_t) : boolean;
begin
  if directory.state = INVALID | directory.line = l then return false; endif;
  return (directory.line = 1 ? other_held : !none(directory.sharers));
end;

procedure bank_lookup(m : message_t);
var r : stop_t;
    hit : boolean;
    snooped : stop_set_t;
    done : boolean;
    serial : serial_t;
    number : number_t;
    retry : message_t;
begin
  r := m.src;
  hit := directory.state != INVALID & directory.line = 0;
  assert serials_live < SERIALS "serial range too small";
  serial := serials_live + 1;
  if m.opcode != BINV_ACK then
    number := counter;
    counter := (counter + 1) % NUMBERS;
  endif;

  switch m.opcode
  case BINV_ACK:
    -- clears its stop from exactly one record of the line whose BACK_INV
    -- has gone out to that stop
    done := false;
    for i : record_index_t do
      if !done & record_used[i] & records[i].line = 0 & records[i].sharers[r] & !records[i].owed[r] then
        done := true;
        if FAULT != 3 then
          records[i].sharers[r] := false;
        endif;
      endif;
    endfor;
    for i : record_index_t do
      if record_used[i] & records[i].line = 0 & none(records[i].sharers) then
        record_used[i] := false;
        undefine records[i];
      endif;
    endfor;
    sort_records();
    assert done "acknowledgement matches no eviction record";

  case EVICT:
    if hit then
      directory.sharers[r] := false;
      if none(directory.sharers) then
        directory.state := INVALID;
        undefine directory.line;
      endif;
    endif;
    send_result(RESULT_EVICT, r, empty_set(), 0, 0);

  case READ_SHARED, READ_UNIQUE:
    snooped := record_sharers(0, r);
    if FAULT = 1 then
      snooped := empty_set();
    endif;

    if hit then
      if m.opcode = READ_SHARED then
        if (directory.state = EXCLUSIVE & !directory.sharers[r]) | directory.state = DOWNGRADED then
          for s : stop_t do
            if directory.sharers[s] & s != r then snooped[s] := true; endif;
          endfor;
          directory.state := (FAULT = 7 ? SHARED : DOWNGRADED);
        else
          directory.state := SHARED;
        endif;
        directory.sharers[r] := true;
        send_result(RESULT_SHARED, r, snooped, serial, number);
      else
        for s : stop_t do
          if directory.sharers[s] & s != r then snooped[s] := true; endif;
        endfor;
        directory.state := EXCLUSIVE;
        directory.sharers := empty_set();
        directory.sharers[r] := true;
        send_result(RESULT_UNIQUE, r, snooped, serial, number);
      endif;

    elsif record_needed(0) & records_in_use() = RECORDS then
      retry := make_message(RETRY, r, r);
      retry.original := m.opcode;
      outbox[r] := retry;
      outbox_full[r] := true;

    else
      if record_needed(0) then
        make_record(serial, number);
      endif;
      directory.line := 0;
      other_held := false;
      directory.sharers := empty_set();
      directory.sharers[r] := true;
      if m.opcode = READ_SHARED then
        directory.state := SHARED;
        send_result(RESULT_SHARED, r, snooped, serial, number);
      else
        directory.state := EXCLUSIVE;
        send_result(RESULT_UNIQUE, r, snooped, serial, number);
      endif;
    endif;
  else
    error "unexpected opcode at the bank";
  endswitch;
  renumber();
end;

function outbox_empty() : boolean;
begin
  for s : stop_t do
    if outbox_full[s] then return false; endif;
  endfor;
  return true;
end;

-- checks

function invalidates(m : message_t; s : stop_t; downgrade_too : boolean) : boolean;
begin
  if home_bound(m) | m.opcode = SNOOP_ACK | m.opcode = RETRY | m.opcode = RESULT_EVICT then
    return false;
  endif;
  if m.dest != s then return false; endif;
  if m.opcode = BACK_INV then return true; endif;
  if m.src = s then return false; endif;
  return m.opcode = RESULT_UNIQUE | (downgrade_too & m.opcode = RESULT_SHARED);
end;

-- a drop or downgrade of stop s that is still on its way
function invalidation_pending(s : stop_t; downgrade_too : boolean) : boolean;
begin
  for i : slot_t do
    if i < ring_count & invalidates(ring[i], s, downgrade_too) then return true; endif;
  endfor;
  for i : held_t do
    if i < held_count & invalidates(held[i], s, downgrade_too) then return true; endif;
  endfor;
  for i : slot_t do
    if i < inbox_count[s] & invalidates(inbox[s][i], s, downgrade_too) then return true; endif;
  endfor;
  if outbox_full[s] & invalidates(outbox[s], s, downgrade_too) then return true; endif;
  for i : record_index_t do
    if record_used[i] & records[i].line = 0 & records[i].owed[s] then return true; endif;
  endfor;
  return false;
end;

function tracked(s : stop_t) : boolean;
begin
  if directory.state != INVALID & directory.line = 0 & directory.sharers[s] then
    return true;
  endif;
  for i : record_index_t do
    if record_used[i] & records[i].line = 0 & records[i].sharers[s] then return true; endif;
  endfor;
  return false;
end;

startstate
begin
  for s : stop_t do
    agents[s].state := INVALID;
    undefine agents[s].data;
    clear_request(agents[s]);
  endfor;
  memory := 0;
  latest := 0;
  undefine ring;
  ring_count := 0;
  undefine inbox;
  for s : stop_t do inbox_count[s] := 0; endfor;
  undefine held;
  held_count := 0;
  directory.state := INVALID;
  undefine directory.line;
  directory.sharers := empty_set();
  undefine records;
  for i : record_index_t do record_used[i] := false; endfor;
  undefine lookup;
  lookup_full := false;
  undefine outbox;
  for s : stop_t do outbox_full[s] := false; endfor;
  serials_live := 0;
  counter := 0;
  draining := false;
  other_held := false;
end;

-- core pair

ruleset s : stop_t do

  rule "read shared"
    idle(agents[s]) & may_start() & agents[s].state = INVALID
  ==>
  begin
    start_request(agents[s], READ_SHARED);
  end;

  rule "read unique"
    idle(agents[s]) & may_start() & agents[s].state != EXCLUSIVE
  ==>
  begin
    start_request(agents[s], READ_UNIQUE);
  end;

  rule "evict"
    idle(agents[s]) & may_start() & agents[s].state != INVALID
  ==>
  begin
    write_back(s, INVALID);
    start_request(agents[s], EVICT);
  end;

  rule "store"
    !draining & agents[s].state = EXCLUSIVE
  ==>
  begin
    agents[s].data := 1 - agents[s].data;
    latest := agents[s].data;
  end;

  rule "send request"
    !idle(agents[s]) & agents[s].unsent & in_flight() < RING_FLITS
  ==>
  begin
    agents[s].unsent := false;
    ring_put(to_home(agents[s].request, s));
  end;

endruleset;

-- delivery to an agent

procedure deliver(m : message_t);
var s : stop_t;
begin
  s := m.dest;
  alias a : agents[s] do
    switch m.opcode

    case RESULT_SHARED, RESULT_UNIQUE:
      if m.src = s then
        assert !idle(a) "grant without a request";
        assert a.request = (m.opcode = RESULT_SHARED ? READ_SHARED : READ_UNIQUE) "grant of the wrong kind";
        assert !a.unsent & !a.granted & a.looked_up "grant for a request not at the home";
        a.granted := true;
        a.grant_number := m.number;
        a.expected := m.count;
        assert a.acks <= a.expected "more snoop acks than snoops";
        release_held(s);
        try_complete(s);
      elsif may_act(m) then
        act(m);
      else
        held_put(m);
      endif;

    case BACK_INV:
      if may_act(m) then
        act(m);
      else
        held_put(m);
      endif;

    case RESULT_EVICT:
      assert !idle(a) & a.request = EVICT & !a.unsent "evict result without an evict";
      clear_request(a);

    case RETRY:
      if m.original = BINV_ACK then
        ring_put(to_home(BINV_ACK, s));
      else
        assert !idle(a) & a.request = m.original & !a.unsent & !a.granted & a.acks = 0
               "retry without a matching request";
        a.unsent := true;
        a.looked_up := false;
        undefine a.read_serial;
        release_held(s);
      endif;

    case SNOOP_ACK:
      assert !idle(a) & (a.request = READ_SHARED | a.request = READ_UNIQUE) & !a.unsent
             "snoop ack without a request";
      a.acks := a.acks + 1;
      if a.granted then
        assert a.acks <= a.expected "more snoop acks than snoops";
      endif;
      try_complete(s);

    else
      error "unexpected opcode at an agent";
    endswitch;
  endalias;
end;

-- acks and dispatch retries reach an agent in any order
ruleset i : slot_t do
  rule "deliver to agent"
    i < ring_count & !home_bound(ring[i])
  ==>
  var m : message_t;
  begin
    m := ring[i];
    ring_take(i);
    deliver(m);
    renumber();
  end;
endruleset;

-- bank flits reach an agent in the order the bank sent them
ruleset s : stop_t do
  rule "deliver bank flit to agent"
    inbox_count[s] > 0
  ==>
  var m : message_t;
  begin
    m := inbox[s][0];
    inbox_take(s);
    deliver(m);
    renumber();
  end;
endruleset;

-- home dispatch: take the request, or turn it into a retry in the same slot

ruleset i : slot_t do
  rule "dispatch"
    i < ring_count & home_bound(ring[i]) & (FAULT != 6 | !lookup_full)
  ==>
  var m : message_t;
      r : message_t;
  begin
    m := ring[i];
    if !lookup_full then
      ring_take(i);
      lookup := m;
      lookup_full := true;
    else
      r := make_message(RETRY, m.src, m.src);
      r.original := m.opcode;
      ring[i] := r;
      sort_ring();
    endif;
  end;
endruleset;

-- bank: an ack needs no result credit, everything else waits for the result buffer

rule "bank lookup"
  lookup_full & (lookup.opcode = BINV_ACK | outbox_empty())
==>
var m : message_t;
begin
  m := lookup;
  undefine lookup;
  lookup_full := false;
  bank_lookup(m);
end;

function outbox_count() : 0..STOPS;
var n : 0..STOPS;
begin
  n := 0;
  for s : stop_t do
    if outbox_full[s] then n := n + 1; endif;
  endfor;
  return n;
end;

rule "inject result"
  !outbox_empty() & in_flight() + outbox_count() <= RING_FLITS
==>
begin
  for d : stop_t do
    if outbox_full[d] then
      send_to_agent(outbox[d]);
      outbox_full[d] := false;
      undefine outbox[d];
    endif;
  endfor;
end;

ruleset i : record_index_t; d : stop_t do
  rule "inject back-invalidation"
    record_used[i] & records[i].owed[d] & in_flight() < RING_FLITS
  ==>
  begin
    send_to_agent(back_inv(d, records[i].serial, records[i].number));
    records[i].owed[d] := false;
    sort_records();
  end;
endruleset;

-- other traffic on line 1, through the same lookup port; its holders are
-- not modelled, so its record only waits for one release below

ruleset held_by_others : boolean do
  rule "other line allocates"
    (OTHER_HOLDERS = 2 | held_by_others = (OTHER_HOLDERS = 1))
    & !draining & !lookup_full & outbox_empty()
    & !(directory.state != INVALID & directory.line = 1)
    & !(record_needed(1) & records_in_use() = RECORDS)
  ==>
  begin
    if record_needed(1) then
      make_record(serials_live + 1, counter);
    endif;
    counter := (counter + 1) % NUMBERS;
    directory.state := SHARED;
    directory.line := 1;
    directory.sharers := empty_set();
    other_held := held_by_others;
    renumber();
  end;
endruleset;

-- a line 0 allocation over line 1 leaves a record that no stop acknowledges
ruleset i : record_index_t do
  rule "other line record released"
    record_used[i] & records[i].line = 1
  ==>
  begin
    record_used[i] := false;
    undefine records[i];
    sort_records();
    renumber();
  end;
endruleset;

-- a lookup of another set of the bank takes a number
rule "lookup of another set"
  NUMBERS > 1 & !draining
==>
begin
  counter := (counter + 1) % NUMBERS;
end;

-- ownership

invariant "single writer"
  forall s : stop_t do
    agents[s].state = EXCLUSIVE ->
      forall t : stop_t do t = s | agents[t].state = INVALID endforall
  endforall;

-- data

invariant "reader sees the last write"
  forall s : stop_t do
    agents[s].state != INVALID -> agents[s].data = latest
  endforall;

invariant "memory current without an owner"
  (forall s : stop_t do agents[s].state != EXCLUSIVE endforall) -> memory = latest;

-- every holder known to the home, or about to be told to drop

ruleset s : stop_t do
  invariant "directory tracks every holder"
    agents[s].state != INVALID -> (tracked(s) | invalidation_pending(s, false));

  invariant "exclusive holder is the directory owner"
    agents[s].state = EXCLUSIVE ->
      ((directory.state = EXCLUSIVE & directory.line = 0 & directory.sharers[s])
       | invalidation_pending(s, true));
end;

-- order: a snoop that waits for the read to complete is newer than the
-- read. a BACK_INV can leave after later results, so one held after the
-- grant may be older, and it then drops the copy the read installed.

invariant "held snoops follow the read"
  forall i : held_t do
    i < held_count ->
      (!isundefined(agents[held[i].dest].request)
       & (agents[held[i].dest].request = READ_SHARED | agents[held[i].dest].request = READ_UNIQUE)
       & ((agents[held[i].dest].granted & is_snoop(held[i]))
          -> held[i].serial > agents[held[i].dest].read_serial))
  endforall;

-- deadlock: once new work stops, every state must drain to quiescence, so
-- a state with no rule enabled is an error

function quiescent() : boolean;
begin
  return in_flight() = 0 & held_count = 0 & !lookup_full & outbox_empty() & records_in_use() = 0
         & forall s : stop_t do idle(agents[s]) endforall;
end;

rule "stop new work"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & quiescent()
==>
begin
  draining := false;
end;
