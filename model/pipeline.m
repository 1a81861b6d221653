const
  LINKS : 2;
  EVENTS : 2;
  FRAGMENTS : 2;

  -- a pending write takes the tag port before a new read
  WRITE_BEFORE_READ : true;

  -- the pointer write mask is the set of links accepted in the compare stage
  ACCEPTED_MASK : true;

type
  Link : 0..LINKS-1;
  EventId : 0..EVENTS-1;
  Serial : 0..FRAGMENTS-1;
  FragmentCount : 0..FRAGMENTS;
  LinkMask : array [Link] of boolean;
  Owner : enum { FREE_LIST, INGRESS, ENTRY, RETURNING };
  OpKind : enum { HEADER, AGE, RELEASE };
  Pick : enum { PICK_NONE, PICK_HEADER_0, PICK_HEADER_1, PICK_AGE, PICK_RELEASE };
  OutputState : enum { IDLE, INFO, STREAM, RELEASE_WAIT };

  -- an aging check of another entry only takes slots, the port and the result register
  Aging : enum { NO_AGING, AGING_STALE, AGING_OTHER, AGING_OTHER_EVICT };

  -- EVENTS stands for no new header
  HeaderChoice : 0..EVENTS;

  -- serial stands for the first-block pointer and length of one fragment
  Pointer : record
    serial : Serial;
    block : boolean;
  end;

  Tag : record
    id : EventId;
    bitmap : LinkMask;
    closed : boolean;
  end;

  Op : record
    valid : boolean;
    kind : OpKind;
    other : boolean;
    id : EventId;
    links : LinkMask;
    stale : boolean;
    forward : boolean;
    data : Tag;
  end;

  Result : record
    valid : boolean;
    other : boolean;
    tag : Tag;
    pending : boolean;
    links : LinkMask;
    accept : LinkMask;
    push : boolean;
    evicted : boolean;
  end;

  Transport : record
    pending : boolean;
    busy : boolean;
    id : EventId;
    pointer : Pointer;
  end;

  Ingress : record
    sent : FragmentCount;
    free : boolean;
    waiting : FragmentCount;
    order : array [Serial] of Serial;
  end;

  AgeRequest : record
    valid : boolean;
    stale : boolean;
    other : boolean;
  end;

  Output : record
    state : OutputState;
    evicted : boolean;
    bitmap : LinkMask;
    pointer : array [Link] of Pointer;
    link : Link;
  end;

  Entry : record
    live : boolean;
    tag : Tag;
    pointer : array [Link] of Pointer;
  end;

var
  ingress : array [Link] of Ingress;
  transport : array [Link] of Transport;
  returning : LinkMask;
  age_request : AgeRequest;
  release_request : boolean;

  -- pipeline
  fetch : Op;
  compare : Op;
  result : Result;
  live : boolean;
  tag_memory : Tag;
  pointer_memory : array [Link] of Pointer;

  completion_count : 0..1;
  completion_evicted : boolean;
  output : Output;

  -- checking state
  reference : Entry;
  owner : array [Link] of Owner;
  holder : array [Link] of Serial;

procedure clear_op(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

function full(bitmap : LinkMask) : boolean;
begin
  return forall l : Link do bitmap[l] end;
end;

function any(bitmap : LinkMask) : boolean;
begin
  return exists l : Link do bitmap[l] end;
end;

-- issue rules
function port_free() : boolean;
begin
  return output.state != INFO & (!WRITE_BEFORE_READ | !result.pending);
end;

function slot_any() : boolean;
begin
  return !fetch.valid;
end;

-- a header or release may follow an aging check by one cycle
function slot_after_age() : boolean;
begin
  return fetch.valid & fetch.kind = AGE & !compare.valid;
end;

function can_issue(pick : Pick) : boolean;
begin
  switch pick
  case PICK_HEADER_0:
    return port_free() & (slot_any() | slot_after_age()) & transport[0].pending;
  case PICK_HEADER_1:
    return port_free() & (slot_any() | slot_after_age()) & transport[1].pending;
  case PICK_RELEASE:
    return port_free() & (slot_any() | slot_after_age()) & release_request;
  case PICK_AGE:
    return port_free() & slot_any() & age_request.valid;
  else
    return false;
  end;
end;

function pick_allowed(pick : Pick) : boolean;
begin
  if pick = PICK_NONE then
    return !can_issue(PICK_HEADER_0) & !can_issue(PICK_HEADER_1)
         & !can_issue(PICK_RELEASE) & !can_issue(PICK_AGE);
  else
    return can_issue(pick);
  end;
end;

procedure check_view(view : Tag; live_now : boolean);
begin
  assert live_now = reference.live "compare stage sees a stale live flag";
  if live_now then
    assert view.id = reference.tag.id "compare stage sees a stale event id";
    assert view.bitmap = reference.tag.bitmap "compare stage sees a stale bitmap";
    assert view.closed = reference.tag.closed "compare stage sees a stale closed bit";
  end;
end;

procedure verdict(link : Link; drop : boolean);
var serial : Serial;
begin
  assert ingress[link].waiting > 0 "verdict without a header";
  serial := transport[link].pointer.serial;
  assert ingress[link].order[0] = serial "verdict out of header order";
  for i : 0..FRAGMENTS-2 do
    if i + 1 < ingress[link].waiting then
      ingress[link].order[i] := ingress[link].order[i + 1];
    end;
  end;
  ingress[link].waiting := ingress[link].waiting - 1;
  undefine ingress[link].order[ingress[link].waiting];

  if transport[link].pointer.block then
    if drop then
      assert owner[link] = INGRESS "dropped fragment returns a block it does not own";
      owner[link] := FREE_LIST;
      undefine holder[link];
      ingress[link].free := true;
    else
      assert owner[link] = INGRESS "accepted a block the ingress does not own";
      owner[link] := ENTRY;
    end;
  end;
end;

procedure release_transport(links : LinkMask);
begin
  for l : Link do
    if links[l] then
      assert transport[l].busy "transport register released twice";
      undefine transport[l];
      transport[l].pending := false;
      transport[l].busy := false;
    end;
  end;
end;

-- compare stage of an operation on the modelled entry
procedure compare_entry(op : Op);
var view : Tag;
    next : Tag;
    live_now : boolean;
    accept : LinkMask;
    mask : LinkMask;
    evict : boolean;
    write : boolean;
begin
  view := op.forward ? result.tag : op.data;
  live_now := live;
  check_view(view, live_now);
  if op.forward & live_now then
    cover "forwarding replaces the read of a free entry" isundefined(op.data.closed);
    if !isundefined(op.data.closed) then
      cover "forwarding replaces a stale bitmap" op.data.bitmap != view.bitmap;
      cover "forwarding replaces a stale closed bit" op.data.closed != view.closed;
    end;
  end;

  next := view;
  evict := false;
  for l : Link do
    accept[l] := false;
  end;

  switch op.kind
  case HEADER:
    cover "merged headers" full(op.links);
    cover "collision" live_now & view.id != op.id;
    cover "late header" live_now & view.id = op.id & view.closed;
    cover "duplicate header" live_now & view.id = op.id & !view.closed & exists l : Link do op.links[l] & view.bitmap[l] end;
    cover "header allocates the entry a release just freed" !live_now & reference.live = false & op.forward & result.valid & !result.other;
    if !live_now then
      undefine next;
      next.id := op.id;
      next.closed := false;
      for l : Link do
        next.bitmap[l] := false;
        accept[l] := op.links[l];
      end;
      live := true;
    elsif view.id = op.id & !view.closed then
      for l : Link do
        accept[l] := op.links[l] & !view.bitmap[l];
      end;
    end;
    for l : Link do
      if accept[l] then
        next.bitmap[l] := true;
      end;
    end;
    write := any(accept);
    if write & full(next.bitmap) then
      next.closed := true;
    end;
    for l : Link do
      if op.links[l] then
        verdict(l, !accept[l]);
      end;
      mask[l] := ACCEPTED_MASK ? accept[l] : op.links[l];
      if accept[l] then
        reference.pointer[l] := transport[l].pointer;
      end;
    end;

  case AGE:
    cover "aging finds the entry its header just closed" op.stale & op.forward & live_now & view.closed;
    evict := live_now & !view.closed & op.stale;
    if evict then
      next.closed := true;
    end;
    write := evict;
    for l : Link do
      mask[l] := false;
    end;

  case RELEASE:
    assert live_now & view.closed "release of an entry that is not closed";
    live := false;
    write := false;
    for l : Link do
      mask[l] := false;
    end;
  end;

  -- the reference entry takes each operation whole, in pipeline order
  if live then
    reference.live := true;
    reference.tag := next;
  else
    undefine reference;
    reference.live := false;
  end;

  -- the tag of a free entry means nothing, so the model leaves it undefined
  if !live then
    undefine next;
    undefine tag_memory;
  end;

  result.valid := true;
  result.other := false;
  result.tag := next;
  result.pending := write;
  result.links := op.links;
  result.accept := mask;
  result.push := write & next.closed;
  result.evicted := evict;
  if op.kind = HEADER & !write then
    release_transport(op.links);
  end;
end;

procedure stream_link();
var link : Link;
begin
  link := output.link;
  if output.bitmap[link] & output.pointer[link].block then
    assert owner[link] = ENTRY "streamed a block the event does not own";
    assert holder[link] = output.pointer[link].serial "streamed another fragment's block";
    owner[link] := RETURNING;
    returning[link] := true;
  end;
  if link = LINKS-1 then
    undefine output;
    output.state := RELEASE_WAIT;
    release_request := true;
  else
    output.link := link + 1;
  end;
end;

function quiet() : boolean;
begin
  return !live
       & !fetch.valid & !compare.valid & !result.pending
       & completion_count = 0
       & output.state = IDLE
       & !age_request.valid & !release_request
       & forall l : Link do
           ingress[l].sent = FRAGMENTS
         & !transport[l].pending
         & !transport[l].busy
         & ingress[l].waiting = 0
         & ingress[l].free
         & !returning[l]
         end;
end;

startstate
begin
  for l : Link do
    ingress[l].sent := 0;
    ingress[l].free := true;
    ingress[l].waiting := 0;
    undefine ingress[l].order;
    undefine transport[l];
    transport[l].pending := false;
    transport[l].busy := false;
    returning[l] := false;
    owner[l] := FREE_LIST;
    undefine holder[l];
  end;
  undefine age_request;
  age_request.valid := false;
  release_request := false;

  clear_op(fetch);
  clear_op(compare);
  undefine result;
  result.valid := false;
  result.pending := false;

  -- the tag and pointer macros start with any contents, only the live flags are reset
  live := false;
  undefine tag_memory;
  undefine pointer_memory;

  completion_count := 0;
  undefine completion_evicted;
  undefine output;
  output.state := IDLE;
  undefine reference;
  reference.live := false;
end;

ruleset pick : Pick;
        send_0 : HeaderChoice;
        send_1 : HeaderChoice;
        age : Aging;
        advance : boolean do
  rule "clock"
    pick_allowed(pick)
    & (send_0 = EVENTS | !transport[0].pending & !transport[0].busy & ingress[0].sent < FRAGMENTS)
    & (send_1 = EVENTS | !transport[1].pending & !transport[1].busy & ingress[1].sent < FRAGMENTS)
    & (age = NO_AGING | !age_request.valid)
    & (advance | output.state = STREAM)
  ==>
  var start : Op;
      send : array [Link] of HeaderChoice;
      lead : Link;
      info : boolean;
      write_go : boolean;
      compare_done : boolean;
  begin
    info := output.state = INFO;
    write_go := result.pending & !info;
    compare_done := compare.valid & !(result.pending & info);
    assert !(compare.valid & !compare_done & fetch.valid) "compare stalls with an operation behind it";

    -- arbiter and header merge
    clear_op(start);
    switch pick
    case PICK_NONE:
    case PICK_HEADER_0, PICK_HEADER_1:
      lead := (pick = PICK_HEADER_0) ? 0 : 1;
      start.valid := true;
      start.kind := HEADER;
      start.other := false;
      start.id := transport[lead].id;
      for l : Link do
        start.links[l] := transport[l].pending & transport[l].id = start.id;
        if start.links[l] then
          transport[l].pending := false;
          transport[l].busy := true;
        end;
      end;
    case PICK_AGE:
      start.valid := true;
      start.kind := AGE;
      start.other := age_request.other;
      start.stale := age_request.stale;
      for l : Link do
        start.links[l] := false;
      end;
      undefine age_request;
      age_request.valid := false;
    case PICK_RELEASE:
      start.valid := true;
      start.kind := RELEASE;
      start.other := false;
      for l : Link do
        start.links[l] := false;
      end;
      release_request := false;
      output.state := IDLE;
    end;
    assert !(start.valid & (write_go | info)) "tag port read and write in one cycle";
    if start.valid & !start.other then
      start.data := tag_memory;
    end;

    -- returned blocks reach the free lists
    for l : Link do
      if returning[l] then
        assert owner[l] = RETURNING "block returned twice";
        owner[l] := FREE_LIST;
        undefine holder[l];
        ingress[l].free := true;
        returning[l] := false;
      end;
    end;

    -- output stage and event read
    switch output.state
    case INFO:
      assert live & reference.live & reference.tag.closed "output reads an entry that is not closed";
      assert tag_memory.id = reference.tag.id "event read returns another event id";
      assert tag_memory.bitmap = reference.tag.bitmap "event read returns a stale bitmap";
      assert tag_memory.closed "event read returns an open entry";
      assert output.evicted = !full(tag_memory.bitmap) "eviction flag does not match the bitmap";
      output.state := STREAM;
      output.bitmap := tag_memory.bitmap;
      output.link := 0;
      for l : Link do
        if tag_memory.bitmap[l] then
          assert pointer_memory[l] = reference.pointer[l] "pointer differs from the accepted header";
          output.pointer[l] := pointer_memory[l];
        end;
      end;
    case STREAM:
      if advance then
        stream_link();
      end;
    case IDLE:
      if completion_count > 0 then
        completion_count := 0;
        output.evicted := completion_evicted;
        undefine completion_evicted;
        output.state := INFO;
      end;
    end;

    -- new headers, reserved at capture
    send[0] := send_0;
    send[1] := send_1;
    for l : Link do
      if send[l] < EVENTS then
        transport[l].pending := true;
        transport[l].id := send[l];
        transport[l].pointer.serial := ingress[l].sent;
        transport[l].pointer.block := ingress[l].free;
        cover "header with overflow" !ingress[l].free;
        if ingress[l].free then
          assert owner[l] = FREE_LIST "reserved a block that is not free";
          owner[l] := INGRESS;
          holder[l] := ingress[l].sent;
          ingress[l].free := false;
        end;
        ingress[l].order[ingress[l].waiting] := ingress[l].sent;
        ingress[l].waiting := ingress[l].waiting + 1;
        ingress[l].sent := ingress[l].sent + 1;
      end;
    end;

    -- aging scan
    if age != NO_AGING then
      age_request.valid := true;
      age_request.stale := age = AGING_STALE | age = AGING_OTHER_EVICT;
      age_request.other := age = AGING_OTHER | age = AGING_OTHER_EVICT;
    end;

    -- write port and completion push
    if write_go then
      if !result.other then
        tag_memory := result.tag;
        for l : Link do
          if result.accept[l] then
            pointer_memory[l] := transport[l].pointer;
          end;
        end;
        if result.push then
          assert completion_count = 0 "entry queued twice";
          completion_count := 1;
          completion_evicted := result.evicted;
        end;
        release_transport(result.links);
      end;
      result.pending := false;
    end;

    -- compare and advance
    if compare_done then
      if compare.other then
        result.valid := true;
        result.other := true;
        undefine result.tag;
        result.pending := compare.stale;
        undefine result.links;
        undefine result.accept;
        result.push := false;
        result.evicted := false;
      else
        compare_entry(compare);
      end;
    end;
    if compare_done | !compare.valid then
      if fetch.valid then
        if compare.valid then
          fetch.forward := compare.other = fetch.other;
        else
          fetch.forward := result.valid & result.other = fetch.other;
        end;
      end;
      compare := fetch;
      fetch := start;
    else
      fetch := start;
    end;
  end;
end;

invariant "free list matches ownership"
  forall l : Link do
    ingress[l].free = (owner[l] = FREE_LIST)
  end;

liveness "all traffic leaves"
  quiet();
