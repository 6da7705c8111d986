-- Lookup pipeline model
--
-- One firing of rule "clock" is one clk_core cycle of a channel's control
-- block, and its parameters are the inputs of that cycle: a request into
-- S3, a swap write issued by the datapath (the second of a chunk is also
-- chunk_done), a step of the sequencer (its decision with the hot region,
-- or the table sweep reaching the cold entry, which may take any number
-- of cycles), and whether a chunk marker or a lookup takes S5 when both
-- want it.
--
-- Size: two logical and two physical regions with both table entries in
-- one table word and both counters in one counter word, two chunks of one
-- line, two requests and two swaps. A request is a host read or write, a
-- table read or write, or a swap_enable write, which the top applies to
-- the cfg_swap_enable port.
--
-- A request reads the table word as it moves from S3 to S4, is resolved
-- against the overlay in S4 and takes its issue place in S5. A table write
-- checks its refusal and writes its word in S5, and later lookups wait
-- until it has left S5. The sequencer reads and writes the table only in
-- cycles that the pipeline leaves free. A counter increment reads its
-- word, adds in the next cycle with forwarding from the write in flight,
-- and writes in the cycle after that.
--
-- Four rules are not in the plan. Setting a constant false gives the
-- counterexample that made its rule necessary:
--   ACTIVE_FROM_DECISION  a swap is active (refusals, swap_state) from its
--                         decision, through the table sweep
--   ACTIVE_UNTIL_DRAINED  and stays active until its overlay is removed,
--                         after the last table write
--   GLOBAL_WRITE_ORDER    a swap_enable write waits until every earlier
--                         request has taken its issue place
--   COUNTER_QUEUE         increments wait in a pending count per region,
--                         and a bank starts a read only in a cycle in
--                         which it does not write
--
-- Left out: counter configuration accesses, the cold sweep and
-- renormalization, the hot tracker (a decision may come in any cycle with
-- swap_enable set), status registers, and everything after placement,
-- which swap_messages.m covers.

const
  REGIONS: 2;
  CHUNKS: 2;
  REQUESTS: 2;
  SWAPS: 2;
  COUNT_MAX: 7;
  PENDING_MAX: 4;

  ACTIVE_FROM_DECISION: true;
  ACTIVE_UNTIL_DRAINED: true;
  GLOBAL_WRITE_ORDER: true;
  COUNTER_QUEUE: true;

type
  region_t: 0..REGIONS - 1;
  offset_t: 0..CHUNKS - 1;
  chunk_count_t: 0..CHUNKS;
  request_count_t: 0..REQUESTS;
  request_index_t: 0..REQUESTS - 1;
  count_t: 0..COUNT_MAX;
  pending_t: 0..PENDING_MAX;
  bit_t: 0..1;
  choice_t: 0..16;

  kind_t: enum { READ, WRITE, TABLE_READ, TABLE_WRITE, ENABLE_WRITE };
  stage5_t: enum { EMPTY, HOST, MARKER, CONFIG };
  phase_t: enum { IDLE, SWEEP, SWEEP_DATA, PLACE, RUN,
                  UPDATE_READ_A, UPDATE_WRITE_A, UPDATE_READ_B, UPDATE_WRITE_B, DRAIN };

  word_t: array[region_t] of region_t;
  counter_word_t: array[region_t] of count_t;

  request_r: record
    kind: kind_t;
    region: region_t;
    offset: offset_t;
    value: region_t;
    sequence: request_index_t;
    enable_order: bit_t;
  end;

var
  -- top
  cfg_enable: bit_t;
  sent: request_count_t;
  entered: request_count_t;

  -- pipeline
  pending: array[request_index_t] of request_r;
  pending_count: request_count_t;
  s4_valid: boolean;
  s4: request_r;
  s4_word: word_t;
  s4_epoch: boolean;
  s5_kind: stage5_t;
  s5: request_r;
  s5_physical: region_t;
  s5_word: word_t;

  -- table macro
  table_word: word_t;

  -- sequencer
  phase: phase_t;
  swap_a: region_t;
  swap_b: region_t;
  swap_pa: region_t;
  swap_pb: region_t;
  chunk: offset_t;
  first_write_done: boolean;
  sequencer_word: word_t;
  epoch: boolean;
  swaps_done: 0..SWAPS;

  -- counter bank
  counter_word: counter_word_t;
  add_valid: boolean;
  add_region: region_t;
  add_amount: pending_t;
  add_word: counter_word_t;
  write_valid: boolean;
  write_word: counter_word_t;
  increments: array[region_t] of pending_t;

  -- ghost state for the properties
  ghost_enable: bit_t;
  ghost_table: word_t;
  ghost_count: counter_word_t;
  ghost_copying: boolean;
  ghost_done: chunk_count_t;
  ghost_marked: boolean;
  placed: request_count_t;

-- request choices: 0 none, then reads, writes, table writes, table reads, enable writes
function choice_kind(choice: choice_t): kind_t;
begin
  if choice <= 4 then return READ; end;
  if choice <= 8 then return WRITE; end;
  if choice <= 12 then return TABLE_WRITE; end;
  if choice <= 14 then return TABLE_READ; end;
  return ENABLE_WRITE;
end;

function choice_region(choice: choice_t): region_t;
begin
  if choice <= 4 then return (choice - 1) / 2; end;
  if choice <= 8 then return (choice - 5) / 2; end;
  if choice <= 12 then return (choice - 9) / 2; end;
  if choice <= 14 then return choice - 13; end;
  return 0;
end;

function choice_low_bit(choice: choice_t): bit_t;
begin
  if choice <= 4 then return (choice - 1) % 2; end;
  if choice <= 8 then return (choice - 5) % 2; end;
  if choice <= 12 then return (choice - 9) % 2; end;
  if choice <= 14 then return 0; end;
  return choice - 15;
end;

-- swap state as the overlay and the refusals see it
function overlay_on(): boolean;
begin
  return phase != IDLE & phase != SWEEP & phase != SWEEP_DATA;
end;

function swap_active(): boolean;
begin
  switch phase
  case IDLE:
    return false;
  case SWEEP, SWEEP_DATA:
    return ACTIVE_FROM_DECISION;
  case DRAIN:
    return ACTIVE_UNTIL_DRAINED;
  else
    return true;
  end;
end;

function chunks_done(): chunk_count_t;
begin
  if phase = PLACE | phase = RUN then return chunk; end;
  return CHUNKS;
end;

function in_pair(region: region_t): boolean;
begin
  return overlay_on() & (region = swap_a | region = swap_b);
end;

function is_host(kind: kind_t): boolean;
begin
  return kind = READ | kind = WRITE;
end;

function s4_held(): boolean;
begin
  return s4_valid & is_host(s4.kind) & in_pair(s4.region) & phase = RUN & s4.offset = chunk;
end;

function s4_wants(): boolean;
begin
  return s4_valid & !s4_held();
end;

function s4_location(): region_t;
begin
  if in_pair(s4.region) then
    if s4.offset < chunks_done() then
      if s4.region = swap_a then return swap_pb; else return swap_pa; end;
    end;
    if s4.region = swap_a then return swap_pa; else return swap_pb; end;
  end;
  return s4_word[s4.region];
end;

-- where a host line lives now, from the ghost state
function ghost_in_pair(region: region_t): boolean;
begin
  return ghost_copying & (region = swap_a | region = swap_b);
end;

function ghost_location(region: region_t; offset: offset_t): region_t;
begin
  if ghost_in_pair(region) & offset < ghost_done then
    if region = swap_a then return swap_pb; else return swap_pa; end;
  end;
  return ghost_table[region];
end;

function counters_idle(): boolean;
begin
  return !add_valid & !write_valid & (forall r: region_t do increments[r] = 0 end);
end;

function all_finished(): boolean;
begin
  return sent = REQUESTS & pending_count = 0 & !s4_valid & s5_kind = EMPTY
       & phase = IDLE & counters_idle();
end;

function saturate(count: 0..COUNT_MAX + PENDING_MAX): count_t;
begin
  if count > COUNT_MAX then return COUNT_MAX; end;
  return count;
end;

-- inputs of the cycle that the state allows
function choice_allowed(choice: choice_t): boolean;
begin
  if choice = 0 then return true; end;
  if sent = REQUESTS then return false; end;
  if choice_kind(choice) = ENABLE_WRITE & GLOBAL_WRITE_ORDER then
    return pending_count = 0 & !s4_valid;
  end;
  return true;
end;

function pulse_allowed(pulse: boolean): boolean;
begin
  return !pulse | (phase = RUN & s5_kind != MARKER);
end;

function step_allowed(step: 0..REGIONS): boolean;
begin
  return step = 0 | (phase = IDLE & cfg_enable = 1 & swaps_done < SWAPS) | (phase = SWEEP & step = 1);
end;

function marker_choice_allowed(marker_wins: boolean): boolean;
begin
  return !marker_wins | (phase = PLACE & s4_wants());
end;

ruleset enable: bit_t do
  startstate
  begin
    cfg_enable := enable;
    ghost_enable := enable;
    sent := 0;
    entered := 0;

    undefine pending;
    pending_count := 0;
    s4_valid := false;
    undefine s4;
    undefine s4_word;
    undefine s4_epoch;
    s5_kind := EMPTY;
    undefine s5;
    undefine s5_physical;
    undefine s5_word;

    for r: region_t do
      table_word[r] := r;
      ghost_table[r] := r;
      counter_word[r] := 0;
      ghost_count[r] := 0;
      increments[r] := 0;
    end;

    phase := IDLE;
    undefine swap_a;
    undefine swap_b;
    undefine swap_pa;
    undefine swap_pb;
    undefine chunk;
    undefine first_write_done;
    undefine sequencer_word;
    epoch := false;
    swaps_done := 0;

    add_valid := false;
    undefine add_region;
    undefine add_amount;
    undefine add_word;
    write_valid := false;
    undefine write_word;

    ghost_copying := false;
    ghost_done := 0;
    ghost_marked := false;
    placed := 0;
  end;
end;

ruleset choice: choice_t; pulse: boolean; step: 0..REGIONS; marker_wins: boolean do
  rule "clock"
    choice_allowed(choice) & pulse_allowed(pulse) & step_allowed(step)
    & marker_choice_allowed(marker_wins)
  ==>
  var
    table_uses: 0..4;
    counter_uses: 0..4;
    refused: boolean;
    place_marker: boolean;
    s4_advance: boolean;
    head_advance: boolean;
    hold_for_config: boolean;
    read_word: word_t;
    next_s5_kind: stage5_t;
    next_s5: request_r;
    next_s5_physical: region_t;
    next_s5_word: word_t;
    event_count: 0..2;
    event_region: array[0..1] of region_t;
    sum: counter_word_t;
    next_add_valid: boolean;
    next_add_region: region_t;
    next_add_amount: pending_t;
    next_add_word: counter_word_t;
    taken: boolean;
    found: boolean;
    arriving: request_r;
  begin
    table_uses := 0;
    counter_uses := 0;
    event_count := 0;
    undefine event_region;
    undefine next_s5;
    undefine next_s5_physical;
    undefine next_s5_word;

    -- S5: the entry placed in this cycle
    switch s5_kind
    case HOST:
      assert s5.sequence = placed "placement out of request order";
      assert !(ghost_in_pair(s5.region) & ghost_marked & s5.offset = ghost_done)
        "request placed inside the active chunk";
      assert s5_physical = ghost_location(s5.region, s5.offset)
        "request placed at a location that does not hold its line";
      placed := placed + 1;
      if s5.kind = WRITE then
        event_region[event_count] := s5_physical;
        event_count := event_count + 1;
        ghost_count[s5_physical] := saturate(ghost_count[s5_physical] + 1);
      end;
    case CONFIG:
      assert s5.sequence = placed "configuration access out of request order";
      placed := placed + 1;
      refused := cfg_enable = 1 | swap_active();
      assert refused = (s5.enable_order = 1 | swap_active())
        "table access refused or accepted against the swap_enable of its request order";
      if !refused then
        assert phase = IDLE "table access accepted while the sequencer owns the table";
        if s5.kind = TABLE_WRITE then
          table_uses := table_uses + 1;
          table_word := s5_word;
          ghost_table[s5.region] := s5.value;
        else
          assert s5_word[s5.region] = ghost_table[s5.region] "table read returned a stale entry";
        end;
      end;
    case MARKER:
      assert !ghost_marked "chunk marker placed twice";
      ghost_marked := true;
    else
    end;

    -- S4: overlay and the choice of who takes S5
    place_marker := phase = PLACE & (marker_wins | !s4_wants());
    s4_advance := s4_wants() & !place_marker;
    next_s5_kind := EMPTY;
    if place_marker then
      next_s5_kind := MARKER;
    elsif s4_advance then
      next_s5 := s4;
      if is_host(s4.kind) then
        next_s5_kind := HOST;
        next_s5_physical := s4_location();
      else
        next_s5_kind := CONFIG;
        next_s5_word := s4_word;
        if s4.kind = TABLE_WRITE then
          next_s5_word[s4.region] := s4.value;
        end;
      end;
    end;

    -- S3: the oldest pending request reads the table as it moves to S4
    hold_for_config := (s4_valid & s4.kind = TABLE_WRITE) | (s5_kind = CONFIG & s5.kind = TABLE_WRITE);
    head_advance := pending_count > 0 & (!s4_valid | s4_advance) & !hold_for_config;
    if head_advance then
      table_uses := table_uses + 1;
      read_word := table_word;
    end;

    -- sequencer, in cycles the pipeline leaves the table free
    switch phase
    case IDLE:
      if step > 0 then
        swap_a := step - 1;
        swap_pa := table_word[step - 1];
        swap_pb := 1 - table_word[step - 1];
        phase := SWEEP;
      end;
    case SWEEP:
      if step = 1 & table_uses = 0 then
        table_uses := 1;
        sequencer_word := table_word;
        phase := SWEEP_DATA;
      end;
    case SWEEP_DATA:
      -- lowest logical region at the cold physical region
      found := false;
      for r: region_t do
        if !found & sequencer_word[r] = swap_pb then
          found := true;
          swap_b := r;
        end;
      end;
      undefine sequencer_word;
      if !found then
        phase := IDLE;
        undefine swap_a;
        undefine swap_b;
        undefine swap_pa;
        undefine swap_pb;
      else
        chunk := 0;
        ghost_copying := true;
        ghost_done := 0;
        phase := PLACE;
      end;
    case PLACE:
      if place_marker then
        first_write_done := false;
        phase := RUN;
      end;
    case RUN:
      if pulse then
        if !first_write_done then
          event_region[event_count] := swap_pb;
          event_count := event_count + 1;
          ghost_count[swap_pb] := saturate(ghost_count[swap_pb] + 1);
          first_write_done := true;
        else
          event_region[event_count] := swap_pa;
          event_count := event_count + 1;
          ghost_count[swap_pa] := saturate(ghost_count[swap_pa] + 1);

          -- last crossed write issued: chunk done
          undefine first_write_done;
          ghost_marked := false;
          ghost_done := ghost_done + 1;
          if chunk < CHUNKS - 1 then
            chunk := chunk + 1;
            phase := PLACE;
          else
            undefine chunk;
            ghost_copying := false;
            ghost_done := 0;
            ghost_table[swap_a] := swap_pb;
            ghost_table[swap_b] := swap_pa;
            phase := UPDATE_READ_A;
          end;
        end;
      end;
    case UPDATE_READ_A, UPDATE_READ_B:
      if table_uses = 0 then
        table_uses := 1;
        sequencer_word := table_word;
        if phase = UPDATE_READ_A then phase := UPDATE_WRITE_A; else phase := UPDATE_WRITE_B; end;
      end;
    case UPDATE_WRITE_A:
      if table_uses = 0 then
        table_uses := 1;
        sequencer_word[swap_a] := swap_pb;
        table_word := sequencer_word;
        undefine sequencer_word;
        phase := UPDATE_READ_B;
      end;
    case UPDATE_WRITE_B:
      if table_uses = 0 then
        table_uses := 1;
        sequencer_word[swap_b] := swap_pa;
        table_word := sequencer_word;
        undefine sequencer_word;
        epoch := !epoch;
        phase := DRAIN;
      end;
    case DRAIN:
      -- overlay stays until no lookup that read the old entries is left
      if !(s4_valid & s4_epoch != epoch) then
        phase := IDLE;
        swaps_done := swaps_done + 1;
        undefine swap_a;
        undefine swap_b;
        undefine swap_pa;
        undefine swap_pb;
      end;
    end;

    assert table_uses <= 1 "table macro accessed twice in one cycle";

    -- counter bank: write stage
    if write_valid then
      counter_uses := counter_uses + 1;
    end;

    -- counter bank: add stage with forwarding from the write in flight
    if add_valid then
      if write_valid then sum := write_word; else sum := add_word; end;
      sum[add_region] := saturate(sum[add_region] + add_amount);
    end;

    -- counter bank: start reads
    next_add_valid := false;
    undefine next_add_region;
    undefine next_add_amount;
    undefine next_add_word;
    if COUNTER_QUEUE then
      taken := false;
      if !write_valid then
        for r: region_t do
          if !taken & increments[r] > 0 then
            taken := true;
            counter_uses := counter_uses + 1;
            next_add_valid := true;
            next_add_region := r;
            next_add_amount := increments[r];
            next_add_word := counter_word;
            increments[r] := 0;
          end;
        end;
      end;
      for k: 0..1 do
        if k < event_count then
          assert increments[event_region[k]] < PENDING_MAX "increment count overflow";
          increments[event_region[k]] := increments[event_region[k]] + 1;
        end;
      end;
    else
      for k: 0..1 do
        if k < event_count then
          counter_uses := counter_uses + 1;
          next_add_valid := true;
          next_add_region := event_region[k];
          next_add_amount := 1;
          next_add_word := counter_word;
        end;
      end;
    end;

    assert counter_uses <= 1 "counter bank accessed twice in one cycle";

    -- counter bank: clock edge
    if write_valid then
      counter_word := write_word;
    end;
    write_valid := add_valid;
    if add_valid then write_word := sum; else undefine write_word; end;
    add_valid := next_add_valid;
    if next_add_valid then
      add_region := next_add_region;
      add_amount := next_add_amount;
      add_word := next_add_word;
    else
      undefine add_region;
      undefine add_amount;
      undefine add_word;
    end;

    -- pipeline: clock edge, back to front
    s5_kind := next_s5_kind;
    s5 := next_s5;
    if next_s5_kind = HOST then s5_physical := next_s5_physical; else undefine s5_physical; end;
    s5_word := next_s5_word;

    if head_advance then
      s4_valid := true;
      s4 := pending[0];
      s4_word := read_word;
      s4_epoch := epoch;
      for k: request_index_t do
        if k + 1 < pending_count then pending[k] := pending[k + 1]; end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
    elsif s4_advance then
      s4_valid := false;
      undefine s4;
      undefine s4_word;
      undefine s4_epoch;
    end;

    -- top: the request of this cycle
    if choice > 0 then
      if choice_kind(choice) = ENABLE_WRITE then
        cfg_enable := choice_low_bit(choice);
        ghost_enable := choice_low_bit(choice);
      else
        undefine arriving;
        arriving.kind := choice_kind(choice);
        arriving.region := choice_region(choice);
        arriving.sequence := entered;
        entered := entered + 1;
        if is_host(arriving.kind) then
          arriving.offset := choice_low_bit(choice);
        else
          arriving.enable_order := ghost_enable;
          if arriving.kind = TABLE_WRITE then
            arriving.value := choice_low_bit(choice);
          end;
        end;
        pending[pending_count] := arriving;
        pending_count := pending_count + 1;
      end;
      sent := sent + 1;
    end;
  end;
end;

rule "finished"
  all_finished()
==>
begin
end;

invariant "counters hold every media write"
  all_finished() -> forall r: region_t do counter_word[r] = ghost_count[r] end;

invariant "table holds every accepted write and swap"
  all_finished() -> forall r: region_t do table_word[r] = ghost_table[r] end;

liveness "every request and swap finishes"
  all_finished();
