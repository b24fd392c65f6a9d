`default_nettype none

module request_splitter #(
  parameter int TAG_WIDTH = 4,
  parameter bit TAG_LANES = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 request_valid,
  output logic                 request_ready,
  input  logic [5:0]           request_segment,
  input  logic [15:0]          request_offset,
  input  logic [12:0]          request_length,
  input  logic [11:0]          request_increment,

  output logic                 lookup_request,
  output logic [5:0]           lookup_segment,
  input  logic                 lookup_grant,
  input  logic                 result_valid,
  input  logic                 result_flag,
  input  logic [5:0]           result_segment,
  input  logic [2:0]           result_log2,
  input  logic [11:0]          result_trigger,
  input  logic [2:0]           result_phase,

  input  logic                 entry_available,
  input  logic                 pair_available,
  input  logic                 stream_room,
  input  logic                 backlog_low,
  output logic                 request_taken,
  output logic [12:0]          request_words,
  input  logic [TAG_WIDTH-1:0] alloc_tag,
  input  logic [TAG_WIDTH-1:0] pair_tag,
  output logic                 alloc_valid,
  output logic                 alloc_pair,
  output logic                 alloc_first,
  output logic                 alloc_last,
  output logic                 pair_last,
  output logic [2:0]           alloc_phase,
  output logic                 zero_request,
  input  logic                 zero_take,
  input  logic                 zero_done,

  output logic [1:0]           offer_valid,
  output logic [1:0][11:0]     offer_address,
  output logic [1:0]           offer_lane,
  output logic                 offer_urgent,
  output logic                 offer_dual,
  output logic                 offer_lead,
  input  logic [1:0]           grant,

  input  logic                 in_write,
  input  logic [11:0]          in_address,
  input  logic [63:0]          write_data,

  output logic [1:0]                return_valid,
  output logic [1:0][TAG_WIDTH-1:0] return_tag,
  output logic [1:0]                return_bypass,
  output logic [63:0]               bypass_data
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] WAIT    = 3'd2;
  localparam logic [2:0] ACTIVE  = 3'd3;
  localparam logic [2:0] ZERO    = 3'd4;
  localparam logic [2:0] SENDING = 3'd5;
  localparam logic [2:0] FLUSH   = 3'd6;

  logic [2:0] state;
  logic       accept;

  assign accept = request_valid & request_ready;

  // request register
  logic        request_clock;
  logic [5:0]  held_segment;
  logic [14:0] held_offset;
  logic [12:0] held_length;
  logic [11:0] held_increment;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  // offset bit 15 is not needed, a segment spans at most 2**15 samples
  logic [11:3] held_row_step;
  logic [2:0]  held_bank_step;

  always_ff @(posedge request_clock) begin
    held_segment  <= request_segment;
    held_offset   <= request_offset[14:0];
    held_length   <= request_length;
    held_row_step <= request_increment[11:3];
  end

  // the bank step is reset, so that a client without a request yet never leads
  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_bank_step <= 3'd0;
    end else begin
      held_bank_step <= request_increment[2:0];
    end
  end

  assign held_increment = {held_row_step, held_bank_step};

  // the table address register loads from the port at the accepting edge
  assign lookup_request = accept | (state == PENDING);
  assign lookup_segment = request_ready ? request_segment : held_segment;

  // words to send, length 0 taken as 1 and lengths above 4096 as 4096
  logic [12:0] word_count;

  always_comb begin
    if (held_length == 13'd0) begin
      word_count = 13'd1;
    end else if (held_length > 13'd4096) begin
      word_count = 13'd4096;
    end else begin
      word_count = held_length;
    end
  end

  assign request_words = word_count;

  // start position in the segment
  logic [11:0] start_mask;
  logic [11:0] start_base;
  logic [14:0] trigger_position;
  logic [14:0] first_sum;
  logic [14:0] second_sum;
  logic [11:0] first_index;
  logic [11:0] second_index;
  logic [11:0] third_index;
  logic [2:0]  start_phase;
  logic [12:0] start_count;
  logic        starting;

  assign start_mask       = 12'hfff >> result_log2;
  assign start_base       = {6'd0, result_segment} << (4'd12 - {1'b0, result_log2});
  assign trigger_position = {result_trigger & start_mask, result_phase};
  assign first_sum        = trigger_position + held_offset;
  assign second_sum       = trigger_position + held_offset + {held_increment, 3'b000};
  assign first_index      = first_sum[14:3] & start_mask;
  assign second_index     = second_sum[14:3] & start_mask;
  assign third_index      = (first_sum[14:3] + {held_increment[10:0], 1'b0}) & start_mask;
  assign start_phase      = first_sum[2:0];
  assign start_count      = word_count + {12'd0, start_phase != 3'd0};
  assign starting         = (state == WAIT) & result_valid & result_flag;

  // granule generator
  logic [11:5] generator_base;
  logic [11:5] generator_mask;
  logic [2:0]  generator_phase;
  logic [11:0] generator_index;
  logic [12:0] generator_remaining;
  logic        generator_first;

  logic [11:0] candidate_base;
  logic [11:0] candidate_index;
  logic [12:0] candidate_remaining;
  logic        candidate_first;
  logic [2:0]  candidate_phase;
  logic        candidate_last;
  logic [11:0] following_index;
  logic [11:0] generator_second;
  logic [11:0] generator_third;
  logic [11:0] second_candidate;
  logic [1:0]  slot_valid;
  logic        stay_0;
  logic        stay_1;
  logic        form;
  logic        form_pair;
  logic        form_end;

  assign candidate_base      = starting ? start_base : {generator_base, 5'd0};
  assign candidate_index     = starting ? first_index : generator_index;
  assign candidate_remaining = starting ? start_count : generator_remaining;
  assign candidate_first     = starting | generator_first;
  assign candidate_phase     = starting ? start_phase : generator_phase;
  assign candidate_last      = candidate_remaining == 13'd1;

  assign stay_0 = slot_valid[0] & ~grant[0];
  assign stay_1 = slot_valid[1] & ~grant[1];

  // two granules are formed together whenever both slots are free, else one
  assign form      = (starting | (state == ACTIVE)) & entry_available & ~(stay_0 & stay_1);
  assign form_pair = form & ~stay_0 & ~stay_1 & ~candidate_last & pair_available;
  assign form_end  = form & (form_pair ? (candidate_remaining == 13'd2) : candidate_last);

  assign generator_second = (generator_index + held_increment) & {generator_mask, 5'h1f};
  assign generator_third  = (generator_index + {held_increment[10:0], 1'b0}) & {generator_mask, 5'h1f};
  assign second_candidate = starting ? second_index : generator_second;

  always_comb begin
    if (form_pair) begin
      following_index = starting ? third_index : generator_third;
    end else if (form) begin
      following_index = second_candidate;
    end else begin
      following_index = first_index;
    end
  end

  assign alloc_valid = form;
  assign alloc_pair  = form_pair;
  assign alloc_first = candidate_first;
  assign alloc_last  = candidate_last;
  assign pair_last   = candidate_remaining == 13'd2;
  assign alloc_phase = candidate_phase;

  logic shape_clock;
  logic generator_clock;

  clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (starting),
    .test_enable (scan_en),
    .gated_clk   (shape_clock)
  );

  // the segment shift is at most 7, so base bits 4:0 are always zero and mask bits 4:0 always one
  always_ff @(posedge shape_clock) begin
    generator_base  <= start_base[11:5];
    generator_mask  <= start_mask[11:5];
    generator_phase <= start_phase;
  end

  clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (starting | form),
    .test_enable (scan_en),
    .gated_clk   (generator_clock)
  );

  always_ff @(posedge generator_clock or negedge rst_n) begin
    if (!rst_n) begin
      generator_index     <= 12'd0;
      generator_remaining <= 13'd0;
      generator_first     <= 1'b0;
    end else begin
      generator_index     <= following_index;
      generator_remaining <= candidate_remaining - {12'd0, form} - {12'd0, form_pair};
      generator_first     <= candidate_first & ~form;
    end
  end

  // request state
  // rdN_req_ready rises when the last read of the request is granted. it waits longer while the merger
  // holds more untransferred words than a new request's first word can wait behind, as after rdN_ready
  // has been held low. an invalid segment holds it until the last zero word is presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      request_ready <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      request_taken <= accept;
      case (state)
        IDLE: begin
          request_ready <= ~accept;
          if (accept) begin
            state <= lookup_grant ? WAIT : PENDING;
          end
        end
        PENDING: begin
          if (lookup_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (result_valid) begin
            if (!result_flag) begin
              state <= ZERO;
            end else if (form_end) begin
              state <= FLUSH;
            end else begin
              state <= ACTIVE;
            end
          end
        end
        ACTIVE: begin
          if (form_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!stay_0 && !stay_1 && backlog_low) begin
            state         <= IDLE;
            request_ready <= 1'b1;
          end
        end
        ZERO: begin
          if (zero_take) begin
            state <= SENDING;
          end
        end
        SENDING: begin
          if (zero_done) begin
            state         <= IDLE;
            request_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign zero_request = state == ZERO;

  // offer queue, oldest in slot 0
  logic [1:0][11:0]          slot_address;
  logic [1:0][TAG_WIDTH-1:0] slot_tag;
  logic [11:0]               slot_0_address;
  logic [11:0]               slot_1_address;
  logic [TAG_WIDTH-1:0]      slot_0_tag;
  logic [TAG_WIDTH-1:0]      slot_1_tag;
  logic                      move;
  logic [1:0]                slot_load;
  logic [11:0]               new_address;
  logic [11:0]               pair_address;
  logic                      skipped;

  assign move         = ~stay_0 & stay_1;
  assign new_address  = candidate_base | candidate_index;
  assign pair_address = candidate_base | second_candidate;
  assign slot_load    = {(form & (stay_0 | stay_1)) | form_pair, move | (form & ~stay_0 & ~stay_1)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      skipped    <= 1'b0;
    end else begin
      slot_valid <= {(stay_0 & stay_1) | (form & (stay_0 | stay_1)) | form_pair, stay_0 | stay_1 | form};
      skipped    <= stay_0 & (skipped | grant[1]);
    end
  end

  logic slot_0_clock;
  logic slot_1_clock;

  clock_gate u_slot_0_gate (
    .clk         (clk),
    .enable      (slot_load[0]),
    .test_enable (scan_en),
    .gated_clk   (slot_0_clock)
  );

  always_ff @(posedge slot_0_clock) begin
    slot_0_address <= move ? slot_1_address : new_address;
    slot_0_tag     <= move ? slot_1_tag : alloc_tag;
  end

  clock_gate u_slot_1_gate (
    .clk         (clk),
    .enable      (slot_load[1]),
    .test_enable (scan_en),
    .gated_clk   (slot_1_clock)
  );

  always_ff @(posedge slot_1_clock) begin
    slot_1_address <= form_pair ? pair_address : new_address;
    slot_1_tag     <= form_pair ? pair_tag : alloc_tag;
  end

  assign slot_address = {slot_1_address, slot_0_address};
  assign slot_tag     = {slot_1_tag, slot_0_tag};

  // slot 1 is offered only on another bank and only while it follows slot 0 directly. once it has been
  // read ahead, slot 0 must go next, so a granule is read early only in place of its predecessor.
  assign offer_valid[0]   = slot_valid[0];
  assign offer_valid[1]   = slot_valid[1] & ~skipped & (slot_address[1][2:0] != slot_address[0][2:0]);
  assign offer_address[0] = slot_address[0];
  assign offer_address[1] = slot_address[1];
  assign offer_lane[0]    = TAG_LANES ? slot_tag[0][0] : 1'b0;
  assign offer_lane[1]    = TAG_LANES ? slot_tag[1][0] : 1'b1;
  assign offer_urgent     = skipped;

  // lost issue cycles of the request
  // a cycle in which the oldest read waits and nothing is granted is owed. while any is owed both slots
  // may be granted together, so the stream catches up instead of running late for the rest of the request.
  logic [2:0] deficit;
  logic       lost;
  logic       caught_up;

  assign lost      = slot_valid[0] & ~grant[0] & ~grant[1];
  assign caught_up = grant[0] & grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deficit <= 3'd0;
    end else if (starting) begin
      deficit <= 3'd0;
    end else if (lost && deficit != 3'd7) begin
      deficit <= deficit + 3'd1;
    end else if (caught_up) begin
      deficit <= deficit - 3'd1;
    end
  end

  assign offer_dual = deficit != 3'd0;

  // a request across banks leads the arbitration while its merger holds few entries. a merger that has
  // filled up behind a low rdN_ready has words to spare and gives way.
  assign offer_lead = (held_increment[2:0] != 3'd0) & stream_room;

  // issued reads, one lane per tag parity
  // a granted read goes down the lane of its tag's bit 0, so each reorder entry is written from one lane.
  // two reads granted together are consecutive granules and take different lanes. with an odd reorder
  // depth the lane is the slot's instead.
  logic [1:0] bypass_hit;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                 lane_grant;
    logic                 lane_slot;
    logic                 issue_clock;
    logic                 issue_valid;
    logic [11:0]          issue_address;
    logic [TAG_WIDTH-1:0] issue_tag;
    logic                 access_valid;
    logic                 access_hit;
    logic [TAG_WIDTH-1:0] access_tag;
    logic                 lane_valid;
    logic                 lane_bypass;
    logic [TAG_WIDTH-1:0] lane_tag;

    assign lane_grant = (grant[0] & (offer_lane[0] == 1'(lane))) | (grant[1] & (offer_lane[1] == 1'(lane)));
    assign lane_slot  = grant[1] & (offer_lane[1] == 1'(lane));

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (lane_grant),
      .test_enable (scan_en),
      .gated_clk   (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
      issue_address <= lane_slot ? slot_address[1] : slot_address[0];
      issue_tag     <= lane_slot ? slot_tag[1] : slot_tag[0];
    end

    // bypass compare at the bank-access edge. only the input register is compared, because the arbiter
    // gave the bank of the write register's granule to the writer at the grant edge.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid  <= 1'b0;
        access_valid <= 1'b0;
        access_hit   <= 1'b0;
        lane_valid   <= 1'b0;
        lane_bypass  <= 1'b0;
      end else begin
        issue_valid  <= lane_grant;
        access_valid <= issue_valid;
        access_hit   <= issue_valid & in_write & (in_address == issue_address);
        lane_valid   <= access_valid;
        lane_bypass  <= access_hit;
      end
    end

    always_ff @(posedge clk) begin
      access_tag <= issue_tag;
      lane_tag   <= access_tag;
    end

    assign bypass_hit[lane]    = access_hit;
    assign return_valid[lane]  = lane_valid;
    assign return_bypass[lane] = lane_bypass;
    assign return_tag[lane]    = lane_tag;
  end

  // the matching granule is in the write register for one cycle after the access edge. the two lanes
  // read different granules, so at most one of them matches.
  logic bypass_clock;

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (|bypass_hit),
    .test_enable (scan_en),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= write_data;
  end

endmodule

`default_nettype wire
