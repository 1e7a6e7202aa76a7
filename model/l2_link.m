-- Miss table to L2 request and fill link

const
  ENTRIES: 2;
  PAGES: 3;
  STRAY_FILLS: 2;
  RULE_OFF: 0;  -- 1 takes a stray fill into a live entry instead of dropping it

type
  entry_id: 0 .. ENTRIES - 1;
  page_id: 0 .. PAGES - 1;
  stray_count: 0 .. STRAY_FILLS;

  -- Free, allocated (request not yet sent), requested (waiting for its fill), filled (draining)
  entry_state: enum { FREE, ALLOCATED, REQUESTED, FILLED };

  entry_t: record
    state: entry_state;
    page: page_id;
    translation: page_id;
    requests: 0 .. 2;
  end;

  request_t: record
    valid: boolean;
    id: entry_id;
    page: page_id;
  end;

  held_t: record
    valid: boolean;
    page: page_id;
  end;

  fill_t: record
    valid: boolean;
    id: entry_id;
    translation: page_id;
  end;

var
  entry: array [entry_id] of entry_t;
  request_port: request_t;
  l2_held: array [entry_id] of held_t;
  fill_port: fill_t;
  strays_left: stray_count;
  unexpected_fills: stray_count;

function live(e: entry_id): boolean;
begin
  return entry[e].state != FREE;
end;

function owner_exists(p: page_id): boolean;
begin
  for e: entry_id do
    if live(e) & entry[e].page = p then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(e: entry_id);
begin
  entry[e].state := FREE;
  undefine entry[e].page;
  undefine entry[e].translation;
  entry[e].requests := 0;
end;

-- Lookup side

ruleset p: page_id do
  rule "miss allocates an entry"
    !owner_exists(p) & exists e: entry_id do entry[e].state = FREE endexists
  ==>
  var chosen: entry_id;
  begin
    for e: entry_id do
      if entry[e].state = FREE then
        chosen := e;
      endif;
    endfor;
    entry[chosen].state := ALLOCATED;
    entry[chosen].page := p;
  end;
endruleset;

ruleset e: entry_id do
  rule "entry sends its request"
    entry[e].state = ALLOCATED & !request_port.valid
  ==>
  begin
    entry[e].requests := entry[e].requests + 1;
    entry[e].state := REQUESTED;
    request_port.valid := true;
    request_port.id := e;
    request_port.page := entry[e].page;
  end;

  rule "last waiter leaves, entry freed"
    entry[e].state = FILLED
  ==>
  begin
    clear_entry(e);
  end;
endruleset;

-- L2 side

rule "L2 accepts the request"
  request_port.valid
==>
begin
  assert !l2_held[request_port.id].valid "request for an id that L2 already holds";
  l2_held[request_port.id].valid := true;
  l2_held[request_port.id].page := request_port.page;
  request_port.valid := false;
  undefine request_port.id;
  undefine request_port.page;
end;

ruleset e: entry_id do
  rule "L2 returns a fill, any order"
    l2_held[e].valid & !fill_port.valid
  ==>
  begin
    fill_port.valid := true;
    fill_port.id := e;
    fill_port.translation := l2_held[e].page;
    l2_held[e].valid := false;
    undefine l2_held[e].page;
  end;

  -- A stray fill is presented and accepted in one step, because the block
  -- cannot tell a stray fill that names a waiting entry from the real one.
  rule "stray fill dropped and counted"
    strays_left > 0 & entry[e].state != REQUESTED
  ==>
  begin
    strays_left := strays_left - 1;
    if RULE_OFF = 1 & live(e) then
      entry[e].state := FILLED;
      entry[e].translation := (entry[e].page + 1) % PAGES;
    else
      unexpected_fills := unexpected_fills + 1;
    endif;
  end;
endruleset;

rule "block accepts the fill"
  fill_port.valid
==>
begin
  assert entry[fill_port.id].state = REQUESTED "fill for an entry that is not waiting";
  assert fill_port.translation = entry[fill_port.id].page "fill carries another page";
  entry[fill_port.id].state := FILLED;
  entry[fill_port.id].translation := fill_port.translation;
  fill_port.valid := false;
  undefine fill_port.id;
  undefine fill_port.translation;
end;

-- Reset state

startstate
begin
  for e: entry_id do
    clear_entry(e);
    l2_held[e].valid := false;
    undefine l2_held[e].page;
  endfor;
  request_port.valid := false;
  undefine request_port.id;
  undefine request_port.page;
  fill_port.valid := false;
  undefine fill_port.id;
  undefine fill_port.translation;
  strays_left := STRAY_FILLS;
  unexpected_fills := 0;
end;

-- Ownership

invariant "one entry per page"
  forall a: entry_id do forall b: entry_id do
    (a != b & live(a) & live(b)) -> entry[a].page != entry[b].page
  endforall endforall;

invariant "one request per entry lifetime"
  forall e: entry_id do
    (entry[e].state = FREE -> entry[e].requests = 0) &
    (entry[e].state = ALLOCATED -> entry[e].requests = 0) &
    ((entry[e].state = REQUESTED | entry[e].state = FILLED) -> entry[e].requests = 1)
  endforall;

-- Every waiting entry has exactly one request or fill in flight
invariant "no lost or duplicated message"
  forall e: entry_id do
    entry[e].state = REQUESTED ->
      ((request_port.valid & request_port.id = e) ? 1 : 0) +
      (l2_held[e].valid ? 1 : 0) +
      ((fill_port.valid & fill_port.id = e) ? 1 : 0) = 1
  endforall;

invariant "nothing in flight for an entry that is not waiting"
  forall e: entry_id do
    entry[e].state != REQUESTED ->
      !(request_port.valid & request_port.id = e) &
      !l2_held[e].valid &
      !(fill_port.valid & fill_port.id = e)
  endforall;

invariant "every stray fill counted"
  unexpected_fills + strays_left = STRAY_FILLS;

invariant "kept translation is the page's own"
  forall e: entry_id do
    entry[e].state = FILLED -> entry[e].translation = entry[e].page
  endforall;

-- Deadlock freedom

liveness "every entry returns to the free list"
  forall e: entry_id do entry[e].state = FREE endforall;
