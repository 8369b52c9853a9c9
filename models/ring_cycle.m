-- ----------------------------------------------------------------------------
-- ring_cycle.m : cycle model of allocation, write and read pipelines
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  RING_WORDS   : 8;
  POINTERS     : 16;
  LANES        : 2;
  BANKS        : 2;
  ENTRIES      : 2;
  QUEUE_DEPTH  : 1;
  FRAGMENT_MAX : 1;
  EVENT_MAX    : 3;
  TAGS         : 2;
  NO_LANE      : 2;

  -- Deliberate pipeline faults, selected by make model-faults
  --   1  free space counted against the read limit
  --   2  free space compared with the write base of the previous cycle
  --   3  write beaten by a read counted as accepted
  --   4  pointers without the wrap bit
  FAULT        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Pointer    : 0..POINTERS-1;
  Address    : 0..RING_WORDS-1;
  Lane       : 0..LANES-1;
  LaneOrNone : 0..NO_LANE;
  Bank       : 0..BANKS-1;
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
    length : array [Lane] of Length;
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

  -- Word requested for the next cycle, and retried while not accepted
  Offer : record
    valid  : boolean;
    header : boolean;
    id     : EntryId;
    last   : boolean;
    addr   : Address;
    data   : Word;
  end;

  BankInput : record
    valid : boolean;
    read  : boolean;
    addr  : Address;
    data  : Word;
  end;

  DonePulse : record
    valid  : boolean;
    header : boolean;
    id     : EntryId;
  end;

  Entry : record
    valid       : boolean;
    base        : Pointer;
    words       : EventWords;
    tag         : Tag;
    length      : array [Lane] of Length;
    done        : array [Lane] of boolean;
    header_sent : boolean;
    header_done : boolean;
  end;

  ReadRequest : record
    valid : boolean;
    addr  : Address;
  end;

  Retire : record
    valid : boolean;
    last  : Pointer;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Allocator, in-flight table and completion
  wr_base    : Pointer;
  base_last  : Pointer;
  next_tag   : Tag;
  oldest     : EntryId;
  in_flight  : 0..ENTRIES;
  entry      : array [EntryId] of Entry;
  retire     : Retire;

  -- Lanes and crossbar
  assign     : array [Lane] of AssignQueue;
  written    : array [Lane] of 0..FRAGMENT_MAX-1;
  offer      : array [Lane] of Offer;
  done       : array [Lane] of DonePulse;
  grant      : array [Bank] of LaneOrNone;
  priority   : array [Bank] of Lane;

  -- Banks
  bank       : array [Bank] of BankInput;
  ring       : array [Address] of Word;

  -- Readout
  rd_limit   : Pointer;
  rd_ptr     : Pointer;
  request    : ReadRequest;

  -- Checker of the words read
  want_tag   : Tag;
  left       : 0..EVENT_MAX-1;
  offset     : Offset;
  cur_length : array [Lane] of Length;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(first : Pointer; second : Pointer) : 0..POINTERS-1;
begin
  if FAULT = 4 then
    return (second + POINTERS - first) % RING_WORDS;
  end;
  return (second + POINTERS - first) % POINTERS;
end;

function address_of(p : Pointer) : Address;
begin
  return p % RING_WORDS;
end;

function bank_of(a : Address) : Bank;
begin
  return a % BANKS;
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

function covered(a : Address) : boolean;
begin
  for id : EntryId do
    if entry[id].valid & (a + POINTERS - entry[id].base) % RING_WORDS < entry[id].words then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  wr_base := 0;
  undefine base_last;
  if FAULT = 2 then
    base_last := 0;
  end;
  next_tag := 0;
  oldest := 0;
  in_flight := 0;
  for id : EntryId do
    undefine entry[id];
    entry[id].valid := false;
  end;
  undefine retire;
  retire.valid := false;

  for l : Lane do
    undefine assign[l];
    assign[l].count := 0;
    written[l] := 0;
    undefine offer[l];
    offer[l].valid := false;
    undefine done[l];
    done[l].valid := false;
  end;
  for b : Bank do
    grant[b] := NO_LANE;
    priority[b] := 0;
    undefine bank[b];
    bank[b].valid := false;
  end;
  undefine ring;

  rd_limit := 0;
  rd_ptr := 0;
  undefine request;
  request.valid := false;

  want_tag := 0;
  left := 0;
  offset := 0;
  undefine cur_length;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Every decision reads the registers as they were before the edge. The
-- updates follow in an order that never reads a register already written.
ruleset len0 : Length; len1 : Length; offered : boolean;
        ready0 : boolean; ready1 : boolean; issue : boolean do
  rule "clock"
    (offered | (len0 = 0 & len1 = 0))
    & (ready0 | assign[0].count > 0) & (ready1 | assign[1].count > 0)
    & (issue | rd_ptr != rd_limit)
  ==>
  var
    hit         : array [Bank] of boolean;
    advance     : array [Lane] of boolean;
    load        : array [Lane] of boolean;
    ready       : array [Lane] of boolean;
    length      : array [Lane] of Length;
    word        : Word;
    a           : Address;
    g           : Lane;
    id          : EntryId;
    new_id      : EntryId;
    lane        : Lane;
    index       : Index;
    start       : Pointer;
    head        : Assignment;
    fits        : boolean;
    seen_ptr    : Pointer;
    seen_base   : Pointer;
    retiring    : boolean;
    header_free : boolean;
    header_id   : EntryId;
    reading     : boolean;
    candidates  : 0..LANES;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    length[0] := len0;
    length[1] := len1;

    -- Macro edge
    -- A read consumes its word, so the word stays undefined until the next
    -- event writes it.
    for b : Bank do
      if bank[b].valid then
        a := bank[b].addr;
        if bank[b].read then
          if isundefined(ring[a].kind) then
            error "word read before it was written";
          end;
          word := ring[a];
          undefine ring[a];

          if left = 0 then
            if word.kind != HEADER | word.tag != want_tag then
              error "event out of order or header wrong";
            end;
            left := word.length[0] + word.length[1];
            offset := 0;
            for l : Lane do
              cur_length[l] := word.length[l];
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
            left := left - 1;
            offset := offset + 1;
          end;
          if left = 0 then
            offset := 0;
            want_tag := (want_tag + 1) % TAGS;
            undefine cur_length;
          end;
        else
          if !isundefined(ring[a].kind) then
            error "word written while it may still be read";
          end;
          ring[a] := bank[b].data;
        end;
      end;
    end;

    -- Bank input registers, a read beats a write
    for l : Lane do
      advance[l] := false;
    end;
    for b : Bank do
      hit[b] := request.valid & bank_of(request.addr) = b;
      undefine bank[b];
      bank[b].valid := false;
      if hit[b] then
        bank[b].valid := true;
        bank[b].read := true;
        bank[b].addr := request.addr;
      end;
      if grant[b] != NO_LANE then
        g := grant[b];
        assert offer[g].valid & bank_of(offer[g].addr) = b "grant without a request";
        if !hit[b] then
          bank[b].valid := true;
          bank[b].read := false;
          bank[b].addr := offer[g].addr;
          bank[b].data := offer[g].data;
        end;
        advance[g] := !hit[b] | FAULT = 3;
      end;
    end;

    -- Decisions on the table as it was
    retiring := in_flight > 0 & all_done(oldest) & entry[oldest].header_done;

    header_free := false;
    if !offer[0].valid | advance[0] then
      for k : EntryId do
        id := (oldest + k) % ENTRIES;
        if !header_free & entry[id].valid & all_done(id) & !entry[id].header_sent then
          header_free := true;
          header_id := id;
        end;
      end;
    end;

    reading := issue & rd_ptr != rd_limit;
    if reading & covered(address_of(rd_ptr)) then
      error "word read before its event is complete";
    end;

    fits := false;
    if offered then
      seen_ptr := rd_ptr;
      if FAULT = 1 then
        seen_ptr := rd_limit;
      end;
      seen_base := wr_base;
      if FAULT = 2 then
        seen_base := base_last;
      end;
      fits := in_flight < ENTRIES
              & (len0 = 0 | assign[0].count < QUEUE_DEPTH)
              & (len1 = 0 | assign[1].count < QUEUE_DEPTH)
              & 1 + len0 + len1 <= RING_WORDS - distance(seen_ptr, seen_base);
    end;
    new_id := (oldest + in_flight) % ENTRIES;

    -- In-flight table takes the done pulses
    for l : Lane do
      if done[l].valid then
        id := done[l].id;
        if !entry[id].valid then
          error "done for an event not in flight";
        end;
        if done[l].header then
          if l != 0 | !entry[id].header_sent | entry[id].header_done then
            error "header done not expected";
          end;
          entry[id].header_done := true;
        else
          if entry[id].done[l] then
            error "lane done twice";
          end;
          entry[id].done[l] := true;
        end;
      end;
    end;

    -- Done pulses from the writes accepted
    for l : Lane do
      undefine done[l];
      done[l].valid := false;
      if advance[l] & offer[l].last then
        done[l].valid := true;
        done[l].header := offer[l].header;
        done[l].id := offer[l].id;
      end;
    end;

    -- Retire and read limit
    if retire.valid then
      rd_limit := retire.last;
    end;
    undefine retire;
    retire.valid := false;
    if retiring then
      retire.valid := true;
      retire.last := (entry[oldest].base + entry[oldest].words) % POINTERS;
      undefine entry[oldest];
      entry[oldest].valid := false;
      oldest := (oldest + 1) % ENTRIES;
      in_flight := in_flight - 1;
    end;

    -- Lanes load their next word
    for l : Lane do
      load[l] := !offer[l].valid | advance[l];
    end;
    for l : Lane do
      if load[l] then
        undefine offer[l];
        offer[l].valid := false;
        if l = 0 & header_free then
          offer[0].valid := true;
          offer[0].header := true;
          offer[0].id := header_id;
          offer[0].last := true;
          offer[0].addr := address_of(entry[header_id].base);
          offer[0].data.kind := HEADER;
          offer[0].data.tag := entry[header_id].tag;
          for k : Lane do
            offer[0].data.length[k] := entry[header_id].length[k];
          end;
          entry[header_id].header_sent := true;
        elsif assign[l].count > 0 & ready[l] then
          head := assign[l].slot[0];
          offer[l].valid := true;
          offer[l].header := false;
          offer[l].id := head.id;
          offer[l].last := written[l] = head.words - 1;
          offer[l].addr := (head.start + written[l]) % RING_WORDS;
          offer[l].data.kind := FRAGMENT;
          offer[l].data.tag := head.tag;
          offer[l].data.lane := l;
          offer[l].data.index := written[l];
          if offer[l].last then
            for i : 0..QUEUE_DEPTH-1 do
              if i + 1 < assign[l].count then
                assign[l].slot[i] := assign[l].slot[i+1];
              end;
            end;
            assign[l].count := assign[l].count - 1;
            undefine assign[l].slot[assign[l].count];
            written[l] := 0;
          else
            written[l] := written[l] + 1;
          end;
        end;
      end;
    end;

    -- Allocation, with the read pointer and write base of this cycle
    if FAULT = 2 then
      base_last := wr_base;
    end;
    if fits then
      entry[new_id].valid := true;
      entry[new_id].base := wr_base;
      entry[new_id].words := 1 + len0 + len1;
      entry[new_id].tag := next_tag;
      entry[new_id].header_sent := false;
      entry[new_id].header_done := false;
      start := (wr_base + 1) % POINTERS;
      for l : Lane do
        entry[new_id].length[l] := length[l];
        entry[new_id].done[l] := length[l] = 0;
        if length[l] > 0 then
          assign[l].slot[assign[l].count].id := new_id;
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

    -- Read request, edge 0
    undefine request;
    request.valid := false;
    if reading then
      request.valid := true;
      request.addr := address_of(rd_ptr);
      rd_ptr := (rd_ptr + 1) % POINTERS;
    end;

    -- Grants for the next cycle, round robin per bank
    for b : Bank do
      grant[b] := NO_LANE;
      candidates := 0;
      for l : Lane do
        if offer[l].valid & bank_of(offer[l].addr) = b then
          candidates := candidates + 1;
          if grant[b] = NO_LANE | l = priority[b] then
            grant[b] := l;
          end;
        end;
      end;
      if candidates > 0 then
        priority[b] := (grant[b] + 1) % LANES;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "reservation within the ring"
  (rd_limit + POINTERS - rd_ptr) % POINTERS <= (wr_base + POINTERS - rd_ptr) % POINTERS
  & (wr_base + POINTERS - rd_ptr) % POINTERS <= RING_WORDS;
