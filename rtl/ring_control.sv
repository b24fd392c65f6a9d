`default_nettype none

module ring_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_trigger,
  input  logic [2:0]  in_trigger_phase,

  input  logic        config_start,
  input  logic        config_stop,
  input  logic [2:0]  config_segments,
  input  logic [11:0] config_pre_depth,
  input  logic [11:0] config_post_depth,
  input  logic        config_single,

  output logic        in_write,
  output logic [11:0] in_address,

  output logic [2:0]  segment_log2,

  output logic        table_write,
  output logic [5:0]  table_write_segment,
  output logic [63:0] table_write_entry,
  output logic [63:0] segment_valid,

  output logic        running,
  output logic        done,
  output logic [5:0]  segment_index
);

  // start and stop edge detect
  logic start_seen;
  logic stop_seen;
  logic start_event;
  logic stop_event;

  // config_start and config_stop are clk_cfg pulses seen at two clk_acq edges, act on the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      stop_seen  <= 1'b0;
    end else begin
      start_seen <= config_start;
      stop_seen  <= config_stop;
    end
  end

  assign start_event = config_start & ~start_seen;
  assign stop_event  = config_stop & ~stop_seen;

  // taken configuration
  logic        taken_single;
  logic [11:0] taken_pre_depth;
  logic [11:0] taken_post_less_one;
  logic        taken_pre_zero;
  logic        taken_post_zero;
  logic        taken_post_one;
  logic [5:0]  taken_size_mask;
  logic [5:0]  taken_segment_step;
  logic [5:0]  taken_last_segment;
  logic        config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_event),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  // size mask and step cover address bits 11:6, in units of 64 granules
  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      segment_log2        <= 3'd0;
      taken_single        <= 1'b0;
      taken_pre_depth     <= 12'd2048;
      taken_post_less_one <= 12'd2046;
      taken_pre_zero      <= 1'b0;
      taken_post_zero     <= 1'b0;
      taken_post_one      <= 1'b0;
      taken_size_mask     <= 6'b111111;
      taken_segment_step  <= 6'd0;
      taken_last_segment  <= 6'd0;
    end else begin
      segment_log2        <= config_segments;
      taken_single        <= config_single;
      taken_pre_depth     <= config_pre_depth;
      taken_post_less_one <= config_post_depth - 12'd1;
      taken_pre_zero      <= config_pre_depth == 12'd0;
      taken_post_zero     <= config_post_depth == 12'd0;
      taken_post_one      <= config_post_depth == 12'd1;
      taken_size_mask     <= 6'b111111 >> config_segments;
      taken_segment_step  <= (6'b111111 >> config_segments) + 6'd1;
      taken_last_segment  <= ~(6'b111111 << config_segments);
    end
  end

  // write pointer and record state
  logic [11:0] write_pointer;
  logic [11:0] record_count;
  logic        count_zero;
  logic        triggered;
  logic        written_any;
  logic        wrapped;
  logic [5:0]  segment_base;
  logic [5:0]  next_segment_base;
  logic [2:0]  start_offset;

  logic        trigger_now;
  logic        record_end;
  logic        segment_begin;
  logic        wrap_now;
  logic        last_segment;
  logic [11:0] pointer_increment;
  logic [11:0] pointer_in_ring;
  logic [2:0]  next_bank;
  logic [2:0]  start_bank;
  logic [11:0] pointer_next;

  assign in_write   = in_valid & running;
  assign in_address = write_pointer;

  assign trigger_now   = in_write & in_trigger & ~triggered & count_zero;
  assign record_end    = (trigger_now & taken_post_zero) | (in_write & triggered & count_zero);
  assign segment_begin = start_event | record_end;
  assign wrap_now      = in_write & written_any & (write_pointer == {segment_base, 3'b000, start_offset});
  assign last_segment  = segment_index == taken_last_segment;

  assign pointer_increment = write_pointer + 12'd1;
  assign pointer_in_ring   = {(write_pointer[11:6] & ~taken_size_mask) | (pointer_increment[11:6] & taken_size_mask),
                              pointer_increment[5:0]};
  assign next_bank         = write_pointer[2:0] + 3'd1;
  assign start_bank        = in_write ? next_bank : write_pointer[2:0];

  always_comb begin
    if (start_event) begin
      pointer_next = {9'd0, start_bank};
    end else if (record_end) begin
      pointer_next = {next_segment_base, 3'b000, next_bank};
    end else begin
      pointer_next = pointer_in_ring;
    end
  end

  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (in_write | start_event),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 12'd0;
      record_count  <= 12'd0;
      count_zero    <= 1'b0;
      triggered     <= 1'b0;
      written_any   <= 1'b0;
      wrapped       <= 1'b0;
    end else begin
      write_pointer <= pointer_next;

      if (start_event) begin
        record_count <= config_pre_depth;
        count_zero   <= config_pre_depth == 12'd0;
        triggered    <= 1'b0;
        written_any  <= 1'b0;
        wrapped      <= 1'b0;
      end else if (record_end) begin
        record_count <= taken_pre_depth;
        count_zero   <= taken_pre_zero;
        triggered    <= 1'b0;
        written_any  <= 1'b0;
        wrapped      <= 1'b0;
      end else begin
        written_any <= 1'b1;
        wrapped     <= wrapped | wrap_now;
        if (trigger_now) begin
          record_count <= taken_post_less_one;
          count_zero   <= taken_post_one;
          triggered    <= 1'b1;
        end else if (!count_zero) begin
          record_count <= record_count - 12'd1;
          count_zero   <= record_count == 12'd1;
        end
      end
    end
  end

  // segment geometry
  logic geometry_clock;

  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (segment_begin),
    .test_enable (scan_en),
    .gated_clk   (geometry_clock)
  );

  always_ff @(posedge geometry_clock or negedge rst_n) begin
    if (!rst_n) begin
      segment_base      <= 6'd0;
      next_segment_base <= 6'd0;
      start_offset      <= 3'd0;
    end else begin
      start_offset <= pointer_next[2:0];
      if (start_event) begin
        segment_base      <= 6'd0;
        next_segment_base <= (6'b111111 >> config_segments) + 6'd1;
      end else begin
        segment_base      <= next_segment_base;
        next_segment_base <= next_segment_base + taken_segment_step;
      end
    end
  end

  // timestamp
  logic        counting;
  logic [39:0] timestamp;

  // counting lags by one edge so the count reads 0 at the first edge that can take a granule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting  <= 1'b0;
      timestamp <= 40'd0;
    end else begin
      counting  <= 1'b1;
      timestamp <= timestamp + {39'd0, counting};
    end
  end

  // table entry
  logic        trigger_clock;
  logic        end_clock;
  logic [11:0] entry_trigger;
  logic [2:0]  entry_phase;
  logic [2:0]  entry_start;
  logic [39:0] entry_timestamp;
  logic        entry_wrap;

  clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (trigger_now),
    .test_enable (scan_en),
    .gated_clk   (trigger_clock)
  );

  always_ff @(posedge trigger_clock) begin
    entry_trigger   <= write_pointer;
    entry_phase     <= in_trigger_phase;
    entry_start     <= start_offset;
    entry_timestamp <= timestamp;
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (record_end),
    .test_enable (scan_en),
    .gated_clk   (end_clock)
  );

  always_ff @(posedge end_clock) begin
    entry_wrap          <= wrapped | wrap_now;
    table_write_segment <= segment_index;
  end

  assign table_write_entry = {entry_timestamp, 5'd0, entry_start, entry_wrap, entry_phase, entry_trigger};

  // a start at the same edge as a record end wins, and that record gets no entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= record_end & ~start_event;
    end
  end

  // status and valid flags
  logic status_clock;
  logic status_clear;

  assign status_clear = ~rst_n;

  // these launch into clk_cfg, so rst_n is used as data and the gate opens during reset
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (segment_begin | status_clear),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (status_clear) begin
      segment_index <= 6'd0;
      segment_valid <= 64'd0;
    end else if (start_event) begin
      segment_index <= 6'd0;
      segment_valid <= 64'd0;
    end else begin
      segment_index <= (segment_index + 6'd1) & taken_last_segment;
      segment_valid <= segment_valid | (64'd1 << segment_index);
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start_event) begin
      running <= 1'b1;
      done    <= 1'b0;
    end else if (record_end & taken_single & last_segment) begin
      running <= 1'b0;
      done    <= 1'b1;
    end else if (stop_event) begin
      running <= 1'b0;
    end
  end

endmodule

`default_nettype wire
