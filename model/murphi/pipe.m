-- Stencil pipe, cycle by cycle

const
  BANKS: 1;
  WORDS: 1;
  SLOTS: 1;
  TILES: 2;
  WB_ENTRIES: 1;
  QUEUE_DEPTH: 2;
  FD_DEPTH: 1;
  ED_DEPTH: 1;
  VALUES: 4;

  -- Protocol rules, 1 = on. The fault runs change one of them.
  -- RESERVE_WB 0 checks only for a full buffer, 2 counts every write in flight.
  RESERVE_WB: 1;
  FORWARD_WRITE_BACK: 1;
  CLAIM_EARLIER_ONLY: 1;
  HOLD_AFTER_FLUSH: 1;
  STALL_AFTER_SCHEDULE: 0;
  EVICT_WAITS_FOR_CREDITS: 1;
  FILL_AFTER_EVICT: 1;

  COUNT_MAX: QUEUE_DEPTH + 5;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  value_t: 0..VALUES-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  kind_t: enum { K_QUAD, K_TOKEN, K_FLUSH, K_EVICT };
  status_t: enum { Q_HIT, Q_CLAIM, Q_WAIT, Q_HELD };

  entry_t: record
    kind: kind_t;
    tile: tile_t;
    word: word_t;
    expect: value_t;
    status: status_t;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    tile: tile_t;
    word: word_t;
    expect: value_t;
    value: value_t;
  end;

  buffered_t: record
    slot: slot_t;
    word: word_t;
    value: value_t;
  end;

  tag_t: record
    valid: boolean;
    tile: tile_t;
    dirty: boolean;
    replacing: boolean;
    claim_tile: tile_t;
    count: 0..COUNT_MAX;
  end;

  fill_word_rec_t: record
    word: word_t;
    value: value_t;
  end;

var
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;

  rd: stage_t;
  alu: stage_t;
  out: stage_t;
  wbk: stage_t;

  wb: array [bank_t] of array [0..WB_ENTRIES-1] of buffered_t;
  wb_count: array [bank_t] of 0..WB_ENTRIES;
  storage: array [slot_t] of array [word_t] of value_t;
  tags: array [slot_t] of tag_t;

  miss_active: boolean;
  miss_slot: slot_t;
  miss_fill: boolean;
  fill_tile: tile_t;
  fill_sent: array [word_t] of boolean;
  fill_in: word_count_t;
  evict_needed: boolean;
  victim: tile_t;
  evict_next: word_count_t;
  fill_queue: array [0..FD_DEPTH-1] of fill_word_rec_t;
  fill_count: 0..FD_DEPTH;
  ed_credits: 0..ED_DEPTH;
  rd_read_done: boolean;

  memory: array [tile_t] of array [word_t] of value_t;
  reference: array [tile_t] of array [word_t] of value_t;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function slot_of(t: tile_t): slot_t;
begin
  return t % SLOTS;
end;

function reads_bank(s: stage_t; b: bank_t): boolean;
begin
  return s.valid & (s.kind = K_QUAD | s.kind = K_EVICT) & bank_of(s.word) = b;
end;

function writes_bank(s: stage_t; b: bank_t): boolean;
begin
  return s.valid & s.kind = K_QUAD & bank_of(s.word) = b;
end;

-- Project the write buffer of bank b over the next five edges, with no
-- further reads of b after the one scheduled now. The scheduler refuses a
-- read or fill word that would let any edge overflow.
function wb_fits(b: bank_t; held: 0..WB_ENTRIES; read_next: boolean; fill_now: boolean; quad_new: boolean): boolean;
var occupancy: 0..WB_ENTRIES + 2;
begin
  occupancy := held;
  if occupancy > 0 & !reads_bank(rd, b) then occupancy := occupancy - 1; endif;

  if writes_bank(wbk, b) then occupancy := occupancy + 1; endif;
  if fill_now then occupancy := occupancy + 1; endif;
  if occupancy > WB_ENTRIES then return false; endif;
  if occupancy > 0 & !read_next then occupancy := occupancy - 1; endif;

  if writes_bank(out, b) then occupancy := occupancy + 1; endif;
  if occupancy > WB_ENTRIES then return false; endif;
  if occupancy > 0 then occupancy := occupancy - 1; endif;

  if writes_bank(alu, b) then occupancy := occupancy + 1; endif;
  if occupancy > WB_ENTRIES then return false; endif;
  if occupancy > 0 then occupancy := occupancy - 1; endif;

  if writes_bank(rd, b) then occupancy := occupancy + 1; endif;
  if occupancy > WB_ENTRIES then return false; endif;
  if occupancy > 0 then occupancy := occupancy - 1; endif;

  if quad_new then occupancy := occupancy + 1; endif;
  return occupancy <= WB_ENTRIES;
end;

function in_flight(b: bank_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if writes_bank(rd, b) then n := n + 1; endif;
  if writes_bank(alu, b) then n := n + 1; endif;
  if writes_bank(out, b) then n := n + 1; endif;
  if writes_bank(wbk, b) then n := n + 1; endif;
  return n;
end;

function slot_buffered(s: slot_t): boolean;
begin
  for b: bank_t do
    for i: 0..WB_ENTRIES-1 do
      if i < wb_count[b] & wb[b][i].slot = s then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function evict_in_flight(t: tile_t): boolean;
begin
  return (rd.valid & rd.kind = K_EVICT & rd.tile = t) | (alu.valid & alu.kind = K_EVICT & alu.tile = t);
end;

-- A request with an evict waits until the previous evict has left
function evict_may_start(s: slot_t): boolean;
begin
  return !(tags[s].valid & tags[s].dirty) | EVICT_WAITS_FOR_CREDITS = 0
    | (ed_credits = ED_DEPTH & !(rd.valid & rd.kind = K_EVICT) & !(alu.valid & alu.kind = K_EVICT));
end;

function flush_ahead(): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & queue[i].kind = K_FLUSH then
      return true;
    endif;
  endfor;
  return false;
end;

-- Tag lookup of one queue entry
procedure lookup(i: queue_index_t);
var s: slot_t;
var t: tile_t;
begin
  t := queue[i].tile;
  s := slot_of(t);
  if tags[s].replacing & !(CLAIM_EARLIER_ONLY = 0 & tags[s].valid & tags[s].tile = t) then
    queue[i].status := Q_WAIT;
  elsif tags[s].valid & tags[s].tile = t then
    queue[i].status := Q_HIT;
    tags[s].count := tags[s].count + 1;
    tags[s].dirty := true;
  else
    queue[i].status := Q_CLAIM;
    tags[s].replacing := true;
    tags[s].claim_tile := t;
  endif;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure end_miss();
begin
  miss_active := false;
  undefine miss_slot;
  undefine miss_fill;
  undefine fill_tile;
  undefine fill_sent;
  undefine fill_in;
  evict_needed := false;
  undefine victim;
  undefine evict_next;
end;

-- Start a tile request for slot s
procedure start_miss(s: slot_t; fill: boolean);
begin
  miss_active := true;
  miss_slot := s;
  miss_fill := fill;
  if fill then
    fill_tile := tags[s].claim_tile;
    for w: word_t do fill_sent[w] := false; endfor;
    fill_in := 0;
  endif;
  evict_needed := tags[s].valid & tags[s].dirty;
  if evict_needed then
    victim := tags[s].tile;
    evict_next := 0;
  endif;
end;

-- One clock cycle. The arrival input is 0 for none, 1 for a state token, 2 for
-- a flush token and 3 on for a quad. The other inputs are a fill word, an evict
-- credit and a downstream stall, which only the stall fault run allows.
ruleset arrival: 0..2 + TILES * WORDS; fill_word: 0..WORDS; credit: boolean; stall: boolean do
rule "cycle"
  (arrival = 0 | queue_count < QUEUE_DEPTH)
  & (fill_word = 0 | (miss_active & miss_fill & fill_count < FD_DEPTH & !fill_sent[fill_word - 1] & (FILL_AFTER_EVICT = 0 | !evict_in_flight(fill_tile))))
  & (!credit | ed_credits < ED_DEPTH)
  & (!stall | (STALL_AFTER_SCHEDULE = 1 & arrival = 0 & fill_word = 0 & !credit))
==>
var read_value: array [bank_t] of value_t;
var read_valid: array [bank_t] of boolean;
var source: value_t;
var found: boolean;
var s: slot_t;
var b: bank_t;
var w: word_t;
var t: tile_t;
var scheduled: stage_t;
var head_ok: boolean;
var fill_ok: boolean;
var fill_bank: bank_t;
var new_wbk: stage_t;
var new_out: stage_t;
var new_alu: stage_t;
var evict_ready: boolean;
var held: array [bank_t] of 0..WB_ENTRIES;
begin
  -- Frozen cycle, fault run only. The read-data register is gated, so a
  -- read issued in this cycle is never captured.
  if stall then
    if rd.valid & (rd.kind = K_QUAD | rd.kind = K_EVICT) then
      rd_read_done := true;
    endif;
  else

  -- Bank port read
  held := wb_count;
  for bb: bank_t do
    undefine read_value[bb];
    read_valid[bb] := false;
  endfor;
  if rd.valid & (rd.kind = K_QUAD | rd.kind = K_EVICT) & !rd_read_done then
    b := bank_of(rd.word);
    s := slot_of(rd.tile);
    read_valid[b] := true;
    if !isundefined(storage[s][rd.word]) then
      read_value[b] := storage[s][rd.word];
    endif;
  endif;

  -- ALU with forwarding, newest first
  clear_stage(new_out);
  if alu.valid & alu.kind = K_QUAD then
    s := slot_of(alu.tile);
    b := bank_of(alu.word);
    found := false;
    if out.valid & out.kind = K_QUAD & slot_of(out.tile) = s & out.word = alu.word then
      source := out.value;
      found := true;
    endif;
    if !found & FORWARD_WRITE_BACK = 1 & wbk.valid & wbk.kind = K_QUAD & slot_of(wbk.tile) = s & wbk.word = alu.word then
      source := wbk.value;
      found := true;
    endif;
    if !found then
      for i: 0..WB_ENTRIES-1 do
        if i < wb_count[b] & wb[b][i].slot = s & wb[b][i].word = alu.word then
          source := wb[b][i].value;
          found := true;
        endif;
      endfor;
    endif;
    if !found then
      if isundefined(alu.value) then
        error "ALU used read data that is unknown";
      endif;
      source := alu.value;
    endif;
    if (source + 1) % VALUES != alu.expect then
      error "update lost: result differs from the in-order result";
    endif;
    new_out := alu;
    new_out.value := (source + 1) % VALUES;
    undefine new_out.expect;
  elsif alu.valid & alu.kind = K_EVICT then
    -- Evict word out on ed_
    if isundefined(alu.value) then
      error "evict read of unknown data";
    endif;
    memory[alu.tile][alu.word] := alu.value;
  elsif alu.valid then
    new_out := alu;
  endif;

  -- Drain one entry per bank that is not read
  for bb: bank_t do
    if !read_valid[bb] & wb_count[bb] > 0 then
      storage[wb[bb][0].slot][wb[bb][0].word] := wb[bb][0].value;
      for i: 0..WB_ENTRIES-1 do
        if i + 1 < wb_count[bb] then
          wb[bb][i] := wb[bb][i + 1];
        endif;
      endfor;
      wb_count[bb] := wb_count[bb] - 1;
      undefine wb[bb][wb_count[bb]];
    endif;
  endfor;

  -- Write-back register into the write buffer
  if wbk.valid & wbk.kind = K_QUAD then
    b := bank_of(wbk.word);
    s := slot_of(wbk.tile);
    if wb_count[b] = WB_ENTRIES then
      error "write buffer overflow";
    endif;
    wb[b][wb_count[b]].slot := s;
    wb[b][wb_count[b]].word := wbk.word;
    wb[b][wb_count[b]].value := wbk.value;
    wb_count[b] := wb_count[b] + 1;
    tags[s].count := tags[s].count - 1;
  endif;

  -- Advance the stages, capturing read data after every read
  new_wbk := out;
  new_alu := rd;
  if rd.valid & (rd.kind = K_QUAD | rd.kind = K_EVICT) then
    b := bank_of(rd.word);
    if isundefined(read_value[b]) then
      undefine new_alu.value;
    else
      new_alu.value := read_value[b];
    endif;
  endif;

  -- Schedule an evict read, else the queue head
  clear_stage(scheduled);
  evict_ready := miss_active & evict_needed;
  if evict_ready then
    evict_ready := evict_next < WORDS & tags[miss_slot].count = 0 & !slot_buffered(miss_slot) & ed_credits > 0;
  endif;
  if evict_ready then
    w := evict_next;
    if wb_fits(bank_of(w), held[bank_of(w)], true, false, false) | RESERVE_WB = 0 then
      scheduled.valid := true;
      scheduled.kind := K_EVICT;
      scheduled.tile := victim;
      scheduled.word := w;
      ed_credits := ed_credits - 1;
      if w = WORDS - 1 then
        evict_next := WORDS;
      else
        evict_next := w + 1;
      endif;
    endif;
  elsif queue_count > 0 then
    if queue[0].kind = K_TOKEN then
      scheduled.valid := true;
      scheduled.kind := K_TOKEN;
      pop_queue();
    elsif queue[0].kind = K_QUAD & queue[0].status = Q_HIT then
      b := bank_of(queue[0].word);
      if RESERVE_WB = 1 then
        head_ok := wb_fits(b, held[b], true, false, true);
      elsif RESERVE_WB = 2 then
        head_ok := held[b] + in_flight(b) < WB_ENTRIES;
      else
        head_ok := held[b] < WB_ENTRIES;
      endif;
      if RESERVE_WB != 0 & !head_ok & !reads_bank(rd, b) & !writes_bank(out, b) & !miss_active & fill_count = 0 then
        error "bank below its rate";
      endif;
      if head_ok then
        scheduled.valid := true;
        scheduled.kind := K_QUAD;
        scheduled.tile := queue[0].tile;
        scheduled.word := queue[0].word;
        scheduled.expect := queue[0].expect;
        pop_queue();
      endif;
    endif;
  endif;

  -- Fill word into the write buffer once the evict read is out
  if fill_count > 0 & (!evict_needed | evict_next = WORDS) then
    fill_bank := bank_of(fill_queue[0].word);
    if RESERVE_WB = 1 then
      fill_ok := wb_fits(fill_bank, held[fill_bank], reads_bank(scheduled, fill_bank), true, writes_bank(scheduled, fill_bank));
    else
      fill_ok := held[fill_bank] < WB_ENTRIES;
    endif;
    if fill_ok then
      s := miss_slot;
      w := fill_queue[0].word;
      if wb_count[fill_bank] = WB_ENTRIES then
        error "write buffer overflow";
      endif;
      wb[fill_bank][wb_count[fill_bank]].slot := s;
      wb[fill_bank][wb_count[fill_bank]].word := w;
      wb[fill_bank][wb_count[fill_bank]].value := fill_queue[0].value;
      wb_count[fill_bank] := wb_count[fill_bank] + 1;
      for i: 0..FD_DEPTH-1 do
        if i + 1 < fill_count then
          fill_queue[i] := fill_queue[i + 1];
        endif;
      endfor;
      fill_count := fill_count - 1;
      undefine fill_queue[fill_count];
      fill_in := fill_in + 1;

      -- Finish the fill and look up waiting quads again
      if fill_in = WORDS then
        tags[s].valid := true;
        tags[s].tile := fill_tile;
        tags[s].dirty := false;
        tags[s].replacing := false;
        undefine tags[s].claim_tile;
        end_miss();
        for i: queue_index_t do
          if i < queue_count & queue[i].kind = K_QUAD & (queue[i].status = Q_CLAIM | queue[i].status = Q_WAIT) & slot_of(queue[i].tile) = s then
            lookup(i);
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- Evict-only request ends after its last read
  if miss_active & !miss_fill & evict_needed & evict_next = WORDS then
    tags[miss_slot].dirty := false;
    end_miss();
  endif;

  -- Flush token at the head
  if !miss_active & queue_count > 0 & queue[0].kind = K_FLUSH then
    found := false;
    for ss: slot_t do
      if !found & tags[ss].valid & tags[ss].dirty then
        if evict_may_start(ss) then
          start_miss(ss, false);
        endif;
        found := true;
      endif;
    endfor;
    if !found & !scheduled.valid then
      pop_queue();
      scheduled.valid := true;
      scheduled.kind := K_TOKEN;
      found := false;
      for i: queue_index_t do
        if i < queue_count & queue[i].kind = K_FLUSH then
          found := true;
        endif;
        if !found & i < queue_count & queue[i].kind = K_QUAD & queue[i].status = Q_HELD then
          lookup(i);
        endif;
      endfor;
    endif;
  endif;

  -- Start the oldest waiting claim
  if !miss_active then
    found := false;
    for i: queue_index_t do
      if !found & i < queue_count & queue[i].kind = K_QUAD & queue[i].status = Q_CLAIM then
        if evict_may_start(slot_of(queue[i].tile)) then
          start_miss(slot_of(queue[i].tile), true);
        endif;
        found := true;
      endif;
    endfor;
  endif;

  -- Quad or token arrives, tag lookup at entry
  if arrival > 0 then
    if arrival = 1 then
      queue[queue_count].kind := K_TOKEN;
    elsif arrival = 2 then
      queue[queue_count].kind := K_FLUSH;
    else
      t := (arrival - 3) / WORDS;
      w := (arrival - 3) % WORDS;
      reference[t][w] := (reference[t][w] + 1) % VALUES;
      queue[queue_count].kind := K_QUAD;
      queue[queue_count].tile := t;
      queue[queue_count].word := w;
      queue[queue_count].expect := reference[t][w];
    endif;
    queue_count := queue_count + 1;
    if arrival >= 3 then
      if flush_ahead() & HOLD_AFTER_FLUSH = 1 then
        queue[queue_count - 1].status := Q_HELD;
      else
        lookup(queue_count - 1);
      endif;
    endif;
  endif;

  -- Engine side inputs
  if fill_word > 0 then
    w := fill_word - 1;
    fill_sent[w] := true;
    fill_queue[fill_count].word := w;
    fill_queue[fill_count].value := memory[fill_tile][w];
    fill_count := fill_count + 1;
  endif;
  if credit then
    ed_credits := ed_credits + 1;
  endif;

  -- Clock edge
  wbk := new_wbk;
  out := new_out;
  alu := new_alu;
  rd := scheduled;
  rd_read_done := false;
  endif;
end;
endruleset;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  clear_stage(rd);
  clear_stage(alu);
  clear_stage(out);
  clear_stage(wbk);
  undefine wb;
  for b: bank_t do wb_count[b] := 0; endfor;
  undefine storage;
  for s: slot_t do
    undefine tags[s];
    tags[s].valid := false;
    tags[s].dirty := false;
    tags[s].replacing := false;
    tags[s].count := 0;
  endfor;
  end_miss();
  undefine fill_queue;
  fill_count := 0;
  ed_credits := ED_DEPTH;
  rd_read_done := false;
  for t: tile_t do for w: word_t do
    memory[t][w] := 0;
    reference[t][w] := 0;
  endfor; endfor;
end;

-- Final values equal the in-order result once the pipe is empty
function current_value(t: tile_t; w: word_t): value_t;
var s: slot_t;
var v: value_t;
begin
  s := slot_of(t);
  if tags[s].valid & tags[s].tile = t then
    v := storage[s][w];
    for i: 0..WB_ENTRIES-1 do
      if i < wb_count[bank_of(w)] & wb[bank_of(w)][i].slot = s & wb[bank_of(w)][i].word = w then
        v := wb[bank_of(w)][i].value;
      endif;
    endfor;
    return v;
  endif;
  return memory[t][w];
end;

invariant "final values"
  (queue_count = 0 & !rd.valid & !alu.valid & !out.valid & !wbk.valid & !miss_active & fill_count = 0)
  -> forall t: tile_t do forall w: word_t do current_value(t, w) = reference[t][w] endforall endforall;

liveness "drains"
  queue_count = 0 & !rd.valid & !alu.valid & !out.valid & !wbk.valid & !miss_active
  & forall b: bank_t do wb_count[b] = 0 endforall;
