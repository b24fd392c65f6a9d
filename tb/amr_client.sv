`timescale 1ns/1ps

module amr_client #(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [5:0]   req_segment,
  output logic [15:0]  req_offset,
  output logic [12:0]  req_length,
  output logic [11:0]  req_increment,
  input  logic         valid,
  input  logic [63:0]  data,
  input  logic         last,
  output logic         ready,
  input  logic         other_busy,
  input  logic         other_irregular,
  input  logic [7:0]   other_banks,
  output logic         busy,
  output logic         irregular,
  output logic [7:0]   banks
);

  import amr_model_pkg::*;

  localparam int SLOTS = 64;
  localparam int H = LOOKUP_MAX;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_NOMINAL = 8;
  localparam int WINDOW = 800;
  localparam int EARLY_WORDS = 64;

  bit verbose = $test$plusargs("verbose");

  // ready behaviour: 0 always high, 1 random, 2 held low, 3 low for ready_low edges in every ready_period,
  // 4 low at the edges from stall_from to stall_until - 1
  int ready_mode = 0;
  int ready_permille = 700;
  int ready_period = 2;
  int ready_low = 1;
  longint stall_from = -1;
  longint stall_until = -1;

  // First word counted from the later of acceptance and the last rise of rdN_ready. With
  // resume_check set, every request of this client is held to the latency limit that way.
  bit resume_check = 1'b0;
  int resume_max = 0;

  // longest wait for a word inside a request with rdN_ready high, an error above gap_limit if set
  int gap_limit = 0;
  int longest_gap = 0;

  request_t pending [$];

  // outstanding requests, oldest at head
  longint slot_accept [SLOTS];
  int slot_field_segment [SLOTS];
  int slot_field_offset [SLOTS];
  int slot_field_length [SLOTS];
  int slot_field_increment [SLOTS];
  int slot_segment [SLOTS];
  int slot_words [SLOTS];
  int slot_granules [SLOTS];
  bit slot_any_invalid [SLOTS];
  bit slot_contiguous [SLOTS];
  bit slot_single_bank [SLOTS];
  longint slot_ready_back [SLOTS];
  bit slot_all_invalid [SLOTS];
  bit slot_first_seen [SLOTS];
  bit slot_backlog [SLOTS];
  int slot_step_any [SLOTS];
  int slot_hypotheses [SLOTS];
  bit slot_valid [SLOTS][H];
  logic [63:0] slot_entry [SLOTS][H];
  int slot_first [SLOTS][H];
  int slot_phase [SLOTS][H];
  int slot_size [SLOTS][H];
  int slot_base [SLOTS][H];
  int slot_step [SLOTS][H];
  int head;
  int tail;

  // word being emitted from the head request
  int word;
  bit alive [H];
  logic [63:0] carry [H][CANDIDATES];
  int carry_count [H];
  longint present_edge [4096];

  // output hold check
  bit held;
  logic [63:0] held_data;
  logic held_last;

  // observation state
  longint ready_low_edge = -1;
  longint ready_low_last = -1;
  longint other_busy_edge = -1;
  longint other_bank_edge [8] = '{default: -1};
  longint other_irregular_edge = -1;
  longint stopped_edge = -1;
  logic previous_req_ready = 1'b0;
  longint release_edge = -1;
  longint accept_edge = -1;
  bit was_reset = 1'b1;
  int low_edges = 0;

  // backlog after the last edge, the weight of a request accepted at that edge, and the newest
  // request while rdN_req_ready is still low after it
  int backlog = 0;
  int backlog_previous = 0;
  int backlog_due = 0;
  bit release_open = 1'b0;
  longint release_accept = -1;
  longint release_sure = -1;

  // figures
  int latency_max;
  int latency_count;
  int latency_running_max;
  longint transfers;
  longint requests_done;
  longint words_checked;
  longint unchecked_granules;
  longint exact_granules;
  longint open_granules;
  longint windows_checked;
  int rate_lowest = -1;
  int rate_latest = -1;
  longint accepted_behind;
  longint first_word_edge = -1;
  longint releases_exact;
  longint releases_backlog;

  function automatic int outstanding();
    return (tail - head + SLOTS) % SLOTS;
  endfunction

  function automatic void push(int segment, int offset, int length, int increment, longint not_before = -1,
                                int pause = 0);
    request_t request;
    request.not_before = not_before;
    request.pause = pause;
    request.segment = segment;
    request.offset = offset;
    request.length = length;
    request.increment = increment;
    pending.push_back(request);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !req_valid && outstanding() == 0;
  endfunction

  function automatic string describe(int slot);
    return $sformatf("request at %0d (segment %0d offset %0d length %0d increment %0d)",
                     slot_accept[slot], slot_field_segment[slot], slot_field_offset[slot],
                     slot_field_length[slot], slot_field_increment[slot]);
  endfunction

  function automatic void error(string text);
    report_error($sformatf("rd%0d cycle %0d: %s", ID, cycle, text));
  endfunction

  // new request
  function automatic void accept(longint clock_edge);
    int slot;
    int entries;
    int earlier;
    bit valid_list [LOOKUP_MAX];
    logic [63:0] entry_list [LOOKUP_MAX];
    int count;
    int granules;
    int words;
    int step;
    slot = tail;
    if (outstanding() == SLOTS - 1) begin
      error("more outstanding requests than the bench tracks");
      return;
    end
    if (outstanding() > 0)
      accepted_behind++;

    // earlier words still held back by a stall of rdN_ready
    slot_backlog[slot] = 1'b0;
    for (int i = 0; i < outstanding(); i++)
      if (ready_low_edge >= slot_accept[(head + i) % SLOTS])
        slot_backlog[slot] = 1'b1;

    slot_accept[slot] = clock_edge;
    slot_field_segment[slot] = int'(req_segment);
    slot_field_offset[slot] = int'($signed(req_offset));
    slot_field_length[slot] = int'(req_length);
    slot_field_increment[slot] = int'(req_increment);
    slot_segment[slot] = int'(req_segment) % segment_count();
    slot_ready_back[slot] = -1;
    slot_first_seen[slot] = 1'b0;
    // a table write at A + 1 or before is seen, one at A + 3 or later is not, one at A + 2 either way
    count = table_candidates(slot_segment[slot], clock_edge + 1, clock_edge + 2, valid_list, entry_list);
    slot_hypotheses[slot] = count;
    slot_any_invalid[slot] = 1'b0;
    slot_all_invalid[slot] = 1'b1;
    slot_contiguous[slot] = 1'b1;
    slot_single_bank[slot] = 1'b1;
    slot_granules[slot] = 8192;
    for (int h = 0; h < count; h++) begin
      slot_valid[slot][h] = valid_list[h];
      slot_entry[slot][h] = entry_list[h];
      request_layout(entry_list[h], slot_segment[slot], seg_log2, req_offset, int'(req_length),
                     int'(req_increment), slot_first[slot][h], slot_phase[slot][h],
                     slot_size[slot][h], slot_base[slot][h], granules, words, step);
      slot_step[slot][h] = step;
      slot_step_any[slot] = step;
      slot_words[slot] = words;
      if (!valid_list[h])
        slot_any_invalid[slot] = 1'b1;
      else
        slot_all_invalid[slot] = 1'b0;
      if (granules < slot_granules[slot])
        slot_granules[slot] = granules;
      if (step != 1)
        slot_contiguous[slot] = 1'b0;
      if (step % 8 != 0)
        slot_single_bank[slot] = 1'b0;
    end
    if (slot_any_invalid[slot]) begin
      slot_contiguous[slot] = 1'b0;
      slot_single_bank[slot] = 1'b0;
    end

    // With the other client idle, every read of a request whose granules fit into the reorder
    // buffer beside the words still held for earlier requests is issued by A + 12 + 2 (L + 1).
    // From that edge on the backlog alone decides when rdN_req_ready rises.
    backlog_due = backlog_weight(slot_words[slot]);
    release_open = 1'b1;
    release_accept = clock_edge;
    entries = slot_words[slot] + 1;
    for (int i = 0; i < outstanding(); i++) begin
      earlier = (head + i) % SLOTS;
      entries += slot_words[earlier] + 1 - (i == 0 && word > 0 ? word - 1 : 0);
    end
    release_sure = -1;
    if (!slot_any_invalid[slot] && entries <= REORDER_DEPTH)
      release_sure = clock_edge + 12 + 2 * (slot_words[slot] + 1);

    if (verbose)
      $display("rd%0d cycle %0d: accepted %s, %0d table states, first %s", ID, clock_edge, describe(slot), count,
               slot_valid[slot][0] ? $sformatf("granule %0d phase %0d", slot_base[slot][0] + slot_first[slot][0],
                                                slot_phase[slot][0]) : "invalid");
    tail = (tail + 1) % SLOTS;
  endfunction

  function automatic void begin_request();
    for (int h = 0; h < H; h++) begin
      alive[h] = 1'b1;
      carry_count[h] = -1;
    end
    word = 0;
  endfunction

  // granule bytes phase..7 against word bytes 0..7-phase
  function automatic int filter_low(input logic [63:0] list [CANDIDATES], input int count,
                                    input logic [63:0] value, input int phase,
                                    output logic [63:0] kept_list [CANDIDATES]);
    int kept;
    kept_list = list;
    if (count < 0)
      return -1;
    kept = 0;
    for (int i = 0; i < count; i++) begin
      if ((list[i] >> (8 * phase)) === (value & ({64{1'b1}} >> (8 * phase)))) begin
        kept_list[kept] = list[i];
        kept++;
      end
    end
    return kept;
  endfunction

  // granule bytes 0..phase-1 against word bytes 8-phase..7
  function automatic int filter_high(input logic [63:0] list [CANDIDATES], input int count,
                                     input logic [63:0] value, input int phase,
                                     output logic [63:0] kept_list [CANDIDATES]);
    int kept;
    logic [63:0] mask;
    kept_list = list;
    if (count < 0)
      return -1;
    mask = {64{1'b1}} >> (64 - 8 * phase);
    kept = 0;
    for (int i = 0; i < count; i++) begin
      if ((list[i] & mask) === (value >> (64 - 8 * phase))) begin
        kept_list[kept] = list[i];
        kept++;
      end
    end
    return kept;
  endfunction

  function automatic int granule_of(int slot, int h, int k);
    return stream_address(slot_first[slot][h], slot_size[slot][h], slot_base[slot][h], slot_step[slot][h], k);
  endfunction

  // Writes accepted at or before this edge are certainly seen by stream granule k. Granule k can
  // be read one edge early (A + 4 + k) only in place of granule k - 1 whose bank is taken then,
  // by the writer or by the other client.
  function automatic longint sure_edge(int slot, int h, int k);
    longint accepted;
    int bank;
    int previous_bank;
    int writer;
    accepted = slot_accept[slot];
    if (k == 0)
      return accepted + 4;
    bank = granule_of(slot, h, k) % 8;
    previous_bank = granule_of(slot, h, k - 1) % 8;
    if (bank == previous_bank)
      return accepted + 4 + k;
    if (other_bank_edge[previous_bank] >= accepted - 1)
      return accepted + 3 + k;
    writer = writer_bank(accepted + 4 + k);
    if (writer == previous_bank || writer == -2)
      return accepted + 3 + k;
    return accepted + 4 + k;
  endfunction

  function automatic int candidates_of(int slot, int h, int k, longint x, output logic [63:0] list [CANDIDATES]);
    int count;
    count = granule_candidates(granule_of(slot, h, k), sure_edge(slot, h, k), x - 4, list);
    if (count > 1)
      open_granules++;
    else if (count == 1)
      exact_granules++;
    return count;
  endfunction

  function automatic logic [63:0] expected_word(int slot, int h, longint clock_edge);
    logic [63:0] low [CANDIDATES];
    logic [63:0] high [CANDIDATES];
    int p;
    if (!slot_valid[slot][h])
      return '0;
    p = slot_phase[slot][h];
    void'(granule_candidates(granule_of(slot, h, word), sure_edge(slot, h, word), clock_edge - 4, low));
    if (p == 0)
      return low[0];
    void'(granule_candidates(granule_of(slot, h, word + 1), sure_edge(slot, h, word + 1), clock_edge - 4, high));
    return (low[0] >> (8 * p)) | (high[0] << (64 - 8 * p));
  endfunction

  function automatic string word_sources(int slot, int h);
    string text;
    if (!slot_valid[slot][h])
      return "segment invalid";
    text = $sformatf("phase %0d, %s", slot_phase[slot][h], granule_history(granule_of(slot, h, word)));
    if (slot_phase[slot][h] != 0)
      text = {text, "; ", granule_history(granule_of(slot, h, word + 1))};
    return text;
  endfunction

  // Lowest count of words in any 800-edge window after the 64th word, -1 when the request
  // is too short to hold such a window.
  function automatic int window_minimum(int words, output longint where);
    longint first_edge;
    longint last_edge;
    int lowest;
    int upper;
    int lower;
    where = -1;
    if (words <= EARLY_WORDS)
      return -1;
    first_edge = present_edge[EARLY_WORDS - 1];
    last_edge = present_edge[words - 1];
    if (last_edge - first_edge < WINDOW)
      return -1;
    lowest = WINDOW;
    upper = EARLY_WORDS;
    lower = EARLY_WORDS;
    for (longint t = first_edge; t + WINDOW <= last_edge; t++) begin
      while (upper < words && present_edge[upper] <= t + WINDOW)
        upper++;
      while (lower < words && present_edge[lower] <= t)
        lower++;
      if (upper - lower < lowest) begin
        lowest = upper - lower;
        where = t + 1;
      end
    end
    return lowest;
  endfunction

  // rates promised while capture runs and rdN_ready has stayed high since acceptance
  function automatic void check_rate(int slot, longint x);
    longint accepted;
    longint where;
    int lowest;
    bit other_idle;
    bit other_contiguous;
    accepted = slot_accept[slot];
    if (slot_any_invalid[slot] || ready_low_edge >= accepted || stopped_edge >= accepted)
      return;
    other_idle = other_busy_edge < accepted;
    other_contiguous = other_irregular_edge < accepted;

    // early words may come a cycle late, never more
    if (word > 0 && word < EARLY_WORDS && other_idle && x - present_edge[word - 1] > 2)
      error($sformatf("%s word %0d: %0d cycles after the previous word", describe(slot), word,
                      x - present_edge[word - 1]));
    if (word != slot_words[slot] - 1)
      return;

    if (slot_contiguous[slot] && other_contiguous || !slot_single_bank[slot] && other_idle) begin
      lowest = window_minimum(slot_words[slot], where);
      if (lowest >= 0) begin
        windows_checked++;
        rate_latest = lowest;
        if (rate_lowest < 0 || lowest < rate_lowest)
          rate_lowest = lowest;
        if (lowest < WINDOW)
          error($sformatf("%s: %0d words in the 800 edges from %0d", describe(slot), lowest, where));
      end
    end else if (slot_single_bank[slot] && other_idle) begin
      lowest = window_minimum(slot_words[slot], where);
      if (lowest >= 0) begin
        windows_checked++;
        if (lowest < WINDOW * 7 / 8)
          error($sformatf("%s: %0d words in the 800 edges from %0d", describe(slot), lowest, where));
      end
    end
  endfunction

  // The nominal first word grows by one cycle for each of a non-zero phase, the writer on the first
  // granule's bank and a table write at the lookup. The writer's cycle is always allowed.
  function automatic int first_word_allowance(int slot);
    longint accepted;
    int allowance;
    bit phased;
    accepted = slot_accept[slot];
    phased = 1'b0;
    for (int h = 0; h < slot_hypotheses[slot]; h++)
      if (slot_phase[slot][h] != 0)
        phased = 1'b1;
    allowance = LATENCY_NOMINAL + 1;
    if (phased)
      allowance++;
    if (table_written(accepted + 1, accepted + 2))
      allowance++;
    return allowance;
  endfunction

  // judge one new word of the head request, presented after edge x
  function automatic void check_word(longint x, logic [63:0] value, logic value_last);
    int slot;
    int p;
    int count;
    bit any;
    longint resumed;
    logic [63:0] list [CANDIDATES];
    longint accepted;
    slot = head;
    accepted = slot_accept[slot];
    if (value_last !== (word == slot_words[slot] - 1))
      error($sformatf("%s word %0d of %0d: last is %b", describe(slot), word, slot_words[slot], value_last));
    any = 1'b0;
    for (int h = 0; h < slot_hypotheses[slot]; h++) begin
      if (!alive[h])
        continue;
      if (!slot_valid[slot][h]) begin
        alive[h] = value === 64'd0;
      end else begin
        p = slot_phase[slot][h];
        if (p == 0 || word == 0)
          carry_count[h] = candidates_of(slot, h, word, x, carry[h]);
        if (p == 0) begin
          count = carry_count[h];
          if (count >= 0) begin
            alive[h] = 1'b0;
            for (int i = 0; i < count; i++)
              if (carry[h][i] === value)
                alive[h] = 1'b1;
          end else begin
            unchecked_granules++;
          end
        end else begin
          count = filter_low(carry[h], carry_count[h], value, p, list);
          if (count == 0)
            alive[h] = 1'b0;
          count = candidates_of(slot, h, word + 1, x, list);
          count = filter_high(list, count, value, p, carry[h]);
          carry_count[h] = count;
          if (count == 0)
            alive[h] = 1'b0;
          if (count < 0)
            unchecked_granules++;
        end
      end
      any |= alive[h];
    end
    // after a mismatch the request is judged afresh from the next word, to avoid a cascade
    if (!any) begin
      error($sformatf("%s word %0d presented after %0d: data %h, expected %h; %s", describe(slot), word, x, value,
                      expected_word(slot, 0, x), word_sources(slot, 0)));
      for (int h = 0; h < H; h++) begin
        alive[h] = 1'b1;
        carry_count[h] = -1;
      end
    end
    words_checked++;

    // wait inside a request
    if (word > 0 && ready_low_edge < present_edge[word - 1]) begin
      if (x - present_edge[word - 1] > longest_gap)
        longest_gap = int'(x - present_edge[word - 1]);
      if (gap_limit > 0 && x - present_edge[word - 1] > gap_limit)
        error($sformatf("%s word %0d: %0d cycles after the previous word with rd%0d_ready high, limit %0d",
                        describe(slot), word, x - present_edge[word - 1], ID, gap_limit));
    end

    // first word
    if (word == 0) begin
      first_word_edge = x;
      slot_first_seen[slot] = 1'b1;
      if (ready_low_edge < accepted && other_busy_edge < accepted) begin
        if (x - accepted > LATENCY_LIMIT)
          error($sformatf("%s first word after %0d cycles", describe(slot), x - accepted));
        else if (!slot_any_invalid[slot] && !slot_backlog[slot] && x - accepted > first_word_allowance(slot))
          error($sformatf("%s first word after %0d cycles, %0d allowed", describe(slot), x - accepted,
                          first_word_allowance(slot)));
        if (x - accepted > latency_max)
          latency_max = int'(x - accepted);
        if (stopped_edge < accepted && x - accepted > latency_running_max)
          latency_running_max = int'(x - accepted);
        latency_count++;
      end
      if (other_busy_edge < accepted) begin
        resumed = ready_low_last >= accepted ? ready_low_last + 1 : accepted;
        if (x - resumed > resume_max)
          resume_max = int'(x - resumed);
        if (resume_check && x - resumed > LATENCY_LIMIT)
          error($sformatf("%s first word %0d cycles after %s at %0d", describe(slot), x - resumed,
                          resumed == accepted ? "acceptance" : $sformatf("rd%0d_ready rose", ID), resumed));
      end
    end
    present_edge[word] = x;
    check_rate(slot, x);

    // request port: back three edges before the last word, or with the last zero word
    if (word == slot_words[slot] - 1) begin
      if (slot_all_invalid[slot]) begin
        if (slot_ready_back[slot] != x)
          error($sformatf("%s rd%0d_req_ready rose at %0d, the last zero word came after %0d", describe(slot), ID,
                          slot_ready_back[slot], x));
      end else if (!slot_any_invalid[slot]) begin
        if (slot_ready_back[slot] < 0 || slot_ready_back[slot] > x - 3)
          error($sformatf("%s rd%0d_req_ready rose at %0d, the last word came after %0d", describe(slot), ID,
                          slot_ready_back[slot], x));
      end else if (slot_ready_back[slot] < 0 || slot_ready_back[slot] > x) begin
        error($sformatf("%s rd%0d_req_ready rose at %0d, the last word came after %0d", describe(slot), ID,
                        slot_ready_back[slot], x));
      end
    end
  endfunction

  // age of the oldest qualifying request still waiting for its first word
  function automatic int waiting_latency(longint now);
    int longest;
    int slot;
    longest = 0;
    for (int i = 0; i < outstanding(); i++) begin
      slot = (head + i) % SLOTS;
      if (!slot_first_seen[slot] && ready_low_edge < slot_accept[slot] && other_busy_edge < slot_accept[slot]
          && now - slot_accept[slot] > longest)
        longest = int'(now - slot_accept[slot]);
    end
    return longest;
  endfunction

  // The splitter forms granule 0 and 1 at A + 3 and one more per edge after that, so the last
  // read cannot be issued earlier.
  function automatic int earliest_issue(int granules);
    return granules < 2 ? 3 : granules + 1;
  endfunction

  // another request than a contiguous one is reading memory
  function automatic bit reads_irregular();
    int slot;
    for (int i = 0; i < outstanding(); i++) begin
      slot = (head + i) % SLOTS;
      if (!slot_contiguous[slot] && !slot_all_invalid[slot])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Banks that the open requests can read. A request whose increment is a multiple of 8 stays on
  // the bank of its first granule, since every segment size is a multiple of 8.
  function automatic logic [7:0] reads_banks();
    logic [7:0] mask;
    int slot;
    mask = '0;
    for (int i = 0; i < outstanding(); i++) begin
      slot = (head + i) % SLOTS;
      for (int h = 0; h < slot_hypotheses[slot]; h++) begin
        if (!slot_valid[slot][h])
          continue;
        if (slot_step[slot][h] % 8 == 0)
          mask[(slot_base[slot][h] + slot_first[slot][h]) % 8] = 1'b1;
        else
          mask = 8'hFF;
      end
    end
    return mask;
  endfunction

  function automatic void drop_all();
    head = 0;
    tail = 0;
    held = 1'b0;
    begin_request();
  endfunction

  initial begin
    req_valid = 1'b0;
    req_segment = '0;
    req_offset = '0;
    req_length = '0;
    req_increment = '0;
    ready = 1'b1;
    busy = 1'b0;
    irregular = 1'b0;
    banks = '0;
    accepted_behind = 0;
    head = 0;
    tail = 0;
    held = 1'b0;
    latency_max = 0;
    latency_count = 0;
    latency_running_max = 0;
    transfers = 0;
    exact_granules = 0;
    open_granules = 0;
    windows_checked = 0;
    releases_exact = 0;
    releases_backlog = 0;
    requests_done = 0;
    words_checked = 0;
    unchecked_granules = 0;
    begin_request();
  end

  always @(posedge clk) begin
    longint e;
    int newest;
    bit accepted_now;
    bit entering;
    request_t request;
    e = cycle;
    accepted_now = 1'b0;

    ready_low_last = ready_low_edge;
    if (ready !== 1'b1)
      ready_low_edge = e;
    if (other_busy)
      other_busy_edge = e;
    if (other_irregular)
      other_irregular_edge = e;
    for (int b = 0; b < 8; b++)
      if (other_banks[b] !== 1'b0)
        other_bank_edge[b] = e;
    if (!running || in_reset)
      stopped_edge = e;

    // The clk_acq side enters reset at the fifth or sixth edge at which rst_acq_n is low, so the
    // outputs seen at the first six such edges may still be those of normal operation.
    low_edges = rst_n !== 1'b1 ? low_edges + 1 : 0;
    entering = low_edges > 0 && low_edges <= 6 && release_edge >= 0;

    if (rst_n !== 1'b1 && !entering) begin
      if (!was_reset)
        drop_all();
      was_reset = 1'b1;
      previous_req_ready = 1'b0;
      backlog = 0;
      backlog_previous = 0;
      backlog_due = 0;
      release_open = 1'b0;

      // outputs are judged from the second reset on, since the first starts from an unknown state
      if (release_edge >= 0 && valid !== 1'b0)
        error($sformatf("rd%0d_valid is %b during reset", ID, valid));
      if (release_edge >= 0 && req_ready !== 1'b0)
        error($sformatf("rd%0d_req_ready is %b during reset", ID, req_ready));
    end else begin
      if (was_reset) begin
        release_edge = e - 1;
        was_reset = 1'b0;
      end

      // control outputs known
      if ($isunknown(req_ready) || $isunknown(valid) || (valid === 1'b1 && $isunknown(last)))
        error($sformatf("unknown control output: req_ready %b valid %b last %b", req_ready, valid, last));

      // request port after reset
      if (e - release_edge <= 4 && req_ready === 1'b1)
        error($sformatf("rd%0d_req_ready high %0d edges after reset release", ID, e - 1 - release_edge));
      if (e - release_edge == 6 && req_ready !== 1'b1 && accept_edge != e - 1)
        error($sformatf("rd%0d_req_ready still low five edges after reset release", ID));

      // request port after acceptance
      if (outstanding() > 0) begin
        newest = (tail - 1 + SLOTS) % SLOTS;
        if (req_ready === 1'b1 && slot_ready_back[newest] < 0) begin
          slot_ready_back[newest] = e - 1;
          if (e == slot_accept[newest] + 1)
            error($sformatf("%s rd%0d_req_ready did not fall", describe(newest), ID));
          else if (!slot_any_invalid[newest] && e - 1 < slot_accept[newest] + earliest_issue(slot_granules[newest]))
            error($sformatf("%s rd%0d_req_ready rose after %0d edges for %0d granules", describe(newest), ID,
                            e - 1 - slot_accept[newest], slot_granules[newest]));
        end
      end
      // rdN_req_ready against the backlog after the previous edge
      if (req_ready === 1'b1 && backlog > BACKLOG_LIMIT)
        error($sformatf("rd%0d_req_ready high after edge %0d with a backlog of %0d", ID, e - 1, backlog));
      if (release_open && req_ready === 1'b1) begin
        release_open = 1'b0;
        if (release_sure >= 0 && e - 1 >= release_sure && other_busy_edge < release_accept) begin
          releases_exact++;
          if (backlog_previous > BACKLOG_LIMIT)
            releases_backlog++;
        end
      end else if (release_open && release_sure >= 0 && e - 1 >= release_sure && rst_n === 1'b1
                   && other_busy_edge < release_accept && backlog <= BACKLOG_LIMIT) begin
        error($sformatf("rd%0d_req_ready low after edge %0d with a backlog of %0d, request accepted at %0d", ID,
                        e - 1, backlog, release_accept));
        release_open = 1'b0;
      end
      backlog_previous = backlog;
      backlog += backlog_due;
      backlog_due = 0;

      if (previous_req_ready === 1'b1 && req_ready !== 1'b1 && accept_edge != e - 1 && low_edges != 6)
        error($sformatf("rd%0d_req_ready fell with no request accepted", ID));
      if (req_ready === 1'b1 && previous_req_ready !== 1'b1 && e - release_edge <= 7 && !note_awake(e - 1))
        error($sformatf("rd%0d_req_ready rose at %0d after reset, apart from the other client", ID, e - 1));

      // output stream
      if (held && !(low_edges == 6 && valid === 1'b0)) begin
        if (valid !== 1'b1 || data !== held_data || last !== held_last)
          error($sformatf("word not held while rd%0d_ready low: valid %b data %h last %b, held %h %b",
                          ID, valid, data, last, held_data, held_last));
      end else if (valid === 1'b1) begin
        if (outstanding() == 0) begin
          error($sformatf("word %h with no request outstanding", data));
        end else begin
          check_word(e - 1, data, last);
          word++;
        end
      end
      if (valid === 1'b1 && ready === 1'b1) begin
        transfers++;
        backlog -= word <= 4 ? 2 : 1;
        if (outstanding() > 0 && word == slot_words[head]) begin
          head = (head + 1) % SLOTS;
          requests_done++;
          begin_request();
        end
      end
      held = valid === 1'b1 && ready !== 1'b1;
      held_data = data;
      held_last = last;
      previous_req_ready = req_ready;

      // acceptance
      if (req_valid && req_ready === 1'b1) begin
        accept(e);
        accept_edge = e;
        accepted_now = 1'b1;
      end
    end

    // drive the next request
    if (accepted_now || !req_valid) begin
      if (pending.size() > 0 && pending[0].not_before <= e && e - accept_edge >= pending[0].pause) begin
        request = pending.pop_front();
        req_valid <= 1'b1;
        req_segment <= 6'(request.segment);
        req_offset <= 16'(request.offset);
        req_length <= 13'(request.length);
        req_increment <= 12'(request.increment);
      end else begin
        req_valid <= 1'b0;
        req_segment <= 6'($urandom);
        req_offset <= 16'($urandom);
        req_length <= 13'($urandom);
        req_increment <= 12'($urandom);
      end
    end

    case (ready_mode)
      0: ready <= 1'b1;
      1: ready <= ($urandom % 1000) < ready_permille;
      3: ready <= (e + 1) % ready_period >= ready_low;
      4: ready <= e + 1 < stall_from || e + 1 >= stall_until;
      default: ready <= 1'b0;
    endcase
    busy <= pending.size() > 0 || (req_valid && !accepted_now) || outstanding() > 0 || accepted_now;
    irregular <= reads_irregular();
    banks <= reads_banks();
  end

endmodule
