-- Swap message model
--
-- Size: two logical and two physical regions of two lines each, one line
-- a chunk, two host requests of any kind, and up to two swaps of the same
-- pair (out and back). Each line holds one data token, unique per line at
-- the start and per host write after it.
--
-- Each rule is one message: a request reaching the channel, its write
-- data, its placement in the issue order (lookup and overlay in one step),
-- a command reaching the media, read data coming back, read data leaving
-- the host port, and the sequencer's steps. The lookup pipeline itself is
-- covered cycle by cycle in lookup_pipeline.m.
--
-- Left out: configuration accesses, counters, hot and cold trackers (a
-- swap may start at any time), reset, and command timing on the media
-- port (the media executes commands in the order it receives them).

const
  REGIONS: 2;
  CHUNKS: 2;
  REQUESTS: 2;
  SWAPS: 2;
  LIST_SIZE: 3;
  RETURN_SIZE: 4;
  TOKENS: 6;

  -- host commands placed after a chunk marker may issue before the chunk
  -- finishes; false makes them wait behind it
  OVERTAKE: true;

type
  region_t: 0..REGIONS - 1;
  offset_t: 0..CHUNKS - 1;
  request_t: 0..REQUESTS - 1;
  token_t: 0..TOKENS;
  sequence_t: 0..REQUESTS + SWAPS * CHUNKS;
  list_index_t: 0..LIST_SIZE - 1;
  list_count_t: 0..LIST_SIZE;
  return_index_t: 0..RETURN_SIZE - 1;
  return_count_t: 0..RETURN_SIZE;
  slot_t: 0..1;

  operation_t: enum { READ, WRITE };
  request_state_t: enum { UNSENT, WAITING, PLACED, ISSUED, LANDED, DONE };
  entry_kind_t: enum { HOST, MARKER };
  destination_t: enum { TO_HOST, TO_COPY };
  swap_phase_t: enum { IDLE, PLACE, WAIT, READING, WRITING };

  request_r: record
    state: request_state_t;
    operation: operation_t;
    region: region_t;
    offset: offset_t;
    data_ready: boolean;
    physical: region_t;
    expected: token_t;
    value: token_t;
    sequence: sequence_t;
  end;

  entry_r: record
    kind: entry_kind_t;
    request: request_t;
  end;

  return_r: record
    destination: destination_t;
    request: request_t;
    slot: slot_t;
    value: token_t;
  end;

var
  requests: array[request_t] of request_r;
  sent: 0..REQUESTS;
  placed: 0..REQUESTS;

  issue_list: array[list_index_t] of entry_r;
  list_count: list_count_t;

  media: array[region_t] of array[offset_t] of token_t;
  returns: array[return_index_t] of return_r;
  return_count: return_count_t;

  table: array[region_t] of region_t;
  phase: swap_phase_t;
  swap_a: region_t;
  swap_b: region_t;
  swap_pa: region_t;
  swap_pb: region_t;
  chunk: offset_t;
  reads_issued: 0..2;
  writes_issued: 0..2;
  copy_full: array[slot_t] of boolean;
  copy_data: array[slot_t] of token_t;
  swaps_done: 0..SWAPS;

  -- ghost state for the properties
  shadow: array[region_t] of array[offset_t] of token_t;
  owned: array[region_t] of array[offset_t] of boolean;
  next_sequence: sequence_t;
  marker_sequence: sequence_t;
  last_host_issued: sequence_t;

-- helpers
function initial_token(physical: region_t; offset: offset_t): token_t;
begin
  return 1 + physical * CHUNKS + offset;
end;

function write_token(request: request_t): token_t;
begin
  return 1 + REGIONS * CHUNKS + request;
end;

function marker_placed(): boolean;
begin
  return phase = WAIT | phase = READING | phase = WRITING;
end;

function in_swap(region: region_t): boolean;
begin
  return phase != IDLE & (region = swap_a | region = swap_b);
end;

-- a request inside the active chunk is held at the overlay stage
function held(region: region_t; offset: offset_t): boolean;
begin
  return in_swap(region) & marker_placed() & offset = chunk;
end;

-- overlay: chunks below the pointer have moved
function location(region: region_t; offset: offset_t): region_t;
begin
  if in_swap(region) & offset < chunk then
    if region = swap_a then return swap_pb; else return swap_pa; end;
  end;
  return table[region];
end;

procedure append_entry(kind: entry_kind_t; request: request_t);
begin
  assert list_count < LIST_SIZE "issue list overflow";
  issue_list[list_count].kind := kind;
  if kind = HOST then
    issue_list[list_count].request := request;
  else
    undefine issue_list[list_count].request;
  end;
  list_count := list_count + 1;
end;

procedure remove_entry(index: list_index_t);
begin
  for k: list_index_t do
    if k >= index & k + 1 < list_count then
      issue_list[k] := issue_list[k + 1];
    end;
  end;
  list_count := list_count - 1;
  undefine issue_list[list_count];
end;

procedure push_return(destination: destination_t; request: request_t; slot: slot_t; value: token_t);
begin
  assert return_count < RETURN_SIZE "read return overflow";
  returns[return_count].destination := destination;
  returns[return_count].value := value;
  if destination = TO_HOST then
    returns[return_count].request := request;
    undefine returns[return_count].slot;
  else
    returns[return_count].slot := slot;
    undefine returns[return_count].request;
  end;
  return_count := return_count + 1;
end;

-- the first host entry in the list, or LIST_SIZE if none
function first_host(): list_count_t;
begin
  for k: list_index_t do
    if k < list_count then
      if issue_list[k].kind = HOST then return k; end;
    end;
  end;
  return LIST_SIZE;
end;

function marker_before(index: list_index_t): boolean;
begin
  for k: list_index_t do
    if k < index & issue_list[k].kind = MARKER then return true; end;
  end;
  return false;
end;

function all_finished(): boolean;
begin
  return sent = REQUESTS
       & (forall r: request_t do requests[r].state = DONE end)
       & phase = IDLE;
end;

startstate
begin
  for r: request_t do
    requests[r].state := UNSENT;
    undefine requests[r].operation;
    undefine requests[r].region;
    undefine requests[r].offset;
    undefine requests[r].data_ready;
    undefine requests[r].physical;
    undefine requests[r].expected;
    undefine requests[r].value;
    undefine requests[r].sequence;
  end;
  sent := 0;
  placed := 0;

  undefine issue_list;
  list_count := 0;

  for p: region_t do
    for o: offset_t do
      media[p][o] := initial_token(p, o);
      shadow[p][o] := initial_token(p, o);
      owned[p][o] := false;
    end;
    table[p] := p;
  end;
  undefine returns;
  return_count := 0;

  phase := IDLE;
  undefine swap_a;
  undefine swap_b;
  undefine swap_pa;
  undefine swap_pb;
  undefine chunk;
  undefine reads_issued;
  undefine writes_issued;
  for s: slot_t do
    copy_full[s] := false;
    undefine copy_data[s];
  end;
  swaps_done := 0;

  next_sequence := 0;
  undefine marker_sequence;
  last_host_issued := 0;
end;

-- host sends a request to the channel
ruleset operation: operation_t; region: region_t; offset: offset_t do
  rule "host sends request"
    sent < REQUESTS
  ==>
  begin
    alias request: requests[sent] do
      request.state := WAITING;
      request.operation := operation;
      request.region := region;
      request.offset := offset;
      if operation = WRITE then
        request.data_ready := false;
      end;
    end;
    sent := sent + 1;
  end;
end;

-- write data reaches the request's queue entry, never before the request
ruleset r: request_t do
  rule "write data arrives"
    requests[r].state != UNSENT & requests[r].operation = WRITE & !requests[r].data_ready
  ==>
  begin
    requests[r].data_ready := true;
  end;
end;

-- oldest waiting request takes its issue place
rule "request takes issue place"
  placed < sent & !held(requests[placed].region, requests[placed].offset)
==>
begin
  alias request: requests[placed] do
    assert request.state = WAITING "placement of a request that is not waiting";
    request.physical := location(request.region, request.offset);
    request.sequence := next_sequence;
    next_sequence := next_sequence + 1;
    if request.operation = WRITE then
      shadow[request.region][request.offset] := write_token(placed);
    else
      request.expected := shadow[request.region][request.offset];
    end;
    request.state := PLACED;
  end;
  append_entry(HOST, placed);
  placed := placed + 1;
end;

function host_can_issue(): boolean;
var
  index: list_count_t;
begin
  index := first_host();
  if index = LIST_SIZE then return false; end;
  alias request: requests[issue_list[index].request] do
    if request.operation = WRITE & !request.data_ready then return false; end;
  end;
  return OVERTAKE | !marker_before(index);
end;

-- next host command goes to the media
rule "host command issues"
  host_can_issue()
==>
var
  index: list_index_t;
  r: request_t;
begin
  index := first_host();
  r := issue_list[index].request;
  alias request: requests[r] do
    assert request.state = PLACED "host command issued twice";
    assert request.sequence >= last_host_issued "host commands out of issue order";
    assert !owned[request.physical][request.offset] "host command on a line the sequencer owns";
    last_host_issued := request.sequence;

    if request.operation = WRITE then
      media[request.physical][request.offset] := write_token(r);
      request.state := DONE;
    else
      push_return(TO_HOST, r, 0, media[request.physical][request.offset]);
      request.state := ISSUED;
    end;
  end;
  remove_entry(index);
end;

-- media read data comes back in command order
rule "read data returns"
  return_count > 0
==>
var
  message: return_r;
begin
  message := returns[0];
  for k: return_index_t do
    if k + 1 < return_count then returns[k] := returns[k + 1]; end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];

  switch message.destination
  case TO_HOST:
    if requests[message.request].state != ISSUED | requests[message.request].operation != READ then
      error "read data for a request that expects none";
    end;
    requests[message.request].value := message.value;
    requests[message.request].state := LANDED;
  case TO_COPY:
    if phase != READING & phase != WRITING then
      error "copy data outside a chunk";
    end;
    if copy_full[message.slot] then
      error "copy data into a full copy buffer slot";
    end;
    copy_full[message.slot] := true;
    copy_data[message.slot] := message.value;
  end;
end;

-- read data leaves the host port in request order
ruleset r: request_t do
  rule "read data to host"
    requests[r].state = LANDED
    & (forall k: request_t do k < r -> (requests[k].operation = WRITE | requests[k].state = DONE) end)
  ==>
  begin
    assert requests[r].value = requests[r].expected "host read returned stale data";
    requests[r].state := DONE;
  end;
end;

-- sequencer starts a swap of the pair
ruleset a: region_t do
  rule "swap starts"
    phase = IDLE & swaps_done < SWAPS
  ==>
  begin
    swap_a := a;
    swap_b := 1 - a;
    swap_pa := table[a];
    swap_pb := table[1 - a];
    chunk := 0;
    phase := PLACE;
  end;
end;

-- chunk becomes active and takes an issue place
rule "chunk marker takes issue place"
  phase = PLACE
==>
begin
  append_entry(MARKER, 0);
  marker_sequence := next_sequence;
  next_sequence := next_sequence + 1;
  phase := WAIT;
end;

-- chunk reads start once every earlier host command has issued
rule "chunk reaches list head"
  phase = WAIT & issue_list[0].kind = MARKER
==>
begin
  for r: request_t do
    if r < placed & requests[r].sequence < marker_sequence then
      assert requests[r].state != PLACED "chunk read ahead of an earlier host command";
    end;
  end;
  reads_issued := 0;
  phase := READING;
end;

rule "chunk read issues"
  phase = READING & reads_issued < 2
==>
var
  physical: region_t;
begin
  if reads_issued = 0 then physical := swap_pa; else physical := swap_pb; end;
  owned[physical][chunk] := true;
  push_return(TO_COPY, 0, reads_issued, media[physical][chunk]);
  reads_issued := reads_issued + 1;
  if reads_issued = 2 then
    writes_issued := 0;
    phase := WRITING;
  end;
end;

-- crossed write of one copy buffer slot
ruleset s: slot_t do
  rule "chunk write issues"
    phase = WRITING & copy_full[s]
  ==>
  var
    physical: region_t;
  begin
    if s = 0 then physical := swap_pb; else physical := swap_pa; end;
    assert owned[physical][chunk] "sequencer wrote a line it does not own";
    media[physical][chunk] := copy_data[s];
    owned[physical][chunk] := false;
    copy_full[s] := false;
    undefine copy_data[s];
    writes_issued := writes_issued + 1;

    -- last crossed write: chunk done
    if writes_issued = 2 then
      assert issue_list[0].kind = MARKER "chunk done without its marker at the head";
      remove_entry(0);
      undefine reads_issued;
      undefine writes_issued;
      undefine marker_sequence;
      if chunk < CHUNKS - 1 then
        chunk := chunk + 1;
        phase := PLACE;
      else
        table[swap_a] := swap_pb;
        table[swap_b] := swap_pa;
        swaps_done := swaps_done + 1;
        phase := IDLE;
        undefine swap_a;
        undefine swap_b;
        undefine swap_pa;
        undefine swap_pb;
        undefine chunk;
      end;
    end;
  end;
end;

rule "finished"
  all_finished()
==>
begin
end;

-- every logical line holds its last host write once all is done
invariant "data at rest"
  all_finished() ->
    forall l: region_t do forall o: offset_t do
      media[table[l]][o] = shadow[l][o]
    end end;

invariant "table is a permutation"
  table[0] != table[1];

liveness "every request and swap finishes"
  all_finished();
