-- Slice fragment protocol, message level: writer, context table, ordering engine, reader, scanner
--
-- Left out to stay under five minutes: short frames, bypass frames, the
-- 16,384 B limit, set-full refusal (two keys fit the two ways), timestamps
-- (any valid context may expire at any time), ring and egress. Deadlock is
-- checked as a stuck state only: the liveness check (every state can reach
-- the drain) did not finish within five minutes at this size. One datagram
-- position is one 64-byte block; lengths are whole blocks.

const
  POSITIONS: 4;
  MAX_LENGTH: 3;
  BLOCKS: 5;
  DESCRIPTORS: 4;
  FRAGMENTS: 3;
  WAYS: 2;
  HEADER_DEPTH: 4;
  COMMAND_DEPTH: 8;
  READER_DEPTH: 4;
  RESETS: 1;

  -- Rules the contracts leave open (Context protocol models, Rules the models needed); false is the text as written
  POP_FIRST_AT_HEADER: true;
  FREE_CHAINS_AFTER_LIST: true;
  CLEAR_TABLE_AT_RESET: true;
  FREE_AFTER_APPEND: true;

type
  Block: scalarset(BLOCKS);
  Descriptor: scalarset(DESCRIPTORS);
  Key: scalarset(2);
  Way: 0..WAYS-1;
  Position: 0..POSITIONS-1;
  Count: 0..POSITIONS;
  Tag: 0..FRAGMENTS;
  CommandIndex: 0..15;

  Entry: record
    valid: boolean;
    key: Key;
    gap: boolean;
    discard: boolean;
    head: Descriptor;
    tail: Descriptor;
    count: Count;
    instance: Tag;
  end;

  Piece: record
    offset: Count;
    length: Count;
    block: Block;
    skip: Count;
    link: Descriptor;
    mf: boolean;
    own: boolean;
  end;

  Header: record
    key: Key;
    offset: Count;
    length: Count;
    mf: boolean;
    descriptor: Descriptor;
    block: Block;
    refused: boolean;
    tag: Tag;
  end;

  CommandKind: enum { APPEND, WALK, EVICT, DROP };

  Command: record
    kind: CommandKind;
    way: Way;
    entry: Entry;
    descriptor: Descriptor;
    offset: Count;
    length: Count;
    block: Block;
    mf: boolean;
    tag: Tag;
  end;

  Result: record
    full: boolean;
    way: Way;
    entry: Entry;
  end;

  Completion: record
    in_order: boolean;
    head: Descriptor;
    tail: Descriptor;
    old_tail: Descriptor;
    empty_before: boolean;
    last_word: Piece;
    bytes: Count;
    discard: boolean;
    prior: CommandIndex;
    expected: array [Position] of Tag;
  end;

var
  -- traffic source
  sent: 0..FRAGMENTS;
  resets_left: 0..RESETS;
  next_tag: Tag;

  -- writer, block list and buffer
  writer_busy: boolean;
  writer_tag: Tag;
  writer_first: Block;
  writer_previous: Block;
  writer_left: Count;
  writer_position: Count;
  writer_started: boolean;
  written_tag: Tag;
  free_head: Block;
  free_length: 0..BLOCKS;
  free_count: 0..BLOCKS;
  next_block: array [Block] of Block;
  block_free: array [Block] of boolean;
  buffer_tag: array [Block] of Tag;
  buffer_position: array [Block] of Position;

  -- descriptor map and pool
  offer_valid: boolean;
  offer: Descriptor;
  descriptor_free: array [Descriptor] of boolean;
  pool: array [Descriptor] of Piece;

  -- context table (one set)
  ways: array [Way] of Entry;
  pending: boolean;
  expected: array [Way] of array [Position] of Tag;
  headers: array [0..HEADER_DEPTH-1] of Header;
  header_count: 0..HEADER_DEPTH;
  instances: Tag;
  evicted: array [Tag] of boolean;

  -- ordering engine
  commands: array [0..COMMAND_DEPTH-1] of Command;
  command_count: 0..COMMAND_DEPTH;
  command_index: CommandIndex;
  done_index: CommandIndex;
  result: Result;
  -- an eviction or drop that waits for the writer, set aside while a command waits behind it
  parked: Command;
  park_full: boolean;
  -- a walk completion that found the reader queue full
  held: Completion;
  hold_full: boolean;

  -- reader
  completions: array [0..READER_DEPTH-1] of Completion;
  completion_count: 0..READER_DEPTH;
  reader_busy: boolean;
  reader_job: Completion;
  reader_current: Descriptor;
  reader_sending: boolean;
  reader_sent: Count;

-- block list

procedure PushBlock(b: Block);
begin
  assert !block_free[b] "block freed twice";
  if free_length = 0 then
    next_block[b] := b;
  else
    next_block[b] := free_head;
  endif;
  free_head := b;
  free_length := free_length + 1;
  free_count := free_count + 1;
  block_free[b] := true;
  undefine buffer_tag[b];
  undefine buffer_position[b];
end;

procedure FreeChain(first: Block);
var b: Block;
var n: Block;
var steps: 0..BLOCKS;
begin
  b := first;
  steps := 0;
  while true do
    assert !block_free[b] "chain runs through a free block";
    n := next_block[b];
    PushBlock(b);
    steps := steps + 1;
    if n = b then
      return;
    endif;
    assert steps < BLOCKS "chain does not end";
    b := n;
  endwhile;
end;

function PopBlock(): Block;
var b: Block;
begin
  assert free_length > 0 "pop from an empty block list";
  b := free_head;
  assert block_free[b] "block list holds a block in use";
  free_length := free_length - 1;
  if free_length > 0 then
    free_head := next_block[b];
  else
    undefine free_head;
  endif;
  block_free[b] := false;
  undefine next_block[b];
  return b;
end;

-- descriptor map

procedure RefillOffer();
begin
  if !offer_valid then
    for d: Descriptor do
      if !offer_valid & descriptor_free[d] then
        descriptor_free[d] := false;
        offer := d;
        offer_valid := true;
      endif;
    endfor;
  endif;
end;

procedure FreeDescriptor(d: Descriptor);
begin
  assert !descriptor_free[d] "descriptor freed twice";
  assert !(offer_valid & offer = d) "descriptor on offer freed";
  descriptor_free[d] := true;
  undefine pool[d];
end;

-- queues

procedure PushCommand(c: Command);
begin
  assert command_count < COMMAND_DEPTH "command queue overflow";
  commands[command_count] := c;
  command_count := command_count + 1;
  assert command_index < 15 "command index wraps in the model";
  command_index := command_index + 1;
end;

procedure PopCommand();
begin
  for i: 0..COMMAND_DEPTH-2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];
  done_index := done_index + 1;
end;

procedure PushCompletion(c: Completion);
begin
  assert completion_count < READER_DEPTH "reader queue overflow";
  completions[completion_count] := c;
  completion_count := completion_count + 1;
end;

-- reset of the core domain

procedure ResetCore();
begin
  writer_busy := false;
  undefine writer_tag;
  undefine writer_first;
  undefine writer_previous;
  undefine writer_left;
  undefine writer_position;
  undefine writer_started;
  written_tag := 0;

  -- the block list after reset: every block free, in a fixed order
  free_length := 0;
  free_count := 0;
  undefine free_head;
  for b: Block do
    block_free[b] := false;
    PushBlock(b);
  endfor;

  offer_valid := false;
  undefine offer;
  for d: Descriptor do
    descriptor_free[d] := true;
    undefine pool[d];
  endfor;
  RefillOffer();

  for w: Way do
    if CLEAR_TABLE_AT_RESET then
      undefine ways[w];
      ways[w].valid := false;
    endif;
    undefine expected[w];
  endfor;
  pending := false;
  undefine headers;
  header_count := 0;

  undefine commands;
  command_count := 0;
  command_index := 0;
  done_index := 0;
  undefine result;
  result.full := false;
  undefine parked;
  park_full := false;
  undefine held;
  hold_full := false;

  undefine completions;
  completion_count := 0;
  reader_busy := false;
  undefine reader_job;
  undefine reader_current;
  undefine reader_sending;
  undefine reader_sent;
end;

startstate
begin
  sent := 0;
  resets_left := RESETS;
  next_tag := 0;
  instances := 0;
  for t: Tag do
    evicted[t] := false;
  endfor;
  undefine buffer_tag;
  undefine buffer_position;
  undefine next_block;
  undefine ways;
  for w: Way do
    ways[w].valid := false;
  endfor;
  ResetCore();
end;

-- traffic: any fragment of either key, in any order, repeated or never sent

ruleset k: Key; offset: 0..POSITIONS-1; length: 1..MAX_LENGTH; mf: boolean do
  rule "fragment header at the writer"
    sent < FRAGMENTS & !writer_busy & header_count < HEADER_DEPTH
    & offset + length <= POSITIONS & (mf | offset > 0)
  ==>
  var h: Header;
  begin
    sent := sent + 1;
    next_tag := next_tag + 1;
    h.key := k;
    h.offset := offset;
    h.length := length;
    h.mf := mf;
    h.tag := next_tag;
    h.refused := !(offer_valid & free_count >= length);
    if !h.refused then
      h.descriptor := offer;
      offer_valid := false;
      free_count := free_count - length;
      h.block := free_head;
      writer_left := length;
      writer_started := false;
      if POP_FIRST_AT_HEADER then
        -- first block taken with the header, so a free between the header and
        -- the first word cannot move the list head under the descriptor
        writer_first := PopBlock();
        h.block := writer_first;
        writer_started := true;
        writer_previous := writer_first;
        buffer_tag[writer_first] := next_tag;
        buffer_position[writer_first] := offset;
        writer_left := length - 1;
      endif;
      writer_first := h.block;
      writer_position := offset + (POP_FIRST_AT_HEADER ? 1 : 0);
    else
      writer_left := 0;
      writer_started := false;
      writer_position := offset;
    endif;
    writer_busy := true;
    writer_tag := next_tag;
    headers[header_count] := h;
    header_count := header_count + 1;
  endrule;
endruleset;

rule "offer refill"
  !offer_valid & exists d: Descriptor do descriptor_free[d] endexists
==>
begin
  RefillOffer();
endrule;

rule "writer word"
  writer_busy & writer_left > 0
==>
var b: Block;
begin
  b := PopBlock();
  if !writer_started then
    assert b = writer_first "first block written differs from the block sent with the header";
    writer_started := true;
  else
    next_block[writer_previous] := b;
  endif;
  buffer_tag[b] := writer_tag;
  buffer_position[b] := writer_position;
  writer_previous := b;
  writer_left := writer_left - 1;
  writer_position := writer_position + 1;
endrule;

rule "writer end of fragment"
  writer_busy & writer_left = 0
==>
begin
  if writer_started then
    next_block[writer_previous] := writer_previous;
  endif;
  written_tag := writer_tag;
  writer_busy := false;
  undefine writer_tag;
  undefine writer_first;
  undefine writer_previous;
  undefine writer_left;
  undefine writer_position;
  undefine writer_started;
endrule;

-- context table: one header at a time, set not pending

function FindWay(k: Key): 0..WAYS;
begin
  for w: Way do
    if ways[w].valid & ways[w].key = k then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function FreeWay(): 0..WAYS;
begin
  for w: Way do
    if !ways[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

rule "context header"
  header_count > 0 & !pending & command_count < COMMAND_DEPTH - 1
  & completion_count < READER_DEPTH & !hold_full
==>
var h: Header;
var w: 0..WAYS;
var e: Entry;
var c: Command;
var q: Completion;
begin
  h := headers[0];
  for i: 0..HEADER_DEPTH-2 do
    if i + 1 < header_count then
      headers[i] := headers[i + 1];
    endif;
  endfor;
  header_count := header_count - 1;
  undefine headers[header_count];

  w := FindWay(h.key);
  if w = WAYS then
    w := FreeWay();
    assert w != WAYS "set full: two keys and two ways";
    undefine e;
    e.valid := true;
    e.key := h.key;
    e.gap := false;
    e.discard := false;
    e.count := 0;
    instances := instances + 1;
    e.instance := instances;
    for p: Position do
      expected[w][p] := 0;
    endfor;
  else
    e := ways[w];
  endif;

  if h.refused then
    e.discard := true;
    ways[w] := e;
  else
    for p: Position do
      if p >= h.offset & p < h.offset + h.length then
        expected[w][p] := h.tag;
      endif;
    endfor;
    undefine c;
    c.way := w;
    c.entry := e;
    c.descriptor := h.descriptor;
    c.offset := h.offset;
    c.length := h.length;
    c.block := h.block;
    c.mf := h.mf;
    c.tag := h.tag;
    if h.offset = e.count & !e.gap then
      -- in order: append, count and tail updated here
      c.kind := APPEND;
      undefine q;
      q.empty_before := (e.count = 0);
      q.prior := command_index;
      PushCommand(c);
      if e.count = 0 then
        e.head := h.descriptor;
      else
        q.old_tail := e.tail;
      endif;
      e.tail := h.descriptor;
      e.count := h.offset + h.length;
      if !h.mf then
        q.in_order := true;
        q.head := e.head;
        q.tail := e.tail;
        q.last_word.offset := h.offset;
        q.last_word.length := h.length;
        q.last_word.block := h.block;
        q.last_word.skip := 0;
        q.last_word.mf := false;
        q.last_word.own := true;
        q.bytes := e.count;
        q.discard := e.discard;
        q.expected := expected[w];
        PushCompletion(q);
        undefine ways[w];
        ways[w].valid := false;
        undefine expected[w];
      else
        ways[w] := e;
      endif;
    else
      c.kind := WALK;
      PushCommand(c);
      ways[w] := e;
      pending := true;
    endif;
  endif;
endrule;

-- scanner: any valid context may expire

ruleset w: Way do
  rule "scanner eviction"
    ways[w].valid & !pending & command_count < COMMAND_DEPTH
  ==>
  var c: Command;
  begin
    undefine c;
    c.kind := EVICT;
    c.way := w;
    c.entry := ways[w];
    -- the eviction waits for the newest stored fragment of its own context: the
    -- largest tag that holds a position (tags rise with arrival, and the newest
    -- fragment's bytes win), 0 with none
    c.tag := 0;
    for p: Position do
      if expected[w][p] > c.tag then
        c.tag := expected[w][p];
      endif;
    endfor;
    PushCommand(c);
    undefine ways[w];
    ways[w].valid := false;
    undefine expected[w];
  endrule;
endruleset;

-- ordering engine

procedure FreeList(e: Entry);
var d: Descriptor;
var n: Descriptor;
var steps: 0..DESCRIPTORS;
begin
  if e.count = 0 & !e.gap then
    return;
  endif;
  d := e.head;
  steps := 0;
  while true do
    if pool[d].own then
      FreeChain(pool[d].block);
    endif;
    if d = e.tail then
      FreeDescriptor(d);
      return;
    endif;
    n := pool[d].link;
    FreeDescriptor(d);
    steps := steps + 1;
    assert steps < DESCRIPTORS "list does not reach its tail";
    d := n;
  endwhile;
end;

procedure Walk(c: Command);
var list: array [0..DESCRIPTORS] of Descriptor;
var n: 0..DESCRIPTORS + 1;
var d: Descriptor;
var q: Piece;
var e: Entry;
var a: Count;
var b: Count;
var split: Descriptor;
var found: boolean;
var place: 0..DESCRIPTORS;
var run: Count;
var complete: boolean;
var gap: boolean;
var i: 0..DESCRIPTORS + 1;
var r: Completion;
begin
  e := c.entry;
  a := c.offset;
  b := c.offset + c.length;
  n := 0;
  if !(e.count = 0 & !e.gap) then
    d := e.head;
    found := false;
    while !found do
      list[n] := d;
      n := n + 1;
      if d = e.tail then
        found := true;
      else
        assert n < DESCRIPTORS "list does not reach its tail";
        d := pool[d].link;
      endif;
    endwhile;
  endif;

  -- trim older pieces; the new fragment's bytes win
  i := 0;
  while i < n do
    q := pool[list[i]];
    if q.length = 0 | q.offset + q.length <= a | q.offset >= b then
      -- untouched
    elsif a <= q.offset & q.offset + q.length <= b then
      pool[list[i]].length := 0;
    elsif q.offset < a & q.offset + q.length > b then
      found := false;
      for s: Descriptor do
        if !found & descriptor_free[s] then
          found := true;
          split := s;
        endif;
      endfor;
      if found then
        descriptor_free[split] := false;
        pool[split].offset := b;
        pool[split].length := q.offset + q.length - b;
        pool[split].block := q.block;
        pool[split].skip := q.skip + (b - q.offset);
        pool[split].mf := q.mf;
        pool[split].own := false;
        for j: 0..DESCRIPTORS-1 do
          if DESCRIPTORS - 1 - j > i & DESCRIPTORS - 1 - j < n then
            list[DESCRIPTORS - 1 - j + 1] := list[DESCRIPTORS - 1 - j];
          endif;
        endfor;
        list[i + 1] := split;
        n := n + 1;
        i := i + 1;
      else
        e.discard := true;
      endif;
      pool[list[i - (found ? 1 : 0)]].length := a - q.offset;
      pool[list[i - (found ? 1 : 0)]].mf := true;
    elsif q.offset < a then
      pool[list[i]].length := a - q.offset;
      pool[list[i]].mf := true;
    else
      pool[list[i]].offset := b;
      pool[list[i]].skip := q.skip + (b - q.offset);
      pool[list[i]].length := q.offset + q.length - b;
    endif;
    i := i + 1;
  endwhile;

  -- link the new fragment in offset order
  assert !descriptor_free[c.descriptor] "walk writes a free descriptor";
  pool[c.descriptor].offset := a;
  pool[c.descriptor].length := c.length;
  pool[c.descriptor].block := c.block;
  pool[c.descriptor].skip := 0;
  pool[c.descriptor].mf := c.mf;
  pool[c.descriptor].own := true;
  place := 0;
  for j: 0..DESCRIPTORS-1 do
    if j < n then
      if pool[list[j]].offset <= a then
        place := j + 1;
      endif;
    endif;
  endfor;
  for j: 0..DESCRIPTORS-1 do
    if DESCRIPTORS - 1 - j >= place & DESCRIPTORS - 1 - j < n then
      list[DESCRIPTORS - 1 - j + 1] := list[DESCRIPTORS - 1 - j];
    endif;
  endfor;
  list[place] := c.descriptor;
  n := n + 1;
  for j: 0..DESCRIPTORS-1 do
    if j + 1 < n then
      pool[list[j]].link := list[j + 1];
    endif;
  endfor;
  undefine pool[list[n - 1]].link;
  e.head := list[0];
  e.tail := list[n - 1];

  -- carry on over contiguous successors
  run := 0;
  complete := false;
  gap := false;
  for j: 0..DESCRIPTORS do
    if j < n then
      q := pool[list[j]];
      if q.length > 0 then
        if !complete & !gap & q.offset = run then
          run := q.offset + q.length;
          if !q.mf then
            complete := true;
          endif;
        elsif !complete then
          gap := true;
        endif;
      endif;
    endif;
  endfor;
  e.count := run;
  e.gap := gap;

  assert !result.full "walk result while the result port is full";
  result.full := true;
  result.way := c.way;
  result.entry := e;
  if complete then
    result.entry.valid := false;
    undefine r;
    r.in_order := false;
    r.head := e.head;
    r.tail := e.tail;
    r.bytes := run;
    r.discard := e.discard;
    r.expected := expected[c.way];
    if completion_count < READER_DEPTH & !hold_full then
      PushCompletion(r);
    else
      assert !hold_full "walk completion hold overflow";
      held := r;
      hold_full := true;
    endif;
  endif;
end;

rule "order command"
  command_count > 0
  & (commands[0].kind = WALK -> !result.full)
  & ((commands[0].kind = EVICT | commands[0].kind = DROP) -> (!writer_busy | writer_tag > commands[0].tag))
==>
var c: Command;
begin
  c := commands[0];
  assert c.kind = DROP | !evicted[c.entry.instance] "command for a context after its eviction";
  switch c.kind
  case APPEND:
    assert !descriptor_free[c.descriptor] "append writes a free descriptor";
    pool[c.descriptor].offset := c.offset;
    pool[c.descriptor].length := c.length;
    pool[c.descriptor].block := c.block;
    pool[c.descriptor].skip := 0;
    pool[c.descriptor].mf := c.mf;
    pool[c.descriptor].own := true;
    undefine pool[c.descriptor].link;
    if !(c.entry.count = 0 & !c.entry.gap) then
      assert !descriptor_free[c.entry.tail] "append links a free descriptor";
      pool[c.entry.tail].link := c.descriptor;
    endif;
  case WALK:
    Walk(c);
  case EVICT:
    evicted[c.entry.instance] := true;
    FreeList(c.entry);
  case DROP:
    FreeDescriptor(c.descriptor);
    FreeChain(c.block);
  endswitch;
  PopCommand();
endrule;

rule "order park"
  command_count > 1 & !park_full
  & (commands[0].kind = EVICT | commands[0].kind = DROP)
  & !(!writer_busy | writer_tag > commands[0].tag)
==>
begin
  parked := commands[0];
  park_full := true;
  if parked.kind = EVICT then
    assert !evicted[parked.entry.instance] "command for a context after its eviction";
    evicted[parked.entry.instance] := true;
  endif;
  PopCommand();
endrule;

rule "order parked command"
  park_full & (!writer_busy | writer_tag > parked.tag)
==>
begin
  switch parked.kind
  case EVICT:
    FreeList(parked.entry);
  case DROP:
    FreeDescriptor(parked.descriptor);
    FreeChain(parked.block);
  else
    error "parked command of another kind";
  endswitch;
  undefine parked;
  park_full := false;
endrule;

rule "held walk completion"
  hold_full & completion_count < READER_DEPTH
==>
begin
  PushCompletion(held);
  undefine held;
  hold_full := false;
endrule;

rule "context result write"
  result.full
==>
begin
  assert pending "result write to a set that is not pending";
  assert ways[result.way].valid & ways[result.way].key = result.entry.key "result write to a replaced way";
  if result.entry.valid then
    ways[result.way] := result.entry;
  else
    undefine ways[result.way];
    ways[result.way].valid := false;
    undefine expected[result.way];
  endif;
  pending := false;
  undefine result;
  result.full := false;
endrule;

-- reader: one descriptor a step

rule "reader start"
  !reader_busy & completion_count > 0
  & (completions[0].in_order -> done_index >= completions[0].prior)
==>
begin
  reader_job := completions[0];
  for i: 0..READER_DEPTH-2 do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
  reader_busy := true;
  reader_current := reader_job.head;
  reader_sending := !reader_job.discard;
  reader_sent := 0;
endrule;

procedure ReaderFreeAll();
var d: Descriptor;
var n: Descriptor;
var q: Piece;
var steps: 0..DESCRIPTORS;
begin
  d := reader_job.head;
  steps := 0;
  while true do
    if reader_job.in_order & d = reader_job.tail then
      q := reader_job.last_word;
    else
      q := pool[d];
    endif;
    if q.own then
      FreeChain(q.block);
    endif;
    if d = reader_job.tail then
      FreeDescriptor(d);
      return;
    endif;
    if reader_job.in_order & d = reader_job.old_tail then
      n := reader_job.tail;
    else
      n := q.link;
    endif;
    FreeDescriptor(d);
    steps := steps + 1;
    assert steps < DESCRIPTORS "reader list does not reach its tail";
    d := n;
  endwhile;
end;

rule "reader descriptor"
  reader_busy
  & !(writer_busy & writer_started & reader_current = reader_job.tail & reader_job.in_order
      & writer_first = reader_job.last_word.block)
  & !(writer_busy & writer_started & !reader_job.in_order
      & writer_first = pool[reader_current].block)
  & ((FREE_AFTER_APPEND & reader_job.in_order & reader_current = reader_job.tail)
     -> done_index > reader_job.prior)
==>
var d: Descriptor;
var q: Piece;
var b: Block;
var p: Count;
begin
  d := reader_current;
  assert !descriptor_free[d] "reader reads a free descriptor";
  if reader_job.in_order & d = reader_job.tail then
    q := reader_job.last_word;
  else
    q := pool[d];
  endif;

  if reader_sending & q.length > 0 then
    assert q.offset = reader_sent "pieces out of offset order";
    b := q.block;
    for u: 0..POSITIONS do
      if u < q.skip + q.length then
        assert !block_free[b] "reader reads a free block";
        if u >= q.skip then
          p := q.offset + (u - q.skip);
          assert buffer_position[b] = p "byte from the wrong position";
          assert buffer_tag[b] = reader_job.expected[p] "byte not the newest for its position";
        endif;
        if u + 1 < q.skip + q.length then
          assert next_block[b] != b "chain shorter than the piece";
          b := next_block[b];
        endif;
      endif;
    endfor;
    reader_sent := q.offset + q.length;
    if !q.mf then
      assert reader_sent = reader_job.bytes "frame length differs from the completion";
      reader_sending := false;
    endif;
  endif;

  if !FREE_CHAINS_AFTER_LIST then
    if q.own then
      FreeChain(q.block);
    endif;
  endif;

  if d = reader_job.tail then
    assert !reader_sending "list ends before the MF = 0 piece";
    if FREE_CHAINS_AFTER_LIST then
      ReaderFreeAll();
    else
      FreeDescriptor(d);
    endif;
    reader_busy := false;
    undefine reader_job;
    undefine reader_current;
    undefine reader_sending;
    undefine reader_sent;
  else
    if reader_job.in_order & d = reader_job.old_tail then
      reader_current := reader_job.tail;
    else
      reader_current := q.link;
    endif;
    if !FREE_CHAINS_AFTER_LIST then
      FreeDescriptor(d);
    endif;
  endif;
endrule;

-- reset in the middle of traffic

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for t: Tag do
    if t <= instances then
      evicted[t] := true;
    endif;
  endfor;
  ResetCore();
endrule;

-- end of traffic: nothing is owned

function Drained(): boolean;
begin
  return sent = FRAGMENTS & !writer_busy & header_count = 0 & command_count = 0
    & !park_full & !hold_full & !result.full & completion_count = 0 & !reader_busy & !pending
    & forall w: Way do !ways[w].valid endforall;
end;

rule "idle after the drain"
  Drained()
==>
begin
endrule;

invariant "no block leaked after the drain"
  Drained() -> (free_length = BLOCKS & free_count = BLOCKS
                & forall b: Block do block_free[b] endforall);

invariant "no descriptor leaked after the drain"
  Drained() -> forall d: Descriptor do descriptor_free[d] | (offer_valid & offer = d) endforall;

invariant "reserved blocks are on the block list"
  free_count <= free_length;

invariant "one context per key"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> ways[w1].key != ways[w2].key
  endforall endforall;
