-- Allocator and bank pipelines

const
  BANKS: 2;
  FRAMES: 2;
  CELLS: 2;
  WORDS: FRAMES * CELLS;
  OFFERS: 2;
  SMALL_SET: 1;
  SMALL_BORROW_SET: 1;
  LARGE_BORROW_SET: 0;
  ROW_DELAY: 3;
  READ_FREES: true;
  LINK_FREES: true;
  FREES_IN_FLIGHT: 4;
  SMALL_WRITES: true;
  LARGE_WRITES: true;
  CELLS_HELD: 8;
  MOVED_FIRST: true;
  HOLD_LENDING: true;

type
  signed_t: -8..8;
  bank_t: 0..BANKS-1;
  frame_t: 0..FRAMES-1;
  word_t: 0..WORDS-1;
  frames_t: 0..FRAMES;
  count_t: 0..WORDS;
  slot_t: 0..OFFERS-1;
  fill_t: 0..OFFERS;
  stage_t: 0..ROW_DELAY;
  phase_t: 0..3;
  pool_t: enum { SMALL, LARGE };
  kind_t: enum { OFFER, MOVE, LEND };
  op_t: enum { FREE, HAND_BACK };

  tally_t: record
    all: array [word_t] of 0..15;
    offered: array [word_t] of 0..15;
    taken: array [word_t] of 0..15;
  end;

  message_t: record
    valid: boolean;
    bank: bank_t;
    kind: kind_t;
    pool: pool_t;
    lend: boolean;
    addr: word_t;
  end;

  -- Slot inputs, registered in the cycle before the slot
  candidate_t: record
    has_cell: array [pool_t] of boolean;
    cell: array [pool_t] of word_t;
    has_frame: array [pool_t] of boolean;
    frame: array [pool_t] of frame_t;
    has_demand_frame: array [pool_t] of boolean;
    demand_frame: array [pool_t] of frame_t;
    may_lend: array [pool_t] of boolean;
    room: array [pool_t] of boolean;
    lend: array [pool_t] of boolean;
    toward: boolean;
    steady: boolean;
    target: pool_t;
  end;

  bank_state_t: record
    pool: array [frame_t] of pool_t;
    free: array [word_t] of boolean;
    offered: array [word_t] of boolean;
    demand_moved: array [frame_t] of boolean;
    sent_lend: array [pool_t] of boolean;
    settling: boolean;
    turn: pool_t;
    cand: candidate_t;
  end;

  command_t: record
    valid: boolean;
    bank: bank_t;
    op: op_t;
    addr: word_t;
  end;

  queue_t: record
    fill: fill_t;
    addr: array [slot_t] of word_t;
  end;

var
  phase: phase_t;
  bank: array [bank_t] of bank_state_t;
  station: array [bank_t] of message_t;
  message: message_t;

  queue: array [bank_t] of array [pool_t] of queue_t;
  count: array [bank_t] of array [pool_t] of count_t;
  step: array [bank_t] of array [pool_t] of signed_t;
  lend: array [bank_t] of array [pool_t] of boolean;

  front_valid: boolean;
  front_pool: pool_t;
  launch_left: 0..CELLS;
  launch_first: boolean;
  pick: command_t;
  wr_launch: command_t;
  wr_command: array [bank_t] of command_t;
  rd_launch: command_t;
  lc_launch: command_t;
  rd_stage: array [bank_t] of array [stage_t] of command_t;
  lc_stage: array [bank_t] of array [stage_t] of command_t;
  stored: array [bank_t] of array [word_t] of boolean;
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

function words_of(p: pool_t): 1..CELLS;
begin
  if p = SMALL then return 1; else return CELLS; endif;
end;

function pool_of(b: bank_t; w: word_t): pool_t;
begin
  return bank[b].pool[w / CELLS];
end;

function is_cell(b: bank_t; w: word_t): boolean;
begin
  return pool_of(b, w) = SMALL | w % CELLS = 0;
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

function lower_bound(p: pool_t): signed_t;
begin
  if p = SMALL then
    return SMALL_SET - LARGE_BORROW_SET;
  else
    return FRAMES - (SMALL_SET + SMALL_BORROW_SET);
  endif;
end;

function in_bounds(small: signed_t): boolean;
begin
  return small >= SMALL_SET - LARGE_BORROW_SET & small <= SMALL_SET + SMALL_BORROW_SET;
end;

-- Bitmap views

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

function free_in_bitmap(b: bank_t; p: pool_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: word_t do
    if is_cell(b, w) then
      if pool_of(b, w) = p & bank[b].free[w] then n := n + 1; endif;
    endif;
  endfor;
  return n;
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

-- A frame that waits for hand-backs before it can be moved
function lendable(b: bank_t; f: frame_t): boolean;
begin
  return frame_all_free(b, f) & !frame_idle(b, f);
end;

-- Register the slot inputs from the bitmap
procedure register_candidates(b: bank_t);
var small: frames_t; any: boolean; steady: boolean; wanted: array [pool_t] of boolean; held: boolean;
begin
  small := frames_in(b, SMALL);
  steady := !bank[b].settling & in_bounds(small);

  -- Find whether rule 1 or rule 2 would move a frame out of each pool
  for p: pool_t do
    if !steady then
      wanted[p] := small != SMALL_SET & ((small < SMALL_SET) = (p = LARGE));
    else
      wanted[p] := offers_out(b, other(p)) < OFFERS & !has_unoffered(b, other(p))
                 & frames_in(b, p) - 1 >= lower_bound(p);
    endif;
  endfor;

  for p: pool_t do
    bank[b].cand.has_cell[p] := false;
    undefine bank[b].cand.cell[p];
    bank[b].cand.has_frame[p] := false;
    undefine bank[b].cand.frame[p];
    bank[b].cand.has_demand_frame[p] := false;
    undefine bank[b].cand.demand_frame[p];

    -- Find the lowest free cell that is not offered
    -- With MOVED_FIRST a frame moved on demand goes first, so that its
    -- demand-move mark ends. With HOLD_LENDING a frame that sets the lend
    -- flag is skipped, so that its hand-backs converge.
    if MOVED_FIRST then
      for w: word_t do
        if !bank[b].cand.has_cell[p] & is_cell(b, w) then
          held := HOLD_LENDING & wanted[p] & lendable(b, w / CELLS);
          if pool_of(b, w) = p & bank[b].free[w] & !bank[b].offered[w] & bank[b].demand_moved[w / CELLS] & !held then
            bank[b].cand.has_cell[p] := true;
            bank[b].cand.cell[p] := w;
          endif;
        endif;
      endfor;
    endif;
    for w: word_t do
      if !bank[b].cand.has_cell[p] & is_cell(b, w) then
        held := HOLD_LENDING & wanted[p] & lendable(b, w / CELLS);
        if pool_of(b, w) = p & bank[b].free[w] & !bank[b].offered[w] & !held then
          bank[b].cand.has_cell[p] := true;
          bank[b].cand.cell[p] := w;
        endif;
      endif;
    endfor;

    -- Find the lowest movable frames, for either rule
    any := false;
    for f: frame_t do
      if bank[b].pool[f] = p then
        if lendable(b, f) then any := true; endif;
        if frame_idle(b, f) then
          if !bank[b].cand.has_frame[p] then
            bank[b].cand.has_frame[p] := true;
            bank[b].cand.frame[p] := f;
          endif;
          if !bank[b].cand.has_demand_frame[p] & !bank[b].demand_moved[f] then
            bank[b].cand.has_demand_frame[p] := true;
            bank[b].cand.demand_frame[p] := f;
          endif;
        endif;
      endif;
    endfor;

    bank[b].cand.may_lend[p] := frames_in(b, p) - 1 >= lower_bound(p);
    bank[b].cand.room[p] := offers_out(b, p) < OFFERS & !has_unoffered(b, p);
    bank[b].cand.lend[p] := any & wanted[p];
  endfor;

  bank[b].cand.steady := steady;
  bank[b].cand.toward := !steady & small != SMALL_SET;
  if small < SMALL_SET then
    bank[b].cand.target := SMALL;
  else
    bank[b].cand.target := LARGE;
  endif;
end;

-- Bank slot

procedure send(b: bank_t; k: kind_t; p: pool_t; l: boolean; a: word_t);
begin
  assert !station[b].valid "two messages meet on the down bus";
  station[b].valid := true;
  station[b].bank := b;
  station[b].kind := k;
  station[b].pool := p;
  station[b].lend := l;
  station[b].addr := a;
end;

procedure move_frame(b: bank_t; dest: pool_t; f: frame_t; demand: boolean);
var before: frames_t; after: frames_t;
begin
  assert bank[b].pool[f] = other(dest) "move of a frame of the wrong pool";
  assert frame_idle(b, f) "move of a frame that is not wholly free and unoffered when it leaves";

  -- Check the move keeps the pool in bounds or brings it nearer S
  before := frames_in(b, SMALL);
  if dest = SMALL then after := before + 1; else after := before - 1; endif;
  assert in_bounds(after) | (after - SMALL_SET) * (after - SMALL_SET) < (before - SMALL_SET) * (before - SMALL_SET)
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
  if bank[b].settling & after = SMALL_SET then bank[b].settling := false; endif;
  send(b, MOVE, dest, false, f * CELLS);
  undefine station[b].lend;
end;

procedure offer_cell(b: bank_t; p: pool_t);
var w: word_t;
begin
  w := bank[b].cand.cell[p];
  assert is_cell(b, w) & pool_of(b, w) = p "offer of a word that is no cell of its pool";
  assert bank[b].free[w] & !bank[b].offered[w] "offer of a cell that is not free and unoffered when it leaves";
  bank[b].offered[w] := true;
  bank[b].demand_moved[w / CELLS] := false;
  bank[b].sent_lend[p] := bank[b].cand.lend[p];
  bank[b].turn := other(p);
  send(b, OFFER, p, bank[b].cand.lend[p], w);
end;

function can_offer(b: bank_t; p: pool_t): boolean;
begin
  return bank[b].cand.has_cell[p] & offers_out(b, p) < OFFERS;
end;

function lend_due(b: bank_t; p: pool_t): boolean;
begin
  return bank[b].cand.lend[p] != bank[b].sent_lend[p];
end;

function demand_due(b: bank_t; dest: pool_t): boolean;
begin
  return bank[b].cand.steady
       & bank[b].cand.room[dest]
       & bank[b].cand.may_lend[other(dest)]
       & bank[b].cand.has_demand_frame[other(dest)];
end;

procedure slot(b: bank_t);
var dest: pool_t;
begin
  dest := bank[b].cand.target;
  if bank[b].cand.toward & bank[b].cand.has_frame[other(dest)] then
    move_frame(b, dest, bank[b].cand.frame[other(dest)], false);
  elsif demand_due(b, SMALL) then
    move_frame(b, SMALL, bank[b].cand.demand_frame[LARGE], true);
  elsif demand_due(b, LARGE) then
    move_frame(b, LARGE, bank[b].cand.demand_frame[SMALL], true);
  elsif lend_due(b, SMALL) then
    bank[b].sent_lend[SMALL] := bank[b].cand.lend[SMALL];
    send(b, LEND, SMALL, bank[b].cand.lend[SMALL], 0);
    undefine station[b].addr;
  elsif lend_due(b, LARGE) then
    bank[b].sent_lend[LARGE] := bank[b].cand.lend[LARGE];
    send(b, LEND, LARGE, bank[b].cand.lend[LARGE], 0);
    undefine station[b].addr;
  elsif can_offer(b, bank[b].turn) then
    offer_cell(b, bank[b].turn);
  elsif can_offer(b, other(bank[b].turn)) then
    offer_cell(b, other(bank[b].turn));
  endif;
end;

-- Bank commands at the bitmap

procedure take_write(b: bank_t);
var w: word_t;
begin
  w := wr_command[b].addr;
  assert is_cell(b, w) "write to a word that is no cell";
  assert bank[b].free[w] & bank[b].offered[w] "write to a cell that is not offered";
  bank[b].free[w] := false;
  bank[b].offered[w] := false;
  stored[b][w] := true;
end;

procedure take_free(b: bank_t; w: word_t);
begin
  assert is_cell(b, w) "free of a word that is no cell";
  assert !bank[b].free[w] "free of a free cell";
  bank[b].free[w] := true;
end;

procedure take_hand_back(b: bank_t; w: word_t);
begin
  assert is_cell(b, w) "hand-back of a word that is no cell";
  assert bank[b].free[w] & bank[b].offered[w] "hand-back of a cell that is not offered";
  bank[b].offered[w] := false;
end;

-- Allocator pick and hand-back

function pick_bank(p: pool_t): signed_t;
var best: signed_t;
begin
  best := -1;
  for b: bank_t do
    if queue[b][p].fill > 0 then
      if best < 0 then
        best := b;
      elsif count[b][p] > count[best][p] then
        best := b;
      endif;
    endif;
  endfor;
  return best;
end;

procedure pop(b: bank_t; p: pool_t);
var n: fill_t;
begin
  n := queue[b][p].fill;
  assert n > 0 "pop of an empty queue";
  for i: slot_t do
    if i + 1 < n then
      queue[b][p].addr[i] := queue[b][p].addr[i + 1];
    endif;
  endfor;
  undefine queue[b][p].addr[n - 1];
  queue[b][p].fill := n - 1;
end;

procedure idle(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

-- Start state

startstate "core reset"
  phase := 0;
  for b: bank_t do
    for f: frame_t do
      if f < FRAMES / 2 then
        bank[b].pool[f] := SMALL;
      else
        bank[b].pool[f] := LARGE;
      endif;
      bank[b].demand_moved[f] := false;
    endfor;
    for w: word_t do
      if is_cell(b, w) then
        bank[b].free[w] := true;
        bank[b].offered[w] := false;
      else
        undefine bank[b].free[w];
        undefine bank[b].offered[w];
      endif;
      stored[b][w] := false;
    endfor;
    for p: pool_t do
      bank[b].sent_lend[p] := false;
    endfor;
    bank[b].turn := SMALL;

    bank[b].settling := frames_in(b, SMALL) != SMALL_SET;

    -- Register candidates from the reset bitmap for the first slot
    undefine bank[b].cand;
    register_candidates(b);

    undefine station[b];
    station[b].valid := false;
    idle(wr_command[b]);
    for i: stage_t do
      idle(rd_stage[b][i]);
      idle(lc_stage[b][i]);
    endfor;

    for p: pool_t do
      undefine queue[b][p];
      queue[b][p].fill := 0;
      count[b][p] := free_in_bitmap(b, p);
      step[b][p] := 0;
      lend[b][p] := false;
    endfor;
  endfor;

  undefine message;
  message.valid := false;
  front_valid := false;
  undefine front_pool;
  launch_left := 0;
  launch_first := false;
  idle(pick);
  idle(wr_launch);
  idle(rd_launch);
  idle(lc_launch);
  reads_stopped := false;
endstartstate;

-- Count cells that are stored or on their way to be
function cells_held(): 0..15;
var n: 0..15;
begin
  n := 0;
  for b: bank_t do
    for w: word_t do
      if stored[b][w] then n := n + 1; endif;
    endfor;
    if wr_command[b].valid then n := n + 1; endif;
  endfor;
  if wr_launch.valid then n := n + 1; endif;
  if launch_left != 0 & launch_first then n := n + 1; endif;
  return n;
end;

-- Count frees launched that have not reached their bank
function frees_in_flight(): 0..15;
var n: 0..15;
begin
  n := 0;
  if rd_launch.valid then n := n + 1; endif;
  if lc_launch.valid then
    if lc_launch.op = FREE then n := n + 1; endif;
  endif;
  for b: bank_t do
    for i: stage_t do
      if rd_stage[b][i].valid then n := n + 1; endif;
      if lc_stage[b][i].valid then
        if lc_stage[b][i].op = FREE then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- One clock cycle
-- The ingress may load a cell (0 none, 1 small, 2 large) and the read
-- sequencer may launch a read with free (1) or a link-command free (2) of
-- cell w in bank s.

ruleset arrive: 0..2; op: 0..2; s: bank_t; w: word_t do
  rule "clock"
    (arrive = 0 | !front_valid)
    & (arrive != 0 -> cells_held() < CELLS_HELD)
    & (arrive = 1 -> SMALL_WRITES)
    & (arrive = 2 -> LARGE_WRITES)
    & (op = 0 -> (s = 0 & w = 0))
    & (op != 0 -> stored[s][w] & !reads_stopped)
    & (op = 1 -> READ_FREES)
    & (op = 2 -> LINK_FREES)
    & (op != 0 -> frees_in_flight() < FREES_IN_FLIGHT)
  ==>
  var take: boolean;
      take_bank: bank_t;
      take_pool: pool_t;
      best: signed_t;
      lc_busy: boolean;
      give: array [bank_t] of array [pool_t] of boolean;
      hb_bank: bank_t;
      hb_addr: word_t;
      move_step: array [bank_t] of array [pool_t] of signed_t;
      old_message: message_t;
      old_wr_launch: command_t;
      old_rd_launch: command_t;
      old_lc_launch: command_t;
      old_pick: command_t;
      next: signed_t;
      tap: stage_t;
      hb_valid: boolean;
  begin
    old_message := message;
    old_wr_launch := wr_launch;
    old_rd_launch := rd_launch;
    old_lc_launch := lc_launch;
    old_pick := pick;

    -- Pick a bank for the front cell
    take := false;
    if front_valid & launch_left <= 1 then
      best := pick_bank(front_pool);
      if best >= 0 then
        take := true;
        take_bank := best;
        take_pool := front_pool;
      endif;
    endif;

    -- Choose at most one hand-back for the column
    -- A hand-back waits while the read sequencer sends a link command. The
    -- first queue with its lend flag set is chosen, and it gives nothing back
    -- in a cycle in which the pick takes from it.
    lc_busy := op = 2;
    hb_valid := false;
    for b: bank_t do
      for p: pool_t do
        give[b][p] := false;
        if !lc_busy & queue[b][p].fill > 0 & lend[b][p] then
          lc_busy := true;
          if !(take & take_bank = b & take_pool = p) then
            give[b][p] := true;
            hb_valid := true;
            hb_bank := b;
            hb_addr := queue[b][p].addr[0];
          endif;
        endif;
      endfor;
    endfor;

    -- Move the down stations, the upper row first
    message := station[0];
    for b: bank_t do
      if b + 1 < BANKS then
        station[b] := station[b + 1];
      else
        undefine station[b];
        station[b].valid := false;
      endif;
    endfor;

    -- Send in the slot, from candidates registered a cycle before
    if phase = 0 then
      for b: bank_t do
        slot(b);
        undefine bank[b].cand;
      endfor;
    endif;
    if phase = 3 then
      for b: bank_t do
        register_candidates(b);
      endfor;
    endif;
    phase := (phase + 1) % 4;

    -- Update the bitmaps from the command taps
    for b: bank_t do
      tap := ROW_DELAY - b;
      if wr_command[b].valid then take_write(b); endif;
      if rd_stage[b][tap].valid then take_free(b, rd_stage[b][tap].addr); endif;
      if lc_stage[b][tap].valid then
        if lc_stage[b][tap].op = FREE then
          take_free(b, lc_stage[b][tap].addr);
        else
          take_hand_back(b, lc_stage[b][tap].addr);
        endif;
      endif;
    endfor;

    -- Shift the bank command delays
    for b: bank_t do
      for i: stage_t do
        if ROW_DELAY - i >= 1 then
          rd_stage[b][ROW_DELAY - i] := rd_stage[b][ROW_DELAY - i - 1];
          lc_stage[b][ROW_DELAY - i] := lc_stage[b][ROW_DELAY - i - 1];
        endif;
      endfor;
      for i: stage_t do
        if i > ROW_DELAY - b then idle(rd_stage[b][i]); idle(lc_stage[b][i]); endif;
      endfor;
      idle(rd_stage[b][0]);
      idle(lc_stage[b][0]);
      if old_rd_launch.valid & old_rd_launch.bank = b then rd_stage[b][0] := old_rd_launch; endif;
      if old_lc_launch.valid & old_lc_launch.bank = b then lc_stage[b][0] := old_lc_launch; endif;
      idle(wr_command[b]);
      if old_wr_launch.valid & old_wr_launch.bank = b then wr_command[b] := old_wr_launch; endif;
    endfor;

    -- Take messages into the queues, lend flags and move steps
    for b: bank_t do
      for p: pool_t do
        move_step[b][p] := 0;
      endfor;
    endfor;
    if old_message.valid then
      if old_message.kind = MOVE then
        move_step[old_message.bank][old_message.pool] := cells_per_frame(old_message.pool);
        move_step[old_message.bank][other(old_message.pool)] := 0 - cells_per_frame(other(old_message.pool));
      else
        lend[old_message.bank][old_message.pool] := old_message.lend;
      endif;
    endif;

    -- Pop taken and handed-back cells, then push the offer
    if take then
      assert count[take_bank][take_pool] > 0 "take from a pool counted empty";
      pick.valid := true;
      pick.bank := take_bank;
      pick.addr := queue[take_bank][take_pool].addr[0];
      undefine pick.op;
      pop(take_bank, take_pool);
    endif;
    for b: bank_t do
      for p: pool_t do
        if give[b][p] then
          assert count[b][p] > 0 "hand-back from a pool counted empty";
          pop(b, p);
        endif;
      endfor;
    endfor;
    if old_message.valid & old_message.kind = OFFER then
      assert queue[old_message.bank][old_message.pool].fill < OFFERS "offer queue overflow";
      queue[old_message.bank][old_message.pool].addr[queue[old_message.bank][old_message.pool].fill] := old_message.addr;
      queue[old_message.bank][old_message.pool].fill := queue[old_message.bank][old_message.pool].fill + 1;
    endif;

    -- Update the counts from the steps, and register the new steps
    for b: bank_t do
      for p: pool_t do
        next := count[b][p] + step[b][p];
        if take & take_bank = b & take_pool = p then next := next - 1; endif;
        assert next >= 0 & next <= WORDS "allocator count out of range";
        count[b][p] := next;
        step[b][p] := move_step[b][p];
      endfor;
    endfor;
    if op = 1 | op = 2 then
      step[s][pool_of(s, w)] := step[s][pool_of(s, w)] + 1;
    endif;

    -- Launch the first word of the picked cell
    idle(wr_launch);
    if launch_left != 0 & launch_first then
      wr_launch := old_pick;
    endif;
    if launch_left != 0 then
      launch_left := launch_left - 1;
      launch_first := false;
    endif;
    if launch_left = 0 & !take then
      idle(pick);
    endif;
    if take then
      launch_left := words_of(take_pool);
      launch_first := true;
      front_valid := false;
      undefine front_pool;
    endif;

    -- Launch the read sequencer's free or the hand-back
    idle(rd_launch);
    idle(lc_launch);
    if op = 1 then
      rd_launch.valid := true;
      rd_launch.bank := s;
      rd_launch.op := FREE;
      rd_launch.addr := w;
      stored[s][w] := false;
    endif;
    if op = 2 then
      lc_launch.valid := true;
      lc_launch.bank := s;
      lc_launch.op := FREE;
      lc_launch.addr := w;
      stored[s][w] := false;
    elsif hb_valid then
      lc_launch.valid := true;
      lc_launch.bank := hb_bank;
      lc_launch.op := HAND_BACK;
      lc_launch.addr := hb_addr;
    endif;

    -- Load a new cell into the ingress front
    if arrive = 1 then
      front_valid := true;
      front_pool := SMALL;
    elsif arrive = 2 then
      front_valid := true;
      front_pool := LARGE;
    endif;
  endrule;
endruleset;

-- The scheduler may stop sending requests for good
rule "reads stop"
  !reads_stopped
==>
  reads_stopped := true;
endrule;

-- Ownership counts
-- All counts every owner of a cell, offered the tokens that keep its offered
-- bit set, taken those that keep its free bit clear.

procedure count_command(var n: tally_t; c: command_t; b: bank_t);
begin
  if c.valid then
    if c.bank = b then
      n.all[c.addr] := n.all[c.addr] + 1;
      if c.op = HAND_BACK then
        n.offered[c.addr] := n.offered[c.addr] + 1;
      else
        n.taken[c.addr] := n.taken[c.addr] + 1;
      endif;
    endif;
  endif;
end;

procedure count_offer(var n: tally_t; a: word_t);
begin
  n.all[a] := n.all[a] + 1;
  n.offered[a] := n.offered[a] + 1;
end;

function owners(b: bank_t): tally_t;
var n: tally_t;
begin
  for w: word_t do
    n.all[w] := 0;
    n.offered[w] := 0;
    n.taken[w] := 0;
    if stored[b][w] then
      n.all[w] := 1;
      n.taken[w] := 1;
    endif;
    if is_cell(b, w) then
      if bank[b].free[w] & !bank[b].offered[w] then n.all[w] := n.all[w] + 1; endif;
    endif;
  endfor;

  -- Count offers on their way to a queue and in the queues
  for c: bank_t do
    if station[c].valid then
      if station[c].bank = b & station[c].kind = OFFER then count_offer(n, station[c].addr); endif;
    endif;
  endfor;
  if message.valid then
    if message.bank = b & message.kind = OFFER then count_offer(n, message.addr); endif;
  endif;
  for p: pool_t do
    for i: slot_t do
      if i < queue[b][p].fill then count_offer(n, queue[b][p].addr[i]); endif;
    endfor;
  endfor;

  -- Count writes on their way to the bank
  if launch_left != 0 & launch_first & pick.bank = b then count_offer(n, pick.addr); endif;
  if wr_launch.valid then
    if wr_launch.bank = b then count_offer(n, wr_launch.addr); endif;
  endif;
  if wr_command[b].valid then count_offer(n, wr_command[b].addr); endif;

  -- Count frees and hand-backs on their way to the bank
  count_command(n, rd_launch, b);
  count_command(n, lc_launch, b);
  for i: stage_t do
    count_command(n, rd_stage[b][i], b);
    count_command(n, lc_stage[b][i], b);
  endfor;
  return n;
end;

function owners_ok(b: bank_t; least: 0..1; most: 1..WORDS): boolean;
var n: tally_t;
begin
  n := owners(b);
  for w: word_t do
    if is_cell(b, w) then
      if n.all[w] < least | n.all[w] > most then return false; endif;
    endif;
  endfor;
  return true;
end;

function bank_view_ok(b: bank_t): boolean;
var n: tally_t;
begin
  n := owners(b);
  for w: word_t do
    if is_cell(b, w) then
      if bank[b].offered[w] != (n.offered[w] > 0) then return false; endif;
      if bank[b].free[w] = (n.taken[w] > 0) then return false; endif;
    else
      if n.all[w] > 0 then return false; endif;
    endif;
  endfor;
  return true;
end;

function queues_ok(b: bank_t): boolean;
var w: word_t;
begin
  for p: pool_t do
    for i: slot_t do
      if i < queue[b][p].fill then
        w := queue[b][p].addr[i];
        if !is_cell(b, w) then return false; endif;
        if pool_of(b, w) != p then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "no cell owned twice"
  forall b: bank_t do owners_ok(b, 0, 1) endforall;

invariant "no cell lost"
  forall b: bank_t do owners_ok(b, 1, WORDS) endforall;

invariant "bank bitmap agrees with the cells' owners"
  forall b: bank_t do bank_view_ok(b) endforall;

invariant "queued cells belong to their pool"
  forall b: bank_t do queues_ok(b) endforall;

-- Free counts

function quiet(): boolean;
begin
  if message.valid | pick.valid | wr_launch.valid | rd_launch.valid | lc_launch.valid then
    return false;
  endif;
  for b: bank_t do
    if station[b].valid | wr_command[b].valid then return false; endif;
    for p: pool_t do
      if step[b][p] != 0 then return false; endif;
    endfor;
    for i: stage_t do
      if rd_stage[b][i].valid | lc_stage[b][i].valid then return false; endif;
    endfor;
  endfor;
  return true;
end;

invariant "allocator count agrees with the bitmap once quiet"
  quiet() ->
  forall b: bank_t do forall p: pool_t do
    count[b][p] = free_in_bitmap(b, p)
  endforall endforall;

-- Progress

-- A cell that is stored or being written is held, and nothing else is
-- written while the front cell waits.
function held(b: bank_t; w: word_t): boolean;
begin
  if stored[b][w] then return true; endif;
  if wr_command[b].valid then
    if wr_command[b].addr = w then return true; endif;
  endif;
  if wr_launch.valid then
    if wr_launch.bank = b & wr_launch.addr = w then return true; endif;
  endif;
  return false;
end;

function frame_unused(b: bank_t; f: frame_t): boolean;
begin
  for w: word_t do
    if w / CELLS = f & is_cell(b, w) then
      if held(b, w) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- A bank has room for a cell of pool p if it has an unused cell of p, or an
-- unused frame of the other pool that rule 1 or rule 2 may move to p.
function room_for(p: pool_t): boolean;
var small: frames_t; steady: boolean; q: pool_t;
begin
  q := other(p);
  for b: bank_t do
    small := frames_in(b, SMALL);
    steady := !bank[b].settling & in_bounds(small);
    for w: word_t do
      if is_cell(b, w) then
        if pool_of(b, w) = p & !held(b, w) then return true; endif;
      endif;
    endfor;
    for f: frame_t do
      if bank[b].pool[f] = q & frame_unused(b, f) then
        if steady & frames_in(b, q) - 1 >= lower_bound(q) then return true; endif;
        if !steady & small != SMALL_SET & ((small < SMALL_SET) = (p = SMALL)) then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Once reads stop, a waiting cell that has room must still get a bank
liveness "a cell within the pool limits is always reached"
  !(front_valid & reads_stopped & room_for(front_pool));

-- Reached states that the properties depend on

cover "a frame moved into the small pool on demand"
  exists b: bank_t do exists f: frame_t do
    bank[b].pool[f] = SMALL & bank[b].demand_moved[f]
  endexists endexists;

cover "a frame moved into the large pool on demand"
  exists b: bank_t do exists f: frame_t do
    bank[b].pool[f] = LARGE & bank[b].demand_moved[f]
  endexists endexists;

cover "a hand-back launched"
  lc_launch.valid & lc_launch.op = HAND_BACK;

cover "a cell with room waits after reads stop"
  front_valid & reads_stopped & room_for(front_pool);
