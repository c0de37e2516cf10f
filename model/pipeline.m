-- VARIANT 0 is the design. Variants 1 to 7 are rejected alternatives, kept so that
-- make variants can show each of them failing.
const
  VARIANT : 0;

  SLOTS : 2;
  TAGS : 2;
  QUADS : 2;
  STAGES : 2;
  QUEUE : 2;
  LANE_DELAY : 2;
  REQUESTS : 1;
  DEPTH : 2;

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  quad_t : 0..QUADS-1;
  stage_t : 0..STAGES-1;
  stages_t : 1..STAGES;
  count_t : 0..QUADS*STAGES;

  kind_t : enum { QUAD, COEF, CONFIG };

  -- want_* fields are what link order promises the quad, for the checks only
  packet_t : record
    kind : kind_t;
    last : boolean;
    index : stage_t;
    value : boolean;
    stages : stages_t;
    want_stages : stages_t;
    want_coef : array [stage_t] of boolean;
    want_end : boolean;
  end;

  lane_t : record
    valid : boolean;
    tag : tag_t;
  end;

  tag_entry_t : record
    valid : boolean;
    sent : boolean;
    slot : slot_t;
  end;

  slot_state_t : enum { FREE, ACTIVE, COMPLETE, RELEASED };

  slot_entry_t : record
    state : slot_state_t;
    stages : stages_t;
    issued : count_t;
    returned : count_t;
    closed : boolean;
    -- check only, set from what link order promises
    dispatched_all : boolean;
  end;

  rast_t : enum { NONE, QUAD_MORE, QUAD_LAST, COEF_0, COEF_1, CONFIG_1, CONFIG_2 };

var
  -- link order as the rasterizer sees it
  link_stages : stages_t;
  link_coef : array [stage_t] of boolean;
  rast_quad : quad_t;
  rast_task_stages : stages_t;

  -- ingress queue
  queue_count : 0..QUEUE;
  queue : array [0..QUEUE-1] of packet_t;

  -- configuration in force and coefficient store (primitive 0)
  cfg_stages : stages_t;
  coef : array [stage_t] of boolean;

  -- iterator
  iter_valid : boolean;
  iter_admitted : boolean;
  iter_busy : boolean;
  iter_slot : slot_t;
  iter_stage : stage_t;
  iter_last : boolean;
  iter_want : packet_t;
  task_stages : stages_t;
  next_quad : quad_t;
  admit_ptr : slot_t;

  -- lanes, request buffer, tag table
  lanes : array [0..LANE_DELAY-1] of lane_t;
  request_count : 0..REQUESTS;
  request_tag : array [0..REQUESTS-1] of tag_t;
  tags : array [tag_t] of tag_entry_t;

  -- texture unit
  tu_outstanding : array [tag_t] of boolean;
  tu_credit : 0..DEPTH;

  -- return register, return buffer, credit pulse
  return_valid : boolean;
  return_tag : tag_t;
  buffer_count : 0..DEPTH;
  buffer_tag : array [0..DEPTH-1] of tag_t;
  buffer_slot : array [0..DEPTH-1] of slot_t;
  credit_pulse : boolean;

  -- task table and release queue
  slots : array [slot_t] of slot_entry_t;
  release_count : 0..SLOTS;
  release_queue : array [0..SLOTS-1] of slot_t;

function lanes_busy() : 0..LANE_DELAY;
var n : 0..LANE_DELAY;
begin
  n := 0;
  for i : 0..LANE_DELAY-1 do
    if lanes[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_tag_found() : boolean;
begin
  return exists t : tag_t do !tags[t].valid end;
end;

function first_free_tag() : tag_t;
begin
  for t : tag_t do
    if !tags[t].valid then
      return t;
    end;
  end;
  error "no free tag";
end;

function head_is(k : kind_t) : boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  return queue[0].kind = k;
end;

function tags_of_slot(s : slot_t) : 0..TAGS;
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

procedure pop_queue();
begin
  for i : 0..QUEUE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_iterator();
begin
  iter_valid := false;
  undefine iter_admitted;
  undefine iter_slot;
  undefine iter_stage;
  undefine iter_last;
  undefine iter_want;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

startstate
begin
  link_stages := 1;
  for s : stage_t do
    link_coef[s] := false;
    coef[s] := false;
  end;
  rast_quad := 0;
  undefine rast_task_stages;

  queue_count := 0;
  undefine queue;

  cfg_stages := 1;

  clear_iterator();
  iter_busy := false;
  undefine task_stages;
  next_quad := 0;
  admit_ptr := 0;

  for i : 0..LANE_DELAY-1 do
    lanes[i].valid := false;
    undefine lanes[i].tag;
  end;
  request_count := 0;
  undefine request_tag;
  for t : tag_t do
    undefine tags[t];
    tags[t].valid := false;
    tu_outstanding[t] := false;
  end;
  tu_credit := DEPTH;

  return_valid := false;
  undefine return_tag;
  buffer_count := 0;
  undefine buffer_tag;
  undefine buffer_slot;
  credit_pulse := false;

  for s : slot_t do
    clear_slot(s);
  end;
  release_count := 0;
  undefine release_queue;
end;

-- one firing is one clock cycle, and the rulesets are the port inputs of that cycle
ruleset rast : rast_t;
        treq_ready : boolean;
        tret : 0..TAGS;
        srel_ready : boolean;
        srd_last : 0..SLOTS
do
  rule "clock"
    (rast = NONE | queue_count < QUEUE)
    & (!treq_ready | request_count > 0)
    & (tret = TAGS | (tu_outstanding[tret] & tu_credit > 0))
    & (srel_ready = (release_count > 0))
    & (srd_last = SLOTS | slots[srd_last].state = RELEASED)
  ==>
  var
    packet : packet_t;
    stages : stages_t;
    dispatch : boolean;
    dispatch_tag : tag_t;
    close : boolean;
    quad_done : boolean;
    conflict : boolean;
    write_coef : boolean;
    apply_config : boolean;
    load : boolean;
    admit : boolean;
    write_back : boolean;
    write_slot : slot_t;
    write_tag : tag_t;
    lookup_slot : slot_t;
    issue_tag : tag_t;
    complete : boolean;
    last_return : boolean;
    lane_out : lane_t;
  begin
    -- stage count the iterator uses for its quad, variant 2 has no per-task latch
    if iter_valid then
      if VARIANT = 2 then
        stages := cfg_stages;
      else
        stages := task_stages;
      end;
    else
      undefine stages;
    end;

    -- dispatch decision
    dispatch := iter_valid & iter_admitted & !iter_busy & free_tag_found()
              & lanes_busy() + request_count < REQUESTS;
    if dispatch then
      dispatch_tag := first_free_tag();
      quad_done := iter_stage = stages - 1;
      close := quad_done & iter_last;
      assert stages = iter_want.want_stages "quad dispatched with another stage count";
      assert coef[iter_stage] = iter_want.want_coef[iter_stage] "quad read a coefficient out of link order";
      assert slots[iter_slot].state = ACTIVE "dispatch into a slot that is not active";
    else
      undefine dispatch_tag;
      quad_done := false;
      close := false;
    end;

    -- coefficient write at the queue head, on a cycle without a read
    -- variant 1 omits the check against the reads the iterator still has to make
    write_coef := false;
    if head_is(COEF) & !dispatch then
      conflict := false;
      if iter_valid & VARIANT != 1 then
        conflict := iter_stage <= queue[0].index & queue[0].index < stages;
      end;
      write_coef := !conflict;
    end;

    -- configuration at the queue head once no earlier quad is in the iterator or lanes
    -- variant 3 also waits for the open task to end
    apply_config := false;
    if head_is(CONFIG) & VARIANT != 7 then
      apply_config := !iter_valid & lanes_busy() = 0;
      if VARIANT = 3 then
        apply_config := apply_config & next_quad = 0;
      end;
    end;

    -- iterator takes the next quad when empty or finishing this cycle
    load := head_is(QUAD) & (!iter_valid | quad_done);

    admit := iter_valid & !iter_admitted & slots[admit_ptr].state = FREE;

    -- return buffer head is written to the banks
    write_back := buffer_count > 0;
    if write_back then
      write_tag := buffer_tag[0];
      write_slot := buffer_slot[0];
    else
      undefine write_tag;
      undefine write_slot;
    end;

    -- return register looked up on its way into the buffer
    if return_valid then
      assert tags[return_tag].valid & tags[return_tag].sent "return of a tag that is not outstanding";
      lookup_slot := tags[return_tag].slot;
    else
      undefine lookup_slot;
    end;

    if treq_ready then
      issue_tag := request_tag[0];
    else
      undefine issue_tag;
    end;

    lane_out := lanes[LANE_DELAY-1];

    -- task table count loop
    -- variant 4 leaves this cycle's increment out, 5 takes a closing dispatch of this cycle
    -- and 6 ignores the closed bit
    complete := false;
    if write_back then
      assert slots[write_slot].state = ACTIVE "return written into a slot that is not active";
      if VARIANT = 4 then
        complete := slots[write_slot].closed
                  & slots[write_slot].returned = slots[write_slot].issued;
      elsif VARIANT = 5 then
        complete := (slots[write_slot].closed | (close & iter_slot = write_slot))
                  & slots[write_slot].returned + 1 = slots[write_slot].issued;
      elsif VARIANT = 6 then
        complete := slots[write_slot].returned + 1 = slots[write_slot].issued;
      else
        complete := slots[write_slot].closed
                  & slots[write_slot].returned + 1 = slots[write_slot].issued;
      end;
      -- the last return of a task must complete it in this cycle, and no other
      last_return := slots[write_slot].dispatched_all & tags_of_slot(write_slot) = 1;
      assert !complete | last_return "task complete before its last return";
      assert complete | !last_return "last return written and task not complete";
    end;

    -- task table update
    if srel_ready then
      assert slots[release_queue[0]].state = COMPLETE "release of a slot that is not complete";
      slots[release_queue[0]].state := RELEASED;
      for i : 0..SLOTS-1 do
        if i + 1 < release_count then
          release_queue[i] := release_queue[i + 1];
        end;
      end;
      release_count := release_count - 1;
      undefine release_queue[release_count];
    end;

    if srd_last != SLOTS then
      clear_slot(srd_last);
    end;

    if write_back then
      slots[write_slot].returned := slots[write_slot].returned + 1;
      if complete then
        slots[write_slot].state := COMPLETE;
        release_queue[release_count] := write_slot;
        release_count := release_count + 1;
      end;
    end;

    if dispatch then
      slots[iter_slot].issued := slots[iter_slot].issued + 1;
      if close then
        slots[iter_slot].closed := true;
      end;
      if iter_want.want_end & iter_stage = iter_want.want_stages - 1 then
        slots[iter_slot].dispatched_all := true;
      end;
    end;

    if admit then
      assert task_stages = iter_want.want_stages "task admitted with another stage count";
      slots[admit_ptr].state := ACTIVE;
      slots[admit_ptr].stages := task_stages;
      slots[admit_ptr].issued := 0;
      slots[admit_ptr].returned := 0;
      slots[admit_ptr].closed := false;
      slots[admit_ptr].dispatched_all := false;
    end;

    -- tags, texture unit and return path update
    if write_back then
      undefine tags[write_tag];
      tags[write_tag].valid := false;
      for i : 0..DEPTH-1 do
        if i + 1 < buffer_count then
          buffer_tag[i] := buffer_tag[i + 1];
          buffer_slot[i] := buffer_slot[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer_tag[buffer_count];
      undefine buffer_slot[buffer_count];
    end;

    -- lookup hit clears sent
    if return_valid then
      tags[return_tag].sent := false;
      buffer_tag[buffer_count] := return_tag;
      buffer_slot[buffer_count] := lookup_slot;
      buffer_count := buffer_count + 1;
    end;

    if credit_pulse then
      tu_credit := tu_credit + 1;
    end;
    credit_pulse := write_back;

    if tret != TAGS then
      tu_outstanding[tret] := false;
      tu_credit := tu_credit - 1;
      return_valid := true;
      return_tag := tret;
    else
      return_valid := false;
      undefine return_tag;
    end;

    if treq_ready then
      tu_outstanding[issue_tag] := true;
      tags[issue_tag].sent := true;
      for i : 0..REQUESTS-1 do
        if i + 1 < request_count then
          request_tag[i] := request_tag[i + 1];
        end;
      end;
      request_count := request_count - 1;
      undefine request_tag[request_count];
    end;

    if lane_out.valid then
      request_tag[request_count] := lane_out.tag;
      request_count := request_count + 1;
    end;
    for i := LANE_DELAY-1 to 1 by -1 do
      lanes[i] := lanes[i - 1];
    end;
    if dispatch then
      lanes[0].valid := true;
      lanes[0].tag := dispatch_tag;
      tags[dispatch_tag].valid := true;
      tags[dispatch_tag].sent := false;
      tags[dispatch_tag].slot := iter_slot;
    else
      lanes[0].valid := false;
      undefine lanes[0].tag;
    end;

    -- coefficient store and configuration update
    if write_coef then
      coef[queue[0].index] := queue[0].value;
    end;
    if apply_config then
      cfg_stages := queue[0].stages;
    end;

    -- iterator update
    iter_busy := dispatch;
    if admit then
      iter_admitted := true;
      iter_slot := admit_ptr;
      admit_ptr := (admit_ptr + 1) % SLOTS;
    end;
    if dispatch then
      if quad_done then
        if iter_last then
          undefine task_stages;
        end;
        clear_iterator();
      else
        iter_stage := iter_stage + 1;
      end;
    end;

    if load then
      packet := queue[0];
      iter_valid := true;
      iter_stage := 0;
      iter_last := packet.last | next_quad = QUADS - 1;
      iter_want := packet;
      if next_quad = 0 then
        task_stages := cfg_stages;
        iter_admitted := false;
        undefine iter_slot;
      else
        iter_admitted := true;
        iter_slot := (admit_ptr + SLOTS - 1) % SLOTS;
      end;
      if iter_last then
        next_quad := 0;
      else
        next_quad := next_quad + 1;
      end;
    end;

    if load | write_coef | apply_config then
      pop_queue();
    end;

    -- link beat into the queue, with what link order promises it
    if rast = QUAD_MORE | rast = QUAD_LAST then
      undefine packet;
      packet.kind := QUAD;
      packet.last := rast = QUAD_LAST;
      if rast_quad = 0 then
        rast_task_stages := link_stages;
      end;
      packet.want_stages := rast_task_stages;
      packet.want_coef := link_coef;
      packet.want_end := packet.last | rast_quad = QUADS - 1;
      if packet.want_end then
        rast_quad := 0;
        undefine rast_task_stages;
      else
        rast_quad := rast_quad + 1;
      end;
      queue[queue_count] := packet;
      queue_count := queue_count + 1;
    elsif rast = COEF_0 | rast = COEF_1 then
      undefine packet;
      packet.kind := COEF;
      packet.index := (rast = COEF_0) ? 0 : 1;
      link_coef[packet.index] := !link_coef[packet.index];
      packet.value := link_coef[packet.index];
      queue[queue_count] := packet;
      queue_count := queue_count + 1;
    elsif rast = CONFIG_1 | rast = CONFIG_2 then
      undefine packet;
      packet.kind := CONFIG;
      packet.stages := (rast = CONFIG_1) ? 1 : 2;
      link_stages := packet.stages;
      -- variant 7 decodes configuration straight into the registers
      if VARIANT = 7 then
        cfg_stages := packet.stages;
      else
        queue[queue_count] := packet;
        queue_count := queue_count + 1;
      end;
    end;
  end;
end;

invariant "request path within its reserve"
  lanes_busy() + request_count <= REQUESTS;

invariant "issued equals returned plus outstanding"
  forall s : slot_t do
    slots[s].state = ACTIVE -> slots[s].issued = slots[s].returned + tags_of_slot(s)
  end;

invariant "credit conservation"
  tu_credit + (credit_pulse ? 1 : 0) + (return_valid ? 1 : 0) + buffer_count = DEPTH;
