-- SWITCHES
const
  RESERVE_NOTIFY : true;    -- false lets a commit wait for a notify slot in a hold register
  RESERVE_ID     : true;    -- false checks the free-ID FIFO at start and takes the head at commit
  ALLOC_TAGS     : true;    -- false checks only the valid bit of a pass's source slot
  DELETE_CLAIMS  : true;    -- false leaves a pending entry free until the delete commits

-- SIZES
const
  KEYS        : 3;
  POOL_IDS    : 2;          -- flow IDs of the counter block; software IDs follow them
  BUCKETS     : 1;          -- three keys on two places, so entries reach the queue and stash
  QUEUE_DEPTH : 2;
  STASH_DEPTH : 1;
  FILTER_DEPTH : 2;
  NTF_DEPTH   : 2;          -- 8 in the design; 1 would serialise every notifying pass
  MAX_MOVES   : 2;          -- 8 in the design
  COMMAND_KEYS : 2;         -- software commands use keys 0 and 1 only

type
  key_t    : 0..KEYS - 1;
  id_t     : 0..POOL_IDS + KEYS - 1;
  way_t    : 0..1;
  bucket_t : 0..BUCKETS - 1;
  queue_slot : 0..QUEUE_DEPTH - 1;
  stash_slot : 0..STASH_DEPTH - 1;
  moves_t  : 0..MAX_MOVES;
  event_t  : enum { LEARNED, DROPPED, DELETED };
  kind_t   : enum { NEW, SOFT, MOVE, RETRY, DELETE };
  command_t : enum { NONE, INSERT, REMOVE };

  word_t : record
    valid : boolean;
    key   : key_t;
    id    : id_t;
  end;

  queue_entry : record
    valid : boolean;
    tag   : boolean;
    key   : key_t;
    id    : id_t;
    moves : moves_t;
    from  : way_t;
  end;

  stash_entry : record
    valid : boolean;
    tag   : boolean;
    key   : key_t;
    id    : id_t;
  end;

  filter_entry : record
    key      : key_t;
    software : boolean;
    started  : boolean;
  end;

  pass_t : record
    valid  : boolean;
    kind   : kind_t;
    key    : key_t;
    id     : id_t;
    moves  : moves_t;
    from   : way_t;
    victim : way_t;
    slot   : queue_slot;    -- queue or stash slot of a move or retry
    tag    : boolean;
    read   : array [way_t] of word_t;
    got_id    : boolean;    -- reservations
    got_ntf   : boolean;
    got_queue : boolean;
    got_stash : boolean;
    claimed   : boolean;    -- delete took its key's pending filter entry
  end;

  -- everything a decided pass changes at its commit edge
  commit_t : record
    valid       : boolean;
    write       : boolean;
    way         : way_t;
    bucket      : bucket_t;
    word        : word_t;
    queue_free  : boolean;
    queue_put   : boolean;
    queue_at    : queue_slot;
    queue_word  : queue_entry;
    stash_free  : boolean;
    stash_put   : boolean;
    stash_at    : stash_slot;
    notify      : boolean;
    event       : event_t;
    notify_id   : id_t;
    pop_id      : boolean;
    filter_done : boolean;   -- the pass's filter entry leaves
    key         : key_t;
    stored      : boolean;   -- key stored after the commit (ghost)
    changes_key : boolean;
    pass        : pass_t;
  end;

  forward_t : record
    valid  : boolean;
    way    : way_t;
    bucket : bucket_t;
    word   : word_t;
  end;

var
  table      : array [way_t] of array [bucket_t] of word_t;
  queue      : array [queue_slot] of queue_entry;
  stash      : array [stash_slot] of stash_entry;
  filter     : array [0..FILTER_DEPTH - 1] of filter_entry;
  filter_used : 0..FILTER_DEPTH;

  fid_valid  : boolean;     -- free-ID FIFO, one entry
  fid_head   : id_t;
  pool       : array [0..POOL_IDS - 1] of boolean;

  ntf_ids    : array [0..NTF_DEPTH - 1] of id_t;
  ntf_events : array [0..NTF_DEPTH - 1] of event_t;
  ntf_used   : 0..NTF_DEPTH;

  id_reserved    : 0..2;
  ntf_reserved   : 0..2;
  queue_reserved : 0..2;
  stash_reserved : 0..2;

  stage_read   : pass_t;    -- read at the last maintenance read edge
  stage_decide : pass_t;    -- decides and commits at the next write edge
  forward      : forward_t;
  held         : commit_t;  -- only with RESERVE_NOTIFY false

  miss_valid : boolean;
  miss_key   : key_t;

  command     : command_t;
  command_key : key_t;
  command_filed : boolean;  -- insert has its filter entry, or waits on a started one

  stored     : array [key_t] of boolean;   -- ghost state
  stored_id  : array [key_t] of id_t;

-- HASH
function bucket_of(k : key_t; w : way_t) : bucket_t;
begin
  return 0;
end;

function other(w : way_t) : way_t;
begin
  return 1 - w;
end;

function software_id(k : key_t) : id_t;
begin
  return POOL_IDS + k;
end;

-- LOCATE
function in_queue(k : key_t) : boolean;
begin
  return exists q : queue_slot do queue[q].valid & queue[q].key = k endexists;
end;

function in_stash(k : key_t) : boolean;
begin
  return exists s : stash_slot do stash[s].valid & stash[s].key = k endexists;
end;

function in_table(k : key_t) : boolean;
begin
  return exists w : way_t do table[w][bucket_of(k, w)].valid & table[w][bucket_of(k, w)].key = k endexists;
end;

function filter_index(k : key_t) : 0..FILTER_DEPTH;
begin
  for i := 0 to FILTER_DEPTH - 1 do
    if i < filter_used then
      if filter[i].key = k then return i; endif;
    endif;
  endfor;
  return FILTER_DEPTH;
end;

function queue_used() : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for q : queue_slot do
    if queue[q].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function stash_used() : 0..STASH_DEPTH;
var n : 0..STASH_DEPTH;
begin
  n := 0;
  for s : stash_slot do
    if stash[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function in_flight(k : key_t) : boolean;
begin
  return (stage_read.valid & stage_read.key = k & (stage_read.kind = NEW | stage_read.kind = SOFT))
       | (stage_decide.valid & stage_decide.key = k & (stage_decide.kind = NEW | stage_decide.kind = SOFT))
       | (held.valid & held.key = k & held.filter_done);
end;

procedure clear_word(var word : word_t);
begin
  undefine word;
  word.valid := false;
end;

procedure filter_remove(k : key_t);
var i : 0..FILTER_DEPTH;
begin
  i := filter_index(k);
  assert i < FILTER_DEPTH "filter entry missing at commit";
  for j := 0 to FILTER_DEPTH - 2 do
    if j >= i & j + 1 < filter_used then
      filter[j] := filter[j + 1];
    endif;
  endfor;
  filter_used := filter_used - 1;
  undefine filter[filter_used];
end;

procedure filter_claim(k : key_t; software : boolean);
begin
  filter[filter_used].key := k;
  filter[filter_used].software := software;
  filter[filter_used].started := false;
  filter_used := filter_used + 1;
end;

-- RESERVATIONS
function ntf_free() : boolean;
begin
  return !RESERVE_NOTIFY | ntf_used + ntf_reserved < NTF_DEPTH;
end;

function queue_free() : boolean;
begin
  return queue_used() + queue_reserved < QUEUE_DEPTH;
end;

function stash_free() : boolean;
begin
  return stash_used() + stash_reserved < STASH_DEPTH;
end;

function id_free() : boolean;
begin
  if RESERVE_ID then
    return fid_valid & id_reserved = 0;
  endif;
  return fid_valid;
end;

procedure release(pass : pass_t);
begin
  if pass.got_id then id_reserved := id_reserved - 1; endif;
  if pass.got_ntf then ntf_reserved := ntf_reserved - 1; endif;
  if pass.got_queue then queue_reserved := queue_reserved - 1; endif;
  if pass.got_stash then stash_reserved := stash_reserved - 1; endif;
end;

-- PASS START, MAINTENANCE READ EDGE
procedure start(var pass : pass_t; kind : kind_t; k : key_t);
begin
  pass.valid := true;
  pass.kind := kind;
  pass.key := k;
  pass.got_id := false;
  pass.got_ntf := false;
  pass.got_queue := false;
  pass.got_stash := false;
  pass.claimed := false;
  for w : way_t do
    pass.read[w] := table[w][bucket_of(k, w)];
  endfor;
end;

procedure take_ntf(var pass : pass_t);
begin
  if RESERVE_NOTIFY then
    pass.got_ntf := true;
    ntf_reserved := ntf_reserved + 1;
  endif;
end;

procedure start_move(q : queue_slot);
begin
  start(stage_read, MOVE, queue[q].key);
  stage_read.id := queue[q].id;
  stage_read.moves := queue[q].moves;
  stage_read.from := queue[q].from;
  stage_read.slot := q;
  stage_read.tag := queue[q].tag;
  if queue[q].moves = MAX_MOVES then
    if stash_free() then
      stage_read.got_stash := true;
      stash_reserved := stash_reserved + 1;
    else
      take_ntf(stage_read);
    endif;
  endif;
end;

function move_ready(q : queue_slot) : boolean;
begin
  return queue[q].valid & (queue[q].moves < MAX_MOVES | stash_free() | ntf_free());
end;

function filter_ready(i : 0..FILTER_DEPTH - 1) : boolean;
begin
  return i < filter_used & !filter[i].started & ntf_free() & queue_free()
       & (filter[i].software | id_free());
end;

function oldest_ready() : 0..FILTER_DEPTH;
begin
  for i := 0 to FILTER_DEPTH - 1 do
    if filter_ready(i) then return i; endif;
  endfor;
  return FILTER_DEPTH;
end;

-- Queue entries are picked in any order, and an entry whose move is still in flight may be picked
-- again, because nothing in the plan marks it. The allocation tag cancels the second pass.
procedure read_edge(q : queue_slot; victim : way_t);
var
  i : 0..FILTER_DEPTH;
begin
  if stage_read.valid then return; endif;
  i := oldest_ready();

  if command = REMOVE & !command_filed & !in_flight(command_key) & ntf_free() then
    -- A pending entry is taken at the delete's start, so that no insert pass starts on it
    -- before the delete commits.
    i := filter_index(command_key);
    start(stage_read, DELETE, command_key);
    take_ntf(stage_read);
    command_filed := true;
    if i < FILTER_DEPTH & DELETE_CLAIMS then
      filter[i].started := true;
      stage_read.claimed := true;
    endif;

  elsif queue_used() * 2 > QUEUE_DEPTH & move_ready(q) then
    start_move(q);

  elsif i < FILTER_DEPTH then
    filter[i].started := true;
    if filter[i].software then
      start(stage_read, SOFT, filter[i].key);
      stage_read.id := software_id(filter[i].key);
    else
      start(stage_read, NEW, filter[i].key);
      if RESERVE_ID then
        stage_read.got_id := true;
        id_reserved := id_reserved + 1;
      endif;
    endif;
    stage_read.victim := victim;
    take_ntf(stage_read);
    stage_read.got_queue := true;
    queue_reserved := queue_reserved + 1;

  elsif move_ready(q) then
    start_move(q);

  elsif stash[0].valid then
    start(stage_read, RETRY, stash[0].key);
    stage_read.id := stash[0].id;
    stage_read.slot := 0;
    stage_read.tag := stash[0].tag;
  endif;
end;

-- DECISION, MAINTENANCE WRITE EDGE
function view(pass : pass_t; w : way_t) : word_t;
begin
  if forward.valid & forward.way = w & forward.bucket = bucket_of(pass.key, w) then
    return forward.word;
  endif;
  return pass.read[w];
end;

function source_holds(pass : pass_t) : boolean;
begin
  if pass.kind = MOVE then
    return queue[pass.slot].valid & (!ALLOC_TAGS | queue[pass.slot].tag = pass.tag);
  endif;
  return stash[pass.slot].valid & (!ALLOC_TAGS | stash[pass.slot].tag = pass.tag);
end;

procedure set_write(var c : commit_t; w : way_t; k : key_t; id : id_t);
begin
  c.write := true;
  c.way := w;
  c.bucket := bucket_of(k, w);
  c.word.valid := true;
  c.word.key := k;
  c.word.id := id;
end;

procedure set_notify(var c : commit_t; event : event_t; id : id_t);
begin
  c.notify := true;
  c.event := event;
  c.notify_id := id;
end;

-- victim of way w enters queue slot q
procedure set_victim(var c : commit_t; pass : pass_t; w : way_t; q : queue_slot; moves : moves_t);
var word : word_t;
begin
  word := view(pass, w);
  c.queue_put := true;
  c.queue_at := q;
  c.queue_word.valid := true;
  c.queue_word.key := word.key;
  c.queue_word.id := word.id;
  c.queue_word.moves := moves;
  c.queue_word.from := w;
end;

function free_queue_slot(c : commit_t) : queue_slot;
begin
  for q : queue_slot do
    if !queue[q].valid & !(c.queue_free & c.queue_at = q) then return q; endif;
  endfor;
  error "no free queue slot for a reserved victim";
  return 0;
end;

function decide(pass : pass_t) : commit_t;
var
  c : commit_t;
  empty : 0..2;
  word : word_t;
  found : boolean;
  id : id_t;
begin
  undefine c;
  c.valid := true;
  c.write := false;
  c.queue_free := false;
  c.queue_put := false;
  c.stash_free := false;
  c.stash_put := false;
  c.notify := false;
  c.pop_id := false;
  c.filter_done := false;
  c.changes_key := false;
  c.key := pass.key;
  c.pass := pass;

  empty := 2;
  for w := 1 to 0 by -1 do
    word := view(pass, w);
    if !word.valid then empty := w; endif;
  endfor;

  switch pass.kind
    case NEW, SOFT:
      c.filter_done := true;
      found := in_stash(pass.key) | in_queue(pass.key);
      for w : way_t do
        word := view(pass, w);
        if word.valid & word.key = pass.key then found := true; endif;
      endfor;
      if !found then
        c.changes_key := true;
        c.stored := true;
        if pass.kind = NEW then
          -- with RESERVE_ID false an empty FIFO still shows its last head
          c.pop_id := true;
          id := fid_head;
          c.pass.id := id;
        else
          id := pass.id;
        endif;
        if empty < 2 then
          set_write(c, empty, pass.key, id);
        else
          set_write(c, pass.victim, pass.key, id);
          set_victim(c, pass, pass.victim, free_queue_slot(c), 1);
        endif;
        set_notify(c, LEARNED, id);
      endif;

    case MOVE:
      if source_holds(pass) then
        c.queue_free := true;
        c.queue_at := pass.slot;
        if empty < 2 then
          set_write(c, empty, pass.key, pass.id);
        elsif pass.moves = MAX_MOVES then
          if pass.got_stash then
            c.stash_put := true;
            c.stash_at := 0;
          else
            c.changes_key := true;
            c.stored := false;
            set_notify(c, DROPPED, pass.id);
          endif;
        else
          set_write(c, other(pass.from), pass.key, pass.id);
          set_victim(c, pass, other(pass.from), pass.slot, pass.moves + 1);
        endif;
      endif;

    case RETRY:
      if source_holds(pass) & empty < 2 then
        c.stash_free := true;
        c.stash_at := pass.slot;
        set_write(c, empty, pass.key, pass.id);
      endif;

    case DELETE:
      c.changes_key := true;
      c.stored := false;
      for w : way_t do
        word := view(pass, w);
        if word.valid & word.key = pass.key then
          c.write := true;
          c.way := w;
          c.bucket := bucket_of(pass.key, w);
          clear_word(c.word);
          set_notify(c, DELETED, word.id);
        endif;
      endfor;
      for s : stash_slot do
        if stash[s].valid & stash[s].key = pass.key then
          c.stash_free := true;
          c.stash_at := s;
          set_notify(c, DELETED, stash[s].id);
        endif;
      endfor;
      for q : queue_slot do
        if queue[q].valid & queue[q].key = pass.key then
          c.queue_free := true;
          c.queue_at := q;
          set_notify(c, DELETED, queue[q].id);
        endif;
      endfor;
      if DELETE_CLAIMS then
        c.filter_done := pass.claimed;
      else
        c.filter_done := filter_index(pass.key) < FILTER_DEPTH;
      endif;
  endswitch;
  return c;
end;

procedure apply(c : commit_t);
var
  tag : boolean;
begin
  if c.write then
    table[c.way][c.bucket] := c.word;
    forward.valid := true;
    forward.way := c.way;
    forward.bucket := c.bucket;
    forward.word := c.word;
  else
    undefine forward;
    forward.valid := false;
  endif;

  if c.queue_free then
    tag := queue[c.queue_at].tag;
    undefine queue[c.queue_at];
    queue[c.queue_at].valid := false;
    queue[c.queue_at].tag := tag;
  endif;
  if c.queue_put then
    tag := !queue[c.queue_at].tag;
    queue[c.queue_at] := c.queue_word;
    queue[c.queue_at].tag := tag;
  endif;
  if c.stash_free then
    tag := stash[c.stash_at].tag;
    undefine stash[c.stash_at];
    stash[c.stash_at].valid := false;
    stash[c.stash_at].tag := tag;
  endif;
  if c.stash_put then
    assert !stash[c.stash_at].valid "reserved stash slot taken";
    tag := !stash[c.stash_at].tag;
    stash[c.stash_at].valid := true;
    stash[c.stash_at].tag := tag;
    stash[c.stash_at].key := c.key;
    stash[c.stash_at].id := c.pass.id;
  endif;

  if c.notify then
    assert ntf_used < NTF_DEPTH "commit without a notify slot";
    ntf_ids[ntf_used] := c.notify_id;
    ntf_events[ntf_used] := c.event;
    ntf_used := ntf_used + 1;
  endif;

  if c.pop_id then
    if RESERVE_ID then
      assert fid_valid "commit without a free ID";
    endif;
    fid_valid := false;
    if RESERVE_ID then
      undefine fid_head;
    endif;
  endif;

  if c.filter_done then
    filter_remove(c.key);
  endif;

  -- ghost and command
  if c.changes_key then
    stored[c.key] := c.stored;
    if c.stored then
      stored_id[c.key] := c.pass.id;
    else
      undefine stored_id[c.key];
    endif;
  endif;
  if command != NONE & command_filed & command_key = c.key
     & (c.pass.kind = DELETE | (c.filter_done & command = INSERT)) then
    command := NONE;
    command_filed := false;
    undefine command_key;
  endif;

  release(c.pass);
end;

function needs_wait(c : commit_t) : boolean;
begin
  return !RESERVE_NOTIFY & c.notify & ntf_used = NTF_DEPTH;
end;

procedure write_edge();
var c : commit_t;
begin
  if held.valid & !needs_wait(held) then
    apply(held);
    undefine held;
    held.valid := false;
  endif;

  if stage_decide.valid then
    c := decide(stage_decide);
    if needs_wait(c) then
      if held.valid then
        return;
      endif;
      held := c;
    else
      apply(c);
    endif;
  endif;
  stage_decide := stage_read;
  undefine stage_read;
  stage_read.valid := false;
end;

-- SOFTWARE INSERT MEETS THE FILTER, MAINTENANCE PHASE
procedure present_insert();
var i : 0..FILTER_DEPTH;
begin
  i := filter_index(command_key);
  if i < FILTER_DEPTH then
    if !filter[i].started then
      filter[i].software := true;
    endif;
    command_filed := true;
  elsif filter_used = FILTER_DEPTH then
    command := NONE;
    undefine command_key;
  else
    filter_claim(command_key, true);
    command_filed := true;
  endif;
end;

-- LOOKUP EDGE
procedure lookup(k : key_t);
var
  hit : boolean;
  id : id_t;
begin
  hit := false;
  for w : way_t do
    if table[w][bucket_of(k, w)].valid & table[w][bucket_of(k, w)].key = k then
      hit := true;
      id := table[w][bucket_of(k, w)].id;
    endif;
  endfor;
  for q : queue_slot do
    if queue[q].valid & queue[q].key = k then
      hit := true;
      id := queue[q].id;
    endif;
  endfor;
  for s : stash_slot do
    if stash[s].valid & stash[s].key = k then
      hit := true;
      id := stash[s].id;
    endif;
  endfor;
  assert hit = stored[k] "lookup result disagrees with the stored keys";
  if hit then
    assert id = stored_id[k] "lookup returned another key's flow ID";
  else
    miss_valid := true;
    miss_key := k;
  endif;
end;

procedure take_miss();
begin
  if miss_valid then
    if filter_index(miss_key) = FILTER_DEPTH & filter_used < FILTER_DEPTH then
      filter_claim(miss_key, false);
    endif;
    miss_valid := false;
    undefine miss_key;
  endif;
end;

-- COUNTER BLOCK
procedure counter_takes();
var id : id_t;
begin
  id := ntf_ids[0];
  if id < POOL_IDS then
    assert !pool[id] "notify for a flow ID that is in the pool";
    if ntf_events[0] != LEARNED then
      pool[id] := true;
    endif;
  endif;
  for i := 0 to NTF_DEPTH - 2 do
    if i + 1 < ntf_used then
      ntf_ids[i] := ntf_ids[i + 1];
      ntf_events[i] := ntf_events[i + 1];
    endif;
  endfor;
  ntf_used := ntf_used - 1;
  undefine ntf_ids[ntf_used];
  undefine ntf_events[ntf_used];
end;

procedure supply_id();
begin
  if !fid_valid then
    for x := 0 to POOL_IDS - 1 do
      if pool[x] & !fid_valid then
        pool[x] := false;
        fid_valid := true;
        fid_head := x;
      endif;
    endfor;
  endif;
end;

-- RULES

-- One rule is one maintenance period of four core cycles, computed edge by edge. Lookups come
-- on edge 0 only, because edge 2 sees the same table, queue and stash as the edge 0 before it.
ruleset k : 0..KEYS; supply : boolean; credit : boolean; op : command_t; target : key_t;
        q : queue_slot; victim : way_t do
  rule "period"
    (op = NONE | command = NONE)
    & target < COMMAND_KEYS
    & (op != NONE | target = 0)
    & (queue[q].valid | (q = 0 & queue_used() = 0))
    & (victim = 0 | oldest_ready() < FILTER_DEPTH)
  ==>
  begin
    -- edge 0, lookup
    if k < KEYS then
      lookup(k);
      take_miss();
    endif;
    if supply then supply_id(); endif;
    if credit & ntf_used > 0 then counter_takes(); endif;

    -- edge 1, maintenance read
    read_edge(q, victim);

    -- edge 2, lookup slot, software command
    if op != NONE then
      command := op;
      command_key := target;
      command_filed := false;
    endif;

    -- edge 3, maintenance write
    write_edge();
    if command = INSERT & !command_filed then
      present_insert();
    endif;
  end;
end;

startstate "out of reset"
begin
  for w : way_t do
    for b : bucket_t do
      clear_word(table[w][b]);
    endfor;
  endfor;
  for q : queue_slot do
    undefine queue[q];
    queue[q].valid := false;
    queue[q].tag := false;
  endfor;
  for s : stash_slot do
    undefine stash[s];
    stash[s].valid := false;
    stash[s].tag := false;
  endfor;
  undefine filter;
  filter_used := 0;
  fid_valid := false;
  undefine fid_head;
  for x := 0 to POOL_IDS - 1 do pool[x] := true; endfor;
  undefine ntf_ids;
  undefine ntf_events;
  ntf_used := 0;
  id_reserved := 0;
  ntf_reserved := 0;
  queue_reserved := 0;
  stash_reserved := 0;
  undefine stage_read;
  stage_read.valid := false;
  undefine stage_decide;
  stage_decide.valid := false;
  undefine forward;
  forward.valid := false;
  undefine held;
  held.valid := false;
  miss_valid := false;
  undefine miss_key;
  command := NONE;
  undefine command_key;
  command_filed := false;
  for k : key_t do
    stored[k] := false;
    undefine stored_id[k];
  endfor;
end;

-- PROPERTIES

function places(k : key_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for w : way_t do
    for b : bucket_t do
      if table[w][b].valid & table[w][b].key = k then n := n + 1; endif;
    endfor;
  endfor;
  for q : queue_slot do
    if queue[q].valid & queue[q].key = k then n := n + 1; endif;
  endfor;
  for s : stash_slot do
    if stash[s].valid & stash[s].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

function id_of(k : key_t) : id_t;
var id : id_t;
begin
  for w : way_t do
    for b : bucket_t do
      if table[w][b].valid & table[w][b].key = k then id := table[w][b].id; endif;
    endfor;
  endfor;
  for q : queue_slot do
    if queue[q].valid & queue[q].key = k then id := queue[q].id; endif;
  endfor;
  for s : stash_slot do
    if stash[s].valid & stash[s].key = k then id := stash[s].id; endif;
  endfor;
  return id;
end;

invariant "a stored key is in exactly one place, others in none"
  forall k : key_t do places(k) = (stored[k] ? 1 : 0) endforall;

invariant "a stored key keeps its flow ID"
  forall k : key_t do stored[k] -> id_of(k) = stored_id[k] endforall;

invariant "no two keys share a flow ID"
  forall k : key_t do forall j : key_t do
    (k != j & stored[k] & stored[j]) -> stored_id[k] != stored_id[j]
  endforall endforall;

invariant "a stored flow ID is neither free nor in the pool"
  forall k : key_t do
    (stored[k] & stored_id[k] < POOL_IDS) ->
      (!pool[stored_id[k]] & !(fid_valid & fid_head = stored_id[k]))
  endforall;

liveness "pending work drains"
  filter_used = 0 & queue_used() = 0 & !stage_read.valid & !stage_decide.valid & command = NONE;

cover "stash entry parked" stash[0].valid;
cover "move at the limit with the stash full"
  stage_decide.valid & stage_decide.kind = MOVE & stage_decide.moves = MAX_MOVES & !stage_decide.got_stash;
cover "notify FIFO full with passes in flight" ntf_used = NTF_DEPTH & stage_decide.valid;
cover "pass decides through the forwarding register"
  stage_decide.valid & forward.valid
  & exists w : way_t do forward.way = w & forward.bucket = bucket_of(stage_decide.key, w) endexists;
