-- =============================================================================
-- asr_messages.m    tracker, fill and invalidation message model
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  LANES         : 2;
  ENTRIES       : 3;
  BUFFERS       : 2;
  KEYS          : 1;
  WAYS          : 2;
  FETCH_CREDITS : 2;
  QUEUE_DEPTH   : 2;
  EPOCHS        : 2;
  COMMAND_DEPTH : 1;
  AGE_CAP       : 2;
  UNIT_WORK     : 64;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  lane_t    : scalarset(LANES);
  key_t     : scalarset(KEYS);
  entry_t   : 0..ENTRIES-1;
  buffer_t  : 0..BUFFERS-1;
  way_t     : 0..WAYS-1;
  epoch_t   : 0..EPOCHS-1;
  age_t     : 0..AGE_CAP;
  seq_t     : 0..1;
  pending_t : 0..1;
  work_t    : 0..1023;

  -- Descriptor data are timed by age, the number of memory writes to the key
  -- since the copy was read (saturating). A request may be resolved from a copy
  -- no older than its limit, which is the age of the version that was current
  -- when the request passed the context stage.
  request_t : record
    lane    : lane_t;
    key     : key_t;
    epoch   : epoch_t;
    limit   : age_t;
    retried : boolean;
    entry   : entry_t;
  end;

  record_kind_t : enum { MISS, MARKER };
  queue_rec_t : record
    kind    : record_kind_t;
    request : request_t;
    buffer  : buffer_t;
  end;

  way_rec_t : record
    valid : boolean;
    tag   : key_t;
    epoch : epoch_t;
    age   : age_t;
  end;

  -- old marks a result computed before the running invalidation took effect.
  -- HELD is the slot of a miss, kept until its replay or its retry.
  slot_state_t : enum { FREE, HELD, FILLED };
  slot_rec_t : record
    state : slot_state_t;
    old   : boolean;
    drain : boolean;
  end;

  park_t  : enum { IDLE, WAITING, READY, RETRY, RESENT };
  fetch_t : enum { NONE, QUEUED, OUTSTANDING, STALE, STALE_QUEUED };
  entry_rec_t : record
    park   : park_t;
    fetch  : fetch_t;
    lane   : lane_t;
    key    : key_t;
    epoch  : epoch_t;
    limit  : age_t;
    wait   : entry_t;
    buffer : buffer_t;
  end;

  phase_t : enum { EMPTY, INSTALL, MARKED, PASSED };
  buffer_rec_t : record
    phase     : phase_t;
    cancelled : boolean;
    key       : key_t;
    epoch     : epoch_t;
    age       : age_t;
  end;

  command_kind_t : enum { INV_KEY, INV_INDEX };
  command_t : record
    kind : command_kind_t;
    key  : key_t;
    seq  : seq_t;
  end;

  unit_t : enum { UNIT_IDLE, UNIT_DRAIN, UNIT_RETRY, UNIT_DONE };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  front_valid   : array [lane_t] of boolean;
  front         : array [lane_t] of request_t;
  slots         : array [lane_t] of slot_rec_t;
  stopped       : boolean;
  context_epoch : epoch_t;

  ways          : array [way_t] of way_rec_t;
  victim        : way_t;
  queue         : array [0..QUEUE_DEPTH-1] of queue_rec_t;
  queue_count   : 0..QUEUE_DEPTH;

  entries       : array [entry_t] of entry_rec_t;
  reserved      : 0..ENTRIES;
  buffers       : array [buffer_t] of buffer_rec_t;

  fetch_credit  : 0..FETCH_CREDITS;
  fill_credit   : 0..BUFFERS;
  links         : array [entry_t] of boolean;
  link_age      : array [entry_t] of age_t;

  commands      : array [0..COMMAND_DEPTH-1] of command_t;
  command_count : 0..COMMAND_DEPTH;
  unit          : unit_t;
  current       : command_t;
  pending       : array [key_t] of pending_t;
  next_seq      : seq_t;
  expected      : seq_t;
  closing       : boolean;

-- -----------------------------------------------------------------------------
-- Procedures
-- -----------------------------------------------------------------------------

procedure queue_push(r : queue_rec_t);
begin
  assert queue_count < QUEUE_DEPTH "miss queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i > 0 then queue[i - 1] := queue[i]; endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

function entry_free(e : entry_t) : boolean;
begin
  return entries[e].park = IDLE & entries[e].fetch = NONE;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry_free(e) then n := n + 1; endif;
  endfor;
  return n;
end;

function has_request(e : entry_t) : boolean;
begin
  return entries[e].park != IDLE;
end;

function current_fetch(e : entry_t) : boolean;
begin
  return entries[e].fetch = QUEUED | entries[e].fetch = OUTSTANDING
       | entries[e].fetch = STALE_QUEUED;
end;

function matchable(b : buffer_t) : boolean;
begin
  return (buffers[b].phase = INSTALL | buffers[b].phase = MARKED)
       & !buffers[b].cancelled;
end;

function waiters(b : buffer_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entries[e].park = READY then
      if entries[e].buffer = b then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function buffers_used() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : buffer_t do
    if buffers[b].phase != EMPTY then n := n + 1; endif;
  endfor;
  return n;
end;

function misses_in_flight(l : lane_t) : 0..ENTRIES+QUEUE_DEPTH;
var n : 0..ENTRIES+QUEUE_DEPTH;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = MISS then
        if queue[i].request.lane = l then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if entries[e].park = WAITING | entries[e].park = READY
       | entries[e].park = RETRY then
      if entries[e].lane = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function retry_pending(l : lane_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].park = RETRY & entries[e].lane = l
  endexists;
end;

procedure release_request(e : entry_t);
begin
  entries[e].park := IDLE;
  undefine entries[e].lane;
  undefine entries[e].key;
  undefine entries[e].epoch;
  undefine entries[e].limit;
  undefine entries[e].wait;
  undefine entries[e].buffer;
end;

-- A cancelled buffer is held until its install marker has passed the merge
-- port, because a marker that outlives its buffer would retire the next fill
-- placed there before that fill is installed.
procedure release_buffers();
begin
  for b : buffer_t do
    if buffers[b].phase != EMPTY & buffers[b].phase != MARKED
       & !matchable(b) & waiters(b) = 0 then
      undefine buffers[b];
      buffers[b].phase := EMPTY;
      fill_credit := fill_credit + 1;
    endif;
  endfor;
end;

procedure fill_slot(l : lane_t; expected : slot_state_t);
begin
  if slots[l].state != expected then
    error "result for an output slot in the wrong state";
  endif;
  slots[l].state := FILLED;
  slots[l].old := false;
  slots[l].drain := false;
end;

-- Every key belongs to one PASID, so an index invalidation matches them all.
function matches(c : command_t; k : key_t) : boolean;
begin
  if c.kind = INV_KEY then
    return c.key = k;
  else
    return true;
  endif;
end;

function drained() : boolean;
begin
  return (forall l : lane_t do !front_valid[l] endforall)
       & (forall i : 0..QUEUE_DEPTH-1 do
            i >= queue_count | queue[i].kind != MISS
          endforall)
       & (forall e : entry_t do
            entries[e].park != RETRY & entries[e].park != RESENT
          endforall);
end;

function quiescent() : boolean;
begin
  return (forall l : lane_t do
            !front_valid[l] & slots[l].state = FREE
          endforall)
       & queue_count = 0
       & (forall e : entry_t do
            entry_free(e) & !links[e]
          endforall)
       & (forall b : buffer_t do buffers[b].phase = EMPTY endforall)
       & unit = UNIT_IDLE & command_count = 0;
end;

-- -----------------------------------------------------------------------------
-- Progress measure
-- -----------------------------------------------------------------------------

-- Once the inputs stop, every step must lower this measure, so no cycle can
-- keep a request or a command from resolving. A command step outweighs all
-- request work because the act sends parked requests back to retry.
function work() : work_t;
var n : work_t;
begin
  n := 4 * UNIT_WORK * command_count;
  switch unit
  case UNIT_DRAIN: n := n + 3 * UNIT_WORK;
  case UNIT_RETRY: n := n + 2 * UNIT_WORK;
  case UNIT_DONE:  n := n + UNIT_WORK;
  else
  endswitch;

  for l : lane_t do
    if front_valid[l] then n := n + 12; endif;
    if slots[l].state = FILLED then n := n + 1; endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = MISS then n := n + 11; endif;
    endif;
  endfor;

  for e : entry_t do
    switch entries[e].park
    case RETRY: n := n + 13;
    case READY: n := n + 2;
    case WAITING:
      switch entries[entries[e].wait].fetch
      case OUTSTANDING:  n := n + 3;
      case QUEUED:       n := n + 4;
      case STALE_QUEUED: n := n + 5;
      else
      endswitch;
    else
    endswitch;
    switch entries[e].fetch
    case QUEUED:       n := n + 5;
    case OUTSTANDING:  n := n + 4;
    case STALE:        n := n + 1;
    case STALE_QUEUED: n := n + 6;
    else
    endswitch;
  endfor;

  for b : buffer_t do
    if matchable(b) & buffers[b].phase = INSTALL then
      n := n + 3;
    elsif buffers[b].phase = MARKED then
      n := n + 2;
    elsif buffers[b].phase != EMPTY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure progress(before : work_t);
begin
  if closing then
    assert work() < before "no progress after the inputs stop";
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for l : lane_t do
    front_valid[l] := false;
    undefine front[l];
    undefine slots[l];
    slots[l].state := FREE;
  endfor;
  stopped := false;
  context_epoch := 0;

  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  victim := 0;
  undefine queue;
  queue_count := 0;

  for e : entry_t do
    undefine entries[e];
    entries[e].park := IDLE;
    entries[e].fetch := NONE;
    links[e] := false;
    undefine link_age[e];
  endfor;
  reserved := 0;
  for b : buffer_t do
    undefine buffers[b];
    buffers[b].phase := EMPTY;
  endfor;

  fetch_credit := FETCH_CREDITS;
  fill_credit := BUFFERS;

  undefine commands;
  command_count := 0;
  unit := UNIT_IDLE;
  undefine current;
  for k : key_t do
    pending[k] := 0;
  endfor;
  next_seq := 0;
  expected := 0;
  closing := false;
end;

-- -----------------------------------------------------------------------------
-- Lanes
-- -----------------------------------------------------------------------------

ruleset l : lane_t; k : key_t do
  rule "lane accepts a request"
    !closing & !stopped & !front_valid[l] & !retry_pending(l)
  ==>
  begin
    front_valid[l] := true;
    undefine front[l];
    front[l].lane := l;
    front[l].key := k;
    front[l].epoch := context_epoch;
    front[l].limit := pending[k];
    front[l].retried := false;
  end;
end;

-- A retry passes the context stage again, so it reads the current epoch.
ruleset e : entry_t do
  rule "lane takes a retry"
    entries[e].park = RETRY & !stopped & !front_valid[entries[e].lane]
  ==>
  var l : lane_t; before : work_t;
  begin
    before := work();
    l := entries[e].lane;
    if slots[l].state != HELD then
      error "retry for a lane with no held slot";
    endif;
    undefine slots[l];
    slots[l].state := FREE;
    front_valid[l] := true;
    undefine front[l];
    front[l].lane := l;
    front[l].key := entries[e].key;
    front[l].epoch := context_epoch;
    front[l].limit := pending[entries[e].key];
    front[l].retried := true;
    front[l].entry := e;
    entries[e].park := RESENT;
    progress(before);
  end;
end;

-- The lookup reads the set and resolves in one step. A grant needs a free
-- output slot and a miss queue credit before hit or miss is known, and a
-- miss keeps the slot for its replay.
ruleset l : lane_t do
  rule "lane issues to the bank"
    front_valid[l] & slots[l].state = FREE
    & (front[l].retried | free_entries() > reserved)
    & queue_count < QUEUE_DEPTH
  ==>
  var hit : boolean; r : queue_rec_t; before : work_t;
  begin
    before := work();
    hit := false;
    for w : way_t do
      if ways[w].valid then
        if ways[w].tag = front[l].key & ways[w].epoch = front[l].epoch then
          assert ways[w].age <= front[l].limit "hit on a descriptor older than its invalidation";
          hit := true;
        endif;
      endif;
    endfor;

    if hit then
      fill_slot(l, FREE);
      if front[l].retried then
        if entries[front[l].entry].park != RESENT then
          error "hit for a retried entry that is not in flight";
        endif;
        release_request(front[l].entry);
      endif;
    else
      if !front[l].retried then
        reserved := reserved + 1;
      endif;
      slots[l].state := HELD;
      undefine r;
      r.kind := MISS;
      r.request := front[l];
      queue_push(r);
    endif;

    front_valid[l] := false;
    undefine front[l];
    progress(before);
  end;
end;

ruleset l : lane_t do
  rule "output taken"
    slots[l].state = FILLED
  ==>
  var before : work_t;
  begin
    before := work();
    undefine slots[l];
    slots[l].state := FREE;
    progress(before);
  end;
end;

-- -----------------------------------------------------------------------------
-- Merge port
-- -----------------------------------------------------------------------------

rule "merge port"
  queue_count > 0
==>
var r : queue_rec_t; e : entry_t; found : boolean; k : key_t; before : work_t;
begin
  before := work();
  r := queue[0];
  switch r.kind
  case MARKER:
    if buffers[r.buffer].phase != MARKED then
      error "install marker for a buffer that awaits none";
    endif;
    cover "marker of a cancelled buffer" buffers[r.buffer].cancelled;
    buffers[r.buffer].phase := PASSED;

  case MISS:
    k := r.request.key;
    if r.request.retried then
      e := r.request.entry;
      if entries[e].park != RESENT then
        error "miss for a retried entry that is not in flight";
      endif;
    else
      found := false;
      for i : entry_t do
        if !found & entry_free(i) then
          e := i;
          found := true;
        endif;
      endfor;
      if !found then
        error "new miss finds no free entry";
      endif;
      assert reserved > 0 "miss without a reservation";
      reserved := reserved - 1;
    endif;

    entries[e].lane := r.request.lane;
    entries[e].key := k;
    entries[e].epoch := r.request.epoch;
    entries[e].limit := r.request.limit;

    found := false;
    for b : buffer_t do
      if !found & matchable(b) then
        if buffers[b].key = k then
          entries[e].park := READY;
          entries[e].buffer := b;
          found := true;
          cover "miss parked on an installed fill" buffers[b].phase = MARKED;
        endif;
      endif;
    endfor;

    for p : entry_t do
      if !found & p != e & current_fetch(p) then
        if entries[p].key = k then
          entries[e].park := WAITING;
          entries[e].wait := p;
          found := true;
        endif;
      endif;
    endfor;

    if !found then
      for w : way_t do
        if ways[w].valid then
          assert ways[w].tag != k | ways[w].epoch != r.request.epoch
            "key fetched again while the set holds it";
        endif;
      endfor;
      entries[e].park := WAITING;
      entries[e].wait := e;
      switch entries[e].fetch
      case NONE:
        entries[e].fetch := QUEUED;
      case STALE:
        entries[e].fetch := STALE_QUEUED;
        cover "retried primary queues behind its stale fetch" true;
      else
        error "primary already owns a current fetch";
      endswitch;
    endif;

  else
    error "unknown miss queue record";
  endswitch;
  queue_pop();
  release_buffers();
  progress(before);
end;

-- -----------------------------------------------------------------------------
-- Fetch and fill links
-- -----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "fetch issued"
    entries[e].fetch = QUEUED & fetch_credit > 0
  ==>
  var before : work_t;
  begin
    before := work();
    if links[e] then
      error "fetch id outstanding twice";
    endif;
    links[e] := true;
    link_age[e] := 0;
    fetch_credit := fetch_credit - 1;
    entries[e].fetch := OUTSTANDING;
    progress(before);
  end;
end;

-- The fabric answers fetches in any order. A fill carries memory as it was
-- when its fetch left, the oldest data the fabric may return.
ruleset id : entry_t do
  rule "fill arrives"
    links[id] & fill_credit > 0
  ==>
  var b : buffer_t; found : boolean; before : work_t;
  begin
    before := work();
    switch entries[id].fetch
    case STALE:
      cover "stale fill after the new fill of its key"
        exists j : buffer_t do
          buffers[j].phase != EMPTY & !buffers[j].cancelled
        endexists;
      cover "stale fill ahead of the new fetch of its key"
        exists j : entry_t do entries[j].fetch = OUTSTANDING endexists;
      entries[id].fetch := NONE;

    case STALE_QUEUED:
      entries[id].fetch := QUEUED;

    case OUTSTANDING:
      found := false;
      for j : buffer_t do
        if !found & buffers[j].phase = EMPTY then
          b := j;
          found := true;
        endif;
      endfor;
      if !found then
        error "fill with no free buffer";
      endif;
      fill_credit := fill_credit - 1;
      buffers[b].cancelled := false;
      buffers[b].key := entries[id].key;
      buffers[b].epoch := entries[id].epoch;
      buffers[b].phase := INSTALL;
      buffers[b].age := link_age[id];
      for w : entry_t do
        if entries[w].park = WAITING then
          if entries[w].wait = id then
            entries[w].park := READY;
            undefine entries[w].wait;
            entries[w].buffer := b;
          endif;
        endif;
      endfor;
      entries[id].fetch := NONE;

    else
      error "fill for an id with no fetch outstanding";
    endswitch;
    fetch_credit := fetch_credit + 1;
    links[id] := false;
    undefine link_age[id];
    progress(before);
  end;
end;

-- -----------------------------------------------------------------------------
-- Install
-- -----------------------------------------------------------------------------

-- The marker is a miss queue record, so the install needs a queue credit.
ruleset b : buffer_t do
  rule "install into the bank"
    buffers[b].phase = INSTALL & !buffers[b].cancelled
    & queue_count < QUEUE_DEPTH
  ==>
  var w : way_t; found : boolean; r : queue_rec_t; before : work_t;
  begin
    before := work();
    found := false;
    for i : way_t do
      if !found & ways[i].valid then
        if ways[i].tag = buffers[b].key then
          w := i;
          found := true;
        endif;
      endif;
    endfor;
    for i : way_t do
      if !found & !ways[i].valid then
        w := i;
        found := true;
      endif;
    endfor;
    if !found then
      w := victim;
      victim := (victim + 1) % WAYS;
    endif;
    ways[w].valid := true;
    ways[w].tag := buffers[b].key;
    ways[w].epoch := buffers[b].epoch;
    ways[w].age := buffers[b].age;

    undefine r;
    r.kind := MARKER;
    r.buffer := b;
    queue_push(r);
    buffers[b].phase := MARKED;
    progress(before);
  end;
end;

-- -----------------------------------------------------------------------------
-- Replay
-- -----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "replay"
    entries[e].park = READY
  ==>
  var b : buffer_t; before : work_t;
  begin
    before := work();
    b := entries[e].buffer;
    assert !buffers[b].cancelled "replay from a cancelled buffer";
    assert buffers[b].key = entries[e].key "replay from a buffer of another key";
    assert buffers[b].age <= entries[e].limit "replay of a descriptor older than its invalidation";
    cover "drain waits for a replay" unit = UNIT_DRAIN & front_valid[entries[e].lane];
    fill_slot(entries[e].lane, HELD);
    release_request(e);
    release_buffers();
    progress(before);
  end;
end;

-- -----------------------------------------------------------------------------
-- Command side
-- -----------------------------------------------------------------------------

function older(a : age_t) : age_t;
begin
  if a = AGE_CAP then return a; else return a + 1; endif;
end;

procedure age_request(var r : request_t; k : key_t);
begin
  if r.key = k then
    assert r.limit < AGE_CAP "request limit saturates";
    r.limit := r.limit + 1;
  endif;
end;

-- Software writes the descriptor in memory before it sends the command, so
-- every copy and every request of the key ages by one write.
procedure memory_write(k : key_t);
begin
  pending[k] := pending[k] + 1;
  for w : way_t do
    if ways[w].valid then
      if ways[w].tag = k then ways[w].age := older(ways[w].age); endif;
    endif;
  endfor;
  for b : buffer_t do
    if buffers[b].phase != EMPTY then
      if buffers[b].key = k then buffers[b].age := older(buffers[b].age); endif;
    endif;
  endfor;
  for e : entry_t do
    if has_request(e) then
      if entries[e].key = k then
        assert entries[e].limit < AGE_CAP "request limit saturates";
        entries[e].limit := entries[e].limit + 1;
        if links[e] then link_age[e] := older(link_age[e]); endif;
      endif;
    endif;
  endfor;
  for l : lane_t do
    if front_valid[l] then age_request(front[l], k); endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = MISS then age_request(queue[i].request, k); endif;
    endif;
  endfor;
end;

procedure send_command(kind : command_kind_t; k : key_t);
var c : command_t;
begin
  undefine c;
  c.kind := kind;
  if kind = INV_KEY then c.key := k; endif;
  c.seq := next_seq;
  next_seq := (next_seq + 1) % 2;
  for j : key_t do
    if matches(c, j) then memory_write(j); endif;
  endfor;
  commands[command_count] := c;
  command_count := command_count + 1;
end;

-- Software sends the next command once the running one has acted, so a key
-- has one memory write at most that no invalidation has covered yet.
function command_space() : boolean;
begin
  return !closing & command_count < COMMAND_DEPTH & unit != UNIT_DRAIN;
end;

ruleset k : key_t do
  rule "software sends INV_KEY"
    command_space()
  ==>
  begin
    send_command(INV_KEY, k);
  end;
end;

rule "software sends INV_INDEX"
  command_space()
==>
var k : key_t;
begin
  undefine k;
  send_command(INV_INDEX, k);
end;

rule "command unit stops the lanes"
  unit = UNIT_IDLE & command_count > 0
==>
var before : work_t;
begin
  before := work();
  current := commands[0];
  for i : 0..COMMAND_DEPTH-1 do
    if i > 0 then commands[i - 1] := commands[i]; endif;
  endfor;
  undefine commands[COMMAND_DEPTH - 1];
  command_count := command_count - 1;
  stopped := true;
  unit := UNIT_DRAIN;
  progress(before);
end;

-- The key clear is taken at the act. The lanes stay stopped until it is done,
-- and nothing else of that key can enter the bank meanwhile.
rule "command unit acts"
  unit = UNIT_DRAIN & drained()
==>
var before : work_t;
begin
  before := work();
  -- snapshot
  for l : lane_t do
    if slots[l].state = FILLED then
      cover "old result queued at the snapshot" true;
      slots[l].drain := true;
      slots[l].old := true;
    endif;
  endfor;

  -- banks
  switch current.kind
  case INV_KEY:
    for w : way_t do
      if ways[w].valid then
        if ways[w].tag = current.key then
          undefine ways[w];
          ways[w].valid := false;
        endif;
      endif;
    endfor;
  case INV_INDEX:
    context_epoch := (context_epoch + 1) % EPOCHS;
    if context_epoch = 0 then
      cover "epoch wrap clears the set" exists w : way_t do ways[w].valid endexists;
      for w : way_t do undefine ways[w]; ways[w].valid := false; endfor;
    endif;
  endswitch;

  -- tracker
  for e : entry_t do
    if has_request(e) then
      if matches(current, entries[e].key) then
        if entries[e].park = WAITING | entries[e].park = READY then
          entries[e].park := RETRY;
          undefine entries[e].wait;
          undefine entries[e].buffer;
        endif;
        switch entries[e].fetch
        case QUEUED:       entries[e].fetch := NONE;
        case OUTSTANDING:  entries[e].fetch := STALE;
        case STALE_QUEUED: entries[e].fetch := STALE;
        else
        endswitch;
      endif;
    endif;
  endfor;

  -- fill buffers
  for b : buffer_t do
    if buffers[b].phase != EMPTY then
      if matches(current, buffers[b].key) then
        buffers[b].cancelled := true;
      endif;
    endif;
  endfor;
  release_buffers();

  for k : key_t do
    if matches(current, k) then pending[k] := pending[k] - 1; endif;
  endfor;

  stopped := false;
  unit := UNIT_RETRY;
  progress(before);
end;

rule "command completes"
  unit = UNIT_RETRY
  & (forall l : lane_t do slots[l].state != FILLED | !slots[l].drain endforall)
  & (forall e : entry_t do
       entries[e].park != RETRY & entries[e].park != RESENT
     endforall)
==>
var before : work_t;
begin
  before := work();
  for l : lane_t do
    if slots[l].state = FILLED then
      assert !slots[l].old "old result still queued at completion";
    endif;
  endfor;
  unit := UNIT_DONE;
  progress(before);
end;

rule "software takes the completion"
  unit = UNIT_DONE
==>
var before : work_t;
begin
  before := work();
  if current.seq != expected then
    error "completion out of command order";
  endif;
  expected := (expected + 1) % 2;
  undefine current;
  unit := UNIT_IDLE;
  progress(before);
end;

-- From any state the environment can stop sending, and the block must then
-- run down to quiescence.
rule "inputs stop"
  !closing
==>
begin
  closing := true;
end;

rule "rest"
  quiescent()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "reservations never exceed free entries"
  reserved <= free_entries();

invariant "fetch id owned once"
  forall e : entry_t do
    links[e]
    = (entries[e].fetch = OUTSTANDING | entries[e].fetch = STALE
       | entries[e].fetch = STALE_QUEUED)
  endforall;

invariant "one current fetch per key"
  forall p : entry_t do forall q : entry_t do
    p = q | !current_fetch(p) | !current_fetch(q)
    | entries[p].key != entries[q].key
  endforall endforall;

invariant "no fetch beside a live fill of its key"
  forall p : entry_t do forall b : buffer_t do
    !current_fetch(p) | !matchable(b) | entries[p].key != buffers[b].key
  endforall endforall;

invariant "one valid way per tag"
  forall v : way_t do forall w : way_t do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].tag != ways[w].tag
  endforall endforall;

invariant "waiters point at a current fetch"
  forall e : entry_t do
    entries[e].park != WAITING | current_fetch(entries[e].wait)
  endforall;

invariant "fill credits conserved"
  fill_credit + buffers_used() = BUFFERS;

invariant "a lane holds one slot for each miss in flight"
  forall l : lane_t do
    misses_in_flight(l) = (slots[l].state = HELD ? 1 : 0)
  endforall;
