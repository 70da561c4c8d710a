-- one CLB set of two ways and three check lines. Words 0 and 1 share line 0,
-- word 2 is in line 1 and word 3 in line 2. Lines 1 and 2 are only read, to
-- force evictions, and only word 0 can hold an uncorrectable error. A read
-- returns as one event LATENCY cycles after its command, a write is one data
-- command and one slot command, and memory clear writes every word in one
-- cycle. Refresh and bank timing are left out, and the sequencer may stall in
-- any cycle instead.

const
  OPS: 4;
  LATENCY: 4;
  MERGE: 2;
  WAYS: 2;
  WORDS: 4;
  LINES: 3;

type
  word_t: 0..WORDS-1;
  line_t: 0..LINES-1;
  position_t: 0..1;
  tag_t: 0..OPS;
  op_id_t: 1..OPS;
  op_count_t: 0..OPS;
  way_t: 0..WAYS-1;
  lookup_t: 0..WAYS;
  stage_t: 1..LATENCY;
  choice_t: 0..8;

  kind_t: enum { READ, FULL, PARTIAL };
  line_state_t: enum { INVALID, FILLING, VALID };
  command_t: enum { READ_COMMAND, FILL_COMMAND, WRITE_COMMAND, HANDOFF };
  rmw_state_t: enum { RMW_IDLE, RMW_PREPARE, RMW_READ, RMW_MERGE, RMW_WRITE };

  word_value_t: record
    data: tag_t;
    slot: tag_t;
    bad: boolean;
  end;

  reference_t: record
    tag: tag_t;
    bad: boolean;
  end;

  way_state_t: record
    state: line_state_t;
    line: line_t;
    slot: array [position_t] of tag_t;
  end;

  op_t: record
    kind: kind_t;
    word: word_t;
    listed: boolean;
    way: way_t;
    expect: tag_t;
    expect_bad: boolean;
  end;

  request_t: record
    valid: boolean;
    command: command_t;
    op: op_id_t;
    line: line_t;
    way: way_t;
    evicts: boolean;
  end;

  return_t: record
    valid: boolean;
    command: command_t;
    op: op_id_t;
    line: line_t;
    way: way_t;
    data: tag_t;
    bad: boolean;
    slot: array [position_t] of tag_t;
  end;

var
  memory: array [word_t] of word_value_t;
  reference: array [word_t] of reference_t;
  clb: array [way_t] of way_state_t;
  lru: way_t;
  op: array [op_id_t] of op_t;
  arrived: op_count_t;
  head_valid: boolean;
  head: op_id_t;
  rmw_state: rmw_state_t;
  rmw_op: op_id_t;
  rmw_count: 0..MERGE;
  waiting: request_t;
  writing_valid: boolean;
  writing: op_id_t;
  pipe: array [stage_t] of return_t;
  clear_pending: boolean;
  clear_used: boolean;

-- address map

function line_of(w: word_t): line_t;
begin
  if w < 2 then
    return 0;
  end;
  return w - 1;
end;

function position_of(w: word_t): position_t;
begin
  if w = 1 then
    return 1;
  end;
  return 0;
end;

function word_at(l: line_t; p: position_t): word_t;
begin
  if l = 0 then
    return p;
  end;
  return l + 1;
end;

function words_in(l: line_t): 1..2;
begin
  if l = 0 then
    return 2;
  end;
  return 1;
end;

-- hazard table

function listed_write(w: word_t): boolean;
begin
  return exists i: op_id_t do
           op[i].listed & op[i].word = w & op[i].kind != READ
         end;
end;

function listed_any(w: word_t): boolean;
begin
  return exists i: op_id_t do
           op[i].listed & op[i].word = w
         end;
end;

function pinned(x: way_t): boolean;
begin
  return exists i: op_id_t do
           op[i].listed & op[i].kind = READ & op[i].way = x
         end;
end;

procedure retire(i: op_id_t);
begin
  undefine op[i];
  op[i].listed := false;
end;

-- check-line buffer

function find_way(l: line_t): lookup_t;
begin
  for x: way_t do
    if clb[x].state != INVALID & clb[x].line = l then
      return x;
    end;
  end;
  return WAYS;
end;

function line_filling(l: line_t): boolean;
begin
  return exists x: way_t do
           clb[x].state = FILLING & clb[x].line = l
         end;
end;

function victim(): lookup_t;
var other: way_t;
begin
  other := WAYS - 1 - lru;
  if clb[lru].state != FILLING & !pinned(lru) then
    return lru;
  end;
  if clb[other].state != FILLING & !pinned(other) then
    return other;
  end;
  return WAYS;
end;

procedure touch(x: way_t);
begin
  lru := WAYS - 1 - x;
end;

-- requests to dfi_sequencer

function slot_request(i: op_id_t): request_t;
var r: request_t;
    l: line_t;
    x: lookup_t;
begin
  undefine r;
  r.valid := false;
  l := line_of(op[i].word);
  x := find_way(l);
  if x != WAYS then
    r.valid := true;
    r.command := READ_COMMAND;
    r.op := i;
    r.way := x;
  else
    x := victim();
    if x != WAYS then
      r.valid := true;
      r.command := FILL_COMMAND;
      r.line := l;
      r.way := x;
      r.evicts := clb[x].state = VALID;
    end;
  end;
  return r;
end;

function rmw_request(): request_t;
var r: request_t;
begin
  undefine r;
  r.valid := false;
  if rmw_state = RMW_PREPARE then
    r := slot_request(rmw_op);
  elsif rmw_state = RMW_WRITE then
    r.valid := true;
    r.command := WRITE_COMMAND;
    r.op := rmw_op;
  end;
  return r;
end;

function head_held(): boolean;
begin
  return rmw_state = RMW_READ | rmw_state = RMW_MERGE | rmw_state = RMW_WRITE;
end;

function head_request(): request_t;
var r: request_t;
    w: word_t;
begin
  undefine r;
  r.valid := false;
  if head_valid & !clear_pending & !head_held() then
    w := op[head].word;
    switch op[head].kind
    case READ:
      if !listed_write(w) then
        r := slot_request(head);
      end;
    case FULL:
      if !listed_any(w) & !line_filling(line_of(w)) then
        r.valid := true;
        r.command := WRITE_COMMAND;
        r.op := head;
      end;
    case PARTIAL:
      if !listed_any(w) & !line_filling(line_of(w)) & rmw_state = RMW_IDLE then
        r.valid := true;
        r.command := HANDOFF;
        r.op := head;
      end;
    end;
  end;
  return r;
end;

function contention(): boolean;
var r: request_t;
    h: request_t;
begin
  r := rmw_request();
  h := head_request();
  return !waiting.valid & r.valid & h.valid & h.command != HANDOFF;
end;

function head_leaves(rmw_first: boolean): boolean;
var r: request_t;
    h: request_t;
begin
  h := head_request();
  if !h.valid | h.command = FILL_COMMAND then
    return false;
  end;
  if h.command = HANDOFF then
    return true;
  end;
  r := rmw_request();
  return !waiting.valid & !(rmw_first & r.valid);
end;

function frontend_idle(): boolean;
begin
  return !(exists i: op_id_t do op[i].listed end) &
         rmw_state = RMW_IDLE & !waiting.valid & !writing_valid &
         forall k: stage_t do !pipe[k].valid end;
end;

function quiescent(): boolean;
begin
  return arrived = OPS & !head_valid & !clear_pending & frontend_idle();
end;

-- one mclk cycle

ruleset choice: choice_t; stall: boolean; start_clear: boolean; rmw_first: boolean do

rule "cycle"
  (choice = 0 | arrived < OPS & (!head_valid | head_leaves(rmw_first))) &
  (!stall | writing_valid | waiting.valid) &
  (!start_clear | !clear_used & !clear_pending) &
  (!rmw_first | contention())
==>
var
  ret: return_t;
  issued: return_t;
  rmw_wants: request_t;
  head_wants: request_t;
  granted: request_t;
  from_rmw: boolean;
  leaves: boolean;
  rmw_was: rmw_state_t;
  clearing: boolean;
  i: op_id_t;
  w: word_t;
  x: way_t;
begin
  -- decisions on the state at the clock edge
  ret := pipe[LATENCY];
  rmw_was := rmw_state;
  rmw_wants := rmw_request();
  head_wants := head_request();
  clearing := clear_pending & frontend_idle();
  undefine granted;
  granted.valid := false;
  from_rmw := false;
  if !waiting.valid then
    if rmw_wants.valid & (rmw_first | !head_wants.valid | head_wants.command = HANDOFF) then
      granted := rmw_wants;
      from_rmw := true;
    elsif head_wants.valid & head_wants.command != HANDOFF then
      granted := head_wants;
    end;
  end;
  leaves := false;

  -- returning burst
  if ret.valid then
    if ret.command = FILL_COMMAND then
      assert clb[ret.way].state = FILLING & clb[ret.way].line = ret.line "fill lands in a way that does not wait for it";
      clb[ret.way].state := VALID;
      clb[ret.way].slot := ret.slot;
    else
      i := ret.op;
      w := op[i].word;
      x := op[i].way;
      assert clb[x].state = VALID & clb[x].line = line_of(w) "slot read from a way that does not hold the line";
      assert ret.data = clb[x].slot[position_of(w)] "word decoded with a slot that is not its own";
      assert ret.data = op[i].expect & ret.bad = op[i].expect_bad "read out of queue order";
      if op[i].kind = READ then
        retire(i);
      else
        assert rmw_state = RMW_READ & rmw_op = i "RMW data without its RMW";
        if ret.bad then
          retire(i);
          rmw_state := RMW_IDLE;
          undefine rmw_op;
        else
          rmw_state := RMW_MERGE;
          rmw_count := MERGE;
        end;
      end;
    end;
  end;

  -- sequencer command
  undefine issued;
  issued.valid := false;
  if !stall then
    if writing_valid then
      i := writing;
      w := op[i].word;
      assert memory[w].slot = op[i].expect "slot command over another write's slot";
      memory[w].slot := i;
      for y: way_t do
        if clb[y].state = VALID & clb[y].line = line_of(w) then
          clb[y].slot[position_of(w)] := i;
        end;
      end;
      retire(i);
      writing_valid := false;
      undefine writing;
    elsif waiting.valid then
      switch waiting.command
      case READ_COMMAND:
        w := op[waiting.op].word;
        issued.valid := true;
        issued.command := READ_COMMAND;
        issued.op := waiting.op;
        issued.data := memory[w].data;
        issued.bad := memory[w].bad;
      case FILL_COMMAND:
        issued.valid := true;
        issued.command := FILL_COMMAND;
        issued.line := waiting.line;
        issued.way := waiting.way;
        for p: position_t do
          if p < words_in(waiting.line) then
            issued.slot[p] := memory[word_at(waiting.line, p)].slot;
          end;
        end;
      case WRITE_COMMAND:
        i := waiting.op;
        w := op[i].word;
        assert memory[w].data = op[i].expect "write lost or applied out of queue order";
        memory[w].data := i;
        memory[w].bad := false;
        writing_valid := true;
        writing := i;
      end;
      undefine waiting;
      waiting.valid := false;
    end;
  end;

  -- memory clear once the frontend is idle, then clear_done
  if clearing then
    for v: word_t do
      assert memory[v].data = reference[v].tag & memory[v].slot = reference[v].tag &
             memory[v].bad = reference[v].bad "memory clear before earlier writes finished";
      memory[v].data := 0;
      memory[v].slot := 0;
      memory[v].bad := false;
      reference[v].tag := 0;
      reference[v].bad := false;
    end;
    for y: way_t do
      undefine clb[y];
      clb[y].state := INVALID;
    end;
    clear_pending := false;
  end;

  -- accepted operation
  if granted.valid then
    waiting := granted;
    switch granted.command
    case FILL_COMMAND:
      undefine clb[granted.way];
      clb[granted.way].state := FILLING;
      clb[granted.way].line := granted.line;
      touch(granted.way);
    case READ_COMMAND:
      i := granted.op;
      w := op[i].word;
      touch(granted.way);
      op[i].way := granted.way;
      if from_rmw then
        rmw_state := RMW_READ;
      else
        op[i].listed := true;
        op[i].expect := reference[w].tag;
        op[i].expect_bad := reference[w].bad;
        leaves := true;
      end;
    case WRITE_COMMAND:
      i := granted.op;
      w := op[i].word;
      if from_rmw then
        assert !line_filling(line_of(w)) "RMW write while its line fills";
        rmw_state := RMW_IDLE;
        undefine rmw_op;
      else
        op[i].listed := true;
        op[i].expect := reference[w].tag;
        reference[w].tag := i;
        reference[w].bad := false;
        leaves := true;
      end;
    end;
  end;

  -- partial write into partial_write
  if head_wants.valid & head_wants.command = HANDOFF then
    i := head;
    w := op[i].word;
    op[i].listed := true;
    op[i].expect := reference[w].tag;
    op[i].expect_bad := reference[w].bad;
    if !reference[w].bad then
      reference[w].tag := i;
    end;
    rmw_state := RMW_PREPARE;
    rmw_op := i;
    leaves := true;
  end;

  -- decode, merge and encode
  if rmw_was = RMW_MERGE then
    if rmw_count > 1 then
      rmw_count := rmw_count - 1;
    else
      rmw_state := RMW_WRITE;
      undefine rmw_count;
    end;
  end;

  -- queue head
  if leaves then
    head_valid := false;
    undefine head;
  end;
  if choice != 0 & !head_valid then
    arrived := arrived + 1;
    i := arrived;
    undefine op[i];
    op[i].listed := false;
    if choice <= 4 then
      op[i].kind := READ;
      op[i].word := choice - 1;
    elsif choice <= 6 then
      op[i].kind := FULL;
      op[i].word := choice - 5;
    else
      op[i].kind := PARTIAL;
      op[i].word := choice - 7;
    end;
    head_valid := true;
    head := i;
  end;

  if start_clear then
    clear_pending := true;
    clear_used := true;
  end;

  -- return pipeline
  for k: stage_t do
    if k < LATENCY then
      pipe[LATENCY - k + 1] := pipe[LATENCY - k];
    end;
  end;
  pipe[1] := issued;
end;

end;

-- quiescent point

procedure start_round(inject: boolean);
begin
  for v: word_t do
    memory[v].data := 0;
    memory[v].slot := 0;
    reference[v].tag := 0;
  end;
  for y: way_t do
    if clb[y].state = VALID then
      for p: position_t do
        if p < words_in(clb[y].line) then
          clb[y].slot[p] := 0;
        end;
      end;
    end;
  end;
  if inject then
    memory[0].bad := true;
    reference[0].bad := true;
  end;
  for j: op_id_t do
    retire(j);
  end;
  arrived := 0;
  clear_used := false;
end;

ruleset inject: boolean do

  startstate "zeroed"
  begin
    for v: word_t do
      memory[v].bad := false;
      reference[v].bad := false;
    end;
    for y: way_t do
      undefine clb[y];
      clb[y].state := INVALID;
    end;
    lru := 0;
    head_valid := false;
    undefine head;
    rmw_state := RMW_IDLE;
    undefine rmw_op;
    undefine rmw_count;
    undefine waiting;
    waiting.valid := false;
    writing_valid := false;
    undefine writing;
    for k: stage_t do
      undefine pipe[k];
      pipe[k].valid := false;
    end;
    clear_pending := false;
    start_round(inject);
  end;

  -- tags are renamed at each quiescent point to keep the state space finite
  rule "next round"
    quiescent()
  ==>
  begin
    for v: word_t do
      assert memory[v].data = reference[v].tag & memory[v].slot = reference[v].tag &
             memory[v].bad = reference[v].bad "write lost";
    end;
    start_round(inject);
  end;

end;

invariant "check-line buffer equals SDRAM"
  forall y: way_t do
    clb[y].state != VALID |
    forall p: position_t do
      p >= words_in(clb[y].line) | clb[y].slot[p] = memory[word_at(clb[y].line, p)].slot
    end
  end;

invariant "one way for each line"
  forall x: way_t do
    forall y: way_t do
      x = y | clb[x].state = INVALID | clb[y].state = INVALID | clb[x].line != clb[y].line
    end
  end;

liveness "every round completes"
  quiescent();

cover "full write waits for a partial write of its word"
  head_valid & op[head].kind = FULL &
  exists i: op_id_t do op[i].listed & op[i].kind = PARTIAL & op[i].word = op[head].word end;

cover "full write waits for the slot read of a read of its word"
  head_valid & op[head].kind = FULL &
  exists i: op_id_t do op[i].listed & op[i].kind = READ & op[i].word = op[head].word end;

cover "write waits for its line to fill"
  head_valid & op[head].kind != READ & line_filling(line_of(op[head].word));

cover "slot command while its line fills"
  writing_valid & line_filling(line_of(op[writing].word));

cover "RMW reads an uncorrectable word"
  pipe[LATENCY].valid & pipe[LATENCY].command = READ_COMMAND & pipe[LATENCY].bad &
  op[pipe[LATENCY].op].kind = PARTIAL;

cover "read of a word whose line fills"
  waiting.valid & waiting.command = READ_COMMAND & line_filling(line_of(op[waiting.op].word));

cover "fill evicts a line"
  waiting.valid & waiting.command = FILL_COMMAND & waiting.evicts;

cover "fill waits for a free way"
  head_valid & op[head].kind = READ & find_way(line_of(op[head].word)) = WAYS & victim() = WAYS;

cover "memory clear with lines present"
  clear_pending & exists y: way_t do clb[y].state = VALID end;

cover "memory clear waits for an RMW"
  clear_pending & rmw_state != RMW_IDLE;
