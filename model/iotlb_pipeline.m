-- One bank of the translation pipeline, cycle by cycle, with one set of two ways

-- Pages A, B and C share the set. A is mapped by a 2 MB page that also holds
-- page X of another set, so an invalidation of X must remove A. The port sends
-- only writes, all in one domain, which is logged until its slot is disabled.
-- Rule "cycle" is one clock: the arbiter's grant, the lane read, the decision,
-- two write stages and every table around the bank move together.
const
  PAGE_COUNT: 3;
  PAGE_A: 0;
  WAY_COUNT: 2;
  ENTRY_COUNT: 1;
  WAITER_COUNT: 1;
  RESPONSE_DEPTH: 2;
  MISS_DEPTH: 1;
  EVENT_DEPTH: 2;
  EVENT_DELAY: 8;
  SWEEP_DRAIN: 4;

type
  page_t: 0..PAGE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_index_t: 0..ENTRY_COUNT-1;
  waiter_count_t: 0..WAITER_COUNT;
  response_count_t: 0..RESPONSE_DEPTH;
  miss_count_t: 0..MISS_DEPTH;
  event_count_t: 0..EVENT_DEPTH;
  delay_count_t: 0..EVENT_DELAY;
  drain_t: 0..SWEEP_DRAIN;

  way_rec_t: record
    valid: boolean;
    page: page_t;
    garbage: boolean;     -- tag not written since power-up
    stale: boolean;       -- translation removed by an invalidation in progress
    data_page: page_t;    -- page whose data word this is
    log_enable: boolean;
    logged: boolean;
  end;

  op_kind_t: enum {OP_NONE, OP_PORT, OP_FILL, OP_SWEEP};
  sweep_kind_t: enum {SWEEP_INVALIDATE, SWEEP_REARM};

  -- An op carries what it read from the memories, so the decide stage needs
  -- no copy of the set.
  op_t: record
    kind: op_kind_t;
    page: page_t;
    install: boolean;
    raise: boolean;
    stale: boolean;
    hit: boolean;
    way: way_t;
    log_enable: boolean;
    logged: boolean;
    data_page: page_t;
    clears: array[way_t] of boolean;
    word_page: array[way_t] of page_t;
    source: entry_index_t;  -- miss table entry of a fill op
    last: boolean;          -- last fill op of its entry
  end;

  write_t: record
    valid: boolean;
    tag_write: array[way_t] of boolean;
    data_write: array[way_t] of boolean;
    tag_valid: boolean;
    page: page_t;
    stale: boolean;
    data_page: array[way_t] of page_t;
    log_enable: boolean;
    logged: boolean;
  end;

  entry_state_t: enum {ENTRY_FREE, ENTRY_QUEUED, ENTRY_WALKING, ENTRY_ANSWERING};
  entry_t: record
    state: entry_state_t;
    page: page_t;
    waiting: waiter_count_t;
    first_sent: boolean;
    closed: boolean;
    stale: boolean;
    okay: boolean;
    log_enable: boolean;  -- slot lookup at the walk result
  end;

  grant_t: enum {GRANT_NONE, GRANT_PORT, GRANT_FILL, GRANT_SWEEP};
  harvest_state_t: enum {HARVEST_IDLE, HARVEST_WAIT, HARVEST_DRAIN, HARVEST_SWEEP};
  disable_state_t: enum {DISABLE_NONE, DISABLE_INVALIDATE, DISABLE_WAIT, DISABLE_DRAIN, DISABLE_DONE};

var
  way: array[way_t] of way_rec_t;
  lane: op_t;
  decide: op_t;
  first: write_t;
  second: write_t;
  init_active: boolean;

  -- fill op taken into the bank, waiting for its grant
  held: op_t;

  response_count: response_count_t;
  miss_count: miss_count_t;
  miss_page: page_t;
  event_count: event_count_t;
  event_marked: event_count_t;

  entry: array[entry_index_t] of entry_t;
  walker_busy: boolean;
  walker_entry: entry_index_t;

  sweep_request: boolean;
  sweep_kind: sweep_kind_t;
  sweep_drain: drain_t;

  harvest: harvest_state_t;
  delay_count: delay_count_t;
  invalidating: boolean;
  invalidation_started: boolean;

  -- slot setting, and the one disable of a run
  logging: boolean;
  disable: disable_state_t;

  stopping: boolean;
  quiet_tick: boolean;

function empty_op(): op_t;
var
  op: op_t;
begin
  undefine op;
  op.kind := OP_NONE;
  return op;
end;

function empty_write(): write_t;
var
  write: write_t;
begin
  undefine write;
  write.valid := false;
  return write;
end;

function harvest_active(): boolean;
begin
  return harvest != HARVEST_IDLE;
end;

function sweep_busy(): boolean;
begin
  return init_active | sweep_request | sweep_drain > 0;
end;

function disable_busy(): boolean;
begin
  return disable != DISABLE_NONE & disable != DISABLE_DONE;
end;

-- Page A is covered by both page invalidations, since its mapping holds X.
-- The disable's invalidation covers the whole domain.
function covered(page: page_t): boolean;
begin
  return disable = DISABLE_INVALIDATE | page = PAGE_A;
end;

-- credits held by ops between grant and decision
function response_credit(): boolean;
var
  used: 0..3;
begin
  used := response_count;
  if lane.kind = OP_PORT | lane.kind = OP_FILL then
    used := used + 1;
  end;
  if decide.kind = OP_PORT | decide.kind = OP_FILL then
    used := used + 1;
  end;
  return used < RESPONSE_DEPTH;
end;

function miss_credit(): boolean;
var
  used: 0..3;
begin
  used := miss_count;
  if lane.kind = OP_PORT then
    used := used + 1;
  end;
  if decide.kind = OP_PORT then
    used := used + 1;
  end;
  return used < MISS_DEPTH;
end;

function event_credit(): boolean;
var
  used: 0..3;
begin
  used := event_count;
  if lane.kind = OP_PORT | (lane.kind = OP_FILL & lane.raise) then
    used := used + 1;
  end;
  if decide.kind = OP_PORT | (decide.kind = OP_FILL & decide.raise) then
    used := used + 1;
  end;
  return used < EVENT_DEPTH;
end;

function live(index: entry_index_t): boolean;
begin
  return entry[index].state != ENTRY_FREE;
end;

function invalidation_pending(): boolean;
begin
  return exists index: entry_index_t do live(index) & entry[index].closed end;
end;

function writes_way(write: write_t; index: way_t): boolean;
begin
  return write.valid & (write.tag_write[index] | write.data_write[index]);
end;

-- A data write that follows its read is dropped when a write to the same way
-- is still in the write stages, since that write lands after the read.
function conflict(index: way_t): boolean;
begin
  return writes_way(first, index) | writes_way(second, index);
end;

procedure land(write: write_t);
begin
  for index: way_t do
    if write.tag_write[index] then
      way[index].valid := write.tag_valid;
      way[index].garbage := false;
      if write.tag_valid then
        way[index].page := write.page;
        way[index].stale := write.stale;
      else
        undefine way[index].page;
        undefine way[index].stale;
      end;
    end;
    if write.data_write[index] then
      if way[index].valid & !write.tag_write[index] & way[index].page != write.data_page[index] then
        error "data word lands under a new tag";
      end;
      way[index].data_page := write.data_page[index];
      way[index].log_enable := write.log_enable;
      way[index].logged := write.logged;
    end;
    if !way[index].valid then
      undefine way[index];
      way[index].valid := false;
      way[index].garbage := false;
    end;
  end;
end;

-- The read at the end of the lane cycle, kept with the op.
procedure read_set(var op: op_t; victim: way_t);
var
  chosen: boolean;
begin
  switch op.kind
  case OP_PORT:
    op.hit := false;
    for index: way_t do
      if way[index].valid & way[index].page = op.page then
        if way[index].garbage then
          error "lookup hits a tag never written";
        end;
        op.hit := true;
        op.way := index;
        op.log_enable := way[index].log_enable;
        op.logged := way[index].logged;
        op.data_page := way[index].data_page;
      end;
    end;
  case OP_FILL:
    if op.install then
      chosen := false;
      for index: way_t do
        if !chosen & way[index].valid & way[index].page = op.page then
          op.way := index;
          chosen := true;
        end;
      end;
      for index: way_t do
        if !chosen & !way[index].valid then
          op.way := index;
          chosen := true;
        end;
      end;
      if !chosen then
        op.way := victim;
      end;
    end;
  case OP_SWEEP:
    for index: way_t do
      if sweep_kind = SWEEP_INVALIDATE then
        op.clears[index] := way[index].valid & covered(way[index].page);
      else
        op.clears[index] := way[index].valid & way[index].logged;
        if op.clears[index] then
          op.word_page[index] := way[index].data_page;
        end;
      end;
    end;
  end;
end;

function victim_used(op: op_t): boolean;
begin
  return op.kind = OP_FILL & op.install
         & forall index: way_t do way[index].valid & way[index].page != op.page end;
end;

-- The next fill op of the entry that is answering, if any. The entry stays
-- live until its bank grants the last op, so an invalidation that closed it
-- completes only after that op is on its way, and a disable's wait and drain
-- then cover the op's event.
procedure take_fill_op();
var
  found: boolean;
begin
  found := false;
  for index: entry_index_t do
    if !found & entry[index].state = ENTRY_ANSWERING & entry[index].waiting > 0 then
      found := true;
      held.kind := OP_FILL;
      held.page := entry[index].page;
      held.install := !entry[index].first_sent & entry[index].okay & !entry[index].closed;
      held.raise := entry[index].okay & entry[index].log_enable;
      held.stale := entry[index].stale;
      held.source := index;
      entry[index].first_sent := true;
      entry[index].waiting := entry[index].waiting - 1;
      held.last := entry[index].waiting = 0;
    end;
  end;
end;

procedure free_entry(index: entry_index_t);
begin
  undefine entry[index];
  entry[index].state := ENTRY_FREE;
end;

function installs(write: write_t): boolean;
begin
  return write.valid & write.tag_valid;
end;

procedure mark_stale();
begin
  for index: way_t do
    if way[index].valid & covered(way[index].page) then
      way[index].stale := true;
    end;
  end;
  for index: entry_index_t do
    if live(index) & covered(entry[index].page) then
      entry[index].stale := true;
    end;
  end;
  if held.kind = OP_FILL & covered(held.page) then
    held.stale := true;
  end;
  if lane.kind = OP_FILL & covered(lane.page) then
    lane.stale := true;
  end;
  if decide.kind = OP_FILL & covered(decide.page) then
    decide.stale := true;
  end;
  if installs(first) & covered(first.page) then
    first.stale := true;
  end;
  if installs(second) & covered(second.page) then
    second.stale := true;
  end;
end;

-- Accepting an invalidation closes every live walk that it may cover and
-- takes back the install of every fill op in the bank. A page invalidation
-- closes every walk in the page's 1 GB region, which holds every page here.
procedure start_invalidation();
begin
  invalidating := true;
  mark_stale();
  for index: entry_index_t do
    if live(index) then
      entry[index].closed := true;
    end;
  end;
  if held.kind = OP_FILL then
    held.install := false;
  end;
  if lane.kind = OP_FILL then
    lane.install := false;
  end;
  if decide.kind = OP_FILL then
    decide.install := false;
  end;
  sweep_request := true;
  sweep_kind := SWEEP_INVALIDATE;
end;

function quiet(): boolean;
begin
  return lane.kind = OP_NONE & decide.kind = OP_NONE & held.kind = OP_NONE
         & !first.valid & !second.valid & !init_active
         & response_count = 0 & miss_count = 0 & event_count = 0
         & (forall index: entry_index_t do !live(index) end) & !walker_busy
         & !sweep_busy() & harvest = HARVEST_IDLE & !invalidating & !disable_busy();
end;

ruleset start_valid_0: boolean; start_valid_1: boolean do startstate "power-up"
begin
  for index: way_t do
    undefine way[index];
    way[index].valid := (index = 0 & start_valid_0) | (index = 1 & start_valid_1);
    way[index].page := PAGE_A;
    way[index].garbage := true;
    way[index].stale := false;
    way[index].data_page := PAGE_A;
    way[index].log_enable := true;
    way[index].logged := false;
  end;
  lane := empty_op();
  decide := empty_op();
  held := empty_op();
  first := empty_write();
  second := empty_write();
  init_active := true;
  response_count := 0;
  miss_count := 0;
  undefine miss_page;
  event_count := 0;
  event_marked := 0;
  for index: entry_index_t do
    undefine entry[index];
    entry[index].state := ENTRY_FREE;
  end;
  walker_busy := false;
  undefine walker_entry;
  sweep_request := false;
  undefine sweep_kind;
  sweep_drain := 0;
  harvest := HARVEST_IDLE;
  delay_count := 0;
  invalidating := false;
  invalidation_started := false;
  logging := true;
  disable := DISABLE_NONE;
  stopping := false;
  quiet_tick := false;
end end;

-- The root port, the bitmap unit, the walker and software act between two
-- clock edges, and the cycle rule sees what they did at the next edge.
ruleset grant: grant_t; page: page_t; victim: way_t do
rule "cycle"
  -- choices that change nothing are taken once
  (grant = GRANT_PORT | page = 0)
  & (victim = 0 | (lane.kind = OP_FILL & victim_used(lane)))
  -- arbiter: nothing while a write is in the first stage or the init sweep runs
  & (grant = GRANT_NONE
     | (!first.valid & !init_active
        & ((grant = GRANT_PORT & !stopping & response_credit() & miss_credit() & event_credit())
           | (grant = GRANT_FILL & held.kind = OP_FILL & response_credit()
              & (!held.raise | event_credit()))
           | (grant = GRANT_SWEEP & sweep_request))))
==>
var
  granted: op_t;
  next_first: write_t;
  take: boolean;
begin
  -- The bank takes a fill op only while its register was free and no fill op
  -- was granted in the cycle before, so fill ops are granted three cycles apart.
  take := held.kind = OP_NONE & lane.kind != OP_FILL;

  -- decide stage
  next_first := empty_write();
  switch decide.kind
  case OP_PORT:
    if decide.hit then
      response_count := response_count + 1;
      if decide.log_enable & (!decide.logged | harvest_active()) then
        event_count := event_count + 1;
        if !decide.logged & !harvest_active() & !conflict(decide.way) then
          next_first.valid := true;
          for index: way_t do
            next_first.tag_write[index] := false;
            next_first.data_write[index] := index = decide.way;
          end;
          next_first.data_page[decide.way] := decide.data_page;
          next_first.tag_valid := false;
          next_first.log_enable := true;
          next_first.logged := true;
        end;
      end;
    else
      miss_count := miss_count + 1;
      miss_page := decide.page;
    end;
  case OP_FILL:
    response_count := response_count + 1;
    if decide.raise then
      event_count := event_count + 1;
    end;
    if decide.install then
      next_first.valid := true;
      for index: way_t do
        next_first.tag_write[index] := index = decide.way;
        next_first.data_write[index] := index = decide.way;
      end;
      next_first.tag_valid := true;
      next_first.page := decide.page;
      next_first.stale := decide.stale;
      next_first.data_page[decide.way] := decide.page;
      next_first.log_enable := decide.raise;
      next_first.logged := decide.raise & !harvest_active();
    end;
  case OP_SWEEP:
    if exists index: way_t do decide.clears[index] end then
      next_first.valid := true;
      for index: way_t do
        if sweep_kind = SWEEP_INVALIDATE then
          next_first.tag_write[index] := decide.clears[index];
          next_first.data_write[index] := false;
        else
          next_first.tag_write[index] := false;
          next_first.data_write[index] := decide.clears[index] & !conflict(index);
          if next_first.data_write[index] then
            next_first.data_page[index] := decide.word_page[index];
          end;
        end;
      end;
      next_first.tag_valid := false;
      next_first.log_enable := true;
      next_first.logged := false;
      if !(exists index: way_t do next_first.tag_write[index] | next_first.data_write[index] end) then
        next_first := empty_write();
      end;
    end;
  end;

  -- memories: the second stage's write or the lane's read, never both
  if init_active then
    for index: way_t do
      undefine way[index];
      way[index].valid := false;
      way[index].garbage := false;
    end;
    init_active := false;
  end;
  if second.valid then
    if lane.kind != OP_NONE then
      error "write and read in one cycle";
    end;
    land(second);
  end;
  if lane.kind != OP_NONE then
    read_set(lane, victim);
  end;

  -- shift
  second := first;
  first := next_first;
  decide := lane;

  -- grant
  granted := empty_op();
  switch grant
  case GRANT_PORT:
    granted.kind := OP_PORT;
    granted.page := page;
  case GRANT_FILL:
    granted := held;
    if held.last then
      free_entry(held.source);
    end;
    undefine granted.source;
    undefine granted.last;
    held := empty_op();
  case GRANT_SWEEP:
    granted.kind := OP_SWEEP;
    sweep_request := false;
  end;
  lane := granted;

  -- A sweep stays busy until the write of its last step has landed.
  if grant = GRANT_SWEEP then
    sweep_drain := SWEEP_DRAIN;
  elsif sweep_drain > 0 then
    sweep_drain := sweep_drain - 1;
  end;

  if take then
    take_fill_op();
  end;

  -- miss table takes the miss FIFO's head
  if miss_count > 0 then
    for index: entry_index_t do
      if miss_count > 0 & (entry[index].state = ENTRY_QUEUED | entry[index].state = ENTRY_WALKING)
         & entry[index].page = miss_page & !entry[index].closed & entry[index].waiting < WAITER_COUNT then
        entry[index].waiting := entry[index].waiting + 1;
        miss_count := 0;
      end;
    end;
    for index: entry_index_t do
      if miss_count > 0 & entry[index].state = ENTRY_FREE then
        entry[index].state := ENTRY_QUEUED;
        entry[index].page := miss_page;
        entry[index].waiting := 1;
        entry[index].first_sent := false;
        entry[index].closed := false;
        entry[index].stale := false;
        miss_count := 0;
      end;
    end;
    if miss_count = 0 then
      undefine miss_page;
    end;
  end;

  -- walker, one walk at a time
  if !walker_busy then
    for index: entry_index_t do
      if !walker_busy & entry[index].state = ENTRY_QUEUED then
        entry[index].state := ENTRY_WALKING;
        walker_busy := true;
        walker_entry := index;
      end;
    end;
  end;

  -- command sequencer
  switch harvest
  case HARVEST_WAIT:
    if delay_count = 1 then
      harvest := HARVEST_DRAIN;
      event_marked := event_count;
    else
      delay_count := delay_count - 1;
    end;
  case HARVEST_DRAIN:
    if event_marked = 0 then
      harvest := HARVEST_SWEEP;
      delay_count := 0;
      sweep_request := true;
      sweep_kind := SWEEP_REARM;
    end;
  case HARVEST_SWEEP:
    if !sweep_busy() then
      for index: way_t do
        if way[index].valid & way[index].logged then
          error "logged entry left at harvest completion";
        end;
        if writes_way(first, index) & first.data_write[index] & first.logged then
          error "logged write-back pending at harvest completion";
        end;
        if writes_way(second, index) & second.data_write[index] & second.logged then
          error "logged write-back pending at harvest completion";
        end;
      end;
      harvest := HARVEST_IDLE;
    end;
  end;
  if invalidating & invalidation_started & !sweep_busy() & !invalidation_pending() then
    invalidating := false;
    invalidation_started := false;
  end;
  if invalidating then
    invalidation_started := true;
  end;

  -- disable: invalidation, wait, drain, then the flush, which is not modelled
  switch disable
  case DISABLE_INVALIDATE:
    if !invalidating then
      disable := DISABLE_WAIT;
      delay_count := EVENT_DELAY;
    end;
  case DISABLE_WAIT:
    if delay_count = 1 then
      disable := DISABLE_DRAIN;
      delay_count := 0;
      event_marked := event_count;
    else
      delay_count := delay_count - 1;
    end;
  case DISABLE_DRAIN:
    if event_marked = 0 then
      disable := DISABLE_DONE;
    end;
  end;
end;
end;

rule "root port takes response"
  response_count > 0
==>
begin
  response_count := response_count - 1;
end;

rule "bitmap unit takes event"
  event_count > 0
==>
begin
  event_count := event_count - 1;
  if event_marked > 0 then
    event_marked := event_marked - 1;
  end;
end;

ruleset okay: boolean do
rule "walker answers"
  walker_busy
==>
begin
  entry[walker_entry].state := ENTRY_ANSWERING;
  entry[walker_entry].okay := okay;
  entry[walker_entry].log_enable := logging;
  walker_busy := false;
  undefine walker_entry;
end;
end;

rule "harvest accepted (P)"
  !stopping & !init_active & harvest = HARVEST_IDLE & !invalidating & !sweep_busy()
  & disable = DISABLE_NONE
==>
begin
  harvest := HARVEST_WAIT;
  delay_count := EVENT_DELAY;
end;

-- an invalidation of A or of X
rule "invalidation accepted"
  !stopping & !init_active & harvest = HARVEST_IDLE & !invalidating & !sweep_busy()
  & !disable_busy()
==>
begin
  start_invalidation();
end;

-- The setting is written first, so walk results from now on do not match the
-- slot. The domain invalidation follows at once.
rule "disable accepted"
  !stopping & !init_active & harvest = HARVEST_IDLE & !invalidating & !sweep_busy()
  & disable = DISABLE_NONE
==>
begin
  logging := false;
  disable := DISABLE_INVALIDATE;
  start_invalidation();
end;

-- Deadlock freedom: once the port and software stop, the bank must reach the
-- quiet state, where rule "drained" keeps it from counting as stuck.
rule "devices stop"
  !stopping
==>
begin
  stopping := true;
end;

rule "drained"
  stopping & quiet()
==>
begin
  quiet_tick := !quiet_tick;
end;

invariant "no translation from before a completed invalidation"
  !invalidating ->
    (forall index: way_t do !(way[index].valid & way[index].stale) end)
    & !(installs(first) & first.stale)
    & !(installs(second) & second.stale)
    & !((held.kind = OP_FILL & held.install & held.stale)
        | (lane.kind = OP_FILL & lane.install & lane.stale)
        | (decide.kind = OP_FILL & decide.install & decide.stale))
    & (forall index: entry_index_t do !(live(index) & entry[index].stale & !entry[index].closed) end);

-- Every event in the FIFO becomes a line access of the slot's bitmap.
invariant "no bitmap access after a completed disable"
  disable = DISABLE_DONE -> event_count = 0;

invariant "no tag from power-up after init"
  !init_active -> forall index: way_t do !(way[index].valid & way[index].garbage) end;

invariant "data word belongs to its tag"
  forall index: way_t do
    (way[index].valid & !way[index].garbage) -> way[index].data_page = way[index].page
  end;

invariant "page in one way only"
  !(way[0].valid & way[1].valid & !way[0].garbage & !way[1].garbage & way[0].page = way[1].page);
