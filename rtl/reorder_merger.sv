`default_nettype none

module reorder_merger #(
  parameter int DEPTH     = 16,
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 alloc_valid,
  input  logic                 alloc_pair,
  input  logic                 alloc_first,
  input  logic                 alloc_last,
  input  logic                 pair_last,
  input  logic [2:0]           alloc_phase,
  output logic [TAG_WIDTH-1:0] alloc_tag,
  output logic [TAG_WIDTH-1:0] pair_tag,
  output logic                 entry_available,
  output logic                 pair_available,
  output logic                 stream_room,
  output logic                 backlog_low,
  input  logic                 request_taken,
  input  logic [12:0]          request_words,

  input  logic                 zero_request,
  output logic                 zero_take,
  output logic                 zero_done,

  input  logic [1:0]                return_valid,
  input  logic [1:0][TAG_WIDTH-1:0] return_tag,
  input  logic [1:0][63:0]          return_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [63:0]          out_data,
  output logic                 out_last
);

  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int BACKLOG_LIMIT = 10;
  localparam int ROOM_LIMIT    = (DEPTH > 14) ? 12 : DEPTH - 2;
  localparam bit ONE_LANE      = DEPTH % 2 == 0;

  // buffer entries
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][2:0]  entry_phase;
  logic [DEPTH-1:0]       entry_first;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_filled;
  logic [TAG_WIDTH-1:0]   read_index;
  logic [COUNT_WIDTH-1:0] entry_count;
  logic [TAG_WIDTH-1:0]   following_tag;

  // a pair takes alloc_tag and pair_tag
  assign pair_tag      = (alloc_tag == TAG_WIDTH'(DEPTH - 1)) ? '0 : alloc_tag + 1'b1;
  assign following_tag = (pair_tag == TAG_WIDTH'(DEPTH - 1)) ? '0 : pair_tag + 1'b1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        control_clock;
    logic        data_clock;
    logic        alloc_hit;
    logic        pair_hit;
    logic        first;
    logic        last;
    logic [2:0]  phase;
    logic [63:0] data;

    assign alloc_hit = alloc_valid & (alloc_tag == TAG_WIDTH'(entry));
    assign pair_hit  = alloc_pair & (pair_tag == TAG_WIDTH'(entry));

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (alloc_hit | pair_hit),
      .test_enable (scan_en),
      .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock) begin
      first <= alloc_first & ~pair_hit;
      last  <= pair_hit ? pair_last : alloc_last;
      phase <= alloc_phase;
    end

    // with an even depth an entry is written only from the lane of its tag's bit 0. an odd depth puts
    // the two tags at the wrap on one lane, so the splitter then picks lanes by slot and every entry
    // takes either lane.
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (ONE_LANE ? return_valid[entry % 2] & (return_tag[entry % 2] == TAG_WIDTH'(entry))
                             : (return_valid[0] & (return_tag[0] == TAG_WIDTH'(entry)))
                               | (return_valid[1] & (return_tag[1] == TAG_WIDTH'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= (ONE_LANE ? entry % 2 == 1 : return_valid[1] & (return_tag[1] == TAG_WIDTH'(entry))) ? return_data[1]
                                                                                                  : return_data[0];
    end

    assign entry_first[entry] = first;
    assign entry_last[entry]  = last;
    assign entry_phase[entry] = phase;
    assign entry_data[entry]  = data;
  end

  // head entry
  // the entries are read through a binary index, which synthesis keeps as multiplexer trees. a one-hot
  // and-or read maps to sg13g2_a22oi_1, which the kit update bans.
  logic        head_filled;
  logic        head_first;
  logic        head_last;
  logic [2:0]  head_phase;
  logic [63:0] head_data;

  assign head_filled = entry_filled[read_index];
  assign head_first  = entry_first[read_index];
  assign head_last   = entry_last[read_index];
  assign head_phase  = entry_phase[read_index];
  assign head_data   = entry_data[read_index];

  // merge step
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        zero_active;
  logic [12:0] zero_remaining;
  logic [63:0] held;
  logic        can_push;
  logic        started;
  logic [1:0]  words_sent;
  logic [1:0]  slack;
  logic        word_due;
  logic        consume;
  logic        push;
  logic        push_last;
  logic [63:0] push_data;
  logic [63:0] shifted;

  // the first word leaves as soon as it can. each of words 1 to 3 then waits for one more cycle without a
  // word, so the stream runs three cycles behind its reads. that slack absorbs reads that the writer or
  // the other client pushes back, which would otherwise cost a cycle late in a long request.
  assign can_push  = ~skid_valid;
  assign word_due  = ~started | (slack == 2'd3) | (slack > words_sent);
  assign consume   = can_push & head_filled & ~zero_active & word_due;
  assign push      = (can_push & zero_active) | (consume & ~(head_first & (head_phase != 3'd0)));
  assign push_last = zero_active ? (zero_remaining == 13'd1) : head_last;
  assign push_data = zero_active ? 64'd0 : shifted;

  // phase shifter, phase 0 takes the new granule whole
  logic [3:0] shift_bytes;

  assign shift_bytes = (head_phase == 3'd0) ? 4'd8 : {1'b0, head_phase};
  assign shifted     = 64'({head_data, held} >> {shift_bytes, 3'b000});

  logic held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= head_data;
  end

  // entry bookkeeping
  logic [DEPTH-1:0] filled_set;
  logic [DEPTH-1:0] filled_clear;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      filled_set[entry]   = ONE_LANE ? return_valid[entry % 2] & (return_tag[entry % 2] == TAG_WIDTH'(entry))
                                     : (return_valid[0] & (return_tag[0] == TAG_WIDTH'(entry)))
                                       | (return_valid[1] & (return_tag[1] == TAG_WIDTH'(entry)));
      filled_clear[entry] = consume & (read_index == TAG_WIDTH'(entry));
    end
  end

  assign entry_available = entry_count != COUNT_WIDTH'(DEPTH);
  assign pair_available  = entry_count < COUNT_WIDTH'(DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_filled <= '0;
      read_index   <= '0;
      alloc_tag    <= '0;
      entry_count  <= '0;
    end else begin
      entry_filled <= (entry_filled & ~filled_clear) | filled_set;
      if (consume) begin
        read_index <= (read_index == TAG_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (alloc_pair) begin
        alloc_tag <= following_tag;
      end else if (alloc_valid) begin
        alloc_tag <= pair_tag;
      end
      entry_count <= entry_count + COUNT_WIDTH'(alloc_valid) + COUNT_WIDTH'(alloc_pair) - COUNT_WIDTH'(consume);
    end
  end

  // registered, so that the count stays off the arbiter's paths. the limit is not exact, one edge late is
  // as good.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_room <= 1'b1;
    end else begin
      stream_room <= entry_count < COUNT_WIDTH'(ROOM_LIMIT);
    end
  end

  // slack of the running request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      words_sent <= 2'd0;
      slack      <= 2'd0;
    end else if (push & ~zero_active) begin
      started <= ~head_last;
      if (!started || head_last) begin
        words_sent <= 2'd0;
      end else if (words_sent != 2'd3) begin
        words_sent <= words_sent + 2'd1;
      end
      if (!started) begin
        slack <= 2'd0;
      end
    end else if (started && slack != 2'd3) begin
      slack <= slack + 2'd1;
    end
  end

  // zero words, taken once the buffer is empty so they follow the previous request
  assign zero_take = zero_request & ~zero_active & (entry_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_active    <= 1'b0;
      zero_remaining <= 13'd0;
    end else if (zero_take) begin
      zero_active    <= 1'b1;
      zero_remaining <= request_words;
    end else if (zero_active & can_push) begin
      zero_active    <= zero_remaining != 13'd1;
      zero_remaining <= zero_remaining - 13'd1;
    end
  end

  // output and skid registers
  logic out_free;
  logic out_load;
  logic skid_load;
  logic zero_end;
  logic skid_zero_end;

  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (skid_valid | push);
  assign skid_load = ~out_free & push;

  // the last zero word is presented when it enters the output register, directly or from the skid register
  assign zero_end  = zero_active & can_push & (zero_remaining == 13'd1);
  assign zero_done = out_free & (skid_valid ? skid_zero_end : zero_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
      skid_valid    <= 1'b0;
      skid_last     <= 1'b0;
      skid_zero_end <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      if (out_load) begin
        out_last <= skid_valid ? skid_last : push_last;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      if (skid_load) begin
        skid_last     <= push_last;
        skid_zero_end <= zero_end;
      end
    end
  end

  logic out_clock;
  logic skid_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
  end

  // words accepted and not yet transferred, each of the first four words of a request counted twice.
  // those words can cost the merger two cycles each (the extra granule of a non-zero phase and the
  // slack of words 1 to 3), and the weight keeps a new request's first word inside its latency.
  logic        transfer;
  logic        transfer_doubled;
  logic [2:0]  transfer_index;
  logic [12:0] doubled_words;
  logic [12:0] backlog;
  logic [12:0] backlog_add;
  logic [12:0] backlog_sub;

  assign transfer         = out_valid & out_ready;
  assign transfer_doubled = transfer & (transfer_index != 3'd4);
  assign doubled_words    = (request_words > 13'd4) ? 13'd4 : request_words;
  assign backlog_add      = request_taken ? request_words + doubled_words : 13'd0;
  assign backlog_sub      = {11'd0, transfer_doubled, transfer & ~transfer_doubled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog        <= 13'd0;
      transfer_index <= 3'd0;
    end else begin
      backlog <= backlog + backlog_add - backlog_sub;
      if (transfer && out_last) begin
        transfer_index <= 3'd0;
      end else if (transfer_doubled) begin
        transfer_index <= transfer_index + 3'd1;
      end
    end
  end

  // count left after the coming edge, compared on the register so that out_ready only selects
  assign backlog_low = (backlog <= 13'(BACKLOG_LIMIT)) | (transfer & (backlog <= 13'(BACKLOG_LIMIT + 1)))
                     | (transfer_doubled & (backlog <= 13'(BACKLOG_LIMIT + 2)));

endmodule

`default_nettype wire
