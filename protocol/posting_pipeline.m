-- Kakariki-NQE completion posting pipeline, one rule firing per clk cycle

const
  QUEUES : 2;
  TAGS : 2;
  CREDITS : 2;
  MAX_SIZE : 3;

type
  queue_t : 0..QUEUES-1;
  slot_t : 0..MAX_SIZE-1;
  tag_t : 0..TAGS-1;
  phase_t : 0..1;
  tag_count_t : 0..TAGS;
  credit_count_t : 0..CREDITS;

  stage_t : record
    valid : boolean;
    tag : tag_t;
    queue : queue_t;
  end;

  read_stage_t : record
    valid : boolean;
    tag : tag_t;
    queue : queue_t;
    released : boolean;
    tail : slot_t;
    phase : phase_t;
    head : slot_t;
  end;

  write_stage_t : record
    valid : boolean;
    queue : queue_t;
    slot : slot_t;
    phase : phase_t;
    tag : tag_t;
  end;

  doorbell_t : record
    valid : boolean;
    queue : queue_t;
    value : slot_t;
  end;

  tag_state_t : enum { TAG_FREE, TAG_EAST, TAG_PIPE, TAG_PARKED };

  cq_entry_t : record
    phase : phase_t;
    tag : tag_t;
  end;

var
  -- tables
  tag_state : array [tag_t] of tag_state_t;
  tag_queue : array [tag_t] of queue_t;
  cq_tail : array [queue_t] of slot_t;
  cq_head : array [queue_t] of slot_t;
  cq_phase : array [queue_t] of phase_t;
  park_list : array [queue_t] of array [tag_count_t] of tag_t;
  park_count : array [queue_t] of tag_count_t;
  released : array [queue_t] of tag_count_t;
  release_count : array [queue_t] of tag_count_t;
  east_credits : credit_count_t;
  staging : array [credit_count_t] of tag_t;
  staged_count : credit_count_t;

  -- pipeline registers
  arrival : stage_t;
  context : stage_t;
  pointers : read_stage_t;
  update_valid : boolean;
  update_queue : queue_t;
  update_tail : slot_t;
  update_phase : phase_t;
  build : write_stage_t;
  write : write_stage_t;

  -- doorbell path
  doorbell_beat : doorbell_t;
  doorbell_checked : doorbell_t;
  doorbell_previous : doorbell_t;

  -- host
  cq_memory : array [queue_t] of array [slot_t] of cq_entry_t;
  host_head : array [queue_t] of slot_t;
  host_phase : array [queue_t] of phase_t;
  host_rung : array [queue_t] of slot_t;
  next_write : array [queue_t] of slot_t;
  true_tail : array [queue_t] of slot_t;
  true_head : array [queue_t] of slot_t;

function size(q : queue_t) : slot_t;
begin
  if q = 0 then return 2; else return 3; endif;
end;

function next(q : queue_t; p : slot_t) : slot_t;
begin
  if p = size(q) - 1 then return 0; else return p + 1; endif;
end;

function used(q : queue_t; tail : slot_t; head : slot_t) : slot_t;
begin
  if tail >= head then return tail - head; else return tail + size(q) - head; endif;
end;

function min(a : tag_count_t; b : tag_count_t) : tag_count_t;
begin
  if a < b then return a; else return b; endif;
end;

function pipeline_idle() : boolean;
begin
  return forall t : tag_t do tag_state[t] = TAG_FREE endforall
    & !doorbell_beat.valid & !doorbell_checked.valid & !build.valid & !write.valid;
end;

-- command dispatch, abstracted to taking a free tag for a chosen CQ
ruleset t : tag_t; q : queue_t do
  rule "dispatch east"
    tag_state[t] = TAG_FREE
  ==>
  begin
    tag_state[t] := TAG_EAST;
    tag_queue[t] := q;
  end;
end;

-- host reads CQ entries between cycles
ruleset q : queue_t do
  rule "host reads a CQ entry"
    cq_memory[q][host_head[q]].phase = host_phase[q] & !isundefined(cq_memory[q][host_head[q]].tag)
  ==>
  begin
    undefine cq_memory[q][host_head[q]].tag;
    if host_head[q] = size(q) - 1 then host_phase[q] := 1 - host_phase[q]; endif;
    host_head[q] := next(q, host_head[q]);
  end;
end;

-- One clock edge. The ruleset picks this cycle's port inputs: a completion for
-- tag (TAGS for none) and a head doorbell beat for doorbell (QUEUES for none).
ruleset tag : 0..TAGS; doorbell : 0..QUEUES do
  rule "clk"
    (tag = TAGS | (tag_state[tag] = TAG_EAST & east_credits > 0))
    & (doorbell = QUEUES | host_rung[doorbell] != host_head[doorbell])
  ==>
  var
    stall : boolean;
    source : read_stage_t;
    choose : boolean;
    q : queue_t;
    tail : slot_t;
    phase : phase_t;
    head : slot_t;
    full : boolean;
    bypass_valid : boolean;
    bypass_queue : queue_t;
    bypass_tail : slot_t;
    bypass_phase : phase_t;
    next_build : write_stage_t;
    free : slot_t;
    read_tail : array [queue_t] of slot_t;
    read_phase : array [queue_t] of phase_t;
    read_head : array [queue_t] of slot_t;
  begin
    -- cycle 3 reads the pointer flops as they are at the clock edge
    read_tail := cq_tail;
    read_phase := cq_phase;
    read_head := cq_head;

    -- cycle 6: AW and W reach host memory
    if write.valid then
      q := write.queue;
      assert write.slot = next_write[q] "CQ slot skipped or written twice";
      assert isundefined(cq_memory[q][write.slot].tag) "full CQ takes an entry";
      assert cq_memory[q][write.slot].phase != write.phase "phase toggles on wrap";
      cq_memory[q][write.slot].phase := write.phase;
      cq_memory[q][write.slot].tag := write.tag;
      next_write[q] := next(q, next_write[q]);
    endif;
    write := build;

    -- cycle 4: update stage with same-CQ and doorbell bypasses
    undefine next_build;
    next_build.valid := false;
    bypass_valid := update_valid;
    if update_valid then
      bypass_queue := update_queue;
      bypass_tail := update_tail;
      bypass_phase := update_phase;
    endif;
    update_valid := false;
    undefine update_queue;
    undefine update_tail;
    undefine update_phase;
    if pointers.valid then
      q := pointers.queue;
      if bypass_valid & bypass_queue = q then
        tail := bypass_tail;
        phase := bypass_phase;
      else
        tail := pointers.tail;
        phase := pointers.phase;
      endif;
      if doorbell_checked.valid & doorbell_checked.queue = q then
        head := doorbell_checked.value;
      elsif doorbell_previous.valid & doorbell_previous.queue = q then
        head := doorbell_previous.value;
      else
        head := pointers.head;
      endif;
      assert tail = true_tail[q] "update stage tail is stale";
      full := next(q, tail) = head;

      if !pointers.released & (full | park_count[q] > 0) then
        assert park_count[q] > 0 | next(q, true_tail[q]) = true_head[q] "spurious park";
        park_list[q][park_count[q]] := pointers.tag;
        park_count[q] := park_count[q] + 1;
        tag_state[pointers.tag] := TAG_PARKED;
        east_credits := east_credits + 1;
      else
        assert !full "full CQ takes an entry";
        if pointers.released then
          assert park_list[q][0] = pointers.tag "parked completions out of order";
          for i : tag_count_t do
            if i + 1 < park_count[q] then park_list[q][i] := park_list[q][i + 1]; endif;
          endfor;
          park_count[q] := park_count[q] - 1;
          undefine park_list[q][park_count[q]];
          released[q] := released[q] - 1;
        else
          assert park_count[q] = 0 & released[q] = 0 "new completion passes a parked one";
          east_credits := east_credits + 1;
        endif;
        next_build.valid := true;
        next_build.queue := q;
        next_build.slot := tail;
        next_build.phase := phase;
        next_build.tag := pointers.tag;
        tag_state[pointers.tag] := TAG_FREE;
        undefine tag_queue[pointers.tag];
        if tail = size(q) - 1 then phase := 1 - phase; endif;
        tail := next(q, tail);
        cq_tail[q] := tail;
        cq_phase[q] := phase;
        true_tail[q] := tail;
        update_valid := true;
        update_queue := q;
        update_tail := tail;
        update_phase := phase;
      endif;
    endif;

    -- cycle 5: base add and beat build
    build := next_build;

    -- cycle 3: parked release ahead of new arrivals, then the pointer read
    choose := false;
    undefine source;
    source.valid := false;
    for r : queue_t do
      if !choose & release_count[r] > 0 then
        choose := true;
        source.valid := true;
        source.tag := park_list[r][released[r]];
        source.queue := r;
        source.released := true;
        released[r] := released[r] + 1;
        release_count[r] := release_count[r] - 1;
      endif;
    endfor;
    stall := choose & context.valid;
    if !choose & context.valid then
      source.valid := true;
      source.tag := context.tag;
      source.queue := context.queue;
      source.released := false;
    endif;
    if source.valid then
      source.tail := read_tail[source.queue];
      source.phase := read_phase[source.queue];
      source.head := read_head[source.queue];
    endif;
    pointers := source;

    -- doorbell check stage and head write with release count
    doorbell_previous := doorbell_checked;
    if doorbell_checked.valid then
      q := doorbell_checked.queue;
      cq_head[q] := doorbell_checked.value;
      free := size(q) - 1 - used(q, cq_tail[q], cq_head[q]);
      if free >= released[q] then
        release_count[q] := min(free - released[q], park_count[q] - released[q]);
      else
        release_count[q] := 0;
      endif;
    endif;
    if doorbell_beat.valid & doorbell_beat.value < size(doorbell_beat.queue) then
      doorbell_checked := doorbell_beat;
      true_head[doorbell_beat.queue] := doorbell_beat.value;
    else
      undefine doorbell_checked;
      doorbell_checked.valid := false;
    endif;
    if doorbell != QUEUES then
      doorbell_beat.valid := true;
      doorbell_beat.queue := doorbell;
      doorbell_beat.value := host_head[doorbell];
      host_rung[doorbell] := host_head[doorbell];
    else
      undefine doorbell_beat;
      doorbell_beat.valid := false;
    endif;

    -- cycles 0 to 2: arrival, staging and tag context read, context register
    if !stall then
      undefine context;
      context.valid := false;
      if staged_count > 0 then
        context.valid := true;
        context.tag := staging[0];
        context.queue := tag_queue[staging[0]];
        for i : credit_count_t do
          if i + 1 < staged_count then staging[i] := staging[i + 1]; endif;
        endfor;
        staged_count := staged_count - 1;
        undefine staging[staged_count];
      endif;
    endif;
    if arrival.valid then
      staging[staged_count] := arrival.tag;
      staged_count := staged_count + 1;
    endif;
    undefine arrival;
    arrival.valid := false;
    if tag != TAGS then
      arrival.valid := true;
      arrival.tag := tag;
      arrival.queue := tag_queue[tag];
      tag_state[tag] := TAG_PIPE;
      east_credits := east_credits - 1;
    endif;
  end;
end;

startstate
begin
  for t : tag_t do
    tag_state[t] := TAG_FREE;
    undefine tag_queue[t];
  endfor;
  for q : queue_t do
    cq_tail[q] := 0;
    cq_head[q] := 0;
    cq_phase[q] := 1;
    undefine park_list[q];
    park_count[q] := 0;
    released[q] := 0;
    release_count[q] := 0;
    for s : slot_t do
      undefine cq_memory[q][s];
      cq_memory[q][s].phase := 0;
    endfor;
    host_head[q] := 0;
    host_phase[q] := 1;
    host_rung[q] := 0;
    next_write[q] := 0;
    true_tail[q] := 0;
    true_head[q] := 0;
  endfor;
  east_credits := CREDITS;
  undefine staging;
  staged_count := 0;
  undefine arrival;
  arrival.valid := false;
  undefine context;
  context.valid := false;
  undefine pointers;
  pointers.valid := false;
  update_valid := false;
  undefine update_queue;
  undefine update_tail;
  undefine update_phase;
  undefine build;
  build.valid := false;
  undefine write;
  write.valid := false;
  undefine doorbell_beat;
  doorbell_beat.valid := false;
  undefine doorbell_checked;
  doorbell_checked.valid := false;
  undefine doorbell_previous;
  doorbell_previous.valid := false;
end;

invariant "credit owned exactly once"
  east_credits + (arrival.valid ? 1 : 0) + staged_count + (context.valid ? 1 : 0)
    + ((pointers.valid & !pointers.released) ? 1 : 0) = CREDITS;

invariant "release count within the park list"
  forall q : queue_t do
    released[q] + release_count[q] <= park_count[q]
  endforall;

liveness "posting drains"
  pipeline_idle();
