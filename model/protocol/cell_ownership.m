-- Cell ownership messages

const
  BANKS: 2;
  FRAMES: 2;
  CELLS: 2;
  WORDS: FRAMES * CELLS;
  OFFERS: 2;
  SMALL_MAX: FRAMES;
  PACKET_CELLS: 2;
  RAW_MAX: 3;
  RING_WRITES: 1;
  SMALL_WRITES: true;
  LARGE_WRITES: true;
  FREE_DELAY: true;
  MOVED_FIRST: true;
  HOLD_LENDING: true;

type
  signed_t: -16..16;
  bank_t: scalarset(BANKS);
  frame_t: 0..FRAMES-1;
  word_t: 0..WORDS-1;
  frames_t: 0..FRAMES;
  count_t: 0..WORDS;
  owners_t: array [word_t] of 0..15;
  slot_t: 0..OFFERS-1;
  fill_t: 0..OFFERS;
  pool_t: enum { SMALL, LARGE };
  kind_t: enum { OFFER, MOVE, LEND };
  reg_t: enum { REG_S, REG_SB, REG_LB };

  message_t: record
    valid: boolean;
    kind: kind_t;
    pool: pool_t;
    addr: word_t;
    lend: boolean;
  end;

  bank_state_t: record
    pool: array [frame_t] of pool_t;
    free: array [word_t] of boolean;
    offered: array [word_t] of boolean;
    demand_moved: array [frame_t] of boolean;
    sent_lend: array [pool_t] of boolean;
    settling: boolean;
    turn: pool_t;
    s: 1..SMALL_MAX;
    sb: 0..SMALL_MAX;
    lb: 0..SMALL_MAX;
  end;

  up_bus_t: record
    wr: array [word_t] of boolean;
    free: array [word_t] of boolean;
    hand_back: array [word_t] of boolean;
  end;

  queue_t: record
    fill: fill_t;
    addr: array [slot_t] of word_t;
  end;

  allocator_t: record
    queue: array [bank_t] of array [pool_t] of queue_t;
    count: array [bank_t] of array [pool_t] of count_t;
    lend: array [bank_t] of array [pool_t] of boolean;
  end;

  writer_t: record
    active: boolean;
    kind: pool_t;
    size: 1..PACKET_CELLS;
    left: 0..PACKET_CELLS;
  end;

var
  bank: array [bank_t] of bank_state_t;
  down: array [bank_t] of message_t;
  up: array [bank_t] of up_bus_t;
  alloc: allocator_t;
  writer: writer_t;
  open: array [bank_t] of array [word_t] of boolean;
  stored: array [bank_t] of array [word_t] of boolean;
  ring_writes: 0..RING_WRITES;
  reads_stopped: boolean;

-- Pool helpers

function other(p: pool_t): pool_t;
begin
  if p = SMALL then return LARGE; else return SMALL; endif;
end;

function cells_per_frame(p: pool_t): count_t;
begin
  if p = SMALL then return CELLS; else return 1; endif;
end;

function is_cell(b: bank_t; w: word_t): boolean;
begin
  return bank[b].pool[w / CELLS] = SMALL | w % CELLS = 0;
end;

function pool_of(b: bank_t; w: word_t): pool_t;
begin
  return bank[b].pool[w / CELLS];
end;

function frames_in(b: bank_t; p: pool_t): frames_t;
var n: frames_t;
begin
  n := 0;
  for f: frame_t do
    if bank[b].pool[f] = p then n := n + 1; endif;
  endfor;
  return n;
end;

function lower_bound(b: bank_t; p: pool_t): signed_t;
begin
  if p = SMALL then
    return bank[b].s - bank[b].lb;
  else
    return FRAMES - (bank[b].s + bank[b].sb);
  endif;
end;

function in_bounds(b: bank_t; small: signed_t): boolean;
begin
  return small >= bank[b].s - bank[b].lb & small <= bank[b].s + bank[b].sb;
end;

-- Bank view helpers

function frame_idle(b: bank_t; f: frame_t): boolean;
begin
  for w: word_t do
    if w / CELLS = f & is_cell(b, w) then
      if !bank[b].free[w] | bank[b].offered[w] then return false; endif;
    endif;
  endfor;
  return true;
end;

function frame_all_free(b: bank_t; f: frame_t): boolean;
begin
  for w: word_t do
    if w / CELLS = f & is_cell(b, w) then
      if !bank[b].free[w] then return false; endif;
    endif;
  endfor;
  return true;
end;

function movable(b: bank_t; f: frame_t; p: pool_t; demand: boolean): boolean;
begin
  return bank[b].pool[f] = p & frame_idle(b, f) & !(demand & bank[b].demand_moved[f]);
end;

function idle_frame_in(b: bank_t; p: pool_t; demand: boolean): boolean;
begin
  for f: frame_t do
    if movable(b, f, p, demand) then return true; endif;
  endfor;
  return false;
end;

function has_unoffered(b: bank_t; p: pool_t): boolean;
begin
  for w: word_t do
    if is_cell(b, w) then
      if pool_of(b, w) = p & bank[b].free[w] & !bank[b].offered[w] then return true; endif;
    endif;
  endfor;
  return false;
end;

function offers_out(b: bank_t; p: pool_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: word_t do
    if is_cell(b, w) then
      if pool_of(b, w) = p & bank[b].offered[w] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function toward_target(b: bank_t): boolean;
var small: frames_t;
begin
  small := frames_in(b, SMALL);
  return bank[b].settling | !in_bounds(b, small);
end;

function move_target(b: bank_t): pool_t;
begin
  if frames_in(b, SMALL) < bank[b].s then return SMALL; else return LARGE; endif;
end;

-- Rule 1 or rule 2 would move a wholly free, unoffered frame out of p
function lend_wanted(b: bank_t; p: pool_t): boolean;
begin
  if toward_target(b) then
    return frames_in(b, SMALL) != bank[b].s & move_target(b) = other(p);
  else
    return offers_out(b, other(p)) < OFFERS & !has_unoffered(b, other(p))
         & frames_in(b, p) - 1 >= lower_bound(b, p);
  endif;
end;

-- A frame that waits for hand-backs before it can be moved
function lendable(b: bank_t; f: frame_t): boolean;
begin
  return frame_all_free(b, f) & !frame_idle(b, f);
end;

function lend_flag(b: bank_t; p: pool_t): boolean;
var any: boolean;
begin
  any := false;
  for f: frame_t do
    if bank[b].pool[f] = p & lendable(b, f) then any := true; endif;
  endfor;
  return any & lend_wanted(b, p);
end;

-- Rule 4 candidates
-- With HOLD_LENDING a cell of a frame that sets the lend flag is not offered
-- again, so that its hand-backs converge. With MOVED_FIRST a frame moved on
-- demand goes first, so that its demand-move mark ends.
function offerable(b: bank_t; w: word_t): boolean;
var p: pool_t;
begin
  if !is_cell(b, w) then return false; endif;
  if !bank[b].free[w] | bank[b].offered[w] then return false; endif;
  p := pool_of(b, w);
  return !(HOLD_LENDING & lendable(b, w / CELLS) & lend_wanted(b, p));
end;

function offer_choice(b: bank_t; p: pool_t): -1..WORDS-1;
begin
  if MOVED_FIRST then
    for w: word_t do
      if offerable(b, w) then
        if pool_of(b, w) = p & bank[b].demand_moved[w / CELLS] then return w; endif;
      endif;
    endfor;
  endif;
  for w: word_t do
    if offerable(b, w) then
      if pool_of(b, w) = p then return w; endif;
    endif;
  endfor;
  return -1;
end;

function can_offer(b: bank_t; p: pool_t): boolean;
begin
  return offers_out(b, p) < OFFERS & offer_choice(b, p) >= 0;
end;

-- Slot rules in their order

function rule1_ready(b: bank_t): boolean;
var dest: pool_t;
begin
  if !toward_target(b) | frames_in(b, SMALL) = bank[b].s then return false; endif;
  dest := move_target(b);
  return idle_frame_in(b, other(dest), false);
end;

function rule2_ready(b: bank_t; dest: pool_t): boolean;
var from: pool_t;
begin
  from := other(dest);
  return !toward_target(b)
       & offers_out(b, dest) < OFFERS & !has_unoffered(b, dest)
       & frames_in(b, from) - 1 >= lower_bound(b, from)
       & idle_frame_in(b, from, true);
end;

function rule3_ready(b: bank_t; p: pool_t): boolean;
begin
  return lend_flag(b, p) != bank[b].sent_lend[p];
end;

function slot_busy(b: bank_t): boolean;
begin
  return rule1_ready(b) | rule2_ready(b, SMALL) | rule2_ready(b, LARGE)
       | rule3_ready(b, SMALL) | rule3_ready(b, LARGE)
       | can_offer(b, SMALL) | can_offer(b, LARGE);
end;

-- Ownership counts

function owner_counts(b: bank_t; offers_only: boolean): owners_t;
var n: owners_t; w: word_t;
begin
  for v: word_t do
    n[v] := 0;
    if up[b].hand_back[v] then n[v] := n[v] + 1; endif;
    if offers_only then
      if up[b].wr[v] then n[v] := n[v] + 1; endif;
    else
      if is_cell(b, v) then
        if bank[b].free[v] & !bank[b].offered[v] then n[v] := n[v] + 1; endif;
      endif;
      if up[b].free[v] then n[v] := n[v] + 1; endif;
      if open[b][v] then n[v] := n[v] + 1; endif;
      if stored[b][v] then n[v] := n[v] + 1; endif;
    endif;
  endfor;

  -- Add the queued cells and the offer in flight
  for p: pool_t do
    for i: slot_t do
      if i < alloc.queue[b][p].fill then
        w := alloc.queue[b][p].addr[i];
        n[w] := n[w] + 1;
      endif;
    endfor;
  endfor;
  if down[b].valid then
    if down[b].kind = OFFER then
      n[down[b].addr] := n[down[b].addr] + 1;
    endif;
  endif;
  return n;
end;

function free_cells(b: bank_t; p: pool_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: word_t do
    if is_cell(b, w) then
      if pool_of(b, w) = p & !open[b][w] & !stored[b][w] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function pending_move(b: bank_t; p: pool_t): signed_t;
begin
  if !down[b].valid then return 0; endif;
  if down[b].kind != MOVE then return 0; endif;
  if down[b].pool = p then
    return cells_per_frame(p);
  else
    return 0 - cells_per_frame(p);
  endif;
end;

function no_stored(): boolean;
begin
  for b: bank_t do
    for w: word_t do
      if stored[b][w] then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- Progress conditions

function large_guaranteed(): boolean;
var n: signed_t;
begin
  n := 0;
  for b: bank_t do
    n := n + lower_bound(b, LARGE);
  endfor;
  return n >= writer.size;
end;

function frame_unused(b: bank_t; f: frame_t): boolean;
begin
  for w: word_t do
    if w / CELLS = f & is_cell(b, w) then
      if open[b][w] | stored[b][w] then return false; endif;
    endif;
  endfor;
  return true;
end;

-- A bank has room for a cell of pool p if it has an unused cell of p, or an
-- unused frame of the other pool that rule 1 or rule 2 may move to p.
function room_for(p: pool_t): boolean;
var q: pool_t; small: frames_t;
begin
  q := other(p);
  for b: bank_t do
    if free_cells(b, p) > 0 then return true; endif;
    small := frames_in(b, SMALL);
    for f: frame_t do
      if bank[b].pool[f] = q & frame_unused(b, f) then
        if !toward_target(b) & frames_in(b, q) - 1 >= lower_bound(b, q) then return true; endif;
        if toward_target(b) & small != bank[b].s & move_target(b) = p then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function frame_owned_by_bank(b: bank_t; f: frame_t): boolean;
var n: owners_t;
begin
  n := owner_counts(b, false);
  for w: word_t do
    if w / CELLS = f & is_cell(b, w) then
      if n[w] != 1 | !bank[b].free[w] | bank[b].offered[w] then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Frame move and offer

procedure move_frame(b: bank_t; dest: pool_t; demand: boolean);
var f: frame_t; found: boolean; before: frames_t; after: frames_t; s: signed_t;
begin
  found := false;
  for g: frame_t do
    if !found & movable(b, g, other(dest), demand) then
      f := g;
      found := true;
    endif;
  endfor;
  assert found "move without a free frame";
  assert frame_owned_by_bank(b, f) "moved frame holds a cell the bank does not own";

  -- Check the move keeps the pool in bounds or brings it nearer S
  before := frames_in(b, SMALL);
  if dest = SMALL then after := before + 1; else after := before - 1; endif;
  s := bank[b].s;
  assert in_bounds(b, after) | (after - s) * (after - s) < (before - s) * (before - s)
    "frame move leaves the pool bounds";

  -- Rebuild the bitmap of the frame
  bank[b].pool[f] := dest;
  if demand then bank[b].demand_moved[f] := true; endif;
  for w: word_t do
    if w / CELLS = f then
      if is_cell(b, w) then
        bank[b].free[w] := true;
        bank[b].offered[w] := false;
      else
        undefine bank[b].free[w];
        undefine bank[b].offered[w];
      endif;
    endif;
  endfor;
  if bank[b].settling & after = s then bank[b].settling := false; endif;

  down[b].valid := true;
  down[b].kind := MOVE;
  down[b].pool := dest;
  down[b].addr := f * CELLS;
  undefine down[b].lend;
end;

procedure offer_cell(b: bank_t; p: pool_t);
var w: word_t; flag: boolean;
begin
  w := offer_choice(b, p);
  flag := lend_flag(b, p);
  bank[b].offered[w] := true;
  bank[b].demand_moved[w / CELLS] := false;
  down[b].valid := true;
  down[b].kind := OFFER;
  down[b].pool := p;
  down[b].addr := w;
  down[b].lend := flag;
  bank[b].sent_lend[p] := flag;
  bank[b].turn := other(p);
end;

procedure send_lend(b: bank_t; p: pool_t);
begin
  down[b].valid := true;
  down[b].kind := LEND;
  down[b].pool := p;
  undefine down[b].addr;
  down[b].lend := lend_flag(b, p);
  bank[b].sent_lend[p] := down[b].lend;
end;

-- Queue helpers

function queue_head(b: bank_t; p: pool_t): word_t;
begin
  return alloc.queue[b][p].addr[0];
end;

procedure queue_pop(b: bank_t; p: pool_t);
var n: fill_t;
begin
  n := alloc.queue[b][p].fill;
  for i: slot_t do
    if i + 1 < n then
      alloc.queue[b][p].addr[i] := alloc.queue[b][p].addr[i + 1];
    endif;
  endfor;
  undefine alloc.queue[b][p].addr[n - 1];
  alloc.queue[b][p].fill := n - 1;
end;

-- Start state

startstate "core reset"
  for b: bank_t do
    for f: frame_t do
      if f < FRAMES / 2 then
        bank[b].pool[f] := SMALL;
      else
        bank[b].pool[f] := LARGE;
      endif;
    endfor;
    for w: word_t do
      if is_cell(b, w) then
        bank[b].free[w] := true;
        bank[b].offered[w] := false;
      else
        undefine bank[b].free[w];
        undefine bank[b].offered[w];
      endif;
      up[b].wr[w] := false;
      up[b].free[w] := false;
      up[b].hand_back[w] := false;
      open[b][w] := false;
      stored[b][w] := false;
    endfor;
    bank[b].s := FRAMES / 2;
    bank[b].sb := SMALL_MAX - FRAMES / 2;
    bank[b].lb := FRAMES / 2 - 1;
    bank[b].settling := false;
    bank[b].turn := SMALL;
    for f: frame_t do
      bank[b].demand_moved[f] := false;
    endfor;
    for p: pool_t do
      bank[b].sent_lend[p] := false;
    endfor;

    undefine down[b];
    down[b].valid := false;

    for p: pool_t do
      undefine alloc.queue[b][p];
      alloc.queue[b][p].fill := 0;
      alloc.count[b][p] := free_cells(b, p);
      alloc.lend[b][p] := false;
    endfor;
  endfor;

  undefine writer;
  writer.active := false;
  ring_writes := RING_WRITES;
  reads_stopped := false;
endstartstate;

-- Write stream

ruleset p: pool_t; n: 1..PACKET_CELLS do
  rule "writer starts a packet"
    !writer.active & (p = SMALL -> SMALL_WRITES) & (p = LARGE -> LARGE_WRITES)
  ==>
    writer.active := true;
    writer.kind := p;
    writer.size := n;
    writer.left := n;
  endrule;
endruleset;

-- Allocator pick; read conflicts can rule out any bank for a time

ruleset b: bank_t do
  rule "allocator takes a cell"
    writer.active & alloc.queue[b][writer.kind].fill > 0
  ==>
  var w: word_t; p: pool_t;
  begin
    p := writer.kind;
    w := queue_head(b, p);
    queue_pop(b, p);
    assert alloc.count[b][p] > 0 "allocator count below its queue";
    alloc.count[b][p] := alloc.count[b][p] - 1;
    up[b].wr[w] := true;
    open[b][w] := true;
    writer.left := writer.left - 1;

    -- Store the packet with its last cell
    if writer.left = 0 then
      for c: bank_t do
        for v: word_t do
          if open[c][v] then
            open[c][v] := false;
            stored[c][v] := true;
          endif;
        endfor;
      endfor;
      undefine writer;
      writer.active := false;
    endif;
  endrule;
endruleset;

-- Allocator hand-back

ruleset b: bank_t; p: pool_t do
  rule "allocator hands a cell back"
    alloc.queue[b][p].fill > 0 & alloc.lend[b][p]
  ==>
  var w: word_t;
  begin
    w := queue_head(b, p);
    queue_pop(b, p);
    up[b].hand_back[w] := true;
  endrule;
endruleset;

-- Allocator receives a bank message

ruleset b: bank_t do
  rule "allocator receives a bank message"
    down[b].valid
  ==>
  var p: pool_t; q: pool_t; n: fill_t;
  begin
    p := down[b].pool;
    if down[b].kind = MOVE then
      q := other(p);
      assert alloc.count[b][q] >= cells_per_frame(q) "frame move of cells the allocator counts as taken";
      alloc.count[b][q] := alloc.count[b][q] - cells_per_frame(q);
      alloc.count[b][p] := alloc.count[b][p] + cells_per_frame(p);
    elsif down[b].kind = OFFER then
      n := alloc.queue[b][p].fill;
      assert n < OFFERS "offer queue overflow";
      alloc.queue[b][p].addr[n] := down[b].addr;
      alloc.queue[b][p].fill := n + 1;
      alloc.lend[b][p] := down[b].lend;
    else
      alloc.lend[b][p] := down[b].lend;
    endif;
    undefine down[b];
    down[b].valid := false;
  endrule;
endruleset;

-- Read stream frees a stored cell

ruleset b: bank_t; w: word_t do
  -- Without the free delay the bank takes the free in the same step, once the
  -- write has reached it
  rule "read sequencer frees a cell"
    stored[b][w] & !reads_stopped & (FREE_DELAY | !up[b].wr[w])
  ==>
  var p: pool_t;
  begin
    p := pool_of(b, w);
    stored[b][w] := false;
    alloc.count[b][p] := alloc.count[b][p] + 1;
    if FREE_DELAY then
      up[b].free[w] := true;
    else
      bank[b].free[w] := true;
    endif;
  endrule;
endruleset;

-- The scheduler may stop sending requests for good
rule "reads stop"
  !reads_stopped
==>
  reads_stopped := true;
endrule;

-- Bank takes up-bus commands

ruleset b: bank_t; w: word_t do
  rule "bank takes a write"
    up[b].wr[w]
  ==>
    assert is_cell(b, w) "write to a word that is no cell";
    assert bank[b].free[w] & bank[b].offered[w] "write to a cell that is not offered";
    bank[b].free[w] := false;
    bank[b].offered[w] := false;
    up[b].wr[w] := false;
  endrule;

  -- The write leaves the top before the descriptor and lands sooner than any read
  rule "bank takes a free"
    up[b].free[w] & !up[b].wr[w]
  ==>
    assert is_cell(b, w) "free of a word that is no cell";
    assert !bank[b].free[w] "free of a free cell";
    bank[b].free[w] := true;
    up[b].free[w] := false;
  endrule;

  rule "bank takes a hand-back"
    up[b].hand_back[w]
  ==>
    assert is_cell(b, w) "hand-back of a word that is no cell";
    assert bank[b].free[w] & bank[b].offered[w] "hand-back of a cell that is not offered";
    bank[b].offered[w] := false;
    up[b].hand_back[w] := false;
  endrule;
endruleset;

-- Bank offer slot

ruleset b: bank_t do
  rule "bank sends in its slot"
    !down[b].valid & slot_busy(b)
  ==>
    if rule1_ready(b) then
      move_frame(b, move_target(b), false);
    elsif rule2_ready(b, SMALL) then
      move_frame(b, SMALL, true);
    elsif rule2_ready(b, LARGE) then
      move_frame(b, LARGE, true);
    elsif rule3_ready(b, SMALL) then
      send_lend(b, SMALL);
    elsif rule3_ready(b, LARGE) then
      send_lend(b, LARGE);
    elsif can_offer(b, bank[b].turn) then
      offer_cell(b, bank[b].turn);
    else
      offer_cell(b, other(bank[b].turn));
    endif;
  endrule;
endruleset;

-- Ring writes with the node clamps

ruleset b: bank_t; r: reg_t; v: 0..RAW_MAX do
  rule "ring writes a pool register"
    ring_writes > 0
  ==>
  var old: 1..SMALL_MAX;
  begin
    old := bank[b].s;
    ring_writes := ring_writes - 1;
    if r = REG_S then
      if v < 1 then
        bank[b].s := 1;
      elsif v > SMALL_MAX then
        bank[b].s := SMALL_MAX;
      else
        bank[b].s := v;
      endif;
      if bank[b].sb > SMALL_MAX - bank[b].s then bank[b].sb := SMALL_MAX - bank[b].s; endif;
      if bank[b].lb > bank[b].s - 1 then bank[b].lb := bank[b].s - 1; endif;
      if bank[b].s != old then
        bank[b].settling := frames_in(b, SMALL) != bank[b].s;
      endif;
    elsif r = REG_SB then
      if v > SMALL_MAX - bank[b].s then
        bank[b].sb := SMALL_MAX - bank[b].s;
      else
        bank[b].sb := v;
      endif;
    else
      if v > bank[b].s - 1 then
        bank[b].lb := bank[b].s - 1;
      else
        bank[b].lb := v;
      endif;
    endif;
  endrule;
endruleset;

-- Ownership

function owners_ok(b: bank_t; least: 0..1; most: 1..WORDS): boolean;
var n: owners_t;
begin
  n := owner_counts(b, false);
  for w: word_t do
    if is_cell(b, w) then
      if n[w] < least | n[w] > most then return false; endif;
    endif;
  endfor;
  return true;
end;

function bank_view_ok(b: bank_t): boolean;
var n: owners_t;
begin
  n := owner_counts(b, true);
  for w: word_t do
    if is_cell(b, w) then
      if bank[b].offered[w] != (n[w] > 0) then return false; endif;
      if (open[b][w] | stored[b][w] | up[b].free[w]) & !up[b].wr[w] & bank[b].free[w] then
        return false;
      endif;
    else
      if n[w] > 0 | up[b].free[w] | open[b][w] | stored[b][w] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function queues_ok(b: bank_t): boolean;
var w: word_t;
begin
  for p: pool_t do
    for i: slot_t do
      if i < alloc.queue[b][p].fill then
        w := alloc.queue[b][p].addr[i];
        if !is_cell(b, w) then return false; endif;
        if pool_of(b, w) != p then return false; endif;
      endif;
    endfor;
  endfor;
  if down[b].valid & down[b].kind = OFFER then
    w := down[b].addr;
    if !is_cell(b, w) then return false; endif;
    if pool_of(b, w) != down[b].pool then return false; endif;
  endif;
  return true;
end;

invariant "no cell owned twice"
  forall b: bank_t do owners_ok(b, 0, 1) endforall;

invariant "no cell lost"
  forall b: bank_t do owners_ok(b, 1, WORDS) endforall;

invariant "bank bitmap agrees with the cells' owners"
  forall b: bank_t do bank_view_ok(b) endforall;

invariant "queued and offered cells belong to their pool"
  forall b: bank_t do queues_ok(b) endforall;

-- Free counts

invariant "allocator count is exact up to a move in flight"
  forall b: bank_t do forall p: pool_t do
    alloc.count[b][p] + pending_move(b, p) = free_cells(b, p)
  endforall endforall;

-- Progress

liveness "a cell of a guaranteed kind is always reached"
  !(writer.active & no_stored() & (writer.kind = SMALL | large_guaranteed()));

-- Once reads stop, a waiting cell that has room must still get a bank
liveness "a cell within the pool limits is always reached"
  !(writer.active & reads_stopped & room_for(writer.kind));

-- Reached states that the properties depend on

cover "a frame moved into the small pool on demand"
  exists b: bank_t do exists f: frame_t do
    bank[b].pool[f] = SMALL & bank[b].demand_moved[f]
  endexists endexists;

cover "a frame moved into the large pool on demand"
  exists b: bank_t do exists f: frame_t do
    bank[b].pool[f] = LARGE & bank[b].demand_moved[f]
  endexists endexists;

cover "a hand-back on its way"
  exists b: bank_t do exists w: word_t do up[b].hand_back[w] endexists endexists;

cover "a cell with room waits after reads stop"
  writer.active & reads_stopped & room_for(writer.kind);
