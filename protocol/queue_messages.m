-- Kakariki-NQE queue protocol at message level

const
  QUEUE_PAIRS : 2;
  SQ_SIZE : 3;
  ADMIN_SQ_SIZE : 2;
  CQ_SIZE : 2;
  TAGS : 3;
  CREDITS : 2;
  CIDS : 2;
  MAX_BURST : 2;
  BUFFER : 2;
  ADMIN_RESERVE : 1;
  TAG_LIMIT : 2;
  DOORBELL_DEPTH : 1;
  WRITE_DEPTH : 1;

type
  queue_t : 0..QUEUE_PAIRS-1;
  pointer_t : 0..SQ_SIZE-1;
  cq_slot_t : 0..CQ_SIZE-1;
  tag_t : scalarset(TAGS);
  cid_t : 0..CIDS-1;
  phase_t : 0..1;
  tag_count_t : 0..TAGS;
  credit_count_t : 0..CREDITS;
  buffer_count_t : 0..BUFFER;
  write_count_t : 0..WRITE_DEPTH;
  doorbell_count_t : 0..DOORBELL_DEPTH;
  burst_t : 1..MAX_BURST;

  sq_entry_t : record
    pending : boolean;
    cid : cid_t;
    bad : boolean;
  end;

  cq_entry_t : record
    phase : phase_t;
    cid : cid_t;
    sq_head : pointer_t;
  end;

  doorbell_kind_t : enum { SQ_TAIL, CQ_HEAD };

  doorbell_t : record
    kind : doorbell_kind_t;
    queue : queue_t;
    value : pointer_t;
  end;

  descriptor_t : record
    queue : queue_t;
    slot : pointer_t;
    remaining : burst_t;
  end;

  fetched_t : record
    queue : queue_t;
    cid : cid_t;
    bad : boolean;
  end;

  tag_state_t : enum { TAG_FREE, TAG_EAST, TAG_LINK, TAG_STAGED, TAG_ERROR, TAG_PARKED };

  tag_context_t : record
    state : tag_state_t;
    queue : queue_t;
    cid : cid_t;
    command_cid : cid_t;
  end;

  staging_t : record
    valid : boolean;
    tag : tag_t;
  end;

  write_t : record
    queue : queue_t;
    slot : cq_slot_t;
    entry : cq_entry_t;
  end;

var
  -- host memory and host driver
  sq_memory : array [queue_t] of array [pointer_t] of sq_entry_t;
  cq_memory : array [queue_t] of array [cq_slot_t] of cq_entry_t;
  host_sq_tail : array [queue_t] of pointer_t;
  host_sq_head : array [queue_t] of pointer_t;
  host_cq_head : array [queue_t] of cq_slot_t;
  host_phase : array [queue_t] of phase_t;
  outstanding : array [queue_t] of array [cid_t] of boolean;
  host_may_stop : boolean;
  host_stops_cq1 : boolean;

  -- doorbell stream
  doorbells : array [doorbell_count_t] of doorbell_t;
  doorbell_count : doorbell_count_t;

  -- queue-pointer file
  sq_tail : array [queue_t] of pointer_t;
  sq_fetch : array [queue_t] of pointer_t;
  sq_head : array [queue_t] of pointer_t;
  sq_enabled : array [queue_t] of boolean;
  tags_held : array [queue_t] of tag_count_t;
  cq_tail : array [queue_t] of cq_slot_t;
  cq_head : array [queue_t] of cq_slot_t;
  cq_phase : array [queue_t] of phase_t;
  cq_enabled : array [queue_t] of boolean;

  -- fetch
  descriptors : array [buffer_count_t] of descriptor_t;
  descriptor_count : buffer_count_t;
  fetch_buffer : array [buffer_count_t] of fetched_t;
  fetch_count : buffer_count_t;
  buffer_reserved : buffer_count_t;

  -- tags, east and completion intake
  tag_context : array [tag_t] of tag_context_t;
  east_credits : credit_count_t;
  link : array [credit_count_t] of tag_t;
  link_count : credit_count_t;
  staging : array [credit_count_t] of staging_t;
  error_register : staging_t;

  -- posting
  park_list : array [queue_t] of array [tag_count_t] of tag_t;
  park_count : array [queue_t] of tag_count_t;
  release_count : array [queue_t] of tag_count_t;
  writes : array [write_count_t] of write_t;
  write_count : write_count_t;
  responses : array [write_count_t] of queue_t;
  response_count : write_count_t;
  writes_pending : array [queue_t] of write_count_t;

-- ring arithmetic

function sq_size(q : queue_t) : pointer_t;
begin
  if q = 0 then return ADMIN_SQ_SIZE; else return SQ_SIZE; endif;
end;

function sq_next(q : queue_t; p : pointer_t) : pointer_t;
begin
  if p = sq_size(q) - 1 then return 0; else return p + 1; endif;
end;

function cq_next(p : cq_slot_t) : cq_slot_t;
begin
  if p = CQ_SIZE - 1 then return 0; else return p + 1; endif;
end;

function sq_distance(q : queue_t; from : pointer_t; upto : pointer_t) : pointer_t;
begin
  if upto >= from then return upto - from; else return upto + sq_size(q) - from; endif;
end;

function cq_distance(from : cq_slot_t; upto : cq_slot_t) : cq_slot_t;
begin
  if upto >= from then return upto - from; else return upto + CQ_SIZE - from; endif;
end;

function cq_used(q : queue_t) : cq_slot_t;
begin
  if cq_tail[q] >= cq_head[q] then
    return cq_tail[q] - cq_head[q];
  else
    return cq_tail[q] + CQ_SIZE - cq_head[q];
  endif;
end;

function cq_full(q : queue_t) : boolean;
begin
  return cq_next(cq_tail[q]) = cq_head[q];
end;

function min(a : tag_count_t; b : tag_count_t) : tag_count_t;
begin
  if a < b then return a; else return b; endif;
end;

-- counts

function tags_unreserved() : tag_count_t;
var held : 0..QUEUE_PAIRS * TAGS;
begin
  held := 0;
  for q : queue_t do held := held + tags_held[q]; endfor;
  return TAGS - held;
end;

function staged_count() : credit_count_t;
var n : credit_count_t;
begin
  n := 0;
  for s : credit_count_t do
    if staging[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function tag_places(t : tag_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : credit_count_t do
    if i < link_count & link[i] = t then n := n + 1; endif;
    if staging[i].valid & staging[i].tag = t then n := n + 1; endif;
  endfor;
  if error_register.valid & error_register.tag = t then n := n + 1; endif;
  for q : queue_t do
    for i : tag_count_t do
      if i < park_count[q] & park_list[q][i] = t then n := n + 1; endif;
    endfor;
  endfor;
  if tag_context[t].state = TAG_EAST then n := n + 1; endif;
  return n;
end;

function tags_in_use(q : queue_t) : tag_count_t;
var n : tag_count_t;
begin
  n := 0;
  for t : tag_t do
    if tag_context[t].state != TAG_FREE & tag_context[t].queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function entries_in_flight(q : queue_t) : 0..2 * BUFFER * MAX_BURST;
var n : 0..2 * BUFFER * MAX_BURST;
begin
  n := 0;
  for i : buffer_count_t do
    if i < descriptor_count & descriptors[i].queue = q then n := n + descriptors[i].remaining; endif;
    if i < fetch_count & fetch_buffer[i].queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function admin_quiet() : boolean;
begin
  if tags_held[0] != 0 then return false; endif;
  for p : pointer_t do
    if sq_memory[0][p].pending then return false; endif;
  endfor;
  return true;
end;

function engine_quiet() : boolean;
begin
  return tags_unreserved() = TAGS & doorbell_count = 0 & write_count = 0 & response_count = 0;
end;

function doorbell_in_flight(q : queue_t) : boolean;
begin
  return exists i : doorbell_count_t do i < doorbell_count & doorbells[i].queue = q endexists;
end;

-- tag release and host ghost updates

procedure free_tag(t : tag_t);
begin
  assert tags_held[tag_context[t].queue] > 0 "tag released twice";
  tags_held[tag_context[t].queue] := tags_held[tag_context[t].queue] - 1;
  undefine tag_context[t];
  tag_context[t].state := TAG_FREE;
end;

procedure drop_completion(t : tag_t);
begin
  outstanding[tag_context[t].queue][tag_context[t].cid] := false;
  free_tag(t);
end;

procedure return_credit(s : credit_count_t);
begin
  undefine staging[s];
  staging[s].valid := false;
  east_credits := east_credits + 1;
end;

procedure post_entry(t : tag_t);
var q : queue_t;
begin
  q := tag_context[t].queue;
  assert !cq_full(q) "full CQ takes an entry";
  assert tag_context[t].cid = tag_context[t].command_cid "posted CID is the command's";
  writes[write_count].queue := q;
  writes[write_count].slot := cq_tail[q];
  writes[write_count].entry.phase := cq_phase[q];
  writes[write_count].entry.cid := tag_context[t].cid;
  writes[write_count].entry.sq_head := sq_head[q];
  write_count := write_count + 1;
  writes_pending[q] := writes_pending[q] + 1;
  if cq_tail[q] = CQ_SIZE - 1 then cq_phase[q] := 1 - cq_phase[q]; endif;
  cq_tail[q] := cq_next(cq_tail[q]);
  free_tag(t);
end;

procedure park(t : tag_t);
var q : queue_t;
begin
  q := tag_context[t].queue;
  park_list[q][park_count[q]] := t;
  park_count[q] := park_count[q] + 1;
  tag_context[t].state := TAG_PARKED;
end;

-- posting decision for a completion from staging or the error register
procedure post_or_park(t : tag_t);
var q : queue_t;
begin
  q := tag_context[t].queue;
  if !cq_enabled[q] then
    drop_completion(t);
  elsif cq_full(q) | park_count[q] > 0 then
    park(t);
  else
    assert park_count[q] = 0 "new completion passes a parked one";
    post_entry(t);
  endif;
end;

-- host driver

ruleset q : queue_t; bad : boolean do
  rule "host submits a command"
    sq_enabled[q] & sq_next(q, host_sq_tail[q]) != host_sq_head[q] & doorbell_count < DOORBELL_DEPTH
    & !(q = 0 & bad)
    & exists c : cid_t do !outstanding[q][c] endexists
  ==>
  var cid : cid_t;
  begin
    cid := 0;
    while outstanding[q][cid] do cid := cid + 1; endwhile;
    assert !sq_memory[q][host_sq_tail[q]].pending "SQ slot overwritten before fetch";
    sq_memory[q][host_sq_tail[q]].pending := true;
    sq_memory[q][host_sq_tail[q]].cid := cid;
    sq_memory[q][host_sq_tail[q]].bad := bad;
    outstanding[q][cid] := true;
    host_sq_tail[q] := sq_next(q, host_sq_tail[q]);
    doorbells[doorbell_count].kind := SQ_TAIL;
    doorbells[doorbell_count].queue := q;
    doorbells[doorbell_count].value := host_sq_tail[q];
    doorbell_count := doorbell_count + 1;
  end;
end;

ruleset q : queue_t do
  rule "host reads a CQ entry and rings the head doorbell"
    !(q = 1 & host_stops_cq1) & cq_memory[q][host_cq_head[q]].phase = host_phase[q]
    & doorbell_count < DOORBELL_DEPTH
  ==>
  var slot : cq_slot_t;
  begin
    slot := host_cq_head[q];
    assert outstanding[q][cq_memory[q][slot].cid] "posted CID unknown to the host";
    outstanding[q][cq_memory[q][slot].cid] := false;
    assert sq_distance(q, host_sq_head[q], cq_memory[q][slot].sq_head) <= sq_distance(q, host_sq_head[q], host_sq_tail[q])
      "SQ head reported past the tail";
    host_sq_head[q] := cq_memory[q][slot].sq_head;
    undefine cq_memory[q][slot].cid;
    undefine cq_memory[q][slot].sq_head;
    if slot = CQ_SIZE - 1 then host_phase[q] := 1 - host_phase[q]; endif;
    host_cq_head[q] := cq_next(slot);

    doorbells[doorbell_count].kind := CQ_HEAD;
    doorbells[doorbell_count].queue := q;
    doorbells[doorbell_count].value := host_cq_head[q];
    doorbell_count := doorbell_count + 1;
  end;
end;

-- The choice to stop is made at reset, so that "engine drains" cannot be met
-- by stopping.
rule "host stops reading CQ 1"
  host_may_stop & !host_stops_cq1
==>
begin
  host_stops_cq1 := true;
end;

-- host memory answers writes in order
rule "host memory takes a write"
  write_count > 0
==>
var w : write_t;
begin
  w := writes[0];
  assert cq_memory[w.queue][w.slot].phase != w.entry.phase "phase toggles on wrap";
  assert isundefined(cq_memory[w.queue][w.slot].cid) "CQ slot overwritten before it is read";
  cq_memory[w.queue][w.slot] := w.entry;
  for i : write_count_t do
    if i + 1 < write_count then writes[i] := writes[i + 1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
  responses[response_count] := w.queue;
  response_count := response_count + 1;
end;

-- doorbell decode
rule "doorbell decode"
  doorbell_count > 0
==>
var d : doorbell_t;
begin
  d := doorbells[0];
  for i : doorbell_count_t do
    if i + 1 < doorbell_count then doorbells[i] := doorbells[i + 1]; endif;
  endfor;
  doorbell_count := doorbell_count - 1;
  undefine doorbells[doorbell_count];

  switch d.kind
  case SQ_TAIL:
    if sq_enabled[d.queue] then
      assert sq_distance(d.queue, sq_head[d.queue], sq_fetch[d.queue]) <= sq_distance(d.queue, sq_head[d.queue], d.value)
        "SQ tail doorbell behind the fetch pointer";
      sq_tail[d.queue] := d.value;
    endif;
  case CQ_HEAD:
    if cq_enabled[d.queue] & d.value < CQ_SIZE then
      assert cq_distance(d.value, cq_tail[d.queue]) <= cq_used(d.queue) "CQ head doorbell past the tail";
      cq_head[d.queue] := d.value;
      release_count[d.queue] := min(CQ_SIZE - 1 - cq_used(d.queue), park_count[d.queue]);
    endif;
  endswitch;
end;

-- arbiter grant with tag and buffer reservation
ruleset q : queue_t do
  rule "fetch grant"
    sq_enabled[q] & sq_tail[q] != sq_fetch[q] & descriptor_count < BUFFER & buffer_reserved < BUFFER
  ==>
  var burst : 0..MAX_BURST;
  begin
    burst := MAX_BURST;
    if sq_distance(q, sq_fetch[q], sq_tail[q]) < burst then burst := sq_distance(q, sq_fetch[q], sq_tail[q]); endif;
    if sq_size(q) - sq_fetch[q] < burst then burst := sq_size(q) - sq_fetch[q]; endif;
    if BUFFER - buffer_reserved < burst then burst := BUFFER - buffer_reserved; endif;
    if TAG_LIMIT < burst then burst := TAG_LIMIT; endif;

    if tags_unreserved() >= burst
       & (q = 0 | tags_unreserved() - burst >= ADMIN_RESERVE)
       & tags_held[q] + burst <= TAG_LIMIT then
      tags_held[q] := tags_held[q] + burst;
      buffer_reserved := buffer_reserved + burst;
      descriptors[descriptor_count].queue := q;
      descriptors[descriptor_count].slot := sq_fetch[q];
      descriptors[descriptor_count].remaining := burst;
      descriptor_count := descriptor_count + 1;
      for i : 1..MAX_BURST do
        if i <= burst then sq_fetch[q] := sq_next(q, sq_fetch[q]); endif;
      endfor;
    endif;
  end;
end;

-- fetch return, one entry per step
rule "fetch return"
  descriptor_count > 0
==>
var d : descriptor_t;
begin
  d := descriptors[0];
  assert sq_memory[d.queue][d.slot].pending "fetch of an empty SQ slot";
  fetch_buffer[fetch_count].queue := d.queue;
  fetch_buffer[fetch_count].cid := sq_memory[d.queue][d.slot].cid;
  fetch_buffer[fetch_count].bad := sq_memory[d.queue][d.slot].bad;
  fetch_count := fetch_count + 1;
  sq_memory[d.queue][d.slot].pending := false;
  undefine sq_memory[d.queue][d.slot].cid;
  undefine sq_memory[d.queue][d.slot].bad;

  if d.remaining = 1 then
    for i : buffer_count_t do
      if i + 1 < descriptor_count then descriptors[i] := descriptors[i + 1]; endif;
    endfor;
    descriptor_count := descriptor_count - 1;
    undefine descriptors[descriptor_count];
    sq_head[d.queue] := sq_next(d.queue, d.slot);
  else
    descriptors[0].slot := sq_next(d.queue, d.slot);
    descriptors[0].remaining := d.remaining - 1;
  endif;
end;

-- validation and tag allocation
ruleset t : tag_t do
  rule "validate and allocate"
    fetch_count > 0 & tag_context[t].state = TAG_FREE
    & !(fetch_buffer[0].bad & error_register.valid)
  ==>
  var f : fetched_t;
  begin
    f := fetch_buffer[0];
    for i : buffer_count_t do
      if i + 1 < fetch_count then fetch_buffer[i] := fetch_buffer[i + 1]; endif;
    endfor;
    fetch_count := fetch_count - 1;
    undefine fetch_buffer[fetch_count];
    buffer_reserved := buffer_reserved - 1;

    tag_context[t].queue := f.queue;
    tag_context[t].cid := f.cid;
    tag_context[t].command_cid := f.cid;
    if !sq_enabled[f.queue] then
      drop_completion(t);
    elsif f.bad then
      tag_context[t].state := TAG_ERROR;
      error_register.valid := true;
      error_register.tag := t;
    else
      tag_context[t].state := TAG_EAST;
    endif;
  end;
end;

-- allocation never waits, because the grant reserved the tag
invariant "allocation finds a free tag"
  fetch_count > 0 -> exists t : tag_t do tag_context[t].state = TAG_FREE endexists;

-- east side, out of order and credit limited
ruleset t : tag_t do
  rule "east returns a completion"
    tag_context[t].state = TAG_EAST & east_credits > 0
  ==>
  begin
    east_credits := east_credits - 1;
    link[link_count] := t;
    link_count := link_count + 1;
    tag_context[t].state := TAG_LINK;
  end;
end;

rule "completion intake"
  link_count > 0
==>
var t : tag_t;
begin
  t := link[0];
  for i : credit_count_t do
    if i + 1 < link_count then link[i] := link[i + 1]; endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];

  switch tag_context[t].state
  case TAG_LINK:
    assert exists s : credit_count_t do s < CREDITS & !staging[s].valid endexists "completion without a staging slot";
    for s : credit_count_t do
      if s < CREDITS & tag_context[t].state = TAG_LINK & !staging[s].valid then
        staging[s].valid := true;
        staging[s].tag := t;
        tag_context[t].state := TAG_STAGED;
      endif;
    endfor;
  else
    error "completion for a tag not at the east";
  endswitch;
end;

-- posting of new completions, behind every released parked one
ruleset s : credit_count_t do
  rule "post staged completion"
    s < CREDITS & staging[s].valid & write_count + response_count < WRITE_DEPTH
    & forall q : queue_t do release_count[q] = 0 endforall
  ==>
  var t : tag_t;
  begin
    t := staging[s].tag;
    assert tag_context[t].state = TAG_STAGED "staged tag in the wrong state";
    return_credit(s);
    post_or_park(t);
  end;
end;

rule "post error completion"
  error_register.valid & write_count + response_count < WRITE_DEPTH
  & forall q : queue_t do release_count[q] = 0 endforall
==>
var t : tag_t;
begin
  t := error_register.tag;
  assert tag_context[t].state = TAG_ERROR "error tag in the wrong state";
  undefine error_register;
  error_register.valid := false;
  post_or_park(t);
end;

ruleset q : queue_t do
  rule "post released parked completion"
    release_count[q] > 0 & write_count + response_count < WRITE_DEPTH
  ==>
  var t : tag_t;
  begin
    t := park_list[q][0];
    for i : tag_count_t do
      if i + 1 < park_count[q] then park_list[q][i] := park_list[q][i + 1]; endif;
    endfor;
    park_count[q] := park_count[q] - 1;
    undefine park_list[q][park_count[q]];
    release_count[q] := release_count[q] - 1;
    post_entry(t);
  end;
end;

-- write responses, in order
rule "B response"
  response_count > 0
==>
var q : queue_t;
begin
  q := responses[0];
  for i : write_count_t do
    if i + 1 < response_count then responses[i] := responses[i + 1]; endif;
  endfor;
  response_count := response_count - 1;
  undefine responses[response_count];
  if writes_pending[q] = 0 then
    error "B response with no write outstanding";
  endif;
  writes_pending[q] := writes_pending[q] - 1;
end;

-- firmware on queue pair 1; it stays idle once the host has stopped reading CQ 1

-- The host's last doorbells to a queue travel in the doorbell stream ahead of the
-- admin command that deletes the queue, so firmware never acts with one in flight.
rule "firmware disables SQ 1"
  sq_enabled[1] & !doorbell_in_flight(1) & !host_stops_cq1
==>
begin
  sq_enabled[1] := false;
end;

rule "firmware enables SQ 1"
  !sq_enabled[1] & !doorbell_in_flight(1) & cq_enabled[1] & !host_stops_cq1
  & writes_pending[1] = 0 & cq_memory[1][host_cq_head[1]].phase != host_phase[1]
==>
begin
  if tags_held[1] = 0 then
    sq_enabled[1] := true;
    sq_tail[1] := 0;
    sq_fetch[1] := 0;
    sq_head[1] := 0;
    for p : pointer_t do
      if sq_memory[1][p].pending then
        outstanding[1][sq_memory[1][p].cid] := false;
      endif;
      undefine sq_memory[1][p];
      sq_memory[1][p].pending := false;
    endfor;
    host_sq_tail[1] := 0;
    host_sq_head[1] := 0;
  endif;
end;

rule "firmware disables CQ 1"
  cq_enabled[1] & !doorbell_in_flight(1) & !sq_enabled[1] & tags_held[1] = 0 & !host_stops_cq1
==>
begin
  cq_enabled[1] := false;
  while park_count[1] > 0 do
    park_count[1] := park_count[1] - 1;
    drop_completion(park_list[1][park_count[1]]);
    undefine park_list[1][park_count[1]];
  endwhile;
  release_count[1] := 0;
end;

rule "firmware enables CQ 1"
  !cq_enabled[1] & !doorbell_in_flight(1) & !host_stops_cq1
==>
begin
  if park_count[1] = 0 & writes_pending[1] = 0 then
    cq_enabled[1] := true;
    cq_tail[1] := 0;
    cq_head[1] := 0;
    cq_phase[1] := 1;
    for s : cq_slot_t do
      if !isundefined(cq_memory[1][s].cid) then
        outstanding[1][cq_memory[1][s].cid] := false;
      endif;
      undefine cq_memory[1][s];
      cq_memory[1][s].phase := 0;
    endfor;
    host_cq_head[1] := 0;
    host_phase[1] := 1;
  endif;
end;

ruleset may_stop : boolean do
startstate
begin
  host_may_stop := may_stop;
  for q : queue_t do
    for p : pointer_t do
      undefine sq_memory[q][p];
      sq_memory[q][p].pending := false;
    endfor;
    for s : cq_slot_t do
      undefine cq_memory[q][s];
      cq_memory[q][s].phase := 0;
    endfor;
    host_sq_tail[q] := 0;
    host_sq_head[q] := 0;
    host_cq_head[q] := 0;
    host_phase[q] := 1;
    for c : cid_t do outstanding[q][c] := false; endfor;

    sq_tail[q] := 0;
    sq_fetch[q] := 0;
    sq_head[q] := 0;
    sq_enabled[q] := true;
    tags_held[q] := 0;
    cq_tail[q] := 0;
    cq_head[q] := 0;
    cq_phase[q] := 1;
    cq_enabled[q] := true;

    undefine park_list[q];
    park_count[q] := 0;
    release_count[q] := 0;
    writes_pending[q] := 0;
  endfor;
  host_stops_cq1 := false;

  undefine doorbells;
  doorbell_count := 0;
  undefine descriptors;
  descriptor_count := 0;
  undefine fetch_buffer;
  fetch_count := 0;
  buffer_reserved := 0;

  for t : tag_t do
    undefine tag_context[t];
    tag_context[t].state := TAG_FREE;
  endfor;
  east_credits := CREDITS;
  undefine link;
  link_count := 0;
  for s : credit_count_t do
    undefine staging[s];
    staging[s].valid := false;
  endfor;
  undefine error_register;
  error_register.valid := false;
  undefine writes;
  write_count := 0;
  undefine responses;
  response_count := 0;
end;
end;

-- ownership

invariant "tag owned exactly once"
  forall t : tag_t do
    tag_places(t) = (tag_context[t].state = TAG_FREE ? 0 : 1)
  endforall;

invariant "credit and staging slot owned exactly once"
  east_credits + link_count + staged_count() = CREDITS
  & forall s : credit_count_t do s = CREDITS -> !staging[s].valid endforall;

invariant "tags held match reservations"
  forall q : queue_t do
    tags_held[q] = tags_in_use(q) + entries_in_flight(q)
  endforall;

invariant "admin reserve kept"
  tags_held[1] <= TAGS - ADMIN_RESERVE;

-- data

invariant "SQ head never passes the fetch pointer"
  forall q : queue_t do
    sq_distance(q, sq_head[q], sq_fetch[q]) <= sq_distance(q, sq_head[q], sq_tail[q])
  endforall;

invariant "CQ tail matches the host"
  forall q : queue_t do
    cq_enabled[q] ->
      cq_used(q) = cq_distance(host_cq_head[q], cq_tail[q]) + cq_distance(cq_head[q], host_cq_head[q])
  endforall;

-- order

invariant "released completions fit the CQ"
  forall q : queue_t do
    release_count[q] <= park_count[q] & release_count[q] <= CQ_SIZE - 1 - cq_used(q)
  endforall;

-- deadlock

liveness "engine drains"
  host_may_stop | engine_quiet();

liveness "admin queue drains"
  admin_quiet();
