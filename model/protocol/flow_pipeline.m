-- Flow manager read-modify-write pipeline on the single-port flow table, cycle by cycle

const
  FLOW_COUNT : 1;
  BUILDER_COUNT : 2;
  FRAME_MAX : 2;
  ROOM_MAX : 2;
  DEPTH_MAX : 4;
  POS_MOD : 8;
  SEQ_MOD : 4;
  FRAME_MOD : 4;

  -- Edges from the first that sees a continuation to the one that answers it. One
  -- operation can be in flight, each other builder can go ahead once with a first claim
  -- and once with a continuation, starts are two edges apart, and the update comes three
  -- edges after the start.
  WAIT_BOUND : 1 + 4 * (BUILDER_COUNT - 1) + 4;

  -- Fault switch for the negative runs. 0 is the design as built.
  -- 1 no forwarding of the last result,
  -- 2 no hold of a claim while its flow's lock is being written,
  -- 3 lock cleared when the walk finishes instead of after the head write,
  -- 4 head write writes the row saved at claim time without reading,
  -- 5 no same-flow hold at all (a claim waits only for the lock register),
  -- 6 first claims not held behind older outstanding claims of the flow,
  -- 7 a start allowed three cycles after the previous one,
  -- 8 continuation served after a later grant of the flow was dispatched,
  -- 9 continuations only when no first claim can go, lowest channel first.
  FAULT : 0;

type
  flow_t : 0 .. FLOW_COUNT - 1;
  builder_t : 0 .. BUILDER_COUNT - 1;
  frame_length_t : 1 .. FRAME_MAX;
  room_t : 0 .. ROOM_MAX;
  depth_t : 0 .. DEPTH_MAX;
  pos_t : 0 .. POS_MOD - 1;
  seq_t : 0 .. SEQ_MOD - 1;
  frame_id_t : 0 .. FRAME_MOD - 1;
  passes_t : 0 .. 3;
  wait_t : 0 .. WAIT_BOUND;

  -- head stands for the head position in the flow's byte stream, together
  -- with the offset, start-of-frame and bytes-left fields that follow it
  row_r : record
    head : pos_t;
    tail : frame_id_t;
    seq : seq_t;
    depth : depth_t;
  end;

  kind_t : enum { APPEND, CLAIM, HEAD_WRITE };

  op_r : record
    valid : boolean;
    kind : kind_t;
    flow : flow_t;
    builder : builder_t;
    room : room_t;
    continuation : boolean;
    dispatch_seq : seq_t;
    length : frame_length_t;
    frame : frame_id_t;
    head : pos_t;
    row : row_r;
    saved : row_r;
  end;

  append_r : record
    valid : boolean;
    flow : flow_t;
    length : frame_length_t;
    frame : frame_id_t;
  end;

  dispatch_r : record
    valid : boolean;
    header : boolean;
    flow : flow_t;
    room : room_t;
  end;

  -- W_START is the cycle in which walk_start_valid is high
  walk_state_t : enum { W_IDLE, W_START, W_RUN, W_DONE };

  walk_r : record
    state : walk_state_t;
    flow : flow_t;
    head : pos_t;
    row : row_r;
  end;

  -- B_CLAIM is claim_valid high, B_WAIT the claim taken and not yet answered
  builder_state_t : enum { B_IDLE, B_CLAIM, B_WAIT, B_SERVED };

  -- queue_dry: the last continuation came back empty, so a pad byte goes out
  -- before the next poll
  builder_r : record
    state : builder_state_t;
    flow : flow_t;
    room : room_t;
    continuation : boolean;
    queue_dry : boolean;
    dispatch_seq : seq_t;
  end;

  result_r : record
    valid : boolean;
    flow : flow_t;
    row : row_r;
  end;

var
  -- flow table macro and the last update result
  table : array [flow_t] of row_r;
  write_pending : boolean;
  last : result_r;

  -- read, wait and update stages
  read_stage : op_r;
  wait_stage : op_r;
  update_stage : op_r;

  -- locks, written one cycle after the update
  locked : array [flow_t] of boolean;
  lock_set_delayed : boolean;
  lock_clear_delayed : boolean;
  lock_flow_delayed : flow_t;

  -- dispatch order
  outstanding : array [builder_t] of boolean;
  older : array [builder_t] of array [builder_t] of boolean;
  newest : array [flow_t] of builder_t;

  -- continuation service
  superseded : array [builder_t] of boolean;
  continue_last : builder_t;
  continue_passes : array [builder_t] of passes_t;

  -- inputs of the current cycle and their sources
  dispatch_input : array [builder_t] of dispatch_r;
  append_request : append_r;
  builders : array [builder_t] of builder_r;
  walks : array [builder_t] of walk_r;

  -- checker state
  appended_pos : array [flow_t] of pos_t;
  claimed_pos : array [flow_t] of pos_t;
  last_frame : array [flow_t] of frame_id_t;
  next_frame : array [flow_t] of frame_id_t;
  dispatched : array [flow_t] of seq_t;
  last_seq : array [flow_t] of seq_t;
  continuation_wait : array [builder_t] of wait_t;

function queued_depth(f : flow_t) : 0 .. POS_MOD - 1;
begin
  return (appended_pos[f] + POS_MOD - claimed_pos[f]) % POS_MOD;
end;

function stage_append(op : op_r; f : flow_t) : 0 .. FRAME_MAX;
begin
  if op.valid then
    if op.kind = APPEND & op.flow = f then return op.length; endif;
  endif;
  return 0;
end;

function appends_in_flight(f : flow_t) : 0 .. 3 * FRAME_MAX;
begin
  return stage_append(read_stage, f) + stage_append(wait_stage, f) + stage_append(update_stage, f);
end;

function walk_busy(b : builder_t) : boolean;
begin
  return walks[b].state != W_IDLE;
end;

function claim_flow_is(b : builder_t; f : flow_t) : boolean;
begin
  if builders[b].state = B_IDLE then return false; endif;
  return builders[b].flow = f;
end;

function continue_waiting(b : builder_t) : boolean;
begin
  if builders[b].state != B_CLAIM then return false; endif;
  return builders[b].continuation;
end;

function continue_outstanding(b : builder_t) : boolean;
begin
  if builders[b].state != B_CLAIM & builders[b].state != B_WAIT then return false; endif;
  return builders[b].continuation;
end;

-- A builder can have a continuation waiting in the next cycle only from these states.
-- The flag is kept false in the others, where the RTL's value is never read.
function may_continue(b : builder_t) : boolean;
begin
  switch builders[b].state
  case B_WAIT:
    return true;
  case B_SERVED:
    return builders[b].room > 0;
  case B_CLAIM:
    return builders[b].continuation;
  else
    return false;
  endswitch;
end;

procedure clear_op(var op : op_r);
begin
  undefine op;
  op.valid := false;
end;

-- keep positions and sequence numbers relative to the claim point
procedure shift_position(var position : pos_t; bytes : room_t);
begin
  if !isundefined(position) then
    position := (position + POS_MOD - bytes) % POS_MOD;
  endif;
end;

procedure shift_seq(var seq : seq_t; segments : 0 .. 1);
begin
  if !isundefined(seq) then
    seq := (seq + SEQ_MOD - segments) % SEQ_MOD;
  endif;
end;

procedure shift_row(var row : row_r; bytes : room_t; segments : 0 .. 1);
begin
  shift_position(row.head, bytes);
  shift_seq(row.seq, segments);
end;

procedure shift_op(var op : op_r; f : flow_t; bytes : room_t; segments : 0 .. 1);
begin
  if op.valid then
    if op.flow = f then
      shift_row(op.row, bytes, segments);
      shift_row(op.saved, bytes, segments);
      shift_position(op.head, bytes);
      shift_seq(op.dispatch_seq, segments);
    endif;
  endif;
end;

procedure rebase(f : flow_t; bytes : room_t; segments : 0 .. 1);
begin
  shift_position(appended_pos[f], bytes);
  shift_position(claimed_pos[f], bytes);
  shift_seq(dispatched[f], segments);
  shift_seq(last_seq[f], segments);
  shift_row(table[f], bytes, segments);
  if last.valid then
    if last.flow = f then shift_row(last.row, bytes, segments); endif;
  endif;
  shift_op(read_stage, f, bytes, segments);
  shift_op(wait_stage, f, bytes, segments);
  shift_op(update_stage, f, bytes, segments);
  for b : builder_t do
    if claim_flow_is(b, f) then
      shift_seq(builders[b].dispatch_seq, segments);
    endif;
    if walks[b].state != W_IDLE then
      if walks[b].flow = f then
        shift_position(walks[b].head, bytes);
        shift_row(walks[b].row, bytes, segments);
      endif;
    endif;
  endfor;
end;

startstate "after flow table initialisation"
begin
  for f : flow_t do
    undefine table[f];
    table[f].seq := 0;
    table[f].depth := 0;
    locked[f] := false;
    undefine newest[f];
    appended_pos[f] := 0;
    claimed_pos[f] := 0;
    undefine last_frame[f];
    next_frame[f] := 0;
    dispatched[f] := 0;
    last_seq[f] := SEQ_MOD - 1;
  endfor;
  write_pending := false;
  undefine last;
  last.valid := false;
  clear_op(read_stage);
  clear_op(wait_stage);
  clear_op(update_stage);
  lock_set_delayed := false;
  lock_clear_delayed := false;
  undefine lock_flow_delayed;
  continue_last := 0;
  undefine append_request;
  append_request.valid := false;
  for b : builder_t do
    outstanding[b] := false;
    for o : builder_t do older[b][o] := false; endfor;
    undefine dispatch_input[b];
    dispatch_input[b].valid := false;
    undefine builders[b];
    builders[b].state := B_IDLE;
    undefine walks[b];
    walks[b].state := W_IDLE;
    superseded[b] := false;
    continue_passes[b] := 0;
    continuation_wait[b] := 0;
  endfor;
end;

-- inputs, any number between two clock edges

ruleset f : flow_t; length : frame_length_t do
  rule "ingress offers an append"
    !append_request.valid
    & queued_depth(f) + appends_in_flight(f) + length <= DEPTH_MAX
  ==>
  begin
    append_request.valid := true;
    append_request.flow := f;
    append_request.length := length;
    append_request.frame := next_frame[f];
    next_frame[f] := (next_frame[f] + 1) % FRAME_MOD;
  end;
endruleset;

ruleset b : builder_t; f : flow_t; room : 1 .. ROOM_MAX do
  rule "scheduler dispatches a grant"
    builders[b].state = B_IDLE & !dispatch_input[b].valid
  ==>
  begin
    dispatch_input[b].valid := true;
    dispatch_input[b].header := true;
    dispatch_input[b].flow := f;
    dispatch_input[b].room := room;
  end;
endruleset;

-- A grant of 1 to 7 bytes makes no claim but still moves the newest-dispatch record.
ruleset b : builder_t; f : flow_t do
  rule "scheduler dispatches a short grant"
    builders[b].state = B_IDLE & !dispatch_input[b].valid
  ==>
  begin
    dispatch_input[b].valid := true;
    dispatch_input[b].header := false;
    dispatch_input[b].flow := f;
    undefine dispatch_input[b].room;
  end;
endruleset;

-- After an empty continuation the builder pads one byte and may then poll again, so
-- polls repeat while the grant has room. The RTL pads 32 words between polls. A builder
-- may also go idle with its walk still busy, which the flow manager must tolerate.
ruleset b : builder_t do
  rule "builder asks for a continuation"
    builders[b].state = B_SERVED & builders[b].room > 0 & !builders[b].queue_dry
  ==>
  begin
    builders[b].state := B_CLAIM;
    builders[b].continuation := true;
  end;

  rule "builder sends a pad byte"
    builders[b].state = B_SERVED & builders[b].room > 0 & builders[b].queue_dry
  ==>
  begin
    builders[b].room := builders[b].room - 1;
    builders[b].queue_dry := false;
  end;

  rule "builder finishes the grant"
    builders[b].state = B_SERVED
  ==>
  begin
    undefine builders[b];
    builders[b].state := B_IDLE;
  end;

  rule "walk engine finishes a walk"
    walks[b].state = W_RUN
  ==>
  begin
    walks[b].state := W_DONE;
    if FAULT = 3 then locked[walks[b].flow] := false; endif;
  end;
endruleset;

-- clock edge

rule "clock"
  true
==>
var waits_in_order : boolean;
var older_waiting : boolean;
var claim_open : boolean;
var first_eligible : array [builder_t] of boolean;
var continue_eligible : array [builder_t] of boolean;
var continue_pick : array [builder_t] of boolean;
var claim_pick : array [builder_t] of boolean;
var any_first : boolean;
var any_aged : boolean;
var candidate : builder_t;
var refuse_valid : boolean;
var refuse_owner : builder_t;
var taken : boolean;
var waiting : array [builder_t] of boolean;
var counted : array [builder_t] of boolean;
var superseded_next : array [builder_t] of boolean;
var can_issue : boolean;
var pick_claim : boolean;
var pick_head : boolean;
var pick_append : boolean;
var head_owner : builder_t;
var head_valid : boolean;
var next_op : op_r;
var op : op_r;
var row : row_r;
var f : flow_t;
var b : builder_t;
var granted : boolean;
var bytes : room_t;
var depth_after : depth_t;
var needs_walk : boolean;
var segments : 0 .. 1;
var rebase_needed : boolean;
var lock_set : boolean;
var lock_clear : boolean;
var new_outstanding : array [builder_t] of boolean;
var new_older : array [builder_t] of array [builder_t] of boolean;
begin
  -- continuations before this edge
  for channel : builder_t do
    waiting[channel] := continue_waiting(channel);
    counted[channel] := continue_outstanding(channel);
    superseded_next[channel] := false;
    if may_continue(channel) & FAULT != 8 & FAULT != 9 then
      superseded_next[channel] := newest[builders[channel].flow] != channel;
    endif;
  endfor;

  -- refusal, lowest channel first, only in a cycle with no update result
  refuse_valid := false;
  if !update_stage.valid then
    for channel := BUILDER_COUNT - 1 to 0 by -1 do
      if waiting[channel] & superseded[channel] then
        refuse_valid := true;
        refuse_owner := channel;
      endif;
    endfor;
  endif;

  -- claim selection
  any_first := false;
  for channel : builder_t do
    first_eligible[channel] := false;
    continue_eligible[channel] := false;
    if builders[channel].state = B_CLAIM then
      f := builders[channel].flow;
      waits_in_order := false;
      for other : builder_t do
        if other != channel & outstanding[other] & older[other][channel]
           & claim_flow_is(other, f) & FAULT != 6 then
          waits_in_order := true;
        endif;
      endfor;

      claim_open := !walk_busy(channel) & !locked[f];
      if lock_set_delayed & FAULT != 2 & FAULT != 5 then
        if lock_flow_delayed = f then claim_open := false; endif;
      endif;
      if wait_stage.valid & FAULT != 5 then
        if wait_stage.kind = CLAIM & wait_stage.flow = f then claim_open := false; endif;
      endif;

      first_eligible[channel] := claim_open & !builders[channel].continuation & !waits_in_order;
      continue_eligible[channel] := claim_open & builders[channel].continuation & !superseded[channel];
      if first_eligible[channel] then any_first := true; endif;
    endif;
  endfor;

  -- next continuation, round robin from the channel after the last one taken
  for channel : builder_t do
    continue_pick[channel] := false;
  endfor;
  for step := BUILDER_COUNT to 1 by -1 do
    candidate := (continue_last + step) % BUILDER_COUNT;
    if FAULT = 9 then candidate := step - 1; endif;
    if continue_eligible[candidate] then
      for other : builder_t do continue_pick[other] := false; endfor;
      continue_pick[candidate] := true;
    endif;
  endfor;

  -- With one flow only the builder of its newest grant can have an eligible
  -- continuation, so the pointer is never read there and stays at 0.
  if FLOW_COUNT = 1 & FAULT != 8 & FAULT != 9 then
    assert forall one : builder_t do forall two : builder_t do
             one = two | !continue_eligible[one] | !continue_eligible[two]
           endforall endforall "two continuations of one flow eligible";
  endif;

  any_aged := false;
  for channel : builder_t do
    if continue_eligible[channel] & continue_passes[channel] = 3 then any_aged := true; endif;
  endfor;

  for channel : builder_t do
    older_waiting := false;
    for other : builder_t do
      if other != channel & first_eligible[other] & older[other][channel] then
        older_waiting := true;
      endif;
    endfor;
    claim_pick[channel] := first_eligible[channel] & !older_waiting;
  endfor;
  if !any_first | any_aged then
    for channel : builder_t do
      claim_pick[channel] := continue_pick[channel];
    endfor;
  endif;

  -- head write from the walk engine, lowest channel first
  head_valid := false;
  for channel := BUILDER_COUNT - 1 to 0 by -1 do
    if walks[channel].state = W_DONE then
      head_valid := true;
      head_owner := channel;
    endif;
  endfor;

  -- issue priority: claims, head writes, appends
  can_issue := !read_stage.valid & (!update_stage.valid | FAULT = 7);
  pick_claim := false;
  if can_issue then
    for channel : builder_t do
      if claim_pick[channel] then pick_claim := true; endif;
    endfor;
  endif;
  pick_head := can_issue & !pick_claim & head_valid;
  pick_append := can_issue & !pick_claim & !pick_head & append_request.valid;

  clear_op(next_op);
  if pick_claim then
    for channel : builder_t do
      if claim_pick[channel] then
        next_op.valid := true;
        next_op.kind := CLAIM;
        next_op.builder := channel;
        next_op.flow := builders[channel].flow;
        next_op.room := builders[channel].room;
        next_op.continuation := builders[channel].continuation;
        next_op.dispatch_seq := builders[channel].dispatch_seq;
      endif;
    endfor;
  elsif pick_head then
    next_op.valid := true;
    next_op.kind := HEAD_WRITE;
    next_op.builder := head_owner;
    next_op.flow := walks[head_owner].flow;
    next_op.head := walks[head_owner].head;
    if FAULT = 4 then next_op.saved := walks[head_owner].row; endif;
  elsif pick_append then
    next_op.valid := true;
    next_op.kind := APPEND;
    next_op.flow := append_request.flow;
    next_op.length := append_request.length;
    next_op.frame := append_request.frame;
  endif;

  -- flow table port
  if write_pending & read_stage.valid then
    error "flow table read and write in one cycle";
  endif;
  if write_pending then
    table[last.flow] := last.row;
  endif;

  -- walk start register
  for channel : builder_t do
    if walks[channel].state = W_START then walks[channel].state := W_RUN; endif;
  endfor;

  -- lock register
  if lock_set_delayed then locked[lock_flow_delayed] := true; endif;
  if lock_clear_delayed & FAULT != 3 then locked[lock_flow_delayed] := false; endif;

  -- update stage
  lock_set := false;
  lock_clear := false;
  rebase_needed := false;
  op := update_stage;
  if op.valid then
    f := op.flow;
    row := op.row;
    if FAULT != 1 & last.valid then
      if last.flow = f then row := last.row; endif;
    endif;
    assert row.depth = queued_depth(f) "read-modify-write lost a depth update";

    switch op.kind
    case APPEND:
      if row.depth = 0 then
        row.head := appended_pos[f];
      else
        assert row.tail = last_frame[f] "frame link written to a stale tail";
      endif;
      row.tail := op.frame;
      row.depth := row.depth + op.length;
      appended_pos[f] := (appended_pos[f] + op.length) % POS_MOD;
      last_frame[f] := op.frame;

    case CLAIM:
      b := op.builder;
      granted := !op.continuation | newest[f] = b | FAULT = 8;
      if !granted then
        bytes := 0;
      elsif op.room < row.depth then
        bytes := op.room;
      else
        bytes := row.depth;
      endif;
      depth_after := row.depth - bytes;
      needs_walk := bytes != 0 & depth_after != 0;

      if row.depth > 0 then
        assert row.head = claimed_pos[f] "claim uses a stale head";
      endif;
      if op.continuation then
        segments := 0;
        if bytes > 0 then
          assert last_seq[f] = op.dispatch_seq "continuation takes bytes after a later segment";
        endif;
      else
        segments := 1;
        assert row.seq = op.dispatch_seq "claim served out of dispatch order";
        last_seq[f] := row.seq;
        row.seq := (row.seq + 1) % SEQ_MOD;
      endif;

      if builders[b].state != B_WAIT then error "claim response while no claim is outstanding"; endif;
      builders[b].state := B_SERVED;
      builders[b].room := builders[b].room - bytes;
      builders[b].queue_dry := op.continuation & bytes = 0;

      row.depth := depth_after;
      claimed_pos[f] := (claimed_pos[f] + bytes) % POS_MOD;
      if needs_walk then
        assert walks[b].state = W_IDLE "second walk for one builder";
        walks[b].state := W_START;
        walks[b].flow := f;
        walks[b].head := claimed_pos[f];
        walks[b].row := row;
        lock_set := true;
      elsif row.depth = 0 then
        undefine row.head;
        undefine row.tail;
      endif;
      rebase_needed := true;

    case HEAD_WRITE:
      if FAULT = 4 then row := op.saved; endif;
      assert op.head = claimed_pos[f] "head write out of step with the claims";
      row.head := op.head;
      lock_clear := true;
    endswitch;

    last.valid := true;
    last.flow := f;
    last.row := row;
  endif;

  write_pending := op.valid;
  lock_set_delayed := lock_set;
  lock_clear_delayed := lock_clear;
  if lock_set | lock_clear then
    lock_flow_delayed := op.flow;
  else
    undefine lock_flow_delayed;
  endif;

  -- pipeline registers; the macro output holds until the next read, so the row
  -- captured at the end of the wait cycle is the one read at the end of the read cycle
  update_stage := wait_stage;
  wait_stage := read_stage;
  if wait_stage.valid then
    wait_stage.row := table[wait_stage.flow];
  endif;
  read_stage := next_op;

  -- accepted requests
  if pick_claim then
    builders[next_op.builder].state := B_WAIT;
  endif;
  if refuse_valid then
    assert newest[builders[refuse_owner].flow] != refuse_owner "continuation refused while its grant is the newest";
    builders[refuse_owner].state := B_SERVED;
    builders[refuse_owner].queue_dry := true;
  endif;
  if pick_head then
    undefine walks[head_owner];
    walks[head_owner].state := W_IDLE;
  endif;
  if pick_append then
    undefine append_request;
    append_request.valid := false;
  endif;

  -- dispatch order registers
  for channel : builder_t do
    new_outstanding[channel] := outstanding[channel];
    for other : builder_t do new_older[channel][other] := older[channel][other]; endfor;
  endfor;
  for channel : builder_t do
    if dispatch_input[channel].valid & dispatch_input[channel].header then
      new_outstanding[channel] := true;
      for other : builder_t do
        if other != channel then
          if dispatch_input[other].valid & dispatch_input[other].header then
            new_older[other][channel] := other < channel;
          else
            new_older[other][channel] := outstanding[other];
          endif;
          new_older[channel][other] := dispatch_input[other].valid
                                       & dispatch_input[other].header & channel < other;
        endif;
      endfor;
    elsif pick_claim & claim_pick[channel] & !next_op.continuation then
      new_outstanding[channel] := false;
    endif;
  endfor;

  -- Entries of a channel with no outstanding claim are never read before its next
  -- dispatch rewrites them, so we clear them to keep one state per order.
  for channel : builder_t do
    outstanding[channel] := new_outstanding[channel];
  endfor;
  for channel : builder_t do
    for other : builder_t do
      older[channel][other] := new_older[channel][other]
                               & new_outstanding[channel] & new_outstanding[other];
    endfor;
  endfor;

  -- continuation service registers
  for channel : builder_t do
    superseded[channel] := superseded_next[channel];
    taken := false;
    if pick_claim then
      if next_op.builder = channel then taken := true; endif;
    endif;
    if refuse_valid then
      if refuse_owner = channel then taken := true; endif;
    endif;
    if !waiting[channel] | taken | FAULT = 9 then
      continue_passes[channel] := 0;
    elsif pick_claim & !next_op.continuation & continue_eligible[channel]
          & continue_passes[channel] != 3 then
      continue_passes[channel] := continue_passes[channel] + 1;
    endif;
  endfor;
  if pick_claim & (FLOW_COUNT > 1 | FAULT = 8) & FAULT != 9 then
    if next_op.continuation then continue_last := next_op.builder; endif;
  endif;

  -- continuation wait
  for channel : builder_t do
    if counted[channel] then
      assert continuation_wait[channel] < WAIT_BOUND "continuation waits too long";
      if builders[channel].state = B_SERVED then
        continuation_wait[channel] := 0;
      else
        continuation_wait[channel] := continuation_wait[channel] + 1;
      endif;
    else
      continuation_wait[channel] := 0;
    endif;
  endfor;

  -- dispatches, same cycle lowest channel first
  for channel : builder_t do
    if dispatch_input[channel].valid then
      f := dispatch_input[channel].flow;
      newest[f] := channel;
      if dispatch_input[channel].header then
        builders[channel].state := B_CLAIM;
        builders[channel].flow := f;
        builders[channel].room := dispatch_input[channel].room;
        builders[channel].continuation := false;
        builders[channel].queue_dry := false;
        builders[channel].dispatch_seq := dispatched[f];
        dispatched[f] := (dispatched[f] + 1) % SEQ_MOD;
      endif;
    endif;
    undefine dispatch_input[channel];
    dispatch_input[channel].valid := false;
  endfor;

  if rebase_needed then
    rebase(op.flow, bytes, segments);
  endif;
end;

invariant "flow table agrees with the queued bytes when idle"
  read_stage.valid | wait_stage.valid | update_stage.valid | write_pending
  | forall f : flow_t do table[f].depth = queued_depth(f) endforall;

invariant "depth within the buffer"
  forall f : flow_t do queued_depth(f) <= DEPTH_MAX endforall;

liveness "every claim, append and head write is taken"
  !append_request.valid
  & forall b : builder_t do
      builders[b].state != B_CLAIM & builders[b].state != B_WAIT & walks[b].state = W_IDLE
    endforall;
