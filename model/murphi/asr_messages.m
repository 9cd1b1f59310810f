-- =============================================================================
-- asr_messages.m    tracker, fill and invalidation message model
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  LANES         : 2;
  SLOTS         : 2;
  ENTRIES       : 3;
  BUFFERS       : 1;
  KEYS          : 1;
  WAYS          : 2;
  FETCH_CREDITS : 2;
  QUEUE_DEPTH   : 2;
  EPOCHS        : 2;
  COMMAND_DEPTH : 1;
  AGE_CAP       : 2;

  -- weights of the progress measure
  RESULT_WORK   : 64;
  UNIT_WORK     : 2048;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  lane_t    : scalarset(LANES);
  key_t     : scalarset(KEYS);
  entry_t   : scalarset(ENTRIES);
  buffer_t  : 0..BUFFERS-1;
  way_t     : 0..WAYS-1;
  epoch_t   : 0..EPOCHS-1;
  age_t     : 0..AGE_CAP;
  slot_t    : 0..SLOTS;
  count_t   : 0..ENTRIES;
  seq_t     : 0..1;
  pending_t : 0..1;
  work_t    : 0..65535;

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

  -- YIELDED: parked without a buffer until its lane shows a free slot. own
  -- marks a current fetch that fetches again for its entry alone.
  park_t  : enum { IDLE, WAITING, READY, YIELDED, RETRY, RESENT };
  fetch_t : enum { NONE, QUEUED, OUTSTANDING, STALE, STALE_QUEUED };
  entry_rec_t : record
    park   : park_t;
    fetch  : fetch_t;
    own    : boolean;
    lane   : lane_t;
    key    : key_t;
    epoch  : epoch_t;
    limit  : age_t;
    wait   : entry_t;
    buffer : buffer_t;
  end;

  -- OWN: the fill of a fetch again, never installed and matched by no miss
  phase_t : enum { EMPTY, INSTALL, MARKED, PASSED, OWN };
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

-- A lane's slots are counted. Results queued at the act carry the drain flag
-- and are old, and no other result is old in this model.
var
  front_valid   : array [lane_t] of boolean;
  front         : array [lane_t] of request_t;
  filled        : array [lane_t] of slot_t;
  drained       : array [lane_t] of slot_t;
  in_flight     : array [lane_t] of count_t;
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
  stalled       : array [lane_t] of boolean;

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

-- a current fetch that other misses may merge onto
function shared_fetch(e : entry_t) : boolean;
begin
  return current_fetch(e) & !entries[e].own;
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

function free_slots(l : lane_t) : slot_t;
begin
  return SLOTS - filled[l] - drained[l];
end;

-- requests of the lane from the grant until their result is in a slot
function requests_in_flight(l : lane_t) : 0..ENTRIES+QUEUE_DEPTH;
var n : 0..ENTRIES+QUEUE_DEPTH;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = MISS then
        if queue[i].request.lane = l & !queue[i].request.retried then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if has_request(e) then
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

procedure end_fetch(e : entry_t; f : fetch_t);
begin
  entries[e].fetch := f;
  if f = NONE | f = STALE then undefine entries[e].own; endif;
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

procedure write_result(l : lane_t);
begin
  if free_slots(l) = 0 then
    error "result for a lane with no free slot";
  endif;
  filled[l] := filled[l] + 1;
end;

procedure result_in_flight(l : lane_t);
begin
  assert in_flight[l] > 0 "result of a request that is not in flight";
  in_flight[l] := in_flight[l] - 1;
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

function drained_front() : boolean;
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
            !front_valid[l] & free_slots(l) = SLOTS
          endforall)
       & queue_count = 0
       & (forall e : entry_t do
            entry_free(e) & !links[e]
          endforall)
       & (forall b : buffer_t do buffers[b].phase = EMPTY endforall)
       & unit = UNIT_IDLE & command_count = 0;
end;

-- With one output stalled, every other lane must resolve and hand out all of
-- its work, and the stalled lane may keep no fill buffer.
function stall_settled() : boolean;
begin
  return (exists l : lane_t do
            stalled[l]
            & forall m : lane_t do
                m = l | (!front_valid[m] & free_slots(m) = SLOTS & in_flight[m] = 0)
              endforall
          endexists)
       & queue_count = 0
       & (forall e : entry_t do
            !links[e] & entries[e].fetch = NONE
            & entries[e].park != WAITING & entries[e].park != READY
          endforall)
       & (forall b : buffer_t do buffers[b].phase = EMPTY endforall);
end;

-- -----------------------------------------------------------------------------
-- Progress measure
-- -----------------------------------------------------------------------------

-- Once the inputs stop, every step must lower this measure, so no cycle can
-- keep a request or a command from resolving. A command step outweighs all
-- request work because the act sends parked requests back to retry. A result
-- that is written or taken outweighs the steps of a request, because taking
-- an output lets yielded entries of that lane fetch again.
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
    n := n + RESULT_WORK * (2 * in_flight[l] + filled[l] + drained[l]);
    if front_valid[l] then
      n := n + 12;
      if !front[l].retried then n := n + 2 * RESULT_WORK; endif;
    endif;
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
    case YIELDED:
      if free_slots(entries[e].lane) > 0 then n := n + 12; else n := n + 1; endif;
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
    filled[l] := 0;
    drained[l] := 0;
    in_flight[l] := 0;
    stalled[l] := false;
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

-- The lookup reads the set and resolves in one step. A lane requests a bank
-- only while two slots are free, so one stays for a replay, and a new request
-- only while fewer than half of the entries hold its lane's requests. A miss
-- gives its slot back.
ruleset l : lane_t do
  rule "lane issues to the bank"
    front_valid[l] & free_slots(l) >= 2
    & (front[l].retried
       | (free_entries() > reserved & 2 * in_flight[l] < ENTRIES))
    & queue_count < QUEUE_DEPTH
  ==>
  var hit : boolean; r : queue_rec_t; before : work_t;
  begin
    before := work();
    if !front[l].retried then
      in_flight[l] := in_flight[l] + 1;
    endif;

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
      write_result(l);
      if front[l].retried then
        if entries[front[l].entry].park != RESENT then
          error "hit for a retried entry that is not in flight";
        endif;
        release_request(front[l].entry);
      endif;
      result_in_flight(l);
    else
      if !front[l].retried then
        reserved := reserved + 1;
      endif;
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
    filled[l] > 0 & !stalled[l]
  ==>
  var before : work_t;
  begin
    before := work();
    filled[l] := filled[l] - 1;
    progress(before);
  end;

  rule "drained output taken"
    drained[l] > 0 & !stalled[l]
  ==>
  var before : work_t;
  begin
    before := work();
    drained[l] := drained[l] - 1;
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
      if !found & p != e & shared_fetch(p) then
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
      entries[e].own := false;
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
      buffers[b].age := link_age[id];
      if entries[id].own then
        if entries[id].park != WAITING | entries[id].wait != id then
          error "fetch again for an entry that does not wait on it";
        endif;
        cover "fill of a fetch again wakes its entry" true;
        buffers[b].phase := OWN;
      else
        buffers[b].phase := INSTALL;
      endif;
      for w : entry_t do
        if entries[w].park = WAITING then
          if entries[w].wait = id then
            entries[w].park := READY;
            undefine entries[w].wait;
            entries[w].buffer := b;
          endif;
        endif;
      endfor;
      end_fetch(id, NONE);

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
    entries[e].park = READY & free_slots(entries[e].lane) > 0
  ==>
  var b : buffer_t; l : lane_t; before : work_t;
  begin
    before := work();
    b := entries[e].buffer;
    l := entries[e].lane;
    assert !buffers[b].cancelled "replay from a cancelled buffer";
    assert buffers[b].key = entries[e].key "replay from a buffer of another key";
    assert buffers[b].age <= entries[e].limit "replay of a descriptor older than its invalidation";
    cover "drain waits for a replay" unit = UNIT_DRAIN & front_valid[l];
    write_result(l);
    result_in_flight(l);
    release_request(e);
    release_buffers();
    progress(before);
  end;
end;

-- An entry that cannot replay while every buffer is in use lets its buffer
-- go, so a stalled output cannot hold the fills of every other lane.
ruleset e : entry_t do
  rule "entry yields its buffer"
    entries[e].park = READY & free_slots(entries[e].lane) = 0
    & buffers_used() = BUFFERS
  ==>
  var before : work_t;
  begin
    before := work();
    cover "entry of a stalled lane yields its buffer" stalled[entries[e].lane];
    entries[e].park := YIELDED;
    undefine entries[e].buffer;
    release_buffers();
    progress(before);
  end;
end;

-- The fetch is queued under the entry's own id like a primary, behind a
-- stale fetch of that id if there is one.
ruleset e : entry_t do
  rule "yielded entry fetched again"
    entries[e].park = YIELDED & free_slots(entries[e].lane) > 0
  ==>
  var before : work_t;
  begin
    before := work();
    entries[e].park := WAITING;
    entries[e].wait := e;
    switch entries[e].fetch
    case NONE:
      entries[e].fetch := QUEUED;
    case STALE:
      cover "fetch again queued behind a stale fetch" true;
      entries[e].fetch := STALE_QUEUED;
    else
      error "yielded entry already owns a current fetch";
    endswitch;
    entries[e].own := true;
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
  unit = UNIT_DRAIN & drained_front()
==>
var before : work_t;
begin
  before := work();
  -- snapshot
  for l : lane_t do
    if filled[l] > 0 then
      cover "old result queued at the snapshot" true;
      drained[l] := drained[l] + filled[l];
      filled[l] := 0;
    endif;
  endfor;

  -- banks and context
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
        if entries[e].park = WAITING | entries[e].park = READY
           | entries[e].park = YIELDED then
          cover "yielded entry sent to retry" entries[e].park = YIELDED;
          entries[e].park := RETRY;
          undefine entries[e].wait;
          undefine entries[e].buffer;
        endif;
        if entries[e].fetch = OUTSTANDING then
          cover "fetch again made stale by the act" entries[e].own;
        endif;
        switch entries[e].fetch
        case QUEUED:       end_fetch(e, NONE);
        case OUTSTANDING:  end_fetch(e, STALE);
        case STALE_QUEUED: end_fetch(e, STALE);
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
  & (forall l : lane_t do drained[l] = 0 endforall)
  & (forall e : entry_t do
       entries[e].park != RETRY & entries[e].park != RESENT
     endforall)
==>
var before : work_t;
begin
  before := work();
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
-- run down to quiescence. It may also stop taking the outputs of one lane for
-- good, and the other lanes must then still run down. The last request of a
-- lane may be of a PASID without a context. Its fault goes from the front
-- into a slot, keeping one free for a replay as an issue does, and so may
-- leave a lane with fewer free slots than parked requests.
rule "inputs stop"
  !closing
==>
begin
  closing := true;
end;

ruleset l : lane_t; fault : boolean; stall : boolean do
  rule "inputs stop on a lane"
    !closing & (fault | stall)
    & (!fault | (!stopped & !front_valid[l] & !retry_pending(l) & free_slots(l) >= 2))
  ==>
  begin
    closing := true;
    if fault then filled[l] := filled[l] + 1; endif;
    stalled[l] := stall;
  end;
end;

rule "rest"
  quiescent() | stall_settled()
==>
begin
  cover "stalled lane at rest with a yielded entry"
    exists e : entry_t do entries[e].park = YIELDED endexists;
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
    p = q | !shared_fetch(p) | !shared_fetch(q)
    | entries[p].key != entries[q].key
  endforall endforall;

invariant "no fetch beside a live fill of its key"
  forall p : entry_t do forall b : buffer_t do
    !shared_fetch(p) | !matchable(b) | entries[p].key != buffers[b].key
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

invariant "a lane counts each request in flight once"
  forall l : lane_t do
    in_flight[l] = requests_in_flight(l)
  endforall;

invariant "a lane keeps to its share of the tracker"
  forall l : lane_t do
    in_flight[l] <= (ENTRIES + 1) / 2
  endforall;
