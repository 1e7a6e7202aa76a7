-- Lookup pipeline S5 to the output stage, one rule firing per core clock

const
  QUADS: 4;     -- quads accepted in one run
  REPLAY: 3;    -- replay buffer, quads
  LANES: 2;
  ROWS: 2;      -- output stage, transfers held
  RULE_OFF: 0;  -- 0 for the design, 1 to 5 removes one rule
  TRANSFER: 1;  -- 1 moves an unused reservation to a bank that needs one
  PROBE: 0;     -- 1 asserts that no reservation is ever moved (reachability)

type
  -- Pages 0 and 1 share word 0 of bank 0 and differ in tag, page 2 is in bank 1
  page_id: 0 .. 2;
  bank_id: 0 .. 1;
  entry_id: 0 .. 2;
  lane_id: 0 .. LANES - 1;
  row_id: 0 .. ROWS - 1;
  seq_t: 0 .. QUADS - 1;
  quad_total: 0 .. QUADS;
  group_size: 1 .. LANES;
  list_index: 0 .. REPLAY - 1;
  list_length: 0 .. REPLAY;

  -- Bank word, the translation is the page that L2 gave it for
  word_t: record
    valid: boolean;
    page: page_id;
  end;

  lookup_t: record
    valid: boolean;
    page: page_id;
    seq: seq_t;
    quads: group_size;
    word: word_t;
    matched: boolean;
    match: entry_id;
    has_translation: boolean;
    translation: page_id;
  end;

  slot_t: record
    valid: boolean;
    page: page_id;
    seq: seq_t;
    joined: boolean;
    replayed: boolean;
    entry: entry_id;
    translation: page_id;
  end;

  row_t: array [lane_id] of slot_t;

  entry_state: enum { FREE, RESERVED, LIVE };
  l2_state: enum { NOT_SENT, SENT, ANSWERED };

  entry_t: record
    state: entry_state;
    page: page_id;
    l2: l2_state;
    filled: boolean;
    translation: page_id;
    count: quad_total;
    length: list_length;
    list: array [list_index] of seq_t;
  end;

  pointer_t: record
    valid: boolean;
    entry: entry_id;
  end;

  decision_t: enum { HOLD, HIT, JOIN, ALLOC };

var
  s5: array [bank_id] of lookup_t;
  s6: array [bank_id] of lookup_t;
  s7: array [bank_id] of lookup_t;
  s8: row_t;
  s9: row_t;
  output_row: array [row_id] of row_t;
  output_rows: 0 .. ROWS;
  word: array [bank_id] of word_t;
  entry: array [entry_id] of entry_t;
  reservation: array [bank_id] of pointer_t;
  last_alloc: array [bank_id] of pointer_t;
  fill_pending: pointer_t;
  stall_q: boolean;
  next_in: array [page_id] of quad_total;
  next_out: array [page_id] of quad_total;

function bank_of(p: page_id): bank_id;
begin
  return (p = 2) ? 1 : 0;
end;

function row_count(r: row_t): 0 .. LANES;
var n: 0 .. LANES;
begin
  n := 0;
  for l: lane_id do
    if r[l].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function accepted(): 0 .. 3 * QUADS;
begin
  return next_in[0] + next_in[1] + next_in[2];
end;

function left(): 0 .. 3 * QUADS;
begin
  return next_out[0] + next_out[1] + next_out[2];
end;

function owns(e: entry_id; p: page_id): boolean;
begin
  return entry[e].state = LIVE & entry[e].page = p;
end;

-- Quads joined in S8 on their way to the replay buffer
function staged(): 0 .. LANES;
var n: 0 .. LANES;
begin
  n := 0;
  for l: lane_id do
    if s8[l].valid & s8[l].joined then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function replay_used(): 0 .. REPLAY + LANES;
var n: 0 .. REPLAY + LANES;
begin
  n := staged();
  for e: entry_id do
    if entry[e].state = LIVE then
      n := n + entry[e].length;
    endif;
  endfor;
  return n;
end;

-- Quads counted against an entry that have not left
function in_flight(e: entry_id): 0 .. QUADS + REPLAY;
var n: 0 .. QUADS + REPLAY;
begin
  n := entry[e].length;
  for l: lane_id do
    if s8[l].valid & s8[l].joined & s8[l].entry = e then
      n := n + 1;
    endif;
    if s9[l].valid & s9[l].replayed & s9[l].entry = e then
      n := n + 1;
    endif;
    for r: row_id do
      if r < output_rows & output_row[r][l].valid & output_row[r][l].replayed & output_row[r][l].entry = e then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_lookup(var x: lookup_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_row(var r: row_t);
begin
  for l: lane_id do
    undefine r[l];
    r[l].valid := false;
  endfor;
end;

procedure clear_entry(e: entry_id);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure put_slot(var r: row_t; s: slot_t);
var placed: boolean;
begin
  placed := false;
  for l: lane_id do
    if !placed & !r[l].valid then
      r[l] := s;
      placed := true;
    endif;
  endfor;
  assert placed "more quads than lanes in one row";
end;

-- One core clock

ruleset bank0_choice: 0 .. 4; bank1_choice: 0 .. 2; ready: boolean; fill_any: boolean; fill_entry: entry_id do
rule "clock"
  ((bank0_choice = 0 ? 0 : (bank0_choice > 2 ? 2 : 1)) + (bank1_choice = 0 ? 0 : bank1_choice) <= LANES) &
  ((bank0_choice = 0 & bank1_choice = 0) |
   (!stall_q & accepted() + (bank0_choice = 0 ? 0 : (bank0_choice > 2 ? 2 : 1)) + bank1_choice <= QUADS)) &
  (fill_any | fill_entry = 0) &
  (!fill_any | (!fill_pending.valid & entry[fill_entry].state = LIVE & entry[fill_entry].l2 = SENT))
==>
var
  leave: boolean;
  s9_moves: boolean;
  s9_loads: boolean;
  s8_moves: boolean;
  s8_accepts: boolean;
  room: -LANES .. REPLAY;
  allocs: 0 .. 2;
  decision: array [bank_id] of decision_t;
  decision_entry: array [bank_id] of entry_id;
  decision_translation: array [bank_id] of page_id;
  exits: array [bank_id] of boolean;
  matched: array [bank_id] of boolean;
  match: array [bank_id] of entry_id;
  ours: boolean;
  free_entry: pointer_t;
  s6_matched: array [bank_id] of boolean;
  s6_match: array [bank_id] of entry_id;
  s6_joins: array [bank_id] of boolean;
  s6_filled: array [bank_id] of boolean;
  s6_translation: array [bank_id] of page_id;
  joins_leaving: 0 .. 2 * LANES;
  joins_behind: 0 .. 2 * LANES;
  short: boolean;
  cause: boolean;
  free_now: array [entry_id] of boolean;
  request: pointer_t;
  refill_entry: pointer_t;
  refill_bank: bank_id;
  refill: boolean;
  moved: boolean;
  donor: bank_id;
  wants: array [bank_id] of boolean;
  drain: pointer_t;
  new_s9: row_t;
  slot: slot_t;
  e: entry_id;
  n: 0 .. LANES;
  p: page_id;
begin
  -- Back end, oldest first
  leave := ready & output_rows > 0;
  s9_moves := row_count(s9) > 0 & output_rows - (leave ? 1 : 0) < ROWS;
  s9_loads := row_count(s9) = 0 | s9_moves;
  s8_moves := row_count(s8) > 0 & s9_loads;
  s8_accepts := row_count(s8) = 0 | s8_moves;

  -- S7 check and allocation
  room := REPLAY - replay_used();
  allocs := 0;
  for b: bank_id do
    decision[b] := HOLD;
    exits[b] := false;
    matched[b] := false;
    if s7[b].valid then
      matched[b] := s7[b].matched;
      if matched[b] then
        match[b] := s7[b].match;
      endif;

      -- Completion with the entry this bank allocated last clock
      if !matched[b] & RULE_OFF != 2 & last_alloc[b].valid then
        if owns(last_alloc[b].entry, s7[b].page) then
          matched[b] := true;
          match[b] := last_alloc[b].entry;
        endif;
      endif;

      ours := matched[b];
      if ours then
        ours := owns(match[b], s7[b].page);
      endif;

      if ours & !entry[match[b]].filled then
        if room >= s7[b].quads then
          decision[b] := JOIN;
          decision_entry[b] := match[b];
          room := room - s7[b].quads;
        endif;
      elsif ours & entry[match[b]].count > 0 & RULE_OFF != 5 then
        decision[b] := HOLD;
      elsif ours | s7[b].has_translation then
        decision[b] := HIT;
        if RULE_OFF = 4 then
          assert word[b].valid "wait ended on an invalid bank word";
          decision_translation[b] := word[b].page;
        elsif ours then
          decision_translation[b] := entry[match[b]].translation;
        else
          decision_translation[b] := s7[b].translation;
        endif;
      else
        assert !matched[b] "match to an entry that no longer holds the page";
        if s7[b].word.valid & s7[b].word.page = s7[b].page then
          decision[b] := HIT;
          decision_translation[b] := s7[b].word.page;
        elsif RULE_OFF = 1 then
          -- Free-list head, one allocation a clock
          free_entry.valid := false;
          for f: entry_id do
            if !free_entry.valid & entry[f].state = FREE then
              free_entry.valid := true;
              free_entry.entry := f;
            endif;
          endfor;
          if allocs = 0 & free_entry.valid & room >= s7[b].quads then
            decision[b] := ALLOC;
            decision_entry[b] := free_entry.entry;
            room := room - s7[b].quads;
            allocs := allocs + 1;
          endif;
        elsif reservation[b].valid & room >= s7[b].quads then
          decision[b] := ALLOC;
          decision_entry[b] := reservation[b].entry;
          room := room - s7[b].quads;
        endif;
      endif;
      exits[b] := decision[b] != HOLD & s8_accepts;
    endif;
  endfor;

  -- S6 compare and the hold prediction that feeds the stall
  joins_leaving := 0;
  for b: bank_id do
    if exits[b] & (decision[b] = JOIN | decision[b] = ALLOC) then
      joins_leaving := joins_leaving + s7[b].quads;
    endif;
  endfor;
  joins_behind := 0;
  for b: bank_id do
    s6_matched[b] := false;
    s6_joins[b] := false;
    if s6[b].valid then
      for f: entry_id do
        if owns(f, s6[b].page) then
          s6_matched[b] := true;
          s6_match[b] := f;
        endif;
      endfor;
      s6_joins[b] := !s6_matched[b];
      s6_filled[b] := false;
      if s6_matched[b] then
        s6_joins[b] := !entry[s6_match[b]].filled;
        s6_filled[b] := entry[s6_match[b]].filled;
        if s6_filled[b] then
          s6_translation[b] := entry[s6_match[b]].translation;
        endif;
      endif;
      if s6_joins[b] then
        joins_behind := joins_behind + s6[b].quads;
      endif;
    endif;
  endfor;

  for b: bank_id do
    wants[b] := (s6[b].valid & !s6_matched[b]) |
                (s7[b].valid & !s7[b].matched & !s7[b].has_translation &
                 !(s7[b].word.valid & s7[b].word.page = s7[b].page));
  endfor;

  cause := !ready | output_rows = ROWS | fill_any;
  for b: bank_id do
    if s7[b].valid & !exits[b] then
      cause := true;
    endif;
    if s6[b].valid then
      if s6_matched[b] then
        if entry[s6_match[b]].filled & entry[s6_match[b]].count > 0 & RULE_OFF != 5 then
          cause := true;
        endif;
      elsif RULE_OFF != 1 then
        short := !reservation[b].valid | (exits[b] & decision[b] = ALLOC);
        if RULE_OFF != 2 & exits[b] & decision[b] = ALLOC & s7[b].page = s6[b].page then
          short := false;
        endif;
        if short then
          cause := true;
        endif;
      endif;
      if s6_joins[b] & replay_used() + joins_leaving + joins_behind > REPLAY then
        cause := true;
      endif;
    endif;
  endfor;

  -- Decisions taken on this clock's state
  for f: entry_id do
    free_now[f] := false;
    if entry[f].state = LIVE then
      if entry[f].filled then
        free_now[f] := (RULE_OFF = 3) ? entry[f].length = 0 : entry[f].count = 0;
      endif;
    endif;
  endfor;

  request.valid := false;
  for f: entry_id do
    if !request.valid & entry[f].state = LIVE then
      if entry[f].l2 = NOT_SENT then
        request.valid := true;
        request.entry := f;
      endif;
    endif;
  endfor;

  refill := false;
  if RULE_OFF != 1 then
    refill_entry.valid := false;
    for f: entry_id do
      if !refill_entry.valid & entry[f].state = FREE then
        refill_entry.valid := true;
        refill_entry.entry := f;
      endif;
    endfor;
    for b: bank_id do
      if TRANSFER = 1 & !refill & refill_entry.valid & !reservation[b].valid & wants[b] then
        refill := true;
        refill_bank := b;
      endif;
    endfor;
    for b: bank_id do
      if !refill & refill_entry.valid & !reservation[b].valid then
        refill := true;
        refill_bank := b;
      endif;
    endfor;
    moved := false;
    if TRANSFER = 1 & !refill_entry.valid then
      for b: bank_id do
        if !refill & !reservation[b].valid & wants[b] then
          for d: bank_id do
            if !refill & reservation[d].valid & !wants[d] then
              refill := true;
              refill_bank := b;
              moved := true;
              donor := d;
              refill_entry := reservation[d];
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endif;

  drain.valid := false;
  for f: entry_id do
    if !drain.valid & entry[f].state = LIVE then
      if entry[f].filled & entry[f].length > 0 then
        drain.valid := true;
        drain.entry := f;
      endif;
    endif;
  endfor;

  -- Output transfer
  if leave then
    for l: lane_id do
      if output_row[0][l].valid then
        p := output_row[0][l].page;
        assert output_row[0][l].translation = p "quad left with another page's translation";
        assert output_row[0][l].seq = next_out[p] "quads of one page left out of order";
        next_out[p] := next_out[p] + 1;
        if output_row[0][l].replayed then
          e := output_row[0][l].entry;
          assert entry[e].state = LIVE "replayed quad counted against a free entry";
          assert entry[e].count > 0 "replayed quad not counted";
          entry[e].count := entry[e].count - 1;
        endif;
      endif;
    endfor;
    for r: row_id do
      if r + 1 < ROWS then
        output_row[r] := output_row[r + 1];
      endif;
    endfor;
    clear_row(output_row[ROWS - 1]);
    output_rows := output_rows - 1;
  endif;

  if s9_moves then
    output_row[output_rows] := s9;
    output_rows := output_rows + 1;
  endif;

  -- S9 with a replayed quad in a free lane
  if s9_loads then
    clear_row(new_s9);
    if s8_moves then
      for l: lane_id do
        if s8[l].valid & !s8[l].joined then
          put_slot(new_s9, s8[l]);
        endif;
      endfor;
    endif;
    if drain.valid & row_count(new_s9) < LANES then
      e := drain.entry;
      undefine slot;
      slot.valid := true;
      slot.page := entry[e].page;
      slot.seq := entry[e].list[0];
      slot.joined := false;
      slot.replayed := true;
      slot.entry := e;
      slot.translation := entry[e].translation;
      put_slot(new_s9, slot);
      for i: list_index do
        if i + 1 < entry[e].length then
          entry[e].list[i] := entry[e].list[i + 1];
        endif;
      endfor;
      undefine entry[e].list[entry[e].length - 1];
      entry[e].length := entry[e].length - 1;
    endif;
    s9 := new_s9;
  endif;

  -- S8 to the replay buffer
  if s8_moves then
    for l: lane_id do
      if s8[l].valid & s8[l].joined then
        e := s8[l].entry;
        assert owns(e, s8[l].page) "joined quad reached an entry that no longer holds its page";
        assert entry[e].length < REPLAY "replay list overflow";
        entry[e].list[entry[e].length] := s8[l].seq;
        entry[e].length := entry[e].length + 1;
      endif;
    endfor;
    clear_row(s8);
  endif;

  -- S7 to S8, allocation and joins
  for b: bank_id do
    last_alloc[b].valid := false;
    undefine last_alloc[b].entry;
    if exits[b] then
      if decision[b] = ALLOC then
        e := decision_entry[b];
        if RULE_OFF = 1 then
          assert entry[e].state = FREE "allocated a busy entry";
        else
          assert entry[e].state = RESERVED "allocated an entry that was not reserved";
          reservation[b].valid := false;
          undefine reservation[b].entry;
        endif;
        undefine entry[e];
        entry[e].state := LIVE;
        entry[e].page := s7[b].page;
        entry[e].l2 := NOT_SENT;
        entry[e].filled := false;
        entry[e].count := 0;
        entry[e].length := 0;
        last_alloc[b].valid := true;
        last_alloc[b].entry := e;
      endif;
      if decision[b] = ALLOC | decision[b] = JOIN then
        e := decision_entry[b];
        entry[e].count := entry[e].count + s7[b].quads;
      endif;
      for k: 0 .. LANES - 1 do
        if k < s7[b].quads then
          undefine slot;
          slot.valid := true;
          slot.page := s7[b].page;
          slot.seq := s7[b].seq + k;
          slot.replayed := false;
          if decision[b] = HIT then
            slot.joined := false;
            slot.translation := decision_translation[b];
          else
            slot.joined := true;
            slot.entry := decision_entry[b];
          endif;
          put_slot(s8, slot);
        endif;
      endfor;
    endif;
  endfor;

  -- Front S5 to S7, frozen one clock after a stall cause
  for b: bank_id do
    if !stall_q then
      if s6[b].valid then
        assert !s7[b].valid | exits[b] "lookup moved into an S7 that is still held";
        s7[b] := s6[b];
        s7[b].matched := s6_matched[b];
        if s6_matched[b] then
          s7[b].match := s6_match[b];
          s7[b].has_translation := s6_filled[b];
          if s6_filled[b] then
            s7[b].translation := s6_translation[b];
          endif;
        else
          s7[b].has_translation := false;
        endif;
      elsif exits[b] then
        clear_lookup(s7[b]);
      endif;
      if s5[b].valid then
        s6[b] := s5[b];
        s6[b].word := word[b];
      else
        clear_lookup(s6[b]);
      endif;
      clear_lookup(s5[b]);
    else
      if exits[b] then
        clear_lookup(s7[b]);
      elsif s7[b].valid then
        s7[b].matched := matched[b];
        if matched[b] then
          s7[b].match := match[b];
          if owns(match[b], s7[b].page) then
            if entry[match[b]].filled then
              s7[b].has_translation := true;
              s7[b].translation := entry[match[b]].translation;
            endif;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- Entries freed at count zero after the fill
  for f: entry_id do
    if free_now[f] then
      clear_entry(f);
    endif;
  endfor;

  -- Fill write through the S5 slot, then the next fill
  if fill_pending.valid then
    assert stall_q "fill write without the S5 slot";
    e := fill_pending.entry;
    assert entry[e].state = LIVE & entry[e].l2 = ANSWERED "fill for an entry that is not waiting";
    word[bank_of(entry[e].page)].valid := true;
    word[bank_of(entry[e].page)].page := entry[e].page;
    entry[e].filled := true;
    entry[e].translation := entry[e].page;
    fill_pending.valid := false;
    undefine fill_pending.entry;
  endif;
  if fill_any then
    entry[fill_entry].l2 := ANSWERED;
    fill_pending.valid := true;
    fill_pending.entry := fill_entry;
  endif;

  if request.valid then
    entry[request.entry].l2 := SENT;
  endif;

  if refill then
    if moved then
      assert PROBE = 0 "a reservation was moved";
      assert reservation[donor].valid & reservation[donor].entry = refill_entry.entry "moved reservation was used";
      assert entry[refill_entry.entry].state = RESERVED "moved entry is not reserved";
      reservation[donor].valid := false;
      undefine reservation[donor].entry;
    endif;
    entry[refill_entry.entry].state := RESERVED;
    reservation[refill_bank].valid := true;
    reservation[refill_bank].entry := refill_entry.entry;
  endif;

  -- New lookups into S5
  if bank0_choice != 0 then
    p := (bank0_choice = 1 | bank0_choice = 3) ? 0 : 1;
    undefine s5[0];
    s5[0].valid := true;
    s5[0].page := p;
    s5[0].seq := next_in[p];
    s5[0].quads := (bank0_choice > 2) ? 2 : 1;
    next_in[p] := next_in[p] + s5[0].quads;
  endif;
  if bank1_choice != 0 then
    undefine s5[1];
    s5[1].valid := true;
    s5[1].page := 2;
    s5[1].seq := next_in[2];
    s5[1].quads := bank1_choice;
    next_in[2] := next_in[2] + bank1_choice;
  endif;

  stall_q := cause;
end;
endruleset;

-- Reset state, after the init sweep with both reservations taken

startstate
begin
  for b: bank_id do
    clear_lookup(s5[b]);
    clear_lookup(s6[b]);
    clear_lookup(s7[b]);
    word[b].valid := false;
    undefine word[b].page;
    last_alloc[b].valid := false;
    undefine last_alloc[b].entry;
    reservation[b].valid := false;
    undefine reservation[b].entry;
  endfor;
  clear_row(s8);
  clear_row(s9);
  for r: row_id do
    clear_row(output_row[r]);
  endfor;
  output_rows := 0;
  for f: entry_id do
    clear_entry(f);
  endfor;
  if RULE_OFF != 1 then
    for b: bank_id do
      entry[b].state := RESERVED;
      reservation[b].valid := true;
      reservation[b].entry := b;
    endfor;
  endif;
  fill_pending.valid := false;
  undefine fill_pending.entry;
  stall_q := false;
  for q: page_id do
    next_in[q] := 0;
    next_out[q] := 0;
  endfor;
end;

-- Ownership

invariant "at most one live entry per page"
  forall a: entry_id do forall b: entry_id do
    (a != b & entry[a].state = LIVE & entry[b].state = LIVE) -> entry[a].page != entry[b].page
  endforall endforall;

invariant "count equals the entry's quads still in flight"
  forall f: entry_id do
    entry[f].state = LIVE -> entry[f].count = in_flight(f)
  endforall;

invariant "replay buffer within its size"
  replay_used() <= REPLAY;

-- Deadlock freedom

liveness "every accepted quad leaves"
  left() = accepted() & forall f: entry_id do entry[f].state != LIVE endforall;

-- Cases that must be reached

cover "two banks allocated in one clock"
  last_alloc[0].valid & last_alloc[1].valid;

cover "full table with a miss held in S7"
  (forall f: entry_id do entry[f].state = LIVE endforall) & s7[0].valid & !reservation[0].valid;

cover "duplicate held in S7 behind a stall, completed with last clock's entry"
  stall_q & s7[0].valid & !s7[0].matched & last_alloc[0].valid &
  entry[last_alloc[0].entry].page = s7[0].page;

cover "entry drained while a joined quad is in S8"
  exists f: entry_id do
    entry[f].state = LIVE & entry[f].filled & entry[f].length = 0 &
    exists l: lane_id do s8[l].valid & s8[l].joined & s8[l].entry = f endexists
  endexists;

cover "hot page waits in S7 after its fill"
  exists f: entry_id do
    s7[0].valid & s7[0].matched & s7[0].match = f & owns(f, s7[0].page) &
    entry[f].filled & entry[f].count > 0
  endexists;

cover "page waits while the other page's fill holds its bank word"
  word[0].valid & word[0].page = 1 & s7[0].valid & s7[0].page = 0 &
  exists f: entry_id do
    owns(f, 0) & entry[f].filled & entry[f].count > 0 & s7[0].matched & s7[0].match = f
  endexists;

cover "replay buffer full"
  replay_used() = REPLAY;

cover "output stage full with tw_ready low"
  output_rows = ROWS & stall_q;
