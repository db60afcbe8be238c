-- SIZES

const
  IDS: 3;              -- ID 0 (0x000) and ID 1 (0x008) in bank 0, ID 2 (0x001) in bank 1
  BANKS: 2;
  ROWS: 2;
  OPENS: 2;            -- opens of each ID
  COMPLETIONS: 2;      -- ID 2 gets one completion an open, the others two
  BANK_QUEUE: 4;
  WRITE_QUEUE: 2;      -- four in the design, where three IDs never fill it
  IN_FLIGHT: 4;
  POOL: 2;
  PICK_QUEUE: 2;
  CLOSE_WAIT: 2;
  CLOSES_OUT: 4;       -- closes sent and not yet returned
  RETURN_QUEUE: 2;     -- eight in the design

type
  id_t: 0..IDS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  open_t: 0..OPENS;
  sent_t: 0..COMPLETIONS;

  row_state_t: enum { FREE, OPEN, RESPONDING };

  -- The open number stands for the OX_ID and SEQ_CNT that the open writes.
  row_rec: record
    state: row_state_t;
    open: open_t;
  end;

  completion_rec: record
    id: id_t;
    open: open_t;      -- open that the back-end answers
    stale: boolean;
    late: boolean;     -- sent after the second beat of its open
  end;

  write_kind_t: enum { W_OPEN, W_RESPONDING, W_CLOSE };

  write_rec: record
    kind: write_kind_t;
    id: id_t;
    data: row_rec;
  end;

  lookup_rec: record
    id: id_t;
    open: open_t;
    late: boolean;
    done: boolean;     -- macro read performed
    data: row_rec;
  end;

  exchange_rec: record
    id: id_t;
    open: open_t;
  end;

  close_rec: record
    id: id_t;
    written: boolean;
  end;

  receiver_state_t: enum { HELD, FIRST_BEAT, SENT };

-- STATE

var
  -- command receiver and back-end
  receiver: array [id_t] of receiver_state_t;
  opens: array [id_t] of open_t;
  sent: array [id_t] of sent_t;

  -- open port
  open_first: id_t;    -- first beat captured, second beat awaited or taken
  open_ready: exchange_rec;

  -- intake
  bank_queue: array [bank_t] of array [0..BANK_QUEUE-1] of completion_rec;
  bank_count: array [bank_t] of 0..BANK_QUEUE;
  lookup: array [0..IN_FLIGHT-1] of lookup_rec;
  lookup_count: 0..IN_FLIGHT;

  -- banks
  table: array [bank_t] of array [row_t] of row_rec;
  write_queue: array [bank_t] of array [0..WRITE_QUEUE-1] of write_rec;
  write_count: array [bank_t] of 0..WRITE_QUEUE;

  -- pool and list
  pool_reserved: 0..POOL;
  pool_used: 0..POOL;
  list: array [0..POOL-1] of exchange_rec;
  list_count: 0..POOL;

  -- frame builder
  pick: array [0..PICK_QUEUE-1] of exchange_rec;
  pick_count: 0..PICK_QUEUE;
  close_wait: array [0..CLOSE_WAIT-1] of id_t;
  close_wait_count: 0..CLOSE_WAIT;
  close_sent: array [0..CLOSES_OUT-1] of close_rec;
  close_sent_count: 0..CLOSES_OUT;
  return_queue: array [0..RETURN_QUEUE-1] of id_t;
  return_count: 0..RETURN_QUEUE;

  -- counts for the current open of each ID
  accepted: array [id_t] of 0..1;
  framed: array [id_t] of 0..1;
  returned: array [id_t] of 0..1;

-- MAPPING

function bank_of(id: id_t): bank_t;
begin
  if id = 2 then return 1; else return 0; endif;
end;

function row_of(id: id_t): row_t;
begin
  if id = 1 then return 1; else return 0; endif;
end;

function completions_of(id: id_t): sent_t;
begin
  if id = 2 then return 1; else return COMPLETIONS; endif;
end;

function lookups_to(bank: bank_t): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if i < lookup_count then
      if bank_of(lookup[i].id) = bank then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function write_room(bank: bank_t): boolean;
begin
  return WRITE_QUEUE - write_count[bank] > lookups_to(bank);
end;

function write_to_row(bank: bank_t; row: row_t): boolean;
begin
  for i: 0..WRITE_QUEUE-1 do
    if i < write_count[bank] then
      if row_of(write_queue[bank][i].id) = row then return true; endif;
    endif;
  endfor;
  return false;
end;

function in_flight(id: id_t): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if i < lookup_count then
      if lookup[i].id = id then return true; endif;
    endif;
  endfor;
  return false;
end;

function unread_lookup(bank: bank_t): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if i < lookup_count then
      if bank_of(lookup[i].id) = bank & !lookup[i].done then return true; endif;
    endif;
  endfor;
  return false;
end;

-- A bank writes its closes in order, so its close-done belongs to its oldest close not yet written.
function oldest_unwritten_close(bank: bank_t): 0..CLOSES_OUT;
begin
  for i: 0..CLOSES_OUT-1 do
    if i < close_sent_count then
      if bank_of(close_sent[i].id) = bank & !close_sent[i].written then return i; endif;
    endif;
  endfor;
  return CLOSES_OUT;
end;

function two_closes_unwritten(same_bank: boolean): boolean;
begin
  return exists i: 0..CLOSES_OUT-1 do exists j: 0..CLOSES_OUT-1 do
           i < j & j < close_sent_count
           & !close_sent[i].written & !close_sent[j].written
           & (bank_of(close_sent[i].id) = bank_of(close_sent[j].id)) = same_bank
         endexists endexists;
end;

function block_empty(): boolean;
begin
  return isundefined(open_first) & isundefined(open_ready.id)
       & forall b: bank_t do bank_count[b] = 0 & write_count[b] = 0 endforall
       & lookup_count = 0 & list_count = 0 & pick_count = 0
       & close_wait_count = 0 & close_sent_count = 0 & return_count = 0;
end;

-- QUEUE OPERATIONS

procedure push_write(bank: bank_t; kind: write_kind_t; id: id_t; data: row_rec);
begin
  assert write_count[bank] < WRITE_QUEUE "bank write queue overflow";
  write_queue[bank][write_count[bank]].kind := kind;
  write_queue[bank][write_count[bank]].id := id;
  write_queue[bank][write_count[bank]].data := data;
  write_count[bank] := write_count[bank] + 1;
end;

procedure pop_write(bank: bank_t);
begin
  for i: 0..WRITE_QUEUE-2 do
    if i + 1 < write_count[bank] then write_queue[bank][i] := write_queue[bank][i+1]; endif;
  endfor;
  undefine write_queue[bank][write_count[bank]-1];
  write_count[bank] := write_count[bank] - 1;
end;

-- IDs are returned in the order of their frames, so a written close waits for every older one.
procedure return_written_closes();
begin
  while close_sent_count > 0 & close_sent[0].written do
    assert return_count < RETURN_QUEUE "return queue overflow";
    return_queue[return_count] := close_sent[0].id;
    return_count := return_count + 1;
    for i: 0..CLOSES_OUT-2 do
      if i + 1 < close_sent_count then close_sent[i] := close_sent[i+1]; endif;
    endfor;
    undefine close_sent[close_sent_count-1];
    close_sent_count := close_sent_count - 1;
  endwhile;
end;

procedure pop_bank_queue(bank: bank_t);
begin
  for i: 0..BANK_QUEUE-2 do
    if i + 1 < bank_count[bank] then bank_queue[bank][i] := bank_queue[bank][i+1]; endif;
  endfor;
  undefine bank_queue[bank][bank_count[bank]-1];
  bank_count[bank] := bank_count[bank] - 1;
end;

procedure pop_lookup();
begin
  for i: 0..IN_FLIGHT-2 do
    if i + 1 < lookup_count then lookup[i] := lookup[i+1]; endif;
  endfor;
  undefine lookup[lookup_count-1];
  lookup_count := lookup_count - 1;
end;

-- RESET

startstate
begin
  for id: id_t do
    receiver[id] := HELD;
    opens[id] := 0;
    sent[id] := 0;
    accepted[id] := 0;
    framed[id] := 0;
    returned[id] := 0;
  endfor;
  undefine open_first;
  undefine open_ready;
  for b: bank_t do
    undefine bank_queue[b];
    bank_count[b] := 0;
    undefine write_queue[b];
    write_count[b] := 0;
    for r: row_t do
      table[b][r].state := FREE;
      undefine table[b][r].open;
    endfor;
  endfor;
  undefine lookup;
  lookup_count := 0;
  pool_reserved := 0;
  pool_used := 0;
  undefine list;
  list_count := 0;
  undefine pick;
  pick_count := 0;
  undefine close_wait;
  close_wait_count := 0;
  undefine close_sent;
  close_sent_count := 0;
  undefine return_queue;
  return_count := 0;
end;

-- COMMAND RECEIVER

ruleset id: id_t do

  rule "open first beat"
    receiver[id] = HELD & opens[id] < OPENS & isundefined(open_first)
  ==>
  begin
    open_first := id;
    receiver[id] := FIRST_BEAT;
    opens[id] := opens[id] + 1;
    sent[id] := 0;
    accepted[id] := 0;
    framed[id] := 0;
    returned[id] := 0;
  end;

end;

rule "open second beat"
  !isundefined(open_first) & receiver[open_first] = FIRST_BEAT
==>
begin
  receiver[open_first] := SENT;
end;

-- The second beat waits in the port while an assembled open waits for its write queue.
rule "open assembly"
  !isundefined(open_first) & receiver[open_first] = SENT & isundefined(open_ready.id)
==>
begin
  open_ready.id := open_first;
  open_ready.open := opens[open_first];
  undefine open_first;
end;

rule "open to write queue"
  !isundefined(open_ready.id)
  & write_room(bank_of(open_ready.id))
==>
var data: row_rec;
begin
  data.state := OPEN;
  data.open := open_ready.open;
  push_write(bank_of(open_ready.id), W_OPEN, open_ready.id, data);
  undefine open_ready;
end;

rule "take returned id"
  return_count > 0
==>
var id: id_t;
begin
  id := return_queue[0];
  assert receiver[id] = SENT "ID returned that is not open at the command receiver";
  assert returned[id] = 0 "ID returned twice for one open";
  assert framed[id] = 1 "ID returned without a frame";
  returned[id] := 1;
  receiver[id] := HELD;

  -- Mark completions of this ID still in the intake, because a lookup after the
  -- reopen would answer them for the new exchange.
  for b: bank_t do
    for i: 0..BANK_QUEUE-1 do
      if i < bank_count[b] then
        if bank_queue[b][i].id = id then bank_queue[b][i].stale := true; endif;
      endif;
    endfor;
  endfor;

  for i: 0..RETURN_QUEUE-2 do
    if i + 1 < return_count then return_queue[i] := return_queue[i+1]; endif;
  endfor;
  undefine return_queue[return_count-1];
  return_count := return_count - 1;
end;

-- BACK-END

ruleset id: id_t do

  rule "completion"
    receiver[id] != HELD & sent[id] < completions_of(id)
    & bank_count[bank_of(id)] < BANK_QUEUE
  ==>
  var bank: bank_t;
  begin
    bank := bank_of(id);
    bank_queue[bank][bank_count[bank]].id := id;
    bank_queue[bank][bank_count[bank]].open := opens[id];
    bank_queue[bank][bank_count[bank]].stale := false;
    bank_queue[bank][bank_count[bank]].late := receiver[id] = SENT;
    bank_count[bank] := bank_count[bank] + 1;
    sent[id] := sent[id] + 1;
  end;

end;

-- LOOKUP ISSUE

ruleset bank: bank_t do

  rule "issue lookup"
    bank_count[bank] > 0
    & !bank_queue[bank][0].stale
    & !in_flight(bank_queue[bank][0].id)
    & !write_to_row(bank, row_of(bank_queue[bank][0].id))
    & !(!isundefined(open_ready.id) & open_ready.id = bank_queue[bank][0].id)
    & !(!isundefined(open_first) & open_first = bank_queue[bank][0].id)
    & write_room(bank)
    & POOL - pool_used - pool_reserved > 0
    & lookup_count < IN_FLIGHT
  ==>
  begin
    lookup[lookup_count].id := bank_queue[bank][0].id;
    lookup[lookup_count].open := bank_queue[bank][0].open;
    lookup[lookup_count].late := bank_queue[bank][0].late;
    lookup[lookup_count].done := false;
    lookup_count := lookup_count + 1;
    pool_reserved := pool_reserved + 1;
    pop_bank_queue(bank);
  end;

  rule "drop stale completion"
    bank_count[bank] > 0 & bank_queue[bank][0].stale
  ==>
  begin
    cover "completion left in the intake at the return" true;
    pop_bank_queue(bank);
  end;

end;

-- BANK PORT

ruleset bank: bank_t do

  rule "bank read"
    unread_lookup(bank)
  ==>
  var found: boolean;
  begin
    found := false;
    for i: 0..IN_FLIGHT-1 do
      if !found & i < lookup_count then
        if bank_of(lookup[i].id) = bank & !lookup[i].done then
          lookup[i].data := table[bank][row_of(lookup[i].id)];
          lookup[i].done := true;
          found := true;
        endif;
      endif;
    endfor;
  end;

  rule "bank write"
    write_count[bank] > 0 & !unread_lookup(bank)
  ==>
  var id: id_t;
  var row: row_t;
  var slot: 0..CLOSES_OUT;
  begin
    id := write_queue[bank][0].id;
    row := row_of(id);
    switch write_queue[bank][0].kind
    case W_OPEN:
      assert table[bank][row].state = FREE "open write to a row that is not free";
    case W_RESPONDING:
      assert table[bank][row].state = OPEN
           & table[bank][row].open = write_queue[bank][0].data.open
             "responding write to a row that has changed since its lookup";
    case W_CLOSE:
      assert table[bank][row].state = RESPONDING "close write to a row that is not responding";
      slot := oldest_unwritten_close(bank);
      assert slot < CLOSES_OUT "close written that was not sent";
      assert close_sent[slot].id = id "close written matched to another close";
      close_sent[slot].written := true;
    endswitch;
    table[bank][row] := write_queue[bank][0].data;
    pop_write(bank);
    return_written_closes();
  end;

end;

-- LINKER

rule "linker"
  lookup_count > 0 & lookup[0].done
==>
var id: id_t;
var data: row_rec;
begin
  id := lookup[0].id;
  pool_reserved := pool_reserved - 1;
  if lookup[0].data.state = OPEN then
    assert lookup[0].data.open = lookup[0].open "completion answered for another open of its ID";
    assert accepted[id] = 0 "second completion answered for one open";
    accepted[id] := 1;
    data := lookup[0].data;
    data.state := RESPONDING;
    push_write(bank_of(id), W_RESPONDING, id, data);
    pool_used := pool_used + 1;
    list[list_count].id := id;
    list[list_count].open := lookup[0].data.open;
    list_count := list_count + 1;
  else
    assert !(lookup[0].late & lookup[0].data.state = FREE & lookup[0].open = opens[id] & accepted[id] = 0)
      "completion sent after the second beat of its open found the row free";
    cover "duplicate dropped as responding" lookup[0].data.state = RESPONDING;
    cover "completion racing its open dropped"
      lookup[0].data.state = FREE & lookup[0].open = opens[id] & receiver[id] != HELD;
  endif;
  pop_lookup();
end;

-- FRAME BUILDER

rule "pick"
  list_count > 0 & pick_count < PICK_QUEUE
==>
begin
  pick[pick_count] := list[0];
  pick_count := pick_count + 1;
  for i: 0..POOL-2 do
    if i + 1 < list_count then list[i] := list[i+1]; endif;
  endfor;
  undefine list[list_count-1];
  list_count := list_count - 1;
end;

rule "frame"
  pick_count > 0 & close_wait_count < CLOSE_WAIT
==>
var id: id_t;
begin
  id := pick[0].id;
  assert accepted[id] = 1 & framed[id] = 0 "frame without exactly one accepted completion";
  assert pick[0].open = opens[id] "frame carries the fields of another open";
  framed[id] := 1;
  pool_used := pool_used - 1;
  close_wait[close_wait_count] := id;
  close_wait_count := close_wait_count + 1;
  for i: 0..PICK_QUEUE-2 do
    if i + 1 < pick_count then pick[i] := pick[i+1]; endif;
  endfor;
  undefine pick[pick_count-1];
  pick_count := pick_count - 1;
end;

-- A close is sent only while its ID is sure of a place in the return queue.
rule "send close"
  close_wait_count > 0 & close_sent_count < CLOSES_OUT
  & return_count + close_sent_count < RETURN_QUEUE
  & write_room(bank_of(close_wait[0]))
==>
var id: id_t;
var data: row_rec;
begin
  id := close_wait[0];
  data.state := FREE;
  undefine data.open;
  push_write(bank_of(id), W_CLOSE, id, data);
  close_sent[close_sent_count].id := id;
  close_sent[close_sent_count].written := false;
  close_sent_count := close_sent_count + 1;
  for i: 0..CLOSE_WAIT-2 do
    if i + 1 < close_wait_count then close_wait[i] := close_wait[i+1]; endif;
  endfor;
  undefine close_wait[close_wait_count-1];
  close_wait_count := close_wait_count - 1;
end;

-- END OF TRAFFIC

rule "block idle"
  block_empty()
==>
begin
end;

-- PROPERTIES

invariant "returned ID has a free row"
  forall id: id_t do
    (receiver[id] = HELD & opens[id] > 0)
    -> (table[bank_of(id)][row_of(id)].state = FREE
        & !write_to_row(bank_of(id), row_of(id)))
  endforall;

invariant "ID queued for return has a free row"
  forall i: 0..RETURN_QUEUE-1 do
    i < return_count -> table[bank_of(return_queue[i])][row_of(return_queue[i])].state = FREE
  endforall;

invariant "every answer is one frame and one return"
  block_empty() ->
  forall id: id_t do accepted[id] = framed[id] & framed[id] = returned[id] endforall;

invariant "pool accounting"
  pool_used = list_count + pick_count;

liveness "every completion answered or dropped"
  block_empty();

cover "completion held by its own open"
  exists b: bank_t do
    bank_count[b] > 0
    & ((!isundefined(open_ready.id) & open_ready.id = bank_queue[b][0].id)
       | exists i: 0..WRITE_QUEUE-1 do
           i < write_count[b]
           & write_queue[b][i].kind = W_OPEN & write_queue[b][i].id = bank_queue[b][0].id
         endexists)
  endexists;

cover "lookup held by a write to its row"
  exists b: bank_t do
    bank_count[b] > 0 & write_to_row(b, row_of(bank_queue[b][0].id))
  endexists;

cover "lookup held by a lookup of its ID"
  exists b: bank_t do
    bank_count[b] > 0 & in_flight(bank_queue[b][0].id)
  endexists;

cover "late completion held by the first beat of its open"
  exists b: bank_t do
    bank_count[b] > 0 & bank_queue[b][0].late
    & !isundefined(open_first) & open_first = bank_queue[b][0].id
  endexists;

cover "lookup held by a full pool"
  exists b: bank_t do
    bank_count[b] > 0 & POOL - pool_used - pool_reserved = 0
  endexists;

cover "reopen written"
  exists id: id_t do opens[id] = OPENS & table[bank_of(id)][row_of(id)].state = OPEN endexists;

cover "every ID reopened"
  forall id: id_t do opens[id] = OPENS endforall;

cover "lookup held by the write queue"
  exists b: bank_t do bank_count[b] > 0 & !write_room(b) endexists;

cover "write queue full"
  exists b: bank_t do write_count[b] = WRITE_QUEUE endexists;

cover "close held by a full return queue"
  close_wait_count > 0 & return_count = RETURN_QUEUE;

cover "close held by a close in the banks"
  close_wait_count > 0 & close_sent_count > 0 & return_count + close_sent_count = RETURN_QUEUE;

cover "two closes outstanding in two banks"
  two_closes_unwritten(false);

cover "two closes outstanding in one bank"
  two_closes_unwritten(true);

cover "ID held by an older close in another bank"
  exists i: 0..CLOSES_OUT-1 do exists j: 0..CLOSES_OUT-1 do
    i < j & j < close_sent_count
    & !close_sent[i].written & close_sent[j].written
    & bank_of(close_sent[i].id) != bank_of(close_sent[j].id)
  endexists endexists;
