-- ----------------------------------------------------------------------------
-- ring_message.m : message model of the event ring protocol
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  RING_WORDS   : 8;
  POINTERS     : 16;
  LANES        : 2;
  ENTRIES      : 2;
  QUEUE_DEPTH  : 2;
  FRAGMENT_MAX : 1;
  EVENT_MAX    : 3;
  TAGS         : 2;
  DONE_DEPTH   : 4;

  -- Deliberate protocol faults, selected by make model-faults
  --   1  free space counted against the read limit
  --   2  header written at allocation
  --   3  event retired before its header is written
  --   4  lane reports done when its last write is granted
  FAULT        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Pointer    : 0..POINTERS-1;
  Address    : 0..RING_WORDS-1;
  Lane       : 0..LANES-1;
  EntryId    : 0..ENTRIES-1;
  Tag        : 0..TAGS-1;
  Length     : 0..FRAGMENT_MAX;
  Index      : 0..FRAGMENT_MAX-1;
  EventWords : 1..EVENT_MAX;
  Offset     : 0..EVENT_MAX-1;
  WordKind   : enum { HEADER, FRAGMENT };

  Word : record
    kind   : WordKind;
    tag    : Tag;
    lane   : Lane;
    index  : Index;
    pad    : boolean;
    length : array [Lane] of Length;
    flag   : array [Lane] of boolean;
  end;

  Assignment : record
    id    : EntryId;
    tag   : Tag;
    start : Address;
    words : Length;
  end;

  AssignQueue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [0..QUEUE_DEPTH-1] of Assignment;
  end;

  -- Granted write, held until the bank input register takes it
  Offer : record
    valid  : boolean;
    header : boolean;
    id     : EntryId;
    last   : boolean;
    flag   : boolean;
    addr   : Address;
    data   : Word;
  end;

  Done : record
    header : boolean;
    id     : EntryId;
    flag   : boolean;
  end;

  DoneQueue : record
    count : 0..DONE_DEPTH;
    slot  : array [0..DONE_DEPTH-1] of Done;
  end;

  Entry : record
    valid       : boolean;
    base        : Pointer;
    words       : EventWords;
    tag         : Tag;
    length      : array [Lane] of Length;
    done        : array [Lane] of boolean;
    flag        : array [Lane] of boolean;
    header_sent : boolean;
    header_done : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Allocator and in-flight table
  wr_base    : Pointer;
  next_tag   : Tag;
  oldest     : EntryId;
  in_flight  : 0..ENTRIES;
  entry      : array [EntryId] of Entry;

  -- Lanes and crossbar
  assign     : array [Lane] of AssignQueue;
  written    : array [Lane] of 0..FRAGMENT_MAX-1;
  offer      : array [Lane] of Offer;
  done       : array [Lane] of DoneQueue;

  -- Ring, one word per address
  ring       : array [Address] of Word;

  -- Readout
  rd_ptr     : Pointer;
  rd_limit   : Pointer;
  want_tag   : Tag;
  left       : 0..EVENT_MAX-1;
  offset     : Offset;
  cur_length : array [Lane] of Length;
  cur_flag   : array [Lane] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(first : Pointer; second : Pointer) : 0..POINTERS-1;
begin
  return (second + POINTERS - first) % POINTERS;
end;

function address_of(p : Pointer) : Address;
begin
  return p % RING_WORDS;
end;

function all_done(id : EntryId) : boolean;
begin
  for l : Lane do
    if !entry[id].done[l] then
      return false;
    end;
  end;
  return true;
end;

function header_ready(id : EntryId) : boolean;
begin
  return entry[id].valid & !entry[id].header_sent
         & (all_done(id) | FAULT = 2);
end;

function any_header_ready() : boolean;
begin
  for id : EntryId do
    if header_ready(id) then
      return true;
    end;
  end;
  return false;
end;

function covered(a : Address) : boolean;
begin
  for id : EntryId do
    if entry[id].valid & distance(entry[id].base, a) < entry[id].words then
      return true;
    end;
  end;
  return false;
end;

procedure push_done(l : Lane; header : boolean; id : EntryId; flag : boolean);
begin
  assert done[l].count < DONE_DEPTH "done queue overflow";
  done[l].slot[done[l].count].header := header;
  done[l].slot[done[l].count].id := id;
  done[l].slot[done[l].count].flag := flag;
  done[l].count := done[l].count + 1;
end;

procedure pop_done(l : Lane);
begin
  for i : 0..DONE_DEPTH-2 do
    if i + 1 < done[l].count then
      done[l].slot[i] := done[l].slot[i+1];
    end;
  end;
  done[l].count := done[l].count - 1;
  undefine done[l].slot[done[l].count];
end;

procedure pop_assign(l : Lane);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < assign[l].count then
      assign[l].slot[i] := assign[l].slot[i+1];
    end;
  end;
  assign[l].count := assign[l].count - 1;
  undefine assign[l].slot[assign[l].count];
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  wr_base := 0;
  next_tag := 0;
  oldest := 0;
  in_flight := 0;
  for id : EntryId do
    undefine entry[id];
    entry[id].valid := false;
  end;

  for l : Lane do
    undefine assign[l];
    assign[l].count := 0;
    written[l] := 0;
    undefine offer[l];
    offer[l].valid := false;
    undefine done[l];
    done[l].count := 0;
  end;

  undefine ring;

  rd_ptr := 0;
  rd_limit := 0;
  want_tag := 0;
  left := 0;
  offset := 0;
  undefine cur_length;
  undefine cur_flag;
end;

-- ----------------------------------------------------------------------------
-- Allocation
-- ----------------------------------------------------------------------------

ruleset len0 : Length; len1 : Length do
  rule "allocate"
    in_flight < ENTRIES
    & (len0 = 0 | assign[0].count < QUEUE_DEPTH)
    & (len1 = 0 | assign[1].count < QUEUE_DEPTH)
    & 1 + len0 + len1 <= RING_WORDS - distance((FAULT = 1 ? rd_limit : rd_ptr), wr_base)
  ==>
  var
    id     : EntryId;
    start  : Pointer;
    length : array [Lane] of Length;
  begin
    id := (oldest + in_flight) % ENTRIES;
    length[0] := len0;
    length[1] := len1;

    entry[id].valid := true;
    entry[id].base := wr_base;
    entry[id].words := 1 + len0 + len1;
    entry[id].tag := next_tag;
    entry[id].header_sent := false;
    entry[id].header_done := false;

    -- Fragments, and empty lanes done at once
    start := (wr_base + 1) % POINTERS;
    for l : Lane do
      entry[id].length[l] := length[l];
      entry[id].flag[l] := false;
      entry[id].done[l] := length[l] = 0;
      if length[l] > 0 then
        assign[l].slot[assign[l].count].id := id;
        assign[l].slot[assign[l].count].tag := next_tag;
        assign[l].slot[assign[l].count].start := address_of(start);
        assign[l].slot[assign[l].count].words := length[l];
        assign[l].count := assign[l].count + 1;
      end;
      start := (start + length[l]) % POINTERS;
    end;

    wr_base := (wr_base + 1 + len0 + len1) % POINTERS;
    next_tag := (next_tag + 1) % TAGS;
    in_flight := in_flight + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes and crossbar
-- ----------------------------------------------------------------------------

-- Lane 0 takes a header in any event order, ahead of its fragment words
ruleset id : EntryId do
  rule "header offer"
    header_ready(id) & !offer[0].valid
  ==>
  begin
    offer[0].valid := true;
    offer[0].header := true;
    offer[0].id := id;
    offer[0].last := true;
    offer[0].flag := false;
    offer[0].addr := address_of(entry[id].base);
    undefine offer[0].data;
    offer[0].data.kind := HEADER;
    offer[0].data.tag := entry[id].tag;
    for l : Lane do
      offer[0].data.length[l] := entry[id].length[l];
      offer[0].data.flag[l] := entry[id].flag[l];
    end;
    entry[id].header_sent := true;
  end;
end;

ruleset l : Lane; pad : boolean do
  rule "fragment offer"
    assign[l].count > 0 & !offer[l].valid
    & (l != 0 | !any_header_ready())
    & (!pad | written[l] = assign[l].slot[0].words - 1)
  ==>
  var
    head : Assignment;
  begin
    head := assign[l].slot[0];
    offer[l].valid := true;
    offer[l].header := false;
    offer[l].id := head.id;
    offer[l].last := written[l] = head.words - 1;
    offer[l].flag := pad;
    offer[l].addr := (head.start + written[l]) % RING_WORDS;
    undefine offer[l].data;
    offer[l].data.kind := FRAGMENT;
    offer[l].data.tag := head.tag;
    offer[l].data.lane := l;
    offer[l].data.index := written[l];
    offer[l].data.pad := pad;

    if offer[l].last then
      pop_assign(l);
      written[l] := 0;
      if FAULT = 4 then
        push_done(l, false, offer[l].id, pad);
      end;
    else
      written[l] := written[l] + 1;
    end;
  end;
end;

-- A bank access is atomic here, because the bank input register holds one
-- request and passes it to the macro in order. A read consumes its word,
-- so the word stays undefined until the next event writes it.
ruleset l : Lane do
  rule "write accept"
    offer[l].valid
  ==>
  begin
    if !isundefined(ring[offer[l].addr].kind) then
      error "word written while it may still be read";
    end;
    ring[offer[l].addr] := offer[l].data;

    if offer[l].last & (offer[l].header | FAULT != 4) then
      push_done(l, offer[l].header, offer[l].id, offer[l].flag);
    end;
    undefine offer[l];
    offer[l].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

ruleset l : Lane do
  rule "done receive"
    done[l].count > 0
  ==>
  var
    message : Done;
  begin
    message := done[l].slot[0];
    if !entry[message.id].valid then
      error "done for an event not in flight";
    end;
    if message.header then
      if l != 0 | !entry[message.id].header_sent | entry[message.id].header_done then
        error "header done not expected";
      end;
      entry[message.id].header_done := true;
    else
      if entry[message.id].done[l] then
        error "lane done twice";
      end;
      entry[message.id].done[l] := true;
      entry[message.id].flag[l] := message.flag;
    end;
    pop_done(l);
  end;
end;

rule "retire"
  in_flight > 0 & all_done(oldest)
  & (entry[oldest].header_done | FAULT = 3)
==>
begin
  rd_limit := (entry[oldest].base + entry[oldest].words) % POINTERS;
  undefine entry[oldest];
  entry[oldest].valid := false;
  oldest := (oldest + 1) % ENTRIES;
  in_flight := in_flight - 1;
end;

-- ----------------------------------------------------------------------------
-- Readout
-- ----------------------------------------------------------------------------

-- Words are checked against their header in read order
rule "read"
  rd_ptr != rd_limit
==>
var
  a     : Address;
  word  : Word;
  lane  : Lane;
  index : Index;
begin
  a := address_of(rd_ptr);
  if covered(a) then
    error "word read before its event is complete";
  end;
  if isundefined(ring[a].kind) then
    error "word read before it was written";
  end;
  word := ring[a];
  undefine ring[a];
  rd_ptr := (rd_ptr + 1) % POINTERS;

  if left = 0 then
    if word.kind != HEADER | word.tag != want_tag then
      error "event out of order or header wrong";
    end;
    left := word.length[0] + word.length[1];
    offset := 0;
    for l : Lane do
      cur_length[l] := word.length[l];
      cur_flag[l] := word.flag[l];
    end;
  else
    if offset < cur_length[0] then
      lane := 0;
      index := offset;
    else
      lane := 1;
      index := offset - cur_length[0];
    end;
    if word.kind != FRAGMENT | word.tag != want_tag
       | word.lane != lane | word.index != index then
      error "fragment word wrong";
    end;
    if word.pad != (index = cur_length[lane] - 1 & cur_flag[lane]) then
      error "header flag disagrees with the fragment";
    end;
    left := left - 1;
    offset := offset + 1;
  end;

  if left = 0 then
    offset := 0;
    want_tag := (want_tag + 1) % TAGS;
    undefine cur_length;
    undefine cur_flag;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "reservation within the ring"
  distance(rd_ptr, rd_limit) <= distance(rd_ptr, wr_base)
  & distance(rd_ptr, wr_base) <= RING_WORDS;
