-- Vertex-cache lookup pipeline, cycle by cycle: compare stage, allocation stage and their tables

const
  FIXED: true;
  FIX_WINDOW: FIXED;
  FIX_STALE: FIXED;
  FIX_ANCHOR: FIXED;
  FIX_SPLIT: FIXED;
  RING: 6;
  ANCHORS: 2;
  BEAT: 2;
  WINDOW: 4;
  INDICES: 3;
  OCCS: 32;
  QUEUE: 4;
  RESULTS: 2;
  TOPOLOGY: 3;
  SINGLES: false;
  RESTARTS: true;

type
  index_t: scalarset(INDICES);
  slot_t: 0..RING+ANCHORS-1;
  ring_t: 0..RING-1;
  anchor_t: 0..ANCHORS-1;
  occ_t: 0..OCCS-1;
  position_t: 0..BEAT-1;
  topology_t: enum { list, strip, fan };

  element_t: record
    restart: boolean;
    index: index_t;
  end;

  -- compare results, captured into the allocation stage
  looked_t: record
    restart: boolean;
    index: index_t;
    fan_start: boolean;
    previous_match: boolean;
    previous: position_t;
    merge_match: boolean;
    merge: position_t;
    tag_match: boolean;
    tag_slot: ring_t;
  end;

  corner_t: record
    slot: slot_t;
    occ: occ_t;
    index: index_t;
  end;

  vertex_t: record
    slot: slot_t;
    index: index_t;
  end;

  entry_t: record
    restart: boolean;
    corner: corner_t;
  end;

  result_t: record
    markonly: boolean;
    corner: array[0..2] of vertex_t;
    mark: occ_t;
    release_anchor: boolean;
    anchor: anchor_t;
  end;

  pending_t: record
    count: 0..2;
    index: array[0..1] of index_t;
  end;

var
  topology: topology_t;

  -- command register
  command_count: 0..BEAT;
  command: array[position_t] of element_t;
  fan_pending: boolean;

  -- allocation stage
  stage_count: 0..BEAT;
  stage: array[position_t] of looked_t;

  -- previous allocation
  last_count: 0..BEAT;
  last_slot: array[position_t] of slot_t;
  last_allocated: array[position_t] of boolean;

  -- slot tables
  pointer: ring_t;
  next_occ: occ_t;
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

  -- index queue, vertex fetch
  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of entry_t;
  pending: array[slot_t] of pending_t;

  -- assembler and retire
  held_count: 0..2;
  held: array[0..1] of corner_t;
  last_occ: occ_t;
  result_count: 0..RESULTS;
  results: array[0..RESULTS-1] of result_t;

-- occurrences, kept relative to the release mark as in the message model
function reached(o: occ_t): boolean;
begin
  return (OCCS - o) % OCCS < OCCS / 2;
end;

function in_flight(): 0..OCCS;
begin
  return (next_occ - 1 + OCCS) % OCCS;
end;

function in_window(s: ring_t): boolean;
begin
  return (s - pointer + RING) % RING < WINDOW;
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
  for i := 0 to RESULTS - 1 do
    if i < result_count then
      shift(results[i].mark, d);
    end;
  end;
  shift(next_occ, d);
end;

-- free bits
procedure update_free(s: ring_t);
begin
  if !free[s] then
    if !released[s] & reached(occ[s]) then
      released[s] := true;
      undefine occ[s];
    end;
    if valid[s] & released[s] then
      free[s] := true;
      released[s] := false;
      if !tag_valid[s] then
        undefine tag[s];
        undefine data[s];
      end;
    end;
  end;
end;

procedure update_anchor(a: anchor_t);
begin
  if busy[a] & anchor_released[a] & valid[RING + a] then
    busy[a] := false;
    anchor_released[a] := false;
    undefine tag[RING + a];
    undefine data[RING + a];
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
  for i := 0 to RESULTS - 1 do
    if i < result_count & !results[i].markonly then
      for k := 0 to 2 do
        if results[i].corner[k].slot = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- compare stage
procedure compare(var next: array[position_t] of looked_t; var pending_fan: boolean);
var
  t: looked_t;
  fanned: array[position_t] of boolean;
begin
  pending_fan := fan_pending;
  for i: position_t do
    undefine t;
    fanned[i] := false;
    if i < command_count then
      t.restart := command[i].restart;
      t.fan_start := false;
      t.previous_match := false;
      t.merge_match := false;
      t.tag_match := false;
      if command[i].restart then
        pending_fan := topology = fan;
      else
        t.index := command[i].index;
        if pending_fan then
          t.fan_start := true;
          fanned[i] := true;
          pending_fan := false;
        end;

        -- previous beat, the one allocating in this cycle
        for j: position_t do
          if j < stage_count & !t.previous_match then
            if !stage[j].restart then
              if stage[j].index = t.index & (!FIX_ANCHOR | !t.fan_start & !stage[j].fan_start) then
                t.previous_match := true;
                t.previous := j;
              end;
            end;
          end;
        end;

        -- equal index earlier in the beat
        for k: position_t do
          if k < i & !t.merge_match then
            if !command[k].restart then
              if command[k].index = t.index & (!FIX_ANCHOR | !t.fan_start & !fanned[k]) then
                t.merge_match := true;
                t.merge := k;
              end;
            end;
          end;
        end;

        -- ring tags as registered before this cycle's writes
        for s: ring_t do
          if tag_valid[s] & tag[s] = t.index then
            assert !t.tag_match "match vector not one-hot";
            t.tag_match := true;
            t.tag_slot := s;
          end;
        end;
      end;
    end;
    next[i] := t;
  end;
end;

-- allocation stage
procedure allocate(var done: boolean; var wrote: boolean);
var
  slot: array[position_t] of slot_t;
  miss: array[position_t] of boolean;
  anchored: array[position_t] of boolean;
  stale: array[position_t] of slot_t;
  stale_valid: array[position_t] of boolean;
  misses: 0..BEAT;
  split: 0..BEAT;
  anchor: anchor_t;
  s: slot_t;
  o: occ_t;
  index: index_t;
  stop: boolean;
begin
  done := false;
  wrote := false;
  misses := 0;
  split := stage_count;
  anchor := next_anchor;
  stop := false;
  undefine slot;
  undefine stale;
  for i: position_t do
    miss[i] := false;
    anchored[i] := false;
    stale_valid[i] := false;
  end;

  -- resolve each index to a slot
  for i: position_t do
    if i < split & !stop & !stage[i].restart then
      if stage[i].fan_start then
        if busy[anchor] then
          if FIX_SPLIT & i > 0 then
            split := i;
          else
            stop := true;
          end;
        else
          slot[i] := RING + anchor;
          anchored[i] := true;
          miss[i] := true;
          anchor := (anchor + 1) % ANCHORS;
        end;
      elsif stage[i].merge_match then
        slot[i] := slot[stage[i].merge];
      else
        if stage[i].previous_match then
          slot[i] := last_slot[stage[i].previous];
          if FIX_WINDOW & slot[i] < RING then
            if in_window(slot[i]) then
              miss[i] := true;
              stale[i] := slot[i];
              stale_valid[i] := true;
            end;
          end;
        elsif stage[i].tag_match then
          slot[i] := stage[i].tag_slot;
          if FIX_STALE then
            for j: position_t do
              if j < last_count & last_allocated[j] & last_slot[j] = stage[i].tag_slot then
                miss[i] := true;
              end;
            end;
          end;
          if !miss[i] & in_window(stage[i].tag_slot) then
            miss[i] := true;
            stale[i] := slot[i];
            stale_valid[i] := true;
          end;
        else
          miss[i] := true;
        end;
        if miss[i] then
          slot[i] := (pointer + misses) % RING;
          misses := misses + 1;
        end;
      end;
    end;
  end;
  if stop then
    return;
  end;

  -- every slot the beat takes must be free, and the queue must have room
  for i: position_t do
    if i < split & miss[i] & !anchored[i] then
      if !free[slot[i]] then
        return;
      end;
    end;
  end;
  if queue_count + split > QUEUE then
    return;
  end;

  -- write the tables
  for i: position_t do
    if i < split then
      if stage[i].restart then
        queue[queue_count].restart := true;
        undefine queue[queue_count].corner;
      else
        index := stage[i].index;
        s := slot[i];
        o := next_occ;
        next_occ := (next_occ + 1) % OCCS;
        if miss[i] then
          assert !referenced(s) "slot reused while in flight";
          for j: position_t do
            if j < split & j != i & !miss[j] & !stage[j].restart & !stage[j].merge_match then
              assert slot[j] != s "beat hits a slot that it allocates";
            end;
          end;
          if stale_valid[i] then
            if tag_valid[stale[i]] & tag[stale[i]] = index then
              tag_valid[stale[i]] := false;
              if free[stale[i]] then
                undefine tag[stale[i]];
                undefine data[stale[i]];
              end;
            end;
          end;
          tag[s] := index;
          valid[s] := false;
          undefine data[s];
          assert pending[s].count < 2 "third miss outstanding on one slot";
          pending[s].index[pending[s].count] := index;
          pending[s].count := pending[s].count + 1;
          if anchored[i] then
            busy[s - RING] := true;
          else
            tag_valid[s] := true;
            free[s] := false;
            released[s] := false;
            occ[s] := o;
          end;
        else
          if isundefined(tag[s]) then
            error "lookup resolves to a released slot";
          end;
          assert tag[s] = index "lookup resolves to another vertex";
          if s < RING then
            free[s] := false;
            released[s] := false;
            occ[s] := o;
          end;
        end;
        queue[queue_count].restart := false;
        queue[queue_count].corner.slot := s;
        queue[queue_count].corner.occ := o;
        queue[queue_count].corner.index := index;
      end;
      queue_count := queue_count + 1;
    end;
  end;
  assert in_flight() < OCCS / 2 "occurrence span";
  pointer := (pointer + misses) % RING;
  next_anchor := anchor;

  -- remember this allocation for the beat compared in this cycle
  wrote := true;
  last_count := split;
  undefine last_slot;
  undefine last_allocated;
  for i: position_t do
    if i < split & !stage[i].restart then
      last_slot[i] := slot[i];
      last_allocated[i] := miss[i];
    elsif i < split then
      last_allocated[i] := false;
    end;
  end;

  -- a split beat keeps the rest, starting with its fan start
  if split < stage_count then
    for i: position_t do
      if i + split < stage_count then
        stage[i] := stage[i + split];
      else
        undefine stage[i];
      end;
    end;
    stage_count := stage_count - split;
  else
    stage_count := 0;
    undefine stage;
    done := true;
  end;
end;

-- lookup clock with the beat offered on the command port
procedure clock(count: 0..BEAT; r0: boolean; i0: index_t; r1: boolean; i1: index_t);
var
  next: array[position_t] of looked_t;
  pending_fan: boolean;
  done: boolean;
  wrote: boolean;
begin
  undefine next;
  pending_fan := fan_pending;
  if command_count > 0 then
    compare(next, pending_fan);
  end;

  done := stage_count = 0;
  wrote := false;
  if !done then
    allocate(done, wrote);
  end;

  if done & command_count > 0 then
    if !wrote then
      last_count := 0;
      undefine last_slot;
      undefine last_allocated;
    end;
    stage := next;
    stage_count := command_count;
    fan_pending := pending_fan;
    command_count := 0;
    undefine command;
  end;

  if command_count = 0 & count > 0 then
    command_count := count;
    command[0].restart := r0;
    if !r0 then
      command[0].index := i0;
    end;
    if count > 1 then
      command[1].restart := r1;
      if !r1 then
        command[1].index := i1;
      end;
    end;
  end;
end;

rule "clock, no beat"
true
==>
var
  none: index_t;
begin
  undefine none;
  clock(0, true, none, true, none);
end;

rule "clock, beat [R]"
true
==>
var
  none: index_t;
begin
  undefine none;
  clock(1, true, none, true, none);
end;

ruleset a: index_t do
  rule "clock, beat [a]"
    SINGLES
  ==>
  var
    none: index_t;
  begin
    undefine none;
    clock(1, false, a, true, none);
  end;

  rule "clock, beat [a R]"
    RESTARTS
  ==>
  var
    none: index_t;
  begin
    undefine none;
    clock(2, false, a, true, none);
  end;

  rule "clock, beat [R a]"
    RESTARTS
  ==>
  var
    none: index_t;
  begin
    undefine none;
    clock(2, true, none, false, a);
  end;
end;

ruleset a: index_t; b: index_t do
  rule "clock, beat [a b]"
  true
  ==>
  begin
    clock(2, false, a, false, b);
  end;
end;

-- vertex fetch returns in any order
ruleset s: slot_t; k: 0..1 do
  rule "vertex return"
    k < pending[s].count
  ==>
  begin
    assert !valid[s] "return to a valid slot";
    data[s] := pending[s].index[k];
    valid[s] := true;
    if k = 0 & pending[s].count = 2 then
      pending[s].index[0] := pending[s].index[1];
    end;
    undefine pending[s].index[1];
    pending[s].count := pending[s].count - 1;
    if s < RING then
      update_free(s);
    else
      update_anchor(s - RING);
    end;
  end;
end;

-- assembler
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

procedure deal(r: result_t);
begin
  if !r.markonly then
    for k := 0 to 2 do
      assert data[r.corner[k].slot] = r.corner[k].index "triangle reads another vertex";
    end;
  end;
  results[result_count] := r;
  result_count := result_count + 1;
end;

rule "assemble"
  queue_count > 0 & result_count < RESULTS
==>
var
  e: entry_t;
  r: result_t;
  ready: boolean;
begin
  e := queue[0];
  undefine r;
  r.markonly := false;
  r.release_anchor := false;
  ready := true;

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
      ready := valid[held[0].slot] & valid[held[1].slot] & valid[e.corner.slot];
    end;

    if ready then
      if held_count = 2 then
        r.corner[0].slot := held[0].slot;
        r.corner[0].index := held[0].index;
        r.corner[1].slot := held[1].slot;
        r.corner[1].index := held[1].index;
        r.corner[2].slot := e.corner.slot;
        r.corner[2].index := e.corner.index;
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

-- retire and release
rule "retire"
  result_count > 0
==>
var
  r: result_t;
begin
  r := results[0];
  if !r.markonly then
    for k := 0 to 2 do
      assert data[r.corner[k].slot] = r.corner[k].index "attributes of another vertex";
    end;
  end;
  for i := 0 to RESULTS - 1 do
    if i + 1 < RESULTS then
      results[i] := results[i + 1];
    end;
  end;
  undefine results[RESULTS - 1];
  result_count := result_count - 1;

  assert r.mark <= in_flight() "mark outside the occurrences in flight";
  move_mark(r.mark);
  for s: ring_t do
    update_free(s);
  end;
  if r.release_anchor then
    assert busy[r.anchor] & !anchor_released[r.anchor] "release of an idle anchor";
    anchor_released[r.anchor] := true;
    update_anchor(r.anchor);
  end;
end;

-- TOPOLOGY 3 checks all three topologies
ruleset t: 0..2 do
  startstate "reset"
  begin
    if TOPOLOGY = 0 | TOPOLOGY = 3 & t = 0 then
      topology := list;
    elsif TOPOLOGY = 1 | TOPOLOGY = 3 & t = 1 then
      topology := strip;
    else
      topology := fan;
    end;
    command_count := 0;
    undefine command;
    fan_pending := topology = fan;
    stage_count := 0;
    undefine stage;
    last_count := 0;
    undefine last_slot;
    undefine last_allocated;
    pointer := 0;
    next_occ := 1;
    next_anchor := 0;
    for s: slot_t do
      undefine tag[s];
      valid[s] := false;
      undefine data[s];
      pending[s].count := 0;
      undefine pending[s].index;
    end;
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
    queue_count := 0;
    undefine queue;
    held_count := 0;
    undefine held;
    undefine last_occ;
    result_count := 0;
    undefine results;
  end;
end;
