-- two AXI IDs, one word address, one write and one read for each ID between
-- quiescent points. A word is two packed beats here, not four, and every FIFO
-- and buffer is two deep. Bursts of several words, partial writes, FIXED and
-- DECERR requests, ECC errors, W beats ahead of their AW and the two resets
-- together are left out.

const
  BEATS: 2;
  DEPTH: 2;

type
  master_t: 0..1;
  value_t: 0..2;
  gen_t: 0..2;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  beat_t: 0..BEATS;
  resp_t: enum { OKAY, SLVERR };

  id_fifo_t: record
    count: count_t;
    entry: array [index_t] of master_t;
  end;

  w_beat_t: record
    owner: master_t;
    last: boolean;
  end;

  w_fifo_t: record
    count: count_t;
    entry: array [index_t] of w_beat_t;
  end;

  r_beat_t: record
    id: master_t;
    value: value_t;
    last: boolean;
  end;

  r_fifo_t: record
    count: count_t;
    entry: array [index_t] of r_beat_t;
  end;

  write_record_t: record
    id: master_t;
    left: beat_t;
    failed: boolean;
  end;

  write_log_t: record
    count: count_t;
    entry: array [index_t] of write_record_t;
  end;

  read_record_t: record
    id: master_t;
    sent: beat_t;
    failed: boolean;
  end;

  read_log_t: record
    count: count_t;
    entry: array [index_t] of read_record_t;
  end;

  b_channel_t: record
    valid: boolean;
    id: master_t;
    resp: resp_t;
  end;

  r_channel_t: record
    valid: boolean;
    id: master_t;
    value: value_t;
    resp: resp_t;
    last: boolean;
  end;

  wdb_word_t: record
    owner: master_t;
    beats: beat_t;
  end;

  wdb_t: record
    count: count_t;
    entry: array [index_t] of wdb_word_t;
  end;

  rrb_word_t: record
    id: master_t;
    value: value_t;
    sent: beat_t;
  end;

  rrb_t: record
    count: count_t;
    entry: array [index_t] of rrb_word_t;
  end;

  op_kind_t: enum { READ, WRITE };
  op_phase_t: enum { AWAIT_SLOT, AWAIT_DATA };

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    id: master_t;
    phase: op_phase_t;
    value: value_t;
  end;

  write_phase_t: enum { W_TODO, W_OPEN, W_DONE };
  read_phase_t: enum { R_TODO, R_OPEN, R_DONE };

  master_state_t: record
    dma: boolean;
    write: write_phase_t;
    sent: beat_t;
    read: read_phase_t;
    received: beat_t;
    floor: gen_t;
    value: value_t;
  end;

  mclk_state_t: enum { M_RUN, M_DRAIN, M_RESET, M_FLUSH };
  aclk_state_t: enum { A_RUN, A_FLUSH };

var
  master: array [master_t] of master_state_t;

  -- axi_slave
  write_log: write_log_t;
  read_log: read_log_t;
  b_channel: b_channel_t;
  r_channel: r_channel_t;
  mclk_down: boolean;
  aclk_state: aclk_state_t;

  -- crossings
  aw_fifo: id_fifo_t;
  ar_fifo: id_fifo_t;
  w_fifo: w_fifo_t;
  b_fifo: id_fifo_t;
  r_fifo: r_fifo_t;

  -- mclk side
  mclk_state: mclk_state_t;
  flush_seen: boolean;
  wdb: wdb_t;
  rrb: rrb_t;
  waiting: op_t;
  current: op_t;

  -- sdram word and observers
  mem_data: value_t;
  mem_slot: value_t;
  applied: array [master_t] of gen_t;
  applied_count: gen_t;
  acked: gen_t;
  reset_used: boolean;

-- queue helpers

procedure push_id(var q: id_fifo_t; id: master_t);
begin
  assert q.count < DEPTH "id fifo overflow";
  q.entry[q.count] := id;
  q.count := q.count + 1;
end;

procedure pop_id(var q: id_fifo_t);
begin
  for i: index_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure clear_id(var q: id_fifo_t);
begin
  undefine q;
  q.count := 0;
end;

procedure push_w(var q: w_fifo_t; b: w_beat_t);
begin
  assert q.count < DEPTH "w fifo overflow";
  q.entry[q.count] := b;
  q.count := q.count + 1;
end;

procedure pop_w(var q: w_fifo_t);
begin
  for i: index_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_r(var q: r_fifo_t; b: r_beat_t);
begin
  assert q.count < DEPTH "r fifo overflow";
  q.entry[q.count] := b;
  q.count := q.count + 1;
end;

procedure pop_r(var q: r_fifo_t);
begin
  for i: index_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure pop_write_log();
begin
  for i: index_t do
    if i + 1 < write_log.count then
      write_log.entry[i] := write_log.entry[i + 1];
    end;
  end;
  undefine write_log.entry[write_log.count - 1];
  write_log.count := write_log.count - 1;
end;

procedure pop_read_log();
begin
  for i: index_t do
    if i + 1 < read_log.count then
      read_log.entry[i] := read_log.entry[i + 1];
    end;
  end;
  undefine read_log.entry[read_log.count - 1];
  read_log.count := read_log.count - 1;
end;

procedure pop_wdb();
begin
  for i: index_t do
    if i + 1 < wdb.count then
      wdb.entry[i] := wdb.entry[i + 1];
    end;
  end;
  undefine wdb.entry[wdb.count - 1];
  wdb.count := wdb.count - 1;
end;

procedure pop_rrb();
begin
  for i: index_t do
    if i + 1 < rrb.count then
      rrb.entry[i] := rrb.entry[i + 1];
    end;
  end;
  undefine rrb.entry[rrb.count - 1];
  rrb.count := rrb.count - 1;
end;

procedure clear_fifos();
begin
  clear_id(aw_fifo);
  clear_id(ar_fifo);
  clear_id(b_fifo);
  undefine w_fifo;
  w_fifo.count := 0;
  undefine r_fifo;
  r_fifo.count := 0;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_mclk();
begin
  undefine wdb;
  wdb.count := 0;
  undefine rrb;
  rrb.count := 0;
  clear_op(waiting);
  clear_op(current);
end;

procedure clear_aclk();
begin
  undefine write_log;
  write_log.count := 0;
  undefine read_log;
  read_log.count := 0;
  undefine b_channel;
  b_channel.valid := false;
  undefine r_channel;
  r_channel.valid := false;
end;

function gen_of(v: value_t): gen_t;
begin
  if v = 0 then
    return 0;
  end;
  return applied[v - 1];
end;

function reads_reserved(): count_t;
var n: count_t;
begin
  n := rrb.count;
  if waiting.valid & waiting.kind = READ then
    n := n + 1;
  end;
  if current.valid & current.kind = READ then
    n := n + 1;
  end;
  return n;
end;

function open_write(m: master_t): boolean;
begin
  for i: index_t do
    if i < write_log.count & write_log.entry[i].left > 0 then
      return write_log.entry[i].id = m;
    end;
  end;
  return false;
end;

function first_open_write(): index_t;
begin
  for i: index_t do
    if i < write_log.count & write_log.entry[i].left > 0 then
      return i;
    end;
  end;
  error "no write waits for data";
  return 0;
end;

function live_writes(): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < write_log.count & !write_log.entry[i].failed then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_read_beats(): 0..DEPTH * BEATS;
var n: 0..DEPTH * BEATS;
begin
  n := 0;
  for i: index_t do
    if i < read_log.count & !read_log.entry[i].failed then
      n := n + BEATS - read_log.entry[i].sent;
    end;
  end;
  return n;
end;

-- masters

ruleset m: master_t do

  rule "aw handshake"
    master[m].write = W_TODO & aclk_state = A_RUN & !mclk_down &
    mclk_state != M_RESET & write_log.count < DEPTH & aw_fifo.count < DEPTH
  ==>
  begin
    write_log.entry[write_log.count].id := m;
    write_log.entry[write_log.count].left := BEATS;
    write_log.entry[write_log.count].failed := false;
    write_log.count := write_log.count + 1;
    push_id(aw_fifo, m);
    master[m].write := W_OPEN;
    master[m].sent := 0;
  end;

  -- a failed write's remaining beats are taken and dropped, so that they are
  -- never seen as the next write's data
  rule "w handshake"
    master[m].write = W_OPEN & master[m].sent < BEATS &
    (!master[m].dma | master[m].read = R_DONE) &
    aclk_state = A_RUN & open_write(m) &
    (write_log.entry[first_open_write()].failed |
     (mclk_state != M_RESET & w_fifo.count < DEPTH))
  ==>
  var i: index_t;
      beat: w_beat_t;
  begin
    i := first_open_write();
    beat.owner := m;
    beat.last := master[m].sent = BEATS - 1;
    if !write_log.entry[i].failed then
      push_w(w_fifo, beat);
    end;
    write_log.entry[i].left := write_log.entry[i].left - 1;
    master[m].sent := master[m].sent + 1;
  end;

  rule "ar handshake"
    master[m].read = R_TODO & (!master[m].dma | master[m].write != W_TODO) &
    aclk_state = A_RUN & !mclk_down & mclk_state != M_RESET &
    read_log.count < DEPTH & ar_fifo.count < DEPTH
  ==>
  begin
    read_log.entry[read_log.count].id := m;
    read_log.entry[read_log.count].sent := 0;
    read_log.entry[read_log.count].failed := false;
    read_log.count := read_log.count + 1;
    push_id(ar_fifo, m);
    master[m].read := R_OPEN;
    master[m].received := 0;
    master[m].floor := acked;
  end;

  rule "b handshake"
    b_channel.valid & b_channel.id = m
  ==>
  begin
    if master[m].write != W_OPEN | master[m].sent != BEATS then
      error "B for no write waiting for one";
    end;
    if b_channel.resp = OKAY then
      assert applied[m] > 0 "B OKAY before the write's last DFI command";
      if applied[m] > acked then
        acked := applied[m];
      end;
    end;
    master[m].write := W_DONE;
    undefine master[m].sent;
    undefine b_channel;
    b_channel.valid := false;
  end;

  rule "r handshake"
    r_channel.valid & r_channel.id = m
  ==>
  begin
    if master[m].read != R_OPEN then
      error "R beat for no open read";
    end;
    assert r_channel.last = (master[m].received = BEATS - 1) "RLAST on the wrong beat";
    if r_channel.resp = OKAY then
      assert gen_of(r_channel.value) >= master[m].floor "read misses a write whose B came before its AR";
      if isundefined(master[m].value) then
        master[m].value := r_channel.value;
      else
        assert master[m].value = r_channel.value "beats of one word from two writes";
      end;
    end;
    master[m].received := master[m].received + 1;
    if r_channel.last then
      master[m].read := R_DONE;
      undefine master[m].received;
      undefine master[m].floor;
      undefine master[m].value;
    end;
    undefine r_channel;
    r_channel.valid := false;
  end;

end;

-- axi_slave responses

rule "b from fifo"
  aclk_state = A_RUN & !b_channel.valid & write_log.count > 0 &
  !write_log.entry[0].failed & b_fifo.count > 0
==>
begin
  assert b_fifo.entry[0] = write_log.entry[0].id "B out of request order";
  assert write_log.entry[0].left = 0 "B before the write's last W beat";
  b_channel.valid := true;
  b_channel.id := b_fifo.entry[0];
  b_channel.resp := OKAY;
  pop_id(b_fifo);
  pop_write_log();
end;

rule "b slverr"
  aclk_state = A_RUN & !b_channel.valid & write_log.count > 0 &
  write_log.entry[0].failed & write_log.entry[0].left = 0
==>
begin
  b_channel.valid := true;
  b_channel.id := write_log.entry[0].id;
  b_channel.resp := SLVERR;
  pop_write_log();
end;

rule "r from fifo"
  aclk_state = A_RUN & !r_channel.valid & read_log.count > 0 &
  !read_log.entry[0].failed & r_fifo.count > 0
==>
begin
  assert r_fifo.entry[0].id = read_log.entry[0].id "R out of request order";
  assert r_fifo.entry[0].last = (read_log.entry[0].sent = BEATS - 1) "R FIFO last on the wrong beat";
  r_channel.valid := true;
  r_channel.id := r_fifo.entry[0].id;
  r_channel.value := r_fifo.entry[0].value;
  r_channel.resp := OKAY;
  r_channel.last := r_fifo.entry[0].last;
  pop_r(r_fifo);
  read_log.entry[0].sent := read_log.entry[0].sent + 1;
  if r_channel.last then
    pop_read_log();
  end;
end;

rule "r slverr"
  aclk_state = A_RUN & !r_channel.valid & read_log.count > 0 &
  read_log.entry[0].failed
==>
begin
  r_channel.valid := true;
  r_channel.id := read_log.entry[0].id;
  r_channel.resp := SLVERR;
  r_channel.last := read_log.entry[0].sent = BEATS - 1;
  read_log.entry[0].sent := read_log.entry[0].sent + 1;
  if r_channel.last then
    pop_read_log();
  end;
end;

-- request_queue

rule "w beat into wdb"
  mclk_state != M_RESET & w_fifo.count > 0 &
  (wdb.count > 0 & wdb.entry[wdb.count - 1].beats < BEATS | wdb.count < DEPTH)
==>
var beat: w_beat_t;
    i: index_t;
begin
  beat := w_fifo.entry[0];
  pop_w(w_fifo);
  if wdb.count > 0 & wdb.entry[wdb.count - 1].beats < BEATS then
    i := wdb.count - 1;
    assert wdb.entry[i].owner = beat.owner "W beats of two writes in one word";
  else
    i := wdb.count;
    wdb.entry[i].owner := beat.owner;
    wdb.entry[i].beats := 0;
    wdb.count := wdb.count + 1;
  end;
  wdb.entry[i].beats := wdb.entry[i].beats + 1;
  assert beat.last = (wdb.entry[i].beats = BEATS) "W last on the wrong beat";
end;

-- a write is admitted only with its last W beat in the write data buffer
rule "admit write"
  mclk_state = M_RUN & aw_fifo.count > 0 & !waiting.valid &
  wdb.count > 0 & wdb.entry[0].beats = BEATS
==>
begin
  waiting.valid := true;
  waiting.kind := WRITE;
  waiting.id := aw_fifo.entry[0];
  pop_id(aw_fifo);
end;

rule "admit read"
  mclk_state = M_RUN & ar_fifo.count > 0 & !waiting.valid &
  reads_reserved() < DEPTH
==>
begin
  waiting.valid := true;
  waiting.kind := READ;
  waiting.id := ar_fifo.entry[0];
  pop_id(ar_fifo);
end;

-- dfi_sequencer

rule "first command"
  mclk_state = M_RUN & waiting.valid & !current.valid &
  (waiting.kind = READ | wdb.count > 0 & wdb.entry[0].beats = BEATS)
==>
begin
  current := waiting;
  clear_op(waiting);
  if current.kind = WRITE then
    assert wdb.entry[0].owner = current.id "write paired with another write's data";
    current.value := current.id + 1;
    mem_data := current.value;
    pop_wdb();
    current.phase := AWAIT_SLOT;
  else
    assert mem_data = mem_slot "read of a half-written word";
    current.value := mem_data;
    current.phase := AWAIT_DATA;
  end;
end;

rule "slot command"
  current.valid & current.kind = WRITE & current.phase = AWAIT_SLOT &
  mclk_state != M_RESET
==>
begin
  mem_slot := current.value;
  applied_count := applied_count + 1;
  applied[current.id] := applied_count;
  if mclk_state != M_FLUSH then
    push_id(b_fifo, current.id);
  end;
  clear_op(current);
end;

rule "read data"
  current.valid & current.kind = READ & current.phase = AWAIT_DATA &
  mclk_state != M_RESET
==>
begin
  if mclk_state != M_FLUSH then
    rrb.entry[rrb.count].id := current.id;
    rrb.entry[rrb.count].value := current.value;
    rrb.entry[rrb.count].sent := 0;
    rrb.count := rrb.count + 1;
  end;
  clear_op(current);
end;

rule "r beat into fifo"
  mclk_state != M_RESET & rrb.count > 0 & r_fifo.count < DEPTH
==>
var beat: r_beat_t;
begin
  beat.id := rrb.entry[0].id;
  beat.value := rrb.entry[0].value;
  beat.last := rrb.entry[0].sent = BEATS - 1;
  push_r(r_fifo, beat);
  rrb.entry[0].sent := rrb.entry[0].sent + 1;
  if beat.last then
    pop_rrb();
  end;
end;

-- mclk reset alone

rule "mrst_n asserted"
  !reset_used & mclk_state = M_RUN & aclk_state = A_RUN
==>
begin
  reset_used := true;
  mclk_state := M_DRAIN;
end;

-- the sequencer finishes a write in progress before the mclk logic enters
-- reset, so that the word is never left half written
rule "mclk drained"
  mclk_state = M_DRAIN & !(current.valid & current.kind = WRITE)
==>
begin
  mclk_state := M_RESET;
  clear_mclk();
  clear_fifos();
end;

rule "aclk sees mclk reset"
  mclk_state = M_RESET & !mclk_down
==>
begin
  mclk_down := true;
  for i: index_t do
    if i < write_log.count then
      write_log.entry[i].failed := true;
    end;
    if i < read_log.count then
      read_log.entry[i].failed := true;
    end;
  end;
end;

-- the reset lasts until its assertion has crossed to aclk
rule "mrst_n released"
  mclk_state = M_RESET & mclk_down
==>
begin
  mclk_state := M_RUN;
end;

rule "aclk sees mclk release"
  mclk_down & mclk_state != M_RESET
==>
begin
  mclk_down := false;
end;

-- aclk reset alone

rule "arst_n asserted"
  !reset_used & aclk_state = A_RUN & mclk_state = M_RUN & !mclk_down
==>
begin
  reset_used := true;
  aclk_state := A_FLUSH;
  flush_seen := false;
  clear_aclk();
  clear_fifos();
  for m: master_t do
    if master[m].write = W_OPEN then
      master[m].write := W_DONE;
      undefine master[m].sent;
    end;
    if master[m].read = R_OPEN then
      master[m].read := R_DONE;
      undefine master[m].received;
      undefine master[m].floor;
      undefine master[m].value;
    end;
  end;
end;

rule "mclk takes m_flush"
  aclk_state = A_FLUSH & !flush_seen & mclk_state = M_RUN
==>
begin
  flush_seen := true;
  mclk_state := M_FLUSH;
  clear_fifos();
  undefine wdb;
  wdb.count := 0;
  undefine rrb;
  rrb.count := 0;
  clear_op(waiting);
end;

rule "mclk flush done"
  mclk_state = M_FLUSH & !current.valid
==>
begin
  mclk_state := M_RUN;
end;

rule "aclk accepts again"
  aclk_state = A_FLUSH & flush_seen & mclk_state = M_RUN
==>
begin
  aclk_state := A_RUN;
  undefine flush_seen;
end;

-- quiescent point

function quiescent(): boolean;
begin
  return forall m: master_t do
           master[m].write = W_DONE & master[m].read = R_DONE
         end &
         aclk_state = A_RUN & mclk_state = M_RUN & !mclk_down &
         write_log.count = 0 & read_log.count = 0 &
         !b_channel.valid & !r_channel.valid &
         aw_fifo.count = 0 & ar_fifo.count = 0 & w_fifo.count = 0 &
         b_fifo.count = 0 & r_fifo.count = 0 &
         wdb.count = 0 & rrb.count = 0 & !waiting.valid & !current.valid;
end;

procedure start(dma0: boolean; dma1: boolean);
begin
  for m: master_t do
    undefine master[m];
    master[m].write := W_TODO;
    master[m].read := R_TODO;
  end;
  master[0].dma := dma0;
  master[1].dma := dma1;
  mem_data := 0;
  mem_slot := 0;
  for m: master_t do
    applied[m] := 0;
  end;
  applied_count := 0;
  acked := 0;
  reset_used := false;
end;

ruleset dma0: boolean; dma1: boolean do

  startstate "idle"
  begin
    clear_aclk();
    clear_fifos();
    clear_mclk();
    mclk_down := false;
    aclk_state := A_RUN;
    mclk_state := M_RUN;
    undefine flush_seen;
    start(dma0, dma1);
  end;

  -- values are renamed at each quiescent point to keep the state space finite
  rule "next round"
    quiescent()
  ==>
  begin
    assert mem_data = mem_slot "word left half written";
    start(dma0, dma1);
  end;

end;

invariant "no stray B"
  aclk_state = A_RUN -> b_fifo.count <= live_writes();

invariant "no stray R beat"
  aclk_state = A_RUN -> r_fifo.count <= live_read_beats();

liveness "every round completes"
  quiescent();

cover "read finished while its own write waits for W"
  exists m: master_t do
    master[m].dma & master[m].write = W_OPEN & master[m].sent = 0 &
    master[m].read = R_DONE
  end;

cover "read returns the other ID's write"
  r_channel.valid & r_channel.resp = OKAY & r_channel.value = 2 - r_channel.id;

cover "two writes and two reads accepted"
  write_log.count = 2 & read_log.count = 2;

cover "W beats dropped for a failed write"
  write_log.count > 0 & write_log.entry[0].failed &
  write_log.entry[0].left > 0 & write_log.entry[0].left < BEATS;

cover "SLVERR beat after an OKAY beat"
  r_channel.valid & r_channel.resp = SLVERR &
  master[r_channel.id].received > 0 & !isundefined(master[r_channel.id].value);

cover "B SLVERR for a write that reached DRAM"
  b_channel.valid & b_channel.resp = SLVERR & applied[b_channel.id] > 0;

cover "write finished during m_flush"
  mclk_state = M_FLUSH & current.valid & current.kind = WRITE;

cover "read finished during m_flush"
  mclk_state = M_FLUSH & current.valid & current.kind = READ;
