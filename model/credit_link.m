-- SWITCHES
const
  BOTH_ENDS_RESET : true;   -- false gives the scheme in which only the engine's ends took the core reset
  GRANT_DELAY     : 8;      -- cycles from a receiver's release to its first credit

-- SIZES
const
  ID_COUNT    : 3;
  FID_DEPTH   : 2;          -- engine free-ID FIFO, 8 in the design
  NTF_DEPTH   : 2;          -- engine notify FIFO, 8 in the design
  SINK_DEPTH  : 2;          -- counter block notify buffer, credits it grants
  TABLE_SLOTS : 2;
  RESET_LENGTH : 16;        -- engine internal reset, cycles
  SKEW        : 4;          -- counter block release against the engine, either side

type
  id_t      : scalarset(ID_COUNT);
  fid_count : 0..FID_DEPTH;
  ntf_count : 0..NTF_DEPTH;
  sink_count : 0..SINK_DEPTH;
  delay_t   : 0..GRANT_DELAY;
  skew_t    : -SKEW..SKEW;
  clock_t   : 0..2 * SKEW + RESET_LENGTH + 1;
  event_t   : enum { LEARNED, DROPPED, DELETED };

  id_message : record
    valid : boolean;
    gen   : boolean;
    id    : id_t;
  end;

  credit_message : record
    valid : boolean;
    gen   : boolean;
  end;

  notify_word : record
    event : event_t;
    id    : id_t;
  end;

  notify_message : record
    valid : boolean;
    gen   : boolean;
    word  : notify_word;
  end;

  -- one credit receiver: wait after release, then owed credits one a cycle
  grant_state : record
    wait : delay_t;
    owed : 0..FID_DEPTH + NTF_DEPTH + SINK_DEPTH;
  end;

  engine_op_t : enum { IDLE, START, COMMIT_NEW, COMMIT_PRESENT, DELETE, DROP };

var
  -- COUNTER BLOCK
  pool        : array [id_t] of boolean;
  learned     : array [id_t] of boolean;
  fid_credits : fid_count;
  sink        : array [0..SINK_DEPTH - 1] of notify_word;
  sink_used   : sink_count;
  sink_grant  : grant_state;
  counter_in_reset : boolean;
  counter_gen : boolean;

  -- WIRES, sender flop then receiver port register
  fid_wire        : array [1..2] of id_message;
  fid_credit_wire : array [1..2] of credit_message;
  ntf_wire        : array [1..2] of notify_message;
  ntf_credit_wire : array [1..2] of credit_message;

  -- ENGINE
  fid_fifo    : array [0..FID_DEPTH - 1] of id_t;
  fid_used    : fid_count;
  fid_grant   : grant_state;
  in_table    : array [id_t] of boolean;
  pass_busy   : boolean;
  pass_age    : 0..1;
  ntf_fifo    : array [0..NTF_DEPTH - 1] of notify_word;
  ntf_used    : ntf_count;
  ntf_reserved : 0..1;
  ntf_credits : sink_count;
  engine_in_reset : boolean;
  engine_gen  : boolean;

  -- CORE RESET EVENT
  reset_active : boolean;
  reset_clock  : clock_t;
  offset       : skew_t;    -- counter block reset edges minus engine reset edges

-- FUNCTIONS

function table_count() : 0..ID_COUNT;
var n : 0..ID_COUNT;
begin
  n := 0;
  for x : id_t do
    if in_table[x] then n := n + 1; endif;
  endfor;
  return n;
end;

function engine_entry() : clock_t;
begin
  if offset < 0 then return -offset; endif;
  return 0;
end;

function counter_entry() : clock_t;
begin
  return engine_entry() + offset;
end;

function engine_release() : clock_t;
begin
  return engine_entry() + RESET_LENGTH;
end;

function counter_release() : clock_t;
begin
  return engine_release() + offset;
end;

-- A message from an end already released must find its receiver out of reset, and a message
-- from before the reset must never reach a released receiver. Only the fixed scheme has epochs.
procedure check_epoch(sender_gen : boolean; receiver_gen : boolean; receiver_in_reset : boolean; what : 0..3);
begin
  if BOTH_ENDS_RESET & sender_gen != receiver_gen then
    if receiver_in_reset then
      switch what
        case 0: error "free ID from a released counter block lost in engine reset";
        case 1: error "free-ID credit from a released engine lost in counter block reset";
        case 2: error "notify from a released engine lost in counter block reset";
        else    error "notify credit from a released counter block lost in engine reset";
      endswitch;
    else
      switch what
        case 0: error "free ID from before the reset reached a released engine";
        case 1: error "free-ID credit from before the reset reached a released counter block";
        case 2: error "notify from before the reset reached a released counter block";
        else    error "notify credit from before the reset reached a released engine";
      endswitch;
    endif;
  endif;
end;

procedure clear_engine();
begin
  undefine fid_fifo;
  fid_used := 0;
  undefine fid_grant;
  for x : id_t do in_table[x] := false; endfor;
  pass_busy := false;
  undefine pass_age;
  undefine ntf_fifo;
  ntf_used := 0;
  ntf_reserved := 0;
  ntf_credits := 0;
  undefine fid_wire[2];
  fid_wire[2].valid := false;
  undefine fid_credit_wire[1];
  fid_credit_wire[1].valid := false;
  undefine ntf_wire[1];
  ntf_wire[1].valid := false;
  undefine ntf_credit_wire[2];
  ntf_credit_wire[2].valid := false;
end;

procedure clear_counter_link();
begin
  fid_credits := 0;
  undefine sink;
  sink_used := 0;
  undefine sink_grant;
  undefine fid_wire[1];
  fid_wire[1].valid := false;
  undefine fid_credit_wire[2];
  fid_credit_wire[2].valid := false;
  undefine ntf_wire[2];
  ntf_wire[2].valid := false;
  undefine ntf_credit_wire[1];
  ntf_credit_wire[1].valid := false;
end;

procedure rebuild_pool();
begin
  for x : id_t do
    pool[x] := true;
    learned[x] := false;
  endfor;
end;

procedure start_grant(var grant : grant_state; depth : fid_count);
begin
  grant.wait := GRANT_DELAY;
  grant.owed := depth;
end;

-- returns whether a credit leaves this cycle
function next_grant(var grant : grant_state) : boolean;
begin
  if grant.wait > 0 then
    grant.wait := grant.wait - 1;
    return false;
  endif;
  if grant.owed > 0 then
    grant.owed := grant.owed - 1;
    return true;
  endif;
  return false;
end;

procedure push_notify(event : event_t; x : id_t);
begin
  assert ntf_used < NTF_DEPTH "notify FIFO overflow";
  ntf_fifo[ntf_used].event := event;
  ntf_fifo[ntf_used].id := x;
  ntf_used := ntf_used + 1;
end;

procedure pop_fid();
begin
  for i := 0 to FID_DEPTH - 2 do
    if i + 1 < fid_used then
      fid_fifo[i] := fid_fifo[i + 1];
    endif;
  endfor;
  fid_used := fid_used - 1;
  undefine fid_fifo[fid_used];
  fid_grant.owed := fid_grant.owed + 1;
end;

-- COUNTER BLOCK RECEIVES A NOTIFY
procedure counter_takes(word : notify_word);
begin
  switch word.event
    case LEARNED:
      assert !pool[word.id] "LEARNED for a flow ID still in the pool";
      assert !learned[word.id] "LEARNED twice for one flow ID";
      learned[word.id] := true;
    else
      assert !pool[word.id] "flow ID returned twice";
      assert learned[word.id] "flow ID returned before its LEARNED";
      learned[word.id] := false;
      pool[word.id] := true;
  endswitch;
end;

-- ONE CORE CYCLE
procedure cycle(op : engine_op_t; victim : id_t; send : boolean; chosen : id_t; drain : boolean);
var
  credit_out : boolean;
  head : notify_word;
begin
  -- reset windows
  if reset_active then
    if reset_clock = engine_entry() then
      engine_in_reset := true;
      clear_engine();
      if !BOTH_ENDS_RESET then
        rebuild_pool();
      endif;
    endif;
    if BOTH_ENDS_RESET & reset_clock = counter_entry() then
      counter_in_reset := true;
      clear_counter_link();
      rebuild_pool();
    endif;
  endif;

  -- counter block: deliver arrivals, then send
  if !counter_in_reset then
    if fid_credit_wire[2].valid then
      check_epoch(fid_credit_wire[2].gen, counter_gen, false, 1);
      assert fid_credits < FID_DEPTH "free-ID credit beyond the FIFO depth";
      fid_credits := fid_credits + 1;
    endif;
    if ntf_wire[2].valid then
      check_epoch(ntf_wire[2].gen, counter_gen, false, 2);
      assert sink_used < SINK_DEPTH "notify arrived at a full counter block buffer";
      sink[sink_used] := ntf_wire[2].word;
      sink_used := sink_used + 1;
    endif;

    credit_out := false;
    if !isundefined(sink_grant.wait) then
      credit_out := next_grant(sink_grant);
    endif;
    if drain & sink_used > 0 then
      head := sink[0];
      for i := 0 to SINK_DEPTH - 2 do
        if i + 1 < sink_used then
          sink[i] := sink[i + 1];
        endif;
      endfor;
      sink_used := sink_used - 1;
      undefine sink[sink_used];
      counter_takes(head);
      sink_grant.owed := sink_grant.owed + 1;
    endif;
  endif;

  -- engine: deliver arrivals
  if !engine_in_reset then
    if ntf_credit_wire[2].valid then
      check_epoch(ntf_credit_wire[2].gen, engine_gen, false, 3);
      assert ntf_credits < SINK_DEPTH "notify credit beyond the counter block buffer";
      ntf_credits := ntf_credits + 1;
    endif;
    if fid_wire[2].valid then
      check_epoch(fid_wire[2].gen, engine_gen, false, 0);
      assert fid_used < FID_DEPTH "free ID arrived at a full FIFO";
      fid_fifo[fid_used] := fid_wire[2].id;
      fid_used := fid_used + 1;
    endif;
  endif;

  -- wires shift into the receiver port registers; a receiver in reset holds its register clear
  if counter_in_reset then
    if fid_credit_wire[1].valid then check_epoch(fid_credit_wire[1].gen, counter_gen, true, 1); endif;
    if ntf_wire[1].valid then check_epoch(ntf_wire[1].gen, counter_gen, true, 2); endif;
    undefine fid_credit_wire[2]; fid_credit_wire[2].valid := false;
    undefine ntf_wire[2]; ntf_wire[2].valid := false;
  else
    fid_credit_wire[2] := fid_credit_wire[1];
    ntf_wire[2] := ntf_wire[1];
  endif;
  if engine_in_reset then
    if fid_wire[1].valid then check_epoch(fid_wire[1].gen, engine_gen, true, 0); endif;
    if ntf_credit_wire[1].valid then check_epoch(ntf_credit_wire[1].gen, engine_gen, true, 3); endif;
    undefine fid_wire[2]; fid_wire[2].valid := false;
    undefine ntf_credit_wire[2]; ntf_credit_wire[2].valid := false;
  else
    fid_wire[2] := fid_wire[1];
    ntf_credit_wire[2] := ntf_credit_wire[1];
  endif;

  -- counter block drives its flops
  undefine fid_wire[1]; fid_wire[1].valid := false;
  undefine ntf_credit_wire[1]; ntf_credit_wire[1].valid := false;
  if !counter_in_reset then
    if send & fid_credits > 0 & pool[chosen] then
      pool[chosen] := false;
      fid_credits := fid_credits - 1;
      fid_wire[1].valid := true;
      fid_wire[1].gen := counter_gen;
      fid_wire[1].id := chosen;
    endif;
    if credit_out then
      ntf_credit_wire[1].valid := true;
      ntf_credit_wire[1].gen := counter_gen;
    endif;
  endif;

  -- engine works and drives its flops
  undefine fid_credit_wire[1]; fid_credit_wire[1].valid := false;
  undefine ntf_wire[1]; ntf_wire[1].valid := false;
  if !engine_in_reset then
    credit_out := false;
    if !isundefined(fid_grant.wait) then
      credit_out := next_grant(fid_grant);
    endif;

    if ntf_used > 0 & ntf_credits > 0 then
      ntf_wire[1].valid := true;
      ntf_wire[1].gen := engine_gen;
      ntf_wire[1].word := ntf_fifo[0];
      for i := 0 to NTF_DEPTH - 2 do
        if i + 1 < ntf_used then
          ntf_fifo[i] := ntf_fifo[i + 1];
        endif;
      endfor;
      ntf_used := ntf_used - 1;
      undefine ntf_fifo[ntf_used];
      ntf_credits := ntf_credits - 1;
    endif;

    switch op
      case START:
        pass_busy := true;
        pass_age := 0;
        ntf_reserved := 1;
      case COMMIT_NEW:
        in_table[fid_fifo[0]] := true;
        push_notify(LEARNED, fid_fifo[0]);
        pop_fid();
        pass_busy := false;
        undefine pass_age;
        ntf_reserved := 0;
      case COMMIT_PRESENT:
        pass_busy := false;
        undefine pass_age;
        ntf_reserved := 0;
      case DELETE:
        in_table[victim] := false;
        push_notify(DELETED, victim);
      case DROP:
        in_table[victim] := false;
        push_notify(DROPPED, victim);
    endswitch;
    if pass_busy & op != START then
      pass_age := 1;
    endif;

    if credit_out then
      fid_credit_wire[1].valid := true;
      fid_credit_wire[1].gen := engine_gen;
    endif;
  endif;

  -- releases, then close the event once both ends run
  if reset_active then
    if reset_clock + 1 = engine_release() then
      engine_in_reset := false;
      engine_gen := !engine_gen;
      start_grant(fid_grant, FID_DEPTH);
    endif;
    if BOTH_ENDS_RESET & reset_clock + 1 = counter_release() then
      counter_in_reset := false;
      counter_gen := !counter_gen;
      start_grant(sink_grant, SINK_DEPTH);
    endif;
    if !engine_in_reset & !counter_in_reset & reset_clock + 1 >= engine_release() then
      if BOTH_ENDS_RESET then
        -- Every message still in flight must be from the new epoch, so the epoch bits go back to
        -- false to keep one copy of each state.
        assert engine_gen = counter_gen "ends released into different epochs";
        for i := 1 to 2 do
          if fid_wire[i].valid then fid_wire[i].gen := false; endif;
          if fid_credit_wire[i].valid then fid_credit_wire[i].gen := false; endif;
          if ntf_wire[i].valid then ntf_wire[i].gen := false; endif;
          if ntf_credit_wire[i].valid then ntf_credit_wire[i].gen := false; endif;
        endfor;
      endif;
      engine_gen := false;
      counter_gen := false;
      reset_active := false;
      undefine reset_clock;
      undefine offset;
    else
      reset_clock := reset_clock + 1;
    endif;
  endif;
end;

-- ENGINE OPERATION LEGAL THIS CYCLE
function op_allowed(op : engine_op_t; victim : id_t) : boolean;
begin
  if engine_in_reset then return op = IDLE; endif;
  switch op
    case IDLE:
      return true;
    case START:
      -- the pass reserves the FIFO head and one notify slot
      return !pass_busy & fid_used > 0 & ntf_used + ntf_reserved < NTF_DEPTH;
    case COMMIT_NEW:
      return pass_busy & pass_age = 1 & table_count() < TABLE_SLOTS;
    case COMMIT_PRESENT:
      return pass_busy & pass_age = 1;
    else
      return in_table[victim] & ntf_used + ntf_reserved < NTF_DEPTH;
  endswitch;
end;

-- RULES

ruleset op : engine_op_t; victim : id_t; send : boolean; chosen : id_t; drain : boolean do
  rule "cycle"
    op_allowed(op, victim) & (op = DELETE | op = DROP | victim = chosen)
  ==>
  begin
    cycle(op, victim, send, chosen, drain);
  end;
end;

ruleset d : skew_t do
  rule "core reset"
    !reset_active & (BOTH_ENDS_RESET | d = 0)
  ==>
  begin
    reset_active := true;
    reset_clock := 0;
    offset := d;
  end;
end;

-- Both ends leave the power-on reset in the same cycle. Core resets then come with any offset.
startstate "power on"
begin
  rebuild_pool();
  for i := 1 to 2 do
    undefine fid_wire[i]; fid_wire[i].valid := false;
    undefine fid_credit_wire[i]; fid_credit_wire[i].valid := false;
    undefine ntf_wire[i]; ntf_wire[i].valid := false;
    undefine ntf_credit_wire[i]; ntf_credit_wire[i].valid := false;
  endfor;
  clear_counter_link();
  clear_engine();
  start_grant(sink_grant, SINK_DEPTH);
  start_grant(fid_grant, FID_DEPTH);
  counter_in_reset := false;
  counter_gen := false;
  engine_in_reset := false;
  engine_gen := false;
  reset_active := false;
  undefine reset_clock;
  undefine offset;
end;

-- PROPERTIES

function places(x : id_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  if pool[x] then n := n + 1; endif;
  if in_table[x] then n := n + 1; endif;
  for i := 0 to FID_DEPTH - 1 do
    if i < fid_used then
      if fid_fifo[i] = x then n := n + 1; endif;
    endif;
  endfor;
  for i := 1 to 2 do
    if fid_wire[i].valid then
      if fid_wire[i].id = x then n := n + 1; endif;
    endif;
    if ntf_wire[i].valid then
      if ntf_wire[i].word.event != LEARNED & ntf_wire[i].word.id = x then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to NTF_DEPTH - 1 do
    if i < ntf_used then
      if ntf_fifo[i].event != LEARNED & ntf_fifo[i].id = x then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to SINK_DEPTH - 1 do
    if i < sink_used then
      if sink[i].event != LEARNED & sink[i].id = x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every flow ID in exactly one place"
  reset_active | forall x : id_t do places(x) = 1 endforall;

invariant "table IDs learned or LEARNED on its way"
  reset_active | forall x : id_t do in_table[x] -> !pool[x] endforall;

invariant "free-ID credits match FIFO space"
  reset_active | isundefined(fid_grant.wait) |
  fid_credits + fid_grant.owed + fid_used
    + (fid_wire[1].valid ? 1 : 0) + (fid_wire[2].valid ? 1 : 0)
    + (fid_credit_wire[1].valid ? 1 : 0) + (fid_credit_wire[2].valid ? 1 : 0) = FID_DEPTH;

invariant "notify credits match buffer space"
  reset_active | isundefined(sink_grant.wait) |
  ntf_credits + sink_grant.owed + sink_used
    + (ntf_wire[1].valid ? 1 : 0) + (ntf_wire[2].valid ? 1 : 0)
    + (ntf_credit_wire[1].valid ? 1 : 0) + (ntf_credit_wire[2].valid ? 1 : 0) = SINK_DEPTH;

liveness "a new entry can commit"
  !engine_in_reset & pass_busy & pass_age = 1 & table_count() < TABLE_SLOTS;

cover "free-ID FIFO full" fid_used = FID_DEPTH;
cover "table full" table_count() = TABLE_SLOTS;
cover "notify FIFO full without a credit" ntf_used = NTF_DEPTH & ntf_credits = 0;
cover "core reset with a free ID on the wire" reset_active & (fid_wire[1].valid | fid_wire[2].valid);
cover "core reset with a notify on the wire" reset_active & (ntf_wire[1].valid | ntf_wire[2].valid);
cover "counter block runs while the engine is in reset" reset_active & engine_in_reset & !counter_in_reset;
