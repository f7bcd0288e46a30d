-- Hessle-MRE units and the messages between them, one message per step

const
  GROUPS: 2;
  INTERFACES: 2;
  HANDLES: 3;
  DESCRIPTORS: 4;
  POINTERS: 4;
  VISIT_SLOTS: 2;
  REQUEST_SLOTS: 2;

  LAST_CHECKS_SUCCESSOR: true;

type
  group_t: 0..GROUPS - 1;
  port_group_t: 0..GROUPS;
  iface_t: 0..INTERFACES - 1;
  desc_t: 0..DESCRIPTORS - 1;
  handle_t: scalarset(HANDLES);
  ptr_t: scalarset(POINTERS);
  fanout_t: 0..INTERFACES;
  copies_t: 0..INTERFACES;
  seq_index_t: 0..HANDLES - 1;
  seq_len_t: 0..HANDLES;
  row_t: array[iface_t] of boolean;

  packet_record_t: record
    ptr: ptr_t;
    fanout: fanout_t;
    next: handle_t;
  end;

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

  session_head_t: record
    first: handle_t;
    tailcopy: handle_t;
  end;

  visit_t: record
    group: group_t;
    first: handle_t;
    last: handle_t;
    remaining: row_t;
  end;

  notification_t: record
    valid: boolean;
    ptr: ptr_t;
    group: port_group_t;
  end;

  owed_list_t: record
    len: seq_len_t;
    ptrs: array[seq_index_t] of ptr_t;
  end;

var
  -- configuration
  row: array[group_t] of row_t;

  -- sessions and group picker
  session_head: array[group_t] of session_head_t;
  session_tail: array[group_t] of handle_t;
  active: array[group_t] of boolean;

  -- packet records, counts, handle pool
  packet: array[handle_t] of packet_record_t;
  sent: array[handle_t] of copies_t;
  handle_free: array[handle_t] of boolean;

  -- descriptors and interface queues
  desc_word: array[desc_t] of desc_word_t;
  successor: array[desc_t] of boolean;
  desc_free: array[desc_t] of boolean;
  iface_head: array[iface_t] of iface_head_t;
  iface_tail: array[iface_t] of desc_t;
  nonempty: array[iface_t] of boolean;

  -- channels
  notification: notification_t;
  visits: 0..VISIT_SLOTS;
  visit: array[0..VISIT_SLOTS - 1] of visit_t;
  requests: 0..REQUEST_SLOTS;
  request: array[0..REQUEST_SLOTS - 1] of iface_t;

  -- packet buffer and egress scheduler
  at_buffer: array[ptr_t] of boolean;
  tracked: array[iface_t] of boolean;

  -- reference state
  group_of: array[ptr_t] of group_t;
  owed: array[group_t] of array[iface_t] of owed_list_t;
  stopped: boolean;

function fanout_of(r: row_t): fanout_t;
var n: fanout_t;
begin
  n := 0;
  for i: iface_t do
    if r[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function accepted(g: port_group_t): boolean;
begin
  if g = GROUPS then
    return false;
  end;
  return fanout_of(row[g]) > 0;
end;

function owed_anywhere(p: ptr_t): boolean;
begin
  for g: group_t do
    for i: iface_t do
      for k: seq_index_t do
        if k < owed[g][i].len then
          if owed[g][i].ptrs[k] = p then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- egress scheduler view
procedure scheduler_act(i: iface_t);
begin
  assert !tracked[i] "eg_act on an interface the scheduler already tracks";
  tracked[i] := true;
end;

procedure scheduler_packet(i: iface_t; p: ptr_t; last: boolean);
var g: group_t;
begin
  assert tracked[i] "packet response on an untracked interface";
  g := group_of[p];
  assert owed[g][i].len > 0 "packet not owed to this interface";
  assert owed[g][i].ptrs[0] = p "packet out of arrival order or sent twice";
  for k: seq_index_t do
    if k + 1 < owed[g][i].len then
      owed[g][i].ptrs[k] := owed[g][i].ptrs[k + 1];
    end;
  end;
  owed[g][i].len := owed[g][i].len - 1;
  undefine owed[g][i].ptrs[owed[g][i].len];
  if last then
    tracked[i] := false;
  end;
end;

procedure scheduler_empty(i: iface_t);
begin
  tracked[i] := false;
end;

-- packet buffer release
procedure release(p: ptr_t);
begin
  assert !at_buffer[p] "pointer released twice";
  assert !owed_anywhere(p) "pointer released before its last copy";
  at_buffer[p] := true;
  undefine group_of[p];
end;

procedure free_handle(h: handle_t);
begin
  assert !handle_free[h] "handle freed twice";
  handle_free[h] := true;
  undefine packet[h];
end;

procedure free_descriptor(d: desc_t);
begin
  assert !desc_free[d] "descriptor freed twice";
  desc_free[d] := true;
  undefine desc_word[d];
  undefine successor[d];
end;

-- batch walk, used by the checks
function batch_holds(first: handle_t; last: handle_t; h: handle_t): boolean;
var x: handle_t;
begin
  x := first;
  for k: seq_index_t do
    assert !handle_free[x] "batch reaches a free handle";
    if x = h then
      return true;
    end;
    if x = last then
      return false;
    end;
    x := packet[x].next;
  end;
  error "batch chain longer than the handle pool";
  return false;
end;

-- group 0 goes to both interfaces, group 1 to interface 1 or, with a fan-out of zero, nowhere
ruleset r1: 0..1 do
startstate
begin
  for g: group_t do
    for i: iface_t do
      if g = 0 then
        row[g][i] := true;
      else
        row[g][i] := r1 = 1 & i = 1;
      end;
    end;
    undefine session_head[g];
    undefine session_tail[g];
    active[g] := false;
  end;

  for h: handle_t do
    undefine packet[h];
    sent[h] := 0;
    handle_free[h] := true;
  end;

  -- descriptor i starts as head and tail of interface i
  for d: desc_t do
    undefine desc_word[d];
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
  end;

  notification.valid := false;
  undefine notification.ptr;
  undefine notification.group;
  visits := 0;
  undefine visit;
  requests := 0;
  undefine request;

  for p: ptr_t do
    at_buffer[p] := true;
    undefine group_of[p];
  end;
  for g: group_t do
    for i: iface_t do
      owed[g][i].len := 0;
      undefine owed[g][i].ptrs;
    end;
  end;
  stopped := false;
end;
end;

-- packet buffer
ruleset p: ptr_t; g: port_group_t do
rule "notify"
  !stopped & at_buffer[p] & !notification.valid
==>
begin
  at_buffer[p] := false;
  notification.valid := true;
  notification.ptr := p;
  notification.group := g;
end;
end;

rule "stop arrivals"
  !stopped
==>
begin
  stopped := true;
end;

-- arrival
rule "arrival drop"
  notification.valid & !accepted(notification.group)
==>
begin
  release(notification.ptr);
  notification.valid := false;
  undefine notification.ptr;
  undefine notification.group;
end;

ruleset h: handle_t do
rule "arrival"
  notification.valid & accepted(notification.group) & handle_free[h]
==>
var g: group_t;
    p: ptr_t;
    t: handle_t;
begin
  g := notification.group;
  p := notification.ptr;

  assert sent[h] = 0 "count memory not zero at allocation";
  handle_free[h] := false;
  packet[h].ptr := p;
  packet[h].fanout := fanout_of(row[g]);
  undefine packet[h].next;

  if active[g] then
    t := session_tail[g];
    assert !handle_free[t] "link into a free handle";
    packet[t].next := h;
    session_head[g].tailcopy := h;
  else
    session_head[g].first := h;
    session_head[g].tailcopy := h;
    active[g] := true;
  end;
  session_tail[g] := h;

  group_of[p] := g;
  for i: iface_t do
    if row[g][i] then
      owed[g][i].ptrs[owed[g][i].len] := p;
      owed[g][i].len := owed[g][i].len + 1;
    end;
  end;

  notification.valid := false;
  undefine notification.ptr;
  undefine notification.group;
end;
end;

-- group picker and visit
ruleset g: group_t do
rule "pick"
  active[g] & visits < VISIT_SLOTS
==>
begin
  visit[visits].group := g;
  visit[visits].first := session_head[g].first;
  visit[visits].last := session_head[g].tailcopy;
  visit[visits].remaining := row[g];
  visits := visits + 1;
  active[g] := false;
  undefine session_head[g];
  undefine session_tail[g];
end;
end;

-- interface picker and copy
ruleset n: desc_t do
rule "copy"
  visits > 0 & desc_free[n]
==>
var v: visit_t;
    i: iface_t;
    t: desc_t;
    done: boolean;
begin
  v := visit[0];
  for k: iface_t do
    if v.remaining[INTERFACES - 1 - k] then
      i := INTERFACES - 1 - k;
    end;
  end;

  t := iface_tail[i];
  assert !desc_free[t] "interface tail is a free descriptor";
  assert !successor[t] "interface tail already has a successor";
  assert batch_holds(v.first, v.last, v.last) "batch does not reach its last handle";

  desc_word[t].next := n;
  desc_word[t].first := v.first;
  desc_word[t].last := v.last;
  successor[t] := true;
  successor[n] := false;
  desc_free[n] := false;
  iface_tail[i] := n;
  if !nonempty[i] then
    nonempty[i] := true;
    scheduler_act(i);
  end;

  v.remaining[i] := false;
  done := true;
  for k: iface_t do
    if v.remaining[k] then
      done := false;
    end;
  end;
  if done then
    for k: 0..VISIT_SLOTS - 2 do
      if k + 1 < visits then
        visit[k] := visit[k + 1];
      end;
    end;
    visits := visits - 1;
    undefine visit[visits];
  else
    visit[0] := v;
  end;
end;
end;

-- egress scheduler requests
ruleset i: iface_t do
rule "request"
  tracked[i] & requests < REQUEST_SLOTS
==>
begin
  request[requests] := i;
  requests := requests + 1;
end;
end;

-- transmit
rule "transmit"
  requests > 0
==>
var i: iface_t;
    head: iface_head_t;
    word: desc_word_t;
    h: handle_t;
    p: ptr_t;
    last: boolean;
begin
  i := request[0];
  for k: 0..REQUEST_SLOTS - 2 do
    if k + 1 < requests then
      request[k] := request[k + 1];
    end;
  end;
  requests := requests - 1;
  undefine request[requests];

  head := iface_head[i];

  -- batch boundary
  if head.exhausted & successor[head.cur] then
    assert !desc_free[head.cur] "descriptor read after free";
    word := desc_word[head.cur];
    free_descriptor(head.cur);
    head.cur := word.next;
    head.hnd := word.first;
    head.last := word.last;
    head.exhausted := false;
  end;

  if head.exhausted then
    assert !nonempty[i] "eg_rsp_empty from an interface that holds a packet";
    scheduler_empty(i);
  else
    h := head.hnd;
    assert !handle_free[h] "record read after free";
    p := packet[h].ptr;
    sent[h] := sent[h] + 1;

    if h = head.last then
      head.exhausted := true;
      undefine head.hnd;
      undefine head.last;
    else
      head.hnd := packet[h].next;
    end;

    last := head.exhausted & (!LAST_CHECKS_SUCCESSOR | !successor[head.cur]);
    if last then
      nonempty[i] := false;
    end;
    scheduler_packet(i, p, last);

    if sent[h] = packet[h].fanout then
      sent[h] := 0;
      free_handle(h);
      release(p);
    end;
  end;

  iface_head[i] := head;
end;

-- ownership
function handle_places(h: handle_t): 0..3 * (GROUPS + VISIT_SLOTS + INTERFACES * DESCRIPTORS);
var n: 0..3 * (GROUPS + VISIT_SLOTS + INTERFACES * DESCRIPTORS);
    d: desc_t;
begin
  n := 0;
  for g: group_t do
    if active[g] then
      if batch_holds(session_head[g].first, session_head[g].tailcopy, h) then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..VISIT_SLOTS - 1 do
    if k < visits then
      if batch_holds(visit[k].first, visit[k].last, h) then
        n := n + 1;
      end;
    end;
  end;
  for i: iface_t do
    if !iface_head[i].exhausted then
      if batch_holds(iface_head[i].hnd, iface_head[i].last, h) then
        n := n + 1;
      end;
    end;
    d := iface_head[i].cur;
    for k: desc_t do
      if successor[d] then
        if batch_holds(desc_word[d].first, desc_word[d].last, h) then
          n := n + 1;
        end;
        d := desc_word[d].next;
      end;
    end;
  end;
  return n;
end;

-- copies still to be linked or sent for handle h
function copies_pending(h: handle_t): copies_t;
var n: 0..INTERFACES * (GROUPS + VISIT_SLOTS + DESCRIPTORS);
    d: desc_t;
begin
  n := 0;
  for g: group_t do
    if active[g] then
      if batch_holds(session_head[g].first, session_head[g].tailcopy, h) then
        n := n + fanout_of(row[g]);
      end;
    end;
  end;
  for k: 0..VISIT_SLOTS - 1 do
    if k < visits then
      if batch_holds(visit[k].first, visit[k].last, h) then
        n := n + fanout_of(visit[k].remaining);
      end;
    end;
  end;
  for i: iface_t do
    if !iface_head[i].exhausted then
      if batch_holds(iface_head[i].hnd, iface_head[i].last, h) then
        n := n + 1;
      end;
    end;
    d := iface_head[i].cur;
    for k: desc_t do
      if successor[d] then
        if batch_holds(desc_word[d].first, desc_word[d].last, h) then
          n := n + 1;
        end;
        d := desc_word[d].next;
      end;
    end;
  end;
  assert n <= INTERFACES "more copies pending than interfaces";
  return n;
end;

invariant "a free handle is in no queue and a live handle is in one"
  forall h: handle_t do
    handle_free[h] -> handle_places(h) = 0
  end;

invariant "copies sent plus copies pending equal the fan-out"
  forall h: handle_t do
    !handle_free[h] -> sent[h] + copies_pending(h) = packet[h].fanout
  end;

invariant "count memory is zero for a free handle"
  forall h: handle_t do
    handle_free[h] -> sent[h] = 0
  end;

function desc_places(x: desc_t): 0..INTERFACES * DESCRIPTORS;
var n: 0..INTERFACES * DESCRIPTORS;
    d: desc_t;
begin
  n := 0;
  for i: iface_t do
    d := iface_head[i].cur;
    if d = x then
      n := n + 1;
    end;
    for k: desc_t do
      if successor[d] then
        d := desc_word[d].next;
        if d = x then
          n := n + 1;
        end;
      end;
    end;
    assert d = iface_tail[i] "interface queue does not end at its tail";
    assert !successor[d] "interface tail has a successor";
  end;
  return n;
end;

invariant "every descriptor is either free or in exactly one interface queue"
  forall d: desc_t do
    desc_free[d] = (desc_places(d) = 0) & desc_places(d) <= 1
  end;

-- scheduler view
invariant "the scheduler tracks exactly the interfaces that hold a packet"
  forall i: iface_t do
    tracked[i] = nonempty[i]
    & nonempty[i] = (!iface_head[i].exhausted | successor[iface_head[i].cur])
  end;

-- drain
liveness "engine drains once arrivals stop"
  stopped
  & !notification.valid
  & visits = 0
  & requests = 0
  & (forall g: group_t do !active[g] end)
  & (forall h: handle_t do handle_free[h] end)
  & (forall p: ptr_t do at_buffer[p] end)
  & (forall i: iface_t do !tracked[i] & !nonempty[i] end)
  & (forall i: iface_t do iface_head[i].cur = iface_tail[i] end);
