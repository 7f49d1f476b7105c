-- Context pipeline, one rule firing per clock cycle
--
-- Left out to stay under five minutes: entry fields other than valid, key and
-- a 2-bit write version; the ordering engine's walk (a result returns 1 to 3
-- cycles after its compare cycle); the post-reset clearing; the header queue
-- behind the head; set-full refusal. Two sets, two ways, two keys per set.
-- The write version is 1 bit, so a stale read exactly two writes old is missed.

const
  SETS: 2;
  WAYS: 2;
  KEYS: 2;
  HEADER_SPACING: 4;
  WALK_LIMIT: 1;
  WAIT_LIMIT: 12;

  -- Rules the contracts leave open (Context protocol models, Rules the models needed); false is the text as written
  SCAN_DROPS_PENDING_SET: true;
  RESULT_AFTER_WRITEBACK: true;

  -- order of a waiting eviction write and a result write; both settings pass
  EVICTION_BEFORE_RESULT: true;

type
  Set: scalarset(SETS);
  Way: 0..WAYS-1;
  Key: scalarset(KEYS);
  Version: 0..1;
  Action: enum { APPEND, COMPLETE, WALK };
  Kind: enum { EMPTY, HEADER, SCAN };

  Value: record
    valid: boolean;
    key: Key;
    version: Version;
  end;

  Row: array [Way] of Value;

  Operation: record
    kind: Kind;
    set: Set;
    key: Key;
    action: Action;
    evict: 0..WAYS;
    data: Row;
    writes: boolean;
    way: Way;
    value: Value;
  end;

  Walk: record
    open: boolean;
    way: Way;
    value: Value;
    age: 0..WALK_LIMIT;
  end;

var
  macro: array [Set] of Row;
  shadow: array [Set] of Row;
  pending: array [Set] of boolean;

  head_valid: boolean;
  head: Operation;
  head_wait: 0..WAIT_LIMIT;
  since_header: 0..HEADER_SPACING;

  compare_stage: Operation;
  update_stage: Operation;
  writeback_stage: Operation;
  eviction: Operation;

  walks: array [Set] of Walk;
  result_valid: boolean;
  result_set: Set;

  sweep: Set;

-- common procedures

procedure Empty(var op: Operation);
begin
  undefine op;
  op.kind := EMPTY;
end;

function Next(v: Version): Version;
begin
  return 1 - v;
end;

procedure Forward(var data: Row; s: Set; op: Operation);
begin
  if op.kind != EMPTY & op.writes & op.set = s then
    data[op.way] := op.value;
  endif;
end;

startstate
begin
  for s: Set do
    for w: Way do
      macro[s][w].valid := false;
      undefine macro[s][w].key;
      macro[s][w].version := 0;
    endfor;
    pending[s] := false;
    undefine walks[s];
    walks[s].open := false;
  endfor;
  shadow := macro;
  head_valid := false;
  undefine head;
  head_wait := 0;
  since_header := HEADER_SPACING;
  Empty(compare_stage);
  Empty(update_stage);
  Empty(writeback_stage);
  Empty(eviction);
  result_valid := false;
  undefine result_set;
  for t: Set do
    sweep := t;
  endfor;
end;

-- one cycle; the rulesets are the inputs of the cycle

ruleset arrive: boolean; arrive_set: Set; arrive_key: Key; arrive_action: Action;
        scan: boolean; expire: 0..WAYS; ready: boolean do
  -- inputs that the cycle ignores are pinned so that each cycle fires once per distinct input
  rule "cycle"
    (arrive | (arrive_action = APPEND & forall t: Set do arrive_set = t | sweep = t endforall))
    & (scan | expire = 0)
    & (ready -> exists t: Set do walks[t].open endexists)
  ==>
  var operations: 0..4;
  var header_read: boolean;
  var result_write: boolean;
  var eviction_write: boolean;
  var scan_read: boolean;
  var data: Row;
  var op: Operation;
  var hit: 0..WAYS;
  var free: 0..WAYS;
  var s: Set;
  var other: Set;
  begin
    -- context port: reserved write-back first, then the header read, then the cycles left
    operations := 0;
    if writeback_stage.kind != EMPTY & writeback_stage.writes then
      operations := operations + 1;
    endif;

    header_read := head_valid & since_header >= HEADER_SPACING & !pending[head.set];
    if header_read then
      operations := operations + 1;
    endif;

    result_write := false;
    eviction_write := false;
    if operations = 0 then
      if eviction.kind != EMPTY & (EVICTION_BEFORE_RESULT | !result_valid) then
        eviction_write := true;
      elsif result_valid then
        result_write := true;
      endif;
    endif;
    if result_write | eviction_write then
      operations := operations + 1;
    endif;

    scan_read := scan & operations = 0 & !pending[sweep] & eviction.kind = EMPTY
      & compare_stage.kind != SCAN & update_stage.kind != SCAN;
    if scan_read then
      operations := operations + 1;
    endif;

    assert operations <= 1 "two operations on the context port in one cycle";

    -- compare: read data with every write still in flight forwarded
    if compare_stage.kind != EMPTY then
      s := compare_stage.set;
      data := compare_stage.data;
      if eviction.kind != EMPTY then
        Forward(data, s, eviction);
      endif;
      if result_valid & result_set = s then
        data[walks[s].way] := walks[s].value;
      endif;
      Forward(data, s, writeback_stage);
      Forward(data, s, update_stage);
      for w: Way do
        assert data[w].valid = shadow[s][w].valid & data[w].version = shadow[s][w].version
          & (data[w].valid -> data[w].key = shadow[s][w].key)
          "compare sees a value other than the last one written to its set";
      endfor;

      if compare_stage.kind = HEADER then
        hit := WAYS;
        free := WAYS;
        for w: Way do
          if data[w].valid & data[w].key = compare_stage.key then
            hit := w;
          endif;
          if !data[w].valid & free = WAYS then
            free := w;
          endif;
        endfor;
        if hit = WAYS then
          hit := free;
        endif;
        if hit = WAYS then
          -- set full: the fragment is refused and the entry is left alone
          compare_stage.writes := false;
        else
          compare_stage.writes := true;
          compare_stage.way := hit;
          compare_stage.value.valid := compare_stage.action != COMPLETE;
          compare_stage.value.key := compare_stage.key;
          if compare_stage.action = COMPLETE then
            undefine compare_stage.value.key;
          endif;
          compare_stage.value.version := Next(data[hit].version);
          shadow[s][hit] := compare_stage.value;
          if compare_stage.action = WALK then
            assert !walks[s].open "second walk on one set";
            pending[s] := true;
            walks[s].open := true;
            walks[s].way := hit;
            walks[s].value.valid := true;
            walks[s].value.key := compare_stage.key;
            walks[s].value.version := Next(compare_stage.value.version);
            walks[s].age := 0;
          endif;
        endif;
      else
        compare_stage.writes := false;
        if compare_stage.evict != WAYS & !(SCAN_DROPS_PENDING_SET & pending[s]) then
          if data[compare_stage.evict].valid then
            compare_stage.writes := true;
            compare_stage.way := compare_stage.evict;
            compare_stage.value.valid := false;
            undefine compare_stage.value.key;
            compare_stage.value.version := Next(data[compare_stage.evict].version);
            shadow[s][compare_stage.evict] := compare_stage.value;
          endif;
        endif;
      endif;
    endif;

    -- macro writes of this cycle
    if writeback_stage.kind != EMPTY & writeback_stage.writes then
      macro[writeback_stage.set][writeback_stage.way] := writeback_stage.value;
    endif;
    if eviction_write then
      macro[eviction.set][eviction.way] := eviction.value;
      Empty(eviction);
    endif;
    if result_write then
      s := result_set;
      assert Next(shadow[s][walks[s].way].version) = walks[s].value.version
        "walk result overwrites a newer entry";
      macro[s][walks[s].way] := walks[s].value;
      shadow[s][walks[s].way] := walks[s].value;
      pending[s] := false;
      walks[s].open := false;
      undefine walks[s].way;
      undefine walks[s].value;
      undefine walks[s].age;
      result_valid := false;
      undefine result_set;
    endif;

    -- advance the stages; a scanner eviction leaves for the eviction register
    if update_stage.kind = SCAN then
      if update_stage.writes then
        assert eviction.kind = EMPTY "second eviction while one waits";
        eviction := update_stage;
      endif;
      Empty(writeback_stage);
    else
      writeback_stage := update_stage;
    endif;
    -- fields that the later stages do not use are dropped to keep the state small
    update_stage := compare_stage;
    if update_stage.kind != EMPTY then
      undefine update_stage.data;
      undefine update_stage.key;
      undefine update_stage.action;
      undefine update_stage.evict;
      if !update_stage.writes then
        undefine update_stage.way;
        undefine update_stage.value;
      endif;
    endif;
    Empty(compare_stage);

    if header_read then
      -- read data arrives at the compare stage in the next cycle
      compare_stage := head;
      compare_stage.data := macro[head.set];
      head_valid := false;
      undefine head;
      head_wait := 0;
      since_header := 1;
    elsif since_header < HEADER_SPACING then
      since_header := since_header + 1;
    endif;

    if scan_read then
      compare_stage.kind := SCAN;
      compare_stage.set := sweep;
      compare_stage.evict := expire;
      compare_stage.data := macro[sweep];
      -- two sets: the sweep alternates
      for t: Set do
        if t != sweep then
          other := t;
        endif;
      endfor;
      sweep := other;
    endif;

    -- ordering engine: a walk result comes back within WALK_LIMIT cycles
    if !result_valid then
      for t: Set do
        if !result_valid & walks[t].open & (ready | walks[t].age = WALK_LIMIT)
           & !(RESULT_AFTER_WRITEBACK & update_stage.kind = HEADER & update_stage.set = t) then
          result_valid := true;
          result_set := t;
        endif;
      endfor;
    endif;
    for t: Set do
      if walks[t].open & walks[t].age < WALK_LIMIT then
        walks[t].age := walks[t].age + 1;
      endif;
    endfor;

    -- next header at the pipeline head
    if head_valid then
      assert head_wait < WAIT_LIMIT "header waits at the pipeline head";
      head_wait := head_wait + 1;
    elsif arrive then
      head_valid := true;
      head.kind := HEADER;
      head.set := arrive_set;
      head.key := arrive_key;
      head.action := arrive_action;
      head.evict := WAYS;
      head_wait := 0;
    endif;
  endrule;
endruleset;
