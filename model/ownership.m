const
  LINKS : 2;
  EVENTS : 2;
  BLOCKS : 2;
  FRAGMENTS : 2;

  -- the bank port reads a block's successor in the link table before it returns the block
  NEXT_BEFORE_FREE : true;

  -- the bank port keeps a fragment's first block until it has seen the fragment complete
  FIRST_HELD : true;

type
  Link : 0..LINKS-1;
  EventId : scalarset (EVENTS);
  Block : scalarset (BLOCKS);
  BlockCount : 0..BLOCKS;
  Position : 0..BLOCKS-1;
  Serial : 0..FRAGMENTS-1;
  FragmentCount : 0..FRAGMENTS;
  Owner : enum { FREE_LIST, INGRESS, ENTRY, RETURNING };
  LinkMask : array [Link] of boolean;

  -- first is left undefined for a fragment reported with zero length
  Fragment : record
    serial : Serial;
    id : EventId;
    first : Block;
    blocks : BlockCount;
    overflow : boolean;
  end;

  FragmentQueue : record
    count : FragmentCount;
    item : array [Serial] of Fragment;
  end;

  Verdict : record
    serial : Serial;
    drop : boolean;
  end;

  VerdictQueue : record
    count : FragmentCount;
    item : array [Serial] of Verdict;
  end;

  BlockQueue : record
    count : BlockCount;
    item : array [Position] of Block;
  end;

  -- the fragment whose payload is still arriving, at most one a link
  Writing : record
    valid : boolean;
    serial : Serial;
    first : Block;
    last : Block;
    allocated : BlockCount;
    blocks : BlockCount;
    accepted : boolean;
  end;

  Status : record
    serial : Serial;
    complete : boolean;
  end;

  Ingress : record
    sent : FragmentCount;
    free : array [Block] of boolean;
    reserved : BlockCount;
    next : array [Block] of Block;
    status : array [Block] of Status;
    writing : Writing;
    waiting : FragmentQueue;
  end;

  Pointer : record
    first : Block;
    blocks : BlockCount;
    overflow : boolean;
  end;

  Entry : record
    live : boolean;
    id : EventId;
    bitmap : LinkMask;
    closed : boolean;
    evicted : boolean;
    pointer : array [Link] of Pointer;
  end;

  Completion : record
    count : 0..1;
    evicted : boolean;
  end;

  Output : record
    busy : boolean;
    bitmap : LinkMask;
    pointer : array [Link] of Pointer;
    serial : array [Link] of Serial;
    link : Link;
    left : BlockCount;
    cursor : Block;
    last : Block;
    position : BlockCount;
    complete : boolean;
    held : boolean;
  end;

var
  ingress : array [Link] of Ingress;
  header_channel : array [Link] of FragmentQueue;
  verdict_channel : array [Link] of VerdictQueue;
  block_channel : array [Link] of BlockQueue;
  release_channel : boolean;
  entry : Entry;
  completion : Completion;
  output : Output;

  -- checking state
  owner : array [Link] of array [Block] of Owner;
  chain : array [Link] of array [Serial] of array [Position] of Block;
  accepted : array [Link] of Fragment;

procedure push_fragment(var queue : FragmentQueue; fragment : Fragment);
begin
  assert queue.count < FRAGMENTS "fragment queue overflow";
  queue.item[queue.count] := fragment;
  queue.count := queue.count + 1;
end;

procedure pop_fragment(var queue : FragmentQueue);
begin
  for i : 0..FRAGMENTS-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure push_verdict(var queue : VerdictQueue; serial : Serial; drop : boolean);
begin
  assert queue.count < FRAGMENTS "verdict queue overflow";
  queue.item[queue.count].serial := serial;
  queue.item[queue.count].drop := drop;
  queue.count := queue.count + 1;
end;

procedure pop_verdict(var queue : VerdictQueue);
begin
  for i : 0..FRAGMENTS-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure push_block(var queue : BlockQueue; block : Block);
begin
  assert queue.count < BLOCKS "block channel overflow";
  queue.item[queue.count] := block;
  queue.count := queue.count + 1;
end;

procedure pop_block(var queue : BlockQueue);
begin
  for i : 0..BLOCKS-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure push_completion(evicted : boolean);
begin
  assert completion.count = 0 "entry queued twice";
  completion.count := 1;
  completion.evicted := evicted;
end;

function free_count(link : Link) : BlockCount;
var count : BlockCount;
begin
  count := 0;
  for b : Block do
    if ingress[link].free[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_links(bitmap : LinkMask) : boolean;
begin
  return forall l : Link do bitmap[l] end;
end;

procedure allocate(link : Link; block : Block; owned_by : Owner);
begin
  assert owner[link][block] = FREE_LIST "allocated a block that is not free";
  assert ingress[link].free[block] "allocated a block the free list does not hold";
  owner[link][block] := owned_by;
  ingress[link].free[block] := false;
  undefine ingress[link].next[block];
  undefine ingress[link].status[block];
end;

procedure put_back(link : Link; block : Block);
begin
  owner[link][block] := FREE_LIST;
  ingress[link].free[block] := true;
  undefine ingress[link].next[block];
  undefine ingress[link].status[block];
end;

procedure return_block(link : Link; block : Block);
begin
  assert owner[link][block] = RETURNING "returned a block that was not streamed";
  push_block(block_channel[link], block);
end;

procedure load_link(link : Link);
begin
  output.link := link;
  output.position := 0;
  output.held := false;
  undefine output.last;
  if output.bitmap[link] then
    output.left := output.pointer[link].blocks;
  else
    output.left := 0;
  end;
  if output.left > 0 then
    output.cursor := output.pointer[link].first;
    output.complete := false;
  else
    undefine output.cursor;
    undefine output.complete;
  end;
end;

function done() : boolean;
begin
  return !entry.live
       & completion.count = 0
       & !output.busy
       & !release_channel
       & forall l : Link do
           ingress[l].sent = FRAGMENTS
         & !ingress[l].writing.valid
         & header_channel[l].count = 0
         & verdict_channel[l].count = 0
         & block_channel[l].count = 0
         & ingress[l].waiting.count = 0
         & forall b : Block do ingress[l].free[b] end
         end;
end;

startstate
begin
  for l : Link do
    undefine ingress[l];
    ingress[l].sent := 0;
    ingress[l].reserved := 0;
    for b : Block do
      ingress[l].free[b] := true;
      owner[l][b] := FREE_LIST;
    end;
    ingress[l].writing.valid := false;
    ingress[l].waiting.count := 0;
    undefine header_channel[l];
    header_channel[l].count := 0;
    undefine verdict_channel[l];
    verdict_channel[l].count := 0;
    undefine block_channel[l];
    block_channel[l].count := 0;
    undefine chain[l];
    undefine accepted[l];
  end;
  release_channel := false;
  undefine entry;
  entry.live := false;
  undefine completion;
  completion.count := 0;
  undefine output;
  output.busy := false;
end;

-- ingress

procedure send_header(link : Link; fragment : Fragment);
begin
  ingress[link].sent := ingress[link].sent + 1;
  push_fragment(ingress[link].waiting, fragment);
  push_fragment(header_channel[link], fragment);
end;

ruleset link : Link; id : EventId; blocks : 1..BLOCKS; first : Block do
  rule "ingress reserves and sends header"
    ingress[link].sent < FRAGMENTS
    & !ingress[link].writing.valid
    & free_count(link) - ingress[link].reserved >= blocks
    & ingress[link].free[first]
  ==>
  var fragment : Fragment;
      serial : Serial;
  begin
    serial := ingress[link].sent;
    fragment.serial := serial;
    fragment.id := id;
    fragment.first := first;
    fragment.blocks := blocks;
    fragment.overflow := false;

    -- the first block at once, the rest as the words reach them
    allocate(link, first, INGRESS);
    ingress[link].status[first].serial := serial;
    ingress[link].status[first].complete := false;
    ingress[link].reserved := blocks - 1;
    chain[link][serial][0] := first;
    ingress[link].writing.valid := true;
    ingress[link].writing.serial := serial;
    ingress[link].writing.first := first;
    ingress[link].writing.last := first;
    ingress[link].writing.allocated := 1;
    ingress[link].writing.blocks := blocks;
    ingress[link].writing.accepted := false;

    send_header(link, fragment);
  end;
end;

ruleset link : Link; id : EventId; blocks : 1..BLOCKS do
  rule "ingress sends header with overflow"
    ingress[link].sent < FRAGMENTS
    & !ingress[link].writing.valid
    & free_count(link) - ingress[link].reserved < blocks
  ==>
  var fragment : Fragment;
  begin
    undefine fragment;
    fragment.serial := ingress[link].sent;
    fragment.id := id;
    fragment.blocks := 0;
    fragment.overflow := true;
    cover "header with overflow" true;
    send_header(link, fragment);
  end;
end;

ruleset link : Link; block : Block do
  rule "ingress allocates next block"
    ingress[link].writing.valid
    & ingress[link].writing.allocated < ingress[link].writing.blocks
    & ingress[link].free[block]
  ==>
  begin
    assert ingress[link].reserved > 0 "allocation beyond the reservation";
    alias writing : ingress[link].writing do
      allocate(link, block, writing.accepted ? ENTRY : INGRESS);
      ingress[link].next[writing.last] := block;
      chain[link][writing.serial][writing.allocated] := block;
      writing.last := block;
      writing.allocated := writing.allocated + 1;
    end;
    ingress[link].reserved := ingress[link].reserved - 1;
  end;
end;

ruleset link : Link do
  rule "ingress ends fragment"
    ingress[link].writing.valid
    & ingress[link].writing.allocated = ingress[link].writing.blocks
  ==>
  begin
    ingress[link].status[ingress[link].writing.first].complete := true;
    undefine ingress[link].writing;
    ingress[link].writing.valid := false;
  end;

  rule "ingress takes verdict"
    verdict_channel[link].count > 0
  ==>
  var verdict : Verdict;
      fragment : Fragment;
      count : BlockCount;
  begin
    verdict := verdict_channel[link].item[0];
    pop_verdict(verdict_channel[link]);
    assert ingress[link].waiting.count > 0 "verdict without a header";
    fragment := ingress[link].waiting.item[0];
    assert fragment.serial = verdict.serial "verdict out of header order";
    pop_fragment(ingress[link].waiting);

    -- a dropped fragment stops, and its blocks go back along the link table
    cover "dropped fragment returns its blocks" verdict.drop & fragment.blocks > 0;
    if verdict.drop & fragment.blocks > 0 then
      count := fragment.blocks;
      if ingress[link].writing.valid & ingress[link].writing.serial = fragment.serial then
        cover "drop stops a fragment still arriving" true;
        count := ingress[link].writing.allocated;
        ingress[link].reserved := 0;
        undefine ingress[link].writing;
        ingress[link].writing.valid := false;
      end;
      assert fragment.first = chain[link][fragment.serial][0] "pointer does not match the allocation";
      for i : Position do
        if i < count then
          if i + 1 < count then
            assert ingress[link].next[chain[link][fragment.serial][i]] = chain[link][fragment.serial][i + 1]
                   "link table does not match the allocation";
          end;
          assert owner[link][chain[link][fragment.serial][i]] = INGRESS "dropped fragment returns a block it does not own";
        end;
      end;
      for i : Position do
        if i < count then
          put_back(link, chain[link][fragment.serial][i]);
        end;
      end;
      undefine chain[link][fragment.serial];
    end;
  end;

  rule "ingress takes returned block"
    block_channel[link].count > 0
  ==>
  var block : Block;
  begin
    block := block_channel[link].item[0];
    pop_block(block_channel[link]);
    assert owner[link][block] = RETURNING "block returned twice";
    assert !ingress[link].free[block] "block already on the free list";
    put_back(link, block);
  end;
end;

-- directory

ruleset link : Link do
  rule "directory takes header"
    header_channel[link].count > 0
  ==>
  var fragment : Fragment;
      accept : boolean;
  begin
    fragment := header_channel[link].item[0];
    pop_fragment(header_channel[link]);
    accept := false;

    if !entry.live then
      assert forall l : Link do isundefined(accepted[l].serial) end "entry reused before its event left";
      undefine entry;
      entry.live := true;
      entry.id := fragment.id;
      entry.closed := false;
      entry.evicted := false;
      for l : Link do
        entry.bitmap[l] := false;
      end;
      accept := true;
    elsif entry.id != fragment.id then
      cover "collision" true;
    elsif entry.closed then
      cover "late header" true;
      cover "late header after eviction" entry.evicted;
    elsif entry.bitmap[link] then
      cover "duplicate header" true;
    else
      accept := true;
    end;

    if accept then
      entry.bitmap[link] := true;
      entry.pointer[link].blocks := fragment.blocks;
      entry.pointer[link].overflow := fragment.overflow;
      if fragment.blocks > 0 then
        entry.pointer[link].first := fragment.first;
      end;
      accepted[link] := fragment;

      -- blocks allocated so far pass to the entry, later ones are allocated to it
      for i : Position do
        if !isundefined(chain[link][fragment.serial][i]) then
          assert owner[link][chain[link][fragment.serial][i]] = INGRESS "accepted a block the ingress does not own";
          owner[link][chain[link][fragment.serial][i]] := ENTRY;
        end;
      end;
      if ingress[link].writing.valid & ingress[link].writing.serial = fragment.serial then
        ingress[link].writing.accepted := true;
      end;

      if all_links(entry.bitmap) then
        entry.closed := true;
        push_completion(false);
      end;
    end;

    push_verdict(verdict_channel[link], fragment.serial, !accept);
  end;
end;

rule "directory releases entry"
  release_channel
==>
begin
  release_channel := false;
  assert entry.live & entry.closed "release of an entry that is not closed";
  undefine entry;
  entry.live := false;
end;

rule "aging evicts entry"
  entry.live & !entry.closed
==>
begin
  entry.closed := true;
  entry.evicted := true;
  push_completion(true);
end;

-- output stage and bank ports

rule "output takes event"
  !output.busy & completion.count > 0
==>
begin
  assert entry.live & entry.closed "queued entry is not closed";
  assert completion.evicted = entry.evicted "queued eviction flag differs from the entry";
  assert entry.evicted = !all_links(entry.bitmap) "eviction flag does not match the bitmap";
  cover "evicted event streamed" entry.evicted;
  cover "event with a zero-length fragment streamed" exists l : Link do entry.bitmap[l] & entry.pointer[l].overflow end;

  -- bitmap and pointers against the accepted headers
  for l : Link do
    assert entry.bitmap[l] = !isundefined(accepted[l].serial) "bitmap differs from the accepted headers";
    if entry.bitmap[l] then
      assert accepted[l].id = entry.id "accepted header of another event";
      assert entry.pointer[l].blocks = accepted[l].blocks "length differs from the accepted header";
      assert entry.pointer[l].overflow = accepted[l].overflow "error field differs from the accepted header";
      if accepted[l].blocks > 0 then
        assert entry.pointer[l].first = accepted[l].first "pointer differs from the accepted header";
      end;
    end;
  end;

  undefine completion;
  completion.count := 0;
  undefine output;
  output.busy := true;
  output.bitmap := entry.bitmap;
  output.pointer := entry.pointer;
  for l : Link do
    if entry.bitmap[l] then
      output.serial[l] := accepted[l].serial;
    end;
  end;
  undefine accepted;
  load_link(0);
end;

-- the fragment status is looked up by its first block, and frozen once complete
rule "bank port reads status"
  output.busy & output.left > 0 & !output.complete
==>
var link : Link;
begin
  link := output.link;
  assert !isundefined(ingress[link].status[output.pointer[link].first].serial)
       & ingress[link].status[output.pointer[link].first].serial = output.serial[link]
       "status entry belongs to another fragment";
  output.complete := ingress[link].status[output.pointer[link].first].complete;
  if output.complete & output.held then
    return_block(link, output.pointer[link].first);
    output.held := false;
  end;
end;

-- a block is read whole once the writer has moved past it, the last one once the fragment is complete
rule "bank port reads block"
  output.busy & output.left > 0 & !isundefined(output.cursor)
  & (output.left > 1 ? !isundefined(ingress[output.link].next[output.cursor]) : output.complete)
==>
var block : Block;
    link : Link;
begin
  link := output.link;
  block := output.cursor;
  assert block = chain[link][output.serial[link]][output.position] "streamed block differs from the one written";
  assert owner[link][block] = ENTRY "streamed a block the event does not own";
  owner[link][block] := RETURNING;
  output.position := output.position + 1;
  output.left := output.left - 1;
  output.last := block;
  if NEXT_BEFORE_FREE & output.left > 0 then
    output.cursor := ingress[link].next[block];
  else
    undefine output.cursor;
  end;

  if FIRST_HELD & output.position = 1 & !output.complete then
    cover "first block held until the fragment is complete" true;
    output.held := true;
  else
    return_block(link, block);
  end;
  if output.left = 0 then
    undefine chain[link][output.serial[link]];
  end;
end;

rule "bank port follows link table"
  !NEXT_BEFORE_FREE & output.busy & output.left > 0 & isundefined(output.cursor)
==>
begin
  assert owner[output.link][output.last] = RETURNING "link table read after the block went back to the free list";
  output.cursor := ingress[output.link].next[output.last];
end;

rule "output moves to next link"
  output.busy & output.left = 0 & !output.held & output.link < LINKS-1
==>
begin
  load_link(output.link + 1);
end;

rule "output releases entry"
  output.busy & output.left = 0 & !output.held & output.link = LINKS-1
==>
begin
  assert !release_channel "second release in flight";
  release_channel := true;
  undefine output;
  output.busy := false;
end;

rule "traffic done"
  done()
==>
begin
end;

invariant "free list matches ownership"
  forall l : Link do
    forall b : Block do
      ingress[l].free[b] = (owner[l][b] = FREE_LIST)
    end
  end;

invariant "reservation fits the free list"
  forall l : Link do
    ingress[l].reserved <= free_count(l)
  end;

liveness "all traffic leaves"
  done();
