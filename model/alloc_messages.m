-- Allocation messages between quads and allocator

const
  INPUTS: 2;
  OUTPUTS: 2;
  PRIORITIES: 2;
  QUEUE_DEPTH: 2;
  PACKET_BEATS: 2;
  PASS_LIMIT: 2;
  WAIT_BOUND: PASS_LIMIT + (PASS_LIMIT + 1) * (INPUTS - 1);

  -- Input whose first-choice wait is counted
  WATCHED: INPUTS - 1;

  -- Broken rules for the failure runs (all false in the real model)
  BREAK_CHAIN_ANY: false;
  BREAK_NO_URGENT: false;
  BREAK_RESERVE: false;
  BREAK_GRANT_ANY: false;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  priority_t: 0..PRIORITIES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  beat_t: 0..PACKET_BEATS-1;
  holder_t: 0..INPUTS;
  choice_t: 0..OUTPUTS;
  pick_t: 0..QUEUE_DEPTH;

  packet_t: record
    dest: output_t;
    priority: priority_t;
  end;

  -- Request builder and reader of one input
  reader_t: record
    queue: array [slot_t] of packet_t;
    count: count_t;
    holding: boolean;
    held: output_t;
    beat: beat_t;
    passes: 0..PASS_LIMIT;
    seen_contended: boolean;
    stale_end: boolean;
  end;

  -- Egress checker of one output
  egress_t: record
    busy: boolean;
    source: input_t;
    beat: beat_t;
  end;

var
  reader: array [input_t] of reader_t;

  -- Allocator tables
  in_busy: array [input_t] of boolean;
  holder: array [output_t] of holder_t;
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;

  -- Messages in flight
  grant_message: array [input_t] of choice_t;
  release_message: array [input_t] of boolean;

  egress: array [output_t] of egress_t;
  waited: 0..WAIT_BOUND;

-- Queue lookups

function first_choice(i: input_t): pick_t;
var best: pick_t;
begin
  best := QUEUE_DEPTH;
  for s: slot_t do
    if s < reader[i].count then
      if best = QUEUE_DEPTH then
        best := s;
      elsif reader[i].queue[s].priority > reader[i].queue[best].priority then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function pick_for(i: input_t; o: output_t): pick_t;
var best: pick_t;
begin
  best := QUEUE_DEPTH;
  for s: slot_t do
    if s < reader[i].count & reader[i].queue[s].dest = o then
      if best = QUEUE_DEPTH then
        best := s;
      elsif reader[i].queue[s].priority > reader[i].queue[best].priority then
        best := s;
      elsif BREAK_GRANT_ANY then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function urgent(i: input_t): boolean;
begin
  return !BREAK_NO_URGENT & reader[i].passes = PASS_LIMIT;
end;

function waits_for(i: input_t; o: output_t): boolean;
var f: pick_t;
begin
  f := first_choice(i);
  return f != QUEUE_DEPTH & reader[i].queue[f].dest = o;
end;

function requests(i: input_t; o: output_t): boolean;
begin
  if reader[i].holding then
    return false;
  endif;
  if urgent(i) then
    return waits_for(i, o);
  endif;
  return exists s: slot_t do s < reader[i].count & reader[i].queue[s].dest = o endexists;
end;

-- Allocator views of the request levels

function contended(o: output_t): boolean;
begin
  return exists i: input_t do
    (!in_busy[i] & requests(i, o)) | (urgent(i) & waits_for(i, o))
  endexists;
end;

function reservation(o: output_t): holder_t;
var r: holder_t;
begin
  r := INPUTS;
  if !BREAK_RESERVE then
    return r;
  endif;
  for i: input_t do
    if r = INPUTS & urgent(i) & waits_for(i, o) then
      r := i;
    endif;
  endfor;
  return r;
end;

-- Pass-over accounting

procedure reset_wait(i: input_t);
begin
  reader[i].passes := 0;
  if i = WATCHED then
    waited := 0;
  endif;
end;

procedure count_wait(i: input_t);
begin
  if i = WATCHED then
    if waited = WAIT_BOUND then
      error "first choice passed over more than WAIT_BOUND times";
    endif;
    waited := waited + 1;
  endif;
end;

procedure others_passed(j: input_t; o: output_t);
begin
  for i: input_t do
    if i != j & waits_for(i, o) & !in_busy[i] then
      count_wait(i);
    endif;
  endfor;
end;

-- Remove a descriptor and check flow order

procedure take(i: input_t; s: slot_t);
var p: packet_t;
begin
  p := reader[i].queue[s];
  for k: slot_t do
    if k < s & reader[i].queue[k].dest = p.dest & reader[i].queue[k].priority = p.priority then
      error "packet passed an older packet of its priority to the same output";
    endif;
  endfor;
  for k: slot_t do
    if k >= s & k < QUEUE_DEPTH - 1 then
      reader[i].queue[k] := reader[i].queue[k + 1];
    endif;
  endfor;
  reader[i].count := reader[i].count - 1;
  undefine reader[i].queue[reader[i].count];
end;

procedure go_idle(i: input_t);
begin
  reader[i].holding := false;
  undefine reader[i].held;
  undefine reader[i].beat;
  undefine reader[i].seen_contended;
  undefine reader[i].stale_end;
end;

procedure send_release(i: input_t);
begin
  if release_message[i] then
    error "release while a release is in flight";
  endif;
  release_message[i] := true;
  go_idle(i);
end;

-- Allocator commit

procedure commit(i: input_t; o: output_t);
begin
  if in_busy[i] | holder[o] != INPUTS then
    error "commit to a busy input or output";
  endif;
  if grant_message[i] != OUTPUTS then
    error "grant while a grant is in flight";
  endif;
  in_busy[i] := true;
  holder[o] := i;
  grant_message[i] := o;
  grant_pointer[o] := (i + 1) % INPUTS;
  accept_pointer[i] := (o + 1) % OUTPUTS;
end;

startstate
begin
  for i: input_t do
    for s: slot_t do
      undefine reader[i].queue[s];
    endfor;
    reader[i].count := 0;
    go_idle(i);
    reader[i].passes := 0;
    in_busy[i] := false;
    accept_pointer[i] := 0;
    grant_message[i] := OUTPUTS;
    release_message[i] := false;
  endfor;
  for o: output_t do
    holder[o] := INPUTS;
    grant_pointer[o] := 0;
    egress[o].busy := false;
    undefine egress[o].source;
    undefine egress[o].beat;
  endfor;
  waited := 0;
end;

-- Packet arrival at an input

ruleset i: input_t; d: output_t; p: priority_t do
  rule "arrive"
    reader[i].count < QUEUE_DEPTH
  ==>
  var f: pick_t;
  begin
    f := first_choice(i);
    if f = QUEUE_DEPTH then
      reset_wait(i);
    elsif p > reader[i].queue[f].priority then
      reset_wait(i);
    endif;
    reader[i].queue[reader[i].count].dest := d;
    reader[i].queue[reader[i].count].priority := p;
    reader[i].count := reader[i].count + 1;
  end;
endruleset;

-- Allocation: one grant and accept round over idle inputs and free outputs

rule "allocate"
  exists o: output_t do
    holder[o] = INPUTS & exists i: input_t do
      !in_busy[i] & requests(i, o) & (reservation(o) = INPUTS | reservation(o) = i)
    endexists
  endexists
==>
var granted: array [output_t] of holder_t;
var accepted: array [input_t] of choice_t;
var i: input_t;
var o: output_t;
begin
  for g: output_t do
    granted[g] := INPUTS;
    if holder[g] = INPUTS then
      for k: input_t do
        i := (grant_pointer[g] + k) % INPUTS;
        if granted[g] = INPUTS & !in_busy[i] & requests(i, g)
           & (reservation(g) = INPUTS | reservation(g) = i) then
          granted[g] := i;
        endif;
      endfor;
    endif;
  endfor;

  for a: input_t do
    accepted[a] := OUTPUTS;
    for k: output_t do
      o := (accept_pointer[a] + k) % OUTPUTS;
      if accepted[a] = OUTPUTS & granted[o] = a then
        accepted[a] := o;
      endif;
    endfor;
  endfor;

  for a: input_t do
    if accepted[a] != OUTPUTS then
      commit(a, accepted[a]);
    endif;
  endfor;

  -- Count pass-overs once every input of this round is placed
  for a: input_t do
    if accepted[a] != OUTPUTS then
      others_passed(a, accepted[a]);
    endif;
  endfor;
end;

-- Grant arrives at the reader

ruleset i: input_t do
  rule "receive grant"
    grant_message[i] != OUTPUTS
  ==>
  var o: output_t;
  var s: pick_t;
  begin
    o := grant_message[i];
    grant_message[i] := OUTPUTS;
    if reader[i].holding then
      error "grant received while holding an output";
    endif;

    s := pick_for(i, o);
    if s = QUEUE_DEPTH then
      send_release(i);
    else
      if s = first_choice(i) then
        take(i, s);
        reset_wait(i);
      else
        take(i, s);
        if reader[i].passes < PASS_LIMIT then
          reader[i].passes := reader[i].passes + 1;
        endif;
        count_wait(i);
      endif;
      reader[i].holding := true;
      reader[i].held := o;
      reader[i].beat := 0;
      reader[i].seen_contended := contended(o);
      reader[i].stale_end := false;
    endif;
  end;
endruleset;

-- Beat through the crossbar, with chain or release at the packet end

ruleset i: input_t do
  rule "send beat"
    reader[i].holding
    & !(reader[i].beat = PACKET_BEATS - 1 & reader[i].stale_end
        & reader[i].seen_contended != contended(reader[i].held))
  ==>
  var o: output_t;
  var f: pick_t;
  begin
    o := reader[i].held;

    -- Check the connection and the packet at the output
    if holder[o] != i then
      error "beat from an input that does not hold the output";
    endif;
    if reader[i].beat = 0 then
      if egress[o].busy then
        error "new packet before the previous one ended";
      endif;
      egress[o].busy := true;
      egress[o].source := i;
    elsif !egress[o].busy | egress[o].source != i | egress[o].beat + 1 != reader[i].beat then
      error "packet arrived out of sequence";
    endif;
    egress[o].beat := reader[i].beat;

    if reader[i].beat < PACKET_BEATS - 1 then
      reader[i].beat := reader[i].beat + 1;
    else
      egress[o].busy := false;
      undefine egress[o].source;
      undefine egress[o].beat;

      -- Decide chain or release
      if reader[i].seen_contended != contended(o) then
        reader[i].stale_end := true;
      endif;
      if BREAK_CHAIN_ANY then
        f := pick_for(i, o);
      else
        f := first_choice(i);
      endif;
      if f != QUEUE_DEPTH & !reader[i].seen_contended & reader[i].queue[f].dest = o then
        others_passed(i, o);
        if f = first_choice(i) then
          take(i, f);
          reset_wait(i);
        else
          take(i, f);
          count_wait(i);
        endif;
        reader[i].beat := 0;
      else
        send_release(i);
      endif;
    endif;
  end;
endruleset;

-- Captured al_contended catches up with the allocator

ruleset i: input_t do
  rule "update contended"
    reader[i].holding & reader[i].seen_contended != contended(reader[i].held)
  ==>
  begin
    reader[i].seen_contended := !reader[i].seen_contended;
    reader[i].stale_end := false;
  end;
endruleset;

-- Release arrives at the allocator

ruleset i: input_t do
  rule "receive release"
    release_message[i]
  ==>
  var found: boolean;
  begin
    release_message[i] := false;
    if !in_busy[i] then
      error "release from an input that holds nothing";
    endif;
    found := false;
    for o: output_t do
      if holder[o] = i then
        if egress[o].busy & egress[o].source = i then
          error "output released in mid-packet";
        endif;
        holder[o] := INPUTS;
        found := true;
      endif;
    endfor;
    if !found then
      error "release without a held output";
    endif;
    in_busy[i] := false;
  end;
endruleset;

-- Ownership

invariant "one input per output"
  forall i: input_t do forall j: input_t do
    (i != j & reader[i].holding & reader[j].holding) -> reader[i].held != reader[j].held
  endforall endforall;

invariant "output held only after its grant"
  forall i: input_t do
    reader[i].holding -> (holder[reader[i].held] = i & in_busy[i])
  endforall;

invariant "busy input holds exactly one output"
  forall i: input_t do
    (in_busy[i] = exists o: output_t do holder[o] = i endexists)
    & forall o: output_t do forall p: output_t do
        (o != p & holder[o] = i) -> holder[p] != i
      endforall endforall
  endforall;

-- Deadlock freedom: every state can drain

liveness "all packets leave"
  forall i: input_t do
    reader[i].count = 0 & !reader[i].holding & !in_busy[i]
  endforall;
