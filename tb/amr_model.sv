`timescale 1ns/1ps

package amr_model_pkg;

  localparam int GRANULES = 4096;
  localparam int SEGMENT_MAX = 64;
  localparam int HISTORY = 8;
  localparam int CANDIDATES = HISTORY + 1;
  localparam int TABLE_LOG = 8;
  localparam int STATUS_LOG = 32;
  localparam int LOOKUP_MAX = 4;
  localparam int TABLE_WRITE_DELAY = 3;
  localparam int WRITER_LOG = 16384;
  localparam int TABLE_WRITE_LOG = 8;
  localparam int BACKLOG_LIMIT = 10;
  localparam int REORDER_DEPTH = 24;

  typedef struct {
    int segment;
    int offset;
    int length;
    int increment;
    longint not_before;
    // edges with rdN_req_valid low after the previous acceptance
    int pause;
  } request_t;

  int errors;
  int error_limit = 20;

  function automatic void report_error(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %s", text);
  endfunction

  // configuration taken at the last start
  int seg_log2;
  int seg_size;
  int pre_depth;
  int post_depth;
  bit single;

  // acquisition
  bit running;
  bit done;
  int segment;
  int base;
  int start_offset;
  int pointer;
  int written;
  bit triggered;
  int post_left;
  int trigger_granule;
  int trigger_phase;
  longint trigger_time;
  int next_bank;
  int records;

  // timestamp zero is the fourth or the fifth edge after release
  longint zero_edge;
  bit zero_known;
  bit zero_late;
  bit in_reset;
  longint awake_edge;

  // latest edge at which the clk_acq side enters reset after rst_acq_n falls, -1 for none
  longint entry_due;

  // granule accepted at each recent edge, for the writer's bank at edge + 2
  longint writer_edge [WRITER_LOG];
  int writer_address [WRITER_LOG];

  // memory as written, newest first in a ring per granule
  logic [63:0] write_data [GRANULES][HISTORY];
  longint write_edge [GRANULES][HISTORY];
  bit write_maybe [GRANULES][HISTORY];
  int write_head [GRANULES];
  int write_count [GRANULES];

  // segment table and valid flags as a log of changes
  logic [63:0] table_entry [SEGMENT_MAX][TABLE_LOG];
  bit table_valid [SEGMENT_MAX][TABLE_LOG];
  longint table_edge [SEGMENT_MAX][TABLE_LOG];
  int table_head [SEGMENT_MAX];
  int table_count [SEGMENT_MAX];

  // edges of the latest table writes by the ring control, any segment
  longint table_write_edge [TABLE_WRITE_LOG];
  int table_write_head;

  // status as a log of changes
  bit status_running [STATUS_LOG];
  bit status_done [STATUS_LOG];
  int status_segment [STATUS_LOG];
  longint status_edge [STATUS_LOG];
  int status_head;
  int status_count;

  function automatic int segment_count();
    return 1 << seg_log2;
  endfunction

  function automatic void log_status(longint clock_edge);
    status_head = (status_head + 1) % STATUS_LOG;
    status_running[status_head] = running;
    status_done[status_head] = done;
    status_segment[status_head] = segment;
    status_edge[status_head] = clock_edge;
    if (status_count < STATUS_LOG)
      status_count++;
  endfunction

  function automatic void log_table(int s, longint clock_edge, bit valid, logic [63:0] entry);
    table_head[s] = (table_head[s] + 1) % TABLE_LOG;
    table_entry[s][table_head[s]] = entry;
    table_valid[s][table_head[s]] = valid;
    table_edge[s][table_head[s]] = clock_edge;
    if (table_count[s] < TABLE_LOG)
      table_count[s]++;
  endfunction

  // a table write still due when the clk_acq side enters reset never happens
  function automatic void drop_pending_writes(longint clock_edge);
    for (int s = 0; s < SEGMENT_MAX; s++)
      while (table_count[s] > 1 && table_edge[s][table_head[s]] > clock_edge) begin
        table_head[s] = (table_head[s] + TABLE_LOG - 1) % TABLE_LOG;
        table_count[s]--;
      end
  endfunction

  function automatic void clear_valid(longint clock_edge);
    for (int s = 0; s < SEGMENT_MAX; s++)
      if (table_valid[s][table_head[s]])
        log_table(s, clock_edge, 1'b0, '0);
  endfunction

  function automatic void reset_configuration();
    seg_log2 = 0;
    seg_size = GRANULES;
    pre_depth = 2048;
    post_depth = 2047;
    single = 1'b0;
  endfunction

  function automatic void power_up();
    for (int g = 0; g < GRANULES; g++) begin
      write_head[g] = 0;
      write_count[g] = 0;
    end
    for (int s = 0; s < SEGMENT_MAX; s++) begin
      table_head[s] = 0;
      table_count[s] = 1;
      table_valid[s][0] = 1'b0;
      table_entry[s][0] = '0;
      table_edge[s][0] = 0;
    end
    for (int i = 0; i < TABLE_WRITE_LOG; i++)
      table_write_edge[i] = -1;
    table_write_head = 0;
    status_head = 0;
    status_count = 0;
    reset_configuration();
    running = 1'b0;
    done = 1'b0;
    segment = 0;
    next_bank = 0;
    in_reset = 1'b1;
    entry_due = -1;
    zero_known = 1'b0;
    zero_late = 1'b0;
    zero_edge = 0;
    awake_edge = -1;
    records = 0;
    for (int i = 0; i < WRITER_LOG; i++)
      writer_edge[i] = -1;
    log_status(0);
  endfunction

  // rst_acq_n falls after this edge, and the clk_acq side enters reset at the fifth or sixth edge
  // at which the pin is low. A granule reaches its bank two edges after it is accepted, so one
  // accepted at the third low edge is written, one at the fourth only with the later entry, and
  // one at the fifth never.
  function automatic void acq_reset(longint clock_edge);
    entry_due = clock_edge + 6;
  endfunction

  // the clk_acq side is in reset from this edge on
  function automatic void acq_enter(longint clock_edge);
    entry_due = -1;
    reset_configuration();
    running = 1'b0;
    done = 1'b0;
    segment = 0;
    next_bank = 0;
    in_reset = 1'b1;
    drop_pending_writes(clock_edge);
    clear_valid(clock_edge);
    log_status(clock_edge);
  endfunction

  function automatic void acq_release(longint clock_edge);
    if (entry_due >= 0)
      acq_enter(clock_edge);
    in_reset = 1'b0;
    zero_edge = clock_edge + 4;
    zero_known = 1'b0;
    zero_late = 1'b0;
    awake_edge = -1;
  endfunction

  // The clk_acq side leaves reset at the edge at which rdN_req_ready rises, and the timestamp
  // reads 0 at that edge, so the first client to see the rise fixes the zero edge.
  function automatic bit note_awake(longint clock_edge);
    if (awake_edge >= 0)
      return clock_edge == awake_edge;
    awake_edge = clock_edge;
    zero_edge = clock_edge;
    zero_late = 1'b0;
    zero_known = 1'b1;
    return 1'b1;
  endfunction

  // Compare a timestamp taken from the design. The first comparison after a reset fixes
  // which of the two allowed zero edges the design uses.
  function automatic bit timestamp_matches(logic [39:0] seen, logic [39:0] expected);
    if (zero_known)
      return seen == expected - 40'(zero_late);
    if (seen == expected || seen == expected - 40'd1) begin
      zero_late = seen != expected;
      zero_known = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit entry_matches(logic [63:0] seen, logic [63:0] expected);
    if (seen[23:0] != expected[23:0])
      return 1'b0;
    return timestamp_matches(seen[63:24], expected[63:24]);
  endfunction

  // One half of an entry as read over AXI. Only the low half, which holds the lowest
  // timestamp byte, can fix the zero edge.
  function automatic bit table_half_matches(logic [31:0] seen, bit valid, logic [63:0] expected, int half);
    logic [63:0] early;
    logic [63:0] late;
    if (!valid)
      return seen == 32'd0;
    early = expected;
    late = {expected[63:24] - 40'd1, expected[23:0]};
    if (zero_known)
      return seen == (zero_late ? late[32 * half +: 32] : early[32 * half +: 32]);
    if (half == 1)
      return seen == early[63:32] || seen == late[63:32];
    if (seen == early[31:0] || seen == late[31:0]) begin
      zero_late = seen != early[31:0];
      zero_known = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit depths_allowed(int log2_count, int pre, int post);
    if (log2_count > 6)
      return 1'b0;
    if (pre + post + 1 < 8)
      return 1'b0;
    return pre + post + 1 <= GRANULES >> log2_count;
  endfunction

  function automatic void begin_segment(int s);
    segment = s;
    base = s * seg_size;
    start_offset = next_bank;
    pointer = base + start_offset;
    written = 0;
    triggered = 1'b0;
    post_left = 0;
  endfunction

  function automatic bit start(longint clock_edge, int log2_count, int pre, int post, bit single_run);
    if (!depths_allowed(log2_count, pre, post))
      return 1'b0;
    seg_log2 = log2_count;
    seg_size = GRANULES >> log2_count;
    pre_depth = pre;
    post_depth = post;
    single = single_run;
    clear_valid(clock_edge);
    running = 1'b1;
    done = 1'b0;
    begin_segment(0);
    log_status(clock_edge);
    return 1'b1;
  endfunction

  function automatic void stop(longint clock_edge);
    running = 1'b0;
    log_status(clock_edge);
  endfunction

  function automatic void store(int g, longint clock_edge, logic [63:0] data, bit maybe);
    write_head[g] = (write_head[g] + 1) % HISTORY;
    write_data[g][write_head[g]] = data;
    write_edge[g][write_head[g]] = clock_edge;
    write_maybe[g][write_head[g]] = maybe;
    if (write_count[g] < HISTORY)
      write_count[g]++;
  endfunction

  function automatic void complete(longint clock_edge);
    logic [63:0] entry;
    entry = '0;
    entry[11:0] = 12'(trigger_granule);
    entry[14:12] = 3'(trigger_phase);
    entry[15] = written > seg_size;
    entry[18:16] = 3'(start_offset);
    entry[63:24] = 40'(trigger_time);
    log_table(segment, clock_edge + TABLE_WRITE_DELAY, 1'b1, entry);
    table_write_head = (table_write_head + 1) % TABLE_WRITE_LOG;
    table_write_edge[table_write_head] = clock_edge + TABLE_WRITE_DELAY;
    records++;
    if (segment == segment_count() - 1 && single) begin
      running = 1'b0;
      done = 1'b1;
    end else begin
      begin_segment((segment + 1) % segment_count());
    end
    log_status(clock_edge);
  endfunction

  // one granule at the capture input, seen at its registering edge
  function automatic void capture(longint clock_edge, bit valid, logic [63:0] data, bit trigger, logic [2:0] phase);
    int address;
    if (entry_due >= 0 && clock_edge >= entry_due)
      acq_enter(entry_due);
    if (in_reset || !running || !valid)
      return;
    address = pointer;
    if (entry_due < 0 || clock_edge < entry_due - 1)
      store(address, clock_edge, data, entry_due >= 0 && clock_edge == entry_due - 2);
    writer_edge[clock_edge % WRITER_LOG] = clock_edge;
    writer_address[clock_edge % WRITER_LOG] = address;
    next_bank = (address + 1) % 8;
    pointer = base + (address - base + 1) % seg_size;
    if (!triggered && trigger && written >= pre_depth) begin
      triggered = 1'b1;
      trigger_granule = address;
      trigger_phase = phase;
      trigger_time = clock_edge - zero_edge;
      post_left = post_depth;
      written++;
      if (post_left == 0)
        complete(clock_edge);
    end else if (triggered) begin
      written++;
      post_left--;
      if (post_left == 0)
        complete(clock_edge);
    end else begin
      written++;
    end
  endfunction

  // Bank that the writer takes at an edge, -1 for none and -2 when the log no longer reaches back.
  function automatic int writer_bank(longint clock_edge);
    longint accepted;
    accepted = clock_edge - 2;
    if (accepted < 0)
      return -1;
    if (writer_edge[accepted % WRITER_LOG] == accepted)
      return writer_address[accepted % WRITER_LOG] % 8;
    if (writer_edge[accepted % WRITER_LOG] > accepted)
      return -2;
    return -1;
  endfunction

  // Values a granule read may return. Writes accepted at or before sure_edge are certain, those
  // up to open_edge may or may not be seen. A result of -1 means the content is undefined.
  function automatic int granule_candidates(int g, longint sure_edge, longint open_edge,
                                            output logic [63:0] list [CANDIDATES]);
    int count;
    int index;
    count = 0;
    for (int i = 0; i < CANDIDATES; i++)
      list[i] = '0;
    for (int age = 0; age < write_count[g]; age++) begin
      index = (write_head[g] - age + HISTORY) % HISTORY;
      if (write_edge[g][index] > open_edge)
        continue;
      if (count < CANDIDATES) begin
        list[count] = write_data[g][index];
        count++;
      end
      if (write_edge[g][index] <= sure_edge && !write_maybe[g][index])
        return count;
    end
    return -1;
  endfunction

  function automatic string granule_history(int g);
    string text;
    int index;
    text = $sformatf("granule %0d:", g);
    for (int age = 0; age < write_count[g] && age < 4; age++) begin
      index = (write_head[g] - age + HISTORY) % HISTORY;
      text = {text, $sformatf(" %h at %0d", write_data[g][index], write_edge[g][index])};
      if (write_maybe[g][index])
        text = {text, " (maybe)"};
    end
    if (write_count[g] == 0)
      text = {text, " never written"};
    return text;
  endfunction

  // Table states that a lookup may see: the one in force at first_edge and any later one up
  // to last_edge.
  function automatic int table_candidates(int s, longint first_edge, longint last_edge,
                                          output bit valid [LOOKUP_MAX],
                                          output logic [63:0] entry [LOOKUP_MAX]);
    int count;
    int index;
    int found [TABLE_LOG];
    int total;
    total = 0;
    for (int i = 0; i < LOOKUP_MAX; i++) begin
      valid[i] = 1'b0;
      entry[i] = '0;
    end
    for (int age = 0; age < table_count[s]; age++) begin
      index = (table_head[s] - age + TABLE_LOG) % TABLE_LOG;
      if (table_edge[s][index] > last_edge)
        continue;
      found[total] = index;
      total++;
      if (table_edge[s][index] <= first_edge)
        break;
    end
    count = 0;
    for (int i = total - 1; i >= 0 && count < LOOKUP_MAX; i--) begin
      valid[count] = table_valid[s][found[i]];
      entry[count] = table_entry[s][found[i]];
      count++;
    end
    return count;
  endfunction

  // A write dropped by rst_acq_n stays in this log, which only widens the latency allowance.
  function automatic bit table_written(longint first_edge, longint last_edge);
    for (int i = 0; i < TABLE_WRITE_LOG; i++)
      if (table_write_edge[i] >= first_edge && table_write_edge[i] <= last_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit valid_stable(int s, longint first_edge, longint last_edge, output bit value);
    int index;
    value = 1'b0;
    for (int age = 0; age < table_count[s]; age++) begin
      index = (table_head[s] - age + TABLE_LOG) % TABLE_LOG;
      if (table_edge[s][index] > last_edge)
        continue;
      value = table_valid[s][index];
      return table_edge[s][index] <= first_edge;
    end
    return 1'b1;
  endfunction

  function automatic bit current_valid(int s);
    return table_valid[s][table_head[s]];
  endfunction

  function automatic logic [63:0] current_entry(int s);
    return table_entry[s][table_head[s]];
  endfunction

  // STATUS bits 1:0 and 13:8 against every state held between the two edges
  function automatic bit status_possible(logic [31:0] value, longint first_edge, longint last_edge);
    int index;
    bit seen_running;
    bit seen_done;
    for (int age = 0; age < status_count; age++) begin
      index = (status_head - age + STATUS_LOG) % STATUS_LOG;
      if (status_edge[index] > last_edge)
        continue;
      seen_running = value[0];
      seen_done = value[1];
      if (seen_running == status_running[index] && seen_done == status_done[index]) begin
        if (!status_running[index] || value[13:8] == 6'(status_segment[index]))
          return 1'b1;
      end
      if (status_edge[index] <= first_edge)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // readout arithmetic of one request against one table entry
  function automatic void request_layout(logic [63:0] entry, int s, int log2_count,
                                         logic [15:0] offset, int length, int increment,
                                         output int first, output int phase, output int size,
                                         output int segment_base, output int granules,
                                         output int words, output int step);
    longint position;
    size = GRANULES >> log2_count;
    segment_base = s * size;
    words = length == 0 ? 1 : (length > 4096 ? 4096 : length);
    step = increment % size;
    position = (longint'(entry[11:0]) - segment_base) * 8 + longint'(entry[14:12])
               + longint'($signed(offset));
    position = position % (8 * size);
    if (position < 0)
      position += 8 * size;
    first = int'(position / 8);
    phase = int'(position % 8);
    granules = phase == 0 ? words : words + 1;
  endfunction

  // backlog added by a request of a given word count, its first four words counted twice
  function automatic int backlog_weight(int words);
    return words + (words < 4 ? words : 4);
  endfunction

  function automatic int stream_address(int first, int size, int segment_base, int step, int k);
    return segment_base + int'((longint'(first) + longint'(k) * step) % size);
  endfunction

endpackage
