-- Issue and write-back pipeline, one rule firing per core cycle

-- Slots 0 and 1 are periodic interrupt QHs that start splits to one
-- translator, slot 2 is an asynchronous QH. A start-split costs two budget
-- units out of three, so two of them never fit in one microframe. A slot
-- body is reduced to a version number that counts its write-backs: the issue
-- read must return the version of the endpoint after its last transaction.

const
  FULL: 3;
  DEBIT: 2;
  PQ_DEPTH: 2;
  WBUF_DEPTH: 2;

  -- checked variants (0 is the design)
  NO_BUDGET_BYPASS: 0;   -- the debit stage uses the table value read a cycle earlier
  RELATIVE_TABLE: 0;     -- the table is chosen as current or next at debit time
  EARLY_RELEASE: 0;      -- a slot can be picked again once its result is in
  REFILL_ON_HIT: 0;      -- the periodic walk refills a resident slot
  NO_WBUF_BYPASS: 0;     -- the issue read ignores the write buffer

type
  slot_t: 0..2;
  periodic_t: 0..1;
  par_t: 0..1;
  ver_t: 0..1;
  budget_t: 0..FULL;
  count_t: 0..2;
  walk_t: enum { W_NONE, W_MARK, W_REWALK };

  stage_t: record
    valid: boolean;
    slot: slot_t;
    par: par_t;
    is_next: boolean;
    ver: ver_t;
    seen: budget_t;
  end;

  entry_t: record
    slot: slot_t;
    debited: boolean;
  end;

  wbuf_entry_t: record
    slot: slot_t;
    ver: ver_t;
  end;

  slot_rec_t: record
    valid: boolean;
    busy: boolean;
    mark: array [par_t] of boolean;
  end;

var
  cur: par_t;
  last: boolean;

  slot: array [slot_t] of slot_rec_t;
  device: array [slot_t] of ver_t;
  mem_ver: array [slot_t] of ver_t;
  sram: array [slot_t] of ver_t;

  wbuf: array [0..WBUF_DEPTH-1] of wbuf_entry_t;
  wbuf_count: 0..WBUF_DEPTH;

  st1: stage_t;
  st2: stage_t;
  st3: stage_t;
  st4: stage_t;
  last_debit_valid: boolean;
  last_debit_table: par_t;
  last_debit_value: budget_t;

  budget: array [par_t] of budget_t;
  queued: array [par_t] of count_t;
  started: array [par_t] of count_t;

  pq: array [par_t] of array [0..PQ_DEPTH-1] of entry_t;
  pq_count: array [par_t] of 0..PQ_DEPTH;
  aq: array [0..0] of entry_t;
  aq_count: 0..1;

  fill_valid: boolean;
  fill_slot: periodic_t;
  fill_ver: ver_t;

  bus_valid: boolean;
  bus_slot: slot_t;
  wb_valid: boolean;
  wb_slot: slot_t;

function periodic(s: slot_t): boolean;
begin
  return s < 2;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.par;
  undefine x.is_next;
  undefine x.ver;
  undefine x.seen;
end;

procedure release(s: slot_t);
begin
  slot[s].busy := false;
end;

-- kill every unstarted periodic entry of one table and credit its debit back
procedure kill_table(t: par_t);
begin
  if st1.valid & periodic(st1.slot) & st1.par = t then release(st1.slot); clear_stage(st1); endif;
  if st2.valid & periodic(st2.slot) & st2.par = t then release(st2.slot); clear_stage(st2); endif;
  if st3.valid & periodic(st3.slot) & st3.par = t then release(st3.slot); clear_stage(st3); endif;
  if st4.valid & periodic(st4.slot) & st4.par = t then release(st4.slot); clear_stage(st4); endif;
  for i: 0..PQ_DEPTH-1 do
    if i < pq_count[t] then
      release(pq[t][i].slot);
      if pq[t][i].debited then
        assert budget[t] + DEBIT <= FULL "credit-back above the full budget";
        budget[t] := budget[t] + DEBIT;
        queued[t] := queued[t] - 1;
      endif;
      undefine pq[t][i];
    endif;
  end;
  pq_count[t] := 0;
  if last_debit_valid & last_debit_table = t then
    last_debit_valid := false;
    undefine last_debit_table;
    undefine last_debit_value;
  endif;
end;

function in_flight(periodic_queue: boolean; t: par_t): count_t;
var n: 0..4;
begin
  n := 0;
  if st1.valid & periodic(st1.slot) = periodic_queue & (!periodic_queue | st1.par = t) then n := n + 1; endif;
  if st2.valid & periodic(st2.slot) = periodic_queue & (!periodic_queue | st2.par = t) then n := n + 1; endif;
  if st3.valid & periodic(st3.slot) = periodic_queue & (!periodic_queue | st3.par = t) then n := n + 1; endif;
  if st4.valid & periodic(st4.slot) = periodic_queue & (!periodic_queue | st4.par = t) then n := n + 1; endif;
  if n > 2 then
    return 2;
  endif;
  return n;
end;

procedure wbuf_push(s: slot_t; v: ver_t);
begin
  assert wbuf_count < WBUF_DEPTH "write buffer overflow";
  wbuf[wbuf_count].slot := s;
  wbuf[wbuf_count].ver := v;
  wbuf_count := wbuf_count + 1;
end;

procedure wbuf_pop();
begin
  sram[wbuf[0].slot] := wbuf[0].ver;
  for i: 0..WBUF_DEPTH-2 do
    wbuf[i] := wbuf[i+1];
  end;
  undefine wbuf[WBUF_DEPTH-1];
  wbuf_count := wbuf_count - 1;
end;

function issue_read(s: slot_t): ver_t;
var v: ver_t;
begin
  v := sram[s];
  if NO_WBUF_BYPASS = 0 then
    for i: 0..WBUF_DEPTH-1 do
      if i < wbuf_count then
        if wbuf[i].slot = s then
          v := wbuf[i].ver;
        endif;
      endif;
    end;
  endif;
  return v;
end;

procedure cycle(last_next: boolean; walk: walk_t; walk_slot: periodic_t; bus_end: boolean; wb_end: boolean);
var
  read_busy: boolean;
  pick: stage_t;
  table: par_t;
  avail: budget_t;
  old: par_t;
  s: slot_t;
begin
  -- bus: the result goes to write-back, then the next transaction starts
  if bus_valid & bus_end & !wb_valid then
    device[bus_slot] := 1 - device[bus_slot];
    wb_valid := true;
    wb_slot := bus_slot;
    if EARLY_RELEASE = 1 then
      release(bus_slot);
    endif;
    bus_valid := false;
    undefine bus_slot;
  elsif !bus_valid then
    if pq_count[cur] > 0 then
      bus_valid := true;
      bus_slot := pq[cur][0].slot;
      if pq[cur][0].debited then
        queued[cur] := queued[cur] - 1;
        started[cur] := started[cur] + 1;
      endif;
      for i: 0..PQ_DEPTH-1 do
        if i + 1 < PQ_DEPTH then
          pq[cur][i] := pq[cur][i+1];
        endif;
      end;
      undefine pq[cur][PQ_DEPTH-1];
      pq_count[cur] := pq_count[cur] - 1;
    elsif aq_count > 0 then
      bus_valid := true;
      bus_slot := aq[0].slot;
      undefine aq[0];
      aq_count := 0;
    endif;
  endif;

  -- cache port: the issue read has fixed priority, the write buffer drains otherwise
  read_busy := st1.valid;
  if read_busy then
    assert issue_read(st1.slot) = device[st1.slot] "issue read returns a stale slot body";
    st1.ver := issue_read(st1.slot);
  elsif wbuf_count > 0 then
    wbuf_pop();
  endif;

  -- write-back lands in memory and in the write buffer, then frees the slot
  if wb_valid & wb_end & wbuf_count < WBUF_DEPTH then
    mem_ver[wb_slot] := device[wb_slot];
    wbuf_push(wb_slot, device[wb_slot]);
    if EARLY_RELEASE = 0 then
      release(wb_slot);
    endif;
    wb_valid := false;
    undefine wb_slot;
  endif;

  -- fill words reach the write buffer some cycles after the memory read
  if fill_valid & wbuf_count < WBUF_DEPTH then
    wbuf_push(fill_slot, fill_ver);
    slot[fill_slot].valid := true;
    slot[fill_slot].mark[1 - cur] := true;
    fill_valid := false;
    undefine fill_slot;
    undefine fill_ver;
  endif;

  -- walker: periodic visit for the next microframe, or a re-walk of that set
  switch walk
  case W_MARK:
    s := walk_slot;
    if slot[s].valid & REFILL_ON_HIT = 0 then
      slot[s].mark[1 - cur] := true;
    elsif !fill_valid & !slot[s].busy | REFILL_ON_HIT = 1 & !fill_valid then
      fill_valid := true;
      fill_slot := s;
      fill_ver := mem_ver[s];
    endif;
  case W_REWALK:
    if !last then
      kill_table(1 - cur);
      assert budget[1 - cur] = FULL "re-walked table not full after credit-back";
      for x: slot_t do
        slot[x].mark[1 - cur] := false;
      end;
    endif;
  endswitch;

  -- debit stage: one read-modify-write against the pick's table, with bypass
  if st4.valid then
    if periodic(st4.slot) then
      if RELATIVE_TABLE = 1 then
        table := st4.is_next ? 1 - cur : cur;
      else
        table := st4.par;
      endif;
      avail := st4.seen;
      if NO_BUDGET_BYPASS = 0 & last_debit_valid & last_debit_table = table then
        avail := last_debit_value;
      endif;
      if avail >= DEBIT then
        assert pq_count[st4.par] < PQ_DEPTH "periodic queue full at enqueue";
        budget[table] := avail - DEBIT;
        queued[table] := queued[table] + 1;
        last_debit_valid := true;
        last_debit_table := table;
        last_debit_value := avail - DEBIT;
        pq[st4.par][pq_count[st4.par]].slot := st4.slot;
        pq[st4.par][pq_count[st4.par]].debited := true;
        pq_count[st4.par] := pq_count[st4.par] + 1;
      else
        release(st4.slot);
        last_debit_valid := false;
        undefine last_debit_table;
        undefine last_debit_value;
      endif;
    else
      assert aq_count = 0 "asynchronous queue full at enqueue";
      aq[0].slot := st4.slot;
      aq[0].debited := false;
      aq_count := 1;
      last_debit_valid := false;
      undefine last_debit_table;
      undefine last_debit_value;
    endif;
  else
    last_debit_valid := false;
    undefine last_debit_table;
    undefine last_debit_value;
  endif;

  -- picker: current periodic, then next periodic, then asynchronous
  clear_stage(pick);
  for x: slot_t do
    if !pick.valid & periodic(x) & slot[x].valid & !slot[x].busy & slot[x].mark[cur]
       & pq_count[cur] + in_flight(true, cur) < PQ_DEPTH then
      pick.valid := true; pick.slot := x; pick.par := cur; pick.is_next := false;
    endif;
  end;
  for x: slot_t do
    if !pick.valid & periodic(x) & slot[x].valid & !slot[x].busy & slot[x].mark[1 - cur]
       & pq_count[1 - cur] + in_flight(true, 1 - cur) < PQ_DEPTH then
      pick.valid := true; pick.slot := x; pick.par := 1 - cur; pick.is_next := true;
    endif;
  end;
  if !pick.valid & slot[2].valid & !slot[2].busy & aq_count + in_flight(false, cur) < 1 then
    pick.valid := true; pick.slot := 2; pick.par := cur; pick.is_next := false;
  endif;
  if pick.valid then
    slot[pick.slot].busy := true;
    if periodic(pick.slot) then
      slot[pick.slot].mark[pick.par] := false;
    endif;
  endif;

  -- pipeline advance, table read for the stage that debits next
  st4 := st3;
  st3 := st2;
  if st3.valid & periodic(st3.slot) then
    if RELATIVE_TABLE = 1 then
      st3.seen := budget[st3.is_next ? 1 - cur : cur];
    else
      st3.seen := budget[st3.par];
    endif;
  endif;
  st2 := st1;
  st1 := pick;

  -- microframe boundary: swap tables, drop the old microframe
  if last then
    old := cur;
    kill_table(old);
    assert budget[old] + DEBIT * started[old] = FULL "old table does not balance at the boundary";
    budget[old] := FULL;
    started[old] := 0;
    for x: slot_t do
      slot[x].mark[old] := false;
    end;
    cur := 1 - cur;
    for t: par_t do
      if st3.valid & periodic(st3.slot) & st3.par = t then
        st3.is_next := t != cur;
      endif;
      if st4.valid & periodic(st4.slot) & st4.par = t then
        st4.is_next := t != cur;
      endif;
    end;
    last := false;
  else
    last := last_next;
  endif;
end;

startstate
begin
  cur := 0;
  last := false;
  for s: slot_t do
    slot[s].valid := s = 2;
    slot[s].busy := false;
    slot[s].mark[0] := false;
    slot[s].mark[1] := false;
    device[s] := 0;
    mem_ver[s] := 0;
    sram[s] := 0;
  end;
  for i: 0..WBUF_DEPTH-1 do
    undefine wbuf[i];
  end;
  wbuf_count := 0;
  clear_stage(st1);
  clear_stage(st2);
  clear_stage(st3);
  clear_stage(st4);
  last_debit_valid := false;
  undefine last_debit_table;
  undefine last_debit_value;
  for t: par_t do
    budget[t] := FULL;
    queued[t] := 0;
    started[t] := 0;
    for i: 0..PQ_DEPTH-1 do
      undefine pq[t][i];
    end;
    pq_count[t] := 0;
  end;
  undefine aq[0];
  aq_count := 0;
  fill_valid := false;
  undefine fill_slot;
  undefine fill_ver;
  bus_valid := false;
  undefine bus_slot;
  wb_valid := false;
  undefine wb_slot;
end;

ruleset last_next: boolean; walk: walk_t; walk_slot: periodic_t; bus_end: boolean; wb_end: boolean do
  rule "core cycle"
    (walk = W_MARK | walk_slot = 0) & !(last & last_next)
  ==>
  begin
    cycle(last_next, walk, walk_slot, bus_end, wb_end);
  end;
end;

invariant "budget balances"
  forall t: par_t do
    budget[t] + DEBIT * (queued[t] + started[t]) = FULL
  end;

liveness "engine can go idle"
  !bus_valid & !wb_valid & !st1.valid & !st2.valid & !st3.valid & !st4.valid
  & pq_count[0] = 0 & pq_count[1] = 0 & aq_count = 0;
