-- Hessle-MRE arrival and visit pipelines on one group, with row commit and enable, one rule per clock cycle

const
  INTERFACES: 2;
  HANDLES: 3;

  -- cycles from the pick to the head-word read
  HEAD_READ_DELAY: 1;

  HEAD_READ_SEES_SAME_CYCLE: false;
  TAIL_FORWARD: true;
  BUSY_ON_ARRIVALS: true;
  BUSY_ON_VISIT: true;

type
  iface_t: 0..INTERFACES - 1;
  handle_t: 0..HANDLES - 1;
  fanout_t: 0..INTERFACES;
  row_code_t: 0..3;
  seq_index_t: 0..HANDLES - 1;
  seq_len_t: 0..HANDLES;

  handle_list_t: record
    len: seq_len_t;
    hnds: array[seq_index_t] of handle_t;
  end;

  session_head_t: record
    first: handle_t;
    tailcopy: handle_t;
  end;

  -- A1 input register, A2 session tail read and handle allocation, A3 active-set stage
  arrival1_t: record
    valid: boolean;
    in_range: boolean;
  end;

  arrival3_t: record
    valid: boolean;
    hnd: handle_t;
    tail: handle_t;
  end;

  -- V1 pick and take, V2 head and row read, then one interface issued a cycle
  visit_t: record
    stage: 0..3;
    wait: 0..HEAD_READ_DELAY;
    first: handle_t;
    last: handle_t;
    to_issue: fanout_t;
  end;

var
  -- configuration: row and fan-out count are committed together
  row: row_code_t;
  fanout_count: fanout_t;
  enable: boolean;

  -- session words, active bit, records
  session_head: session_head_t;
  session_tail: handle_t;
  active: boolean;
  next_handle: array[handle_t] of handle_t;
  fanout: array[handle_t] of fanout_t;
  handle_free: array[handle_t] of boolean;

  -- pipeline registers
  arrival1: arrival1_t;
  arrival2: arrival1_t;
  arrival3: arrival3_t;
  visit: visit_t;

  -- reference state
  queued: handle_list_t;
  taken: handle_list_t;
  stopped: boolean;

function popcount(r: row_code_t): fanout_t;
var n: fanout_t;
begin
  n := 0;
  for i: iface_t do
    if ((r >> i) & 1) = 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_list(l: handle_list_t; h: handle_t): boolean;
begin
  for k: seq_index_t do
    if k < l.len then
      if l.hnds[k] = h then
        return true;
      end;
    end;
  end;
  return false;
end;

function busy(): boolean;
begin
  if active then
    return true;
  end;
  if BUSY_ON_VISIT & visit.stage != 0 then
    return true;
  end;
  if BUSY_ON_ARRIVALS then
    if (arrival1.valid & arrival1.in_range) | (arrival2.valid & arrival2.in_range) | arrival3.valid then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  row := 0;
  fanout_count := 0;
  enable := false;
  undefine session_head;
  undefine session_tail;
  active := false;
  undefine next_handle;
  undefine fanout;
  for h: handle_t do
    handle_free[h] := true;
  end;
  undefine arrival1;
  arrival1.valid := false;
  undefine arrival2;
  arrival2.valid := false;
  undefine arrival3;
  arrival3.valid := false;
  undefine visit;
  visit.stage := 0;
  queued.len := 0;
  undefine queued.hnds;
  taken.len := 0;
  undefine taken.hnds;
  stopped := false;
end;

rule "stop notifications"
  !stopped
==>
begin
  stopped := true;
end;

-- one clock cycle
-- notification: 0 none, 1 to the group, 2 out of range
-- configuration: 0 none, 1 clear enable, 2 set enable, 3..6 commit row 0..3
ruleset notify: 0..2; config: 0..6 do
rule "cycle"
  notify = 0 | !stopped
==>
var head_word: session_head_t;
    read_word: session_head_t;
    hnd: handle_t;
    found: boolean;
    stall: boolean;
    x: handle_t;
    next_arrival3: arrival3_t;
    was_active: boolean;
    arrival_wrote_head: boolean;
    tail_word: handle_t;
begin
  undefine next_arrival3;
  next_arrival3.valid := false;
  was_active := active;
  head_word := session_head;
  if !isundefined(session_tail) then
    tail_word := session_tail;
  end;
  arrival_wrote_head := false;

  -- A3: active-set stage, ordered ahead of a pick in the same cycle
  if arrival3.valid then
    hnd := arrival3.hnd;
    if was_active then
      assert !handle_free[arrival3.tail] "link into a free handle";
      assert in_list(queued, arrival3.tail) "link behind a handle that is not the session tail";
      next_handle[arrival3.tail] := hnd;
      session_head.tailcopy := hnd;
    else
      session_head.first := hnd;
      session_head.tailcopy := hnd;
      active := true;
      arrival_wrote_head := true;
    end;
    session_tail := hnd;
    queued.hnds[queued.len] := hnd;
    queued.len := queued.len + 1;
  end;

  -- V2 onwards: head read, row read, interface issue
  if visit.stage = 2 then
    if visit.wait > 0 then
      visit.wait := visit.wait - 1;
    else
      read_word := head_word;
      if HEAD_READ_SEES_SAME_CYCLE & arrival_wrote_head then
        read_word := session_head;
      end;
      visit.first := read_word.first;
      visit.last := read_word.tailcopy;
      assert taken.len > 0 "visit without a batch";
      assert visit.first = taken.hnds[0] "batch starts at the wrong packet";
      x := visit.first;
      for k: seq_index_t do
        if k < taken.len then
          assert x = taken.hnds[k] "batch chain differs from the packets taken";
          assert fanout[x] = popcount(row) "packet fan-out differs from the row it is copied to";
          if k + 1 < taken.len then
            assert x != visit.last "batch ends early";
            x := next_handle[x];
          end;
        end;
      end;
      assert x = visit.last "batch does not end at the last packet taken";
      if !active then
        undefine session_head;
        undefine session_tail;
      end;
      visit.to_issue := popcount(row);
      visit.stage := 3;
    end;
  elsif visit.stage = 3 then
    visit.to_issue := visit.to_issue - 1;
    if visit.to_issue = 0 then
      for k: seq_index_t do
        if k < taken.len then
          assert !handle_free[taken.hnds[k]] "handle freed twice";
          handle_free[taken.hnds[k]] := true;
          undefine next_handle[taken.hnds[k]];
          undefine fanout[taken.hnds[k]];
        end;
      end;
      taken.len := 0;
      undefine taken.hnds;
      undefine visit;
      visit.stage := 0;
    end;
  end;

  -- V1: pick and take, from the registered active bit
  if visit.stage = 0 & was_active then
    taken := queued;
    queued.len := 0;
    undefine queued.hnds;
    active := false;
    visit.stage := 2;
    visit.wait := HEAD_READ_DELAY - 1;
  end;

  -- A2: session tail read, drop rules, handle allocation
  stall := false;
  -- a dropped notification releases its pointer and takes no handle
  if arrival2.valid then
    if arrival2.in_range & enable & fanout_count > 0 then
      found := false;
      for h: handle_t do
        if !found & handle_free[h] then
          hnd := h;
          found := true;
        end;
      end;
      if found then
        handle_free[hnd] := false;
        fanout[hnd] := fanout_count;
        undefine next_handle[hnd];
        next_arrival3.valid := true;
        next_arrival3.hnd := hnd;
        if TAIL_FORWARD & arrival3.valid then
          next_arrival3.tail := arrival3.hnd;
        elsif was_active | arrival3.valid then
          next_arrival3.tail := tail_word;
        end;
      else
        stall := true;
      end;
    end;
  end;

  -- configuration access
  if config = 1 then
    enable := false;
  elsif config = 2 then
    enable := true;
  elsif config >= 3 & !busy() then
    row := config - 3;
    fanout_count := popcount(config - 3);
  end;

  -- A1 and a new notification
  arrival3 := next_arrival3;
  if !stall then
    arrival2 := arrival1;
    undefine arrival1;
    arrival1.valid := false;
    if notify != 0 then
      arrival1.valid := true;
      arrival1.in_range := notify = 1;
    end;
  end;
end;
end;

invariant "a free handle is neither queued nor taken"
  forall h: handle_t do
    handle_free[h] -> !in_list(queued, h) & !in_list(taken, h)
  end;

invariant "the active bit is set exactly while packets are queued"
  active = (queued.len > 0);

liveness "session drains once notifications stop"
  stopped
  & !arrival1.valid & !arrival2.valid & !arrival3.valid
  & visit.stage = 0 & !active
  & (forall h: handle_t do handle_free[h] end);
