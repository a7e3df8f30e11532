-- Tile traffic between pipes, engine and L2

const
  PIPES: 2;
  TILES: 2;
  WORDS: 1;
  ED_DEPTH: 1;
  FD_DEPTH: 1;
  STAGE: 1;
  L2_DEPTH: 2;
  RESETS: 1;

  -- Protocol rules, 1 = on. The fault runs clear one of them.
  FILL_AFTER_EVICT: 1;
  RESERVE_STAGING: 1;
  DRAIN_BEFORE_LINK_UP: 1;
  FLUSH_WAITS_FOR_L2: 1;
  EVICT_WAITS_FOR_CREDITS: 1;

type
  pipe_t: scalarset(PIPES);
  tile_t: scalarset(TILES);
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;

  slot_state_t: enum { S_EMPTY, S_VALID, S_REPLACE };
  fill_word_t: enum { F_WAIT, F_READ, F_BACK };

  evict_word_t: record
    word: word_t;
    current: boolean;
  end;

  pipe_rec_t: record
    state: slot_state_t;
    tile: tile_t;
    victim: tile_t;
    dirty: boolean;
    data: array [word_t] of boolean;
    evicting: boolean;
    evict_next: word_t;
    filled: array [word_t] of boolean;
    fill_queue: array [0..FD_DEPTH-1] of evict_word_t;
    fill_count: 0..FD_DEPTH;
    ed_credits: 0..ED_DEPTH;
    token: boolean;
    flush_hold: boolean;
  end;

  engine_rec_t: record
    evict_tile: tile_t;
    evict_expect: word_count_t;
    evict_pending: word_count_t;
    evict_queue: array [0..ED_DEPTH-1] of evict_word_t;
    evict_count: 0..ED_DEPTH;
    fill_active: boolean;
    fill_tile: tile_t;
    fill_word: array [word_t] of fill_word_t;
    fd_credits: 0..FD_DEPTH;
    flush_done: boolean;
    flush_left: word_count_t;
  end;

  staged_t: record
    valid: boolean;
    pipe: pipe_t;
    word: word_t;
    current: boolean;
  end;

  request_t: record
    write: boolean;
    pipe: pipe_t;
    tile: tile_t;
    word: word_t;
    current: boolean;
  end;

var
  pipes: array [pipe_t] of pipe_rec_t;
  engine: array [pipe_t] of engine_rec_t;

  unit_up: boolean;
  resets_left: 0..RESETS;
  req_credits: 0..L2_DEPTH;
  staging: array [0..STAGE-1] of staged_t;
  reads_open: 0..STAGE;
  flush_busy: boolean;

  l2_up: boolean;
  l2_queue: array [0..L2_DEPTH-1] of request_t;
  l2_count: 0..L2_DEPTH;
  l2_given: 0..L2_DEPTH;
  l2_rsp_credits: 0..STAGE;
  memory: array [pipe_t] of array [tile_t] of array [word_t] of boolean;

  rsp_wire: array [0..STAGE-1] of staged_t;
  req_credit_wire: 0..L2_DEPTH;
  rsp_credit_wire: 0..STAGE;

  flush_check: array [pipe_t] of array [tile_t] of array [word_t] of boolean;

-- Value the L2 returns to a read issued now
function l2_view(p: pipe_t; t: tile_t; w: word_t): boolean;
var v: boolean;
begin
  v := memory[p][t][w];
  for i: 0..L2_DEPTH-1 do
    if i < l2_count & l2_queue[i].write & l2_queue[i].pipe = p & l2_queue[i].tile = t & l2_queue[i].word = w then
      v := l2_queue[i].current;
    endif;
  endfor;
  return v;
end;

function staging_used(): 0..STAGE;
var n: 0..STAGE;
begin
  n := 0;
  for i: 0..STAGE-1 do
    if staging[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function rsp_on_wire(): 0..STAGE;
var n: 0..STAGE;
begin
  n := 0;
  for i: 0..STAGE-1 do
    if rsp_wire[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure l2_push(r: request_t);
begin
  if l2_given = 0 then
    error "request sent to the L2 without a credit";
  endif;
  l2_given := l2_given - 1;
  l2_queue[l2_count] := r;
  l2_count := l2_count + 1;
end;

procedure l2_pop(i: 0..L2_DEPTH-1);
begin
  for j: 0..L2_DEPTH-1 do
    if j >= i & j + 1 < l2_count then
      l2_queue[j] := l2_queue[j + 1];
    endif;
  endfor;
  l2_count := l2_count - 1;
  undefine l2_queue[l2_count];
end;

procedure clear_pipe(p: pipe_t);
begin
  undefine pipes[p];
  pipes[p].state := S_EMPTY;
  pipes[p].dirty := false;
  pipes[p].evicting := false;
  pipes[p].fill_count := 0;
  pipes[p].ed_credits := ED_DEPTH;
  pipes[p].token := false;
  pipes[p].flush_hold := false;
end;

procedure clear_engine(p: pipe_t);
begin
  undefine engine[p];
  engine[p].evict_expect := 0;
  engine[p].evict_pending := 0;
  engine[p].evict_count := 0;
  engine[p].fill_active := false;
  engine[p].fd_credits := FD_DEPTH;
  engine[p].flush_done := false;
  engine[p].flush_left := 0;
end;

procedure clear_flush_check();
begin
  for p: pipe_t do for t: tile_t do for w: word_t do
    flush_check[p][t][w] := false;
  endfor; endfor; endfor;
end;

-- Mark every other copy of a word out of date
procedure supersede(p: pipe_t; t: tile_t; w: word_t);
begin
  memory[p][t][w] := false;
  for i: 0..L2_DEPTH-1 do
    if i < l2_count & l2_queue[i].write & l2_queue[i].pipe = p & l2_queue[i].tile = t & l2_queue[i].word = w then
      l2_queue[i].current := false;
    endif;
  endfor;
  if engine[p].evict_pending > 0 & engine[p].evict_tile = t then
    for i: 0..ED_DEPTH-1 do
      if i < engine[p].evict_count & engine[p].evict_queue[i].word = w then
        engine[p].evict_queue[i].current := false;
      endif;
    endfor;
  endif;
end;

-- Quad update on the resident tile
ruleset p: pipe_t; w: word_t do
  rule "update"
    unit_up & pipes[p].state = S_VALID & !pipes[p].token & !pipes[p].flush_hold
  ==>
  var t: tile_t;
  begin
    t := pipes[p].tile;
    pipes[p].data[w] := true;
    pipes[p].dirty := true;
    supersede(p, t, w);
    flush_check[p][t][w] := false;
  end;
endruleset;

-- Miss on the slot
ruleset p: pipe_t; t: tile_t do
  rule "miss"
    unit_up & pipes[p].state != S_REPLACE & !pipes[p].token & !pipes[p].flush_hold
    & (pipes[p].state = S_EMPTY | pipes[p].tile != t)
    & (EVICT_WAITS_FOR_CREDITS = 0 | !pipes[p].dirty | pipes[p].ed_credits = ED_DEPTH)
  ==>
  begin
    -- Send the tile request
    if engine[p].fill_active then
      error "tile request while a fill is open";
    endif;
    if pipes[p].dirty then
      if engine[p].evict_pending > 0 then
        error "evict request while an evict is open";
      endif;
      engine[p].evict_tile := pipes[p].tile;
      engine[p].evict_expect := WORDS;
      engine[p].evict_pending := WORDS;
      pipes[p].evicting := true;
      pipes[p].evict_next := 0;
      pipes[p].victim := pipes[p].tile;
    endif;
    engine[p].fill_active := true;
    engine[p].fill_tile := t;
    for w: word_t do
      engine[p].fill_word[w] := F_WAIT;
      pipes[p].filled[w] := false;
    endfor;

    pipes[p].state := S_REPLACE;
    pipes[p].tile := t;
    pipes[p].dirty := false;
  end;
endruleset;

-- Evict word read out to the engine
ruleset p: pipe_t do
  rule "evict word"
    unit_up & pipes[p].evicting & pipes[p].ed_credits > 0
  ==>
  var w: word_t;
  begin
    w := pipes[p].evict_next;
    if engine[p].evict_expect = 0 | engine[p].evict_count = ED_DEPTH then
      error "evict word the engine does not expect";
    endif;
    engine[p].evict_queue[engine[p].evict_count].word := w;
    engine[p].evict_queue[engine[p].evict_count].current := pipes[p].data[w];
    engine[p].evict_count := engine[p].evict_count + 1;
    engine[p].evict_expect := engine[p].evict_expect - 1;
    pipes[p].ed_credits := pipes[p].ed_credits - 1;

    -- Finish the read-out
    if w = WORDS - 1 then
      pipes[p].evicting := false;
      undefine pipes[p].evict_next;
      undefine pipes[p].victim;
      if pipes[p].flush_hold then
        pipes[p].flush_hold := false;
        engine[p].flush_done := true;
        engine[p].flush_left := engine[p].evict_pending;
      endif;
    else
      pipes[p].evict_next := w + 1;
    endif;
  end;
endruleset;

-- Fill word written to the slot
ruleset p: pipe_t do
  rule "fill word"
    unit_up & pipes[p].fill_count > 0 & !pipes[p].evicting
  ==>
  var w: word_t;
  begin
    w := pipes[p].fill_queue[0].word;
    pipes[p].data[w] := pipes[p].fill_queue[0].current;
    pipes[p].filled[w] := true;
    for i: 0..FD_DEPTH-1 do
      if i + 1 < pipes[p].fill_count then
        pipes[p].fill_queue[i] := pipes[p].fill_queue[i + 1];
      endif;
    endfor;
    pipes[p].fill_count := pipes[p].fill_count - 1;
    undefine pipes[p].fill_queue[pipes[p].fill_count];
    engine[p].fd_credits := engine[p].fd_credits + 1;

    -- Complete the fill
    if forall v: word_t do pipes[p].filled[v] endforall then
      for v: word_t do
        if !pipes[p].data[v] then
          error "fill returned a stale value";
        endif;
      endfor;
      pipes[p].state := S_VALID;
      undefine pipes[p].filled;
    endif;
  end;
endruleset;

-- Flush token taken in order
ruleset p: pipe_t do
  rule "flush token"
    unit_up & pipes[p].token & pipes[p].state != S_REPLACE & !pipes[p].evicting
    & (EVICT_WAITS_FOR_CREDITS = 0 | !pipes[p].dirty | pipes[p].ed_credits = ED_DEPTH)
  ==>
  begin
    pipes[p].token := false;
    for t: tile_t do for w: word_t do
      flush_check[p][t][w] := true;
    endfor; endfor;

    -- Write back a dirty slot, else report done
    if pipes[p].state = S_VALID & pipes[p].dirty then
      if engine[p].evict_pending > 0 then
        error "flush evict while an evict is open";
      endif;
      engine[p].evict_tile := pipes[p].tile;
      engine[p].evict_expect := WORDS;
      engine[p].evict_pending := WORDS;
      pipes[p].evicting := true;
      pipes[p].evict_next := 0;
      pipes[p].victim := pipes[p].tile;
      pipes[p].dirty := false;
      pipes[p].flush_hold := true;
    else
      engine[p].flush_done := true;
      engine[p].flush_left := engine[p].evict_pending;
    endif;
  end;
endruleset;

-- Evict beat to the L2
ruleset p: pipe_t do
  rule "issue evict"
    unit_up & engine[p].evict_count > 0 & req_credits > 0
  ==>
  var r: request_t;
  begin
    r.write := true;
    r.pipe := p;
    r.tile := engine[p].evict_tile;
    r.word := engine[p].evict_queue[0].word;
    r.current := engine[p].evict_queue[0].current;
    req_credits := req_credits - 1;
    l2_push(r);

    for i: 0..ED_DEPTH-1 do
      if i + 1 < engine[p].evict_count then
        engine[p].evict_queue[i] := engine[p].evict_queue[i + 1];
      endif;
    endfor;
    engine[p].evict_count := engine[p].evict_count - 1;
    undefine engine[p].evict_queue[engine[p].evict_count];
    engine[p].evict_pending := engine[p].evict_pending - 1;
    if engine[p].evict_pending = 0 then
      undefine engine[p].evict_tile;
    endif;
    if engine[p].flush_left > 0 then
      engine[p].flush_left := engine[p].flush_left - 1;
    endif;
    pipes[p].ed_credits := pipes[p].ed_credits + 1;
  end;
endruleset;

-- Fill read to the L2
ruleset p: pipe_t; w: word_t do
  rule "issue fill read"
    unit_up & engine[p].fill_active & engine[p].fill_word[w] = F_WAIT & req_credits > 0
    & (RESERVE_STAGING = 0 | reads_open + staging_used() < STAGE)
    & (FILL_AFTER_EVICT = 0 | engine[p].evict_pending = 0 | engine[p].evict_tile != engine[p].fill_tile)
  ==>
  var r: request_t;
  begin
    r.write := false;
    r.pipe := p;
    r.tile := engine[p].fill_tile;
    r.word := w;
    undefine r.current;
    req_credits := req_credits - 1;
    l2_push(r);
    engine[p].fill_word[w] := F_READ;
    if RESERVE_STAGING = 1 then
      reads_open := reads_open + 1;
    endif;
  end;
endruleset;

-- Fill response into staging
ruleset i: 0..STAGE-1 do
  rule "response arrives"
    rsp_wire[i].valid
  ==>
  var p: pipe_t;
  var w: word_t;
  var placed: boolean;
  begin
    p := rsp_wire[i].pipe;
    w := rsp_wire[i].word;
    if unit_up then
      if !engine[p].fill_active then
        error "response with no open fill";
      endif;
      if engine[p].fill_word[w] != F_READ then
        error "response for a beat not read";
      endif;
      placed := false;
      for j: 0..STAGE-1 do
        if !placed & !staging[j].valid then
          staging[j] := rsp_wire[i];
          placed := true;
        endif;
      endfor;
      if !placed then
        error "response with no staging entry";
      endif;
      engine[p].fill_word[w] := F_BACK;
      if RESERVE_STAGING = 1 then
        reads_open := reads_open - 1;
      endif;
      if forall v: word_t do engine[p].fill_word[v] = F_BACK endforall then
        engine[p].fill_active := false;
        undefine engine[p].fill_tile;
        undefine engine[p].fill_word;
      endif;
    endif;
    undefine rsp_wire[i];
    rsp_wire[i].valid := false;
  end;
endruleset;

-- Fill word from staging to its pipe
ruleset i: 0..STAGE-1 do
  rule "deliver fill word"
    unit_up & staging[i].valid & engine[staging[i].pipe].fd_credits > 0
  ==>
  var p: pipe_t;
  var w: word_t;
  begin
    p := staging[i].pipe;
    w := staging[i].word;
    if pipes[p].state != S_REPLACE | pipes[p].filled[w] | pipes[p].fill_count = FD_DEPTH then
      error "fill word the pipe does not expect";
    endif;
    pipes[p].fill_queue[pipes[p].fill_count].word := w;
    pipes[p].fill_queue[pipes[p].fill_count].current := staging[i].current;
    pipes[p].fill_count := pipes[p].fill_count + 1;
    engine[p].fd_credits := engine[p].fd_credits - 1;
    undefine staging[i];
    staging[i].valid := false;
    rsp_credit_wire := rsp_credit_wire + 1;
  end;
endruleset;

-- Response credit to the L2
rule "response credit arrives"
  rsp_credit_wire > 0 & (l2_up | !unit_up)
==>
begin
  rsp_credit_wire := rsp_credit_wire - 1;
  if l2_up then
    l2_rsp_credits := l2_rsp_credits + 1;
  endif;
end;

-- Request credit to the unit
rule "grant request credit"
  l2_up & l2_count + l2_given < L2_DEPTH
==>
begin
  l2_given := l2_given + 1;
  req_credit_wire := req_credit_wire + 1;
end;

rule "request credit arrives"
  req_credit_wire > 0
==>
begin
  req_credit_wire := req_credit_wire - 1;
  if unit_up then
    req_credits := req_credits + 1;
  endif;
end;

-- L2 serves its oldest request
rule "L2 write"
  l2_count > 0 & l2_queue[0].write
==>
begin
  memory[l2_queue[0].pipe][l2_queue[0].tile][l2_queue[0].word] := l2_queue[0].current;
  l2_pop(0);
end;

rule "L2 read"
  l2_up & l2_count > 0 & !l2_queue[0].write & l2_rsp_credits > 0
==>
var placed: boolean;
begin
  placed := false;
  for i: 0..STAGE-1 do
    if !placed & !rsp_wire[i].valid then
      rsp_wire[i].valid := true;
      rsp_wire[i].pipe := l2_queue[0].pipe;
      rsp_wire[i].word := l2_queue[0].word;
      rsp_wire[i].current := memory[l2_queue[0].pipe][l2_queue[0].tile][l2_queue[0].word];
      placed := true;
    endif;
  endfor;
  l2_rsp_credits := l2_rsp_credits - 1;
  l2_pop(0);
end;

-- Flush command from the register port
rule "flush command"
  unit_up & !flush_busy
==>
begin
  flush_busy := true;
  for p: pipe_t do
    pipes[p].token := true;
    engine[p].flush_done := false;
    engine[p].flush_left := 0;
  endfor;
end;

rule "flush complete"
  flush_busy
  & forall p: pipe_t do engine[p].flush_done & (FLUSH_WAITS_FOR_L2 = 0 | engine[p].flush_left = 0) endforall
==>
begin
  for p: pipe_t do for t: tile_t do for w: word_t do
    if flush_check[p][t][w] & !l2_view(p, t, w) then
      error "flush done before the L2 holds an update";
    endif;
  endfor; endfor; endfor;
  flush_busy := false;
  for p: pipe_t do
    engine[p].flush_done := false;
    engine[p].flush_left := 0;
  endfor;
  clear_flush_check();
end;

-- Core reset in mid-traffic
rule "core reset"
  unit_up & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  unit_up := false;

  -- Dirty data is lost, so the L2 copy becomes the reference
  for p: pipe_t do for t: tile_t do for w: word_t do
    memory[p][t][w] := true;
  endfor; endfor; endfor;
  for i: 0..L2_DEPTH-1 do
    if i < l2_count & l2_queue[i].write then
      l2_queue[i].current := true;
    endif;
  endfor;
  for i: 0..STAGE-1 do
    if rsp_wire[i].valid then
      rsp_wire[i].current := false;
    endif;
  endfor;

  for p: pipe_t do
    clear_pipe(p);
    clear_engine(p);
  endfor;
  req_credits := 0;
  reads_open := 0;
  for i: 0..STAGE-1 do
    undefine staging[i];
    staging[i].valid := false;
  endfor;
  flush_busy := false;
  clear_flush_check();
end;

-- L2 sees link-up low
rule "L2 link down"
  !unit_up & l2_up
==>
var i: 0..L2_DEPTH;
begin
  l2_up := false;
  l2_rsp_credits := 0;
  l2_given := 0;
  i := 0;
  while i < l2_count do
    if l2_queue[i].write then
      i := i + 1;
    else
      l2_pop(i);
    endif;
  endwhile;
end;

rule "unit leaves reset"
  !unit_up & !l2_up
  & (DRAIN_BEFORE_LINK_UP = 0 | (rsp_on_wire() = 0 & req_credit_wire = 0 & rsp_credit_wire = 0))
==>
begin
  unit_up := true;
  rsp_credit_wire := rsp_credit_wire + STAGE;
end;

rule "L2 link up"
  unit_up & !l2_up
==>
begin
  l2_up := true;
end;

startstate "reset"
begin
  for p: pipe_t do
    clear_pipe(p);
    clear_engine(p);
    for t: tile_t do for w: word_t do
      memory[p][t][w] := true;
    endfor; endfor;
  endfor;
  unit_up := true;
  resets_left := RESETS;
  req_credits := L2_DEPTH;
  reads_open := 0;
  for i: 0..STAGE-1 do
    undefine staging[i];
    staging[i].valid := false;
    undefine rsp_wire[i];
    rsp_wire[i].valid := false;
  endfor;
  flush_busy := false;
  l2_up := true;
  undefine l2_queue;
  l2_count := 0;
  l2_given := L2_DEPTH;
  l2_rsp_credits := STAGE;
  req_credit_wire := 0;
  rsp_credit_wire := 0;
  clear_flush_check();
end;

-- Resident data matches the in-order result
invariant "resident data"
  forall p: pipe_t do
    pipes[p].state = S_VALID ->
      forall w: word_t do pipes[p].data[w] endforall
  endforall;

-- Credit loops hold their totals while the link is up
invariant "request credits"
  (unit_up & l2_up) -> req_credits + req_credit_wire = l2_given;

invariant "response credits"
  (unit_up & l2_up) ->
    l2_rsp_credits + rsp_credit_wire + rsp_on_wire() + staging_used() = STAGE;

invariant "fill word credits"
  forall p: pipe_t do engine[p].fd_credits + pipes[p].fill_count = FD_DEPTH endforall;

invariant "evict word credits"
  forall p: pipe_t do pipes[p].ed_credits + engine[p].evict_count = ED_DEPTH endforall;

-- Every open miss, evict and flush can finish
liveness "drains"
  unit_up & l2_up & !flush_busy & l2_count = 0 & staging_used() = 0 & rsp_on_wire() = 0
  & forall p: pipe_t do
      pipes[p].state != S_REPLACE & !pipes[p].evicting & engine[p].evict_count = 0
    endforall;
