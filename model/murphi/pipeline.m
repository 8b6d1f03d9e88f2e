-- Parked-walk match, fill buffer, park requests and insertion of one slice, cycle by cycle

const
  CONTEXTS: 2;
  KEYS: 2;
  FILL_FIFO_DEPTH: 1;
  -- Fills that the top can still owe the slice for one key, one per coalescer entry
  OWED_LIMIT: 2;

type
  context_t: 0..CONTEXTS-1;
  key_t: 0..KEYS-1;

  phase_t: enum { IDLE, READY, BUSY, PARKED };
  walk_context_t: record
    phase: phase_t;
    key: key_t;
    pending: boolean;
  end;

  operation_t: enum { LOOKUP, INSERT };
  stage_t: record
    valid: boolean;
    operation: operation_t;
    context: context_t;
    key: key_t;
    hit: boolean;
  end;

var
  context: array [context_t] of walk_context_t;
  address_stage: stage_t;
  memory_stage: stage_t;
  decide_stage: stage_t;
  cached: array [key_t] of boolean;
  fill_fifo: record
    count: 0..FILL_FIFO_DEPTH;
    key: array [0..FILL_FIFO_DEPTH-1] of key_t;
  end;
  fill_buffer: record
    valid: boolean;
    key: key_t;
    match: array [context_t] of boolean;
    insert_issued: boolean;
    inserted: boolean;
  end;
  owed: array [key_t] of 0..OWED_LIMIT;

-- Choices of one cycle
--   fill_in:   key of a fill arriving from the broadcast, or KEYS for none
--   start:     idle context given a walk, or CONTEXTS for none
--   start_key: first key of that walk
--   pick:      ready context picked by the scheduler, or CONTEXTS for none
--   woken:     matched context served from the fill buffer
--   sender:    parked context whose request goes out, or CONTEXTS for none
--   merged:    the request joins a fill that the top already owes

ruleset fill_in: 0..KEYS; start: 0..CONTEXTS; start_key: key_t; pick: 0..CONTEXTS;
        woken: context_t; sender: 0..CONTEXTS; merged: boolean do

  rule "clock"
    (fill_in = KEYS | (owed[fill_in] > 0 & fill_fifo.count < FILL_FIFO_DEPTH))
    & (start = CONTEXTS | context[start].phase = IDLE)
    & (start != CONTEXTS | start_key = 0)
    & (pick = CONTEXTS | context[pick].phase = READY)
    & (sender = CONTEXTS | (context[sender].phase = PARKED & context[sender].pending))
    & (sender != CONTEXTS | !merged)
    & (sender = CONTEXTS | !merged | owed[context[sender].key] > 0)
    & (fill_buffer.valid & exists c: context_t do fill_buffer.match[c] endexists
       -> fill_buffer.match[woken])
    & (fill_buffer.valid & exists c: context_t do fill_buffer.match[c] endexists
       | woken = 0)
  ==>
  var next_context: array [context_t] of walk_context_t;
      next_address: stage_t;
      next_memory: stage_t;
      next_decide: stage_t;
      next_cached: array [key_t] of boolean;
      serve: boolean;
      load_buffer: boolean;
      insert: boolean;
  begin
    next_context := context;
    next_cached := cached;

    -- Wake one matched context, ahead of any new issue
    serve := fill_buffer.valid & fill_buffer.match[woken];
    if serve then
      assert context[woken].phase = PARKED "wake of a context that is not parked";
      assert context[woken].key = fill_buffer.key "woken walk gets the body of another key";
      next_context[woken].phase := IDLE;
      undefine next_context[woken].key;
      undefine next_context[woken].pending;
      fill_buffer.match[woken] := false;
    endif;

    -- Bank ring: the insertion, then a new issue, take the address register
    undefine next_address;
    next_address.valid := false;
    insert := fill_buffer.valid & !fill_buffer.insert_issued;
    if insert then
      next_address.valid := true;
      next_address.operation := INSERT;
      next_address.key := fill_buffer.key;
      fill_buffer.insert_issued := true;
    elsif pick != CONTEXTS & !serve then
      next_address.valid := true;
      next_address.operation := LOOKUP;
      next_address.context := pick;
      next_address.key := context[pick].key;
      next_context[pick].phase := BUSY;
    endif;

    -- Memory stage reads the slot before this cycle's write
    next_memory := address_stage;
    next_decide := memory_stage;
    if memory_stage.valid then
      next_decide.hit := cached[memory_stage.key];
    endif;

    -- Decide stage
    if decide_stage.valid then
      if decide_stage.operation = INSERT then
        next_cached[decide_stage.key] := true;
        fill_buffer.inserted := true;
      elsif decide_stage.hit then
        next_context[decide_stage.context].phase := IDLE;
        undefine next_context[decide_stage.context].key;
      else
        next_context[decide_stage.context].phase := PARKED;
        next_context[decide_stage.context].pending := true;
      endif;
    endif;

    -- Parked-walk compare on the fill entering the buffer, against the contexts parked before this cycle
    load_buffer := false;
    if fill_buffer.valid & fill_buffer.inserted
       & forall c: context_t do !fill_buffer.match[c] endforall then
      undefine fill_buffer;
      fill_buffer.valid := false;
    endif;
    if !fill_buffer.valid & fill_fifo.count > 0 then
      load_buffer := true;
      fill_buffer.valid := true;
      fill_buffer.key := fill_fifo.key[0];
      fill_buffer.insert_issued := false;
      fill_buffer.inserted := false;
      for c: context_t do
        fill_buffer.match[c] := context[c].phase = PARKED & context[c].key = fill_fifo.key[0];
      endfor;
    endif;

    -- Fill FIFO
    if load_buffer then
      fill_fifo.count := fill_fifo.count - 1;
      undefine fill_fifo.key[fill_fifo.count];
    endif;
    if fill_in != KEYS then
      assert fill_fifo.count < FILL_FIFO_DEPTH "fill FIFO overflow";
      fill_fifo.key[fill_fifo.count] := fill_in;
      fill_fifo.count := fill_fifo.count + 1;
      owed[fill_in] := owed[fill_in] - 1;
    endif;

    -- Request from the parked context's key register
    if sender != CONTEXTS then
      next_context[sender].pending := false;
      if !merged then
        assert owed[context[sender].key] < OWED_LIMIT "more fills owed than coalescer entries";
        owed[context[sender].key] := owed[context[sender].key] + 1;
      endif;
    endif;

    -- New walk
    if start != CONTEXTS then
      next_context[start].phase := READY;
      next_context[start].key := start_key;
    endif;

    context := next_context;
    address_stage := next_address;
    memory_stage := next_memory;
    decide_stage := next_decide;
    cached := next_cached;
  end;

end;

startstate
begin
  for c: context_t do
    context[c].phase := IDLE;
  endfor;
  address_stage.valid := false;
  memory_stage.valid := false;
  decide_stage.valid := false;
  for k: key_t do
    cached[k] := false;
    owed[k] := 0;
  endfor;
  fill_fifo.count := 0;
  fill_buffer.valid := false;
end;

-- Properties

function fill_coming(k: key_t): boolean;
begin
  for i: 0..FILL_FIFO_DEPTH-1 do
    if i < fill_fifo.count & fill_fifo.key[i] = k then
      return true;
    endif;
  endfor;
  return owed[k] > 0;
end;

invariant "every parked walk has its request or fill on its way"
  forall c: context_t do
    context[c].phase = PARKED
    -> (context[c].pending
        | fill_coming(context[c].key)
        | (fill_buffer.valid & fill_buffer.key = context[c].key & fill_buffer.match[c]))
  endforall;

ruleset c: context_t do
  liveness "every parked walk is woken"
    context[c].phase != PARKED;
end;

cover "a park in the cycle of the compare on its key"
  fill_buffer.valid & !fill_buffer.insert_issued
  & exists c: context_t do
      context[c].phase = PARKED & context[c].key = fill_buffer.key & !fill_buffer.match[c]
    endexists;

cover "a lookup misses while its key is inserted"
  decide_stage.valid & decide_stage.operation = INSERT
  & memory_stage.valid & memory_stage.operation = LOOKUP
  & memory_stage.key = decide_stage.key;
