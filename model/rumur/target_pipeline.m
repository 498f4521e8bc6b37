-- ----------------------------------------------------------------------
-- target_pipeline.m
-- Cycle model of the target unit pipeline
-- ----------------------------------------------------------------------

-- One rule firing is one clock edge of dsmem_target. The rule inputs are
-- the signals sampled on that edge: a flit from the request crossbar,
-- rd_ready, wr_ready, rvalid and the response crossbar grant. port_open is
-- held high. Sizes are cut down to the smallest at which the full
-- conditions are reached with five requests. A write waits in the write
-- queue only while the write register or the ALU holds another word, and
-- queued words differ, so the write queue needs three words. Words are a
-- scalarset, so one state of each renaming of the words is explored.

const
  WORDS     : 3;
  LANES     : 2;
  VALUES    : 8;
  QUEUE     : 3;
  RESPONSES : 3;
  OPERANDS  : 2;
  WRITES    : 2;
  REQUESTS  : 5;
  FLITS     : 5;

  -- Design choices
  -- Each is true in the design. The fault runs of the Makefile turn them
  -- off and expect the counterexamples that the unit document records.
  READS_HOLD_ENTRY     : true;
  WRITES_CLEAR_LAST    : true;
  FORWARD_SAME_WORD    : true;
  FORWARDED_HOLD_ENTRY : true;
  WRITES_WAIT_FORWARD  : true;
  FORWARD_WAITS_READ   : true;
  ANSWER_AFTER_WRITE   : true;
  QUEUED_WRITES_HIT    : true;
  LOADS_CLEAR_LAST     : true;
  FORWARD_EMPTY_QUEUE  : true;

type
  word_t     : scalarset(WORDS);
  lane_t     : 0..LANES-1;
  value_t    : 0..VALUES-1;
  id_t       : 0..REQUESTS-1;
  slot_t     : 0..RESPONSES-1;
  kind_t     : enum { READ, WRITE, ATOMIC };
  data_t     : array [lane_t] of value_t;
  lanes_t    : array [lane_t] of boolean;

  request_t : record
    kind  : kind_t;
    word  : word_t;
    lanes : lanes_t;
    id    : id_t;
  end;

  operand_t : record
    word    : word_t;
    lanes   : lanes_t;
    forward : boolean;
    slot    : slot_t;
    id      : id_t;
  end;

  queued_t : record
    word  : word_t;
    lanes : lanes_t;
    slot  : slot_t;
    id    : id_t;
  end;

  response_t : record
    valid   : boolean;
    ready   : boolean;
    arrived : boolean;
    atomic  : boolean;
    id      : id_t;
    data    : data_t;
  end;

  memory_read_t : record
    data : data_t;
    aged : boolean;
  end;

var
  -- Request crossbar output and its credit counter
  credits      : 0..QUEUE;
  injected     : 0..REQUESTS;

  -- Target queue, head at index 0
  queue        : array [0..QUEUE-1] of request_t;
  queue_count  : 0..QUEUE;
  in_credit    : boolean;

  -- Read register
  rd_valid     : boolean;
  rd_word      : word_t;
  rd_id        : id_t;
  rd_stale     : boolean;

  -- Response slots of reads in flight, oldest at index 0
  returns      : array [0..RESPONSES-1] of slot_t;
  return_count : 0..RESPONSES;

  -- Write register, whose data is also the ALU result register
  wr_valid     : boolean;
  wr_atomic    : boolean;
  wr_word      : word_t;
  wr_lanes     : lanes_t;
  wr_slot      : slot_t;
  wr_id        : id_t;
  wr_data      : data_t;

  -- Write queue of plain writes, head at index 0
  writes       : array [0..WRITES-1] of queued_t;
  write_count  : 0..WRITES;

  -- Operand buffer, head at index 0, and ALU pass state
  operands     : array [0..OPERANDS-1] of operand_t;
  operand_count: 0..OPERANDS;
  done_lanes   : lanes_t;

  -- Last issued atomic
  last_valid   : boolean;
  last_word    : word_t;

  -- Queued write loaded while the operand buffer is busy, for a cover
  drained      : boolean;

  -- Response queue
  responses    : array [slot_t] of response_t;
  rsp_head     : slot_t;
  rsp_tail     : slot_t;
  rsp_count    : 0..RESPONSES;
  out_valid    : boolean;

  -- Shared memory and its read pipeline
  memory       : array [word_t] of data_t;
  mem_reads    : array [0..RESPONSES-1] of memory_read_t;
  mem_count    : 0..RESPONSES;

  -- Reference: serial order of arrival at the target
  reference    : array [word_t] of data_t;
  expected     : array [id_t] of data_t;
  answered     : array [id_t] of boolean;
  updating     : array [id_t] of boolean;
  written      : array [id_t] of boolean;
  performed    : array [word_t] of 0..REQUESTS;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function next_slot(s : slot_t) : slot_t;
begin
  if s = RESPONSES - 1 then
    return 0;
  else
    return s + 1;
  end;
end;

function any_lane(l : lanes_t) : boolean;
begin
  return exists i : lane_t do l[i] end;
end;

-- Decode of the injected flit: a read, a write, or an add on lane 0, on
-- lane 1 or on both
function flit_request(f : 1..FLITS; w : word_t; id : id_t) : request_t;
var r : request_t;
begin
  r.id := id;
  r.word := w;
  for i : lane_t do
    r.lanes[i] := true;
  end;
  switch f
    case 1: r.kind := READ;
    case 2: r.kind := WRITE;
    case 3: r.kind := ATOMIC; r.lanes[1] := false;
    case 4: r.kind := ATOMIC; r.lanes[0] := false;
    case 5: r.kind := ATOMIC;
  end;
  return r;
end;

-- Order check: accesses to one word are performed in arrival order
procedure perform(w : word_t; id : id_t);
begin
  assert performed[w] <= id + 1 "access to a word out of arrival order";
  performed[w] := id + 1;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

procedure reset_unit();
begin
  credits := QUEUE;
  injected := 0;
  undefine queue;
  queue_count := 0;
  in_credit := false;
  rd_valid := false;
  undefine rd_word;
  undefine rd_id;
  undefine rd_stale;
  undefine returns;
  return_count := 0;
  wr_valid := false;
  undefine wr_atomic;
  undefine wr_word;
  undefine wr_lanes;
  undefine wr_slot;
  undefine wr_id;
  undefine wr_data;
  undefine writes;
  write_count := 0;
  undefine operands;
  operand_count := 0;
  for i : lane_t do
    done_lanes[i] := false;
  end;
  last_valid := false;
  undefine last_word;
  drained := false;
  for s : slot_t do
    responses[s].valid := false;
    undefine responses[s].ready;
    undefine responses[s].arrived;
    undefine responses[s].atomic;
    undefine responses[s].id;
    undefine responses[s].data;
  end;
  rsp_head := 0;
  rsp_tail := 0;
  rsp_count := 0;
  out_valid := false;
  for w : word_t do
    for i : lane_t do
      memory[w][i] := 0;
      reference[w][i] := 0;
    end;
    performed[w] := 0;
  end;
  undefine mem_reads;
  mem_count := 0;
  undefine expected;
  for i : id_t do
    answered[i] := false;
    written[i] := false;
  end;
  undefine updating;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- request is read only when arrives is set
procedure clock_edge(arrives : boolean; request : request_t; rd_ready : boolean;
                     wr_ready : boolean; rvalid : boolean; grant : boolean);
var
  rd_accept   : boolean;
  wr_accept   : boolean;
  return_data : data_t;
  head        : request_t;
  op          : operand_t;
  first_pass  : boolean;
  alu_fire    : boolean;
  alu_last    : boolean;
  pass_lane   : lane_t;
  base        : data_t;
  merged      : data_t;
  hit         : boolean;
  forward_ok  : boolean;
  rd_free     : boolean;
  wr_free     : boolean;
  alu_hold    : boolean;
  wr_space    : boolean;
  wr_pending  : boolean;
  resource    : boolean;
  issue       : boolean;
  issue_write : boolean;
  slot        : slot_t;
  plain       : queued_t;
  entry       : queued_t;
  no_operands : boolean;
begin
  -- Handshakes on this edge
  rd_accept := rd_valid & rd_ready;
  wr_accept := wr_valid & wr_ready;

  -- ALU pass
  first_pass := !any_lane(done_lanes);
  alu_fire := false;
  alu_last := false;
  if operand_count > 0 then
    op := operands[0];
    alu_fire := (!first_pass | responses[op.slot].arrived | (!FORWARD_WAITS_READ & op.forward)) &
                (!wr_valid | wr_accept);
  end;
  if alu_fire then
    if first_pass & !op.forward then
      base := responses[op.slot].data;
    else
      base := wr_data;
    end;
    cover "forwarded atomic after a queued write drained" first_pass & op.forward & drained;
    pass_lane := 0;
    if !(op.lanes[0] & !done_lanes[0]) then
      pass_lane := 1;
    end;
    merged := base;
    merged[pass_lane] := (base[pass_lane] + 1) % VALUES;
    alu_last := true;
    for i : lane_t do
      if i != pass_lane & op.lanes[i] & !done_lanes[i] then
        alu_last := false;
      end;
    end;
  end;

  -- Write register free for a plain write, and write queue space
  alu_hold := operand_count > 0 & (!first_pass | (WRITES_WAIT_FORWARD & operands[0].forward));
  wr_free := (!wr_valid | wr_accept) & !alu_fire & !alu_hold;
  wr_pending := write_count > 0;
  wr_space := write_count < WRITES | wr_free;
  no_operands := operand_count = 0;

  -- Hazard check and issue decision at the queue head
  issue := false;
  issue_write := false;
  if queue_count > 0 then
    head := queue[0];
    hit := wr_valid & wr_word = head.word;
    if READS_HOLD_ENTRY then
      hit := hit | (rd_valid & rd_word = head.word);
    end;
    if QUEUED_WRITES_HIT then
      for i : 0..WRITES-1 do
        if i < write_count then
          if writes[i].word = head.word then
            hit := true;
          end;
        end;
      end;
    end;
    for i : 0..OPERANDS-1 do
      if i < operand_count then
        if operands[i].word = head.word & (FORWARDED_HOLD_ENTRY | !operands[i].forward) then
          hit := true;
        end;
      end;
    end;
    forward_ok := head.kind = ATOMIC & last_valid;
    if FORWARD_SAME_WORD then
      forward_ok := forward_ok & last_word = head.word;
    end;
    if FORWARD_EMPTY_QUEUE then
      forward_ok := forward_ok & !(no_operands & wr_pending);
    end;
    rd_free := !rd_valid | rd_accept;
    switch head.kind
      case READ:   resource := rd_free;
      case WRITE:  resource := wr_space;
      case ATOMIC: resource := rd_free & operand_count < OPERANDS;
    end;
    issue := (!hit | forward_ok) & rsp_count < RESPONSES & resource;
    issue_write := issue & head.kind = WRITE;
  end;

  -- Shared memory: the read accepted on this edge misses the write
  -- accepted on this edge
  if rvalid then
    return_data := mem_reads[0].data;
    for i : 0..RESPONSES-1 do
      if i < mem_count - 1 then
        mem_reads[i] := mem_reads[i + 1];
      end;
    end;
    undefine mem_reads[mem_count - 1];
    mem_count := mem_count - 1;
  end;
  for i : 0..RESPONSES-1 do
    if i < mem_count then
      mem_reads[i].aged := true;
    end;
  end;
  if rd_accept then
    mem_reads[mem_count].data := memory[rd_word];
    mem_reads[mem_count].aged := false;
    mem_count := mem_count + 1;
    if !rd_stale then
      perform(rd_word, rd_id);
    end;
  end;
  if wr_accept then
    for i : lane_t do
      if wr_lanes[i] then
        memory[wr_word][i] := wr_data[i];
      end;
    end;
    perform(wr_word, wr_id);
  end;

  -- Read data lands in its response slot
  if rvalid then
    slot := returns[0];
    responses[slot].data := return_data;
    responses[slot].arrived := true;
    if !responses[slot].atomic then
      responses[slot].ready := true;
    end;
    for i : 0..RESPONSES-1 do
      if i < return_count - 1 then
        returns[i] := returns[i + 1];
      end;
    end;
    undefine returns[return_count - 1];
    return_count := return_count - 1;
  end;

  -- Atomic response data on the first pass: old lanes it acts on, zero
  -- elsewhere
  if alu_fire & first_pass then
    for i : lane_t do
      if op.lanes[i] then
        responses[op.slot].data[i] := base[i];
      else
        responses[op.slot].data[i] := 0;
      end;
    end;
    if !ANSWER_AFTER_WRITE then
      responses[op.slot].ready := true;
    end;
  end;

  -- Write and atomic responses after the write handshake
  if wr_accept then
    written[wr_id] := true;
    if !wr_atomic then
      for i : lane_t do
        responses[wr_slot].data[i] := 0;
      end;
    end;
    if !wr_atomic | ANSWER_AFTER_WRITE then
      responses[wr_slot].ready := true;
    end;
  end;

  -- Response crossbar takes the head
  if grant then
    assert responses[rsp_head].valid & responses[rsp_head].ready "response not ready";
    assert !answered[responses[rsp_head].id] "second response";
    assert responses[rsp_head].data = expected[responses[rsp_head].id] "response data";
    assert !updating[responses[rsp_head].id] | written[responses[rsp_head].id]
      "write or atomic answered before its write was accepted";
    answered[responses[rsp_head].id] := true;

    -- The checker record of an answered request is dropped, so that
    -- states that differ only in it are merged.
    undefine expected[responses[rsp_head].id];
    undefine updating[responses[rsp_head].id];
    undefine written[responses[rsp_head].id];

    responses[rsp_head].valid := false;
    undefine responses[rsp_head].ready;
    undefine responses[rsp_head].arrived;
    undefine responses[rsp_head].atomic;
    undefine responses[rsp_head].id;
    undefine responses[rsp_head].data;
    rsp_head := next_slot(rsp_head);
    rsp_count := rsp_count - 1;
  end;

  -- Read register
  if rd_accept then
    rd_valid := false;
    undefine rd_word;
    undefine rd_id;
    undefine rd_stale;
  end;

  -- Write register and ALU result
  if wr_accept then
    wr_valid := false;
    undefine wr_atomic;
    undefine wr_word;
    undefine wr_lanes;
    undefine wr_slot;
    undefine wr_id;
  end;
  if alu_fire then
    wr_data := merged;
    if alu_last then
      wr_valid := true;
      wr_atomic := true;
      wr_word := op.word;
      wr_lanes := op.lanes;
      wr_slot := op.slot;
      wr_id := op.id;
      for i : 0..OPERANDS-1 do
        if i < operand_count - 1 then
          operands[i] := operands[i + 1];
        end;
      end;
      undefine operands[operand_count - 1];
      operand_count := operand_count - 1;
      if operand_count = 0 then
        drained := false;
      end;
      for i : lane_t do
        done_lanes[i] := false;
      end;
    else
      done_lanes[pass_lane] := true;
    end;
  end;

  -- Issue from the queue head
  if issue then
    slot := rsp_tail;
    responses[slot].valid := true;
    responses[slot].ready := false;
    responses[slot].arrived := false;
    responses[slot].atomic := head.kind = ATOMIC;
    responses[slot].id := head.id;
    rsp_tail := next_slot(rsp_tail);
    rsp_count := rsp_count + 1;
    if head.kind != WRITE then
      rd_valid := true;
      rd_word := head.word;
      rd_id := head.id;
      rd_stale := head.kind = ATOMIC & hit;
      returns[return_count] := slot;
      return_count := return_count + 1;
    end;
    if head.kind = WRITE then
      entry.word := head.word;
      entry.lanes := head.lanes;
      entry.slot := slot;
      entry.id := head.id;
      if WRITES_CLEAR_LAST then
        last_valid := false;
        undefine last_word;
      end;
    end;
    if head.kind = ATOMIC then
      operands[operand_count].word := head.word;
      operands[operand_count].lanes := head.lanes;
      operands[operand_count].forward := hit;
      operands[operand_count].slot := slot;
      operands[operand_count].id := head.id;
      operand_count := operand_count + 1;
      last_valid := true;
      last_word := head.word;
    end;
    for i : 0..QUEUE-1 do
      if i < queue_count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;

  -- The write register takes the oldest plain write, the write queue
  -- keeps the others. With no operand entry at the edge, the last atomic
  -- has written its result and the plain write overwrites it. An atomic
  -- issued on this edge stays the last.
  if wr_free & (wr_pending | issue_write) then
    if LOADS_CLEAR_LAST & no_operands & !(issue & head.kind = ATOMIC) then
      last_valid := false;
      undefine last_word;
    end;
    if wr_pending then
      if !no_operands then
        drained := true;
      end;
      plain := writes[0];
      for i : 0..WRITES-1 do
        if i < write_count - 1 then
          writes[i] := writes[i + 1];
        end;
      end;
      undefine writes[write_count - 1];
      write_count := write_count - 1;
      if issue_write then
        writes[write_count] := entry;
        write_count := write_count + 1;
      end;
    else
      plain := entry;
    end;
    wr_valid := true;
    wr_atomic := false;
    wr_word := plain.word;
    wr_lanes := plain.lanes;
    wr_slot := plain.slot;
    wr_id := plain.id;
    for i : lane_t do
      wr_data[i] := (plain.id + 1) % VALUES;
    end;
  elsif issue_write then
    writes[write_count] := entry;
    write_count := write_count + 1;
  end;

  -- Registered outputs
  out_valid := rsp_count > 0 & responses[rsp_head].ready;
  if in_credit then
    credits := credits + 1;
  end;
  in_credit := issue;

  -- Crossbar delivers a flit, applied to the reference in arrival order
  if arrives then
    updating[request.id] := request.kind != READ;
    queue[queue_count] := request;
    queue_count := queue_count + 1;
    credits := credits - 1;
    switch request.kind
      case READ:
        expected[request.id] := reference[request.word];
      case WRITE:
        for i : lane_t do
          expected[request.id][i] := 0;
          reference[request.word][i] := (request.id + 1) % VALUES;
        end;
      case ATOMIC:
        for i : lane_t do
          if request.lanes[i] then
            expected[request.id][i] := reference[request.word][i];
            reference[request.word][i] := (reference[request.word][i] + 1) % VALUES;
          else
            expected[request.id][i] := 0;
          end;
        end;
    end;
    injected := injected + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------

-- The edge without a flit is a rule of its own, so that it is not fired
-- once for every word.
ruleset rd_ready : boolean; wr_ready : boolean; rvalid : boolean; grant : boolean do
  rule "edge"
    (!rd_ready | rd_valid) &
    (!wr_ready | wr_valid) &
    (!rvalid | (mem_count > 0 & mem_reads[0].aged)) &
    (!grant | out_valid)
  ==>
  var
    none : request_t;
  begin
    clock_edge(false, none, rd_ready, wr_ready, rvalid, grant);
  end;

  ruleset flit : 1..FLITS; word : word_t do
    rule "edge with a flit"
      credits > 0 & injected < REQUESTS &
      (!rd_ready | rd_valid) &
      (!wr_ready | wr_valid) &
      (!rvalid | (mem_count > 0 & mem_reads[0].aged)) &
      (!grant | out_valid)
    ==>
    begin
      clock_edge(true, flit_request(flit, word, injected), rd_ready, wr_ready, rvalid, grant);
    end;
  end;
end;

startstate "reset"
begin
  reset_unit();
end;

-- The unit starts again once every request is answered, so that only a
-- stuck state has no edge that leaves it
rule "start again"
  injected = REQUESTS & (forall i : id_t do answered[i] end)
==>
begin
  reset_unit();
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "memory matches the serial order when idle"
  (injected = REQUESTS & queue_count = 0 & !rd_valid & !wr_valid & write_count = 0 &
   operand_count = 0)
  -> memory = reference;

invariant "at most eight reads outstanding"
  mem_count <= 8;

invariant "no ALU state without an atomic"
  operand_count = 0 -> !any_lane(done_lanes);

invariant "a write waits only while the write register or the ALU is busy"
  write_count > 0 -> (wr_valid | operand_count > 0);

-- Design review cases reached
cover "R1 write waits behind a stalled read of its word"
  queue_count > 0 & queue[0].kind = WRITE & rd_valid & rd_word = queue[0].word &
  !(exists i : 0..OPERANDS-1 do i < operand_count & operands[i].id = rd_id end);

cover "R2a atomic waits behind a pending plain write"
  queue_count > 0 & queue[0].kind = ATOMIC & wr_valid & !wr_atomic & wr_word = queue[0].word;

cover "R2b atomic behind an atomic on another word"
  queue_count > 0 & queue[0].kind = ATOMIC & operand_count = 2 &
  operands[0].word = queue[0].word & operands[1].word != queue[0].word;

cover "R2c read waits behind a forwarded atomic"
  queue_count > 0 & queue[0].kind = READ & operand_count > 0 &
  (exists i : 0..OPERANDS-1 do
     i < operand_count & operands[i].forward & operands[i].word = queue[0].word
   end);

cover "forwarded atomic on a second pass"
  operand_count > 0 & operands[0].forward & any_lane(done_lanes);

cover "write queued behind an atomic write-back"
  write_count > 0 & wr_valid & wr_atomic;

cover "write queued behind a forwarded atomic"
  write_count > 0 & operand_count > 0 & operands[0].forward & !any_lane(done_lanes);

cover "atomic waits behind a queued write of its word"
  queue_count > 0 & queue[0].kind = ATOMIC &
  (exists i : 0..WRITES-1 do i < write_count & writes[i].word = queue[0].word end);

cover "write queue full"
  write_count = WRITES;

cover "write at the head with the write queue full"
  queue_count > 0 & queue[0].kind = WRITE & write_count = WRITES;

cover "response queue full"
  rsp_count = RESPONSES;

cover "target queue full"
  queue_count = QUEUE;
