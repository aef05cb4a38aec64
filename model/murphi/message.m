-- Vertex-cache slot protocol: messages between lookup, vertex fetch, vertex write and retire

const
  FIXED: true;
  FIX_RELEASE: FIXED;
  FIX_ANCHOR: FIXED;
  RING: 3;
  ANCHORS: 2;
  WINDOW: 2;
  OCCS: 32;
  INDICES: 2;
  QUEUE: 1;
  MISSES: 1;
  CREDITS: 1;
  LANES: 2;
  RELEASES: 1;

type
  index_t: scalarset(INDICES);
  slot_t: 0..RING+ANCHORS-1;
  ring_t: 0..RING-1;
  anchor_t: 0..ANCHORS-1;
  occ_t: 0..OCCS-1;
  lane_t: 0..LANES-1;
  topology_t: enum { list, strip, fan };

  command_t: record
    restart: boolean;
    index: index_t;
  end;

  corner_t: record
    slot: slot_t;
    occ: occ_t;
  end;

  entry_t: record
    restart: boolean;
    corner: corner_t;
  end;

  result_t: record
    markonly: boolean;
    corner: array[0..2] of slot_t;
    mark: occ_t;
    release_anchor: boolean;
    anchor: anchor_t;
    seq: 0..LANES-1;
  end;

  miss_t: record
    slot: slot_t;
    index: index_t;
  end;

  pending_t: record
    count: 0..2;
    index: array[0..1] of index_t;
  end;

  release_t: record
    mark: occ_t;
    release_anchor: boolean;
    anchor: anchor_t;
  end;

var
  topology: topology_t;

  -- command register
  command_full: boolean;
  command: command_t;

  -- lookup tables
  pointer: ring_t;
  next_occ: occ_t;
  fan_start: boolean;
  next_anchor: anchor_t;
  tag: array[slot_t] of index_t;
  tag_valid: array[ring_t] of boolean;
  free: array[ring_t] of boolean;
  released: array[ring_t] of boolean;
  occ: array[ring_t] of occ_t;
  busy: array[anchor_t] of boolean;
  anchor_released: array[anchor_t] of boolean;
  valid: array[slot_t] of boolean;
  data: array[slot_t] of index_t;

  -- index queue
  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of entry_t;

  -- miss queue and vertex fetch
  miss_count: 0..MISSES;
  miss_queue: array[0..MISSES-1] of miss_t;
  pending: array[slot_t] of pending_t;
  fetch_credits: 0..CREDITS;
  credits_on_wire: 0..CREDITS;

  -- vertex input buffer
  buffer_count: 0..CREDITS;
  buffer: array[0..CREDITS-1] of miss_t;

  -- assembler
  held_count: 0..2;
  held: array[0..1] of corner_t;
  last_occ: occ_t;
  deal_lane: lane_t;

  -- lanes and retire
  lane_full: array[lane_t] of boolean;
  lane: array[lane_t] of result_t;
  retire_lane: lane_t;
  in_lanes: 0..LANES;
  release_count: 0..RELEASES;
  release: array[0..RELEASES-1] of release_t;

-- occurrence compare
-- Every occurrence is kept relative to the release mark, which stays at 0. The
-- slot logic only compares differences modulo OCCS, so this is exact and saves
-- the factor of OCCS that an absolute counter would add.
function reached(o: occ_t): boolean;
begin
  return (OCCS - o) % OCCS < OCCS / 2;
end;

function in_window(s: ring_t): boolean;
begin
  return (s - pointer + RING) % RING < WINDOW;
end;

function in_flight(): 0..OCCS;
begin
  return (next_occ - 1 + OCCS) % OCCS;
end;

-- free bits
procedure update_free(s: ring_t);
begin
  if !free[s] then
    if FIX_RELEASE & !released[s] & reached(occ[s]) then
      released[s] := true;
      undefine occ[s];
    end;
    if valid[s] & (released[s] | !isundefined(occ[s]) & reached(occ[s])) then
      free[s] := true;
      released[s] := false;
      undefine occ[s];
      if !tag_valid[s] then
        undefine tag[s];
        undefine data[s];
      end;
    end;
  end;
end;

procedure update_anchor(a: anchor_t);
begin
  if busy[a] & anchor_released[a] & (!FIX_ANCHOR | valid[RING + a]) then
    busy[a] := false;
    anchor_released[a] := false;
    undefine tag[RING + a];
    if valid[RING + a] then
      undefine data[RING + a];
    end;
  end;
end;

-- ownership
function referenced(s: slot_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue_count & !queue[i].restart & queue[i].corner.slot = s then
      return true;
    end;
  end;
  for i := 0 to 1 do
    if i < held_count & held[i].slot = s then
      return true;
    end;
  end;
  for l: lane_t do
    if lane_full[l] & !lane[l].markonly then
      for k := 0 to 2 do
        if lane[l].corner[k] = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure shift(var o: occ_t; d: occ_t);
begin
  if !isundefined(o) then
    o := (o - d + OCCS) % OCCS;
  end;
end;

procedure move_mark(d: occ_t);
begin
  for s: ring_t do
    shift(occ[s], d);
  end;
  for i := 0 to QUEUE - 1 do
    if i < queue_count & !queue[i].restart then
      shift(queue[i].corner.occ, d);
    end;
  end;
  for i := 0 to 1 do
    if i < held_count then
      shift(held[i].occ, d);
    end;
  end;
  shift(last_occ, d);
  for l: lane_t do
    if lane_full[l] then
      shift(lane[l].mark, d);
    end;
  end;
  for i := 0 to RELEASES - 1 do
    if i < release_count then
      shift(release[i].mark, d);
    end;
  end;
  shift(next_occ, d);
end;

procedure push_miss(s: slot_t; v: index_t);
begin
  miss_queue[miss_count].slot := s;
  miss_queue[miss_count].index := v;
  miss_count := miss_count + 1;
end;

procedure push_entry(s: slot_t);
begin
  queue[queue_count].restart := false;
  queue[queue_count].corner.slot := s;
  queue[queue_count].corner.occ := next_occ;
  queue_count := queue_count + 1;
  next_occ := (next_occ + 1) % OCCS;
end;

procedure allocate(s: slot_t; v: index_t);
begin
  assert !referenced(s) "slot reused while in flight";
  tag[s] := v;
  valid[s] := false;
  undefine data[s];
  push_miss(s, v);
  push_entry(s);
end;

-- source
ruleset v: index_t do
  rule "command index"
    !command_full
  ==>
  begin
    command_full := true;
    command.restart := false;
    command.index := v;
  end;
end;

rule "command restart"
  !command_full
==>
begin
  command_full := true;
  command.restart := true;
  undefine command.index;
end;

-- lookup
rule "lookup restart"
  command_full & command.restart & queue_count < QUEUE
==>
begin
  queue[queue_count].restart := true;
  undefine queue[queue_count].corner;
  queue_count := queue_count + 1;
  fan_start := topology = fan;
  command_full := false;
  undefine command;
end;

rule "lookup fan start"
  command_full & !command.restart & fan_start
  & !busy[next_anchor] & miss_count < MISSES & queue_count < QUEUE
==>
begin
  assert in_flight() < OCCS / 2 "occurrence span";
  busy[next_anchor] := true;
  allocate(RING + next_anchor, command.index);
  next_anchor := (next_anchor + 1) % ANCHORS;
  fan_start := false;
  command_full := false;
  undefine command;
end;

rule "lookup index"
  command_full & !command.restart & !fan_start & queue_count < QUEUE
==>
var
  hit: boolean;
  slot: ring_t;
begin
  assert in_flight() < OCCS / 2 "occurrence span";
  hit := false;
  for s: ring_t do
    if tag_valid[s] & tag[s] = command.index then
      assert !hit "two tags match";
      hit := true;
      slot := s;
    end;
  end;

  if hit & in_window(slot) then
    hit := false;
  end;

  if hit then
    free[slot] := false;
    released[slot] := false;
    occ[slot] := next_occ;
    push_entry(slot);
    command_full := false;
    undefine command;
  elsif free[pointer] & miss_count < MISSES then
    for s: ring_t do
      if tag_valid[s] & tag[s] = command.index then
        tag_valid[s] := false;
        if free[s] then
          undefine tag[s];
          undefine data[s];
        end;
      end;
    end;
    tag_valid[pointer] := true;
    free[pointer] := false;
    released[pointer] := false;
    occ[pointer] := next_occ;
    allocate(pointer, command.index);
    pointer := (pointer + 1) % RING;
    command_full := false;
    undefine command;
  end;
end;

-- vertex fetch
rule "fetch takes miss"
  miss_count > 0
==>
var
  s: slot_t;
begin
  s := miss_queue[0].slot;
  assert pending[s].count < 2 "third miss outstanding on one slot";
  pending[s].index[pending[s].count] := miss_queue[0].index;
  pending[s].count := pending[s].count + 1;
  for i := 0 to MISSES - 1 do
    if i + 1 < MISSES then
      miss_queue[i] := miss_queue[i + 1];
    end;
  end;
  undefine miss_queue[MISSES - 1];
  miss_count := miss_count - 1;
end;

ruleset s: slot_t; k: 0..1 do
  rule "fetch returns"
    k < pending[s].count & fetch_credits > 0
  ==>
  begin
    assert buffer_count < CREDITS "return without buffer room";
    buffer[buffer_count].slot := s;
    buffer[buffer_count].index := pending[s].index[k];
    buffer_count := buffer_count + 1;
    fetch_credits := fetch_credits - 1;
    if k = 0 & pending[s].count = 2 then
      pending[s].index[0] := pending[s].index[1];
    end;
    undefine pending[s].index[1];
    pending[s].count := pending[s].count - 1;
  end;
end;

rule "fetch takes credit"
  credits_on_wire > 0
==>
begin
  assert fetch_credits < CREDITS "credit beyond the link's count";
  credits_on_wire := credits_on_wire - 1;
  fetch_credits := fetch_credits + 1;
end;

-- vertex write
rule "vertex write"
  buffer_count > 0
==>
var
  s: slot_t;
begin
  s := buffer[0].slot;
  assert !valid[s] "return to a valid slot";
  if s < RING then
    assert !free[s] "return to a free slot";
  else
    assert busy[s - RING] "return to an idle anchor";
  end;
  data[s] := buffer[0].index;
  valid[s] := true;
  for i := 0 to CREDITS - 1 do
    if i + 1 < CREDITS then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[CREDITS - 1];
  buffer_count := buffer_count - 1;
  credits_on_wire := credits_on_wire + 1;
  if s < RING then
    update_free(s);
  else
    update_anchor(s - RING);
  end;
end;

-- assembler
procedure deal(r: result_t);
begin
  for k := 0 to 2 do
    if !r.markonly then
      assert valid[r.corner[k]] & data[r.corner[k]] = tag[r.corner[k]] "triangle reads another vertex";
    end;
  end;
  lane[deal_lane] := r;
  lane[deal_lane].seq := in_lanes;
  lane_full[deal_lane] := true;
  deal_lane := (deal_lane + 1) % LANES;
  in_lanes := in_lanes + 1;
end;

function corners_valid(a: corner_t; b: corner_t; c: corner_t): boolean;
begin
  return valid[a.slot] & valid[b.slot] & valid[c.slot];
end;

procedure pop_entry();
begin
  for i := 0 to QUEUE - 1 do
    if i + 1 < QUEUE then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

rule "assemble"
  queue_count > 0 & !lane_full[deal_lane]
==>
var
  e: entry_t;
  r: result_t;
  ready: boolean;
begin
  e := queue[0];
  undefine r;
  ready := true;
  r.markonly := false;
  r.release_anchor := false;

  if e.restart then
    if held_count > 0 then
      r.markonly := true;
      r.mark := last_occ;
      if topology = fan then
        r.release_anchor := true;
        r.anchor := held[0].slot - RING;
      end;
      deal(r);
    end;
    held_count := 0;
    undefine held;
    undefine last_occ;
    pop_entry();
  else
    if topology = fan & held_count = 0 then
      assert e.corner.slot >= RING "fan start outside an anchor";
    elsif e.corner.slot >= RING then
      error "ordinary vertex in an anchor";
    end;

    if held_count = 2 then
      ready := corners_valid(held[0], held[1], e.corner);
    end;

    if ready then
      if held_count = 2 then
        r.corner[0] := held[0].slot;
        r.corner[1] := held[1].slot;
        r.corner[2] := e.corner.slot;
        switch topology
        case list:
          r.mark := e.corner.occ;
          held_count := 0;
          undefine held;
        case strip:
          r.mark := held[0].occ;
          held[0] := held[1];
          held[1] := e.corner;
        case fan:
          r.mark := held[1].occ;
          held[1] := e.corner;
        end;
        deal(r);
      else
        held[held_count] := e.corner;
        held_count := held_count + 1;
      end;
      if held_count > 0 then
        last_occ := e.corner.occ;
      else
        undefine last_occ;
      end;
      pop_entry();
    end;
  end;
end;

-- retire
rule "retire"
  lane_full[retire_lane] & release_count < RELEASES
==>
var
  r: result_t;
begin
  r := lane[retire_lane];
  assert r.seq = 0 "retired out of order";
  for l: lane_t do
    if lane_full[l] & l != retire_lane then
      lane[l].seq := lane[l].seq - 1;
    end;
  end;
  in_lanes := in_lanes - 1;
  if !r.markonly then
    for k := 0 to 2 do
      assert data[r.corner[k]] = tag[r.corner[k]] "attributes of another vertex";
    end;
  end;
  release[release_count].mark := r.mark;
  release[release_count].release_anchor := r.release_anchor;
  if r.release_anchor then
    release[release_count].anchor := r.anchor;
  end;
  release_count := release_count + 1;
  lane_full[retire_lane] := false;
  undefine lane[retire_lane];
  retire_lane := (retire_lane + 1) % LANES;
end;

-- release at the lookup
rule "release"
  release_count > 0
==>
var
  m: release_t;
begin
  m := release[0];
  assert m.mark <= in_flight() "mark outside the occurrences in flight";
  move_mark(m.mark);
  for s: ring_t do
    update_free(s);
  end;
  if m.release_anchor then
    assert busy[m.anchor] & !anchor_released[m.anchor] "release of an idle anchor";
    anchor_released[m.anchor] := true;
    update_anchor(m.anchor);
  end;
  for i := 0 to RELEASES - 1 do
    if i + 1 < RELEASES then
      release[i] := release[i + 1];
    end;
  end;
  undefine release[RELEASES - 1];
  release_count := release_count - 1;
end;

ruleset t: topology_t do
  startstate "reset"
  begin
    topology := t;
    command_full := false;
    undefine command;
    pointer := 0;
    next_occ := 1;
    fan_start := t = fan;
    next_anchor := 0;
    for s: ring_t do
      tag_valid[s] := false;
      free[s] := true;
      released[s] := false;
      undefine occ[s];
    end;
    for a: anchor_t do
      busy[a] := false;
      anchor_released[a] := false;
    end;
    for s: slot_t do
      undefine tag[s];
      valid[s] := false;
      undefine data[s];
      pending[s].count := 0;
      undefine pending[s].index;
    end;
    queue_count := 0;
    undefine queue;
    miss_count := 0;
    undefine miss_queue;
    fetch_credits := 0;
    credits_on_wire := CREDITS;
    buffer_count := 0;
    undefine buffer;
    held_count := 0;
    undefine held;
    undefine last_occ;
    deal_lane := 0;
    for l: lane_t do
      lane_full[l] := false;
      undefine lane[l];
    end;
    retire_lane := 0;
    in_lanes := 0;
    release_count := 0;
    undefine release;
  end;
end;
