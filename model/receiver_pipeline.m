-- ============================================================================
-- receiver_pipeline.m    Cycle model of one completion receiver
-- ============================================================================

const
  TAG_COUNT       : 2;
  GEN_COUNT       : 2;
  LENGTH_MAX      : 2;
  FAULT_COUNT     : 4;
  WORD_STAGES     : 3;

  -- Rules under check
  FORWARD_COMMIT  : true;
  FORWARD_TIMEOUT : true;
  END_STAGE       : 0;
  CAUSE_AT_EOP    : true;
  HOLDOFF_AT_INPUT: true;

type
  tag_t    : 0..TAG_COUNT-1;
  gen_t    : 0..GEN_COUNT-1;
  length_t : 1..LENGTH_MAX;
  count_t  : 0..LENGTH_MAX;
  bc_t     : 0..LENGTH_MAX+1;
  beats_t  : 0..LENGTH_MAX+1;
  fault_t  : 0..FAULT_COUNT-1;
  stage_t  : 0..WORD_STAGES-1;
  pending_t: 0..WORD_STAGES+2;

  cause_t  : enum { OK, UR, MALFORMED, MISMATCH, POISONED, TIMEOUT };
  slot_state_t : enum { IDLE, OPEN, ENDING, ENDED, READING };
  pool_state_t : enum { P_FREE, P_GRANTED, P_QUARANTINE };
  phase_t  : enum { HOST, ENVIRONMENT };

  beat_t : record
    valid  : boolean;
    tag    : tag_t;
    gen    : gen_t;
    sop    : boolean;
    eop    : boolean;
    stale  : boolean;
    held   : boolean;
    fault  : fault_t;
    length : length_t;
    bc     : bc_t;
    lower  : 0..1;
  end;

  snapshot_t : record
    state     : slot_state_t;
    gen       : gen_t;
    length    : length_t;
    remaining : count_t;
  end;

  current_t : record
    active   : boolean;
    tag      : tag_t;
    header   : cause_t;
    poisoned : boolean;
    length   : length_t;
    beats    : beats_t;
    stale    : boolean;
    expected : cause_t;
  end;

  word_t : record
    valid : boolean;
    tag   : tag_t;
    gen   : gen_t;
    ends  : array [tag_t] of boolean;
  end;

  slot_t : record
    state      : slot_state_t;
    remaining  : count_t;
    cause      : cause_t;
    quarantine : boolean;
  end;

  context_t : record
    gen    : gen_t;
    length : length_t;
  end;

  host_t : record
    active : boolean;
    gen    : gen_t;
    length : length_t;
    sent   : count_t;
  end;

  sending_t : record
    active : boolean;
    tag    : tag_t;
    gen    : gen_t;
    left   : beats_t;
  end;

  reference_t : record
    remaining : count_t;
    cause     : cause_t;
  end;

var
  phase     : phase_t;
  holdoff   : boolean;
  input     : beat_t;
  sending   : sending_t;
  stage_h0  : beat_t;
  stage_h1  : beat_t;
  snap      : snapshot_t;
  current   : current_t;
  words     : array [stage_t] of word_t;
  slot      : array [tag_t] of slot_t;
  context   : array [tag_t] of context_t;
  gen       : array [tag_t] of gen_t;
  pool      : array [tag_t] of pool_state_t;
  host      : array [tag_t] of host_t;
  pending   : array [tag_t] of pending_t;
  reference : array [tag_t] of reference_t;

-- Faults of one completion

-- 0 none, 1 poisoned, 2 every header fault, 3 beat count and Byte Count
function fault_ur(f : fault_t) : boolean;        begin return f = 2; end;
function fault_header(f : fault_t) : boolean;    begin return f = 2; end;
function fault_count(f : fault_t) : boolean;     begin return f = 2 | f = 3; end;
function fault_poisoned(f : fault_t) : boolean;  begin return f = 1 | f = 2; end;
function fault_beats(f : fault_t) : boolean;     begin return f = 3; end;

-- Completion checks in the order of the specification

function first_failing(f : fault_t; count_ok : boolean) : cause_t;
begin
  if fault_ur(f) then return UR; end;
  if fault_header(f) | fault_beats(f) then return MALFORMED; end;
  if !count_ok then return MISMATCH; end;
  if fault_poisoned(f) then return POISONED; end;
  return OK;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
  for t : tag_t do
    w.ends[t] := false;
  end;
end;

procedure clear_all();
begin
  clear_beat(input);
  undefine sending;
  sending.active := false;
  clear_beat(stage_h0);
  clear_beat(stage_h1);
  undefine snap;
  undefine current;
  current.active := false;
  for s : stage_t do
    clear_word(words[s]);
  end;
  undefine slot;
  undefine context;
  undefine host;
  undefine reference;
  for t : tag_t do
    slot[t].state := IDLE;
    gen[t] := 0;
    pool[t] := P_FREE;
    host[t].active := false;
    pending[t] := 0;
  end;
end;

startstate "reset"
  phase := HOST;
  holdoff := false;
  clear_all();
end;

-- Core reset

rule "core reset"
  phase = HOST
==>
begin
  clear_all();
  holdoff := true;
end;

rule "hold-off ends"
  phase = HOST & holdoff
==>
begin
  holdoff := false;
end;

ruleset t : tag_t do
rule "quarantine ends"
  phase = HOST & pool[t] = P_QUARANTINE
==>
begin
  pool[t] := P_FREE;
end;
end;

-- Host: the beat on the completion input this cycle

rule "host next beat"
  phase = HOST & sending.active
==>
begin
  clear_beat(input);
  input.valid := true;
  input.tag := sending.tag;
  input.gen := sending.gen;
  input.sop := false;
  input.stale := false;
  sending.left := sending.left - 1;
  input.eop := sending.left = 0;
  if sending.left = 0 then
    undefine sending;
    sending.active := false;
  end;
  phase := ENVIRONMENT;
end;

rule "host idle"
  phase = HOST & !sending.active
==>
begin
  clear_beat(input);
  phase := ENVIRONMENT;
end;

ruleset t : tag_t; k : length_t; f : fault_t do
rule "host completion"
  phase = HOST & !sending.active & !holdoff & host[t].active
  & host[t].sent + k <= host[t].length
==>
var beats : beats_t;
begin
  beats := k;
  if fault_beats(f) then
    if k = 1 then beats := 2; else beats := 1; end;
  end;
  input.valid := true;
  input.tag := t;
  input.gen := host[t].gen;
  input.sop := true;
  input.eop := beats = 1;
  input.stale := false;
  input.fault := f;
  input.length := k;
  input.bc := host[t].length - host[t].sent;
  if fault_count(f) then
    input.bc := input.bc + 1;
  end;
  input.lower := host[t].sent % 2;
  if beats > 1 then
    sending.active := true;
    sending.tag := t;
    sending.gen := host[t].gen;
    sending.left := beats - 1;
  end;
  host[t].sent := host[t].sent + k;
  if fault_ur(f) | host[t].sent = host[t].length then
    undefine host[t];
    host[t].active := false;
  end;
  phase := ENVIRONMENT;
end;

end;

-- Stale completion: of the previous generation, or of any during the hold-off

ruleset t : tag_t; g : gen_t do
rule "host stale completion"
  phase = HOST & !sending.active
  & (holdoff | (slot[t].state = OPEN & g = (gen[t] + GEN_COUNT - 1) % GEN_COUNT))
==>
begin
  input.valid := true;
  input.tag := t;
  input.gen := g;
  input.sop := true;
  input.eop := true;
  input.stale := true;
  input.fault := 0;
  input.length := 1;
  input.bc := 1;
  input.lower := 0;
  phase := ENVIRONMENT;
end;
end;

-- One core_clk cycle: grant, timeout and release choices, then every register

ruleset issue_on : boolean; issue_tag : tag_t; issue_length : length_t;
        timeout_on : boolean; timeout_tag : tag_t;
        release_on : boolean; release_tag : tag_t do
rule "cycle"
  phase = ENVIRONMENT
  & (issue_on -> (!holdoff & pool[issue_tag] = P_FREE & slot[issue_tag].state = IDLE))
  & (!issue_on -> (issue_tag = 0 & issue_length = 1))
  & (timeout_on -> slot[timeout_tag].state = OPEN)
  & (!timeout_on -> timeout_tag = 0)
  & (release_on -> slot[release_tag].state = ENDED)
  & (!release_on -> release_tag = 0)
==>
var next_slot    : array [tag_t] of slot_t;
var next_current : current_t;
var new_word     : word_t;
var commit       : boolean;
var commit_tag   : tag_t;
var cause        : cause_t;
var ended_now    : array [tag_t] of boolean;
var next_snap    : snapshot_t;
var t            : tag_t;
var s            : snapshot_t;
var h1           : beat_t;
begin
  next_slot := slot;
  next_current := current;
  clear_word(new_word);
  commit := false;
  for u : tag_t do
    ended_now[u] := false;
  end;

  -- Landing in the banks and the ended flag
  if words[WORD_STAGES - 1].valid then
    t := words[WORD_STAGES - 1].tag;
    assert (slot[t].state = OPEN | slot[t].state = ENDING)
           & context[t].gen = words[WORD_STAGES - 1].gen
           "write lands in a slot after its tag was ended, read or granted again";
    pending[t] := pending[t] - 1;
  end;
  for u : tag_t do
    if words[WORD_STAGES - 1].ends[u] then
      switch slot[u].state
      case ENDING:
        next_slot[u].state := ENDED;
      else
        error "ended flag for a slot that is not ending";
      end;
    end;
  end;

  -- Release: read the slot, then return the tag
  for u : tag_t do
    if slot[u].state = READING then
      if slot[u].quarantine then
        pool[u] := P_QUARANTINE;
      else
        pool[u] := P_FREE;
      end;
      undefine next_slot[u];
      next_slot[u].state := IDLE;
    end;
  end;
  if release_on then
    assert pending[release_tag] = 0 "release reads a slot before all its accepted words are written";
    next_slot[release_tag].state := READING;
  end;

  -- Header stage: checks at the first beat, the slot update at the last
  h1 := stage_h1;
  if h1.valid then
    t := h1.tag;
    if h1.sop then
      s := snap;
      if !holdoff & !h1.held & s.state = OPEN & s.gen = h1.gen then
        assert !h1.stale "stale completion accepted";
        next_current.active := true;
        next_current.tag := t;
        next_current.stale := h1.stale;
        next_current.expected := first_failing(h1.fault,
                                   h1.bc = reference[t].remaining
                                   & h1.lower = (context[t].length - reference[t].remaining) % 2);
        next_current.length := h1.length;
        next_current.beats := 0;
        next_current.poisoned := fault_poisoned(h1.fault);
        if fault_ur(h1.fault) then
          next_current.header := UR;
        elsif fault_header(h1.fault) then
          next_current.header := MALFORMED;
        elsif h1.bc != s.remaining | h1.lower != (s.length - s.remaining) % 2 then
          next_current.header := MISMATCH;
        else
          next_current.header := OK;
        end;
      else
        undefine next_current;
        next_current.active := false;
      end;
    end;

    if next_current.active & next_current.tag = t then
      next_current.beats := next_current.beats + 1;
      if next_current.header = OK & next_current.beats <= next_current.length then
        new_word.valid := true;
        new_word.tag := t;
        new_word.gen := context[t].gen;
        pending[t] := pending[t] + 1;
      end;

      if h1.eop then
        if next_current.header = UR | next_current.header = MALFORMED then
          cause := next_current.header;
        elsif next_current.beats != next_current.length & (CAUSE_AT_EOP | next_current.header = OK) then
          cause := MALFORMED;
        elsif next_current.header = MISMATCH then
          cause := MISMATCH;
        elsif next_current.poisoned then
          cause := POISONED;
        else
          cause := OK;
        end;

        assert cause = next_current.expected "slot cause is not the first failing check";

        switch slot[t].state
        case OPEN:
          commit := true;
          commit_tag := t;
          if cause = OK | cause = POISONED then
            assert slot[t].remaining >= next_current.length "remaining count underflows";
            next_slot[t].remaining := slot[t].remaining - next_current.length;
            reference[t].remaining := reference[t].remaining - next_current.length;
          end;
          if slot[t].cause = OK then
            next_slot[t].cause := cause;
          end;
          if next_slot[t].remaining = 0 | !(cause = OK | cause = POISONED) then
            next_slot[t].state := ENDING;
            next_slot[t].quarantine := next_slot[t].remaining != 0;
            ended_now[t] := true;
          end;
        else
          error "completion ends a slot that is not open";
        end;
        undefine next_current;
        next_current.active := false;
      end;
    end;
  end;

  -- Timeout from the sweep; a completion that ends the slot this cycle wins
  if timeout_on & next_slot[timeout_tag].state = OPEN then
    next_slot[timeout_tag].state := ENDING;
    if next_slot[timeout_tag].cause = OK then
      next_slot[timeout_tag].cause := TIMEOUT;
    end;
    next_slot[timeout_tag].quarantine := next_slot[timeout_tag].remaining != 0;
    ended_now[timeout_tag] := true;
    if next_current.active & next_current.tag = timeout_tag then
      undefine next_current;
      next_current.active := false;
    end;
  end;

  -- Table read for the beat entering the header stage, with its bypasses
  undefine next_snap;
  if stage_h0.valid & stage_h0.sop then
    t := stage_h0.tag;
    next_snap.state := slot[t].state;
    if slot[t].state != IDLE then
      next_snap.remaining := slot[t].remaining;
      next_snap.gen := context[t].gen;
      next_snap.length := context[t].length;
    end;
    if FORWARD_COMMIT & commit & commit_tag = t then
      next_snap.state := next_slot[t].state;
      next_snap.remaining := next_slot[t].remaining;
    end;
    if FORWARD_TIMEOUT & timeout_on & timeout_tag = t then
      next_snap.state := next_slot[t].state;
    end;
    if next_snap.state != OPEN then
      undefine next_snap;
      next_snap.state := IDLE;
    end;
  end;

  -- Ended flags travel with the words
  for u : tag_t do
    if ended_now[u] then
      if END_STAGE = 0 then
        new_word.ends[u] := true;
      else
        words[END_STAGE - 1].ends[u] := true;
      end;
    end;
  end;

  -- Grant: context write, slot opened
  if issue_on then
    gen[issue_tag] := (gen[issue_tag] + 1) % GEN_COUNT;
    context[issue_tag].gen := gen[issue_tag];
    context[issue_tag].length := issue_length;
    next_slot[issue_tag].state := OPEN;
    next_slot[issue_tag].remaining := issue_length;
    next_slot[issue_tag].cause := OK;
    next_slot[issue_tag].quarantine := false;
    pool[issue_tag] := P_GRANTED;
    host[issue_tag].active := true;
    host[issue_tag].gen := gen[issue_tag];
    host[issue_tag].length := issue_length;
    host[issue_tag].sent := 0;
    reference[issue_tag].remaining := issue_length;
    reference[issue_tag].cause := OK;
  end;

  -- Registers advance
  for s2 := WORD_STAGES - 1 to 1 by -1 do
    words[s2] := words[s2 - 1];
  end;
  words[0] := new_word;
  slot := next_slot;
  current := next_current;
  snap := next_snap;
  stage_h1 := stage_h0;
  stage_h0 := input;
  if stage_h0.valid then
    stage_h0.held := HOLDOFF_AT_INPUT & holdoff;
  end;
  if !stage_h1.valid | !stage_h1.sop then
    undefine snap;
  end;
  clear_beat(input);
  phase := HOST;
end;
end;
