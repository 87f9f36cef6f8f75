-- SIZES
const
  BANKS: 4;
  TARGET: 0;                  -- the only bank that takes re-steers
  DEPTH: 4;                   -- entries of each sub-queue
  LOADS: 4;                   -- loads of one run, numbered in dispatch order
  POOL: 4;                    -- dispatch credits
  SLOTS: 4;
  LATENCY: 1;                 -- load pipe, iss_ to agu_
  FLOOR: 3;                   -- R, free entries left above the reserve by dispatch
  MARGIN: 3;                  -- free entries above the reserve for a non-replay issue

-- RULE SWITCHES
  RESERVE: true;
  FLOOR_ABOVE_RESERVE: true;
  LATE_COMPARE: true;
  BUFFER_FIRST: true;
  WAITING_LOADS: true;
  RESTEERS: true;
  CORRECT_SOURCES: true;      -- source loads that stay in their bank
  EIGHT_INSERTS: false;       -- report a cycle with eight inserts as an error
  PLANNED_BANKS: false;       -- rename follows plan() and sends only ready loads

type
  BankId: 0..BANKS-1;
  EntryIndex: 0..DEPTH-1;
  EntryCount: 0..DEPTH;
  LoadId: 1..LOADS;
  NextLoad: 1..LOADS+1;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Credits: 0..POOL;
  BufferIndex: 0..POOL-1;
  BufferCount: 0..POOL;
  Stage: 1..3;
  PipeStage: 1..LATENCY;
  Returns: 0..4;
  Passes: 0..2;
  InsertCount: 0..2*BANKS;
  Port: 0..BANKS;             -- BANKS stands for none

  Entry: record
    id: LoadId;
    word: LoadId;             -- payload as written into the macros
    replay: boolean;
  end;

  Flight: record
    valid: boolean;
    id: LoadId;
    word: LoadId;
    replay: boolean;
  end;

  Slot: record
    valid: boolean;
    id: LoadId;
  end;

  Queue: array [EntryIndex] of Entry;
  BankCounts: array [BankId] of 0..DEPTH+BANKS*(LATENCY+3);
  BankFlags: array [BankId] of boolean;
  BankPorts: array [BankId] of Port;
  BankInserts: array [BankId] of 0..2;
  LoadFlags: array [LoadId] of boolean;
  ResteerList: array [BankId] of array [0..1] of Port;

var
  -- SUB-QUEUES
  queue: array [BankId] of Queue;                   -- age order, oldest first
  fill: array [BankId] of EntryCount;

  -- ISSUE AND REPLAY PATH
  selected: array [BankId] of Flight;               -- select, payload read
  issue: array [BankId] of Flight;                  -- iss_ register
  pipe: array [BankId] of array [PipeStage] of Flight;
  result: array [BankId] of Flight;                 -- agu_ register

  -- DISPATCH PIPE AND BUFFER
  stage: array [Stage] of array [SlotIndex] of Slot;
  buffer: array [BufferIndex] of LoadId;
  buffered: BufferCount;

  -- CREDITS
  pending: Credits;
  returned: Returns;                                -- crd_count register
  credits: Credits;                                 -- held by rename
  next: NextLoad;
  group: SlotCount;                                 -- loads on dsp_ this cycle

  -- LOADS
  predicted: array [LoadId] of BankId;
  actual: array [LoadId] of BankId;
  waits: LoadFlags;                                 -- base is the previous load's destination
  ready: LoadFlags;
  late: LoadFlags;                                  -- compares last cycle's tags
  broadcast: LoadFlags;                             -- destination tag has been broadcast
  done: LoadFlags;
  fresh: LoadFlags;                                 -- broadcast last cycle, in the tag register
  issued: array [LoadId] of Passes;
  results: array [LoadId] of Passes;
  highest: BankId;                                  -- source banks are taken in order of first use

-- HELPERS
function passes(id: LoadId): Passes;
begin
  if predicted[id] = actual[id] then
    return 1;
  end;
  return 2;
end;

function dispatched(id: LoadId): boolean;
begin
  return id < next;
end;

function finished(id: LoadId): boolean;
begin
  return id < next & done[id];
end;

-- Non-replay loads issued by banks other than b whose AGU result is not yet taken.
function in_flight(b: BankId): 0..BANKS*(LATENCY+3);
var
  count: 0..BANKS*(LATENCY+3);
begin
  count := 0;
  for a: BankId do
    if a != b then
      if selected[a].valid & !selected[a].replay then count := count + 1; end;
      if issue[a].valid & !issue[a].replay then count := count + 1; end;
      for s: PipeStage do
        if pipe[a][s].valid & !pipe[a][s].replay then count := count + 1; end;
      end;
      if result[a].valid & !result[a].replay then count := count + 1; end;
    end;
  end;
  return count;
end;

function places(id: LoadId): 0..64;
var
  count: 0..64;
begin
  count := 0;
  for b: BankId do
    for e: EntryIndex do
      if e < fill[b] then
        if queue[b][e].id = id then count := count + 1; end;
      end;
    end;
    if selected[b].valid & selected[b].id = id then count := count + 1; end;
    if issue[b].valid & issue[b].id = id then count := count + 1; end;
    for s: PipeStage do
      if pipe[b][s].valid & pipe[b][s].id = id then count := count + 1; end;
    end;
    if result[b].valid & result[b].id = id then count := count + 1; end;
  end;
  for t: Stage do
    for s: SlotIndex do
      if stage[t][s].valid & stage[t][s].id = id then count := count + 1; end;
    end;
  end;
  for i: BufferIndex do
    if i < buffered then
      if buffer[i] = id then count := count + 1; end;
    end;
  end;
  if id >= next & id < next + group then count := count + 1; end;
  return count;
end;

function on_stage_one(id: LoadId): boolean;
begin
  return exists s: SlotIndex do stage[1][s].valid & stage[1][s].id = id end;
end;

function sum_stage(t: Stage): SlotCount;
var
  count: SlotCount;
begin
  count := 0;
  for s: SlotIndex do
    if stage[t][s].valid then count := count + 1; end;
  end;
  return count;
end;

-- Dispatch insert number taken + 1 into a bank, on the registered counts.
function may_insert(free: 0..DEPTH; reserved: 0..BANKS*(LATENCY+3); used: 0..4; taken: 0..2): boolean;
begin
  if used >= 2 then
    return false;
  end;
  if FLOOR_ABOVE_RESERVE then
    return free >= reserved + taken + 1 + FLOOR;
  end;
  return free >= taken + 1 + FLOOR;
end;

-- Three loads that block dispatch while in flight, then two groups of one load for each bank.
function plan(id: LoadId): BankId;
begin
  if id <= 3 then
    return id - 1;
  end;
  return (id - 4) % BANKS;
end;

function idle(): boolean;
begin
  return next = LOADS + 1 & forall id: LoadId do finished(id) end;
end;

procedure clear_flight(var flight: Flight);
begin
  flight.valid := false;
  undefine flight.id;
  undefine flight.word;
  undefine flight.replay;
end;

procedure clear_slot(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.id;
end;

procedure reset_block();
begin
  for b: BankId do
    undefine queue[b];
    fill[b] := 0;
    clear_flight(selected[b]);
    clear_flight(issue[b]);
    for s: PipeStage do
      clear_flight(pipe[b][s]);
    end;
    clear_flight(result[b]);
  end;
  for t: Stage do
    for s: SlotIndex do
      clear_slot(stage[t][s]);
    end;
  end;
  undefine buffer;
  buffered := 0;
  pending := POOL;
  returned := 0;
  credits := 0;
  next := 1;
  group := 0;
  undefine predicted;
  undefine actual;
  undefine waits;
  undefine ready;
  undefine late;
  undefine broadcast;
  undefine done;
  highest := TARGET;
  undefine fresh;
  undefine issued;
  undefine results;
end;

startstate "reset"
  reset_block();
end;

-- RENAME
ruleset bank: BankId; steer: boolean; wait: boolean do
  rule "rename presents a load"
    group < SLOTS & credits > 0 & next + group <= LOADS
    & (steer -> (RESTEERS & bank != TARGET))
    & (wait -> (WAITING_LOADS & bank = TARGET & next + group > 1))
    & (bank = TARGET | bank <= highest + 1)
    & (bank = TARGET | steer | CORRECT_SOURCES)
    & (PLANNED_BANKS -> (bank = plan(next + group) & !steer & !wait))
  ==>
  var
    id: LoadId;
  begin
    id := next + group;
    predicted[id] := bank;
    if steer then
      actual[id] := TARGET;
    else
      actual[id] := bank;
    end;
    waits[id] := wait;
    ready[id] := !wait | broadcast[id - 1];
    late[id] := false;
    broadcast[id] := false;
    done[id] := false;
    if bank > highest then
      highest := bank;
    end;
    fresh[id] := false;
    issued[id] := 0;
    results[id] := 0;
    credits := credits - 1;
    group := group + 1;
  end;
end;

-- CLOCK
rule "cycle"
  !idle()
==>
var
  free: BankCounts;
  reserved: BankCounts;
  tag: LoadFlags;
  insert_cycle: LoadFlags;
  direct: BankPorts;
  resteer: ResteerList;
  resteer_count: BankInserts;
  pick: array [BankId] of 0..DEPTH;                 -- DEPTH stands for none
  chosen: array [BankId] of Flight;
  taken: array [BankId] of array [0..1] of LoadId;
  taken_count: BankInserts;
  blocked: BankFlags;
  from_buffer: array [BufferIndex] of boolean;
  from_stage: array [SlotIndex] of boolean;
  new_queue: Queue;
  new_fill: EntryCount;
  new_buffer: array [BufferIndex] of LoadId;
  new_buffered: BufferCount;
  id: LoadId;
  target: BankId;
  allowed: boolean;
  due: 0..2*BANKS;
  total: InsertCount;
  send: Returns;
begin
  -- REGISTERED COUNTS
  for b: BankId do
    free[b] := DEPTH - fill[b];
    reserved[b] := in_flight(b);
  end;
  undefine tag;
  for i: LoadId do
    tag[i] := false;
    insert_cycle[i] := false;
  end;

  -- BANK COMPARE OF AGU RESULTS
  for b: BankId do
    direct[b] := BANKS;
    resteer[b][0] := BANKS;
    resteer[b][1] := BANKS;
    resteer_count[b] := 0;
  end;
  for a: BankId do
    if result[a].valid then
      id := result[a].id;
      assert result[a].word = id "AGU result carries another load's word";
      results[id] := results[id] + 1;
      if !result[a].replay & actual[id] != a then
        target := actual[id];
        assert target != a "load re-steered into its own bank";
        if direct[target] = BANKS then
          direct[target] := a;
        else
          assert resteer_count[target] < 2 "more than three re-steers into one bank";
          resteer[target][resteer_count[target]] := a;
          resteer_count[target] := resteer_count[target] + 1;
        end;
      else
        assert results[id] = passes(id) "load finished with a result missing";
        assert issued[id] = passes(id) "load finished with an issue missing";
        tag[id] := true;
      end;
    end;
  end;

  -- RE-STEERS NEVER WAIT
  for b: BankId do
    if resteer_count[b] > free[b] then
      error "re-steer dropped: no free entry in the target bank";
    end;
  end;

  -- SELECT
  for b: BankId do
    pick[b] := DEPTH;
    clear_flight(chosen[b]);
    if direct[b] != BANKS then
      chosen[b].valid := true;
      chosen[b].id := result[direct[b]].id;
      chosen[b].word := result[direct[b]].word;
      chosen[b].replay := true;
    else
      for e: EntryIndex do
        if pick[b] = DEPTH & e < fill[b] then
          if ready[queue[b][e].id] then
            pick[b] := e;
          end;
        end;
      end;
      if pick[b] != DEPTH then
        allowed := true;
        if !queue[b][pick[b]].replay & RESERVE then
          for c: BankId do
            if c != b & free[c] < reserved[c] + MARGIN then
              allowed := false;
            end;
          end;
        end;
        if allowed then
          chosen[b].valid := true;
          chosen[b].id := queue[b][pick[b]].id;
          chosen[b].word := queue[b][pick[b]].word;
          chosen[b].replay := queue[b][pick[b]].replay;
        else
          pick[b] := DEPTH;
        end;
      end;
    end;
    if chosen[b].valid then
      id := chosen[b].id;
      assert chosen[b].word = id "payload of another load selected";
      assert chosen[b].replay = (issued[id] = 1) "replay flag does not match the issue count";
      if chosen[b].replay then
        assert b = actual[id] "replay issued to a bank other than its address bank";
      else
        assert b = predicted[id] "first issue to a bank other than the predicted one";
        for e: EntryIndex do
          if e < fill[b] then
            if !queue[b][e].replay & queue[b][e].id < id then
              assert !ready[queue[b][e].id] "a younger load issued ahead of an older ready one";
            end;
          end;
        end;
      end;
      assert issued[id] < passes(id) "load issued more often than its AGU results need";
      issued[id] := issued[id] + 1;
    end;
  end;

  -- INSERT ARBITRATION
  for b: BankId do
    taken_count[b] := 0;
    undefine taken[b];
    blocked[b] := false;
  end;
  for i: BufferIndex do
    from_buffer[i] := false;
  end;
  for s: SlotIndex do
    from_stage[s] := false;
  end;
  for pass: 0..1 do
    if (pass = 0) = BUFFER_FIRST then
      for i: BufferIndex do
        if i < buffered then
          id := buffer[i];
          target := predicted[id];
          if !blocked[target] & may_insert(free[target], reserved[target], resteer_count[target] + taken_count[target], taken_count[target]) then
            taken[target][taken_count[target]] := id;
            taken_count[target] := taken_count[target] + 1;
            from_buffer[i] := true;
          else
            blocked[target] := true;
          end;
        end;
      end;
    else
      for s: SlotIndex do
        if stage[3][s].valid then
          id := stage[3][s].id;
          target := predicted[id];
          if !blocked[target] & may_insert(free[target], reserved[target], resteer_count[target] + taken_count[target], taken_count[target]) then
            taken[target][taken_count[target]] := id;
            taken_count[target] := taken_count[target] + 1;
            from_stage[s] := true;
          else
            blocked[target] := true;
          end;
        end;
      end;
    end;
  end;

  -- ENTRY ORDER CHECKS
  for b: BankId do
    for k: 0..1 do
      if k < taken_count[b] then
        id := taken[b][k];
        for i: BufferIndex do
          if i < buffered then
            if !from_buffer[i] & predicted[buffer[i]] = b & buffer[i] < id then
              error "a load entered its bank ahead of an older buffered load";
            end;
          end;
        end;
        for s: SlotIndex do
          if stage[3][s].valid then
            if !from_stage[s] & predicted[stage[3][s].id] = b & stage[3][s].id < id then
              error "a load entered its bank ahead of an older load of its group";
            end;
          end;
        end;
      end;
    end;
    if taken_count[b] = 2 then
      if taken[b][1] < taken[b][0] then
        error "two inserts of one cycle ranked against dispatch order";
      end;
    end;
  end;

  -- SUB-QUEUE WRITE
  total := 0;
  due := 0;
  for b: BankId do
    if resteer_count[b] + taken_count[b] > free[b] then
      error "insert into a full sub-queue";
    end;
    undefine new_queue;
    new_fill := 0;
    for k: 0..1 do
      if k < resteer_count[b] then
        new_queue[new_fill].id := result[resteer[b][k]].id;
        new_queue[new_fill].word := result[resteer[b][k]].word;
        new_queue[new_fill].replay := true;
        new_fill := new_fill + 1;
      end;
    end;
    for e: EntryIndex do
      if e < fill[b] & e != pick[b] then
        new_queue[new_fill] := queue[b][e];
        new_fill := new_fill + 1;
      end;
    end;
    for k: 0..1 do
      if k < taken_count[b] then
        new_queue[new_fill].id := taken[b][k];
        new_queue[new_fill].word := taken[b][k];
        new_queue[new_fill].replay := false;
        new_fill := new_fill + 1;
        insert_cycle[taken[b][k]] := true;
      end;
    end;
    queue[b] := new_queue;
    fill[b] := new_fill;
    total := total + resteer_count[b] + taken_count[b];
    due := due + taken_count[b];
  end;
  if EIGHT_INSERTS & total = 2 * BANKS then
    error "eight inserts in one cycle";
  end;

  -- DISPATCH BUFFER
  undefine new_buffer;
  new_buffered := 0;
  for i: BufferIndex do
    if i < buffered then
      if !from_buffer[i] then
        new_buffer[new_buffered] := buffer[i];
        new_buffered := new_buffered + 1;
      end;
    end;
  end;
  for s: SlotIndex do
    if stage[3][s].valid then
      insert_cycle[stage[3][s].id] := true;
      if !from_stage[s] then
        if new_buffered = POOL then
          error "dispatch buffer overflow";
        end;
        new_buffer[new_buffered] := stage[3][s].id;
        new_buffered := new_buffered + 1;
      end;
    end;
  end;
  buffer := new_buffer;
  buffered := new_buffered;

  -- CREDIT RETURN
  credits := credits + returned;
  send := 4;
  if pending + due < 4 then
    send := pending + due;
  end;
  pending := pending + due - send;
  returned := send;

  -- WAKEUP
  for i: LoadId do
    if dispatched(i) & !finished(i) & issued[i] = 0 then if !ready[i] then
      if tag[i - 1] & !insert_cycle[i] then
        ready[i] := true;
      end;
      if fresh[i - 1] & (late[i] | on_stage_one(i)) & LATE_COMPARE then
        ready[i] := true;
      end;
    end; end;
  end;
  for i: LoadId do
    if dispatched(i) then
      late[i] := insert_cycle[i];
      fresh[i] := tag[i];
      if tag[i] then
        broadcast[i] := true;
      end;
    end;
  end;

  -- ISSUE AND LOAD PIPE
  for b: BankId do
    result[b] := pipe[b][LATENCY];
    for s: PipeStage do
      if s > 1 then
        pipe[b][LATENCY + 2 - s] := pipe[b][LATENCY + 1 - s];
      end;
    end;
    pipe[b][1] := issue[b];
    issue[b] := selected[b];
    selected[b] := chosen[b];
  end;

  -- DISPATCH PIPE
  stage[3] := stage[2];
  stage[2] := stage[1];
  for s: SlotIndex do
    if s < group then
      stage[1][s].valid := true;
      stage[1][s].id := next + s;
    else
      clear_slot(stage[1][s]);
    end;
  end;
  next := next + group;
  group := 0;

  -- IDLE LOADS
  for i: LoadId do
    if dispatched(i) then
      if tag[i] then
        done[i] := true;
        undefine predicted[i];
        undefine actual[i];
        undefine waits[i];
        undefine ready[i];
        undefine late[i];
        undefine issued[i];
        undefine results[i];
      end;
    end;
  end;
end;

rule "restart"
  idle()
==>
begin
  reset_block();
end;

-- PROPERTIES
invariant "each load in exactly one place"
  forall id: LoadId do
    (id >= next + group | finished(id)) -> places(id) = 0
  end
  &
  forall id: LoadId do
    (id < next + group & !finished(id)) -> places(id) = 1
  end;

invariant "credits conserved"
  credits + returned + pending + group + buffered
  + (sum_stage(1) + sum_stage(2) + sum_stage(3)) = POOL;

invariant "entries in age order"
  forall b: BankId do
    forall e: EntryIndex do
      forall f: EntryIndex do
        (e < f & f < fill[b]) ->
          ((queue[b][e].replay | !queue[b][f].replay)
           & ((!queue[b][e].replay & !queue[b][f].replay) -> queue[b][e].id < queue[b][f].id))
      end
    end
  end;

invariant "no wakeup missed"
  forall id: LoadId do
    (dispatched(id) & !finished(id) & issued[id] = 0 & !ready[id] & waits[id]) ->
      (!broadcast[id - 1] | (fresh[id - 1] & (late[id] | on_stage_one(id))))
  end;

liveness "every run completes"
  idle();
