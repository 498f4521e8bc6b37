-- ----------------------------------------------------------------------
-- messages.m
-- Messages between two requesters and two targets
-- ----------------------------------------------------------------------

const
  -- Sizes
  REQUESTERS      : 2;
  TARGETS         : 2;
  LANES           : 1;
  REQUESTS        : 3;
  SECOND_REQUESTS : 2;
  ENTRIES         : 2;
  SLOTS           : 2;
  QUEUE           : 2;
  RESPONSES       : 2;
  READS           : 2;
  VALUES          : 4;
  FULL_MASK       : (1 << LANES) - 1;

  -- Design choices
  -- Each is true in the design. The fault runs of the Makefile set one to
  -- false and expect the counterexample that the specification records.
  READS_WAIT_FOR_HAZARD : true;
  READS_HOLD_HAZARD     : true;
  ANSWER_AFTER_ACCEPT   : true;
  RESERVE_RESPONSE      : true;
  CROSSBAR_CREDITS      : true;
  FENCE_WAITS_ATOMICS   : true;

type
  requester_t : 0 .. REQUESTERS - 1;
  target_t    : scalarset(TARGETS);
  lane_t      : 0 .. LANES - 1;
  value_t     : 0 .. VALUES - 1;
  number_t    : 0 .. REQUESTS - 1;
  count_t     : 0 .. REQUESTS;
  entry_t     : 0 .. ENTRIES - 1;
  slot_t      : 0 .. SLOTS - 1;
  queue_t     : 0 .. QUEUE - 1;
  response_t  : 0 .. RESPONSES - 1;
  read_t      : 0 .. READS - 1;
  mask_code_t : 1 .. FULL_MASK;
  opcode_t    : enum { READ, WRITE, ADD, FENCE };
  word_t      : array [lane_t] of value_t;
  mask_t      : array [lane_t] of boolean;

  -- Request flit
  -- number is the request's place in its requester's order. The design
  -- has no such field, and the checks use it to name the request.
  request_flit_t : record
    opcode : opcode_t;
    source : requester_t;
    entry  : entry_t;
    mask   : mask_t;
    number : number_t;
  end;

  response_flit_t : record
    dest   : requester_t;
    entry  : entry_t;
    data   : word_t;
    number : number_t;
  end;

  table_entry_t : record
    busy   : boolean;
    opcode : opcode_t;
    slot   : slot_t;
    number : number_t;
  end;

  rob_slot_t : record
    busy   : boolean;
    done   : boolean;
    data   : word_t;
    number : number_t;
  end;

  -- Checker record of one request
  record_t : record
    opcode    : opcode_t;
    expected  : word_t;
    performed : boolean;
  end;

  requester_state_t : record
    sent        : count_t;
    answered    : count_t;
    fence_held  : boolean;
    flit_valid  : boolean;
    flit_target : target_t;
    flit        : request_flit_t;
    table       : array [entry_t] of table_entry_t;
    writes      : 0 .. ENTRIES;
    rob         : array [slot_t] of rob_slot_t;
    rob_head    : slot_t;
    rob_tail    : slot_t;
    rob_count   : 0 .. SLOTS;
    log         : array [number_t] of record_t;
  end;

  memory_read_t : record
    flit : request_flit_t;
    data : word_t;
  end;

  target_state_t : record
    queue          : array [queue_t] of request_flit_t;
    queue_count    : 0 .. QUEUE;
    credits        : 0 .. QUEUE;
    hazard         : boolean;
    read_valid     : boolean;
    read_flit      : request_flit_t;
    write_valid    : boolean;
    write_flit     : request_flit_t;
    write_data     : word_t;
    write_old      : word_t;
    alu_valid      : boolean;
    alu_flit       : request_flit_t;
    alu_old        : word_t;
    memory_reads   : array [read_t] of memory_read_t;
    memory_count   : 0 .. READS;
    responses      : array [response_t] of response_flit_t;
    response_count : 0 .. RESPONSES;
    reserved       : 0 .. RESPONSES;
    memory         : word_t;

    -- Checker state
    reference      : word_t;
    last_arrival   : array [requester_t] of count_t;
    atomic_open    : boolean;
  end;

var
  requester : array [requester_t] of requester_state_t;
  target    : array [target_t] of target_state_t;

-- ----------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------

function write_value(source : requester_t) : value_t;
begin
  return (source + 1) % VALUES;
end;

-- Requests that requester r sends
function budget(r : requester_t) : count_t;
begin
  if r = 0 then
    return REQUESTS;
  else
    return SECOND_REQUESTS;
  endif;
end;

function is_update(opcode : opcode_t) : boolean;
begin
  return opcode = WRITE | opcode = ADD;
end;

function is_counted(opcode : opcode_t) : boolean;
begin
  if FENCE_WAITS_ATOMICS then
    return is_update(opcode);
  else
    return opcode = WRITE;
  endif;
end;

-- A read that does not wait for the hazard entry takes none either
function holds_hazard(opcode : opcode_t) : boolean;
begin
  return opcode != READ | (READS_HOLD_HAZARD & READS_WAIT_FOR_HAZARD);
end;

function table_writes(r : requester_t) : 0 .. ENTRIES;
var
  count : 0 .. ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if requester[r].table[e].busy then
      if is_counted(requester[r].table[e].opcode) then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function in_mask(mask_code : mask_code_t; lane : lane_t) : boolean;
begin
  return ((mask_code >> lane) & 1) = 1;
end;

procedure zero_word(var word : word_t);
begin
  for lane : lane_t do
    word[lane] := 0;
  end;
end;

procedure push_response(t : target_t; flit : request_flit_t; data : word_t);
var
  response : response_flit_t;
begin
  alias tg : target[t] do
    if RESERVE_RESPONSE then
      if tg.reserved = 0 then
        error "response without a reserved slot";
      endif;
      tg.reserved := tg.reserved - 1;
    elsif tg.response_count = RESPONSES then
      error "response with the response queue full";
    endif;
    response.dest   := flit.source;
    response.entry  := flit.entry;
    response.data   := data;
    response.number := flit.number;
    tg.responses[tg.response_count] := response;
    tg.response_count := tg.response_count + 1;
  endalias;
end;

-- Serial reference
-- Accesses to one word are performed in the order in which they reach
-- the target, so the reference applies each request on arrival and
-- records the response data that the requester must see.
procedure apply_reference(t : target_t; flit : request_flit_t);
var
  expected : word_t;
begin
  alias tg : target[t]; rq : requester[flit.source] do
    zero_word(expected);
    for lane : lane_t do
      switch flit.opcode
        case READ:
          expected[lane] := tg.reference[lane];
        case WRITE:
          if flit.mask[lane] then
            tg.reference[lane] := write_value(flit.source);
          endif;
        case ADD:
          if flit.mask[lane] then
            expected[lane] := tg.reference[lane];
            tg.reference[lane] := (tg.reference[lane] + 1) % VALUES;
          endif;
      else
        error "fence flit at a target";
      endswitch;
    end;
    rq.log[flit.number].expected := expected;
  endalias;
end;

procedure retire(t : target_t; flit : request_flit_t);
begin
  if holds_hazard(flit.opcode) then
    if !target[t].hazard then
      error "retire without a hazard entry";
    endif;
    target[t].hazard := false;
  endif;
end;

-- ----------------------------------------------------------------------
-- Request port and request stage
-- ----------------------------------------------------------------------

ruleset r : requester_t; t : target_t; mask_code : mask_code_t; opcode : opcode_t do
  rule "request"
    requester[r].sent < budget(r) &
    !requester[r].fence_held &
    !requester[r].flit_valid &
    requester[r].rob_count < SLOTS &
    (exists e : entry_t do !requester[r].table[e].busy endexists) &
    (is_update(opcode) | (opcode = READ & mask_code = FULL_MASK))
  ==>
  var
    entry  : entry_t;
    number : number_t;
    found  : boolean;
  begin
    alias rq : requester[r] do
      number := rq.sent;
      rq.sent := rq.sent + 1;
      rq.log[number].opcode    := opcode;
      rq.log[number].performed := false;

      found := false;
      for e : entry_t do
        if !found & !rq.table[e].busy then
          entry := e;
          found := true;
        endif;
      end;
      rq.table[entry].busy   := true;
      rq.table[entry].opcode := opcode;
      rq.table[entry].slot   := rq.rob_tail;
      rq.table[entry].number := number;
      if is_counted(opcode) then
        rq.writes := rq.writes + 1;
      endif;

      rq.rob[rq.rob_tail].busy   := true;
      rq.rob[rq.rob_tail].done   := false;
      rq.rob[rq.rob_tail].number := number;
      rq.rob_tail  := (rq.rob_tail + 1) % SLOTS;
      rq.rob_count := rq.rob_count + 1;

      rq.flit_valid  := true;
      rq.flit_target := t;
      rq.flit.opcode := opcode;
      rq.flit.source := r;
      rq.flit.entry  := entry;
      rq.flit.number := number;
      for lane : lane_t do
        rq.flit.mask[lane] := in_mask(mask_code, lane);
      end;
    endalias;
  end;
endruleset;

-- Fence at the request port
ruleset r : requester_t do
  rule "fence request"
    requester[r].sent < budget(r) &
    !requester[r].fence_held
  ==>
  begin
    alias rq : requester[r] do
      rq.log[rq.sent].opcode    := FENCE;
      rq.log[rq.sent].performed := false;
      rq.sent := rq.sent + 1;
      rq.fence_held := true;
    endalias;
  end;
endruleset;

-- Fence completion
-- The fence leaves the port when no counted write or atomic is in the
-- table, and completes into the ROB at once.
ruleset r : requester_t do
  rule "fence completes"
    requester[r].fence_held &
    requester[r].writes = 0 &
    requester[r].rob_count < SLOTS
  ==>
  var
    number : number_t;
  begin
    alias rq : requester[r] do
      number := rq.sent - 1;
      for i : number_t do
        if i >= rq.answered & i < number then
          if is_update(rq.log[i].opcode) & !rq.log[i].performed then
            error "fence completes with a write or atomic not performed";
          endif;
        endif;
      end;

      zero_word(rq.log[number].expected);
      rq.rob[rq.rob_tail].busy   := true;
      rq.rob[rq.rob_tail].done   := true;
      zero_word(rq.rob[rq.rob_tail].data);
      rq.rob[rq.rob_tail].number := number;
      rq.rob_tail  := (rq.rob_tail + 1) % SLOTS;
      rq.rob_count := rq.rob_count + 1;
      rq.fence_held := false;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Request crossbar
-- ----------------------------------------------------------------------

ruleset r : requester_t do
  rule "request crossbar"
    requester[r].flit_valid &
    (!CROSSBAR_CREDITS | target[requester[r].flit_target].credits > 0)
  ==>
  var
    t : target_t;
  begin
    alias rq : requester[r] do
      t := rq.flit_target;
      alias tg : target[t] do
        if tg.queue_count = QUEUE then
          error "flit with the target queue full";
        endif;
        if CROSSBAR_CREDITS then
          tg.credits := tg.credits - 1;
        endif;

        if rq.flit.number + 1 <= tg.last_arrival[r] then
          error "flits from one requester reach a target out of order";
        endif;
        tg.last_arrival[r] := rq.flit.number + 1;
        apply_reference(t, rq.flit);

        tg.queue[tg.queue_count] := rq.flit;
        tg.queue_count := tg.queue_count + 1;
      endalias;
      rq.flit_valid := false;
      undefine rq.flit;
      undefine rq.flit_target;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Target unit
-- ----------------------------------------------------------------------

-- Queue head to the read or write register
ruleset t : target_t do
  rule "target issue"
    target[t].queue_count > 0 &
    (!target[t].hazard | (target[t].queue[0].opcode = READ & !READS_WAIT_FOR_HAZARD)) &
    (!RESERVE_RESPONSE | target[t].reserved + target[t].response_count < RESPONSES) &
    (target[t].queue[0].opcode = WRITE -> !target[t].write_valid) &
    (target[t].queue[0].opcode != WRITE -> !target[t].read_valid)
  ==>
  var
    flit : request_flit_t;
    data : word_t;
  begin
    alias tg : target[t] do
      flit := tg.queue[0];
      for i : queue_t do
        if i + 1 < tg.queue_count then
          tg.queue[i] := tg.queue[i + 1];
        endif;
      end;
      tg.queue_count := tg.queue_count - 1;
      undefine tg.queue[tg.queue_count];

      if CROSSBAR_CREDITS then
        if tg.credits = QUEUE then
          error "credit with every credit at the crossbar";
        endif;
        tg.credits := tg.credits + 1;
      endif;

      if holds_hazard(flit.opcode) then
        tg.hazard := true;
      endif;
      if RESERVE_RESPONSE then
        tg.reserved := tg.reserved + 1;
      endif;

      if flit.opcode = WRITE then
        tg.write_valid := true;
        tg.write_flit  := flit;
        for lane : lane_t do
          if flit.mask[lane] then
            tg.write_data[lane] := write_value(flit.source);
          endif;
        end;
        if !ANSWER_AFTER_ACCEPT then
          zero_word(data);
          push_response(t, flit, data);
        endif;
      else
        tg.read_valid := true;
        tg.read_flit  := flit;
      endif;
    endalias;
  end;
endruleset;

-- Shared memory accepts a read
ruleset t : target_t do
  rule "memory accepts read"
    target[t].read_valid &
    target[t].memory_count < READS
  ==>
  begin
    alias tg : target[t] do
      if tg.atomic_open then
        error "read inside an atomic";
      endif;
      tg.memory_reads[tg.memory_count].flit := tg.read_flit;
      tg.memory_reads[tg.memory_count].data := tg.memory;
      tg.memory_count := tg.memory_count + 1;

      if tg.read_flit.opcode = READ then
        retire(t, tg.read_flit);
      else
        tg.atomic_open := true;
      endif;
      tg.read_valid := false;
      undefine tg.read_flit;
    endalias;
  end;
endruleset;

-- Shared memory returns read data, which is never stalled
ruleset t : target_t do
  rule "memory returns data"
    target[t].memory_count > 0
  ==>
  var
    flit : request_flit_t;
    data : word_t;
  begin
    alias tg : target[t] do
      flit := tg.memory_reads[0].flit;
      data := tg.memory_reads[0].data;
      for i : read_t do
        if i + 1 < tg.memory_count then
          tg.memory_reads[i] := tg.memory_reads[i + 1];
        endif;
      end;
      tg.memory_count := tg.memory_count - 1;
      undefine tg.memory_reads[tg.memory_count];

      if flit.opcode = READ then
        push_response(t, flit, data);
      else
        if tg.alu_valid then
          error "atomic read data with the ALU busy";
        endif;
        tg.alu_valid := true;
        tg.alu_flit  := flit;
        tg.alu_old   := data;
      endif;
    endalias;
  end;
endruleset;

-- ALU result to the write register
ruleset t : target_t do
  rule "atomic write-back"
    target[t].alu_valid &
    !target[t].write_valid
  ==>
  begin
    alias tg : target[t] do
      tg.write_valid := true;
      tg.write_flit  := tg.alu_flit;
      zero_word(tg.write_old);
      for lane : lane_t do
        if tg.alu_flit.mask[lane] then
          tg.write_data[lane] := (tg.alu_old[lane] + 1) % VALUES;
          tg.write_old[lane]  := tg.alu_old[lane];
        endif;
      end;
      tg.alu_valid := false;
      undefine tg.alu_flit;
      undefine tg.alu_old;
    endalias;
  end;
endruleset;

-- Shared memory accepts a write or write-back
ruleset t : target_t do
  rule "memory accepts write"
    target[t].write_valid
  ==>
  var
    flit : request_flit_t;
    data : word_t;
  begin
    alias tg : target[t] do
      flit := tg.write_flit;
      if tg.atomic_open & flit.opcode != ADD then
        error "write inside an atomic";
      endif;
      for lane : lane_t do
        if flit.mask[lane] then
          tg.memory[lane] := tg.write_data[lane];
        endif;
      end;
      requester[flit.source].log[flit.number].performed := true;
      retire(t, flit);

      if flit.opcode = ADD then
        tg.atomic_open := false;
        push_response(t, flit, tg.write_old);
      elsif ANSWER_AFTER_ACCEPT then
        zero_word(data);
        push_response(t, flit, data);
      endif;
      tg.write_valid := false;
      undefine tg.write_flit;
      undefine tg.write_data;
      undefine tg.write_old;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Response crossbar, table lookup and ROB
-- ----------------------------------------------------------------------

ruleset t : target_t do
  rule "response crossbar"
    target[t].response_count > 0
  ==>
  var
    response : response_flit_t;
    slot     : slot_t;
  begin
    alias tg : target[t] do
      response := tg.responses[0];
      for i : response_t do
        if i + 1 < tg.response_count then
          tg.responses[i] := tg.responses[i + 1];
        endif;
      end;
      tg.response_count := tg.response_count - 1;
      undefine tg.responses[tg.response_count];
    endalias;

    alias rq : requester[response.dest]; entry : requester[response.dest].table[response.entry] do
      if !entry.busy then
        error "response for a free table entry";
      endif;
      if entry.number != response.number then
        error "response for a table entry that another request owns";
      endif;
      slot := entry.slot;
      if !rq.rob[slot].busy | rq.rob[slot].done then
        error "response for a ROB slot that does not wait";
      endif;
      if rq.rob[slot].number != response.number then
        error "response for a ROB slot that another request owns";
      endif;

      rq.rob[slot].done := true;
      rq.rob[slot].data := response.data;
      if is_counted(entry.opcode) then
        rq.writes := rq.writes - 1;
      endif;
      entry.busy := false;
      undefine entry.opcode;
      undefine entry.slot;
      undefine entry.number;
    endalias;
  end;
endruleset;

-- Response port, taken by the core at any time
ruleset r : requester_t do
  rule "response port"
    requester[r].rob[requester[r].rob_head].busy &
    requester[r].rob[requester[r].rob_head].done
  ==>
  var
    number : number_t;
  begin
    alias rq : requester[r]; head : requester[r].rob[requester[r].rob_head] do
      number := head.number;
      if number != rq.answered then
        error "responses out of request order";
      endif;
      for lane : lane_t do
        if head.data[lane] != rq.log[number].expected[lane] then
          error "response data of no serial order";
        endif;
      end;
      if is_update(rq.log[number].opcode) & !rq.log[number].performed then
        error "write or atomic answered before the memory accepted it";
      endif;

      rq.answered := rq.answered + 1;
      undefine rq.log[number];
      head.busy := false;
      undefine head.done;
      undefine head.data;
      undefine head.number;
      rq.rob_head  := (rq.rob_head + 1) % SLOTS;
      rq.rob_count := rq.rob_count - 1;
    endalias;
  end;
endruleset;

-- Every request answered
rule "finished"
  forall r : requester_t do requester[r].answered = budget(r) endforall
==>
begin
end;

-- ----------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------

startstate
begin
  for r : requester_t do
    alias rq : requester[r] do
      undefine rq;
      rq.sent       := 0;
      rq.answered   := 0;
      rq.fence_held := false;
      rq.flit_valid := false;
      rq.writes     := 0;
      rq.rob_head   := 0;
      rq.rob_tail   := 0;
      rq.rob_count  := 0;
      for e : entry_t do
        rq.table[e].busy := false;
      end;
      for s : slot_t do
        rq.rob[s].busy := false;
      end;
    endalias;
  end;

  for t : target_t do
    alias tg : target[t] do
      undefine tg;
      tg.queue_count    := 0;
      tg.credits        := QUEUE;
      tg.hazard         := false;
      tg.read_valid     := false;
      tg.write_valid    := false;
      tg.alu_valid      := false;
      tg.memory_count   := 0;
      tg.response_count := 0;
      tg.reserved       := 0;
      tg.atomic_open    := false;
      zero_word(tg.memory);
      zero_word(tg.reference);
      for r : requester_t do
        tg.last_arrival[r] := 0;
      end;
    endalias;
  end;
end;

invariant "credits match the target queue"
  forall t : target_t do
    !CROSSBAR_CREDITS | target[t].credits + target[t].queue_count = QUEUE
  endforall;

invariant "outstanding writes match the table"
  forall r : requester_t do
    requester[r].writes = table_writes(r)
  endforall;
