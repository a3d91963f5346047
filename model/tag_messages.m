-- ============================================================================
-- tag_messages.m    Message model of the tag lifecycle
-- ============================================================================

const
  TAG_COUNT      : 2;
  PORT_COUNT     : 2;
  READ_COUNT     : 2;
  REQUESTS_MAX   : 2;
  ROQ_COUNT      : 2;
  HOST_COUNT     : 3;
  QUEUE_DEPTH    : 1;
  GEN_COUNT      : 2;
  CHUNKS_MAX     : 2;
  SLOT_CHUNKS    : 3;

  -- Ticks, with TIMEOUT = 1
  DEADLINE       : 2;
  HOST_LIMIT     : 3;
  HOLDOFF_TICKS  : 4;

  -- Rules under check
  DEADLINE_FROM_ISSUE      : true;
  QUARANTINE_FROM_DEADLINE : true;
  QUARANTINE_ON_COUNT      : true;
  CHECK_GENERATION         : true;

type
  tag_t    : scalarset(TAG_COUNT);
  host_t   : scalarset(HOST_COUNT);
  port_t   : 0..PORT_COUNT-1;
  gen_t    : 0..GEN_COUNT-1;
  read_t   : 0..READ_COUNT-1;
  roq_t    : 0..ROQ_COUNT-1;
  chunk_t  : 0..SLOT_CHUNKS-1;
  length_t : 1..CHUNKS_MAX;
  count_t  : 0..CHUNKS_MAX;
  offset_t : 0..1;
  age_t    : 0..DEADLINE;
  hage_t   : 0..HOST_LIMIT;
  qslot_t  : 0..QUEUE_DEPTH-1;

  cause_t  : enum { OK, UR, MALFORMED, MISMATCH, POISONED, TIMEOUT };
  kind_t   : enum { K_SC, K_UR, K_MALFORMED, K_POISONED };
  state_t  : enum { FREE, OUT, ENDED, WAITING, QUARANTINE };

  read_entry_t : record
    open     : boolean;
    requests : length_t;
    cut      : 0..REQUESTS_MAX;
    released : 0..REQUESTS_MAX;
  end;

  roq_entry_t : record
    read     : read_t;
    port     : port_t;
    granted  : boolean;
    tag      : tag_t;
    length   : length_t;
    offset   : offset_t;
  end;

  slot_t : record
    state      : state_t;
    port       : port_t;
    issued     : boolean;
    length     : length_t;
    offset     : offset_t;
    remaining  : count_t;
    cause      : cause_t;
    quarantine : boolean;
    owner      : host_t;
    written    : array [chunk_t] of boolean;
    age        : age_t;
  end;

  host_entry_t : record
    busy     : boolean;
    issued   : boolean;
    port     : port_t;
    tag      : tag_t;
    wire     : gen_t;
    length   : length_t;
    offset   : offset_t;
    sent     : count_t;
    age      : hage_t;
  end;

  completion_t : record
    port   : port_t;
    tag    : tag_t;
    wire   : gen_t;
    kind   : kind_t;
    count  : count_t;
    lower  : offset_t;
    chunks : length_t;
    source : host_t;
  end;

var
  reads        : array [read_t] of read_entry_t;
  read_used    : 0..READ_COUNT;
  roq          : array [roq_t] of roq_entry_t;
  roq_used     : 0..ROQ_COUNT;
  port_next    : port_t;
  queue        : array [port_t] of array [qslot_t] of host_t;
  queue_used   : array [port_t] of 0..QUEUE_DEPTH;
  gen          : array [tag_t] of gen_t;
  slot         : array [tag_t] of slot_t;
  host         : array [host_t] of host_entry_t;
  holdoff      : boolean;
  holdoff_age  : 0..HOLDOFF_TICKS;
  resets_left  : 0..1;

-- Helpers

function wire_of(g : gen_t) : gen_t;
begin
  return g % 2;
end;

function host_in_use(h : host_t) : boolean;
begin
  if host[h].busy then
    return true;
  end;
  for t : tag_t do
    if (slot[t].state = OUT | slot[t].state = ENDED) & slot[t].owner = h then
      return true;
    end;
  end;
  return false;
end;

procedure clear_slot(t : tag_t; s : state_t);
begin
  undefine slot[t];
  slot[t].state := s;
  if s != FREE then
    slot[t].age := 0;
  end;
end;

procedure clear_host(h : host_t);
begin
  undefine host[h];
  host[h].busy := false;
end;

-- Slot ending, exactly once

procedure end_slot(t : tag_t; c : cause_t);
begin
  switch slot[t].state
  case OUT:
    slot[t].state := ENDED;
    if slot[t].cause = OK then
      slot[t].cause := c;
    end;
    if QUARANTINE_ON_COUNT then
      slot[t].quarantine := slot[t].remaining != 0;
    else
      slot[t].quarantine := !(slot[t].cause = OK | slot[t].cause = POISONED);
    end;
    undefine slot[t].age;
  else
    error "slot ended twice";
  end;
end;

-- Receiver: one completion, taken whole

procedure accept(t : tag_t; m : completion_t);
var first : 0..SLOT_CHUNKS;
begin
  assert m.source = slot[t].owner "completion accepted by another request's slot";
  if m.kind = K_UR then
    end_slot(t, UR);
  elsif m.kind = K_MALFORMED then
    end_slot(t, MALFORMED);
  elsif m.count != slot[t].remaining
      | m.lower != (slot[t].offset + slot[t].length - slot[t].remaining) % 2 then
    end_slot(t, MISMATCH);
  else
    first := slot[t].offset + slot[t].length - slot[t].remaining;
    for j := 0 to CHUNKS_MAX - 1 do
      if j < m.chunks then
        assert first + j < slot[t].offset + slot[t].length "data written outside its request";
        slot[t].written[first + j] := true;
      end;
    end;
    slot[t].remaining := slot[t].remaining - m.chunks;
    if m.kind = K_POISONED & slot[t].cause = OK then
      slot[t].cause := POISONED;
    end;
    if slot[t].remaining = 0 then
      end_slot(t, slot[t].cause);
    end;
  end;
end;

procedure receive(m : completion_t);
var t : tag_t;
begin
  t := m.tag;
  switch slot[t].state
  case OUT:
    if !holdoff & slot[t].issued & slot[t].port = m.port
       & (wire_of(gen[t]) = m.wire | !CHECK_GENERATION) then
      accept(t, m);
    end;
  case FREE, ENDED, WAITING, QUARANTINE:
    -- dropped and counted
  else
    error "completion in an unexpected slot state";
  end;
end;

-- Start

startstate "reset"
  for r : read_t do
    undefine reads[r];
    reads[r].open := false;
  end;
  read_used := 0;
  undefine roq;
  roq_used := 0;
  port_next := 0;
  undefine queue;
  for p : port_t do
    queue_used[p] := 0;
  end;
  for t : tag_t do
    gen[t] := 0;
    clear_slot(t, FREE);
  end;
  for h : host_t do
    clear_host(h);
  end;
  holdoff := false;
  holdoff_age := 0;
  resets_left := 1;
end;

-- Descriptor intake

ruleset n : length_t do
rule "descriptor"
  read_used < READ_COUNT
==>
var r : read_t;
begin
  r := read_used;
  reads[r].open := true;
  reads[r].requests := n;
  reads[r].cut := 0;
  reads[r].released := 0;
  read_used := read_used + 1;
end;
end;

-- Splitter: the oldest read not yet cut

ruleset l : length_t do
rule "cut request"
  roq_used < ROQ_COUNT
  & exists i : 0..READ_COUNT-1 do
      i < read_used & reads[i].cut < reads[i].requests
    endexists
==>
var r : read_t;
var e : roq_t;
var found : boolean;
begin
  found := false;
  for i := 0 to READ_COUNT - 1 do
    if !found & i < read_used
       & reads[i].cut < reads[i].requests then
      r := i;
      found := true;
    end;
  end;
  e := roq_used;
  roq[e].read := r;
  roq[e].port := port_next;
  roq[e].granted := false;
  undefine roq[e].tag;
  roq[e].length := l;
  roq[e].offset := 0;
  roq_used := roq_used + 1;
  reads[r].cut := reads[r].cut + 1;
  port_next := (port_next + 1) % PORT_COUNT;
end;
end;

-- Allocator: grant, generation advance, wire tag

ruleset p : port_t; t : tag_t; h : host_t do
rule "grant"
  !holdoff & slot[t].state = FREE & !host_in_use(h) & queue_used[p] < QUEUE_DEPTH
  & exists i : 0..ROQ_COUNT-1 do
      i < roq_used & roq[i].port = p & !roq[i].granted
    endexists
==>
var e : roq_t;
var found : boolean;
begin
  found := false;
  for i := 0 to ROQ_COUNT - 1 do
    if !found & i < roq_used & roq[i].port = p & !roq[i].granted then
      e := i;
      found := true;
    end;
  end;
  gen[t] := (gen[t] + 1) % GEN_COUNT;
  roq[e].granted := true;
  roq[e].tag := t;

  clear_slot(t, OUT);
  slot[t].port := p;
  slot[t].issued := false;
  slot[t].length := roq[e].length;
  slot[t].offset := roq[e].offset;
  slot[t].remaining := roq[e].length;
  slot[t].cause := OK;
  slot[t].quarantine := false;
  slot[t].owner := h;
  for c : chunk_t do
    slot[t].written[c] := false;
  end;

  host[h].busy := true;
  host[h].issued := false;
  host[h].port := p;
  host[h].tag := t;
  host[h].wire := wire_of(gen[t]);
  host[h].length := roq[e].length;
  host[h].offset := roq[e].offset;
  host[h].sent := 0;
  host[h].age := 0;
  queue[p][queue_used[p]] := h;
  queue_used[p] := queue_used[p] + 1;
end;
end;

-- Request issue, in grant order on each port

ruleset p : port_t do
rule "issue"
  queue_used[p] > 0
==>
var h : host_t;
var t : tag_t;
begin
  h := queue[p][0];
  t := host[h].tag;
  for i : qslot_t do
    if i + 1 < queue_used[p] then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  undefine queue[p][QUEUE_DEPTH - 1];
  queue_used[p] := queue_used[p] - 1;
  host[h].issued := true;
  host[h].age := 0;
  if slot[t].state = OUT & slot[t].owner = h then
    slot[t].issued := true;
  end;
end;
end;

-- Host: completions split on 64-byte boundaries, in order per tag

ruleset h : host_t; k : length_t; kind : kind_t do
rule "completion"
  host[h].busy & host[h].issued & host[h].sent + k <= host[h].length
  & (k = 1 | kind != K_UR)
==>
var m : completion_t;
begin
  m.port := host[h].port;
  m.tag := host[h].tag;
  m.wire := host[h].wire;
  m.kind := kind;
  m.count := host[h].length - host[h].sent;
  m.lower := (host[h].offset + host[h].sent) % 2;
  m.chunks := k;
  m.source := h;
  host[h].sent := host[h].sent + k;
  if kind = K_UR | host[h].sent = host[h].length then
    clear_host(h);
  end;
  receive(m);
end;
end;

ruleset h : host_t; k : length_t do
rule "completion lost"
  host[h].busy & host[h].issued & host[h].sent + k <= host[h].length
==>
begin
  host[h].sent := host[h].sent + k;
  if host[h].sent = host[h].length then
    clear_host(h);
  end;
end;
end;

-- Timeout from the sweep

ruleset t : tag_t do
rule "timeout"
  slot[t].state = OUT & slot[t].age = DEADLINE
==>
begin
  end_slot(t, TIMEOUT);
end;
end;

-- Release in descriptor order and tag return

rule "release"
  roq_used > 0 & roq[0].granted & slot[roq[0].tag].state = ENDED
==>
var t : tag_t;
var r : read_t;
begin
  t := roq[0].tag;
  r := roq[0].read;
  assert r = 0 "slot released out of descriptor order";
  if slot[t].cause = OK then
    for c : chunk_t do
      if c >= slot[t].offset & c < slot[t].offset + slot[t].length then
        assert slot[t].written[c] "slot released with a chunk not written";
      end;
    end;
  end;

  switch slot[t].state
  case ENDED:
    if !slot[t].quarantine then
      clear_slot(t, FREE);
    elsif QUARANTINE_FROM_DEADLINE & slot[t].issued then
      clear_slot(t, WAITING);
    else
      clear_slot(t, QUARANTINE);
    end;
  else
    error "release of a slot that has not ended";
  end;

  for i := 0 to ROQ_COUNT - 2 do
    if i + 1 < roq_used then
      roq[i] := roq[i + 1];
    end;
  end;
  undefine roq[roq_used - 1];
  roq_used := roq_used - 1;
  reads[r].released := reads[r].released + 1;
  if reads[r].released = reads[r].requests then
    for i := 0 to READ_COUNT - 2 do
      if i + 1 < read_used then
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[read_used - 1];
    reads[read_used - 1].open := false;
    read_used := read_used - 1;
    for i := 0 to ROQ_COUNT - 1 do
      if i < roq_used then
        roq[i].read := roq[i].read - 1;
      end;
    end;
  end;
end;

-- Quarantine

ruleset t : tag_t do
rule "quarantine step"
  (slot[t].state = WAITING | slot[t].state = QUARANTINE) & slot[t].age = DEADLINE
==>
begin
  switch slot[t].state
  case WAITING:
    clear_slot(t, QUARANTINE);
  case QUARANTINE:
    clear_slot(t, FREE);
  else
    error "quarantine step in an unexpected slot state";
  end;
end;
end;

-- Tick: the sweep has found every timeout before the next tick

rule "tick"
  forall t : tag_t do !(slot[t].state = OUT & slot[t].age = DEADLINE) endforall
==>
begin
  for t : tag_t do
    if (slot[t].state = OUT & (slot[t].issued | !DEADLINE_FROM_ISSUE))
       | slot[t].state = WAITING | slot[t].state = QUARANTINE then
      if slot[t].age < DEADLINE then
        slot[t].age := slot[t].age + 1;
      end;
    end;
  end;
  for h : host_t do
    if host[h].busy & host[h].issued then
      if host[h].age = HOST_LIMIT then
        clear_host(h);
      else
        host[h].age := host[h].age + 1;
      end;
    end;
  end;
  if holdoff then
    if holdoff_age + 1 = HOLDOFF_TICKS then
      holdoff := false;
      holdoff_age := 0;
    else
      holdoff_age := holdoff_age + 1;
    end;
  end;
end;

-- Core reset alone: requests already sent stay with the host. One reset a run
-- keeps the liveness check honest, since a reset would otherwise end every read.

rule "core reset"
  resets_left = 1
==>
begin
  for r : read_t do
    undefine reads[r];
    reads[r].open := false;
  end;
  read_used := 0;
  undefine roq;
  roq_used := 0;
  port_next := 0;
  undefine queue;
  for p : port_t do
    queue_used[p] := 0;
  end;
  for h : host_t do
    if host[h].busy & !host[h].issued then
      clear_host(h);
    end;
  end;
  for t : tag_t do
    gen[t] := 0;
    clear_slot(t, FREE);
  end;
  holdoff := true;
  holdoff_age := 0;
  resets_left := 0;
end;

-- Every open read finishes

liveness "open reads finish" read_used = 0
