-- =============================================================================
-- asr_pipeline.m    tracker, bank and invalidation pipeline, per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  LANES         : 2;
  SLOTS         : 2;
  ENTRIES       : 2;
  BUFFERS       : 2;
  KEYS          : 1;
  WAYS          : 2;
  WINDOW        : 2;
  MQ_DEPTH      : 2;
  FETCH_CREDITS : 2;
  EPOCHS        : 2;
  AGE_CAP       : 2;

  -- input events, at most one per cycle
  EV_NONE       : 0;
  EV_ARRIVE     : 1;
  EV_TAKE       : EV_ARRIVE + LANES * KEYS;
  EV_FILL       : EV_TAKE + LANES * SLOTS;
  EV_KEY        : EV_FILL + ENTRIES;
  EV_INDEX      : EV_KEY + KEYS;
  EV_ALL        : EV_INDEX + 1;
  EV_ECC        : EV_ALL + 1;
  EV_PORT       : EV_ECC + 1;
  EVENTS        : EV_PORT + 1;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  buffer_t : 0..BUFFERS-1;
  key_t    : 0..KEYS-1;
  way_t    : 0..WAYS-1;
  window_t : 0..WINDOW-1;
  epoch_t  : 0..EPOCHS-1;
  age_t    : 0..AGE_CAP;

  -- Descriptor data are timed by age, the number of memory writes to the key
  -- since the copy was read (saturating). A request may be resolved from a copy
  -- no older than its limit, set when the request passes the context stage.
  request_t : record
    lane    : lane_t;
    key     : key_t;
    epoch   : epoch_t;
    limit   : age_t;
    retried : boolean;
    entry   : entry_t;
    slot    : slot_t;
  end;

  -- old marks a result computed before the running invalidation took effect.
  -- RELEASE is the slot of a miss in the cycle after XR.
  slot_state_t : enum { FREE, RESERVED, RELEASE, FILLED };
  slot_rec_t : record
    state : slot_state_t;
    old   : boolean;
    drain : boolean;
  end;

  lane_rec_t : record
    rq_valid     : boolean;
    rq           : request_t;
    window       : array [window_t] of request_t;
    window_count : 0..WINDOW;
    slots        : array [slot_t] of slot_rec_t;
    in_flight    : 0..ENTRIES;
    replay_valid : boolean;
    replay_entry : entry_t;
    replay_slot  : slot_t;
    replay_old   : boolean;
  end;

  op_kind_t : enum { LOOKUP, INSTALL, KEY_CLEAR };
  op_t : record
    valid   : boolean;
    kind    : op_kind_t;
    request : request_t;
    hit     : boolean;
    way     : way_t;
    age     : age_t;
    ecc     : boolean;
    old     : boolean;
    buffer  : buffer_t;
  end;

  way_rec_t : record
    valid : boolean;
    tag   : key_t;
    epoch : epoch_t;
    age   : age_t;
  end;

  mq_kind_t : enum { MISS, MARKER };
  mq_rec_t : record
    kind    : mq_kind_t;
    request : request_t;
    buffer  : buffer_t;
  end;

  park_t  : enum { IDLE, WAITING, READY, REPLAYING, RETRY, RESENT };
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

  -- PENDING: install not yet taken by the bank; FLIGHT: install or its marker
  -- between IS and the merge port; PASSED: marker seen at the merge port
  phase_t : enum { EMPTY, PENDING, FLIGHT, PASSED };
  buffer_rec_t : record
    phase     : phase_t;
    cancelled : boolean;
    key       : key_t;
    epoch     : epoch_t;
    age       : age_t;
  end;

  fill_rec_t : record
    valid : boolean;
    id    : entry_t;
    age   : age_t;
  end;

  unit_t : enum { UNIT_IDLE, UNIT_STOP, UNIT_HOLD, UNIT_CLEAR, UNIT_OPEN };
  command_kind_t : enum { INV_KEY, INV_INDEX, INV_ALL };
  command_t : record
    kind : command_kind_t;
    key  : key_t;
  end;

  state_t : record
    lanes         : array [lane_t] of lane_rec_t;
    grant_pointer : lane_t;
    context_epoch : epoch_t;

    tc            : op_t;
    ec            : op_t;
    xr            : op_t;
    ways          : array [way_t] of way_rec_t;
    victim        : way_t;
    clear_pending : boolean;

    mq            : array [0..MQ_DEPTH-1] of mq_rec_t;
    mq_count      : 0..MQ_DEPTH;
    entries       : array [entry_t] of entry_rec_t;
    reserved      : 0..ENTRIES;

    buffers       : array [buffer_t] of buffer_rec_t;
    fill          : fill_rec_t;
    links         : array [entry_t] of boolean;
    link_age      : array [entry_t] of age_t;
    fetch_credit  : 0..FETCH_CREDITS;

    unit          : unit_t;
    current       : command_t;
    pending       : array [key_t] of 0..1;
  end;

  event_t : 0..EVENTS-1;

var
  s       : state_t;
  closing : boolean;
  stalled : array [lane_t] of boolean;

-- -----------------------------------------------------------------------------
-- State queries
-- -----------------------------------------------------------------------------

function stopped(unit : unit_t) : boolean;
begin
  return unit = UNIT_STOP | unit = UNIT_HOLD | unit = UNIT_CLEAR;
end;

function entry_free(e : entry_t) : boolean;
begin
  return s.entries[e].park = IDLE & s.entries[e].fetch = NONE;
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

function current_fetch(e : entry_t) : boolean;
begin
  return s.entries[e].fetch = QUEUED | s.entries[e].fetch = OUTSTANDING
       | s.entries[e].fetch = STALE_QUEUED;
end;

function matchable(b : buffer_t) : boolean;
begin
  return (s.buffers[b].phase = PENDING | s.buffers[b].phase = FLIGHT)
       & !s.buffers[b].cancelled;
end;

function busy_buffer(b : buffer_t) : boolean;
begin
  return exists e : entry_t do
    (s.entries[e].park = READY | s.entries[e].park = REPLAYING)
    & s.entries[e].buffer = b
  endexists;
end;

function empty_buffers() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : buffer_t do
    if s.buffers[b].phase = EMPTY then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(l : lane_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for i : slot_t do
    if s.lanes[l].slots[i].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function granted(op : op_t; l : lane_t) : boolean;
begin
  return op.valid & op.kind = LOOKUP & op.request.lane = l & !op.request.retried;
end;

-- requests of the lane from the grant until their result is in a slot
function requests_in_flight(l : lane_t) : 0..ENTRIES+MQ_DEPTH+3;
var n : 0..ENTRIES+MQ_DEPTH+3;
begin
  n := 0;
  if granted(s.tc, l) then n := n + 1; endif;
  if granted(s.ec, l) then n := n + 1; endif;
  if granted(s.xr, l) then n := n + 1; endif;
  for i : 0..MQ_DEPTH-1 do
    if i < s.mq_count then
      if s.mq[i].kind = MISS then
        if s.mq[i].request.lane = l & !s.mq[i].request.retried then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if s.entries[e].park != IDLE then
      if s.entries[e].lane = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function retry_pending(l : lane_t) : boolean;
begin
  return exists e : entry_t do
    s.entries[e].park = RETRY & s.entries[e].lane = l
  endexists;
end;

function queue_bound_in_pipe() : 0..3;
var n : 0..3;
begin
  n := 0;
  if s.tc.valid & s.tc.kind != KEY_CLEAR then n := n + 1; endif;
  if s.ec.valid then n := n + 1; endif;
  if s.xr.valid then n := n + 1; endif;
  return n;
end;

function lookup_in_pipe() : boolean;
begin
  return (s.tc.valid & s.tc.kind = LOOKUP) | (s.ec.valid & s.ec.kind = LOOKUP)
       | (s.xr.valid & s.xr.kind = LOOKUP);
end;

function front_empty() : boolean;
begin
  return (forall l : lane_t do s.lanes[l].window_count = 0 endforall)
       & !lookup_in_pipe()
       & (forall i : 0..MQ_DEPTH-1 do
            i >= s.mq_count | s.mq[i].kind != MISS
          endforall);
end;

function replay_empty() : boolean;
begin
  return forall l : lane_t do !s.lanes[l].replay_valid endforall;
end;

function ingress_ready(l : lane_t) : boolean;
begin
  return !s.lanes[l].rq_valid & !stopped(s.unit) & !retry_pending(l);
end;

function links_out() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if s.links[e] then n := n + 1; endif;
  endfor;
  return n;
end;

function fabric_credit() : boolean;
begin
  return empty_buffers() > (s.fill.valid ? 1 : 0);
end;

function quiescent() : boolean;
begin
  return (forall l : lane_t do
            !s.lanes[l].rq_valid & s.lanes[l].window_count = 0
            & free_slots(l) = SLOTS & !s.lanes[l].replay_valid
          endforall)
       & !s.tc.valid & !s.ec.valid & !s.xr.valid & s.mq_count = 0
       & (forall e : entry_t do entry_free(e) & !s.links[e] endforall)
       & (forall b : buffer_t do s.buffers[b].phase = EMPTY endforall)
       & !s.fill.valid & s.unit = UNIT_IDLE;
end;

-- With one output stalled, every other lane must resolve and hand out all of
-- its work, and no fill buffer may stay in use. A drain waits for the window
-- of the stalled lane too, so a request may wait in an ingress register while
-- the lanes are stopped.
function stall_settled() : boolean;
begin
  return (exists l : lane_t do
            stalled[l]
            & forall m : lane_t do
                m = l | ((!s.lanes[m].rq_valid | stopped(s.unit))
                         & s.lanes[m].window_count = 0
                         & free_slots(m) = SLOTS & !s.lanes[m].replay_valid
                         & s.lanes[m].in_flight = 0)
              endforall
          endexists)
       & !s.tc.valid & !s.ec.valid & !s.xr.valid & s.mq_count = 0
       & (forall e : entry_t do
            !s.links[e] & s.entries[e].fetch = NONE
            & s.entries[e].park != WAITING & s.entries[e].park != READY
            & s.entries[e].park != REPLAYING
          endforall)
       & (forall b : buffer_t do s.buffers[b].phase = EMPTY endforall)
       & !s.fill.valid;
end;

-- Every key belongs to one PASID, so an index invalidation matches them all.
function matches(c : command_t; k : key_t) : boolean;
begin
  return c.kind != INV_KEY | c.key = k;
end;

function arrives(ev : event_t; l : lane_t) : boolean;
begin
  return ev >= EV_ARRIVE + l * KEYS & ev < EV_ARRIVE + (l + 1) * KEYS;
end;

-- Once the inputs stop, every output that is not stalled is taken.
function takes(ev : event_t; l : lane_t; i : slot_t) : boolean;
begin
  if closing then return !stalled[l]; endif;
  return ev = EV_TAKE + l * SLOTS + i;
end;

function fills(ev : event_t) : boolean;
begin
  return ev >= EV_FILL & ev < EV_KEY;
end;

function commands(ev : event_t) : boolean;
begin
  return ev >= EV_KEY & ev < EV_ECC;
end;

-- -----------------------------------------------------------------------------
-- Next-state procedures
-- -----------------------------------------------------------------------------

procedure free_slot(var slot : slot_rec_t);
begin
  undefine slot;
  slot.state := FREE;
end;

procedure fill_slot(var lane : lane_rec_t; i : slot_t; old : boolean);
begin
  if lane.slots[i].state != RESERVED then
    error "result for an output slot that is not reserved";
  endif;
  lane.slots[i].state := FILLED;
  lane.slots[i].old := old;
  lane.slots[i].drain := false;
  assert lane.in_flight > 0 "result of a request that is not in flight";
  lane.in_flight := lane.in_flight - 1;
end;

-- the first slot free at the start of the cycle and not yet reserved in it
procedure reserve_slot(var lane : lane_rec_t; l : lane_t; var i : slot_t);
var found : boolean;
begin
  found := false;
  for j : slot_t do
    if !found & s.lanes[l].slots[j].state = FREE & lane.slots[j].state = FREE then
      i := j;
      found := true;
    endif;
  endfor;
  if !found then
    error "reservation finds no free slot";
  endif;
  lane.slots[i].state := RESERVED;
end;

procedure release_request(var entry : entry_rec_t);
begin
  entry.park := IDLE;
  undefine entry.lane;
  undefine entry.key;
  undefine entry.epoch;
  undefine entry.limit;
  undefine entry.wait;
  undefine entry.buffer;
end;

procedure clear_way(var way : way_rec_t);
begin
  undefine way;
  way.valid := false;
end;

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
-- every copy and every request past the context stage ages by one write.
procedure memory_write(var n : state_t; k : key_t);
begin
  n.pending[k] := 1;
  for w : way_t do
    if n.ways[w].valid then
      if n.ways[w].tag = k then n.ways[w].age := older(n.ways[w].age); endif;
    endif;
  endfor;
  for b : buffer_t do
    if n.buffers[b].phase != EMPTY then
      if n.buffers[b].key = k then n.buffers[b].age := older(n.buffers[b].age); endif;
    endif;
  endfor;
  if n.fill.valid then
    if n.entries[n.fill.id].fetch = OUTSTANDING then
      if n.entries[n.fill.id].key = k then n.fill.age := older(n.fill.age); endif;
    endif;
  endif;
  for e : entry_t do
    if n.entries[e].park != IDLE & n.entries[e].park != RETRY
       & n.entries[e].park != RESENT then
      if n.entries[e].key = k then
        assert n.entries[e].limit < AGE_CAP "request limit saturates";
        n.entries[e].limit := n.entries[e].limit + 1;
        if n.links[e] then n.link_age[e] := older(n.link_age[e]); endif;
      endif;
    endif;
  endfor;
  for l : lane_t do
    for i : window_t do
      if i < n.lanes[l].window_count then age_request(n.lanes[l].window[i], k); endif;
    endfor;
  endfor;
  if n.tc.valid & n.tc.kind = LOOKUP then
    age_request(n.tc.request, k);
    if n.tc.hit & n.tc.request.key = k then n.tc.age := older(n.tc.age); endif;
  endif;
  if n.ec.valid & n.ec.kind = LOOKUP then age_request(n.ec.request, k); endif;
  if n.xr.valid & n.xr.kind = LOOKUP then age_request(n.xr.request, k); endif;
  for i : 0..MQ_DEPTH-1 do
    if i < n.mq_count then
      if n.mq[i].kind = MISS then age_request(n.mq[i].request, k); endif;
    endif;
  endfor;
end;

procedure mq_push(var n : state_t; r : mq_rec_t);
begin
  if n.mq_count >= MQ_DEPTH then
    error "miss queue overflow";
  endif;
  n.mq[n.mq_count] := r;
  n.mq_count := n.mq_count + 1;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  for l : lane_t do
    s.lanes[l].rq_valid := false;
    s.lanes[l].window_count := 0;
    for i : slot_t do
      s.lanes[l].slots[i].state := FREE;
    endfor;
    s.lanes[l].in_flight := 0;
    s.lanes[l].replay_valid := false;
    stalled[l] := false;
  endfor;
  s.grant_pointer := 0;
  s.context_epoch := 0;

  s.tc.valid := false;
  s.ec.valid := false;
  s.xr.valid := false;
  for w : way_t do
    s.ways[w].valid := false;
  endfor;
  s.victim := 0;
  s.clear_pending := false;

  s.mq_count := 0;
  for e : entry_t do
    s.entries[e].park := IDLE;
    s.entries[e].fetch := NONE;
    s.links[e] := false;
  endfor;
  s.reserved := 0;

  for b : buffer_t do
    s.buffers[b].phase := EMPTY;
  endfor;
  s.fill.valid := false;
  s.fetch_credit := FETCH_CREDITS;

  s.unit := UNIT_IDLE;
  for k : key_t do
    s.pending[k] := 0;
  endfor;
  closing := false;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- Once the inputs stop, outputs are always taken and the fabric answers one
-- outstanding fetch per cycle. A cycle that then changes nothing is reported
-- as a deadlock.
function event_allowed(ev : event_t) : boolean;
begin
  if closing then
    if ev = EV_NONE then
      return links_out() = 0 | !fabric_credit();
    endif;
    return fills(ev) & s.links[ev - EV_FILL] & fabric_credit();
  endif;

  if ev = EV_NONE then
    return true;
  elsif ev < EV_TAKE then
    return ingress_ready((ev - EV_ARRIVE) / KEYS);
  elsif ev < EV_FILL then
    return s.lanes[(ev - EV_TAKE) / SLOTS].slots[(ev - EV_TAKE) % SLOTS].state = FILLED;
  elsif ev < EV_KEY then
    return s.links[ev - EV_FILL] & fabric_credit();
  elsif ev < EV_ECC then
    return s.unit = UNIT_IDLE;
  elsif ev = EV_ECC then
    return s.ec.valid & s.ec.kind = LOOKUP & s.ec.hit;
  else
    return s.mq_count > 0;
  endif;
end;

ruleset event : event_t do
rule "cycle"
  event_allowed(event)
==>
var
  n          : state_t;
  r          : mq_rec_t;
  op         : op_t;
  e          : entry_t;
  b          : buffer_t;
  w          : way_t;
  found      : boolean;
  k          : key_t;
  steal      : array [lane_t] of boolean;
  is_busy    : boolean;
  credit_ok  : boolean;
  l          : lane_t;
  c          : window_t;
begin
  n := s;

  -- output, and the release of a miss's slot one cycle after XR
  for i : lane_t do
    for j : slot_t do
      if s.lanes[i].slots[j].state = FILLED & takes(event, i, j) then
        free_slot(n.lanes[i].slots[j]);
      endif;
      if s.lanes[i].slots[j].state = RELEASE then
        free_slot(n.lanes[i].slots[j]);
      endif;
    endfor;
  endfor;

  -- merge port (EV_PORT: it serves another bank this cycle)
  if s.mq_count > 0 & event != EV_PORT then
    r := s.mq[0];
    for i : 0..MQ_DEPTH-1 do
      if i > 0 then n.mq[i - 1] := s.mq[i]; endif;
    endfor;
    undefine n.mq[MQ_DEPTH - 1];
    n.mq_count := s.mq_count - 1;

    switch r.kind
    case MARKER:
      if s.buffers[r.buffer].phase != FLIGHT then
        error "install marker for a buffer that awaits none";
      endif;
      assert !s.buffers[r.buffer].cancelled "marker of a cancelled buffer";
      n.buffers[r.buffer].phase := PASSED;

    case MISS:
      k := r.request.key;
      if r.request.retried then
        e := r.request.entry;
        if s.entries[e].park != RESENT then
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
        if s.reserved = 0 then
          error "miss without a reservation";
        endif;
        n.reserved := n.reserved - 1;
      endif;

      n.entries[e].lane := r.request.lane;
      n.entries[e].key := k;
      n.entries[e].epoch := r.request.epoch;
      n.entries[e].limit := r.request.limit;

      found := false;
      for i : buffer_t do
        if !found & matchable(i) then
          if s.buffers[i].key = k then
            n.entries[e].park := READY;
            n.entries[e].buffer := i;
            found := true;
            cover "miss parked on a live fill" s.buffers[i].phase = FLIGHT;
          endif;
        endif;
      endfor;
      for p : entry_t do
        if !found & p != e & current_fetch(p) then
          if s.entries[p].key = k then
            n.entries[e].park := WAITING;
            n.entries[e].wait := p;
            found := true;
          endif;
        endif;
      endfor;
      if !found then
        for i : way_t do
          if s.ways[i].valid then
            assert s.ways[i].tag != k | s.ways[i].epoch != r.request.epoch
              "key fetched again while the set holds it";
          endif;
        endfor;
        n.entries[e].park := WAITING;
        n.entries[e].wait := e;
        switch s.entries[e].fetch
        case NONE:
          n.entries[e].fetch := QUEUED;
        case STALE:
          n.entries[e].fetch := STALE_QUEUED;
          cover "retried primary queues behind its stale fetch" true;
        else
          error "primary already owns a current fetch";
        endswitch;
      endif;
    endswitch;
  endif;

  -- XR
  if s.xr.valid then
    op := s.xr;
    switch op.kind
    case LOOKUP:
      l := op.request.lane;
      if op.hit & !op.ecc then
        fill_slot(n.lanes[l], op.request.slot, op.old);
        if op.request.retried then
          if s.entries[op.request.entry].park != RESENT then
            error "hit for a retried entry that is not in flight";
          endif;
          release_request(n.entries[op.request.entry]);
        else
          n.reserved := n.reserved - 1;
        endif;
      else
        if op.ecc then
          cover "ECC error turns a hit into a miss" true;
          clear_way(n.ways[op.way]);
        endif;
        if s.lanes[l].slots[op.request.slot].state != RESERVED then
          error "miss for a slot that is not reserved";
        endif;
        n.lanes[l].slots[op.request.slot].state := RELEASE;
        undefine r;
        r.kind := MISS;
        r.request := op.request;
        mq_push(n, r);
      endif;
    case INSTALL:
      undefine r;
      r.kind := MARKER;
      r.buffer := op.buffer;
      mq_push(n, r);
    else
      error "clear operation past TC";
    endswitch;
  endif;

  -- EC
  n.xr := s.ec;
  if s.ec.valid & s.ec.kind = LOOKUP & s.ec.hit then
    n.xr.ecc := event = EV_ECC;
  endif;

  -- TC: the word was read at the IS edge, the valid flops are read now. An
  -- install write follows an ECC clear at the same edge.
  undefine n.ec;
  n.ec.valid := false;
  if s.tc.valid then
    op := s.tc;
    switch op.kind
    case LOOKUP:
      if op.hit then
        op.hit := s.ways[op.way].valid;
      endif;
      if op.hit then
        assert op.age <= op.request.limit "hit on a descriptor older than its invalidation";
      endif;
      n.ec := op;

    case INSTALL:
      b := op.buffer;
      assert !s.buffers[b].cancelled "install of a cancelled buffer";
      found := false;
      for i : way_t do
        if !found & s.ways[i].valid then
          if s.ways[i].tag = s.buffers[b].key then
            w := i;
            found := true;
          endif;
        endif;
      endfor;
      for i : way_t do
        if !found & !s.ways[i].valid then
          w := i;
          found := true;
        endif;
      endfor;
      if !found then
        w := s.victim;
        n.victim := (s.victim + 1) % WAYS;
      endif;
      n.ways[w].valid := true;
      n.ways[w].tag := s.buffers[b].key;
      n.ways[w].epoch := s.buffers[b].epoch;
      n.ways[w].age := s.buffers[b].age;
      n.ec := op;

    case KEY_CLEAR:
      for i : way_t do
        if s.ways[i].valid then
          if s.ways[i].tag = s.current.key then clear_way(n.ways[i]); endif;
        endif;
      endfor;
      if s.unit != UNIT_CLEAR then
        error "key clear done while no clear is awaited";
      endif;
      n.unit := UNIT_OPEN;
    endswitch;
  endif;

  -- fetch issue (its context read steals that lane's CX cycle)
  for i : lane_t do
    steal[i] := false;
  endfor;
  if s.fetch_credit > 0 then
    found := false;
    for i : entry_t do
      if !found & s.entries[i].fetch = QUEUED then
        e := i;
        found := true;
      endif;
    endfor;
    if found then
      if s.links[e] then
        error "fetch id outstanding twice";
      endif;
      n.links[e] := true;
      n.link_age[e] := 0;
      n.fetch_credit := n.fetch_credit - 1;
      n.entries[e].fetch := OUTSTANDING;
      steal[s.entries[e].lane] := true;
    endif;
  endif;

  -- fill port (after the merge port, so a same-cycle merge is woken too). A
  -- fill carries memory as it was when its fetch left, the oldest data the
  -- fabric may return.
  if s.fill.valid then
    e := s.fill.id;
    switch n.entries[e].fetch
    case STALE:
      cover "stale fill after the new fill of its key"
        exists i : buffer_t do
          s.buffers[i].phase != EMPTY & !s.buffers[i].cancelled
        endexists;
      cover "stale fill ahead of the new fetch of its key"
        exists i : entry_t do s.entries[i].fetch = OUTSTANDING endexists;
      n.entries[e].fetch := NONE;
    case STALE_QUEUED:
      n.entries[e].fetch := QUEUED;
    case OUTSTANDING:
      found := false;
      for i : buffer_t do
        if !found & s.buffers[i].phase = EMPTY then
          b := i;
          found := true;
        endif;
      endfor;
      if !found then
        error "fill with no free buffer";
      endif;
      n.buffers[b].phase := PENDING;
      n.buffers[b].cancelled := false;
      n.buffers[b].key := s.entries[e].key;
      n.buffers[b].epoch := s.entries[e].epoch;
      n.buffers[b].age := s.fill.age;
      for i : entry_t do
        if n.entries[i].park = WAITING then
          if n.entries[i].wait = e then
            cover "merge woken in its fill cycle" s.entries[i].park != WAITING;
            n.entries[i].park := READY;
            undefine n.entries[i].wait;
            n.entries[i].buffer := b;
          endif;
        endif;
      endfor;
      n.entries[e].fetch := NONE;
    else
      error "fill for an id with no fetch outstanding";
    endswitch;
    undefine n.fill;
    n.fill.valid := false;
  endif;
  if fills(event) then
    n.fill.valid := true;
    n.fill.id := event - EV_FILL;
    n.fill.age := s.link_age[event - EV_FILL];
    n.links[event - EV_FILL] := false;
    undefine n.link_age[event - EV_FILL];
    n.fetch_credit := n.fetch_credit + 1;
  endif;

  -- replay
  for i : lane_t do
    if s.lanes[i].replay_valid then
      e := s.lanes[i].replay_entry;
      if s.entries[e].park != REPLAYING then
        error "replay write for an entry that is not replaying";
      endif;
      b := s.entries[e].buffer;
      assert !s.buffers[b].cancelled "replay from a cancelled buffer";
      assert s.buffers[b].key = s.entries[e].key "replay from a buffer of another key";
      assert s.buffers[b].age <= s.entries[e].limit "replay of a descriptor older than its invalidation";
      fill_slot(n.lanes[i], s.lanes[i].replay_slot, s.lanes[i].replay_old);
      release_request(n.entries[e]);
      n.lanes[i].replay_valid := false;
      undefine n.lanes[i].replay_entry;
      undefine n.lanes[i].replay_slot;
      undefine n.lanes[i].replay_old;
    endif;
    -- only while the lane shows a free slot
    if s.unit != UNIT_HOLD & free_slots(i) > 0 then
      found := false;
      for j : entry_t do
        if !found & s.entries[j].park = READY then
          if s.entries[j].lane = i then
            e := j;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        cover "drain waits for a replay"
          s.unit = UNIT_STOP & s.lanes[i].window_count > 0;
        n.entries[e].park := REPLAYING;
        reserve_slot(n.lanes[i], i, n.lanes[i].replay_slot);
        n.lanes[i].replay_valid := true;
        n.lanes[i].replay_entry := e;
        n.lanes[i].replay_old := false;
      endif;
    endif;
  endfor;

  -- IS: key clear, then install, then one granted lane
  is_busy := s.tc.valid & (s.tc.kind = INSTALL | s.tc.kind = KEY_CLEAR);
  credit_ok := s.mq_count + queue_bound_in_pipe() + 1 <= MQ_DEPTH;
  undefine n.tc;
  n.tc.valid := false;
  if !is_busy then
    if s.clear_pending then
      n.tc.valid := true;
      n.tc.kind := KEY_CLEAR;
      n.clear_pending := false;
    else
      -- installs held from the hold step to the act
      found := false;
      if credit_ok & s.unit != UNIT_HOLD then
        for i : buffer_t do
          if !found & s.buffers[i].phase = PENDING & !s.buffers[i].cancelled then
            b := i;
            found := true;
          endif;
        endfor;
      endif;
      if found then
        n.tc.valid := true;
        n.tc.kind := INSTALL;
        n.tc.buffer := b;
        n.buffers[b].phase := FLIGHT;
      elsif credit_ok then
        -- A lane offers its oldest retry, else its oldest new request, so a new
        -- request waiting for a reservation never blocks a retry behind it. It
        -- requests only while two slots are free, so one stays for a replay in
        -- the same cycle, and a new request only while fewer than half of the
        -- entries hold its lane's requests.
        for j : lane_t do
          l := (s.grant_pointer + j) % LANES;
          if !found & free_slots(l) >= 2 & s.lanes[l].window_count > 0 then
            c := 0;
            for i : window_t do
              if i < s.lanes[l].window_count & !s.lanes[l].window[c].retried then
                if s.lanes[l].window[i].retried then c := i; endif;
              endif;
            endfor;
            found := s.lanes[l].window[c].retried
                   | (free_entries() > s.reserved & 2 * s.lanes[l].in_flight < ENTRIES);
            if found then
              cover "retry granted past a new request" c > 0;
              n.tc.valid := true;
              n.tc.kind := LOOKUP;
              n.tc.request := s.lanes[l].window[c];
              n.tc.hit := false;
              n.tc.ecc := false;
              n.tc.old := false;
              for i : way_t do
                if s.ways[i].valid then
                  if s.ways[i].tag = n.tc.request.key
                     & s.ways[i].epoch = n.tc.request.epoch then
                    n.tc.hit := true;
                    n.tc.way := i;
                    n.tc.age := s.ways[i].age;
                  endif;
                endif;
              endfor;
              reserve_slot(n.lanes[l], l, n.tc.request.slot);
              if !s.lanes[l].window[c].retried then
                n.reserved := n.reserved + 1;
                n.lanes[l].in_flight := n.lanes[l].in_flight + 1;
              endif;
              for i : window_t do
                if i > c then n.lanes[l].window[i - 1] := s.lanes[l].window[i]; endif;
              endfor;
              undefine n.lanes[l].window[WINDOW - 1];
              n.lanes[l].window_count := s.lanes[l].window_count - 1;
              n.grant_pointer := (l + 1) % LANES;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- front end: RQ to the window through CX, then ingress
  for i : lane_t do
    if s.lanes[i].rq_valid & !stopped(s.unit) & !steal[i]
       & s.lanes[i].window_count < WINDOW then
      alias entry : n.lanes[i].window[n.lanes[i].window_count] do
        entry := s.lanes[i].rq;
        entry.epoch := s.context_epoch;
        entry.limit := s.pending[s.lanes[i].rq.key];
      endalias;
      n.lanes[i].window_count := n.lanes[i].window_count + 1;
      n.lanes[i].rq_valid := false;
      undefine n.lanes[i].rq;
    endif;

    if !s.lanes[i].rq_valid & !stopped(s.unit) then
      found := false;
      for j : entry_t do
        if !found & s.entries[j].park = RETRY then
          if s.entries[j].lane = i then
            e := j;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        n.lanes[i].rq_valid := true;
        undefine n.lanes[i].rq;
        n.lanes[i].rq.lane := i;
        n.lanes[i].rq.key := s.entries[e].key;
        n.lanes[i].rq.retried := true;
        n.lanes[i].rq.entry := e;
        n.entries[e].park := RESENT;
      elsif arrives(event, i) then
        n.lanes[i].rq_valid := true;
        undefine n.lanes[i].rq;
        n.lanes[i].rq.lane := i;
        n.lanes[i].rq.key := event - EV_ARRIVE - i * KEYS;
        n.lanes[i].rq.retried := false;
      endif;
    endif;
  endfor;

  -- fill buffer release
  for i : buffer_t do
    if (s.buffers[i].phase = PENDING | s.buffers[i].phase = PASSED)
       & !matchable(i) & !busy_buffer(i) then
      undefine n.buffers[i];
      n.buffers[i].phase := EMPTY;
    endif;
  endfor;

  -- command unit
  switch s.unit
  case UNIT_IDLE:
    if commands(event) then
      undefine n.current;
      if event = EV_INDEX then
        n.current.kind := INV_INDEX;
      elsif event = EV_ALL then
        n.current.kind := INV_ALL;
      else
        n.current.kind := INV_KEY;
        n.current.key := event - EV_KEY;
      endif;
      for j : key_t do
        if matches(n.current, j) then memory_write(n, j); endif;
      endfor;
      n.unit := UNIT_STOP;
    endif;

  case UNIT_STOP:
    if front_empty() then n.unit := UNIT_HOLD; endif;

  -- act once the replay paths, the bank pipeline and the miss queue are empty
  case UNIT_HOLD:
    if front_empty() & replay_empty() & !s.tc.valid & !s.ec.valid & !s.xr.valid
       & s.mq_count = 0 then
      cover "fill written at the act edge" s.fill.valid;
      assert !n.tc.valid "install in the bank at the act";

      -- snapshot (old also marks results still on their way to a slot)
      for i : lane_t do
        for j : slot_t do
          if n.lanes[i].slots[j].state = FILLED then
            cover "old result queued at the snapshot" true;
            n.lanes[i].slots[j].drain := true;
            n.lanes[i].slots[j].old := true;
          endif;
        endfor;
        if n.lanes[i].replay_valid then n.lanes[i].replay_old := true; endif;
      endfor;
      if n.tc.valid & n.tc.kind = LOOKUP then n.tc.old := true; endif;
      if n.ec.valid & n.ec.kind = LOOKUP then n.ec.old := true; endif;
      if n.xr.valid & n.xr.kind = LOOKUP then n.xr.old := true; endif;

      -- banks
      switch s.current.kind
      case INV_ALL:
        for i : way_t do clear_way(n.ways[i]); endfor;
      case INV_INDEX:
        n.context_epoch := (s.context_epoch + 1) % EPOCHS;
        if n.context_epoch = 0 then
          cover "epoch wrap clears the set" exists i : way_t do s.ways[i].valid endexists;
          for i : way_t do clear_way(n.ways[i]); endfor;
        endif;
      case INV_KEY:
        n.clear_pending := true;
      endswitch;

      -- The broadcast acts on what this same edge writes, so a fill or a fetch
      -- issue in the act cycle is caught as well.
      for i : entry_t do
        alias entry : n.entries[i] do
          if entry.park != IDLE then
            if matches(s.current, entry.key) then
              if entry.park = WAITING | entry.park = READY then
                entry.park := RETRY;
                undefine entry.wait;
                undefine entry.buffer;
              endif;
              switch entry.fetch
              case QUEUED:       entry.fetch := NONE;
              case OUTSTANDING:  entry.fetch := STALE;
              case STALE_QUEUED: entry.fetch := STALE;
              else
              endswitch;
            endif;
          endif;
        endalias;
      endfor;

      for i : buffer_t do
        if n.buffers[i].phase != EMPTY then
          if matches(s.current, n.buffers[i].key) then
            n.buffers[i].cancelled := true;
          endif;
        endif;
      endfor;

      for j : key_t do
        if matches(s.current, j) then n.pending[j] := 0; endif;
      endfor;
      if s.current.kind = INV_KEY then
        n.unit := UNIT_CLEAR;
      else
        n.unit := UNIT_OPEN;
      endif;
    endif;

  case UNIT_OPEN:
    if (forall i : lane_t do forall j : slot_t do
          s.lanes[i].slots[j].state != FILLED | !s.lanes[i].slots[j].drain
        endforall endforall)
       & (forall i : entry_t do
            s.entries[i].park != RETRY & s.entries[i].park != RESENT
          endforall) then
      for i : lane_t do
        for j : slot_t do
          if s.lanes[i].slots[j].state = FILLED then
            assert !s.lanes[i].slots[j].old "old result still queued at completion";
          endif;
        endfor;
        assert !s.lanes[i].replay_valid | !s.lanes[i].replay_old
          "old replay in flight at completion";
      endfor;
      assert !(s.tc.valid & s.tc.kind = LOOKUP & s.tc.old)
           & !(s.ec.valid & s.ec.kind = LOOKUP & s.ec.old)
           & !(s.xr.valid & s.xr.kind = LOOKUP & s.xr.old)
        "old lookup in flight at completion";
      undefine n.current;
      n.unit := UNIT_IDLE;
    endif;
  else
  endswitch;

  s := n;
end;
end;

-- The environment may also stop taking the outputs of one lane, until the
-- other lane has run down.
ruleset l : lane_t; stall : boolean do
  rule "inputs stop"
    !closing & (stall | l = 0)
  ==>
  begin
    closing := true;
    stalled[l] := stall;
  end;
end;

rule "stalled output resumes"
  closing & stall_settled()
==>
begin
  cover "stalled lane settled with a filled slot"
    exists l : lane_t do
      stalled[l] & exists j : slot_t do s.lanes[l].slots[j].state = FILLED endexists
    endexists;
  for l : lane_t do
    stalled[l] := false;
  endfor;
end;

rule "inputs resume"
  closing & quiescent()
==>
begin
  closing := false;
  for l : lane_t do
    stalled[l] := false;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "reservations never exceed free entries"
  s.reserved <= free_entries();

invariant "fetch id owned once"
  forall e : entry_t do
    !(s.links[e] & s.fill.valid & s.fill.id = e)
    & ((s.links[e] | (s.fill.valid & s.fill.id = e))
       = (s.entries[e].fetch = OUTSTANDING | s.entries[e].fetch = STALE
          | s.entries[e].fetch = STALE_QUEUED))
  endforall;

invariant "fetch credits conserved"
  s.fetch_credit + links_out() = FETCH_CREDITS;

invariant "one current fetch per key"
  forall p : entry_t do forall q : entry_t do
    p = q | !current_fetch(p) | !current_fetch(q)
    | s.entries[p].key != s.entries[q].key
  endforall endforall;

invariant "no fetch beside a live fill of its key"
  forall p : entry_t do forall b : buffer_t do
    !current_fetch(p) | !matchable(b) | s.entries[p].key != s.buffers[b].key
  endforall endforall;

invariant "one valid way per tag"
  forall v : way_t do forall w : way_t do
    v = w | !s.ways[v].valid | !s.ways[w].valid | s.ways[v].tag != s.ways[w].tag
  endforall endforall;

invariant "waiters point at a current fetch"
  forall e : entry_t do
    s.entries[e].park != WAITING | current_fetch(s.entries[e].wait)
  endforall;

invariant "a lane counts each request in flight once"
  forall l : lane_t do
    s.lanes[l].in_flight = requests_in_flight(l)
  endforall;

invariant "a lane keeps to its share of the tracker"
  forall l : lane_t do
    s.lanes[l].in_flight <= (ENTRIES + 1) / 2
  endforall;
