-- Miss, fill and wake protocol between the slices and the top, one message at a time

const
  SLICES: 2;
  CONTEXTS: 2;
  KEYS: 2;
  ENTRIES: 2;
  BODIES: 2;
  MISS_FIFO_DEPTH: 1;

type
  slice_t: scalarset(SLICES);
  context_t: scalarset(CONTEXTS);
  key_t: 0..KEYS-1;
  entry_t: 0..ENTRIES-1;
  -- Word 0 is a response with the absent bit set
  word_t: 0..BODIES;
  mask_t: array [slice_t] of boolean;

  phase_t: enum { IDLE, PARKED };
  walk_context_t: record
    phase: phase_t;
    key: key_t;
    pending: boolean;
  end;

  cell_t: record
    key: key_t;
    word: word_t;
  end;

  miss_fifo_t: record
    count: 0..MISS_FIFO_DEPTH;
    key: array [0..MISS_FIFO_DEPTH-1] of key_t;
  end;

  entry_state_t: enum { TO_SEND, SENT };
  entry_rec_t: record
    valid: boolean;
    key: key_t;
    mask: mask_t;
    state: entry_state_t;
  end;

  broadcast_t: record
    valid: boolean;
    cell: cell_t;
    mask: mask_t;
  end;

  fill_buffer_t: record
    valid: boolean;
    matched: boolean;
    cell: cell_t;
  end;

  slice_rec_t: record
    context: array [context_t] of walk_context_t;
    sweeping: boolean;
    cache: array [key_t] of word_t;
    miss_fifo: miss_fifo_t;
    fill_buffer: fill_buffer_t;
  end;

var
  slice: array [slice_t] of slice_rec_t;
  entry: array [entry_t] of entry_rec_t;
  -- Requests and responses between the coalescer and the tree memory, counted per key
  in_flight: array [key_t] of 0..ENTRIES;
  broadcast: broadcast_t;
  tree: array [key_t] of word_t;
  stray_response_sent: boolean;

-- Queries

function entry_for(k: key_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].key = k then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entry[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function slice_idle(s: slice_t): boolean;
begin
  for c: context_t do
    if slice[s].context[c].phase != IDLE then
      return false;
    endif;
  endfor;
  return slice[s].miss_fifo.count = 0
       & !slice[s].fill_buffer.valid;
end;

function top_empty(): boolean;
begin
  for e: entry_t do
    if entry[e].valid then
      return false;
    endif;
  endfor;
  for k: key_t do
    if in_flight[k] != 0 then
      return false;
    endif;
  endfor;
  return !broadcast.valid;
end;

function fill_on_its_way(s: slice_t; k: key_t): boolean;
begin
  for i: 0..MISS_FIFO_DEPTH-1 do
    if i < slice[s].miss_fifo.count & slice[s].miss_fifo.key[i] = k then
      return true;
    endif;
  endfor;
  if entry_for(k) != ENTRIES then
    if entry[entry_for(k)].mask[s] then
      return true;
    endif;
  endif;
  if broadcast.valid & broadcast.cell.key = k & broadcast.mask[s] then
    return true;
  endif;
  return slice[s].fill_buffer.valid
       & !slice[s].fill_buffer.matched
       & slice[s].fill_buffer.cell.key = k;
end;

-- Walks

-- A walk is cut down to one test. A hit or a wake ends it, so that new walks and flushes keep coming.
ruleset s: slice_t; c: context_t; k: key_t do

  rule "walk tests a cell"
    slice[s].context[c].phase = IDLE
    & !slice[s].sweeping
  ==>
  begin
    if isundefined(slice[s].cache[k]) then
      slice[s].context[c].phase := PARKED;
      slice[s].context[c].key := k;
      slice[s].context[c].pending := true;
    else
      assert slice[s].cache[k] = tree[k] "cache hit returns a stale body";
    endif;
  end;

end;

-- Miss link

ruleset s: slice_t; c: context_t do

  rule "send the request of a parked walk"
    slice[s].context[c].phase = PARKED
    & slice[s].context[c].pending
    & slice[s].miss_fifo.count < MISS_FIFO_DEPTH
  ==>
  begin
    slice[s].miss_fifo.key[slice[s].miss_fifo.count] := slice[s].context[c].key;
    slice[s].miss_fifo.count := slice[s].miss_fifo.count + 1;
    slice[s].context[c].pending := false;
  end;

end;

-- Coalescer

ruleset s: slice_t do

  rule "coalescer takes a request"
    slice[s].miss_fifo.count > 0
    & (entry_for(slice[s].miss_fifo.key[0]) != ENTRIES | free_entry() != ENTRIES)
  ==>
  var k: key_t;
      e: entry_t;
  begin
    k := slice[s].miss_fifo.key[0];
    if entry_for(k) != ENTRIES then
      e := entry_for(k);
    else
      e := free_entry();
      entry[e].valid := true;
      entry[e].key := k;
      entry[e].state := TO_SEND;
      for t: slice_t do
        entry[e].mask[t] := false;
      endfor;
    endif;
    entry[e].mask[s] := true;

    for i: 0..MISS_FIFO_DEPTH-1 do
      if i + 1 < slice[s].miss_fifo.count then
        slice[s].miss_fifo.key[i] := slice[s].miss_fifo.key[i+1];
      endif;
    endfor;
    slice[s].miss_fifo.count := slice[s].miss_fifo.count - 1;
    undefine slice[s].miss_fifo.key[slice[s].miss_fifo.count];
  end;

end;

ruleset e: entry_t do

  rule "coalescer sends a cell request"
    entry[e].valid
    & entry[e].state = TO_SEND
  ==>
  begin
    assert in_flight[entry[e].key] < ENTRIES "more requests in flight than entries";
    in_flight[entry[e].key] := in_flight[entry[e].key] + 1;
    entry[e].state := SENT;
  end;

end;

-- Tree memory, which answers in any order
ruleset k: key_t do

  -- A response to a request sent before a core reset arrives once
  rule "stray response"
    !stray_response_sent
    & in_flight[k] < ENTRIES
  ==>
  begin
    in_flight[k] := in_flight[k] + 1;
    stray_response_sent := true;
  end;

  rule "coalescer matches a response"
    in_flight[k] > 0
    & !broadcast.valid
  ==>
  var e: 0..ENTRIES;
  begin
    in_flight[k] := in_flight[k] - 1;
    e := entry_for(k);

    -- Only an entry whose request was sent takes the response. Any other
    -- response, including one for an entry still to be sent, is dropped and counted.
    if e != ENTRIES & entry[e].state = SENT then
      broadcast.valid := true;
      broadcast.cell.key := k;
      broadcast.cell.word := tree[k];
      broadcast.mask := entry[e].mask;
      undefine entry[e];
      entry[e].valid := false;
    endif;
  end;

end;

-- Fill broadcast, sent only when every masked slice holds a credit

rule "fill broadcast"
  broadcast.valid
  & forall s: slice_t do broadcast.mask[s] -> !slice[s].fill_buffer.valid endforall
==>
begin
  -- A slice in its sweep drops the fill and returns the credit at once
  for s: slice_t do
    if broadcast.mask[s] & !slice[s].sweeping then
      slice[s].fill_buffer.valid := true;
      slice[s].fill_buffer.matched := false;
      slice[s].fill_buffer.cell := broadcast.cell;
    endif;
  endfor;
  undefine broadcast;
  broadcast.valid := false;
end;

-- Parked-walk match and insertion

ruleset s: slice_t do

  rule "parked-walk match"
    slice[s].fill_buffer.valid
    & !slice[s].fill_buffer.matched
  ==>
  var fill: cell_t;
  begin
    fill := slice[s].fill_buffer.cell;
    assert fill.word = tree[fill.key] "fill from before a flush";
    slice[s].fill_buffer.matched := true;

    for c: context_t do
      if slice[s].context[c].phase = PARKED then
        if slice[s].context[c].key = fill.key then
          slice[s].context[c].phase := IDLE;
          undefine slice[s].context[c].key;
          undefine slice[s].context[c].pending;
        endif;
      endif;
    endfor;
  end;

  rule "insertion"
    slice[s].fill_buffer.valid
    & slice[s].fill_buffer.matched
  ==>
  begin
    if slice[s].fill_buffer.cell.word != 0 then
      slice[s].cache[slice[s].fill_buffer.cell.key] := slice[s].fill_buffer.cell.word;
    endif;
    undefine slice[s].fill_buffer;
    slice[s].fill_buffer.valid := false;
  end;

end;

-- Flush

rule "flush is taken"
  top_empty()
  & forall s: slice_t do slice_idle(s) & !slice[s].sweeping endforall
==>
begin
  for s: slice_t do
    slice[s].sweeping := true;
    undefine slice[s].cache;
  endfor;

  -- The host rewrites the body of key 0 while the engine is flushed
  tree[0] := BODIES + 1 - tree[0];
end;

ruleset s: slice_t do

  rule "sweep ends"
    slice[s].sweeping
  ==>
  begin
    slice[s].sweeping := false;
  end;

end;

-- Reset

startstate
begin
  for s: slice_t do
    for c: context_t do
      slice[s].context[c].phase := IDLE;
    endfor;
    slice[s].sweeping := false;
    slice[s].miss_fifo.count := 0;
    slice[s].fill_buffer.valid := false;
  endfor;
  for e: entry_t do
    entry[e].valid := false;
  endfor;
  for k: key_t do
    in_flight[k] := 0;
  endfor;
  broadcast.valid := false;
  -- Key 1 is absent from the tree
  tree[0] := 1;
  tree[1] := 0;
  stray_response_sent := false;
end;

-- Properties

invariant "one coalescer entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].key != entry[f].key
  endforall endforall;

invariant "an entry names at least one slice"
  forall e: entry_t do
    entry[e].valid -> exists s: slice_t do entry[e].mask[s] endexists
  endforall;

invariant "every parked walk has its request or fill on its way"
  forall s: slice_t do forall c: context_t do
    slice[s].context[c].phase = PARKED
    -> (slice[s].context[c].pending | fill_on_its_way(s, slice[s].context[c].key))
  endforall endforall;

ruleset s: slice_t; c: context_t do
  liveness "every parked walk is woken"
    slice[s].context[c].phase != PARKED;
end;

cover "a response matches no entry"
  exists k: key_t do in_flight[k] > 0 & entry_for(k) = ENTRIES endexists;

cover "a response meets an entry still to be sent"
  exists k: key_t do
    in_flight[k] > 0 & entry_for(k) != ENTRIES & entry[entry_for(k)].state = TO_SEND
  endexists;

cover "a walk after a change of the tree"
  tree[0] = 2
  & exists s: slice_t do exists c: context_t do slice[s].context[c].phase = PARKED endexists endexists;
