-- Dirty logging and harvest of one slot, at the level of messages between units

-- Pages 0 and 1 of one logged slot share byte 0 of bitmap line 0, and page p
-- is served by bank p mod 2. Page 0 misses and is walked once, page 1 stays
-- cached. Page 2 stands for any other page, on line 1: its writes raise events
-- whose bits are not followed. With two buffers that makes four line addresses
-- against a bitmap cache of one set of two ways.
const
  PAGE_COUNT: 3;
  TRACKED_COUNT: 2;
  OTHER_PAGE: 2;
  BANK_COUNT: 2;
  FIFO_DEPTH: 1;
  WAY_COUNT: 2;
  WAITER_COUNT: 2;
  WALKED_PAGE: 0;

type
  page_t: 0..PAGE_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  buffer_t: scalarset(2);
  line_t: 0..1;
  way_t: scalarset(WAY_COUNT);
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  waiter_count_t: 0..WAITER_COUNT;
  tracked_t: 0..TRACKED_COUNT-1;
  bits_t: array[tracked_t] of boolean;

  -- translation entry of one page
  entry_t: record
    valid: boolean;
    logged: boolean;
  end;

  -- miss table entry of one page
  walk_state_t: enum {WALK_IDLE, WALK_OUT, WALK_ANSWERING};
  walk_t: record
    state: walk_state_t;
    waiting: waiter_count_t;
  end;

  queued_t: record
    page: page_t;
    buffer: buffer_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    entry: array[fifo_index_t] of queued_t;
  end;

  -- event taken by the bitmap unit
  current_t: record
    valid: boolean;
    page: page_t;
    buffer: buffer_t;
    before_flush: boolean;
  end;

  way_state_t: enum {WAY_INVALID, WAY_FILLING, WAY_VALID, WAY_FLUSHING};
  way_rec_t: record
    state: way_state_t;
    buffer: buffer_t;
    line: line_t;
    data: bits_t;
    dirty: boolean;
    pending: bits_t;
  end;

  -- one AXI transaction a way, since a way waits for its response
  axi_state_t: enum {AXI_IDLE, AXI_READ, AXI_WRITE, AXI_WRITE_DONE};
  axi_t: record
    state: axi_state_t;
    buffer: buffer_t;
    line: line_t;
    data: bits_t;
  end;

  harvest_state_t: enum {HARVEST_IDLE, HARVEST_DRAIN, HARVEST_RUN};

var
  entry: array[tracked_t] of entry_t;
  walk: walk_t;
  fifo: array[bank_t] of fifo_t;
  current: current_t;
  way: array[way_t] of way_rec_t;
  axi: array[way_t] of axi_t;
  memory: array[buffer_t] of bits_t;
  slot_error: array[buffer_t] of boolean;

  active_buffer: buffer_t;
  harvest: harvest_state_t;
  released: buffer_t;
  flush_active: boolean;

  -- set when the devices and software stop, after which everything must drain
  stopping: boolean;

  -- One page is watched, picked at the start. Its written bit of a buffer is set
  -- by a write decided while that buffer is active, and cleared with the buffer.
  watched: tracked_t;
  written: array[buffer_t] of boolean;

function bank_of(page: page_t): bank_t;
begin
  return page % BANK_COUNT;
end;

function line_of(page: page_t): line_t;
begin
  if page = OTHER_PAGE then
    return 1;
  end;
  return 0;
end;

procedure note_write(page: tracked_t);
begin
  if page = watched then
    written[active_buffer] := true;
  end;
end;

function harvest_active(): boolean;
begin
  return harvest != HARVEST_IDLE;
end;

function event_room(bank: bank_t): boolean;
begin
  return fifo[bank].count < FIFO_DEPTH;
end;

function no_bits(): bits_t;
var
  bits: bits_t;
begin
  for page: tracked_t do
    bits[page] := false;
  end;
  return bits;
end;

-- bit of a page in a line copy, if followed
procedure set_bit(var bits: bits_t; page: page_t);
begin
  if page != OTHER_PAGE then
    bits[page] := true;
  end;
end;

-- The bank pipeline between the decision and the FIFO is in the pipeline model.
procedure raise_event(page: page_t);
var
  bank: bank_t;
begin
  bank := bank_of(page);
  assert event_room(bank) "event without credit";
  fifo[bank].entry[fifo[bank].count].page := page;
  fifo[bank].entry[fifo[bank].count].buffer := active_buffer;
  fifo[bank].count := fifo[bank].count + 1;
end;

procedure finish_walk_op();
begin
  walk.waiting := walk.waiting - 1;
  if walk.waiting = 0 then
    walk.state := WALK_IDLE;
  end;
end;

procedure clear_way(index: way_t);
begin
  way[index].state := WAY_INVALID;
  undefine way[index].buffer;
  undefine way[index].line;
  undefine way[index].data;
  undefine way[index].dirty;
  undefine way[index].pending;
end;

procedure clear_axi(index: way_t);
begin
  axi[index].state := AXI_IDLE;
  undefine axi[index].buffer;
  undefine axi[index].line;
  undefine axi[index].data;
end;

procedure clear_current();
begin
  current.valid := false;
  undefine current.page;
  undefine current.buffer;
  undefine current.before_flush;
end;

function holds_line(index: way_t; buffer: buffer_t; line: line_t): boolean;
begin
  return way[index].state != WAY_INVALID & way[index].buffer = buffer & way[index].line = line;
end;

function current_hits(): boolean;
begin
  return exists index: way_t do holds_line(index, current.buffer, line_of(current.page)) end;
end;

-- A flush writes every byte that holds a set bit, so a stale copy of a byte
-- would clear bits in memory.
procedure start_write_back(index: way_t);
begin
  assert axi[index].state = AXI_IDLE "write-back on a busy way";
  way[index].state := WAY_FLUSHING;
  axi[index].state := AXI_WRITE;
  axi[index].buffer := way[index].buffer;
  axi[index].line := way[index].line;
  axi[index].data := way[index].data;
end;

ruleset first_watched: tracked_t; first_buffer: buffer_t do startstate "watch page"
begin
  watched := first_watched;
  for page: tracked_t do
    entry[page].valid := page != WALKED_PAGE;
    if page = WALKED_PAGE then
      undefine entry[page].logged;
    else
      entry[page].logged := false;
    end;
  end;
  walk.state := WALK_IDLE;
  walk.waiting := 0;
  for bank: bank_t do
    fifo[bank].count := 0;
    undefine fifo[bank].entry;
  end;
  clear_current();
  for index: way_t do
    clear_way(index);
    clear_axi(index);
  end;
  for buffer: buffer_t do
    memory[buffer] := no_bits();
    written[buffer] := false;
    slot_error[buffer] := false;
  end;
  active_buffer := first_buffer;
  stopping := false;
  harvest := HARVEST_IDLE;
  undefine released;
  flush_active := false;
end end;

-- Banks
ruleset page: tracked_t do

  -- A hit raises an event if the entry is not logged or the slot is being
  -- harvested. The logged write-back lands before the drain mark, which the
  -- pipeline model checks, so it is taken here with the decision.
  rule "write hit"
    !stopping & entry[page].valid & event_room(bank_of(page))
  ==>
  begin
    note_write(page);
    if !entry[page].logged | harvest_active() then
      raise_event(page);
      if !harvest_active() then
        entry[page].logged := true;
      end;
    end;
  end;

end;

rule "other page write"
  !stopping & event_room(bank_of(OTHER_PAGE))
==>
begin
  raise_event(OTHER_PAGE);
end;

-- Writes that miss wait on one walk until its result arrives.
rule "write miss"
  !stopping & !entry[WALKED_PAGE].valid & walk.state != WALK_ANSWERING & walk.waiting < WAITER_COUNT
==>
begin
  walk.state := WALK_OUT;
  walk.waiting := walk.waiting + 1;
end;

-- The walk result arrives with its first op, which installs the entry and
-- raises the event of the walk.
rule "fill first op"
  walk.state = WALK_OUT & event_room(bank_of(WALKED_PAGE))
==>
begin
  walk.state := WALK_ANSWERING;
  entry[WALKED_PAGE].valid := true;
  entry[WALKED_PAGE].logged := !harvest_active();
  raise_event(WALKED_PAGE);
  note_write(WALKED_PAGE);
  finish_walk_op();
end;

-- Each later op answers one more write, which raises its own event since
-- the buffer may have changed since the first op.
rule "fill answer op"
  walk.state = WALK_ANSWERING & event_room(bank_of(WALKED_PAGE))
==>
begin
  raise_event(WALKED_PAGE);
  note_write(WALKED_PAGE);
  finish_walk_op();
end;

ruleset bank: bank_t do

  rule "bitmap takes event"
    fifo[bank].count > 0 & !current.valid
  ==>
  begin
    if flush_active & fifo[bank].entry[0].buffer = released then
      error "event for the released buffer after the flush began";
    end;
    current.valid := true;
    current.page := fifo[bank].entry[0].page;
    current.buffer := fifo[bank].entry[0].buffer;
    current.before_flush := false;
    for index: fifo_index_t do
      if index < FIFO_DEPTH - 1 then
        fifo[bank].entry[index] := fifo[bank].entry[index + 1];
      end;
    end;
    fifo[bank].count := fifo[bank].count - 1;
    undefine fifo[bank].entry[fifo[bank].count];
  end;

end;

-- Bitmap cache
ruleset index: way_t do

  rule "event sets bit of valid line"
    current.valid & holds_line(index, current.buffer, line_of(current.page))
    & way[index].state = WAY_VALID
  ==>
  begin
    set_bit(way[index].data, current.page);
    way[index].dirty := true;
    clear_current();
  end;

  -- bypass into a line whose read is outstanding
  rule "event joins line fill"
    current.valid & holds_line(index, current.buffer, line_of(current.page))
    & way[index].state = WAY_FILLING
  ==>
  begin
    set_bit(way[index].pending, current.page);
    clear_current();
  end;

  rule "event allocates line"
    current.valid & !current_hits() & way[index].state = WAY_INVALID
  ==>
  begin
    way[index].state := WAY_FILLING;
    way[index].buffer := current.buffer;
    way[index].line := line_of(current.page);
    way[index].data := no_bits();
    way[index].dirty := false;
    way[index].pending := no_bits();
    set_bit(way[index].pending, current.page);
    assert axi[index].state = AXI_IDLE "line read on a busy way";
    axi[index].state := AXI_READ;
    axi[index].buffer := current.buffer;
    axi[index].line := line_of(current.page);
    clear_current();
  end;

  rule "event evicts line"
    current.valid & !current_hits()
    & !(exists other: way_t do way[other].state = WAY_INVALID end)
    & way[index].state = WAY_VALID
  ==>
  begin
    if way[index].dirty then
      start_write_back(index);
    else
      clear_way(index);
    end;
  end;

  rule "flush writes back line"
    flush_active & way[index].state = WAY_VALID & way[index].buffer = released
  ==>
  begin
    if way[index].dirty then
      start_write_back(index);
    else
      clear_way(index);
    end;
  end;

  rule "memory performs write"
    axi[index].state = AXI_WRITE
  ==>
  begin
    if exists page: tracked_t do line_of(page) = axi[index].line & axi[index].data[page] end then
      for page: tracked_t do
        if line_of(page) = axi[index].line then
          if memory[axi[index].buffer][page] & !axi[index].data[page] then
            error "write-back clears a bit in memory";
          end;
          memory[axi[index].buffer][page] := axi[index].data[page];
        end;
      end;
    end;
    axi[index].state := AXI_WRITE_DONE;
  end;

  -- A read is performed at its response, so it can overtake an earlier write.
  rule "read response"
    axi[index].state = AXI_READ
  ==>
  begin
    if !(way[index].state = WAY_FILLING & way[index].buffer = axi[index].buffer
         & way[index].line = axi[index].line) then
      error "read response for a way that is not filling that line";
    end;
    for page: tracked_t do
      way[index].data[page] := (line_of(page) = axi[index].line & memory[axi[index].buffer][page])
                               | way[index].pending[page];
    end;
    way[index].dirty := true;
    way[index].pending := no_bits();
    way[index].state := WAY_VALID;
    clear_axi(index);
  end;

  rule "write response"
    axi[index].state = AXI_WRITE_DONE
  ==>
  begin
    if !(way[index].state = WAY_FLUSHING & way[index].buffer = axi[index].buffer
         & way[index].line = axi[index].line) then
      error "write response for a way that is not flushing that line";
    end;
    clear_way(index);
    clear_axi(index);
  end;

  -- An error response, for a write that memory did not perform. It sets the
  -- error bit of the line's own buffer, which after P is the released one.
  rule "write error response"
    axi[index].state = AXI_WRITE
  ==>
  begin
    if !(way[index].state = WAY_FLUSHING & way[index].buffer = axi[index].buffer
         & way[index].line = axi[index].line) then
      error "write response for a way that is not flushing that line";
    end;
    slot_error[way[index].buffer] := true;
    clear_way(index);
    clear_axi(index);
  end;

end;

-- Harvest sequencer
rule "harvest accepted (P)"
  !stopping & harvest = HARVEST_IDLE
==>
begin
  released := active_buffer;
  for buffer: buffer_t do
    if buffer != released then
      active_buffer := buffer;
    end;
  end;
  harvest := HARVEST_DRAIN;
end;

-- The sequencer's wait and drain mark cover exactly the events decided
-- before P, which are those that carry the released buffer. The sweep is
-- taken in the same step, because until completion every write raises an
-- event whatever its logged bit. The pipeline model checks its read-modify-write.
rule "harvest starts flush and sweep"
  harvest = HARVEST_DRAIN
  & !(exists bank: bank_t do exists index: fifo_index_t do
        index < fifo[bank].count & fifo[bank].entry[index].buffer = released end end)
==>
begin
  flush_active := true;
  if current.valid then
    current.before_flush := true;
  end;
  for page: tracked_t do
    if entry[page].valid then
      entry[page].logged := false;
    end;
  end;
  harvest := HARVEST_RUN;
end;

-- Completion with the released buffer's error bit as status, which clears
-- only that bit. Software then reads the released buffer and clears it.
rule "harvest completes"
  harvest = HARVEST_RUN
  & !(current.valid & current.before_flush)
  & !(exists index: way_t do way[index].state != WAY_INVALID & way[index].buffer = released end)
==>
begin
  if !slot_error[released] & written[released] & !memory[released][watched] then
    error "page written before P is clean in the released buffer";
  end;
  for page: tracked_t do
    if entry[page].valid & entry[page].logged then
      error "logged entry left at harvest completion";
    end;
  end;
  memory[released] := no_bits();
  written[released] := false;
  slot_error[released] := false;
  flush_active := false;
  harvest := HARVEST_IDLE;
  undefine released;
end;

-- Deadlock freedom. Once the devices and software stop, every state must
-- reach the quiet state, where only the rule "drained" is enabled. No rule
-- that is left after the stop can undo another one's progress, so the checker
-- flags any state that is stuck before it is quiet.
function quiet(): boolean;
begin
  return harvest = HARVEST_IDLE
         & walk.state = WALK_IDLE
         & (forall bank: bank_t do fifo[bank].count = 0 end)
         & !current.valid
         & (forall index: way_t do axi[index].state = AXI_IDLE end);
end;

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
end;

-- the watched page's bit of a buffer, anywhere between the bank and memory
function bit_held(buffer: buffer_t): boolean;
begin
  return memory[buffer][watched]
         | (exists index: way_t do
              holds_line(index, buffer, line_of(watched))
              & ((way[index].state = WAY_FILLING & way[index].pending[watched])
                 | (way[index].state != WAY_FILLING & way[index].data[watched]))
            end)
         | (current.valid & current.page = watched & current.buffer = buffer)
         | (exists bank: bank_t do exists index: fifo_index_t do
              index < fifo[bank].count & fifo[bank].entry[index].page = watched
              & fifo[bank].entry[index].buffer = buffer
            end end);
end;

-- A bit lost by a failed access must make the harvest that releases its
-- buffer complete with error, so that buffer's error bit must stay set until
-- that harvest.
invariant "lost bit reported by its buffer's error bit"
  forall buffer: buffer_t do
    (written[buffer] & !slot_error[buffer]) -> bit_held(buffer)
  end;
