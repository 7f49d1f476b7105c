-- Context pipeline, one rule firing per clock cycle
--
-- Left out to stay under five minutes: entry fields other than valid, key and
-- a 1-bit write version; the walk itself (its result rises 2 to 4 cycles after
-- the walk starts); the post-reset clearing; set-full refusal; the reader-queue
-- and command-queue stalls and the stall while a walk completion is held; the
-- scanner's wait for its eviction command; the fragment-in-write record.
-- Two sets, two ways, two keys per set, two queue slots (the RTL has four) and
-- the RTL's four walk places. Two sets start at most two walks; a header read
-- on its set's walk result while a walk of the other set is open opens a
-- third. This size does not count the oldest slot's wait. model.mk also runs
-- three queue slots with walks of 0 or 1 cycles; one walk place with results
-- 2 to 5 cycles after the start; and results 2 to 5 cycles after the start
-- with the wait count, on the valid bits alone (VALUE_CHECKS false).
-- The write version is 1 bit, so a stale read exactly two writes old is missed.
-- A header of a pending set issues in the cycle at whose end the oldest
-- walk, of its set, offers a result that completes no datagram, or while
-- that result is offered; the compare stage forwards that result, which is
-- written before the header's write-back. The header then leaves the queue
-- up to 3 cycles before the wait for the result write would let it go, and
-- the slot behind it is the oldest from then on, while the result writes of
-- the walks that slot waits for come no sooner: with results up to 5 cycles
-- after the walk start (ctx_pipeline_wait) an oldest slot can wait 18
-- cycles, against 15 with the wait for the result write (FORWARD_RESULT
-- false).

const
  SETS: 2;
  WAYS: 2;
  KEYS: 2;
  QUEUE_SLOTS: 2;
  WALK_SLOTS: 4;
  HEADER_SPACING: 4;
  ARRIVAL_SPACING: 3;
  RESULT_EARLIEST: 2;
  RESULT_LIMIT: 4;
  WAIT_LIMIT: 19;

  -- Checks that a size makes. Keys and versions steer no rule: they feed
  -- only the value checks, and the valid bits alone decide each cycle's
  -- inputs and issue. VALUE_CHECKS false holds keys and versions at 0 and
  -- leaves the key check out (the valid bits are still checked); the
  -- pipeline's cycles are those of the full model. WAIT_CHECK counts the
  -- oldest slot's wait against WAIT_LIMIT; the count multiplies the state
  -- space, so each size counts it only where model.mk sets it.
  VALUE_CHECKS: true;
  WAIT_CHECK: false;

  -- Rules the contracts leave open (Context protocol models, Rules the models needed); false is the text as written
  SCAN_KEEPS_WRITTEN_WAY: true;
  RESULT_AFTER_WRITEBACK: true;

  -- order of a waiting eviction write and a result write; both settings pass
  EVICTION_BEFORE_RESULT: true;

  -- a header of a pending set issues in the cycle before its walk's result
  -- is offered, if that result completes no datagram, and the compare stage
  -- forwards the result; false is the wait for the result write
  FORWARD_RESULT: true;

type
  Set: scalarset(SETS);
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Target: 0..WAYS;
  Choice: 0..4*WAYS;
  Version: 0..1;
  Slot: 0..QUEUE_SLOTS-1;
  Action: enum { APPEND, COMPLETE, WALK, WALK_COMPLETE };
  Kind: enum { EMPTY, HEADER, SCAN };

  Value: record
    valid: boolean;
    key: Key;
    version: Version;
  end;

  Row: array [Way] of Value;

  Header: record
    set: Set;
    mf: boolean;
    -- open walks, from the oldest, that were opened by older headers
    need: 0..WALK_SLOTS;
  end;

  Stage: record
    kind: Kind;
    set: Set;
    mf: boolean;
    -- queue slots at and behind this index arrived after the header
    younger: 0..QUEUE_SLOTS;
    walk: boolean;
    writes: boolean;
    way: Way;
    value: Value;
  end;

  Eviction: record
    full: boolean;
    set: Set;
    evict: array [Way] of boolean;
    value: Row;
  end;

  Walk: record
    set: Set;
    way: Way;
    value: Value;
    -- the set is pending from the end of the walk header's update cycle
    started: boolean;
    -- a header at compare took the result forwarded
    forwarded: boolean;
  end;

var
  macro: array [Set] of Row;
  shadow: array [Set] of Row;

  queue: array [Slot] of Header;
  queue_count: 0..QUEUE_SLOTS;
  since_header: 0..HEADER_SPACING;
  since_arrival: 0..ARRIVAL_SPACING;
  oldest_wait: 0..WAIT_LIMIT;

  compare_stage: Stage;
  update_stage: Stage;
  writeback_stage: Stage;
  eviction: Eviction;

  walks: array [0..WALK_SLOTS-1] of Walk;
  walk_count: 0..WALK_SLOTS;
  result_valid: boolean;
  result_age: 0..RESULT_LIMIT;

-- common procedures

procedure Empty(var stage: Stage);
begin
  undefine stage;
  stage.kind := EMPTY;
end;

function Next(v: Version): Version;
begin
  if !VALUE_CHECKS then
    return 0;
  endif;
  return 1 - v;
end;

function Pending(s: Set): boolean;
begin
  for i: 0..WALK_SLOTS-1 do
    if i < walk_count then
      if walks[i].set = s & walks[i].started then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the oldest walk's result may rise at the end of this cycle
function ResultMay(): boolean;
begin
  if result_valid | walk_count = 0 then
    return false;
  endif;
  return walks[0].started | !RESULT_AFTER_WRITEBACK;
end;

-- the oldest walk's result rises at the end of this cycle (or_next); the
-- inputs of the cycle (ReadyOk) allow a rise only where ResultMay holds at
-- its start, and nothing in the cycle changes that
function Rises(ready: boolean): boolean;
begin
  return ResultMay() & (ready | result_age = RESULT_LIMIT);
end;

-- a slot may go when its set is not pending, or, as the oldest slot, is
-- pending on the oldest walk whose result, completing no datagram, rises at
-- the end of the cycle or is offered; no older slot holds its set; it passes
-- older slots only with MF set; and with MF clear every walk of an older
-- header has written its result, or the one left is the oldest walk, its
-- result rising at the end of the cycle or offered, and completing no
-- datagram. A slot that passes an older one waits for the result write, so
-- that the older slot, free at that write, goes first. A header read on an
-- offered result holds its write back by the read's cycle.
function Eligible(i: Slot; ready: boolean): boolean;
begin
  if i >= queue_count then
    return false;
  endif;
  if Pending(queue[i].set) then
    if !FORWARD_RESULT | i > 0 | !(Rises(ready) | result_valid) | walks[0].set != queue[i].set
       | !walks[0].value.valid then
      return false;
    endif;
  endif;
  for j: Slot do
    if j < i then
      if queue[j].set = queue[i].set then
        return false;
      endif;
    endif;
  endfor;
  if i > 0 & !queue[i].mf then
    return false;
  endif;
  if !queue[i].mf & queue[i].need > 0 then
    if !FORWARD_RESULT | queue[i].need > 1 | !(Rises(ready) | result_valid) | !walks[0].value.valid then
      return false;
    endif;
  endif;
  return true;
end;

-- oldest slot that may go, or QUEUE_SLOTS for none; the spacing and the walk limit hold every slot
function Pick(ready: boolean): 0..QUEUE_SLOTS;
begin
  if since_header < HEADER_SPACING | walk_count >= WALK_SLOTS then
    return QUEUE_SLOTS;
  endif;
  for i: Slot do
    if Eligible(i, ready) then
      return i;
    endif;
  endfor;
  return QUEUE_SLOTS;
end;

-- a way that a header in update or write-back writes
function Kept(s: Set; w: Way): boolean;
begin
  if !SCAN_KEEPS_WRITTEN_WAY then
    return false;
  endif;
  if update_stage.kind = HEADER & update_stage.writes & update_stage.set = s & update_stage.way = w then
    return true;
  endif;
  if writeback_stage.kind = HEADER & writeback_stage.writes & writeback_stage.set = s & writeback_stage.way = w then
    return true;
  endif;
  return false;
end;

-- the port slot left to the scanner after write-back, header, eviction and result
function ScanSlot(ready: boolean): boolean;
begin
  return writeback_stage.kind = EMPTY & Pick(ready) = QUEUE_SLOTS & !eviction.full & !result_valid
    & compare_stage.kind != SCAN;
end;

-- the oldest walk's result is offered and not yet written, for set s
function ResultHeld(s: Set): boolean;
begin
  return result_valid & walk_count > 0 & walks[0].set = s;
end;

-- read data of the header at compare, with the eviction register forwarded,
-- then the offered walk result of its set, which is written after the
-- eviction; these are the writes that the compare stage forwards
function HeaderData(): Row;
var data: Row;
begin
  data := macro[compare_stage.set];
  if eviction.full & eviction.set = compare_stage.set then
    for v: Way do
      if eviction.evict[v] then
        data[v] := eviction.value[v];
      endif;
    endfor;
  endif;
  if FORWARD_RESULT & ResultHeld(compare_stage.set) then
    data[walks[0].way] := walks[0].value;
  endif;
  return data;
end;

function FreeWay(data: Row): Target;
begin
  for v: Way do
    if !data[v].valid then
      return v;
    endif;
  endfor;
  return WAYS;
end;

-- lowest key that no valid way of the set holds
function NewKey(data: Row): Key;
var used: boolean;
begin
  if !VALUE_CHECKS then
    return 0;
  endif;
  for k: Key do
    used := false;
    for v: Way do
      if data[v].valid then
        if data[v].key = k then
          used := true;
        endif;
      endif;
    endfor;
    if !used then
      return k;
    endif;
  endfor;
  error "no key left for a new context";
end;

-- one cycle

procedure Cycle(arrive: boolean; arrival: Header; scan: boolean; scan_set: Set;
                target: Target; action: Action; expire: 0..3; ready: boolean);
var
  operations: 0..4;
  pick: 0..QUEUE_SLOTS;
  header_read: boolean;
  result_write: boolean;
  eviction_write: boolean;
  scan_read: boolean;
  data: Row;
  hit: Way;
  key: Key;
  s: Set;
  w: Way;
  found: 0..WALK_SLOTS;
  loaded: boolean;
  issued: Stage;
begin
  -- context port: the write-back slot is reserved, then the header read, then the cycles left
  operations := 0;
  if writeback_stage.kind != EMPTY then
    operations := operations + 1;
  endif;

  pick := Pick(ready);
  header_read := pick < QUEUE_SLOTS;
  -- reached only with two walk places or more
  cover "header passes an older header of a pending set" WALK_SLOTS = 1
    | (header_read & pick > 0 & Pending(queue[0].set));
  -- reached only with two walk places or more, since no header is read
  -- while every place is held, and with results 2 cycles or more after the
  -- walk starts: a result of 0 or 1 cycles rises before the next header may
  -- be read
  cover "header of a pending set issues on its walk's result rising"
    !FORWARD_RESULT | WALK_SLOTS = 1 | RESULT_LIMIT < 2 | (header_read & Pending(queue[pick].set));
  cover "header with MF clear issues on an older walk's result rising"
    !FORWARD_RESULT | WALK_SLOTS = 1 | RESULT_LIMIT < 2 | (header_read & !queue[pick].mf & queue[pick].need > 0);
  -- reached only with two walk places or more: the result of an open walk
  -- is offered while a header is read
  cover "header of a pending set issues on its walk's offered result"
    !FORWARD_RESULT | WALK_SLOTS = 1 | (header_read & Pending(queue[pick].set) & result_valid);
  cover "header with MF clear issues on an older walk's offered result"
    !FORWARD_RESULT | WALK_SLOTS = 1 | (header_read & !queue[pick].mf & queue[pick].need > 0 & result_valid);
  cover "header issues while a walk of another set is open" WALK_SLOTS = 1 | (header_read & walk_count > 0);
  -- reached only with two walk places or more and walks of 4 cycles or more
  cover "two walks started" WALK_SLOTS = 1 | RESULT_LIMIT < 4
    | (walk_count > 1 & walks[0].started & walks[1].started);
  cover "header with MF clear waits for an older walk" queue_count > 0 & !queue[0].mf & queue[0].need > 0
    & !Pending(queue[0].set) & !(header_read & pick = 0);
  cover "scanner evicts a way" compare_stage.kind = SCAN & expire != 0;
  -- reached only with fewer walk places than sets
  cover "header waits for a walk place" WALK_SLOTS >= SETS
    | (since_header >= HEADER_SPACING & walk_count = WALK_SLOTS & exists i: Slot do Eligible(i, ready) endexists);
  if header_read then
    operations := operations + 1;
  endif;

  result_write := false;
  eviction_write := false;
  if !header_read & writeback_stage.kind = EMPTY then
    if eviction.full & (EVICTION_BEFORE_RESULT | !result_valid) then
      eviction_write := true;
    elsif result_valid then
      result_write := true;
    endif;
  endif;
  if result_write | eviction_write then
    operations := operations + 1;
  endif;

  scan_read := scan;
  if scan_read then
    assert ScanSlot(ready) & !Pending(scan_set) "scanner read without a free slot";
    operations := operations + 1;
  endif;

  assert operations <= 1 "two operations on the context port in one cycle";

  -- compare; the read data is the macro as it stands, since the port's operation in the read cycle was the read
  if compare_stage.kind = HEADER then
    s := compare_stage.set;
    data := HeaderData();
    -- an offered result that this header takes forwarded is the set's
    -- last value from here on; its write follows in the next two cycles
    if ResultHeld(s) & !walks[0].forwarded then
      assert Next(shadow[s][walks[0].way].version) = walks[0].value.version
        "walk result overwrites a newer entry";
      shadow[s][walks[0].way] := walks[0].value;
      walks[0].forwarded := true;
    endif;
    for v: Way do
      assert data[v].valid = shadow[s][v].valid & data[v].version = shadow[s][v].version
        & (data[v].valid -> data[v].key = shadow[s][v].key)
        "compare sees a value other than the last one written to its set";
    endfor;

    -- the header's key hits the target way, or creates its context in the first free way
    if target < WAYS then
      hit := target;
      key := data[hit].key;
    else
      hit := FreeWay(data);
      key := NewKey(data);
    endif;

    compare_stage.writes := true;
    compare_stage.way := hit;
    compare_stage.value.valid := action != COMPLETE;
    compare_stage.value.key := key;
    if action = COMPLETE then
      undefine compare_stage.value.key;
    endif;
    compare_stage.value.version := Next(data[hit].version);
    shadow[s][hit] := compare_stage.value;

    compare_stage.walk := action = WALK | action = WALK_COMPLETE;
    if compare_stage.walk then
      -- the set's open walk, if any, has its result offered, written before this one starts
      for i: 0..WALK_SLOTS-1 do
        if i < walk_count then
          assert walks[i].set != s | (i = 0 & ResultHeld(s)) "second walk on one set";
        endif;
      endfor;
      assert walk_count < WALK_SLOTS "walk opened with no place free";
      walks[walk_count].set := s;
      walks[walk_count].way := hit;
      walks[walk_count].value.valid := action = WALK;
      walks[walk_count].value.key := key;
      if action = WALK_COMPLETE then
        undefine walks[walk_count].value.key;
      endif;
      walks[walk_count].value.version := Next(compare_stage.value.version);
      walks[walk_count].started := false;
      walks[walk_count].forwarded := false;
      walk_count := walk_count + 1;
      -- reached only with three walk places or more and results 2 cycles or
      -- more after the walk start: a header read on its set's walk result
      -- while a walk of the other set is open opens a third walk; with
      -- results of 0 or 1 cycles the 3-slot size does not reach it
      cover "third walk opened" !FORWARD_RESULT | WALK_SLOTS < 3 | RESULT_LIMIT < 2 | walk_count = 3;
    endif;
  endif;

  if compare_stage.kind = SCAN then
    s := compare_stage.set;
    data := macro[s];
    loaded := false;
    for v: Way do
      if !Kept(s, v) then
        assert data[v].valid = shadow[s][v].valid & data[v].version = shadow[s][v].version
          & (data[v].valid -> data[v].key = shadow[s][v].key)
          "scanner sees a value other than the last one written to its set";
      endif;
      if expire / (v + 1) % 2 = 1 then
        assert data[v].valid & !Kept(s, v) "expiry input on a way that cannot expire";
        if !loaded then
          assert !eviction.full "second eviction while one waits";
          undefine eviction;
          eviction.full := true;
          eviction.set := s;
          for u: Way do
            eviction.evict[u] := false;
          endfor;
          loaded := true;
        endif;
        eviction.evict[v] := true;
        eviction.value[v].valid := false;
        eviction.value[v].version := Next(data[v].version);
        shadow[s][v] := eviction.value[v];
      endif;
    endfor;
  endif;

  -- macro writes of this cycle
  if writeback_stage.kind = HEADER then
    assert !ResultHeld(writeback_stage.set) "header write-back before its set's walk result write";
    macro[writeback_stage.set][writeback_stage.way] := writeback_stage.value;
  endif;
  if eviction_write then
    for v: Way do
      if eviction.evict[v] then
        macro[eviction.set][v] := eviction.value[v];
      endif;
    endfor;
    undefine eviction;
    eviction.full := false;
  endif;
  if result_write then
    -- results come back in walk order
    cover "result written with a walk of another set open" WALK_SLOTS = 1 | walk_count > 1;
    s := walks[0].set;
    w := walks[0].way;
    macro[s][w] := walks[0].value;
    -- a result that a header took forwarded is in the shadow already
    if !walks[0].forwarded then
      assert Next(shadow[s][w].version) = walks[0].value.version
        "walk result overwrites a newer entry";
      shadow[s][w] := walks[0].value;
    endif;
    for i: 0..WALK_SLOTS-1 do
      if i + 1 < WALK_SLOTS then
        walks[i] := walks[i + 1];
      endif;
    endfor;
    undefine walks[WALK_SLOTS - 1];
    walk_count := walk_count - 1;
    for j: Slot do
      if j < queue_count & !queue[j].mf then
        if queue[j].need > 0 then
          queue[j].need := queue[j].need - 1;
        endif;
      endif;
    endfor;
    result_valid := false;
    result_age := 0;
  endif;

  -- advance the stages
  if update_stage.kind = HEADER & update_stage.walk then
    -- the walk starts: its set is pending, and every younger slot waits for it
    found := WALK_SLOTS;
    for i: 0..WALK_SLOTS-1 do
      if i < walk_count then
        if walks[i].set = update_stage.set then
          found := i;
        endif;
      endif;
    endfor;
    if found < WALK_SLOTS then
      for i: 0..WALK_SLOTS-1 do
        if i < walk_count & i != found then
          assert walks[i].set != update_stage.set "walk starts before its set's older walk has written its result";
        endif;
      endfor;
      walks[found].started := true;
      for j: Slot do
        if j < queue_count & j >= update_stage.younger & !queue[j].mf then
          queue[j].need := found + 1;
        endif;
      endfor;
    endif;
  endif;
  writeback_stage := update_stage;
  if writeback_stage.kind = HEADER then
    undefine writeback_stage.younger;
    undefine writeback_stage.walk;
  endif;

  -- fields that the later stages do not use are dropped to keep the state small
  if compare_stage.kind = HEADER then
    update_stage := compare_stage;
    undefine update_stage.mf;
    if !update_stage.walk then
      undefine update_stage.younger;
    endif;
  else
    Empty(update_stage);
  endif;
  Empty(compare_stage);

  -- read issue; the data reaches the compare stage in the next cycle
  if header_read then
    issued.kind := HEADER;
    issued.set := queue[pick].set;
    issued.mf := queue[pick].mf;
    issued.younger := pick;
    compare_stage := issued;
    for j: Slot do
      if j >= pick & j < QUEUE_SLOTS - 1 then
        queue[j] := queue[j + 1];
      endif;
    endfor;
    undefine queue[QUEUE_SLOTS - 1];
    queue_count := queue_count - 1;
    if pick = 0 then
      oldest_wait := 0;
    endif;
    since_header := 1;
  elsif since_header < HEADER_SPACING then
    since_header := since_header + 1;
  endif;

  if scan_read then
    compare_stage.kind := SCAN;
    compare_stage.set := scan_set;
  endif;

  -- ordering engine: the oldest walk's result rises within RESULT_LIMIT cycles once it may
  if ResultMay() then
    if ready | result_age = RESULT_LIMIT then
      result_valid := true;
      result_age := 0;
    else
      result_age := result_age + 1;
    endif;
  endif;

  -- the oldest header in the queue
  if WAIT_CHECK & queue_count > 0 & !(header_read & pick = 0) then
    assert oldest_wait < WAIT_LIMIT "header waits as the oldest in the queue";
    oldest_wait := oldest_wait + 1;
  endif;

  -- next header from the writer; a frame is at least 3 beats long
  if arrive then
    queue[queue_count] := arrival;
    if arrival.mf then
      undefine queue[queue_count].need;
    else
      queue[queue_count].need := walk_count;
    endif;
    if queue_count = 0 then
      oldest_wait := 0;
    endif;
    queue_count := queue_count + 1;
    since_arrival := 1;
  elsif since_arrival < ARRIVAL_SPACING then
    since_arrival := since_arrival + 1;
  endif;
end;

-- no context is held twice
invariant "key valid in both ways of a set"
  !VALUE_CHECKS | forall s: Set do
    !(macro[s][0].valid & macro[s][1].valid & macro[s][0].key = macro[s][1].key)
    & !(shadow[s][0].valid & shadow[s][1].valid & shadow[s][0].key = shadow[s][1].key)
  endforall;

startstate
begin
  for s: Set do
    for w: Way do
      macro[s][w].valid := false;
      undefine macro[s][w].key;
      macro[s][w].version := 0;
    endfor;
  endfor;
  shadow := macro;
  undefine queue;
  queue_count := 0;
  since_header := HEADER_SPACING;
  since_arrival := ARRIVAL_SPACING;
  oldest_wait := 0;
  Empty(compare_stage);
  Empty(update_stage);
  Empty(writeback_stage);
  undefine eviction;
  eviction.full := false;
  undefine walks;
  walk_count := 0;
  result_valid := false;
  result_age := 0;
end;

-- inputs of the cycle; an input that the cycle does not use is pinned, so
-- that each cycle fires once per distinct input

function ExpireOk(expire: 0..3): boolean;
begin
  for v: Way do
    if expire / (v + 1) % 2 = 1 then
      if !macro[compare_stage.set][v].valid | Kept(compare_stage.set, v) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- As the contract text was written, a walk's result may rise at the end of
-- its compare cycle, before the input of this cycle sees the walk open.
function ReadyOk(ready: boolean): boolean;
begin
  if !RESULT_AFTER_WRITEBACK & compare_stage.kind = HEADER & walk_count = 0 then
    return true;
  endif;
  return !ready | (result_age < RESULT_LIMIT & ResultMay() & (result_age >= RESULT_EARLIEST | !walks[0].started));
end;

function TargetOf(choice: Choice): Target;
begin
  if compare_stage.kind != HEADER | choice = 0 then
    return WAYS;
  endif;
  return (choice - 1) / 4;
end;

function ActionOf(choice: Choice): Action;
var n: 0..3;
begin
  if compare_stage.kind != HEADER | choice = 0 then
    return APPEND;
  endif;
  n := (choice - 1) % 4;
  switch n
    case 0: return APPEND;
    case 1: return COMPLETE;
    case 2: return WALK;
  else
    return WALK_COMPLETE;
  endswitch;
end;

function ExpireOf(choice: Choice): 0..3;
begin
  if compare_stage.kind != SCAN then
    return 0;
  endif;
  return choice;
end;

-- The stage at compare takes one input: for a header, the way its key hits
-- (or WAYS for a new context) and its action; for a scanner visit, the ways
-- that have expired (bit w for way w). Choice 0 is also the idle input.
function ChoiceOk(choice: Choice): boolean;
var data: Row;
begin
  if compare_stage.kind = EMPTY then
    return choice = 0;
  endif;
  if compare_stage.kind = SCAN then
    if choice >= 4 then
      return false;
    endif;
    return ExpireOk(choice);
  endif;
  if choice = 0 then
    return FreeWay(HeaderData()) < WAYS;
  endif;
  data := HeaderData();
  return data[(choice - 1) / 4].valid & (ActionOf(choice) = COMPLETE -> !compare_stage.mf);
end;

function ArrivalOk(): boolean;
begin
  return queue_count < QUEUE_SLOTS & since_arrival >= ARRIVAL_SPACING;
end;

ruleset arrive_set: Set; arrive_mf: boolean; scan_set: Set; choice: Choice; ready: boolean do
  rule "header and scanner read"
    ReadyOk(ready) & ChoiceOk(choice) & ArrivalOk() & ScanSlot(ready) & !Pending(scan_set)
  ==>
  var arrival: Header;
  begin
    undefine arrival;
    arrival.set := arrive_set;
    arrival.mf := arrive_mf;
    Cycle(true, arrival, true, scan_set, TargetOf(choice), ActionOf(choice), ExpireOf(choice), ready);
  endrule;
endruleset;

ruleset arrive_set: Set; arrive_mf: boolean; choice: Choice; ready: boolean do
  rule "header"
    ReadyOk(ready) & ChoiceOk(choice) & ArrivalOk()
  ==>
  var arrival: Header;
  var none: Set;
  begin
    undefine arrival;
    undefine none;
    arrival.set := arrive_set;
    arrival.mf := arrive_mf;
    Cycle(true, arrival, false, none, TargetOf(choice), ActionOf(choice), ExpireOf(choice), ready);
  endrule;
endruleset;

ruleset scan_set: Set; choice: Choice; ready: boolean do
  rule "scanner read"
    ReadyOk(ready) & ChoiceOk(choice) & ScanSlot(ready) & !Pending(scan_set)
  ==>
  var arrival: Header;
  begin
    undefine arrival;
    Cycle(false, arrival, true, scan_set, TargetOf(choice), ActionOf(choice), ExpireOf(choice), ready);
  endrule;
endruleset;

ruleset choice: Choice; ready: boolean do
  rule "no input"
    ReadyOk(ready) & ChoiceOk(choice)
  ==>
  var arrival: Header;
  var none: Set;
  begin
    undefine arrival;
    undefine none;
    Cycle(false, arrival, false, none, TargetOf(choice), ActionOf(choice), ExpireOf(choice), ready);
  endrule;
endruleset;
