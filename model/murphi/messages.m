-- SIZES
const
  BANKS: 3;
  DEPTH: 2;                   -- entries of each sub-queue
  LOADS: 3;                   -- loads of one run, numbered in dispatch order
  POOL: 3;                    -- dispatch credits
  RETURN_MAX: 2;              -- credits in one return
  FLOOR: 1;                   -- R, free entries left above the reserve by dispatch

-- RULE SWITCHES
  RESERVE: true;
  FLOOR_ABOVE_RESERVE: true;
  PENDING_COUNTER: true;

type
  BankId: scalarset(BANKS);
  EntryIndex: 0..DEPTH-1;
  EntryCount: 0..DEPTH;
  LoadId: 1..LOADS;
  NextLoad: 1..LOADS+1;
  Credits: 0..POOL;
  Amount: 1..RETURN_MAX;
  FlightIndex: 0..LOADS-1;
  FlightCount: 0..LOADS;
  PoolIndex: 0..POOL-1;
  PoolCount: 0..POOL;

  Phase: enum {
    dispatching,              -- dispatch message on its way to the block
    waiting,                  -- in the dispatch buffer
    queued,                   -- in its predicted bank
    issued,                   -- issue sent, AGU result not yet taken
    resteering,               -- re-steer message on its way to the address bank
    requeued,                 -- in the address bank, ready
    replayed,                 -- second issue sent
    complete
  };

  Message: record
    id: LoadId;
    word: LoadId;             -- payload carried by the message
    replay: boolean;
  end;

  Channel: record
    count: FlightCount;
    slot: array [FlightIndex] of Message;
  end;

  Entry: record
    id: LoadId;
    word: LoadId;
    replay: boolean;
  end;

var
  -- RENAME
  credits: Credits;
  next: NextLoad;

  -- LINKS
  dispatch: record
    count: PoolCount;
    slot: array [PoolIndex] of Message;
  end;
  credit: record
    count: PoolCount;
    slot: array [PoolIndex] of Amount;
  end;
  pipe: array [BankId] of Channel;                  -- issue out, AGU result back, in order
  resteer: array [BankId] of Channel;

  -- BLOCK
  buffer: array [PoolIndex] of Message;
  buffered: PoolCount;
  pending: Credits;
  queue: array [BankId] of array [EntryIndex] of Entry;   -- age order, oldest first
  fill: array [BankId] of EntryCount;

  -- LOADS
  predicted: array [LoadId] of BankId;
  actual: array [LoadId] of BankId;
  waits: array [LoadId] of boolean;                 -- base is the previous load's destination
  phase: array [LoadId] of Phase;

-- HELPERS
function finished(id: LoadId): boolean;
begin
  return id < next & phase[id] = complete;
end;

function ready(id: LoadId): boolean;
begin
  return !waits[id] | finished(id - 1);
end;

-- Non-replay loads from the other banks whose result is not yet taken, and re-steers on their way to b.
function reserved(b: BankId): FlightCount;
var
  count: FlightCount;
begin
  count := resteer[b].count;
  for a: BankId do
    if a != b then
      for i: FlightIndex do
        if i < pipe[a].count then
          if !pipe[a].slot[i].replay then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

function reserve_ok(b: BankId): boolean;
begin
  return !RESERVE | forall c: BankId do c = b | DEPTH >= fill[c] + reserved(c) + 1 end;
end;

function floor_ok(b: BankId): boolean;
begin
  if FLOOR_ABOVE_RESERVE then
    return DEPTH >= fill[b] + reserved(b) + 1 + FLOOR;
  end;
  return DEPTH >= fill[b] + 1 + FLOOR;
end;

function places(id: LoadId): 0..32;
var
  count: 0..32;
begin
  count := 0;
  for i: PoolIndex do
    if i < dispatch.count then
      if dispatch.slot[i].id = id then count := count + 1; end;
    end;
    if i < buffered then
      if buffer[i].id = id then count := count + 1; end;
    end;
  end;
  for b: BankId do
    for e: EntryIndex do
      if e < fill[b] then
        if queue[b][e].id = id then count := count + 1; end;
      end;
    end;
    for i: FlightIndex do
      if i < pipe[b].count then
        if pipe[b].slot[i].id = id then count := count + 1; end;
      end;
      if i < resteer[b].count then
        if resteer[b].slot[i].id = id then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function credits_in_flight(): 0..POOL*RETURN_MAX;
var
  count: 0..POOL*RETURN_MAX;
begin
  count := 0;
  for i: PoolIndex do
    if i < credit.count then
      count := count + credit.slot[i];
    end;
  end;
  return count;
end;

function idle(): boolean;
begin
  return next = LOADS + 1 & forall id: LoadId do phase[id] = complete end;
end;

procedure send(var channel: Channel; id: LoadId; word: LoadId; replay: boolean);
begin
  assert channel.count < LOADS "channel overflow";
  channel.slot[channel.count].id := id;
  channel.slot[channel.count].word := word;
  channel.slot[channel.count].replay := replay;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: Channel);
begin
  for i: FlightIndex do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure remove_entry(b: BankId; e: EntryIndex);
begin
  for f: EntryIndex do
    if f >= e & f + 1 < fill[b] then
      queue[b][f] := queue[b][f + 1];
    end;
  end;
  fill[b] := fill[b] - 1;
  undefine queue[b][fill[b]];
end;

procedure retire(id: LoadId);
begin
  phase[id] := complete;
  undefine predicted[id];
  undefine actual[id];
  undefine waits[id];
end;

procedure reset_all();
begin
  credits := 0;
  next := 1;
  dispatch.count := 0;
  undefine dispatch.slot;
  credit.count := 0;
  undefine credit.slot;
  for b: BankId do
    pipe[b].count := 0;
    undefine pipe[b].slot;
    resteer[b].count := 0;
    undefine resteer[b].slot;
    fill[b] := 0;
    undefine queue[b];
  end;
  undefine buffer;
  buffered := 0;
  pending := POOL;
  undefine predicted;
  undefine actual;
  undefine waits;
  undefine phase;
end;

startstate "reset"
  reset_all();
end;

-- RENAME
ruleset bank: BankId; address: BankId; wait: boolean do
  rule "rename sends a dispatch"
    credits > 0 & next <= LOADS & (wait -> next > 1)
  ==>
  begin
    assert dispatch.count < POOL "dispatch link overflow";
    predicted[next] := bank;
    actual[next] := address;
    waits[next] := wait;
    phase[next] := dispatching;
    dispatch.slot[dispatch.count].id := next;
    dispatch.slot[dispatch.count].word := next;
    dispatch.slot[dispatch.count].replay := false;
    dispatch.count := dispatch.count + 1;
    credits := credits - 1;
    next := next + 1;
  end;
end;

rule "rename takes a credit return"
  credit.count > 0
==>
var
  amount: Amount;
begin
  amount := credit.slot[0];
  if credits + amount > POOL then
    error "credit return beyond the pool";
  end;
  credits := credits + amount;
  for i: PoolIndex do
    if i + 1 < credit.count then
      credit.slot[i] := credit.slot[i + 1];
    end;
  end;
  credit.count := credit.count - 1;
  undefine credit.slot[credit.count];
end;

-- BLOCK
rule "block takes a dispatch"
  dispatch.count > 0
==>
var
  message: Message;
begin
  message := dispatch.slot[0];
  if phase[message.id] != dispatching then
    error "dispatch of a load that rename did not send";
  end;
  if buffered = POOL then
    error "dispatch with no credit behind it";
  end;
  assert message.word = message.id "dispatch carries another load's word";
  buffer[buffered] := message;
  buffered := buffered + 1;
  phase[message.id] := waiting;
  for i: PoolIndex do
    if i + 1 < dispatch.count then
      dispatch.slot[i] := dispatch.slot[i + 1];
    end;
  end;
  dispatch.count := dispatch.count - 1;
  undefine dispatch.slot[dispatch.count];
end;

ruleset i: PoolIndex do
  rule "block inserts a buffered load"
    i < buffered
  ==>
  var
    message: Message;
    b: BankId;
  begin
    message := buffer[i];
    b := predicted[message.id];
    if (exists j: PoolIndex do j < i & predicted[buffer[j].id] = b end) then
      -- an older load for this bank is still buffered
    elsif fill[b] < DEPTH & floor_ok(b) then
      queue[b][fill[b]].id := message.id;
      queue[b][fill[b]].word := message.word;
      queue[b][fill[b]].replay := false;
      fill[b] := fill[b] + 1;
      phase[message.id] := queued;
      pending := pending + 1;
      for j: PoolIndex do
        if j >= i & j + 1 < buffered then
          buffer[j] := buffer[j + 1];
        end;
      end;
      buffered := buffered - 1;
      undefine buffer[buffered];
    end;
  end;
end;

rule "block returns credits"
  pending > 0
==>
var
  amount: Amount;
begin
  amount := RETURN_MAX;
  if pending < RETURN_MAX then
    amount := pending;
  end;
  assert credit.count < POOL "credit link overflow";
  credit.slot[credit.count] := amount;
  credit.count := credit.count + 1;
  pending := pending - amount;
  if !PENDING_COUNTER then
    pending := 0;
  end;
end;

ruleset b: BankId do
  rule "bank issues its oldest ready load"
    exists e: EntryIndex do e < fill[b] & ready(queue[b][e].id) end
  ==>
  var
    pick: EntryIndex;
    found: boolean;
    entry: Entry;
  begin
    found := false;
    for e: EntryIndex do
      if !found & e < fill[b] then
        if ready(queue[b][e].id) then
          pick := e;
          found := true;
        end;
      end;
    end;
    entry := queue[b][pick];
    if entry.replay | reserve_ok(b) then
      if entry.replay then
        if phase[entry.id] != requeued then
          error "replay of a load that was not re-steered";
        end;
        phase[entry.id] := replayed;
      else
        if phase[entry.id] != queued then
          error "issue of a load that is not queued";
        end;
        phase[entry.id] := issued;
      end;
      assert entry.word = entry.id "entry holds another load's payload";
      send(pipe[b], entry.id, entry.word, entry.replay);
      remove_entry(b, pick);
    end;
  end;

  rule "block takes an AGU result"
    pipe[b].count > 0
  ==>
  var
    message: Message;
    c: BankId;
  begin
    message := pipe[b].slot[0];
    pop(pipe[b]);
    assert message.word = message.id "AGU result carries another load's word";
    if message.replay then
      if phase[message.id] != replayed | actual[message.id] != b then
        error "unexpected AGU result of a replay";
      end;
      retire(message.id);
    else
      if phase[message.id] != issued | predicted[message.id] != b then
        error "unexpected AGU result";
      end;
      c := actual[message.id];
      if c = b then
        retire(message.id);
      else
        phase[message.id] := resteering;
        send(resteer[c], message.id, message.word, true);
      end;
    end;
  end;

  rule "bank takes a re-steer"
    resteer[b].count > 0
  ==>
  var
    message: Message;
  begin
    message := resteer[b].slot[0];
    pop(resteer[b]);
    if phase[message.id] != resteering | actual[message.id] != b then
      error "unexpected re-steer";
    end;
    if fill[b] = DEPTH then
      error "re-steer dropped: no free entry in the target bank";
    end;
    for e: EntryIndex do
      if DEPTH - 1 - e >= 1 & DEPTH - 1 - e <= fill[b] then
        queue[b][DEPTH - 1 - e] := queue[b][DEPTH - 2 - e];
      end;
    end;
    queue[b][0].id := message.id;
    queue[b][0].word := message.word;
    queue[b][0].replay := true;
    fill[b] := fill[b] + 1;
    phase[message.id] := requeued;
  end;

  rule "bank issues a re-steer directly"
    resteer[b].count > 0
  ==>
  var
    message: Message;
  begin
    message := resteer[b].slot[0];
    pop(resteer[b]);
    if phase[message.id] != resteering | actual[message.id] != b then
      error "unexpected re-steer";
    end;
    phase[message.id] := replayed;
    send(pipe[b], message.id, message.word, true);
  end;
end;

rule "restart"
  idle()
==>
begin
  reset_all();
end;

-- PROPERTIES
invariant "each load in exactly one place"
  forall id: LoadId do
    ((id < next & phase[id] != complete) -> places(id) = 1)
    & ((id >= next | phase[id] = complete) -> places(id) = 0)
  end;

invariant "credits conserved"
  credits + credits_in_flight() + pending + dispatch.count + buffered = POOL;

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

invariant "buffer in dispatch order"
  forall i: PoolIndex do
    forall j: PoolIndex do
      (i < j & j < buffered) -> buffer[i].id < buffer[j].id
    end
  end;

liveness "every run completes"
  idle();
