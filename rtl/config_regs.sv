`default_nettype none

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // address bits 1:0, data above bit 11 and strobes 3:2 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        acq_reset_n_raw,

  output logic        config_start,
  output logic        config_stop,
  output logic [2:0]  config_segments,
  output logic [11:0] config_pre_depth,
  output logic [11:0] config_post_depth,
  output logic        config_single,

  input  logic        status_running,
  input  logic        status_done,
  input  logic [5:0]  status_segment_index,
  input  logic [63:0] segment_valid,

  output logic        table_request,
  output logic [5:0]  table_request_segment,
  input  logic        table_ack,
  input  logic [63:0] table_data
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_SEGMENTS   = 10'h001;
  localparam logic [9:0] WORD_PRE_DEPTH  = 10'h002;
  localparam logic [9:0] WORD_POST_DEPTH = 10'h003;
  localparam logic [9:0] WORD_STATUS     = 10'h004;
  localparam logic [9:0] WORD_VALID_LO   = 10'h006;
  localparam logic [9:0] WORD_VALID_HI   = 10'h007;

  // launch registers toward clk_acq take the reset as data
  logic clear;

  assign clear = ~rst_n;

  // clk_acq reset as seen here
  logic acq_reset_n_seen;
  logic acq_in_reset;

  // no reset on the synchronizer, so it follows the pin through a clk_cfg reset as well. the clk_acq
  // side takes the same pin through its late-entry synchronizer, so this copy is set one or two
  // clk_acq edges before that side enters reset, or at the entry edge where this copy resolves a fall
  // at a shared edge one clk_cfg edge late, and cleared zero or one edge after that side leaves. no
  // transfer to a clk_acq address is accepted while that side is in reset, and a start written after
  // the release always reaches a running clk_acq side.
  bit_sync u_acq_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (acq_reset_n_raw),
    .data_out (acq_reset_n_seen)
  );

  assign acq_in_reset = ~acq_reset_n_seen;

  // write address decode
  logic write_ready;
  logic write_accept;
  logic write_is_ctrl;
  logic write_is_segments;
  logic write_is_pre_depth;
  logic write_is_post_depth;
  logic write_is_listed;
  logic [9:0] write_word;

  assign write_word = axi_awaddr[11:2];

  // decoded at every edge, so it matches the held address once write_ready is set
  always_ff @(posedge clk) begin
    write_is_ctrl       <= write_word == WORD_CTRL;
    write_is_segments   <= write_word == WORD_SEGMENTS;
    write_is_pre_depth  <= write_word == WORD_PRE_DEPTH;
    write_is_post_depth <= write_word == WORD_POST_DEPTH;
    write_is_listed     <= write_word <= WORD_STATUS || write_word == WORD_VALID_LO || write_word == WORD_VALID_HI
                           || write_word[9:7] == 3'b010;
  end

  // write_ready samples the valids during reset as well, so a write held across the release is taken at the first edge out of reset
  always_ff @(posedge clk) begin
    write_ready <= axi_awvalid & axi_wvalid & ~write_accept & ~axi_bvalid;
  end

  assign axi_awready  = write_ready & rst_n & ~(acq_in_reset & write_is_ctrl);
  assign axi_wready   = axi_awready;
  assign write_accept = axi_awvalid & axi_wvalid & axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESPONSE_OKAY;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= write_is_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // configuration registers
  logic [7:0] pre_depth_low;
  logic [3:0] pre_depth_high;
  logic [7:0] post_depth_low;
  logic [3:0] post_depth_high;
  logic       segments_clock;
  logic       pre_low_clock;
  logic       pre_high_clock;
  logic       post_low_clock;
  logic       post_high_clock;

  clock_gate u_segments_gate (
    .clk         (clk),
    .enable      (clear | (write_accept & write_is_segments & axi_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (segments_clock)
  );

  clock_gate u_pre_low_gate (
    .clk         (clk),
    .enable      (clear | (write_accept & write_is_pre_depth & axi_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (pre_low_clock)
  );

  clock_gate u_pre_high_gate (
    .clk         (clk),
    .enable      (clear | (write_accept & write_is_pre_depth & axi_wstrb[1])),
    .test_enable (scan_en),
    .gated_clk   (pre_high_clock)
  );

  clock_gate u_post_low_gate (
    .clk         (clk),
    .enable      (clear | (write_accept & write_is_post_depth & axi_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (post_low_clock)
  );

  clock_gate u_post_high_gate (
    .clk         (clk),
    .enable      (clear | (write_accept & write_is_post_depth & axi_wstrb[1])),
    .test_enable (scan_en),
    .gated_clk   (post_high_clock)
  );

  always_ff @(posedge segments_clock) begin
    config_segments <= clear ? 3'd0 : axi_wdata[2:0];
  end

  always_ff @(posedge pre_low_clock) begin
    pre_depth_low <= clear ? 8'h00 : axi_wdata[7:0];
  end

  always_ff @(posedge pre_high_clock) begin
    pre_depth_high <= clear ? 4'h8 : axi_wdata[11:8];
  end

  always_ff @(posedge post_low_clock) begin
    post_depth_low <= clear ? 8'hff : axi_wdata[7:0];
  end

  always_ff @(posedge post_high_clock) begin
    post_depth_high <= clear ? 4'h7 : axi_wdata[11:8];
  end

  assign config_pre_depth  = {pre_depth_high, pre_depth_low};
  assign config_post_depth = {post_depth_high, post_depth_low};

  // start check
  logic [12:0] record_length;
  logic [12:0] segment_size;
  logic        config_valid;

  assign record_length = {1'b0, config_pre_depth} + {1'b0, config_post_depth} + 13'd1;
  assign segment_size  = 13'd4096 >> config_segments;
  assign config_valid  = config_segments <= 3'd6 && record_length >= 13'd8 && record_length <= segment_size;

  // control
  logic ctrl_write;
  logic start_request;
  logic config_error;

  assign ctrl_write    = write_accept & write_is_ctrl & axi_wstrb[0];
  assign start_request = ctrl_write & axi_wdata[0] & ~axi_wdata[1];

  // a write with both START and STOP set only stops
  always_ff @(posedge clk) begin
    if (clear) begin
      config_single <= 1'b0;
      config_start  <= 1'b0;
      config_stop   <= 1'b0;
    end else begin
      if (ctrl_write) begin
        config_single <= axi_wdata[2];
      end
      config_start <= start_request & config_valid;
      config_stop  <= ctrl_write & axi_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
    end else if (start_request) begin
      config_error <= ~config_valid;
    end
  end

  // read address decode
  logic       read_ready;
  logic       read_accept;
  logic       read_busy;
  logic [9:0] read_word;
  logic       read_is_table;
  logic       read_is_valid;
  logic       read_is_listed;

  always_ff @(posedge clk) begin
    read_word <= axi_araddr[11:2];
  end

  assign read_is_table  = read_word[9:7] == 3'b010;
  assign read_is_valid  = read_word == WORD_VALID_LO || read_word == WORD_VALID_HI;
  assign read_is_listed = read_word <= WORD_STATUS || read_is_valid || read_is_table;

  // read handshake
  logic table_pending;

  assign read_busy = axi_rvalid | table_pending;

  always_ff @(posedge clk) begin
    read_ready <= axi_arvalid & ~read_accept & ~read_busy;
  end

  assign axi_arready = read_ready & rst_n & ~(acq_in_reset & (read_is_table | read_is_valid));
  assign read_accept = axi_arvalid & axi_arready;

  // register read data
  logic [31:0] status_word;
  logic [31:0] register_data;

  assign status_word = {18'd0,
                        status_segment_index & {6{~acq_in_reset}},
                        4'd0,
                        acq_in_reset,
                        config_error,
                        status_done & ~acq_in_reset,
                        status_running & ~acq_in_reset};

  // the listed registers sit at words 0 to 7, so the low three bits index them
  logic [7:0][31:0] register_words;

  assign register_words[WORD_CTRL[2:0]]       = {29'd0, config_single, 2'b00};
  assign register_words[WORD_SEGMENTS[2:0]]   = {29'd0, config_segments};
  assign register_words[WORD_PRE_DEPTH[2:0]]  = {20'd0, config_pre_depth};
  assign register_words[WORD_POST_DEPTH[2:0]] = {20'd0, config_post_depth};
  assign register_words[WORD_STATUS[2:0]]     = status_word;
  assign register_words[3'd5]                 = 32'd0;
  assign register_words[WORD_VALID_LO[2:0]]   = segment_valid[31:0];
  assign register_words[WORD_VALID_HI[2:0]]   = segment_valid[63:32];

  assign register_data = (read_word[9:3] == 7'd0) ? register_words[read_word[2:0]] : 32'd0;

  // table readback
  logic table_half;
  logic table_abort;
  logic table_done;
  logic table_start;
  logic table_clock;

  assign table_start = read_accept & read_is_table;
  assign table_abort = table_pending & acq_in_reset;
  assign table_done  = table_pending & ~acq_in_reset & table_request & table_ack;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (clear | table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (clear) begin
      table_request_segment <= 6'd0;
      table_half            <= 1'b0;
    end else begin
      table_request_segment <= read_word[6:1];
      table_half            <= read_word[0];
    end
  end

  logic table_waiting;

  assign table_waiting = table_start | (table_pending & ~table_abort & ~table_done);

  // the request rises only while table_ack is low, so a late ack from an earlier read is never taken
  always_ff @(posedge clk) begin
    if (clear) begin
      table_request <= 1'b0;
    end else begin
      table_request <= table_waiting & (table_request | ~table_ack);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_start) begin
      table_pending <= 1'b1;
    end else if (table_abort | table_done) begin
      table_pending <= 1'b0;
    end
  end

  // read response
  logic        response_load;
  logic [31:0] response_data;
  logic [1:0]  response_code;
  logic        rdata_clock;

  assign response_load = (read_accept & ~read_is_table) | table_abort | table_done;

  always_comb begin
    if (table_done) begin
      response_data = table_half ? table_data[63:32] : table_data[31:0];
      response_code = RESPONSE_OKAY;
    end else if (table_abort) begin
      response_data = 32'd0;
      response_code = RESPONSE_SLVERR;
    end else begin
      response_data = register_data;
      response_code = read_is_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      axi_rdata <= response_data;
      axi_rresp <= response_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (response_load) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
