-- One rule is one clk_acq edge. The model keeps two banks of two rows, two
-- reorder entries and requests of up to two words, the smallest size at
-- which the writer and both clients meet on one bank and a granule is read
-- ahead of its predecessor. A request on one bank (increment 2) and a
-- request to an invalid segment have one word, so that the run stays well
-- within its time limit.

-- Client 0 is modelled in full. Client 1 is reduced to its offers at the
-- bank arbiter and to its table lookups, which may go first at most once
-- while client 0 waits, as the rotating priority allows. Its offers are free
-- on every edge, except that an overdue slot 0 stays on its bank without a
-- slot 1, and on every edge it may lead and may owe cycles. The clients are
-- identical, so what holds for client 0 holds for both.

-- Granule addresses are counted from the write pointer, so the granule in the
-- input register is at 0 and the one in the write register at GRANULES - 1,
-- and every stored address moves down by one when the pointer advances.
-- Sample data is reduced to whether a read returns the newest granule
-- accepted before its bank-access edge.

const
  BANKS: 2;
  GRANULES: 4;
  DEPTH: 2;
  MAX_WORDS: 2;
  MAX_GRANULES: 3;
  NONE: 3;
  LANES: 2;
  -- The design saturates its count of owed cycles at 7. A request of at
  -- most three granules can be granted one pair at most, so only whether
  -- the count is zero changes a grant, and it saturates at 1 here.
  DEFICIT_MAX: 1;
  AGE_LIMIT: 5;
  WAIT_LIMIT: 3;
  LATENCY_LIMIT: 12;
  PROGRESS_LIMIT: 12;
  BACKLOG_LIMIT: 4;
  DOUBLED_WORDS: 4;
  BACKLOG_MAX: BACKLOG_LIMIT + 2 * MAX_WORDS;

type
  bank_t: 0..BANKS - 1;
  offer_t: 0..BANKS;
  granule_t: 0..GRANULES - 1;
  tag_t: 0..DEPTH - 1;
  lane_t: 0..LANES - 1;
  deficit_t: 0..DEFICIT_MAX;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_GRANULES - 1;
  count_t: 0..MAX_GRANULES;

  request_t: record
    found: boolean;
    start: granule_t;
    increment: granule_t;
    words: words_t;
    shifted: boolean;
  end;

  label_t: record
    serial: boolean;
    index: index_t;
    words: words_t;
  end;

  stage_t: enum { idle, lookup, table_read, table_entry, active, flush, drain, zero, sending };

  splitter_t: record
    stage: stage_t;
    request: request_t;
    serial: boolean;
    age: 0..AGE_LIMIT;
    formed: count_t;
    first: count_t;
    skipped: boolean;
    base: tag_t;
    wait: 0..WAIT_LIMIT;
    yielded: boolean;
    deficit: deficit_t;
  end;

  read_t: record
    valid: boolean;
    address: granule_t;
    fresh: boolean;
    tag: tag_t;
  end;

  entry_state_t: enum { free, allocated, filled };

  entry_t: record
    state: entry_state_t;
    first: boolean;
    last: boolean;
    shifted: boolean;
    label: label_t;
  end;

  word_t: record
    valid: boolean;
    last: boolean;
    zero_end: boolean;
    label: label_t;
  end;

  zero_t: record
    active: boolean;
    label: label_t;
  end;

  port_t: record
    valid: boolean;
    request: request_t;
  end;

  arbitration_t: record
    take_0: boolean;
    take_1: boolean;
    other_take_0: boolean;
    other_take_1: boolean;
  end;

  latency_t: record
    active: boolean;
    serial: boolean;
    cycles: 0..LATENCY_LIMIT;
  end;

  state_t: record
    port: port_t;
    ready: boolean;
    splitter: splitter_t;
    command: array [lane_t] of read_t;
    access: array [lane_t] of read_t;
    returned: array [lane_t] of read_t;
    entries: array [tag_t] of entry_t;
    head: tag_t;
    held: label_t;
    started: boolean;
    slack: boolean;
    zero: zero_t;
    output: word_t;
    skid: word_t;
    taken: boolean;
    backlog: 0..BACKLOG_MAX;
    stalled: boolean;
    transfer_index: 0..DOUBLED_WORDS;
    expect_serial: boolean;
    expect_index: index_t;
    latency: latency_t;
    quiet: 0..PROGRESS_LIMIT;
    input: boolean;
    write: boolean;
    other_overdue: offer_t;
    ring_wrote: boolean;
  end;

var
  s: state_t;

function bank(g: granule_t): bank_t;
begin
  return g % BANKS;
end;

function total(r: request_t): count_t;
begin
  if r.shifted then
    return r.words + 1;
  end;
  return r.words;
end;

function granule(r: request_t; i: index_t): granule_t;
begin
  return (r.start + i * r.increment) % GRANULES;
end;

function moved(g: granule_t; advance: boolean): granule_t;
begin
  if advance then
    return (g + GRANULES - 1) % GRANULES;
  end;
  return g;
end;

function allocated_entries(var x: state_t): 0..DEPTH;
var
  n: 0..DEPTH;
begin
  n := 0;
  for t: tag_t do
    if x.entries[t].state != free then
      n := n + 1;
    end;
  end;
  return n;
end;

function tag(var x: state_t; i: index_t): tag_t;
begin
  return (x.splitter.base + i) % DEPTH;
end;

function lane(t: tag_t): lane_t;
begin
  return t % LANES;
end;

function reads_empty(var x: state_t): boolean;
begin
  for l: lane_t do
    if x.command[l].valid | x.access[l].valid | x.returned[l].valid then
      return false;
    end;
  end;
  return true;
end;

function drained(var x: state_t): boolean;
begin
  return !x.port.valid & x.splitter.stage = idle & reads_empty(x)
    & allocated_entries(x) = 0 & !x.zero.active & !x.output.valid & !x.skid.valid;
end;

function holds_serial(var x: state_t; serial: boolean): boolean;
begin
  if x.output.valid then
    if x.output.label.serial = serial then
      return true;
    end;
  end;
  if x.skid.valid then
    if x.skid.label.serial = serial then
      return true;
    end;
  end;
  for t: tag_t do
    if x.entries[t].state != free then
      if x.entries[t].label.serial = serial then
        return true;
      end;
    end;
  end;
  return false;
end;

-- offer queue: slot 0 holds the oldest ungranted granule, slot 1 the next
-- formed one, and granule first + 1 has been read when skipped is set
function slot_0(var x: state_t): count_t;
begin
  if (x.splitter.stage = active | x.splitter.stage = flush) & x.splitter.first < x.splitter.formed then
    return x.splitter.first;
  end;
  return NONE;
end;

function slot_1(var x: state_t): count_t;
var
  i: count_t;
begin
  if slot_0(x) = NONE then
    return NONE;
  end;
  i := x.splitter.first + 1;
  if x.splitter.skipped then
    i := i + 1;
  end;
  if i < x.splitter.formed then
    return i;
  end;
  return NONE;
end;

-- slot 1 is offered on another bank while it follows slot 0 directly
function offer_1(var x: state_t): count_t;
begin
  if slot_1(x) = NONE | x.splitter.skipped then
    return NONE;
  end;
  if bank(granule(x.splitter.request, slot_1(x))) = bank(granule(x.splitter.request, slot_0(x))) then
    return NONE;
  end;
  return slot_1(x);
end;

-- The writer takes its bank, then the four offers are served in order,
-- each on a bank that neither the writer nor an earlier grant holds. With
-- a leader the order is leader slot 0, leader slot 1, other slot 0, other
-- slot 1, and of two leaders the one with the older request goes first.
-- Without one it is slot 0 of the overdue client or else of the priority
-- client, the other slot 0, then the slot 1 offers by priority. A slot 1
-- offer goes with the same client's slot 0 only while that client owes
-- cycles and the two reads are on different lanes. The rotating priority
-- is reduced to this: client 1 may hold it unless it has been granted a
-- read while client 0 waited, because client 0 then holds the priority
-- until its own next grant.
function arbitrate(var x: state_t; other_0: offer_t; other_1: offer_t; other_wins: boolean;
                   lead_0: boolean; lead_1: boolean; other_older: boolean; other_owes: boolean): arbitration_t;
var
  r: arbitration_t;
  busy: array [bank_t] of boolean;
  index_0: count_t;
  index_1: count_t;
  offered: array [0..1] of array [0..1] of offer_t;
  pair_open: array [0..1] of boolean;
  granted: array [0..1] of array [0..1] of boolean;
  order_client: array [0..3] of 0..1;
  order_slot: array [0..3] of 0..1;
  priority: 0..1;
  first_winner: 0..1;
  leader: 0..1;
  client: 0..1;
  slot: 0..1;
  b: offer_t;
begin
  r.take_0 := false;
  r.take_1 := false;
  r.other_take_0 := false;
  r.other_take_1 := false;
  if x.splitter.stage != active & x.splitter.stage != flush then
    return r;
  end;

  for c: 0..1 do
    for k: 0..1 do
      offered[c][k] := BANKS;
      granted[c][k] := false;
    end;
  end;
  for k: bank_t do
    busy[k] := false;
  end;
  if x.input then
    busy[bank(0)] := true;
  end;

  -- offers
  index_0 := slot_0(x);
  index_1 := offer_1(x);
  pair_open[0] := false;
  if index_0 != NONE then
    offered[0][0] := bank(granule(x.splitter.request, index_0));
  end;
  if index_1 != NONE then
    offered[0][1] := bank(granule(x.splitter.request, index_1));
    pair_open[0] := x.splitter.deficit != 0 & lane(tag(x, index_0)) != lane(tag(x, index_1));
  end;
  offered[1][0] := other_0;
  offered[1][1] := other_1;
  pair_open[1] := other_owes;

  -- order of the offers
  if x.splitter.yielded | !other_wins then
    priority := 0;
  else
    priority := 1;
  end;
  if x.splitter.skipped != (x.other_overdue != BANKS) then
    if x.splitter.skipped then
      first_winner := 0;
    else
      first_winner := 1;
    end;
  else
    first_winner := priority;
  end;
  if lead_0 | lead_1 then
    if lead_0 & !(lead_1 & other_older) then
      leader := 0;
    else
      leader := 1;
    end;
    order_client[0] := leader;
    order_client[1] := leader;
    order_client[2] := 1 - leader;
    order_client[3] := 1 - leader;
    order_slot[0] := 0;
    order_slot[1] := 1;
    order_slot[2] := 0;
    order_slot[3] := 1;
  else
    order_client[0] := first_winner;
    order_client[1] := 1 - first_winner;
    order_client[2] := priority;
    order_client[3] := 1 - priority;
    order_slot[0] := 0;
    order_slot[1] := 0;
    order_slot[2] := 1;
    order_slot[3] := 1;
  end;

  -- grants in that order
  for p: 0..3 do
    client := order_client[p];
    slot := order_slot[p];
    b := offered[client][slot];
    if b != BANKS then
      if !busy[b] & (slot = 0 | !granted[client][0] | pair_open[client]) then
        granted[client][slot] := true;
        busy[b] := true;
      end;
    end;
  end;

  r.take_0 := granted[0][0];
  r.take_1 := granted[0][1];
  r.other_take_0 := granted[1][0];
  r.other_take_1 := granted[1][1];
  return r;
end;

-- The count of owed cycles is kept only while two granules that follow each
-- other on two banks are left to be granted. A read ahead must wait for the
-- read before it.
function pair_ahead(var x: state_t): boolean;
begin
  if x.splitter.request.increment % BANKS = 0 then
    return false;
  end;
  if x.splitter.skipped then
    return total(x.splitter.request) >= x.splitter.first + 4;
  end;
  return total(x.splitter.request) >= x.splitter.first + 2;
end;

function weight(words: words_t): 0..2 * MAX_WORDS;
begin
  if words > DOUBLED_WORDS then
    return words + DOUBLED_WORDS;
  end;
  return 2 * words;
end;

procedure empty_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure free_entry(var e: entry_t);
begin
  undefine e;
  e.state := free;
end;

procedure stop_latency();
begin
  undefine s.latency;
  s.latency.active := false;
end;

procedure allocate(i: index_t);
var
  t: tag_t;
begin
  t := (s.splitter.base + i) % DEPTH;
  assert s.entries[t].state = free "reorder entry reused";
  s.entries[t].state := allocated;
  s.entries[t].first := i = 0;
  s.entries[t].last := i = total(s.splitter.request) - 1;
  s.entries[t].shifted := s.splitter.request.shifted;
  s.entries[t].label.serial := s.splitter.serial;
  s.entries[t].label.index := i;
  s.entries[t].label.words := s.splitter.request.words;
end;

procedure clock(capture: boolean; ring: boolean; ready: boolean; other_0: offer_t; other_1: offer_t;
                other_lookup: boolean; other_first: boolean; lead_0: boolean; lead_1: boolean; other_older: boolean;
                other_owes: boolean);
var
  now: state_t;
  looked_up: boolean;
  result: arbitration_t;
  offer_0: count_t;
  offer_1_index: count_t;
  take_0: boolean;
  take_1: boolean;
  granted: boolean;
  index: count_t;
  used: array [bank_t] of 0..4;
  b: bank_t;
  l: lane_t;
  stay_0: boolean;
  stay_1: boolean;
  form: boolean;
  form_pair: boolean;
  free_entries: 0..DEPTH;
  t: tag_t;
  consume: boolean;
  push: boolean;
  due: boolean;
  word: word_t;
  out_free: boolean;
  zero_done: boolean;
  popped: boolean;
  doubled: boolean;
  transferred: 0..2;
  backlog_low: boolean;
  started: boolean;
  hit: boolean;
  hits: 0..LANES;
begin
  now := s;

  -- table port: ring control first, then the splitters
  looked_up := !ring & now.splitter.stage = lookup & !(other_lookup & other_first);
  if !ring & now.splitter.stage = lookup & !looked_up then
    s.splitter.yielded := true;
  end;
  s.ring_wrote := ring;

  -- bank arbiter
  result := arbitrate(now, other_0, other_1, other_first, lead_0, lead_1, other_older, other_owes);
  offer_0 := slot_0(now);
  offer_1_index := offer_1(now);
  take_0 := result.take_0;
  take_1 := result.take_1;
  granted := take_0 | take_1;
  if now.splitter.stage = active | now.splitter.stage = flush then
    if granted then
      s.splitter.yielded := false;
    elsif result.other_take_0 | result.other_take_1 then
      s.splitter.yielded := true;
    end;
    if result.other_take_1 & !result.other_take_0 then
      s.other_overdue := other_0;
    elsif result.other_take_0 then
      s.other_overdue := BANKS;
    end;
  end;

  -- every bank carries at most one read
  for k: bank_t do
    used[k] := 0;
  end;
  if take_0 then
    b := bank(granule(now.splitter.request, offer_0));
    used[b] := used[b] + 1;
  end;
  if take_1 then
    b := bank(granule(now.splitter.request, offer_1_index));
    used[b] := used[b] + 1;
  end;
  if result.other_take_0 then
    used[other_0] := used[other_0] + 1;
  end;
  if result.other_take_1 then
    used[other_1] := used[other_1] + 1;
  end;
  for k: bank_t do
    assert used[k] <= 1 "two reads on one bank";
  end;

  -- a pair only while cycles are owed, on two banks and two lanes
  if take_0 & take_1 then
    assert !isundefined(now.splitter.deficit) & now.splitter.deficit != 0 "pair granted with nothing owed";
    assert offer_1_index = offer_0 + 1 "pair of granules that do not follow";
    assert bank(granule(now.splitter.request, offer_0)) != bank(granule(now.splitter.request, offer_1_index)) "pair on one bank";
    assert lane(tag(now, offer_0)) != lane(tag(now, offer_1_index)) "pair on one lane";
  end;

  -- A leading client's oldest read waits only for the writer, and then the
  -- read ahead goes instead, or has gone, or is not yet formed.
  if lead_0 & !(lead_1 & other_older) & offer_0 != NONE & !take_0 then
    assert now.input & bank(granule(now.splitter.request, offer_0)) = bank(0)
      & (take_1 | now.splitter.skipped | slot_1(now) = NONE) "leading read waits";
  end;

  -- the writer's bank at the access edge was predicted at the grant
  for k: lane_t do
    if now.command[k].valid & now.write then
      assert bank(now.command[k].address) != bank(GRANULES - 1) "read and write on one bank";
    end;
  end;

  -- request port
  started := false;
  if now.ready & now.port.valid then
    assert now.splitter.stage = idle "request accepted while busy";
    started := true;
    s.splitter.stage := lookup;
    s.splitter.request := now.port.request;
    s.splitter.serial := !now.splitter.serial;
    s.splitter.age := 0;
    s.splitter.yielded := false;
    s.ready := false;
    undefine s.port;
    s.port.valid := false;
  end;

  -- backlog, counted from the edge after a request is accepted and compared
  -- as it will be after this edge
  popped := now.output.valid & ready;
  doubled := popped & now.transfer_index != DOUBLED_WORDS;
  transferred := 0;
  if doubled then
    transferred := 2;
  elsif popped then
    transferred := 1;
  end;
  backlog_low := now.backlog <= BACKLOG_LIMIT + transferred;
  s.taken := started;
  if now.taken then
    s.backlog := now.backlog + weight(now.splitter.request.words) - transferred;
  else
    s.backlog := now.backlog - transferred;
  end;
  if popped & now.output.last then
    s.transfer_index := 0;
  elsif doubled then
    s.transfer_index := now.transfer_index + 1;
  end;

  -- a word has waited for rdN_ready since the client was last drained
  if drained(now) then
    s.stalled := false;
  elsif now.output.valid & !ready then
    s.stalled := true;
  end;

  -- splitter
  if !isundefined(now.splitter.age) then
    if now.splitter.age < AGE_LIMIT then
      s.splitter.age := now.splitter.age + 1;
    end;
  end;
  free_entries := DEPTH - allocated_entries(now);
  stay_0 := offer_0 != NONE & !take_0;
  stay_1 := slot_1(now) != NONE & !take_1;
  switch now.splitter.stage
  case lookup:
    if looked_up then
      s.splitter.stage := table_read;
      undefine s.splitter.yielded;
    end;
  case table_read:
    s.splitter.stage := table_entry;
  case table_entry:
    if !now.splitter.request.found then
      s.splitter.stage := zero;
      undefine s.splitter.age;
    else
      s.splitter.formed := 0;
      s.splitter.first := 0;
      s.splitter.skipped := false;
      s.splitter.wait := 0;
      s.splitter.yielded := false;
      if pair_ahead(s) then
        s.splitter.deficit := 0;
      end;

      -- the first two granules are formed together
      if free_entries >= 1 then
        allocate(0);
        s.splitter.formed := 1;
        if total(now.splitter.request) >= 2 & free_entries >= 2 then
          allocate(1);
          s.splitter.formed := 2;
        end;
      end;
      if s.splitter.formed = total(now.splitter.request) then
        s.splitter.stage := flush;
      else
        s.splitter.stage := active;
      end;
    end;
  case active, flush:
    -- The wait is counted from the last edge in which client 1 led ahead of
    -- client 0. With two banks a leading stream meets the bank of client 0
    -- every other cycle and the writer can take it in between, while with
    -- eight banks a stream meets each bank once in eight cycles.
    if granted | lead_1 & !(lead_0 & !other_older) then
      s.splitter.wait := 0;
    elsif offer_0 != NONE then
      assert now.splitter.wait < WAIT_LIMIT "read waits too long for a bank";
      s.splitter.wait := now.splitter.wait + 1;
    end;

    -- cycles owed by the request
    if offer_0 != NONE & !granted then
      if !isundefined(now.splitter.deficit) then
        if now.splitter.deficit != DEFICIT_MAX then
          s.splitter.deficit := now.splitter.deficit + 1;
        end;
      end;
    elsif take_0 & take_1 then
      s.splitter.deficit := now.splitter.deficit - 1;
    end;

    -- granted reads leave the queue
    if take_0 then
      if now.splitter.skipped | take_1 then
        s.splitter.first := now.splitter.first + 2;
      else
        s.splitter.first := now.splitter.first + 1;
      end;
    end;
    s.splitter.skipped := stay_0 & (now.splitter.skipped | take_1);

    -- then one more granule, or two when both slots are free
    form := now.splitter.stage = active & free_entries >= 1 & !(stay_0 & stay_1);
    form_pair := form & !stay_0 & !stay_1 & free_entries >= 2 & now.splitter.formed + 2 <= total(now.splitter.request);
    if form then
      allocate(now.splitter.formed);
      s.splitter.formed := now.splitter.formed + 1;
      if form_pair then
        allocate(now.splitter.formed + 1);
        s.splitter.formed := now.splitter.formed + 2;
      end;
      if s.splitter.formed = total(now.splitter.request) then
        s.splitter.stage := flush;
      end;
    end;
    if !pair_ahead(s) then
      undefine s.splitter.deficit;
    end;

    -- the last read is granted, and ready rises once the backlog is low
    if now.splitter.stage = flush & !stay_0 & !stay_1 then
      s.splitter.base := (now.splitter.base + total(now.splitter.request)) % DEPTH;
      undefine s.splitter.request;
      undefine s.splitter.age;
      undefine s.splitter.formed;
      undefine s.splitter.first;
      undefine s.splitter.skipped;
      undefine s.splitter.wait;
      undefine s.splitter.yielded;
      undefine s.splitter.deficit;
      s.other_overdue := BANKS;
      assert backlog_low | s.stalled "request held by the backlog without a stall";
      if backlog_low then
        s.splitter.stage := idle;
        s.ready := true;
      else
        s.splitter.stage := drain;
      end;
    end;
  case drain:
    if backlog_low then
      s.splitter.stage := idle;
      s.ready := true;
    end;
  else
  end;

  -- granted reads, each down the lane of its tag
  for k: lane_t do
    empty_read(s.command[k]);
  end;
  for slot: 0..1 do
    index := NONE;
    if slot = 0 & take_0 then
      index := offer_0;
    elsif slot = 1 & take_1 then
      index := offer_1_index;
    end;
    if index != NONE then
      if !isundefined(now.splitter.age) then
        assert now.splitter.age >= index + 2 "granule read before its window";
        assert now.splitter.age >= index + 3 | slot = 1 & !take_0 "granule read early without cause";
      end;
      l := lane(tag(now, index));
      assert !s.command[l].valid "two reads on one lane";
      s.command[l].valid := true;
      s.command[l].tag := tag(now, index);
      s.command[l].address := moved(granule(now.splitter.request, index), now.input);
    end;
  end;

  -- Bank access, with the input register compared in the cycle before it.
  -- A read that hits is served from the bypass register, so it is fresh.
  hits := 0;
  for k: lane_t do
    empty_read(s.access[k]);
    if now.command[k].valid then
      hit := now.input & now.command[k].address = 0;
      if hit then
        hits := hits + 1;
      end;
      s.access[k].valid := true;
      s.access[k].tag := now.command[k].tag;
      s.access[k].fresh := hit | !(now.write & now.command[k].address = GRANULES - 1);
    end;
  end;
  assert hits <= 1 "two bypass hits for one data register";

  -- bank output register or bypass register, then the reorder entry
  for k: lane_t do
    empty_read(s.returned[k]);
    if now.access[k].valid then
      assert now.access[k].fresh "stale granule returned";
      s.returned[k].valid := true;
      s.returned[k].tag := now.access[k].tag;
    end;
    if now.returned[k].valid then
      t := now.returned[k].tag;
      assert lane(t) = k "entry written from another lane";
      assert now.entries[t].state = allocated "return to an entry that waits for none";
      s.entries[t].state := filled;
    end;
  end;

  -- merger: words 1 to 3 of a request each wait for one more empty cycle,
  -- and with two words at most only word 1 waits
  t := now.head;
  due := !now.started | now.slack;
  consume := !now.skid.valid & now.entries[t].state = filled & !now.zero.active & due;
  push := false;
  if now.zero.active & !now.skid.valid then
    push := true;
    word.last := now.zero.label.index = now.zero.label.words - 1;
    word.label := now.zero.label;
    word.zero_end := word.last;
  elsif consume then
    free_entry(s.entries[t]);
    s.head := (t + 1) % DEPTH;
    undefine s.held;
    if now.entries[t].shifted & !now.entries[t].last then
      s.held := now.entries[t].label;
    end;
    if now.entries[t].shifted then
      if !now.entries[t].first then
        assert now.held.serial = now.entries[t].label.serial & now.held.index + 1 = now.entries[t].label.index "word from unrelated granules";
        push := true;
        word.label := now.held;
      end;
    else
      push := true;
      word.label := now.entries[t].label;
    end;
    word.last := now.entries[t].last;
    word.zero_end := false;
  end;
  word.valid := push;
  if push & !now.zero.active then
    s.started := !word.last;
    s.slack := false;
  elsif now.started then
    s.slack := true;
  end;

  -- zero words for an invalid segment, once the buffer is empty
  if now.splitter.stage = zero & !now.zero.active & allocated_entries(now) = 0 then
    s.splitter.stage := sending;
    s.zero.active := true;
    s.zero.label.serial := now.splitter.serial;
    s.zero.label.index := 0;
    s.zero.label.words := now.splitter.request.words;
  elsif now.zero.active & !now.skid.valid then
    if now.zero.label.index = now.zero.label.words - 1 then
      undefine s.zero;
      s.zero.active := false;
    else
      s.zero.label.index := now.zero.label.index + 1;
    end;
  end;

  -- output register and skid register
  out_free := !now.output.valid | ready;
  zero_done := false;
  if popped then
    assert now.output.label.serial = now.expect_serial "word of the wrong request";
    assert now.output.label.index = now.expect_index "word out of order";
    assert now.output.last = (now.output.label.index = now.output.label.words - 1) "last on the wrong word";
    if now.output.last then
      s.expect_serial := !now.expect_serial;
      s.expect_index := 0;
    else
      s.expect_index := now.expect_index + 1;
    end;
  end;
  if out_free then
    if now.skid.valid then
      s.output := now.skid;
      zero_done := now.skid.zero_end;
      empty_word(s.skid);
    elsif push then
      s.output := word;
      zero_done := word.zero_end;
    else
      empty_word(s.output);
    end;
  elsif push then
    s.skid := word;
  end;

  -- the last zero word is presented, so ready rises
  if now.splitter.stage = sending & zero_done then
    undefine s.splitter.request;
    s.splitter.stage := idle;
    s.ready := true;
  end;

  -- first word latency with client 1 idle and the output ready
  if now.latency.active then
    if !ready | other_0 != BANKS | other_lookup then
      stop_latency();
    else
      assert now.latency.cycles < LATENCY_LIMIT "first word too late";
      s.latency.cycles := now.latency.cycles + 1;
      if s.output.valid & (!now.output.valid | popped) then
        if s.output.label.serial = now.latency.serial & s.output.label.index = 0 then
          stop_latency();
        end;
      end;
    end;
  end;

  -- with the output ready and client 1 idle, a client holding work moves a
  -- word within PROGRESS_LIMIT edges
  if popped | !ready | other_0 != BANKS | other_lookup | drained(now) then
    s.quiet := 0;
  else
    assert now.quiet < PROGRESS_LIMIT "no word leaves";
    s.quiet := now.quiet + 1;
  end;

  if started & !s.latency.active & !holds_serial(now, s.splitter.serial) then
    s.latency.active := true;
    s.latency.serial := s.splitter.serial;
    s.latency.cycles := 0;
  end;

  -- The age is dropped once the last granule of the request is past the
  -- early window, because no later read can then fail either check.
  if !isundefined(s.splitter.age) then
    if s.splitter.request.found then
      if s.splitter.age >= total(s.splitter.request) + 2 then
        undefine s.splitter.age;
      end;
    end;
  end;

  -- With no request open the serial numbers and tag pointers have no
  -- meaning, so they go back to their start values.
  if drained(s) & !s.latency.active then
    s.splitter.serial := false;
    s.expect_serial := true;
    s.splitter.base := 0;
    s.head := 0;
  end;

  -- the request and client 1's overdue read follow the write pointer
  if s.splitter.stage != idle & s.splitter.stage != drain then
    if s.splitter.request.found then
      s.splitter.request.start := moved(s.splitter.request.start, now.input);
    end;
  end;
  if s.other_overdue != BANKS & now.input then
    s.other_overdue := (s.other_overdue + BANKS - 1) % BANKS;
  end;

  -- write pipeline
  s.write := now.input;
  s.input := capture;
end;

startstate
begin
  undefine s;
  s.port.valid := false;
  s.ready := true;
  s.splitter.stage := idle;
  s.splitter.serial := false;
  s.splitter.base := 0;
  for k: lane_t do
    empty_read(s.command[k]);
    empty_read(s.access[k]);
    empty_read(s.returned[k]);
  end;
  for t: tag_t do
    free_entry(s.entries[t]);
  end;
  s.head := 0;
  s.started := false;
  s.slack := false;
  s.zero.active := false;
  empty_word(s.output);
  empty_word(s.skid);
  s.taken := false;
  s.backlog := 0;
  s.stalled := false;
  s.transfer_index := 0;
  s.expect_serial := true;
  s.expect_index := 0;
  s.latency.active := false;
  s.quiet := 0;
  s.input := false;
  s.write := false;
  s.other_overdue := BANKS;
  s.ring_wrote := false;
end;

-- a request is raised while ready is high, so the port holds it for one edge
ruleset start: granule_t; increment: 1..2; words: words_t; shifted: boolean do
  rule "request"
    s.ready & !s.port.valid
    & (increment = 1 | words = 1)
  ==>
  begin
    s.port.valid := true;
    s.port.request.found := true;
    s.port.request.start := start;
    s.port.request.increment := increment;
    s.port.request.words := words;
    s.port.request.shifted := shifted;
  end;
end;

rule "request to an invalid segment"
  s.ready & !s.port.valid
==>
begin
  s.port.valid := true;
  s.port.request.found := false;
  s.port.request.words := 1;
end;

-- the priority is chosen only where it changes a grant
function tie(var x: state_t; other_0: offer_t; other_1: offer_t; lead_0: boolean; lead_1: boolean; other_older: boolean;
             other_owes: boolean): boolean;
var
  r: arbitration_t;
  q: arbitration_t;
begin
  r := arbitrate(x, other_0, other_1, false, lead_0, lead_1, other_older, other_owes);
  q := arbitrate(x, other_0, other_1, true, lead_0, lead_1, other_older, other_owes);
  return r.take_0 != q.take_0 | r.take_1 != q.take_1 | r.other_take_0 != q.other_take_0 | r.other_take_1 != q.other_take_1;
end;

-- Capture is never high on three edges in a row, so the writer leaves a bank
-- free for at least two cycles after writing it. With eight banks it leaves
-- it free for seven, and with two a writer that came back every second
-- cycle would hold each bank half the time.
function capture_allowed(capture: boolean): boolean;
begin
  return !(capture & s.input & s.write);
end;

-- client 1 may already have an overdue read when client 0 starts to issue
ruleset b: bank_t do
  rule "client 1 holds an overdue read"
    s.splitter.stage = table_entry & s.splitter.request.found & s.other_overdue = BANKS
  ==>
  begin
    s.other_overdue := b;
  end;
end;

-- While client 0 waits for the table, the ring control writes it at most
-- every other edge and client 1 may ask for it or win it.
ruleset capture: boolean; ready: boolean; ring: boolean; other_lookup: boolean; other_first: boolean do
  rule "edge, lookup"
    s.splitter.stage = lookup
    & capture_allowed(capture)
    & !(ring & s.ring_wrote)
    & (other_first -> other_lookup & !ring & !s.splitter.yielded)
  ==>
  begin
    clock(capture, ring, ready, BANKS, BANKS, other_lookup, other_first, false, false, false, false);
  end;
end;

-- While client 0 issues, client 1 offers any banks, except that an overdue
-- slot 0 stays on its bank without a slot 1, and it may lead at any edge.
-- Client 0 leads while its request crosses banks, because the design leads
-- while the merger holds fewer than 12 entries and the model's merger never
-- holds that many. Which of two leaders is older is free, because client 1
-- may have started its request at any edge.
function other_slot_0(choice: 0..4): offer_t;
begin
  switch choice
  case 0: return BANKS;
  case 1, 3: return 0;
  else return 1;
  end;
end;

function other_slot_1(choice: 0..4): offer_t;
begin
  switch choice
  case 3: return 1;
  case 4: return 0;
  else return BANKS;
  end;
end;

-- lead: none, client 0, client 1, both with client 0 older, both with client 1 older
ruleset capture: boolean; ready: boolean; choice: 0..4; lead: 0..4; other_owes: boolean; other_first: boolean do
  rule "edge, issue"
    (other_owes -> choice >= 3)
    & (lead >= 2 -> choice != 0)
    & (s.splitter.stage = active | s.splitter.stage = flush)
    & capture_allowed(capture)
    & ((lead = 1 | lead >= 3) = (s.splitter.request.increment % BANKS != 0))
    & (choice != 0 -> s.splitter.first < s.splitter.formed)
    & (s.other_overdue != BANKS & choice != 0 -> other_slot_0(choice) = s.other_overdue & choice <= 2)
    & (other_first -> lead = 0 & !s.splitter.yielded
       & tie(s, other_slot_0(choice), other_slot_1(choice), lead = 1 | lead >= 3, lead >= 2, lead = 4, other_owes))
  ==>
  begin
    clock(capture, false, ready, other_slot_0(choice), other_slot_1(choice), false, other_first,
          lead = 1 | lead >= 3, lead >= 2, lead = 4, other_owes);
  end;
end;

ruleset capture: boolean; ready: boolean do
  rule "edge"
    s.splitter.stage != lookup & s.splitter.stage != active & s.splitter.stage != flush
    & capture_allowed(capture)
  ==>
  begin
    clock(capture, false, ready, BANKS, BANKS, false, false, false, false, false, false);
  end;
end;

cover "ready held by the backlog"
  s.splitter.stage = drain;
