-- VARIANT 0 is the design. Variants 1 to 5 are rejected alternatives, kept so that
-- make variants can show each of them failing.
const
  VARIANT : 0;

  TAGS : 2;
  SLOTS : 2;
  QUADS : 2;
  STAGES : 2;
  DEPTH : 2;
  REQUESTS : 1;
  TASKS : 4;

type
  tag_t : 0..TAGS-1;
  slot_t : 0..SLOTS-1;
  quad_t : 0..QUADS-1;
  stage_t : 0..STAGES-1;
  stages_t : 1..STAGES;
  count_t : 0..QUADS*STAGES;
  task_t : 0..TASKS-1;

  id_t : record
    task : task_t;
    quad : quad_t;
    stage : stage_t;
  end;

  slot_state_t : enum { FREE, ACTIVE, COMPLETE, RELEASED };

  tag_entry_t : record
    valid : boolean;
    sent : boolean;
    slot : slot_t;
    quad : quad_t;
    stage : stage_t;
  end;

  return_t : record
    tag : tag_t;
    id : id_t;
    rogue : boolean;
    drop : boolean;
    slot : slot_t;
    quad : quad_t;
    stage : stage_t;
  end;

  slot_entry_t : record
    state : slot_state_t;
    stages : stages_t;
    issued : count_t;
    returned : count_t;
    closed : boolean;
    task : task_t;
    written : array [quad_t] of array [stage_t] of boolean;
  end;

var
  -- rasterizer and link
  rast_task : task_t;
  rast_quad : quad_t;
  link_valid : boolean;
  link_last : boolean;
  link_stages : stages_t;
  link_task : task_t;
  link_quad : quad_t;

  -- iterator
  next_quad : quad_t;
  iter_valid : boolean;
  iter_admitted : boolean;
  iter_slot : slot_t;
  iter_quad : quad_t;
  iter_stage : stage_t;
  iter_last : boolean;
  iter_stages : stages_t;
  iter_task : task_t;
  admit_ptr : slot_t;

  -- request buffer and tag table
  request_count : 0..REQUESTS;
  request_tag : array [0..REQUESTS-1] of tag_t;
  request_id : array [0..REQUESTS-1] of id_t;
  tags : array [tag_t] of tag_entry_t;

  -- texture unit port
  tu_credit : 0..DEPTH;
  tu_valid : array [tag_t] of boolean;
  tu_id : array [tag_t] of id_t;

  -- return buffer and credit pulses
  return_count : 0..DEPTH;
  returns : array [0..DEPTH-1] of return_t;
  credit_pulses : 0..DEPTH;

  -- task table and release queue
  slots : array [slot_t] of slot_entry_t;
  release_count : 0..SLOTS;
  release_queue : array [0..SLOTS-1] of slot_t;

  -- shader
  shader_owns : array [slot_t] of boolean;
  shader_expects : array [slot_t] of task_t;

  reset_armed : boolean;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure clear_tag(t : tag_t);
begin
  undefine tags[t];
  tags[t].valid := false;
end;

procedure reset_texture_port();
begin
  tu_credit := DEPTH;
  for t : tag_t do
    tu_valid[t] := false;
    undefine tu_id[t];
  end;
end;

procedure reset_all(keep_texture_requests : boolean);
begin
  rast_task := 0;
  rast_quad := 0;
  link_valid := false;
  undefine link_last;
  undefine link_stages;
  undefine link_task;
  undefine link_quad;

  next_quad := 0;
  iter_valid := false;
  undefine iter_admitted;
  undefine iter_slot;
  undefine iter_quad;
  undefine iter_stage;
  undefine iter_last;
  undefine iter_stages;
  undefine iter_task;
  admit_ptr := 0;

  request_count := 0;
  undefine request_tag;
  undefine request_id;
  for t : tag_t do
    clear_tag(t);
  end;

  if keep_texture_requests then
    tu_credit := DEPTH;
  else
    reset_texture_port();
  end;

  return_count := 0;
  undefine returns;
  credit_pulses := 0;

  for s : slot_t do
    clear_slot(s);
  end;
  release_count := 0;
  undefine release_queue;

  for s : slot_t do
    shader_owns[s] := false;
    shader_expects[s] := s;
  end;
end;

function holders(t : tag_t) : 0..REQUESTS+DEPTH+1;
var n : 0..REQUESTS+DEPTH+1;
begin
  n := 0;
  for i : 0..REQUESTS-1 do
    if i < request_count then
      if request_tag[i] = t then
        n := n + 1;
      end;
    end;
  end;
  if tu_valid[t] then
    n := n + 1;
  end;
  for i : 0..DEPTH-1 do
    if i < return_count then
      if returns[i].tag = t & !returns[i].rogue then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a tag is outstanding from its treq transfer until its return is taken
-- variant 4 counts it from allocation instead
function outstanding_tag(t : tag_t) : boolean;
begin
  return tags[t].valid & (tags[t].sent | VARIANT = 4);
end;

function outstanding(s : slot_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if tags[t].valid then
      if tags[t].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a hit takes the return and clears sent, valid stays until the bank write
-- variant 5 leaves sent set until the bank write
procedure tag_lookup(var entry : return_t);
begin
  entry.drop := !outstanding_tag(entry.tag);
  if entry.drop then
    undefine entry.slot;
    undefine entry.quad;
    undefine entry.stage;
  else
    entry.slot := tags[entry.tag].slot;
    entry.quad := tags[entry.tag].quad;
    entry.stage := tags[entry.tag].stage;
    if VARIANT != 5 then
      tags[entry.tag].sent := false;
    end;
  end;
end;

procedure push_return(t : tag_t; rogue : boolean);
var entry : return_t;
begin
  assert return_count < DEPTH "return without a credit";
  tu_credit := tu_credit - 1;
  entry.tag := t;
  entry.rogue := rogue;
  if rogue then
    undefine entry.id;
  else
    entry.id := tu_id[t];
  end;

  -- variant 3 looks the tag up at the buffer head instead of on entry
  if VARIANT = 3 then
    undefine entry.drop;
    undefine entry.slot;
    undefine entry.quad;
    undefine entry.stage;
  else
    tag_lookup(entry);
  end;
  returns[return_count] := entry;
  return_count := return_count + 1;
end;

startstate "functional only"
begin
  reset_all(false);
  reset_armed := false;
end;

startstate "rst_n allowed once"
begin
  reset_all(false);
  reset_armed := true;
end;

-- rasterizer
ruleset stages : stages_t; last : boolean do
  rule "rasterizer sends a quad"
    !link_valid
    & (rast_quad = 0 | stages = 1)
  ==>
  begin
    link_valid := true;
    link_last := last;
    link_task := rast_task;
    link_quad := rast_quad;
    if rast_quad = 0 then
      link_stages := stages;
    else
      undefine link_stages;
    end;

    if last | rast_quad = QUADS - 1 then
      rast_quad := 0;
      rast_task := (rast_task + 1) % TASKS;
    else
      rast_quad := rast_quad + 1;
    end;
  end;
end;

-- iterator takes the next quad
rule "iterator takes a quad"
  link_valid & !iter_valid
==>
begin
  assert link_quad = next_quad "quad index differs from link order";
  iter_valid := true;
  iter_quad := next_quad;
  iter_stage := 0;
  iter_last := link_last | next_quad = QUADS - 1;
  iter_task := link_task;
  if next_quad = 0 then
    iter_admitted := false;
    undefine iter_slot;
    iter_stages := link_stages;
  else
    iter_admitted := true;
    iter_slot := (admit_ptr + SLOTS - 1) % SLOTS;
    iter_stages := slots[iter_slot].stages;
  end;

  if iter_last then
    next_quad := 0;
  else
    next_quad := next_quad + 1;
  end;
  link_valid := false;
  undefine link_last;
  undefine link_stages;
  undefine link_task;
  undefine link_quad;
end;

rule "task table admits"
  iter_valid & !iter_admitted & slots[admit_ptr].state = FREE
==>
begin
  assert !shader_owns[admit_ptr] "slot admitted while the shader holds it";
  assert admit_ptr = iter_task % SLOTS "slot differs from the count since reset";
  slots[admit_ptr].state := ACTIVE;
  slots[admit_ptr].stages := iter_stages;
  slots[admit_ptr].issued := 0;
  slots[admit_ptr].returned := 0;
  slots[admit_ptr].closed := false;
  slots[admit_ptr].task := iter_task;
  for q : quad_t do
    for s : stage_t do
      slots[admit_ptr].written[q][s] := false;
    end;
  end;
  iter_admitted := true;
  iter_slot := admit_ptr;
  admit_ptr := (admit_ptr + 1) % SLOTS;
end;

-- dispatch with tag allocation
ruleset t : tag_t do
  rule "iterator dispatches"
    iter_valid & iter_admitted & !tags[t].valid & request_count < REQUESTS
  ==>
  var s : slot_t;
  begin
    s := iter_slot;
    assert slots[s].state = ACTIVE "dispatch into a slot that is not active";
    assert slots[s].task = iter_task "dispatch into another task's slot";
    assert !tu_valid[t] "allocated tag still outstanding at the texture unit";

    tags[t].valid := true;
    tags[t].sent := false;
    tags[t].slot := s;
    tags[t].quad := iter_quad;
    tags[t].stage := iter_stage;
    request_tag[request_count] := t;
    request_id[request_count].task := iter_task;
    request_id[request_count].quad := iter_quad;
    request_id[request_count].stage := iter_stage;
    request_count := request_count + 1;

    slots[s].issued := slots[s].issued + 1;
    if iter_stage = iter_stages - 1 then
      if iter_last then
        slots[s].closed := true;
      end;
      iter_valid := false;
      undefine iter_admitted;
      undefine iter_slot;
      undefine iter_quad;
      undefine iter_stage;
      undefine iter_last;
      undefine iter_stages;
      undefine iter_task;
    else
      iter_stage := iter_stage + 1;
    end;
  end;
end;

-- request leaves on treq
rule "texture unit accepts a request"
  request_count > 0
==>
var t : tag_t;
begin
  t := request_tag[0];
  assert !tu_valid[t] "texture unit holds two requests with one tag";
  tags[t].sent := true;
  tu_valid[t] := true;
  tu_id[t] := request_id[0];
  for i : 0..REQUESTS-1 do
    if i + 1 < request_count then
      request_tag[i] := request_tag[i + 1];
      request_id[i] := request_id[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_tag[request_count];
  undefine request_id[request_count];
end;

-- returns in any order under credits
ruleset t : tag_t do
  rule "texture unit returns"
    tu_valid[t] & tu_credit > 0
  ==>
  begin
    push_return(t, false);
    tu_valid[t] := false;
    undefine tu_id[t];
  end;

  -- any tag it does not hold, including a copy of a return still in the buffer
  rule "texture unit sends a tag that is not outstanding"
    tu_credit > 0
    & !tu_valid[t]
  ==>
  begin
    push_return(t, true);
  end;
end;

-- return buffer head written to the banks
rule "writeback"
  return_count > 0
==>
var entry : return_t;
var s : slot_t;
begin
  entry := returns[0];
  for i : 0..DEPTH-1 do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];

  if VARIANT = 3 then
    tag_lookup(entry);
  end;

  if entry.drop then
    assert entry.rogue "return of an outstanding tag dropped";
  else
    assert !entry.rogue "return of a tag that is not outstanding was written";
    s := entry.slot;
    assert slots[s].state = ACTIVE "return written into a slot that is not active";
    assert slots[s].task = entry.id.task
         & entry.quad = entry.id.quad
         & entry.stage = entry.id.stage "return written to the wrong address";
    assert !slots[s].written[entry.quad][entry.stage] "word written twice";
    slots[s].written[entry.quad][entry.stage] := true;
    clear_tag(entry.tag);

    -- count and completion compare in the write cycle
    slots[s].returned := slots[s].returned + 1;
    if slots[s].closed & slots[s].returned = slots[s].issued then
      slots[s].state := COMPLETE;
      release_queue[release_count] := s;
      release_count := release_count + 1;
    end;
  end;

  assert credit_pulses < DEPTH "more credit pulses than buffer entries";
  credit_pulses := credit_pulses + 1;
end;

rule "texture unit counts a credit pulse"
  credit_pulses > 0
==>
begin
  assert tu_credit < DEPTH "texture unit credit count overflows";
  credit_pulses := credit_pulses - 1;
  tu_credit := tu_credit + 1;
end;

-- release over srel
rule "shader accepts a release"
  release_count > 0
==>
var s : slot_t;
begin
  s := release_queue[0];
  for i : 0..SLOTS-1 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_queue[release_count];

  assert slots[s].state = COMPLETE "release of a slot that is not complete";
  assert !shader_owns[s] "slot released twice";
  assert shader_expects[s] = slots[s].task "released slot holds another task";
  slots[s].state := RELEASED;
  shader_owns[s] := true;
end;

-- shader reads its task, the last read frees the slot
ruleset s : slot_t do
  rule "shader last read of its task"
    shader_owns[s]
  ==>
  begin
    for q : quad_t do
      for g : stage_t do
        if q * slots[s].stages < slots[s].issued & g < slots[s].stages then
          assert slots[s].written[q][g] "released task has a word not written";
        end;
      end;
    end;
    assert slots[s].issued % slots[s].stages = 0 "issued count is not quads times stages";

    shader_owns[s] := false;
    shader_expects[s] := (shader_expects[s] + SLOTS) % TASKS;
    assert slots[s].state = RELEASED "shader holds a slot that is not released";
    clear_slot(s);
  end;

  -- repeated last read, or a last read of a task not yet released
  rule "shader last read of a slot it does not hold"
    !shader_owns[s]
  ==>
  begin
    if slots[s].state = RELEASED then
      clear_slot(s);

    -- variant 2 frees any slot that is not free
    elsif VARIANT = 2 & slots[s].state != FREE then
      clear_slot(s);
    end;
  end;
end;

-- rst_n resets the block, the texture unit port, the link and the shader together
rule "rst_n"
  reset_armed
==>
begin
  -- variant 1 keeps the texture unit's outstanding requests across rst_n
  reset_all(VARIANT = 1);
  reset_armed := false;
end;

-- every tag has one holder
invariant "tag ownership"
  forall t : tag_t do
    holders(t) = (tags[t].valid ? 1 : 0)
  end;

invariant "credit conservation"
  tu_credit + credit_pulses + return_count = DEPTH;

invariant "issued equals returned plus outstanding"
  forall s : slot_t do
    slots[s].state = ACTIVE -> slots[s].issued = slots[s].returned + outstanding(s)
  end;

liveness "every task released and freed"
  reset_armed
  | (!link_valid & rast_quad = 0 & !iter_valid & request_count = 0
     & return_count = 0 & release_count = 0 & tu_credit = DEPTH
     & (forall t : tag_t do !tags[t].valid & !tu_valid[t] end)
     & (forall s : slot_t do slots[s].state = FREE end));
