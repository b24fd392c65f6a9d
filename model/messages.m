const
  CLIENTS: 2;
  BANKS: 2;
  DEPTH: 2;
  MAX_WORDS: 2;
  MAX_GRANULES: 3;
  SERIALS: 2;
  BACKLOG_LIMIT: 4;
  DOUBLED_WORDS: 4;
  WRITER_HOLD: 2;
  WRITER_GAP: 2;
  WAIT_LIMIT: 4;
  LANES: 2;
  -- The design saturates its count of owed cycles at 7. A request of at
  -- most three granules can be granted one pair at most, so only whether
  -- the count is zero changes a grant, and it saturates at 1 here.
  DEFICIT_MAX: 1;

type
  client_t: 0..CLIENTS - 1;
  bank_t: 0..BANKS - 1;
  writer_t: 0..BANKS;
  tag_t: 0..DEPTH - 1;
  lane_t: 0..LANES - 1;
  count_t: 0..DEPTH;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_GRANULES - 1;
  formed_t: 0..MAX_GRANULES;
  serial_t: 0..SERIALS - 1;
  outstanding_t: 0..SERIALS;
  backlog_t: 0..SERIALS * 2 * MAX_WORDS;

  request_t: record
    words: words_t;
    shifted: boolean;
    start: bank_t;
  end;

  label_t: record
    serial: serial_t;
    index: index_t;
  end;

  stage_t: enum { idle, lookup, active, flush, zero, sending };

  slot_t: record
    valid: boolean;
    tag: tag_t;
    index: index_t;
  end;

  splitter_t: record
    stage: stage_t;
    serial: serial_t;
    request: request_t;
    formed: formed_t;
    slots: array [0..1] of slot_t;
    skipped: boolean;
    deficit: 0..DEFICIT_MAX;
  end;

  entry_state_t: enum { free, pending, filled };

  entry_t: record
    state: entry_state_t;
    label: label_t;
    last: boolean;
    shifted: boolean;
  end;

  word_t: record
    valid: boolean;
    zero: boolean;
    label: label_t;
    last: boolean;
  end;

  merger_t: record
    entries: array [tag_t] of entry_t;
    head: tag_t;
    allocate: tag_t;
    used: count_t;
    held_valid: boolean;
    held: label_t;
    zero_active: boolean;
    zero_serial: serial_t;
    zero_index: index_t;
    zero_words: words_t;
    output: word_t;
    skid: word_t;
  end;

  path_t: enum { none, to_bank, from_bank, from_bypass };

  message_t: record
    path: path_t;
    client: client_t;
    tag: tag_t;
    data: label_t;
  end;

  ledger_t: record
    found: boolean;
    words: words_t;
  end;

  client_state_t: record
    ready: boolean;
    outstanding: outstanding_t;
    backlog: backlog_t;
    lookup_asked: boolean;
    lookup_answer: boolean;
    lookup_found: boolean;
    zero_done: boolean;
    splitter: splitter_t;
    merger: merger_t;
    ledger: array [serial_t] of ledger_t;
    expect_index: index_t;
    waited: 0..WAIT_LIMIT;
  end;

var
  clients: array [client_t] of client_state_t;
  network: array [client_t] of array [tag_t] of message_t;
  ring_wrote: boolean;
  table_priority: client_t;
  arbiter_priority: client_t;
  older_client: client_t;
  writer_bank: writer_t;
  writer_cycles: 0..WRITER_HOLD;
  writer_gap: array [bank_t] of 0..WRITER_GAP;

function weight(words: words_t): 0..2 * MAX_WORDS;
begin
  if words > DOUBLED_WORDS then
    return words + DOUBLED_WORDS;
  end;
  return 2 * words;
end;

function granules(r: request_t): formed_t;
begin
  if r.shifted then
    return r.words + 1;
  end;
  return r.words;
end;

-- phase zero stays on one bank, and a non-zero phase alternates
function granule_bank(r: request_t; index: index_t): bank_t;
begin
  if r.shifted then
    return (r.start + index) % BANKS;
  end;
  return r.start;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % DEPTH;
end;

function lane(t: tag_t): lane_t;
begin
  return t % LANES;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.valid := false;
end;

procedure clear_message(var message: message_t);
begin
  undefine message;
  message.path := none;
end;

procedure clear_splitter(var splitter: splitter_t);
begin
  undefine splitter;
  splitter.stage := idle;
  splitter.slots[0].valid := false;
  splitter.slots[1].valid := false;
end;

-- rdN_req_ready rises with the last grant, or later with the transfer
-- that brings the backlog down to the limit
procedure release(c: client_t);
begin
  if clients[c].splitter.stage = flush
     & !clients[c].splitter.slots[0].valid
     & clients[c].backlog <= BACKLOG_LIMIT then
    clear_splitter(clients[c].splitter);
    clients[c].ready := true;
    undefine older_client;
  end;
end;

-- output register and skid register
procedure push_word(c: client_t; word: word_t);
begin
  assert !clients[c].merger.skid.valid "word pushed into a full skid register";
  if clients[c].merger.output.valid then
    clients[c].merger.skid := word;
  else
    clients[c].merger.output := word;
    if word.zero & word.last then
      assert !clients[c].zero_done "zero done sent twice";
      clients[c].zero_done := true;
    end;
  end;
end;

function offer_bank(c: client_t; slot: 0..1): bank_t;
begin
  return granule_bank(clients[c].splitter.request, clients[c].splitter.slots[slot].index);
end;

function offers(c: client_t; slot: 0..1): boolean;
var
  splitter: splitter_t;
begin
  splitter := clients[c].splitter;
  if !splitter.slots[slot].valid then
    return false;
  end;
  if slot = 1 then
    if splitter.skipped | offer_bank(c, 1) = offer_bank(c, 0) then
      return false;
    end;
  end;
  return true;
end;

function offer_free(c: client_t; slot: 0..1): boolean;
begin
  if !offers(c, slot) then
    return false;
  end;
  return writer_bank = BANKS | offer_bank(c, slot) != writer_bank;
end;

function any_offer(): boolean;
begin
  for c: client_t do
    if clients[c].splitter.slots[0].valid then
      return true;
    end;
  end;
  return false;
end;

-- The count of owed cycles is kept only while two reads of the request can
-- still be granted together. A request with phase zero stays on one bank, so
-- it never keeps one, and a read ahead must wait for the read before it.
function pair_ahead(c: client_t): boolean;
var
  left: 0..MAX_GRANULES;
begin
  if !clients[c].splitter.request.shifted then
    return false;
  end;
  left := 0;
  if clients[c].splitter.stage = active then
    left := granules(clients[c].splitter.request) - clients[c].splitter.formed;
  end;
  for k: 0..1 do
    if clients[c].splitter.slots[k].valid then
      left := left + 1;
    end;
  end;
  if clients[c].splitter.slots[0].valid & clients[c].splitter.skipped then
    left := left - 1;
  end;
  return left >= 2;
end;

-- serial numbers count from the oldest open request, so they move down when it completes
procedure retire(c: client_t);
begin
  for n: serial_t do
    if n + 1 < clients[c].outstanding then
      clients[c].ledger[n] := clients[c].ledger[n + 1];
    end;
  end;
  clients[c].outstanding := clients[c].outstanding - 1;
  undefine clients[c].ledger[clients[c].outstanding];

  if !isundefined(clients[c].splitter.serial) then
    clients[c].splitter.serial := clients[c].splitter.serial - 1;
  end;
  for t: tag_t do
    if clients[c].merger.entries[t].state != free then
      clients[c].merger.entries[t].label.serial := clients[c].merger.entries[t].label.serial - 1;
    end;
    if network[c][t].path != none then
      network[c][t].data.serial := network[c][t].data.serial - 1;
    end;
  end;
  if clients[c].merger.held_valid then
    clients[c].merger.held.serial := clients[c].merger.held.serial - 1;
  end;
  if clients[c].merger.zero_active then
    clients[c].merger.zero_serial := clients[c].merger.zero_serial - 1;
  end;
  if clients[c].merger.output.valid then
    clients[c].merger.output.label.serial := clients[c].merger.output.label.serial - 1;
  end;
  if clients[c].merger.skid.valid then
    clients[c].merger.skid.label.serial := clients[c].merger.skid.label.serial - 1;
  end;
end;

-- no offers, so the writer starts afresh
procedure writer_rests();
begin
  writer_bank := BANKS;
  writer_cycles := 0;
  for b: bank_t do
    writer_gap[b] := WRITER_GAP;
  end;
end;

-- the writer keeps a bank up to WRITER_HOLD cycles and then leaves it free at least WRITER_GAP cycles
function writer_may_take(writer: writer_t): boolean;
begin
  if writer = BANKS then
    return true;
  end;
  if writer = writer_bank then
    return writer_cycles < WRITER_HOLD;
  end;
  return writer_gap[writer] = WRITER_GAP;
end;

startstate
begin
  undefine clients;
  undefine network;
  for c: client_t do
    clients[c].ready := true;
    clients[c].outstanding := 0;
    clients[c].backlog := 0;
    clients[c].lookup_asked := false;
    clients[c].lookup_answer := false;
    clients[c].zero_done := false;
    clear_splitter(clients[c].splitter);
    for t: tag_t do
      clients[c].merger.entries[t].state := free;
      clear_message(network[c][t]);
    end;
    clients[c].merger.head := 0;
    clients[c].merger.allocate := 0;
    clients[c].merger.used := 0;
    clients[c].merger.held_valid := false;
    clients[c].merger.zero_active := false;
    clear_word(clients[c].merger.output);
    clear_word(clients[c].merger.skid);
    clients[c].expect_index := 0;
    clients[c].waited := 0;
  end;
  ring_wrote := false;
  table_priority := 0;
  arbiter_priority := 0;
  undefine older_client;
  writer_rests();
end;

-- a request across banks may lead from its acceptance until its release
function may_lead(c: client_t): boolean;
begin
  return (clients[c].splitter.stage = lookup | clients[c].splitter.stage = active | clients[c].splitter.stage = flush)
    & clients[c].splitter.request.shifted;
end;

-- request port
ruleset c: client_t; words: words_t; shifted: boolean; start: bank_t do
  rule "splitter accepts a request"
    clients[c].ready & clients[c].outstanding < SERIALS - c
    & !(c = 1 & words = 2 & shifted)
  ==>
  var
    serial: serial_t;
  begin
    assert clients[c].splitter.stage = idle "request accepted while the splitter is busy";
    serial := clients[c].outstanding;
    clients[c].outstanding := serial + 1;
    clients[c].ledger[serial].words := words;
    clients[c].backlog := clients[c].backlog + weight(words);

    clients[c].ready := false;
    clients[c].splitter.stage := lookup;
    clients[c].splitter.serial := serial;
    clients[c].splitter.request.words := words;
    clients[c].splitter.request.shifted := shifted;
    clients[c].splitter.request.start := start;

    assert !clients[c].lookup_asked "second lookup from one splitter";
    clients[c].lookup_asked := true;

    -- the older request leads first, which matters only while both may lead
    if shifted & may_lead(1 - c) then
      older_client := 1 - c;
    else
      undefine older_client;
    end;
  end;
end;

-- segment table port, ring control first
ruleset ring: boolean; valid: boolean do
  rule "segment table cycle"
    ring & valid & !(ring_wrote & (clients[0].lookup_asked | clients[1].lookup_asked))
    | !ring & (clients[0].lookup_asked | clients[1].lookup_asked)
  ==>
  var
    served: client_t;
  begin
    if ring then
      ring_wrote := clients[0].lookup_asked | clients[1].lookup_asked;
    else
      ring_wrote := false;
      if clients[table_priority].lookup_asked then
        served := table_priority;
        table_priority := 1 - table_priority;
      else
        served := 1 - table_priority;
      end;
      assert !clients[served].lookup_answer "second table answer in flight";
      clients[served].lookup_asked := false;
      clients[served].lookup_answer := true;
      clients[served].lookup_found := valid;
    end;
  end;
end;

ruleset c: client_t do
  rule "splitter receives the table answer"
    clients[c].lookup_answer
  ==>
  var
    serial: serial_t;
    found: boolean;
  begin
    assert clients[c].splitter.stage = lookup "table answer in an unexpected state";
    serial := clients[c].splitter.serial;
    found := clients[c].lookup_found;
    clients[c].ledger[serial].found := found;
    clients[c].lookup_answer := false;
    undefine clients[c].lookup_found;
    if found then
      clients[c].splitter.stage := active;
      clients[c].splitter.formed := 0;
      clear_slot(clients[c].splitter.slots[0]);
      clear_slot(clients[c].splitter.slots[1]);
      clients[c].splitter.skipped := false;
      if pair_ahead(c) then
        clients[c].splitter.deficit := 0;
      end;
    else
      clients[c].splitter.stage := zero;
      undefine clients[c].splitter.request.start;
      undefine clients[c].splitter.request.shifted;
      undefine older_client;
    end;
  end;
end;

-- granule formation and entry allocation
ruleset c: client_t do
  rule "splitter forms a granule read"
    clients[c].splitter.stage = active
    & clients[c].merger.used < DEPTH
    & !(clients[c].splitter.slots[0].valid & clients[c].splitter.slots[1].valid)
  ==>
  var
    index: index_t;
    tag: tag_t;
    slot: 0..1;
  begin
    index := clients[c].splitter.formed;
    tag := clients[c].merger.allocate;
    assert clients[c].merger.entries[tag].state = free "entry allocated while in use";
    clients[c].merger.entries[tag].state := pending;
    clients[c].merger.entries[tag].label.serial := clients[c].splitter.serial;
    clients[c].merger.entries[tag].label.index := index;
    clients[c].merger.entries[tag].last := index + 1 = granules(clients[c].splitter.request);
    clients[c].merger.entries[tag].shifted := clients[c].splitter.request.shifted;
    clients[c].merger.allocate := next_tag(tag);
    clients[c].merger.used := clients[c].merger.used + 1;

    if clients[c].splitter.slots[0].valid then
      slot := 1;
    else
      slot := 0;
    end;
    clients[c].splitter.slots[slot].valid := true;
    clients[c].splitter.slots[slot].tag := tag;
    clients[c].splitter.slots[slot].index := index;

    clients[c].splitter.formed := index + 1;
    if index + 1 = granules(clients[c].splitter.request) then
      clients[c].splitter.stage := flush;
      undefine clients[c].splitter.formed;
    end;
  end;
end;

-- A client leads while its request crosses banks and its merger holds
-- fewer than 12 entries. The model's merger never holds that many, so every
-- request across banks leads.
function leads(c: client_t): boolean;
begin
  return (clients[c].splitter.stage = active | clients[c].splitter.stage = flush)
    & clients[c].splitter.request.shifted;
end;

-- bank arbiter, one cycle
ruleset writer: writer_t do
  rule "bank arbiter cycle"
    any_offer() & writer_may_take(writer)
  ==>
  var
    lead_0: boolean;
    lead_1: boolean;
    leading: array [client_t] of boolean;
    leader: client_t;
    first_winner: client_t;
    order_client: array [0..3] of client_t;
    order_slot: array [0..3] of 0..1;
    pair_open: array [client_t] of boolean;
    granted: array [client_t] of array [0..1] of boolean;
    taken: array [bank_t] of boolean;
    client: client_t;
    slot: 0..1;
    tag: tag_t;
    first_lost: array [client_t] of boolean;
  begin
    for b: bank_t do
      if b = writer then
        writer_gap[b] := 0;
      elsif writer_gap[b] < WRITER_GAP then
        writer_gap[b] := writer_gap[b] + 1;
      end;
    end;
    if writer = BANKS then
      writer_cycles := 0;
    elsif writer = writer_bank then
      writer_cycles := writer_cycles + 1;
    else
      writer_cycles := 1;
    end;
    writer_bank := writer;

    -- order of the four offers
    lead_0 := leads(0);
    lead_1 := leads(1);
    leading[0] := lead_0;
    leading[1] := lead_1;
    first_winner := arbiter_priority;
    if offer_free(0, 0) & offer_free(1, 0) then
      if clients[0].splitter.skipped != clients[1].splitter.skipped then
        if clients[1].splitter.skipped then
          first_winner := 1;
        else
          first_winner := 0;
        end;
      end;
    end;
    if lead_0 | lead_1 then
      if lead_0 & lead_1 then
        leader := older_client;
      elsif lead_1 then
        leader := 1;
      else
        leader := 0;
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
      order_client[2] := arbiter_priority;
      order_client[3] := 1 - arbiter_priority;
      order_slot[0] := 0;
      order_slot[1] := 0;
      order_slot[2] := 1;
      order_slot[3] := 1;
    end;

    -- a pair only while the client owes cycles and its reads are on two lanes
    for c: client_t do
      pair_open[c] := false;
      if offers(c, 0) & offers(c, 1) then
        pair_open[c] := clients[c].splitter.deficit != 0
          & lane(clients[c].splitter.slots[0].tag) != lane(clients[c].splitter.slots[1].tag);
      end;
      granted[c][0] := false;
      granted[c][1] := false;
    end;

    -- grants in that order, each on a bank that the writer and earlier grants leave free
    for b: bank_t do
      taken[b] := writer = b;
    end;
    for p: 0..3 do
      client := order_client[p];
      slot := order_slot[p];
      if offers(client, slot) then
        if !taken[offer_bank(client, slot)] & (slot = 0 | !granted[client][0] | pair_open[client]) then
          granted[client][slot] := true;
          taken[offer_bank(client, slot)] := true;
        end;
      end;
    end;

    -- no bank carries two accesses
    for b: bank_t do
      taken[b] := writer = b;
    end;
    for c: client_t do
      for k: 0..1 do
        if granted[c][k] then
          assert !taken[offer_bank(c, k)] "grant on a bank that is taken";
          taken[offer_bank(c, k)] := true;
        end;
      end;
    end;

    -- A leading client's oldest read waits only for the writer, and then the
    -- read ahead goes instead, or has gone, or is not yet formed.
    for c: client_t do
      if leading[c] & (c = leader) & offers(c, 0) & !granted[c][0] then
        assert writer = offer_bank(c, 0)
          & (granted[c][1] | clients[c].splitter.skipped | !clients[c].splitter.slots[1].valid) "leading read waits";
      end;
    end;

    if granted[arbiter_priority][0] | granted[arbiter_priority][1] then
      arbiter_priority := 1 - arbiter_priority;
    end;

    for c: client_t do
      first_lost[c] := clients[c].splitter.slots[0].valid & !granted[c][0] & !granted[c][1];

      -- cycles owed by the request
      if first_lost[c] then
        if !isundefined(clients[c].splitter.deficit) then
          if clients[c].splitter.deficit != DEFICIT_MAX then
            clients[c].splitter.deficit := clients[c].splitter.deficit + 1;
          end;
        end;
      elsif granted[c][0] & granted[c][1] then
        assert !isundefined(clients[c].splitter.deficit) & clients[c].splitter.deficit != 0 "pair granted with nothing owed";
        assert offer_bank(c, 0) != offer_bank(c, 1) "pair on one bank";
        assert lane(clients[c].splitter.slots[0].tag) != lane(clients[c].splitter.slots[1].tag) "pair on one lane";
        clients[c].splitter.deficit := clients[c].splitter.deficit - 1;
      end;

      -- granted reads go to their banks
      for k: 0..1 do
        if granted[c][k] then
          tag := clients[c].splitter.slots[k].tag;
          assert network[c][tag].path = none "tag already has a read in flight";
          network[c][tag].path := to_bank;
          network[c][tag].client := c;
          network[c][tag].tag := tag;
          network[c][tag].data.serial := clients[c].splitter.serial;
          network[c][tag].data.index := clients[c].splitter.slots[k].index;
        end;
      end;

      -- and leave the queue
      if granted[c][0] & granted[c][1] then
        clear_slot(clients[c].splitter.slots[0]);
        clear_slot(clients[c].splitter.slots[1]);
        clients[c].splitter.skipped := false;
      elsif granted[c][0] then
        clients[c].splitter.slots[0] := clients[c].splitter.slots[1];
        clear_slot(clients[c].splitter.slots[1]);
        clients[c].splitter.skipped := false;
      elsif granted[c][1] then
        clear_slot(clients[c].splitter.slots[1]);
        clients[c].splitter.skipped := true;
      end;

      -- the owed count goes once no pair can follow
      if clients[c].splitter.stage = active | clients[c].splitter.stage = flush then
        if !pair_ahead(c) then
          undefine clients[c].splitter.deficit;
        end;
      end;

      -- after the last grant only the lead of the request is kept
      if clients[c].splitter.stage = flush & !clients[c].splitter.slots[0].valid then
        undefine clients[c].splitter.serial;
        undefine clients[c].splitter.request.start;
        undefine clients[c].splitter.request.words;
        undefine clients[c].splitter.skipped;
      end;
    end;

    -- An oldest read that keeps its offer goes at most WAIT_LIMIT cycles
    -- without a grant, counted from the last cycle in which the other client
    -- led ahead of it. With two banks a leading stream meets every bank each
    -- other cycle and the writer can take a bank in between, while with
    -- eight banks a stream meets each bank once in eight cycles.
    for c: client_t do
      if granted[c][0] | granted[c][1] | !clients[c].splitter.slots[0].valid | (lead_0 | lead_1) & leader != c then
        clients[c].waited := 0;
      else
        assert clients[c].waited < WAIT_LIMIT "read starved at the bank arbiter";
        clients[c].waited := clients[c].waited + 1;
      end;
    end;

    if !any_offer() then
      writer_rests();
    end;

    for c: client_t do
      release(c);
    end;
  end;
end;

-- bank or write pipeline, then the return crossbar into the reorder buffer
ruleset c: client_t; t: tag_t; path: path_t do
  rule "reorder buffer takes a return"
    network[c][t].path = to_bank & (path = from_bank | path = from_bypass)
  ==>
  var
    receiver: client_t;
    tag: tag_t;
  begin
    receiver := network[c][t].client;
    tag := network[c][t].tag;
    assert clients[receiver].merger.entries[tag].state = pending "return to an entry without a read";
    assert network[c][t].data = clients[receiver].merger.entries[tag].label "return carries another granule";
    clients[receiver].merger.entries[tag].state := filled;
    clear_message(network[c][t]);
    network[c][t].path := none;
  end;
end;

-- merger head, in tag order
ruleset c: client_t do
  rule "merger takes the head entry"
    clients[c].merger.entries[clients[c].merger.head].state = filled
    & !clients[c].merger.skid.valid
    & !clients[c].merger.zero_active
  ==>
  var
    head: tag_t;
    entry: entry_t;
    word: word_t;
  begin
    head := clients[c].merger.head;
    entry := clients[c].merger.entries[head];
    if entry.shifted & entry.label.index = 0 then
      clients[c].merger.held_valid := true;
      clients[c].merger.held := entry.label;
    else
      word.valid := true;
      word.zero := false;
      word.label := entry.label;
      word.last := entry.last;
      if entry.shifted then
        assert clients[c].merger.held_valid "shifted word without a held granule";
        assert clients[c].merger.held.serial = entry.label.serial & clients[c].merger.held.index + 1 = entry.label.index "word joins unrelated granules";
        word.label.index := entry.label.index - 1;
      end;
      push_word(c, word);
      if entry.last | !entry.shifted then
        clients[c].merger.held_valid := false;
        undefine clients[c].merger.held;
      else
        clients[c].merger.held_valid := true;
        clients[c].merger.held := entry.label;
      end;
    end;
    undefine clients[c].merger.entries[head];
    clients[c].merger.entries[head].state := free;
    clients[c].merger.head := next_tag(head);
    clients[c].merger.used := clients[c].merger.used - 1;

    -- with every entry free the tags are interchangeable, so both pointers
    -- go back to tag 0 to merge states that differ only in tag numbers
    if clients[c].merger.used = 0 then
      clients[c].merger.head := 0;
      clients[c].merger.allocate := 0;
    end;
  end;
end;

-- zero words for an invalid segment, once every entry is free
ruleset c: client_t do
  rule "merger takes a zero request"
    clients[c].splitter.stage = zero
    & clients[c].merger.used = 0
  ==>
  begin
    assert !clients[c].merger.zero_active "zero request while zero words run";
    clients[c].merger.zero_active := true;
    clients[c].merger.zero_serial := clients[c].splitter.serial;
    clients[c].merger.zero_index := 0;
    clients[c].merger.zero_words := clients[c].splitter.request.words;
    undefine clients[c].splitter;
    clients[c].splitter.stage := sending;
    clear_slot(clients[c].splitter.slots[0]);
    clear_slot(clients[c].splitter.slots[1]);
  end;
end;

ruleset c: client_t do
  rule "merger sends a zero word"
    clients[c].merger.zero_active & !clients[c].merger.skid.valid
  ==>
  var
    word: word_t;
    index: index_t;
  begin
    index := clients[c].merger.zero_index;
    word.valid := true;
    word.zero := true;
    word.label.serial := clients[c].merger.zero_serial;
    word.label.index := index;
    word.last := index + 1 = clients[c].merger.zero_words;
    push_word(c, word);
    if word.last then
      clients[c].merger.zero_active := false;
      undefine clients[c].merger.zero_serial;
      undefine clients[c].merger.zero_index;
      undefine clients[c].merger.zero_words;
    else
      clients[c].merger.zero_index := index + 1;
    end;
  end;
end;

ruleset c: client_t do
  rule "splitter receives zero done"
    clients[c].zero_done
  ==>
  begin
    assert clients[c].splitter.stage = sending "zero done in an unexpected state";
    clients[c].zero_done := false;
    clear_splitter(clients[c].splitter);
    clients[c].ready := true;
    undefine older_client;
  end;
end;

-- output stream, rdN_ready high
ruleset c: client_t do
  rule "client takes a word"
    clients[c].merger.output.valid
  ==>
  var
    word: word_t;
    serial: serial_t;
  begin
    word := clients[c].merger.output;
    serial := 0;
    assert clients[c].outstanding > 0 "word with no request open";
    assert word.label.serial = serial "word of the wrong request";
    assert word.label.index = clients[c].expect_index "word out of order";
    assert word.zero = !clients[c].ledger[serial].found "zero word for a valid segment or data for an invalid one";
    assert word.last = (word.label.index + 1 = clients[c].ledger[serial].words) "last on the wrong word";

    if clients[c].expect_index < DOUBLED_WORDS then
      clients[c].backlog := clients[c].backlog - 2;
    else
      clients[c].backlog := clients[c].backlog - 1;
    end;

    clients[c].merger.output := clients[c].merger.skid;
    clear_word(clients[c].merger.skid);
    if clients[c].merger.output.valid & clients[c].merger.output.zero & clients[c].merger.output.last then
      assert !clients[c].zero_done "zero done sent twice";
      clients[c].zero_done := true;
    end;

    if word.last then
      clients[c].expect_index := 0;
      retire(c);
    else
      clients[c].expect_index := word.label.index + 1;
    end;
    release(c);
  end;
end;

-- tag ownership: a pending entry has exactly one offer or read, others none
invariant "tag owned by one read"
  forall c: client_t do
    forall t: tag_t do
      (clients[c].merger.entries[t].state = pending)
      = ((clients[c].splitter.slots[0].valid & clients[c].splitter.slots[0].tag = t)
         | (clients[c].splitter.slots[1].valid & clients[c].splitter.slots[1].tag = t)
         | network[c][t].path != none)
      & !(clients[c].splitter.slots[0].valid & clients[c].splitter.slots[0].tag = t & network[c][t].path != none)
      & !(clients[c].splitter.slots[1].valid & clients[c].splitter.slots[1].tag = t & network[c][t].path != none)
      & !(clients[c].splitter.slots[0].valid & clients[c].splitter.slots[1].valid & clients[c].splitter.slots[0].tag = clients[c].splitter.slots[1].tag)
    end
  end;

invariant "entries in use lie between head and allocation"
  forall c: client_t do
    forall t: tag_t do
      (clients[c].merger.entries[t].state != free)
      = ((t + DEPTH - clients[c].merger.head) % DEPTH < clients[c].merger.used)
    end
  end;

invariant "ready only with an idle splitter"
  forall c: client_t do
    clients[c].ready -> clients[c].splitter.stage = idle
  end;

cover "ready held by the backlog"
  exists c: client_t do
    clients[c].splitter.stage = flush
    & !clients[c].splitter.slots[0].valid
    & clients[c].backlog > BACKLOG_LIMIT
  end;
