-- =============================================================================
-- ttc_protocol.m  Message protocol of ingress, root, one bank and DRAM
-- =============================================================================

-- Every front-end request goes to one leaf line L of bank 0, whose root bit
-- lies in root line R. Evictions of L and R stand for misses of other lines
-- in the same sets. The model leaves out ECC, the pipelines (each station is
-- one atomic step here), the reorder buffer and the register port.

const
  REQUESTS       : 5;
  OTHER_FORWARDS : 2;
  REQUEST_QUEUE  : 2;
  LOOKUP_QUEUE   : 2;
  CLEAR_QUEUE    : 1;
  ROOT_CLEARS    : 1;
  DRAM_QUEUE     : 2;
  HISTORY        : 2;
  SEQUENCES      : 8;
  ROOT_PLACES    : 2;
  BANK_PLACES    : 2;

  -- model variants, all false for the plan as fixed
  CLEAR_IGNORES_ROOT_MISS : false;
  CLEAR_IGNORES_HISTORY   : false;
  CLEAR_IGNORES_REACH     : false;
  DRAM_UNORDERED          : false;

type
  Value    : 0..1;
  Ticket   : 0..REQUESTS-1;
  Sequence : 0..SEQUENCES-1;
  Kind     : enum { READ, WRITE };

  Request : record
    kind   : Kind;
    value  : Value;
    ticket : Ticket;
  end;

  Lookup : record
    other     : boolean;
    request   : Request;
    zero_fill : boolean;
    sequence  : Sequence;
  end;

  DramOp : record
    write : boolean;
    value : Value;
  end;

  EntryState : enum { FREE, WAITING, REPLAYING };

var
  -- ---------------------------------------------------------------------------
  -- Front end
  -- ---------------------------------------------------------------------------
  issued           : 0..REQUESTS;
  golden           : Value;
  expected         : array [Ticket] of Value;
  answered         : array [Ticket] of boolean;
  request_queue    : array [0..REQUEST_QUEUE-1] of Request;
  request_count    : 0..REQUEST_QUEUE;

  -- ---------------------------------------------------------------------------
  -- Root
  -- ---------------------------------------------------------------------------
  root_present     : boolean;
  root_bit         : Value;
  root_dirty       : boolean;
  root_entry       : EntryState;
  root_places      : array [0..ROOT_PLACES-1] of Request;
  root_joined      : 0..ROOT_PLACES;
  forward_seq      : Sequence;
  others_sent      : 0..OTHER_FORWARDS;
  history          : array [0..HISTORY-1] of boolean;

  -- ---------------------------------------------------------------------------
  -- Crossbar queues
  -- ---------------------------------------------------------------------------
  lookup_queue     : array [0..LOOKUP_QUEUE-1] of Lookup;
  lookup_count     : 0..LOOKUP_QUEUE;
  bank_clears      : array [0..CLEAR_QUEUE-1] of Sequence;
  bank_clear_count : 0..CLEAR_QUEUE;
  clear_queue      : array [0..ROOT_CLEARS-1] of Sequence;
  clear_count      : 0..ROOT_CLEARS;

  -- ---------------------------------------------------------------------------
  -- Bank
  -- ---------------------------------------------------------------------------
  leaf_valid       : boolean;
  leaf_value       : Value;
  leaf_dirty       : boolean;
  leaf_entry       : EntryState;
  leaf_places      : array [0..BANK_PLACES-1] of Request;
  leaf_joined      : 0..BANK_PLACES;
  last_sequence    : Sequence;

  -- ---------------------------------------------------------------------------
  -- DRAM port and DRAM
  -- ---------------------------------------------------------------------------
  root_dram        : array [0..DRAM_QUEUE-1] of DramOp;
  root_dram_count  : 0..DRAM_QUEUE;
  leaf_dram        : array [0..DRAM_QUEUE-1] of DramOp;
  leaf_dram_count  : 0..DRAM_QUEUE;
  root_fill        : Value;
  root_fill_full   : boolean;
  leaf_fill        : Value;
  leaf_fill_full   : boolean;
  root_table       : Value;
  leaf_table       : Value;

-- =============================================================================
-- Responses
-- =============================================================================

procedure answer_read(ticket : Ticket; value : Value);
begin
  assert !answered[ticket] "read answered twice";
  assert !isundefined(expected[ticket]) "read response to a write ticket";
  assert expected[ticket] = value "read returned tags other than the last earlier write";
  answered[ticket] := true;
  undefine expected[ticket];
end;

procedure answer_write(ticket : Ticket);
begin
  assert !answered[ticket] "write acknowledged twice";
  assert isundefined(expected[ticket]) "write acknowledge to a read ticket";
  answered[ticket] := true;
end;

-- =============================================================================
-- Root
-- =============================================================================

function sequence_after(sequence : Sequence) : Sequence;
begin
  return (sequence + 1) % SEQUENCES;
end;

function is_set_write(request : Request) : boolean;
begin
  return request.kind = WRITE & request.value != 0;
end;

function root_needs_forward(request : Request) : boolean;
begin
  return root_bit = 1 | is_set_write(request);
end;

procedure forward(other : boolean; request : Request; zero_fill : boolean);
var
  lookup : Lookup;
begin
  assert lookup_count < LOOKUP_QUEUE "forward without a lookup credit";
  forward_seq := sequence_after(forward_seq);
  for i := HISTORY-1 to 1 by -1 do
    history[i] := history[i-1];
  end;
  history[0] := !other & is_set_write(request);

  lookup.other := other;
  if other then
    undefine lookup.request;
  else
    lookup.request := request;
  end;
  lookup.zero_fill := zero_fill;
  lookup.sequence := forward_seq;
  lookup_queue[lookup_count] := lookup;
  lookup_count := lookup_count + 1;
end;

-- decision station: the root line is present and its entry idle or replaying
procedure root_decide(request : Request);
begin
  if root_bit = 1 then
    forward(false, request, false);
  elsif request.kind = READ then
    answer_read(request.ticket, 0);
  elsif request.value = 0 then
    answer_write(request.ticket);
  else
    root_bit := 1;
    root_dirty := true;
    forward(false, request, true);
  end;
end;

procedure root_dram_push(write : boolean; value : Value);
begin
  assert root_dram_count < DRAM_QUEUE "root DRAM request without a credit";
  root_dram[root_dram_count].write := write;
  if write then
    root_dram[root_dram_count].value := value;
  else
    undefine root_dram[root_dram_count].value;
  end;
  root_dram_count := root_dram_count + 1;
end;

procedure leaf_dram_push(write : boolean; value : Value);
begin
  assert leaf_dram_count < DRAM_QUEUE "bank DRAM request without a credit";
  leaf_dram[leaf_dram_count].write := write;
  if write then
    leaf_dram[leaf_dram_count].value := value;
  else
    undefine leaf_dram[leaf_dram_count].value;
  end;
  leaf_dram_count := leaf_dram_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_QUEUE-2 do
    request_queue[i] := request_queue[i+1];
  end;
  undefine request_queue[REQUEST_QUEUE-1];
  request_count := request_count - 1;
end;

procedure pop_clear();
begin
  for i := 0 to ROOT_CLEARS-1 do
    if i < ROOT_CLEARS-1 then
      clear_queue[i] := clear_queue[i+1];
    end;
  end;
  undefine clear_queue[ROOT_CLEARS-1];
  clear_count := clear_count - 1;
end;

procedure pop_bank_clear();
begin
  for i := 0 to CLEAR_QUEUE-1 do
    if i < CLEAR_QUEUE-1 then
      bank_clears[i] := bank_clears[i+1];
    end;
  end;
  undefine bank_clears[CLEAR_QUEUE-1];
  bank_clear_count := bank_clear_count - 1;
end;

procedure pop_lookup();
begin
  for i := 0 to LOOKUP_QUEUE-2 do
    lookup_queue[i] := lookup_queue[i+1];
  end;
  undefine lookup_queue[LOOKUP_QUEUE-1];
  lookup_count := lookup_count - 1;
end;

-- clear decision
function clear_allowed(sequence : Sequence) : boolean;
var
  distance : 0..SEQUENCES-1;
begin
  if !root_present then
    return false;
  end;
  if root_entry != FREE & !CLEAR_IGNORES_ROOT_MISS then
    return false;
  end;
  if CLEAR_IGNORES_HISTORY then
    return true;
  end;
  distance := (forward_seq + SEQUENCES - sequence) % SEQUENCES;
  if distance > HISTORY & !CLEAR_IGNORES_REACH then
    return false;
  end;
  for i := 0 to HISTORY-1 do
    if i < distance & history[i] then
      return false;
    end;
  end;
  return true;
end;

-- =============================================================================
-- Bank
-- =============================================================================

procedure leaf_access(request : Request; acknowledge : boolean);
begin
  assert leaf_valid "bank access to a line that is not cached";
  if request.kind = READ then
    answer_read(request.ticket, leaf_value);
  else
    leaf_value := request.value;
    leaf_dirty := true;
    if acknowledge then
      answer_write(request.ticket);
    end;
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

-- The leaf table in DRAM starts with any contents. Software clears the root
-- table, so every root bit starts at 0.
ruleset initial : Value do
startstate "reset"
  issued := 0;
  golden := 0;
  for t : Ticket do
    undefine expected[t];
    answered[t] := false;
  end;
  undefine request_queue;
  request_count := 0;

  root_present := false;
  undefine root_bit;
  root_dirty := false;
  root_entry := FREE;
  undefine root_places;
  root_joined := 0;
  forward_seq := 0;
  others_sent := 0;
  for i := 0 to HISTORY-1 do
    history[i] := false;
  end;

  undefine lookup_queue;
  lookup_count := 0;
  undefine bank_clears;
  bank_clear_count := 0;
  undefine clear_queue;
  clear_count := 0;

  leaf_valid := false;
  undefine leaf_value;
  leaf_dirty := false;
  leaf_entry := FREE;
  undefine leaf_places;
  leaf_joined := 0;
  last_sequence := 0;

  undefine root_dram;
  root_dram_count := 0;
  undefine leaf_dram;
  leaf_dram_count := 0;
  undefine root_fill;
  root_fill_full := false;
  undefine leaf_fill;
  leaf_fill_full := false;
  root_table := 0;
  leaf_table := initial;
end;
end;

-- =============================================================================
-- Front end
-- =============================================================================

ruleset kind : Kind; value : Value do
rule "front end issues a request"
  issued < REQUESTS & request_count < REQUEST_QUEUE &
  (kind = WRITE | value = 0)
==>
var
  request : Request;
begin
  request.kind := kind;
  request.ticket := issued;
  if kind = WRITE then
    request.value := value;
    golden := value;
  else
    undefine request.value;
    expected[issued] := golden;
  end;
  request_queue[request_count] := request;
  request_count := request_count + 1;
  issued := issued + 1;
end;
end;

-- =============================================================================
-- Root rules
-- =============================================================================

-- Clears take the root pipeline ahead of requests.
rule "root decides a clear"
  clear_count > 0
==>
begin
  if clear_allowed(clear_queue[0]) then
    root_bit := 0;
    root_dirty := true;
  end;
  pop_clear();
end;

rule "root takes a request"
  clear_count = 0 & request_count > 0
==>
var
  request : Request;
begin
  request := request_queue[0];
  if root_entry != FREE then
    if root_joined < ROOT_PLACES then
      root_places[root_joined] := request;
      root_joined := root_joined + 1;
      pop_request();
    end;
  elsif root_present then
    if !root_needs_forward(request) | lookup_count < LOOKUP_QUEUE then
      root_decide(request);
      pop_request();
    end;
  elsif root_dram_count < DRAM_QUEUE then
    root_entry := WAITING;
    root_places[0] := request;
    root_joined := 1;
    root_dram_push(false, 0);
    pop_request();
  end;
end;

rule "root replays a joined request"
  clear_count = 0 & root_entry = REPLAYING &
  (!root_needs_forward(root_places[0]) | lookup_count < LOOKUP_QUEUE)
==>
begin
  root_decide(root_places[0]);
  for i := 0 to ROOT_PLACES-2 do
    root_places[i] := root_places[i+1];
  end;
  undefine root_places[ROOT_PLACES-1];
  root_joined := root_joined - 1;
  if root_joined = 0 then
    root_entry := FREE;
  end;
end;

rule "root installs a fill"
  root_fill_full
==>
begin
  assert root_entry = WAITING "root fill without a waiting miss entry";
  assert !root_present "root fill of a line already cached";
  root_present := true;
  root_bit := root_fill;
  root_dirty := false;
  root_entry := REPLAYING;
  undefine root_fill;
  root_fill_full := false;
end;

rule "root evicts its line"
  root_present & root_entry = FREE &
  (!root_dirty | root_dram_count < DRAM_QUEUE)
==>
begin
  if root_dirty then
    root_dram_push(true, root_bit);
  end;
  root_present := false;
  undefine root_bit;
  root_dirty := false;
end;

rule "root forwards another line to the bank"
  others_sent < OTHER_FORWARDS & clear_count = 0 & lookup_count < LOOKUP_QUEUE
==>
var
  none : Request;
begin
  undefine none;
  forward(true, none, false);
  others_sent := others_sent + 1;
end;

-- =============================================================================
-- Bank rules
-- =============================================================================

rule "bank orders a lookup"
  lookup_count > 0
==>
var
  lookup : Lookup;
  done   : boolean;
begin
  lookup := lookup_queue[0];
  done := true;
  if lookup.other then
    last_sequence := lookup.sequence;
  elsif leaf_entry != FREE then
    if leaf_joined < BANK_PLACES then
      leaf_places[leaf_joined] := lookup.request;
      leaf_joined := leaf_joined + 1;
      if lookup.request.kind = WRITE then
        answer_write(lookup.request.ticket);
      end;
      last_sequence := lookup.sequence;
    else
      done := false;
    end;
  elsif leaf_valid then
    if lookup.zero_fill then
      assert leaf_value = 0 "zero_fill lookup finds set tags in the bank";
    end;
    leaf_access(lookup.request, true);
    last_sequence := lookup.sequence;
  elsif lookup.zero_fill then
    leaf_valid := true;
    leaf_value := 0;
    leaf_dirty := false;
    leaf_access(lookup.request, true);
    last_sequence := lookup.sequence;
  elsif leaf_dram_count < DRAM_QUEUE then
    leaf_entry := WAITING;
    leaf_places[0] := lookup.request;
    leaf_joined := 1;
    leaf_dram_push(false, 0);
    if lookup.request.kind = WRITE then
      answer_write(lookup.request.ticket);
    end;
    last_sequence := lookup.sequence;
  else
    done := false;
  end;
  if done then
    pop_lookup();
  end;
end;

rule "bank installs a fill"
  leaf_fill_full
==>
begin
  assert leaf_entry = WAITING "bank fill without a waiting miss entry";
  assert !leaf_valid "bank fill of a line already cached";
  leaf_valid := true;
  leaf_value := leaf_fill;
  leaf_dirty := false;
  leaf_entry := REPLAYING;
  undefine leaf_fill;
  leaf_fill_full := false;

  -- a read that allocated is answered by the install
  if leaf_places[0].kind = READ then
    leaf_access(leaf_places[0], false);
    for i := 0 to BANK_PLACES-2 do
      leaf_places[i] := leaf_places[i+1];
    end;
    undefine leaf_places[BANK_PLACES-1];
    leaf_joined := leaf_joined - 1;
    if leaf_joined = 0 then
      leaf_entry := FREE;
    end;
  end;
end;

rule "bank replays a joined request"
  leaf_entry = REPLAYING
==>
begin
  leaf_access(leaf_places[0], false);
  for i := 0 to BANK_PLACES-2 do
    leaf_places[i] := leaf_places[i+1];
  end;
  undefine leaf_places[BANK_PLACES-1];
  leaf_joined := leaf_joined - 1;
  if leaf_joined = 0 then
    leaf_entry := FREE;
  end;
end;

-- A clear that finds the bank's clear queue full is dropped.
rule "bank evicts its line"
  leaf_valid & leaf_entry = FREE &
  (!leaf_dirty | leaf_dram_count < DRAM_QUEUE)
==>
begin
  if leaf_dirty then
    leaf_dram_push(true, leaf_value);
  end;
  if leaf_value = 0 & bank_clear_count < CLEAR_QUEUE then
    bank_clears[bank_clear_count] := last_sequence;
    bank_clear_count := bank_clear_count + 1;
  end;
  leaf_valid := false;
  undefine leaf_value;
  leaf_dirty := false;
end;

rule "crossbar moves a clear to the root"
  bank_clear_count > 0 & clear_count < ROOT_CLEARS
==>
begin
  clear_queue[clear_count] := bank_clears[0];
  clear_count := clear_count + 1;
  pop_bank_clear();
end;

-- =============================================================================
-- DRAM
-- =============================================================================

-- Each cache's requests are performed in order, and a fill waits for a free
-- fill buffer.
rule "DRAM performs a root request"
  root_dram_count > 0 & (root_dram[0].write | !root_fill_full)
==>
begin
  if root_dram[0].write then
    root_table := root_dram[0].value;
  else
    root_fill := root_table;
    root_fill_full := true;
  end;
  for i := 0 to DRAM_QUEUE-2 do
    root_dram[i] := root_dram[i+1];
  end;
  undefine root_dram[DRAM_QUEUE-1];
  root_dram_count := root_dram_count - 1;
end;

rule "DRAM performs a bank request"
  leaf_dram_count > 0 & (leaf_dram[0].write | !leaf_fill_full)
==>
begin
  if leaf_dram[0].write then
    leaf_table := leaf_dram[0].value;
  else
    leaf_fill := leaf_table;
    leaf_fill_full := true;
  end;
  for i := 0 to DRAM_QUEUE-2 do
    leaf_dram[i] := leaf_dram[i+1];
  end;
  undefine leaf_dram[DRAM_QUEUE-1];
  leaf_dram_count := leaf_dram_count - 1;
end;

-- A scheduler that reorders requests to one address lets a refill overtake
-- the write-back ahead of it.
rule "DRAM performs a later bank request first"
  DRAM_UNORDERED & leaf_dram_count = 2 & (leaf_dram[1].write | !leaf_fill_full)
==>
begin
  if leaf_dram[1].write then
    leaf_table := leaf_dram[1].value;
  else
    leaf_fill := leaf_table;
    leaf_fill_full := true;
  end;
  undefine leaf_dram[1];
  leaf_dram_count := 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function lookup_set_write_queued() : boolean;
begin
  for i := 0 to LOOKUP_QUEUE-1 do
    if i < lookup_count & !lookup_queue[i].other then
      if is_set_write(lookup_queue[i].request) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "a root bit of 0 means the leaf line holds no set tag"
  (root_present & root_entry = FREE & root_bit = 0) ->
    ((!leaf_valid | leaf_value = 0) & !lookup_set_write_queued());

invariant "one copy of the leaf line"
  !(leaf_valid & leaf_entry = WAITING);

invariant "one copy of the root line"
  !(root_present & root_entry = WAITING);

liveness "every request is answered"
  issued = REQUESTS & forall t : Ticket do answered[t] end;
