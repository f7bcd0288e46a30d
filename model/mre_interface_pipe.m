-- Hessle-MRE copy and transmit pipelines on the interface queues, one rule per clock cycle

const
  INTERFACES: 2;
  HANDLES: 3;
  DESCRIPTORS: 4;

  -- cycles from the copy's interface stage to eg_act at the port
  ACT_DELAY: 2;

  TAIL_FORWARD: true;
  HEAD_FORWARD: true;
  COUNT_FORWARD: true;
  TRANSMIT_FIRST: true;
  DESC_FORWARD: true;
  -- the non-empty flag for the bank read is taken in the cycle of the read
  FLAG_AT_READ: true;

type
  iface_t: 0..INTERFACES - 1;
  request_t: 0..INTERFACES;
  handle_t: 0..HANDLES - 1;
  desc_t: 0..DESCRIPTORS - 1;
  fanout_t: 0..INTERFACES;
  seq_index_t: 0..HANDLES - 1;
  seq_len_t: 0..HANDLES;
  row_t: array[iface_t] of boolean;

  desc_word_t: record
    next: desc_t;
    first: handle_t;
    last: handle_t;
  end;

  iface_head_t: record
    cur: desc_t;
    hnd: handle_t;
    last: handle_t;
    exhausted: boolean;
  end;

  picker_t: record
    valid: boolean;
    first: handle_t;
    last: handle_t;
    remaining: row_t;
  end;

  -- copy stages: C1 tail read and allocation, C2 interface stage
  copy1_t: record
    valid: boolean;
    iface: iface_t;
    first: handle_t;
    last: handle_t;
  end;

  copy2_t: record
    valid: boolean;
    iface: iface_t;
    first: handle_t;
    last: handle_t;
    tail: desc_t;
    fresh: desc_t;
  end;

  -- transmit stages: request (head read), interface, finish, response register
  request_stage_t: record
    valid: boolean;
    iface: iface_t;
    flag: boolean;
  end;

  -- bank_read: the request stage read the descriptor bank; otherwise linked
  -- and link name the descriptor that a copy linked behind in that cycle
  iface_stage_t: record
    valid: boolean;
    iface: iface_t;
    head: iface_head_t;
    bank_read: boolean;
    linked: boolean;
    link: desc_t;
  end;

  finish_stage_t: record
    valid: boolean;
    iface: iface_t;
    empty: boolean;
    hnd: handle_t;
    ends_batch: boolean;
    count: fanout_t;
    head: iface_head_t;
  end;

  response_stage_t: record
    valid: boolean;
    iface: iface_t;
    empty: boolean;
    hnd: handle_t;
    last: boolean;
    count: fanout_t;
    head: iface_head_t;
  end;

  act_slot_t: record
    valid: boolean;
    iface: iface_t;
  end;

  pending_word_t: record
    valid: boolean;
    desc: desc_t;
    word: desc_word_t;
  end;

  owed_list_t: record
    len: seq_len_t;
    hnds: array[seq_index_t] of handle_t;
  end;

var
  -- tables
  next_handle: array[handle_t] of handle_t;
  fanout: array[handle_t] of fanout_t;
  handle_free: array[handle_t] of boolean;
  sent: array[handle_t] of fanout_t;
  delivered: array[handle_t] of fanout_t;
  desc_word: array[desc_t] of desc_word_t;
  successor: array[desc_t] of boolean;
  desc_free: array[desc_t] of boolean;
  iface_head: array[iface_t] of iface_head_t;
  iface_tail: array[iface_t] of desc_t;
  nonempty: array[iface_t] of boolean;
  word_queue: pending_word_t;

  -- pipeline registers
  picker: picker_t;
  copy1: copy1_t;
  copy2: copy2_t;
  request_stage: request_stage_t;
  iface_stage: iface_stage_t;
  finish_stage: finish_stage_t;
  response_stage: response_stage_t;
  act_pipe: array[1..ACT_DELAY] of act_slot_t;

  -- egress scheduler and reference state
  tracked: array[iface_t] of boolean;
  owed: array[iface_t] of owed_list_t;
  stopped: boolean;

-- visit choices: 1 one packet to interface 0, 2 two packets to interface 0, 3 one packet to both
function row_of(choice: 0..3): row_t;
var r: row_t;
begin
  for i: iface_t do
    r[i] := i = 0 | choice = 3;
  end;
  return r;
end;

function batch_length(choice: 0..3): 0..2;
begin
  if choice = 0 then
    return 0;
  elsif choice = 2 then
    return 2;
  else
    return 1;
  end;
end;

function free_handles(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if handle_free[h] then
      n := n + 1;
    end;
  end;
  return n;
end;

function owed_count(h: handle_t): 0..INTERFACES * HANDLES;
var n: 0..INTERFACES * HANDLES;
begin
  n := 0;
  for i: iface_t do
    for k: seq_index_t do
      if k < owed[i].len then
        if owed[i].hnds[k] = h then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- egress scheduler at the port
procedure scheduler_response(r: response_stage_t);
var i: iface_t;
begin
  i := r.iface;
  if r.empty then
    tracked[i] := false;
  else
    assert tracked[i] "packet response on an untracked interface";
    assert owed[i].len > 0 "packet not owed to this interface";
    assert owed[i].hnds[0] = r.hnd "packet out of order or sent twice";
    for k: seq_index_t do
      if k + 1 < owed[i].len then
        owed[i].hnds[k] := owed[i].hnds[k + 1];
      end;
    end;
    owed[i].len := owed[i].len - 1;
    undefine owed[i].hnds[owed[i].len];
    delivered[r.hnd] := delivered[r.hnd] + 1;
    if handle_free[r.hnd] then
      delivered[r.hnd] := 0;
    end;
    if r.last then
      tracked[i] := false;
    end;
  end;
end;

procedure scheduler_act(i: iface_t);
begin
  assert !tracked[i] "eg_act before the eg_rsp_last it follows";
  tracked[i] := true;
end;

startstate
begin
  undefine next_handle;
  undefine fanout;
  for h: handle_t do
    handle_free[h] := true;
    sent[h] := 0;
    delivered[h] := 0;
  end;

  -- descriptor i starts as head and tail of interface i
  undefine desc_word;
  for d: desc_t do
    if d < INTERFACES then
      successor[d] := false;
      desc_free[d] := false;
    else
      undefine successor[d];
      desc_free[d] := true;
    end;
  end;
  for i: iface_t do
    iface_head[i].cur := i;
    undefine iface_head[i].hnd;
    undefine iface_head[i].last;
    iface_head[i].exhausted := true;
    iface_tail[i] := i;
    nonempty[i] := false;
    tracked[i] := false;
    owed[i].len := 0;
    undefine owed[i].hnds;
  end;
  undefine word_queue;
  word_queue.valid := false;

  undefine picker;
  picker.valid := false;
  undefine copy1;
  copy1.valid := false;
  undefine copy2;
  copy2.valid := false;
  undefine request_stage;
  request_stage.valid := false;
  undefine iface_stage;
  iface_stage.valid := false;
  undefine finish_stage;
  finish_stage.valid := false;
  undefine response_stage;
  response_stage.valid := false;
  for k: 1..ACT_DELAY do
    undefine act_pipe[k];
    act_pipe[k].valid := false;
  end;
  stopped := false;
end;

rule "stop visits"
  !stopped
==>
begin
  stopped := true;
end;

-- one clock cycle: new visit and scheduler request
ruleset choice: 0..3; req: request_t do
rule "cycle"
  (choice = 0 | (!stopped & !picker.valid & free_handles() >= batch_length(choice)))
  & (req = INTERFACES | tracked[req])
==>
var head: iface_head_t;
    word: desc_word_t;
    hnd: handle_t;
    tail: desc_t;
    fresh: desc_t;
    found: boolean;
    stall: boolean;
    done: boolean;
    seen: boolean;
    count: fanout_t;
    i: iface_t;
    first: handle_t;
    second: handle_t;
    flag_at_start: array[iface_t] of boolean;
    head_at_start: array[iface_t] of iface_head_t;
    count_at_start: array[handle_t] of fanout_t;
    next_copy1: copy1_t;
    next_copy2: copy2_t;
    next_iface_stage: iface_stage_t;
    next_finish_stage: finish_stage_t;
    next_response_stage: response_stage_t;
    freed_desc: desc_t;
    free_desc: boolean;
    freed_hnd: handle_t;
    free_hnd: boolean;
begin
  undefine next_copy1;
  next_copy1.valid := false;
  undefine next_copy2;
  next_copy2.valid := false;
  undefine next_iface_stage;
  next_iface_stage.valid := false;
  undefine next_finish_stage;
  next_finish_stage.valid := false;
  undefine next_response_stage;
  next_response_stage.valid := false;
  free_desc := false;
  free_hnd := false;

  -- Stages run oldest first and each reads registered state as it was at the
  -- start of the cycle (through these copies where an older stage has already
  -- written it), so every forward below is written out.
  flag_at_start := nonempty;
  head_at_start := iface_head;
  count_at_start := sent;

  -- port: eg_rsp first, then eg_act
  if response_stage.valid then
    scheduler_response(response_stage);
  end;
  if act_pipe[1].valid then
    scheduler_act(act_pipe[1].iface);
  end;
  for k: 1..ACT_DELAY do
    if k < ACT_DELAY then
      act_pipe[k] := act_pipe[k + 1];
    end;
  end;
  undefine act_pipe[ACT_DELAY];
  act_pipe[ACT_DELAY].valid := false;

  -- finish stage: last decision, head write, count write, release
  if finish_stage.valid then
    i := finish_stage.iface;
    next_response_stage.valid := true;
    next_response_stage.iface := i;
    next_response_stage.empty := finish_stage.empty;
    next_response_stage.head := finish_stage.head;
    if !finish_stage.empty then
      hnd := finish_stage.hnd;
      count := finish_stage.count;
      if COUNT_FORWARD & response_stage.valid then
        if !response_stage.empty & response_stage.hnd = hnd then
          count := response_stage.count;
        end;
      end;
      count := count + 1;
      assert count <= fanout[hnd] "more copies sent than the fan-out";
      assert count = delivered[hnd] + 1 "count memory differs from the copies sent";
      if count = fanout[hnd] then
        sent[hnd] := 0;
        assert owed_count(hnd) = 1 "handle released before its last copy";
        freed_hnd := hnd;
        free_hnd := true;
      else
        sent[hnd] := count;
      end;
      next_response_stage.hnd := hnd;
      next_response_stage.count := count;
      next_response_stage.last := false;
      if finish_stage.ends_batch then
        next_response_stage.last := !successor[finish_stage.head.cur];
        if next_response_stage.last then
          nonempty[i] := false;
        end;
      end;
    end;
    iface_head[i] := finish_stage.head;
  end;

  -- interface stage: head merge, batch boundary or empty, handle choice, count read
  if iface_stage.valid then
    i := iface_stage.iface;
    head := iface_stage.head;
    if HEAD_FORWARD & response_stage.valid then
      if response_stage.iface = i then
        head := response_stage.head;
      end;
    end;
    if HEAD_FORWARD & finish_stage.valid then
      if finish_stage.iface = i then
        head := finish_stage.head;
      end;
    end;

    if head.exhausted & successor[head.cur] then
      if !iface_stage.bank_read then
        assert iface_stage.linked "descriptor word of a linked successor left unread";
        assert iface_stage.link = head.cur "descriptor word of a linked successor left unread";
      end;
      assert !desc_free[head.cur] "descriptor read after free";
      word := desc_word[head.cur];
      freed_desc := head.cur;
      free_desc := true;
      head.cur := word.next;
      head.hnd := word.first;
      head.last := word.last;
      head.exhausted := false;
    end;

    next_finish_stage.valid := true;
    next_finish_stage.iface := i;
    if head.exhausted then
      next_finish_stage.empty := true;
    else
      hnd := head.hnd;
      assert !handle_free[hnd] "record read after free";
      next_finish_stage.empty := false;
      next_finish_stage.hnd := hnd;
      next_finish_stage.count := count_at_start[hnd];
      next_finish_stage.ends_batch := hnd = head.last;
      if hnd = head.last then
        head.exhausted := true;
        undefine head.hnd;
        undefine head.last;
      else
        head.hnd := next_handle[hnd];
      end;
    end;
    next_finish_stage.head := head;
  end;

  -- request stage: head read and the bank read decision
  -- The bank is read only while the interface's flag is set. A word that a copy
  -- links in this cycle is not in the bank yet and comes through the queue's
  -- forward, which the interface stage takes in place of the bank.
  if request_stage.valid then
    next_iface_stage.valid := true;
    next_iface_stage.iface := request_stage.iface;
    next_iface_stage.head := head_at_start[request_stage.iface];
    if FLAG_AT_READ then
      next_iface_stage.bank_read := flag_at_start[request_stage.iface];
    else
      next_iface_stage.bank_read := request_stage.flag;
    end;
    if !next_iface_stage.bank_read then
      next_iface_stage.linked := false;
    end;
  end;

  -- descriptor write queue drains one cycle after the link
  if word_queue.valid then
    desc_word[word_queue.desc] := word_queue.word;
    undefine word_queue;
    word_queue.valid := false;
  end;

  -- C1: tail read and descriptor allocation
  stall := false;
  if copy1.valid then
    i := copy1.iface;
    tail := iface_tail[i];
    if TAIL_FORWARD & copy2.valid then
      if copy2.iface = i then
        tail := copy2.fresh;
      end;
    end;
    found := false;
    for d: desc_t do
      if !found & desc_free[d] then
        fresh := d;
        found := true;
      end;
    end;
    if found then
      desc_free[fresh] := false;
      next_copy2.valid := true;
      next_copy2.iface := i;
      next_copy2.first := copy1.first;
      next_copy2.last := copy1.last;
      next_copy2.tail := tail;
      next_copy2.fresh := fresh;
    else
      stall := true;
    end;
  end;

  -- C2: interface stage of the copy
  if copy2.valid then
    i := copy2.iface;
    tail := copy2.tail;
    assert !desc_free[tail] "link into a free descriptor";
    assert !successor[tail] "link behind a descriptor that has a successor";
    word.next := copy2.fresh;
    word.first := copy2.first;
    word.last := copy2.last;
    if DESC_FORWARD then
      desc_word[tail] := word;
    else
      word_queue.valid := true;
      word_queue.desc := tail;
      word_queue.word := word;
    end;
    successor[tail] := true;
    successor[copy2.fresh] := false;
    if next_iface_stage.valid then
      if !next_iface_stage.bank_read then
        next_iface_stage.linked := true;
        next_iface_stage.link := tail;
      end;
    end;
    iface_tail[i] := copy2.fresh;
    -- transmit first: the flag already carries this cycle's eg_rsp_last clear
    if TRANSMIT_FIRST then
      seen := nonempty[i];
    else
      seen := flag_at_start[i];
    end;
    if !seen then
      act_pipe[ACT_DELAY].valid := true;
      act_pipe[ACT_DELAY].iface := i;
    end;
    nonempty[i] := true;
  end;

  -- interface picker
  if stall then
    next_copy1 := copy1;
  elsif picker.valid then
    for k: iface_t do
      if picker.remaining[INTERFACES - 1 - k] then
        i := INTERFACES - 1 - k;
      end;
    end;
    next_copy1.valid := true;
    next_copy1.iface := i;
    next_copy1.first := picker.first;
    next_copy1.last := picker.last;
    owed[i].hnds[owed[i].len] := picker.first;
    owed[i].len := owed[i].len + 1;
    if picker.first != picker.last then
      owed[i].hnds[owed[i].len] := picker.last;
      owed[i].len := owed[i].len + 1;
    end;
    picker.remaining[i] := false;
    done := true;
    for k: iface_t do
      if picker.remaining[k] then
        done := false;
      end;
    end;
    if done then
      undefine picker;
      picker.valid := false;
    end;
  end;

  -- new visit: batch of one or two fresh packets
  if choice != 0 then
    found := false;
    for h: handle_t do
      if !found & handle_free[h] then
        first := h;
        found := true;
      end;
    end;
    handle_free[first] := false;
    second := first;
    if batch_length(choice) = 2 then
      found := false;
      for h: handle_t do
        if !found & handle_free[h] then
          second := h;
          found := true;
        end;
      end;
      handle_free[second] := false;
      next_handle[first] := second;
    end;
    picker.valid := true;
    picker.first := first;
    picker.last := second;
    picker.remaining := row_of(choice);
    count := 0;
    for k: iface_t do
      if picker.remaining[k] then
        count := count + 1;
      end;
    end;
    fanout[first] := count;
    fanout[second] := count;
  end;

  -- frees land at the end of the cycle
  if free_desc then
    assert !desc_free[freed_desc] "descriptor freed twice";
    desc_free[freed_desc] := true;
    undefine desc_word[freed_desc];
    undefine successor[freed_desc];
  end;
  if free_hnd then
    assert !handle_free[freed_hnd] "handle freed twice";
    handle_free[freed_hnd] := true;
    undefine next_handle[freed_hnd];
    undefine fanout[freed_hnd];
  end;

  -- scheduler request
  if req != INTERFACES then
    request_stage.valid := true;
    request_stage.iface := req;
    if !FLAG_AT_READ then
      request_stage.flag := flag_at_start[req];
    end;
  else
    undefine request_stage;
    request_stage.valid := false;
  end;

  copy1 := next_copy1;
  copy2 := next_copy2;
  iface_stage := next_iface_stage;
  finish_stage := next_finish_stage;
  response_stage := next_response_stage;
end;
end;

-- queue state once the transmit in the finish stage has written its head
function head_now(i: iface_t): iface_head_t;
begin
  if finish_stage.valid then
    if finish_stage.iface = i then
      return finish_stage.head;
    end;
  end;
  return iface_head[i];
end;

-- ownership
function word_of(d: desc_t): desc_word_t;
begin
  if word_queue.valid then
    if word_queue.desc = d then
      return word_queue.word;
    end;
  end;
  return desc_word[d];
end;

function desc_places(x: desc_t): 0..INTERFACES * DESCRIPTORS + 2;
var n: 0..INTERFACES * DESCRIPTORS + 2;
    d: desc_t;
    word: desc_word_t;
    head: iface_head_t;
begin
  n := 0;
  for i: iface_t do
    head := head_now(i);
    d := head.cur;
    if d = x then
      n := n + 1;
    end;
    for k: desc_t do
      if successor[d] then
        word := word_of(d);
        d := word.next;
        if d = x then
          n := n + 1;
        end;
      end;
    end;
  end;
  if copy2.valid then
    if copy2.fresh = x then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every descriptor is free, in flight to a copy, or in exactly one interface queue"
  forall d: desc_t do
    desc_free[d] = (desc_places(d) = 0) & desc_places(d) <= 1
  end;

invariant "an interface tail has no successor"
  forall i: iface_t do
    !successor[iface_tail[i]]
  end;

function response_carries(h: handle_t): boolean;
begin
  if response_stage.valid then
    if !response_stage.empty then
      return response_stage.hnd = h;
    end;
  end;
  return false;
end;

invariant "a free handle is owed nowhere but in the response register"
  forall h: handle_t do
    handle_free[h] -> sent[h] = 0
      & (response_carries(h) ? owed_count(h) = 1 : owed_count(h) = 0 & delivered[h] = 0)
  end;

function holds_packet(i: iface_t): boolean;
var head: iface_head_t;
begin
  head := head_now(i);
  return !head.exhausted | successor[head.cur];
end;

function last_pending(i: iface_t): boolean;
begin
  if finish_stage.valid then
    if finish_stage.iface = i & !finish_stage.empty then
      return finish_stage.ends_batch;
    end;
  end;
  return false;
end;

-- scheduler view once the eg_rsp and eg_act in flight have reached the port
function future_view(i: iface_t): boolean;
var v: boolean;
    clears: boolean;
begin
  v := tracked[i];
  for k: 1..ACT_DELAY + 2 do
    if k = 1 & response_stage.valid then
      if response_stage.iface = i & (response_stage.empty | response_stage.last) then
        v := false;
      end;
    end;
    if k = 2 & finish_stage.valid then
      if finish_stage.iface = i then
        clears := finish_stage.empty;
        if last_pending(i) then
          clears := !successor[finish_stage.head.cur];
        end;
        if clears then
          v := false;
        end;
      end;
    end;
    if k <= ACT_DELAY then
      if act_pipe[k].valid then
        if act_pipe[k].iface = i then
          v := true;
        end;
      end;
    end;
  end;
  return v;
end;

invariant "the scheduler will track exactly the interfaces that hold a packet"
  forall i: iface_t do
    future_view(i) = holds_packet(i)
  end;

invariant "the non-empty flag is clear only when the interface holds no packet"
  forall i: iface_t do
    nonempty[i] = (holds_packet(i) | last_pending(i))
  end;

liveness "queues drain once visits stop"
  stopped
  & !picker.valid & !copy1.valid & !copy2.valid
  & !request_stage.valid & !iface_stage.valid & !finish_stage.valid & !response_stage.valid
  & (forall k: 1..ACT_DELAY do !act_pipe[k].valid end)
  & (forall h: handle_t do handle_free[h] end)
  & (forall i: iface_t do !tracked[i] & !nonempty[i] & iface_head[i].cur = iface_tail[i] end);
