-- Allocator pipeline, cycle by cycle

const
  INPUTS: 3;
  OUTPUTS: 2;
  ALLOC_ITERS: 2;

  -- Input with a persistent request, and the bounds on its wait
  WATCHED: INPUTS - 1;
  PASS_BOUND: 4;
  FREE_BOUND: 5;

  -- Broken rules for the failure runs (all false in the real model)
  BREAK_LATER_FRESH: false;
  BREAK_NO_DROP: false;
  BREAK_POINTER_ANY: false;
  BREAK_POINTER_EARLY: false;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  stage_t: 1..ALLOC_ITERS;
  holder_t: 0..INPUTS;
  choice_t: 0..OUTPUTS;
  mask_t: 0..(1 << OUTPUTS) - 1;
  choice_bits_t: 0..(1 << (OUTPUTS * (INPUTS - 1) + INPUTS)) - 1;
  matches_t: array [input_t] of choice_t;
  requests_t: array [input_t] of mask_t;

  -- Matches and candidates of one allocation in flight
  allocation_t: record
    match: matches_t;
    first: array [input_t] of boolean;
    request: requests_t;
  end;

var
  -- Quad side of each input (al_ flops and grant capture)
  request: array [input_t] of mask_t;
  release: array [input_t] of boolean;
  grant_in: array [input_t] of choice_t;
  held: array [input_t] of choice_t;

  -- Allocator tables
  in_busy: array [input_t] of boolean;
  holder: array [output_t] of holder_t;
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;
  stage: array [stage_t] of allocation_t;
  grant: array [input_t] of choice_t;

  -- Persistent request of the watched input and its wait
  watched_mask: mask_t;
  passed: 0..PASS_BOUND;
  free_cycles: 0..FREE_BOUND;

function has(m: mask_t; o: output_t): boolean;
begin
  return ((m >> o) & 1) = 1;
end;

function merge(a: mask_t; b: mask_t): mask_t;
var u: mask_t;
begin
  u := 0;
  for g: output_t do
    if has(a, g) | has(b, g) then
      u := u + (1 << g);
    endif;
  endfor;
  return u;
end;

-- One grant and accept iteration over what the allocation left unmatched

procedure iterate(var a: allocation_t);
var granted: array [output_t] of holder_t;
var taken: array [output_t] of boolean;
var i: input_t;
var o: output_t;
begin
  for g: output_t do
    taken[g] := exists x: input_t do a.match[x] = g endexists;
  endfor;

  -- Grant from every free, unmatched output
  for g: output_t do
    granted[g] := INPUTS;
    if holder[g] = INPUTS & !taken[g] then
      for k: input_t do
        i := (grant_pointer[g] + k) % INPUTS;
        if granted[g] = INPUTS & !in_busy[i] & a.match[i] = OUTPUTS
           & has(request[i], g) & has(a.request[i], g) then
          granted[g] := i;
        endif;
      endfor;
    endif;
  endfor;

  -- Accept at every input that received grants
  for x: input_t do
    if a.match[x] = OUTPUTS then
      for k: output_t do
        o := (accept_pointer[x] + k) % OUTPUTS;
        if a.match[x] = OUTPUTS & granted[o] = x then
          a.match[x] := o;
        endif;
      endfor;
    endif;
  endfor;
end;

-- Start an allocation with the requests it may serve

-- Later iterations see only the requests of idle inputs for free outputs at
-- iteration 1. A resource freed after that goes to the next allocation's
-- iteration 1, so the commit that takes it moves the pointers.
procedure start_allocation(var a: allocation_t);
begin
  for i: input_t do
    a.match[i] := OUTPUTS;
    a.request[i] := 0;
    if BREAK_LATER_FRESH then
      a.request[i] := (1 << OUTPUTS) - 1;
    elsif !in_busy[i] then
      for g: output_t do
        if holder[g] = INPUTS & has(request[i], g) then
          a.request[i] := a.request[i] + (1 << g);
        endif;
      endfor;
    endif;
  endfor;
  iterate(a);
  for i: input_t do
    a.first[i] := a.match[i] != OUTPUTS;
  endfor;
end;

procedure clear_allocation(var a: allocation_t);
begin
  for i: input_t do
    a.match[i] := OUTPUTS;
    a.first[i] := false;
    a.request[i] := 0;
  endfor;
end;

-- Start idle, with any persistent request at the watched input

ruleset m: 1..(1 << OUTPUTS) - 1 do
startstate
begin
  for i: input_t do
    request[i] := 0;
    release[i] := false;
    grant_in[i] := OUTPUTS;
    held[i] := OUTPUTS;
    in_busy[i] := false;
    accept_pointer[i] := 0;
    grant[i] := OUTPUTS;
  endfor;
  for o: output_t do
    holder[o] := INPUTS;
    grant_pointer[o] := 0;
  endfor;
  for k: stage_t do
    clear_allocation(stage[k]);
  endfor;
  watched_mask := m;
  passed := 0;
  free_cycles := 0;
end;
endruleset;

-- One clock cycle. The quads add requests and end packets by free choice.

ruleset choice: choice_bits_t do
  rule "clock"
    forall i: input_t do
      ((choice >> (OUTPUTS * (INPUTS - 1) + i)) & 1) = 1 -> (held[i] != OUTPUTS | grant_in[i] != OUTPUTS)
    endforall
  ==>
  var n_stage: array [stage_t] of allocation_t;
  var n_in_busy: array [input_t] of boolean;
  var n_holder: array [output_t] of holder_t;
  var n_grant_pointer: array [output_t] of input_t;
  var n_accept_pointer: array [input_t] of output_t;
  var n_grant: array [input_t] of choice_t;
  var n_request: array [input_t] of mask_t;
  var n_release: array [input_t] of boolean;
  var n_held: array [input_t] of choice_t;
  var committed: array [output_t] of holder_t;
  var o: choice_t;
  var waiting: boolean;
  var starved_free: boolean;
  var end_packet: array [input_t] of boolean;
  begin
    for i: input_t do
      end_packet[i] := ((choice >> (OUTPUTS * (INPUTS - 1) + i)) & 1) = 1;
    endfor;

    n_in_busy := in_busy;
    n_holder := holder;
    n_grant_pointer := grant_pointer;
    n_accept_pointer := accept_pointer;
    for i: input_t do
      n_grant[i] := OUTPUTS;
    endfor;
    for g: output_t do
      committed[g] := INPUTS;
    endfor;

    -- Commit the oldest allocation against the committed busy masks
    for i: input_t do
      o := stage[ALLOC_ITERS].match[i];
      if o != OUTPUTS then
        if BREAK_NO_DROP | (!in_busy[i] & holder[o] = INPUTS) then
          if n_in_busy[i] | committed[o] != INPUTS then
            error "input or output committed twice";
          endif;
          if in_busy[i] | holder[o] != INPUTS then
            error "match committed to a busy input or output";
          endif;
          n_in_busy[i] := true;
          n_holder[o] := i;
          committed[o] := i;
          n_grant[i] := o;
          if stage[ALLOC_ITERS].first[i] | BREAK_POINTER_ANY then
            n_grant_pointer[o] := (i + 1) % INPUTS;
            n_accept_pointer[i] := (o + 1) % OUTPUTS;
          endif;
        endif;
      endif;
    endfor;

    -- Check that pointers moved only for committed first-iteration matches
    for g: output_t do
      if n_grant_pointer[g] != grant_pointer[g] then
        if committed[g] = INPUTS then
          error "grant pointer moved without a commit";
        elsif !stage[ALLOC_ITERS].first[committed[g]] then
          error "grant pointer moved for a later-iteration match";
        endif;
      endif;
    endfor;
    for i: input_t do
      if n_accept_pointer[i] != accept_pointer[i] then
        if !exists g: output_t do committed[g] = i endexists then
          error "accept pointer moved without a commit";
        elsif !stage[ALLOC_ITERS].first[i] then
          error "accept pointer moved for a later-iteration match";
        endif;
      endif;
    endfor;

    -- Apply releases from the quads
    for i: input_t do
      if release[i] then
        if !in_busy[i] then
          error "release from an input that holds nothing";
        endif;
        n_in_busy[i] := false;
        for g: output_t do
          if holder[g] = i then
            n_holder[g] := INPUTS;
          endif;
        endfor;
      endif;
    endfor;

    -- Run the iterations on the busy masks before this edge
    start_allocation(n_stage[1]);
    for k: stage_t do
      if k > 1 then
        n_stage[k] := stage[k - 1];
        iterate(n_stage[k]);
      endif;
    endfor;
    if BREAK_POINTER_EARLY then
      for i: input_t do
        o := n_stage[1].match[i];
        if o != OUTPUTS then
          n_grant_pointer[o] := (i + 1) % INPUTS;
          n_accept_pointer[i] := (o + 1) % OUTPUTS;
        endif;
      endfor;
    endif;

    -- Quads capture grants, hold, release and request
    for i: input_t do
      n_held[i] := held[i];
      n_release[i] := false;
      if grant_in[i] != OUTPUTS then
        if held[i] != OUTPUTS then
          error "grant received while holding an output";
        endif;
        if n_holder[grant_in[i]] != i then
          error "grant for an output the input does not own";
        endif;
        n_held[i] := grant_in[i];
      endif;
      if end_packet[i] then
        n_held[i] := OUTPUTS;
        n_release[i] := true;
      endif;
      n_request[i] := 0;
      if held[i] = OUTPUTS & grant_in[i] = OUTPUTS then
        if i = WATCHED then
          n_request[i] := watched_mask;
        else
          n_request[i] := merge(request[i], (choice >> (OUTPUTS * i)) & ((1 << OUTPUTS) - 1));
        endif;
      endif;
    endfor;

    -- Count the watched input's wait
    waiting := !in_busy[WATCHED] & request[WATCHED] = watched_mask & n_grant[WATCHED] = OUTPUTS;
    starved_free := false;
    for g: output_t do
      if waiting & has(watched_mask, g) then
        if committed[g] != INPUTS & committed[g] != WATCHED then
          if passed = PASS_BOUND then
            error "persistent request passed over more than PASS_BOUND times";
          endif;
          passed := passed + 1;
        endif;
        if holder[g] = INPUTS & committed[g] = INPUTS then
          starved_free := true;
        endif;
      endif;
    endfor;
    if !waiting then
      passed := 0;
    endif;
    if starved_free then
      if free_cycles = FREE_BOUND then
        error "requested output stayed free for more than FREE_BOUND cycles";
      endif;
      free_cycles := free_cycles + 1;
    else
      free_cycles := 0;
    endif;

    stage := n_stage;
    in_busy := n_in_busy;
    holder := n_holder;
    grant_pointer := n_grant_pointer;
    accept_pointer := n_accept_pointer;
    grant_in := grant;
    grant := n_grant;
    request := n_request;
    release := n_release;
    held := n_held;
  end;
endruleset;

-- Ownership between the tables

invariant "busy input holds exactly one output"
  forall i: input_t do
    (in_busy[i] = exists o: output_t do holder[o] = i endexists)
    & forall o: output_t do forall p: output_t do
        (o != p & holder[o] = i) -> holder[p] != i
      endforall endforall
  endforall;

invariant "quad holds only what the allocator committed"
  forall i: input_t do
    held[i] != OUTPUTS -> holder[held[i]] = i
  endforall;
