-- Messages of the read path with no timing. Every message may be delayed
-- for any time, so granule reads are granted and returned in any order.
-- One client is modelled with three banks and three reorder entries, so
-- that a return can overtake two older ones and slot 1 can hold a granule
-- two ahead of slot 0 on another bank, and with three requests of up to
-- three words in a round, so that one request uses an entry twice and the
-- tags wrap between requests.

-- The other client and the writer appear only as other users of a bank.
-- They may take a bank while the client offers a read on it and leave it
-- at any time. The clients are identical, so what holds for this client
-- holds for both.

-- A round ends when the client has drained its requests, and the next one
-- starts from there, so a state with no enabled rule is a deadlock.

const
  BANKS: 3;
  DEPTH: 3;
  MAX_WORDS: 3;
  MAX_GRANULES: 4;
  REQUESTS: 3;
  NONE: 4;

type
  bank_t: 0..BANKS - 1;
  tag_t: 0..DEPTH - 1;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_GRANULES - 1;
  count_t: 0..MAX_GRANULES;
  serial_t: 0..REQUESTS - 1;
  round_t: 0..REQUESTS;

  -- the first bank and the step from bank to bank stand for the segment,
  -- offset and increment
  request_t: record
    bank: bank_t;
    step: bank_t;
    words: words_t;
    shifted: boolean;
    found: boolean;
  end;

  label_t: record
    serial: serial_t;
    index: index_t;
    words: words_t;
  end;

  stage_t: enum { idle, lookup, active, flush, waiting_zero, sending };

  splitter_t: record
    stage: stage_t;
    request: request_t;
    serial: serial_t;
    formed: count_t;
    first: count_t;
    skipped: boolean;
    base: tag_t;
  end;

  port_t: record
    ready: boolean;
    valid: boolean;
    request: request_t;
  end;

  user_t: enum { nobody, client, other };

  command_t: record
    user: user_t;
    tag: tag_t;
    label: label_t;
  end;

  return_t: record
    valid: boolean;
    label: label_t;
  end;

  entry_state_t: enum { free, allocated, filled };

  entry_t: record
    state: entry_state_t;
    first: boolean;
    last: boolean;
    shifted: boolean;
    label: label_t;
  end;

  zero_t: record
    requested: boolean;
    active: boolean;
    label: label_t;
    done: boolean;
  end;

var
  port: port_t;
  sent: round_t;
  splitter: splitter_t;
  banks: array [bank_t] of command_t;
  returns: array [tag_t] of return_t;
  entries: array [tag_t] of entry_t;
  head: tag_t;
  held: label_t;
  zero: zero_t;
  expect_serial: round_t;
  expect_index: index_t;

function total(r: request_t): count_t;
begin
  if r.shifted then
    return r.words + 1;
  end;
  return r.words;
end;

function bank_of(r: request_t; i: index_t): bank_t;
begin
  return (r.bank + i * r.step) % BANKS;
end;

function allocated_entries(): 0..DEPTH;
var
  n: 0..DEPTH;
begin
  n := 0;
  for t: tag_t do
    if entries[t].state != free then
      n := n + 1;
    end;
  end;
  return n;
end;

function drained(): boolean;
begin
  if port.valid | splitter.stage != idle | allocated_entries() != 0 | zero.requested | zero.active | zero.done then
    return false;
  end;
  for t: tag_t do
    if returns[t].valid then
      return false;
    end;
  end;
  for b: bank_t do
    if banks[b].user = client then
      return false;
    end;
  end;
  return true;
end;

-- offer queue: slot 0 holds the oldest ungranted granule, slot 1 the next
-- formed one, and granule first + 1 has been read when skipped is set
function slot_0(): count_t;
begin
  if (splitter.stage = active | splitter.stage = flush) & splitter.first < splitter.formed then
    return splitter.first;
  end;
  return NONE;
end;

function slot_1(): count_t;
var
  i: count_t;
begin
  if slot_0() = NONE then
    return NONE;
  end;
  i := splitter.first + 1;
  if splitter.skipped then
    i := i + 1;
  end;
  if i < splitter.formed then
    return i;
  end;
  return NONE;
end;

-- slot 1 is offered on another bank while it follows slot 0 directly
function offer(second: boolean): count_t;
begin
  if !second then
    return slot_0();
  end;
  if slot_1() = NONE | splitter.skipped then
    return NONE;
  end;
  if bank_of(splitter.request, slot_1()) = bank_of(splitter.request, slot_0()) then
    return NONE;
  end;
  return slot_1();
end;

function offered(b: bank_t): boolean;
begin
  for second: boolean do
    if offer(second) != NONE then
      if bank_of(splitter.request, offer(second)) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the queue has room for a new granule, and the next entry is free
function can_form(): boolean;
var
  waiting: 0..3;
begin
  if splitter.stage != active then
    return false;
  end;
  waiting := splitter.formed - splitter.first;
  if splitter.skipped then
    waiting := waiting - 1;
  end;
  return waiting < 2 & allocated_entries() < DEPTH;
end;

procedure allocate();
var
  t: tag_t;
  i: index_t;
begin
  i := splitter.formed;
  t := (splitter.base + i) % DEPTH;
  assert entries[t].state = free "reorder entry reused";
  entries[t].state := allocated;
  entries[t].first := i = 0;
  entries[t].last := i = total(splitter.request) - 1;
  entries[t].shifted := splitter.request.shifted;
  entries[t].label.serial := splitter.serial;
  entries[t].label.index := i;
  entries[t].label.words := splitter.request.words;
  splitter.formed := i + 1;
  if splitter.formed = total(splitter.request) then
    splitter.stage := flush;
  end;
end;

procedure raise_ready();
begin
  undefine splitter.request;
  undefine splitter.formed;
  undefine splitter.first;
  undefine splitter.skipped;
  splitter.stage := idle;
  assert !port.ready "ready raised twice";
  port.ready := true;
end;

procedure send_return(t: tag_t; label: label_t);
begin
  assert !returns[t].valid "second return for one entry";
  returns[t].valid := true;
  returns[t].label := label;
end;

procedure emit(label: label_t; last: boolean);
begin
  assert label.serial = expect_serial "word of the wrong request";
  assert label.index = expect_index "word out of order";
  assert last = (expect_index = label.words - 1) "last on the wrong word";
  if last then
    expect_serial := expect_serial + 1;
    expect_index := 0;
  else
    expect_index := expect_index + 1;
  end;
end;

startstate
begin
  undefine port;
  port.ready := true;
  port.valid := false;
  sent := 0;
  undefine splitter;
  splitter.stage := idle;
  splitter.base := 0;
  for b: bank_t do
    undefine banks[b];
    banks[b].user := nobody;
  end;
  for t: tag_t do
    undefine returns[t];
    returns[t].valid := false;
    undefine entries[t];
    entries[t].state := free;
  end;
  head := 0;
  undefine held;
  undefine zero;
  zero.requested := false;
  zero.active := false;
  zero.done := false;
  expect_serial := 0;
  expect_index := 0;
end;

-- request port: the client sends on ready, and the splitter must be idle
ruleset b: bank_t; step: bank_t; words: words_t; shifted: boolean do
  rule "request"
    port.ready & !port.valid & sent < REQUESTS
  ==>
  begin
    port.ready := false;
    port.valid := true;
    port.request.bank := b;
    port.request.step := step;
    port.request.words := words;
    port.request.shifted := shifted;
  end;
end;

rule "splitter takes the request"
  port.valid
==>
begin
  assert splitter.stage = idle "request while the splitter is busy";
  splitter.stage := lookup;
  splitter.request := port.request;
  splitter.serial := sent;
  sent := sent + 1;
  undefine port.request;
  port.valid := false;
end;

-- segment table answer, with the valid flag as it is at the lookup; the
-- first two granules are formed together
ruleset found: boolean do
  rule "table answer"
    splitter.stage = lookup
  ==>
  begin
    splitter.request.found := found;
    if !found then
      undefine splitter.request.bank;
      undefine splitter.request.step;
      undefine splitter.request.shifted;
      splitter.stage := waiting_zero;
      zero.requested := true;
    else
      splitter.stage := active;
      splitter.formed := 0;
      splitter.first := 0;
      splitter.skipped := false;
      if allocated_entries() < DEPTH then
        allocate();
        if splitter.stage = active & allocated_entries() < DEPTH then
          allocate();
        end;
      end;
    end;
  end;
end;

rule "splitter forms a granule"
  can_form()
==>
begin
  allocate();
end;

-- a read on a free bank leaves the queue with its tag
ruleset second: boolean do
  rule "grant"
    offer(second) != NONE
    & banks[bank_of(splitter.request, offer(second))].user = nobody
  ==>
  var
    i: index_t;
    b: bank_t;
    t: tag_t;
  begin
    i := offer(second);
    assert i <= splitter.first + 1 "granule read ahead of two older ones";
    b := bank_of(splitter.request, i);
    t := (splitter.base + i) % DEPTH;
    assert entries[t].state = allocated & entries[t].label.index = i "read without its entry";
    banks[b].user := client;
    banks[b].tag := t;
    banks[b].label := entries[t].label;

    if second then
      splitter.skipped := true;
    elsif splitter.skipped then
      splitter.first := i + 2;
      splitter.skipped := false;
    else
      splitter.first := i + 1;
    end;

    -- last read granted and the queue empty, so ready rises
    if splitter.stage = flush & splitter.first = splitter.formed then
      splitter.base := (splitter.base + total(splitter.request)) % DEPTH;
      raise_ready();
    end;
  end;
end;

ruleset b: bank_t do
  rule "other user takes the bank"
    banks[b].user = nobody & offered(b)
  ==>
  begin
    banks[b].user := other;
  end;

  rule "other user leaves the bank"
    banks[b].user = other
  ==>
  begin
    banks[b].user := nobody;
  end;

  rule "bank access"
    banks[b].user = client
  ==>
  begin
    send_return(banks[b].tag, banks[b].label);
    undefine banks[b];
    banks[b].user := nobody;
  end;
end;

ruleset t: tag_t do
  rule "return"
    returns[t].valid
  ==>
  begin
    assert entries[t].state = allocated "return to an entry that waits for none";
    assert entries[t].label = returns[t].label "return to the wrong entry";
    entries[t].state := filled;
    undefine returns[t];
    returns[t].valid := false;
  end;
end;

-- merger: the first granule of a shifted request only goes to the held
-- register, and every later one makes a word with it
rule "merger takes the head entry"
  entries[head].state = filled & !zero.active
==>
var
  e: entry_t;
begin
  e := entries[head];
  undefine entries[head];
  entries[head].state := free;
  head := (head + 1) % DEPTH;
  if !e.shifted then
    emit(e.label, e.last);
  elsif !e.first then
    assert held.serial = e.label.serial & held.index + 1 = e.label.index "word from unrelated granules";
    emit(held, e.last);
  end;
  undefine held;
  if e.shifted & !e.last then
    held := e.label;
  end;
end;

-- zero words for an invalid segment, once the buffer is empty
rule "merger takes the zero request"
  zero.requested & !zero.active & allocated_entries() = 0
==>
begin
  zero.requested := false;
  zero.active := true;
  zero.label.serial := splitter.serial;
  zero.label.index := 0;
  zero.label.words := splitter.request.words;
  assert splitter.stage = waiting_zero "zero request taken twice";
  splitter.stage := sending;
end;

rule "merger sends a zero word"
  zero.active
==>
begin
  emit(zero.label, zero.label.index = zero.label.words - 1);
  if zero.label.index = zero.label.words - 1 then
    undefine zero.label;
    zero.active := false;
    zero.done := true;
  else
    zero.label.index := zero.label.index + 1;
  end;
end;

rule "splitter receives zero done"
  zero.done
==>
begin
  assert splitter.stage = sending "zero done without a zero request";
  zero.done := false;
  raise_ready();
end;

rule "next round"
  sent = REQUESTS & expect_serial = REQUESTS & drained()
==>
begin
  sent := 0;
  expect_serial := 0;
end;
