-- Coherence of the queue-head cache with host writes, fills, write-backs
-- and the asynchronous advance doorbell

-- The ring starts as H -> A -> B -> H, with the H bit on H and
-- ASYNCLISTADDR at A. Software removes A or B, rings the doorbell and, after
-- IAA, takes the removed QH back and overwrites it. From then on any read or
-- write of that QH by the controller is an error. Each transaction flips the
-- endpoint's data toggle, which the controller keeps in the overlay, so a
-- toggle that goes on the bus out of date shows a lost write-back.

const
  SLOTS: 2;

  -- checked variants (0 is the design)
  STALE_RELEASE: 0;   -- 1: a snoop hit on a busy slot frees its tag at once
  RESUME_RULE: 0;     -- 1: resume at the walker position, 2: at ASYNCLISTADDR
  SKIP_DRAIN: 0;      -- 1: the doorbell flushes without waiting for the drain

type
  qh_t: enum { QH_H, QH_A, QH_B };
  slot_t: scalarset(SLOTS);
  toggle_t: 0..1;
  slot_state_t: enum { S_FREE, S_FILL, S_IDLE, S_BUSY };
  walk_mode_t: enum { W_RUN, W_DRAIN, W_FOLLOW, W_FLUSH };
  host_phase_t: enum { H_LINKED, H_REMOVED, H_RUNG, H_REUSED };
  steps_t: 0..3;

  slot_rec_t: record
    state: slot_state_t;
    tag: qh_t;
    stale: boolean;
    toggle: toggle_t;
  end;

  qh_rec_t: record
    link: qh_t;
    toggle: toggle_t;
  end;

var
  mem: array [qh_t] of qh_rec_t;
  slot: array [slot_t] of slot_rec_t;

  -- host side
  phase: host_phase_t;
  removed: qh_t;
  touches: 0..1;
  snoop_pending: boolean;
  snoop_addr: qh_t;

  -- walker
  mode: walk_mode_t;
  position: qh_t;
  fill_pending: boolean;
  fill_slot: slot_t;
  follow: qh_t;
  follow_steps: steps_t;
  resume: qh_t;
  iaa: boolean;

  -- bus and write-back
  bus_valid: boolean;
  bus_slot: slot_t;
  bus_tag: qh_t;
  wb_valid: boolean;
  wb_written: boolean;
  wb_slot: slot_t;
  wb_tag: qh_t;
  wb_toggle: toggle_t;

  -- endpoint toggle after every finished transaction
  device_toggle: array [qh_t] of toggle_t;

function reused(q: qh_t): boolean;
begin
  return phase = H_REUSED & q = removed;
end;

function lookup(q: qh_t): boolean;
begin
  return exists s: slot_t do slot[s].state != S_FREE & slot[s].tag = q end;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := S_FREE;
  undefine slot[s].tag;
  undefine slot[s].toggle;
  slot[s].stale := false;
end;

procedure host_write(q: qh_t);
begin
  assert !snoop_pending "two snoops in flight";
  snoop_pending := true;
  snoop_addr := q;
end;

startstate
begin
  mem[QH_H].link := QH_A;
  mem[QH_A].link := QH_B;
  mem[QH_B].link := QH_H;
  for q: qh_t do
    mem[q].toggle := 0;
    device_toggle[q] := 0;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  phase := H_LINKED;
  undefine removed;
  touches := 0;
  snoop_pending := false;
  undefine snoop_addr;
  mode := W_RUN;
  position := QH_A;
  fill_pending := false;
  undefine fill_slot;
  undefine follow;
  follow_steps := 0;
  undefine resume;
  iaa := false;
  bus_valid := false;
  undefine bus_slot;
  undefine bus_tag;
  wb_valid := false;
  wb_written := false;
  undefine wb_slot;
  undefine wb_tag;
  undefine wb_toggle;
end;

-- Host

ruleset x: qh_t do
  rule "host removes a queue head"
    phase = H_LINKED & x != QH_H & !snoop_pending
  ==>
  var prev: qh_t;
  begin
    for q: qh_t do
      if mem[q].link = x then
        prev := q;
      endif;
    end;
    mem[prev].link := mem[x].link;
    host_write(prev);
    removed := x;
    phase := H_REMOVED;
  end;
end;

ruleset x: qh_t do
  rule "host rewrites a link in place"
    touches = 0 & !snoop_pending & !reused(x) & phase != H_REUSED
  ==>
  begin
    host_write(x);
    touches := 1;
  end;
end;

rule "host rings the doorbell"
  phase = H_REMOVED & !snoop_pending
==>
begin
  phase := H_RUNG;
end;

rule "host reuses the removed queue head after IAA"
  phase = H_RUNG & iaa & !snoop_pending
==>
begin
  mem[removed].link := removed;
  mem[removed].toggle := 0;
  host_write(removed);
  phase := H_REUSED;
end;

-- Snoop, one cycle after the write

rule "snoop"
  snoop_pending
==>
begin
  for s: slot_t do
    if slot[s].state != S_FREE then
      if slot[s].tag = snoop_addr then
        switch slot[s].state
        case S_IDLE:
          clear_slot(s);
        case S_FILL:
          slot[s].stale := true;
        case S_BUSY:
          if STALE_RELEASE = 1 then
            clear_slot(s);
          else
            slot[s].stale := true;
          endif;
        endswitch;
      endif;
    endif;
  end;
  snoop_pending := false;
  undefine snoop_addr;
end;

-- Walker: one queue-head visit, tag look-up first

rule "walker visits a queue head"
  mode = W_RUN & !fill_pending
==>
var
  hit: boolean;
  free_found: boolean;
  chosen: slot_t;
begin
  assert !reused(position) "walker reads a queue head that software owns";
  hit := lookup(position);
  if !hit then
    free_found := false;
    for s: slot_t do
      if slot[s].state = S_FREE & !free_found then
        free_found := true;
        chosen := s;
      endif;
    end;
    if free_found then
      slot[chosen].state := S_FILL;
      slot[chosen].tag := position;
      slot[chosen].stale := false;
      slot[chosen].toggle := mem[position].toggle;
      fill_pending := true;
      fill_slot := chosen;
    endif;
  endif;
  position := mem[position].link;
end;

rule "fill completes"
  fill_pending
==>
begin
  assert slot[fill_slot].state = S_FILL "fill end for a slot that is not filling";
  if slot[fill_slot].stale then
    clear_slot(fill_slot);
  else
    slot[fill_slot].state := S_IDLE;
  endif;
  fill_pending := false;
  undefine fill_slot;
end;

-- Issue, bus and write-back

ruleset s: slot_t do
  rule "pick"
    mode = W_RUN & slot[s].state = S_IDLE & !bus_valid
  ==>
  begin
    assert !reused(slot[s].tag) "transaction for a queue head that software owns";
    assert slot[s].toggle = device_toggle[slot[s].tag] "data toggle out of date";
    slot[s].state := S_BUSY;
    bus_valid := true;
    bus_slot := s;
    bus_tag := slot[s].tag;
  end;
end;

rule "transaction ends"
  bus_valid & !wb_valid
==>
var q: qh_t;
begin
  q := bus_tag;
  device_toggle[q] := 1 - device_toggle[q];
  wb_valid := true;
  wb_written := false;
  wb_slot := bus_slot;
  wb_tag := q;
  wb_toggle := device_toggle[q];
  bus_valid := false;
  undefine bus_slot;
  undefine bus_tag;
end;

rule "write-back reaches memory"
  wb_valid & !wb_written
==>
begin
  assert !reused(wb_tag) "write-back into a queue head that software owns";
  mem[wb_tag].toggle := wb_toggle;
  wb_written := true;
end;

rule "write-back updates the slot"
  wb_valid & wb_written
==>
begin
  if !(slot[wb_slot].state = S_BUSY & slot[wb_slot].tag = wb_tag) then
    -- the variant that released the tag can only drop the update
    assert STALE_RELEASE = 1 "write-back for a slot that no longer holds its queue head";
  elsif slot[wb_slot].stale then
    clear_slot(wb_slot);
  else
    slot[wb_slot].state := S_IDLE;
    slot[wb_slot].toggle := wb_toggle;
  endif;
  wb_valid := false;
  wb_written := false;
  undefine wb_slot;
  undefine wb_tag;
  undefine wb_toggle;
end;

-- Doorbell

rule "doorbell stops fetches and picks"
  phase = H_RUNG & !iaa & mode = W_RUN
==>
begin
  mode := W_DRAIN;
end;

rule "drain ends"
  mode = W_DRAIN & (SKIP_DRAIN = 1 | (!fill_pending & !bus_valid & !wb_valid))
==>
begin
  mode := W_FOLLOW;
  follow := position;
  follow_steps := 0;
end;

rule "resume position search"
  mode = W_FOLLOW
==>
begin
  assert !reused(follow) "resume search reads a queue head that software owns";
  if RESUME_RULE = 1 then
    resume := position;
    mode := W_FLUSH;
  elsif RESUME_RULE = 2 then
    resume := QH_A;
    mode := W_FLUSH;
  elsif follow = QH_H then
    resume := follow;
    mode := W_FLUSH;
  else
    assert follow_steps < 3 "ring without a head queue head";
    follow := mem[follow].link;
    follow_steps := follow_steps + 1;
  endif;
end;

rule "flush and set IAA"
  mode = W_FLUSH & !snoop_pending
==>
begin
  for s: slot_t do
    if slot[s].state = S_IDLE then
      clear_slot(s);
    endif;
  end;
  position := resume;
  undefine resume;
  undefine follow;
  follow_steps := 0;
  iaa := true;
  mode := W_RUN;
end;

invariant "no slot keeps a reused queue head"
  forall s: slot_t do
    slot[s].state != S_FREE -> !reused(slot[s].tag)
  end;

invariant "only the walker's own fill is filling"
  forall s: slot_t do
    slot[s].state = S_FILL -> (fill_pending & fill_slot = s)
  end;

invariant "one transaction per slot"
  forall s: slot_t do
    slot[s].state = S_BUSY ->
      ((bus_valid & bus_slot = s) | (wb_valid & wb_slot = s))
  end;

liveness "doorbell answered"
  phase != H_RUNG | iaa;
