`timescale 1ns/1ps

module amr_tb;

  import amr_model_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SEGMENTS = 12'h004;
  localparam logic [11:0] PRE_DEPTH = 12'h008;
  localparam logic [11:0] POST_DEPTH = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] VALID_LO = 12'h018;
  localparam logic [11:0] VALID_HI = 12'h01C;
  localparam logic [11:0] TABLE = 12'h400;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int TABLE_READ_LIMIT = 12;
  localparam int STATUS_WINDOW = 12;
  localparam int AXI_WAIT = 400;
  localparam int RESET_MIN = 12;
  localparam int TRANSFER_SWEEP = 20;
  localparam int DUAL_WORDS = 900;
  localparam int DUAL_LATE_TRIALS = 150;
  localparam int DUAL_LATE_WORDS = 1100;

  // The writer takes a bank at most once in eight cycles and the clients alternate on the rest, so
  // a client waiting on a shared bank is granted within three cycles. No rate is promised there,
  // so the limit is set at two writer periods to catch starvation only.
  localparam int SHARED_GAP_LIMIT = 16;

  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_EVERY = 1;
  localparam int TRIGGER_AT = 2;
  localparam int TRIGGER_RANDOM = 3;

  real period_ns;
  string test_name;
  int seed;
  longint cycle_limit;

  // ports
  logic clk_acq;
  logic clk_cfg;
  logic rst_acq_n;
  logic rst_cfg_n;
  logic cap_valid;
  logic [63:0] cap_data;
  logic cap_trigger;
  logic [2:0] cap_trigger_phase;
  logic rd0_req_valid;
  logic rd0_req_ready;
  logic [5:0] rd0_req_segment;
  logic [15:0] rd0_req_offset;
  logic [12:0] rd0_req_length;
  logic [11:0] rd0_req_increment;
  logic rd0_valid;
  logic rd0_ready;
  logic [63:0] rd0_data;
  logic rd0_last;
  logic rd1_req_valid;
  logic rd1_req_ready;
  logic [5:0] rd1_req_segment;
  logic [15:0] rd1_req_offset;
  logic [12:0] rd1_req_length;
  logic [11:0] rd1_req_increment;
  logic rd1_valid;
  logic rd1_ready;
  logic [63:0] rd1_data;
  logic rd1_last;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  amr dut (
    .clk_acq           (clk_acq),
    .rst_acq_n         (rst_acq_n),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .cap_trigger       (cap_trigger),
    .cap_trigger_phase (cap_trigger_phase),
    .rd0_req_valid     (rd0_req_valid),
    .rd0_req_ready     (rd0_req_ready),
    .rd0_req_segment   (rd0_req_segment),
    .rd0_req_offset    (rd0_req_offset),
    .rd0_req_length    (rd0_req_length),
    .rd0_req_increment (rd0_req_increment),
    .rd0_valid         (rd0_valid),
    .rd0_ready         (rd0_ready),
    .rd0_data          (rd0_data),
    .rd0_last          (rd0_last),
    .rd1_req_valid     (rd1_req_valid),
    .rd1_req_ready     (rd1_req_ready),
    .rd1_req_segment   (rd1_req_segment),
    .rd1_req_offset    (rd1_req_offset),
    .rd1_req_length    (rd1_req_length),
    .rd1_req_increment (rd1_req_increment),
    .rd1_valid         (rd1_valid),
    .rd1_ready         (rd1_ready),
    .rd1_data          (rd1_data),
    .rd1_last          (rd1_last),
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  longint cycle;
  logic client0_busy;
  logic client1_busy;
  logic client0_irregular;
  logic client1_irregular;
  logic [7:0] client0_banks;
  logic [7:0] client1_banks;

  amr_client #(.ID(0)) client0 (
    .clk           (clk_acq),
    .rst_n         (rst_acq_n),
    .cycle         (cycle),
    .req_valid     (rd0_req_valid),
    .req_ready     (rd0_req_ready),
    .req_segment   (rd0_req_segment),
    .req_offset    (rd0_req_offset),
    .req_length    (rd0_req_length),
    .req_increment (rd0_req_increment),
    .valid         (rd0_valid),
    .data          (rd0_data),
    .last          (rd0_last),
    .ready         (rd0_ready),
    .other_busy      (client1_busy),
    .other_irregular (client1_irregular),
    .other_banks     (client1_banks),
    .busy            (client0_busy),
    .irregular       (client0_irregular),
    .banks           (client0_banks)
  );

  amr_client #(.ID(1)) client1 (
    .clk           (clk_acq),
    .rst_n         (rst_acq_n),
    .cycle         (cycle),
    .req_valid     (rd1_req_valid),
    .req_ready     (rd1_req_ready),
    .req_segment   (rd1_req_segment),
    .req_offset    (rd1_req_offset),
    .req_length    (rd1_req_length),
    .req_increment (rd1_req_increment),
    .valid         (rd1_valid),
    .data          (rd1_data),
    .last          (rd1_last),
    .ready         (rd1_ready),
    .other_busy      (client0_busy),
    .other_irregular (client0_irregular),
    .other_banks     (client0_banks),
    .busy            (client1_busy),
    .irregular       (client1_irregular),
    .banks           (client1_banks)
  );

  // clocks, clk_cfg rising on every even clk_acq edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5106;
    clk_acq = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_acq = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_acq = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk_acq)
    cycle <= cycle + 1;

  // capture and reset driver
  bit capture_on;
  int gap_period;
  int gap_length;
  int gap_permille;
  int trigger_mode;
  int trigger_at;
  int trigger_permille;
  int trigger_phase_value;
  longint acq_assert_edge = -1;
  longint acq_release_edge = -1;
  longint cfg_assert_edge = -1;
  longint cfg_release_edge = -1;
  longint acq_released_at = -1;
  longint cfg_released_at = -1;
  bit first_reset_done;

  // configuration register copy
  logic [2:0] shadow_segments;
  logic [11:0] shadow_pre;
  logic [11:0] shadow_post;
  bit shadow_single;
  bit shadow_config_error;
  bit config_error_known;

  function automatic void reset_shadow();
    shadow_segments = 3'd0;
    shadow_pre = 12'd2048;
    shadow_post = 12'd2047;
    shadow_single = 1'b0;
    shadow_config_error = 1'b0;
    config_error_known = 1'b1;
  endfunction

  function automatic void error(string text);
    report_error($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  always @(posedge clk_acq) begin
    longint e;
    bit gap;
    e = cycle;

    capture(e, cap_valid === 1'b1, cap_data, cap_trigger === 1'b1, cap_trigger_phase);

    if (e == acq_assert_edge) begin
      rst_acq_n <= 1'b0;
      acq_reset(e);
      config_error_known = 1'b0;
    end
    if (e == acq_release_edge) begin
      rst_acq_n <= 1'b1;
      acq_release(e);
      acq_released_at = e;
    end
    if (e == cfg_assert_edge) begin
      rst_cfg_n <= 1'b0;
      cfg_fall_edge = e;
    end
    if (e == cfg_release_edge) begin
      rst_cfg_n <= 1'b1;
      cfg_released_at = e;
    end

    gap = !capture_on;
    if (gap_period > 0 && (e + 1) % gap_period < gap_length)
      gap = 1'b1;
    if (gap_permille > 0 && ($urandom % 1000) < gap_permille)
      gap = 1'b1;
    cap_data <= {$urandom, $urandom};
    if (gap) begin
      cap_valid <= 1'b0;
      cap_trigger <= 1'($urandom);
      cap_trigger_phase <= 3'($urandom);
    end else begin
      cap_valid <= 1'b1;
      case (trigger_mode)
        TRIGGER_EVERY: cap_trigger <= 1'b1;
        TRIGGER_AT: cap_trigger <= written == trigger_at;
        TRIGGER_RANDOM: cap_trigger <= ($urandom % 1000) < trigger_permille;
        default: cap_trigger <= 1'b0;
      endcase
      cap_trigger_phase <= trigger_phase_value < 0 ? 3'($urandom) : 3'(trigger_phase_value);
    end
  end

  // clk_acq side's reset as rd0_req_ready shows it while the client is idle
  longint acq_entry_edge = -1;
  longint acq_leave_edge = -1;

  always @(posedge clk_acq) begin
    if (cycle == acq_assert_edge) begin
      acq_entry_edge = -1;
      acq_leave_edge = -1;
    end else if (first_reset_done && acq_assert_edge >= 0 && cycle > acq_assert_edge) begin
      if (acq_entry_edge < 0 && rd0_req_ready !== 1'b1)
        acq_entry_edge = cycle - 1;
      else if (acq_entry_edge >= 0 && acq_leave_edge < 0 && rd0_req_ready === 1'b1)
        acq_leave_edge = cycle - 1;
    end
  end

  // AXI observation
  logic axi_bvalid_held;
  logic [1:0] axi_bresp_held;
  logic axi_rvalid_held;
  logic [31:0] axi_rdata_held;
  logic [1:0] axi_rresp_held;
  logic [31:0] axi_rdata_last;
  logic [1:0] axi_rresp_last;
  bit axi_write_taken;
  int axi_writes_open;
  int axi_reads_open;

  // clk_cfg edges at which rst_cfg_n has been low, this one included, read at a clk_cfg edge
  longint cfg_fall_edge = -1;

  function automatic int cfg_low_edges();
    longint first;
    if (rst_cfg_n === 1'b1)
      return 0;
    first = cfg_fall_edge + 1;
    return int'(cycle / 2 - (first + 1) / 2 + 1);
  endfunction

  // The clk_cfg side enters reset at the second or third clk_cfg edge at which rst_cfg_n is low.
  // Outputs seen at the first two such edges are those of normal operation, those seen at the
  // third may be either, and from the fourth on the side is in reset.
  always @(posedge clk_cfg) begin
    int low;
    bit entering;
    low = cfg_low_edges();
    entering = low == 3;
    if (first_reset_done) begin
      if (low >= 4) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          error($sformatf("AXI ready during rst_cfg_n: aw %b w %b ar %b", axi_awready, axi_wready, axi_arready));
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          error($sformatf("AXI response during rst_cfg_n: b %b r %b", axi_bvalid, axi_rvalid));
        if (axi_rdata !== '0 || axi_rresp !== OKAY)
          error($sformatf("read data %h response %b during rst_cfg_n", axi_rdata, axi_rresp));
        if (low == 4)
          reset_shadow();
        axi_rdata_last = '0;
        axi_rresp_last = OKAY;
        axi_bvalid_held = 1'b0;
        axi_rvalid_held = 1'b0;
        axi_write_taken = 1'b0;
        axi_writes_open = 0;
        axi_reads_open = 0;
      end else begin
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          error("unknown AXI control output");
        if (axi_bvalid === 1'b1 && $isunknown(axi_bresp) || axi_rvalid === 1'b1 && $isunknown(axi_rresp))
          error("unknown AXI response code");
        if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready)
          error($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
        if (axi_write_taken && (axi_awready === 1'b1 || axi_wready === 1'b1))
          error($sformatf("write ready held a second cycle: aw %b w %b", axi_awready, axi_wready));
        if (axi_bvalid_held && (axi_bvalid !== 1'b1 || axi_bresp !== axi_bresp_held)
            && !(entering && axi_bvalid === 1'b0))
          error("write response not held");
        if (axi_rvalid_held && (axi_rvalid !== 1'b1 || axi_rdata !== axi_rdata_held || axi_rresp !== axi_rresp_held)
            && !(entering && axi_rvalid === 1'b0))
          error("read response not held");
        if (axi_bvalid === 1'b1 && axi_writes_open == 0)
          error("axi_bvalid with no write accepted");
        if (axi_rvalid === 1'b1 && axi_reads_open == 0)
          error("axi_rvalid with no read accepted");

        // read data registers hold the last response while axi_rvalid is low
        if (axi_rvalid === 1'b1) begin
          axi_rdata_last = axi_rdata;
          axi_rresp_last = axi_rresp;
        end else if (entering && axi_rdata === '0 && axi_rresp === OKAY) begin
          axi_rdata_last = '0;
          axi_rresp_last = OKAY;
        end else if (axi_rdata !== axi_rdata_last || axi_rresp !== axi_rresp_last) begin
          error($sformatf("read data %h response %b with axi_rvalid low, last response %h %b", axi_rdata,
                          axi_rresp, axi_rdata_last, axi_rresp_last));
        end

        axi_write_taken = axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1;
        if (axi_write_taken)
          axi_writes_open++;
        if (axi_arvalid && axi_arready === 1'b1)
          axi_reads_open++;
        if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
          axi_writes_open--;
        if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
          axi_reads_open--;
        axi_bvalid_held = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
        axi_bresp_held = axi_bresp;
        axi_rvalid_held = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
        axi_rdata_held = axi_rdata;
        axi_rresp_held = axi_rresp;
      end
    end
  end

  // figures still due if a run ends early, where the latency also counts requests still waiting for a first word
  bit figure_latency_due;
  bit figure_rate_due;
  int rate_measured = -1;

  function automatic int window_lowest();
    if (client0.rate_lowest < 0 || client1.rate_lowest >= 0 && client1.rate_lowest < client0.rate_lowest)
      return client1.rate_lowest;
    return client0.rate_lowest;
  endfunction

  function automatic int first_sample_max();
    return client0.latency_running_max > client1.latency_running_max ? client0.latency_running_max
                                                                      : client1.latency_running_max;
  endfunction

  task automatic print_due_figures();
    int waiting;
    int lowest;
    if (figure_latency_due) begin
      waiting = client0.waiting_latency(cycle) > client1.waiting_latency(cycle) ? client0.waiting_latency(cycle)
                                                                                  : client1.waiting_latency(cycle);
      print_figure("first_sample_cycles", waiting > first_sample_max() ? waiting : first_sample_max());
      figure_latency_due = 1'b0;
    end
    if (figure_rate_due) begin
      if (window_lowest() < 0)
        error("no 800-cycle window of contiguous readout on both clients was measured");
      lowest = window_lowest();
      if (rate_measured >= 0 && (lowest < 0 || rate_measured < lowest))
        lowest = rate_measured;
      print_figure("readout_rate_permille", lowest < 0 ? 0 : permille(lowest));
      figure_rate_due = 1'b0;
    end
  endtask

  // Runs that print figures carry on past the error limit with the messages muted, so that a
  // failing run still shows its figures.
  always @(posedge clk_acq) begin
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: %s still running at cycle %0d", test_name, cycle);
      print_due_figures();
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= error_limit && !figure_latency_due && !figure_rate_due) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI master
  longint axi_accept_edge;
  longint axi_response_edge;
  longint axi_first_valid_edge;

  // Inputs change at the falling edge of clk_acq. A nonblocking assignment in a task called
  // from an initial block is executed as a blocking one by Verilator, which would race the design.
  task automatic drive_point();
    @(negedge clk_acq);
  endtask

  task automatic axi_write_body(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    int waited;
    int delay;
    dropped = 1'b0;
    response = 2'bxx;
    @(posedge clk_cfg);
    drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = strobe;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_low_edges() >= 4) begin
        dropped = 1'b1;
        break;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1)
        break;
      waited++;
      if (waited > AXI_WAIT) begin
        error($sformatf("write to %h never accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    axi_accept_edge = cycle;
    delay = $urandom % 3;
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    if (dropped)
      return;

    axi_bready = delay == 0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_low_edges() >= 4) begin
        dropped = 1'b1;
        break;
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        response = axi_bresp;
        break;
      end
      if (axi_bvalid === 1'b1 && delay > 0)
        delay--;
      waited++;
      if (waited > AXI_WAIT) begin
        error($sformatf("no write response for %h", address));
        dropped = 1'b1;
        break;
      end
      drive_point();
      axi_bready = axi_bvalid === 1'b1 && delay == 0;
    end
    axi_response_edge = cycle;
    drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_body(input logic [11:0] address, output logic [31:0] value,
                          output logic [1:0] response, output bit dropped);
    int waited;
    int delay;
    longint first_valid;
    dropped = 1'b0;
    response = 2'bxx;
    value = 'x;
    @(posedge clk_cfg);
    drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_low_edges() >= 4) begin
        dropped = 1'b1;
        break;
      end
      if (axi_arready === 1'b1)
        break;
      waited++;
      if (waited > AXI_WAIT) begin
        error($sformatf("read of %h never accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    axi_accept_edge = cycle;
    delay = $urandom % 3;
    drive_point();
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    if (dropped)
      return;

    axi_rready = delay == 0;
    waited = 0;
    first_valid = -1;
    forever begin
      @(posedge clk_cfg);
      if (cfg_low_edges() >= 4) begin
        dropped = 1'b1;
        break;
      end
      if (axi_rvalid === 1'b1 && first_valid < 0)
        first_valid = cycle;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        value = axi_rdata;
        response = axi_rresp;
        break;
      end
      if (axi_rvalid === 1'b1 && delay > 0)
        delay--;
      waited++;
      if (waited > AXI_WAIT) begin
        error($sformatf("no read response for %h", address));
        dropped = 1'b1;
        break;
      end
      drive_point();
      axi_rready = axi_rvalid === 1'b1 && delay == 0;
    end
    axi_response_edge = cycle;
    axi_first_valid_edge = first_valid;
    drive_point();
    axi_rready = 1'b0;
    if (!dropped && address >= TABLE && address < TABLE + 12'h200
        && (first_valid - axi_accept_edge) / 2 > TABLE_READ_LIMIT + 1)
      error($sformatf("table read of %h answered %0d clk_cfg edges after acceptance", address,
                      (first_valid - axi_accept_edge) / 2));
  endtask

  // register access
  task automatic write_register_body(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit dropped;
    axi_write(address, value, strobe, response, dropped);
    if (dropped) begin
      error($sformatf("write of %h to %h dropped", value, address));
      return;
    end
    if (response !== OKAY)
      error($sformatf("write of %h to %h: response %b", value, address, response));
    for (int b = 0; b < 4; b++)
      if (!strobe[b])
        value[8 * b +: 8] = 8'h00;
    case (address & ~12'h3)
      SEGMENTS: if (strobe[0]) shadow_segments = value[2:0];
      PRE_DEPTH: begin
        if (strobe[0]) shadow_pre[7:0] = value[7:0];
        if (strobe[1]) shadow_pre[11:8] = value[11:8];
      end
      POST_DEPTH: begin
        if (strobe[0]) shadow_post[7:0] = value[7:0];
        if (strobe[1]) shadow_post[11:8] = value[11:8];
      end
      CTRL: if (strobe[0]) shadow_single = value[2];
      default: ;
    endcase
  endtask

  task automatic read_register_body(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit dropped;
    axi_read(address, value, response, dropped);
    if (dropped)
      error($sformatf("read of %h dropped", address));
    else if (response !== OKAY)
      error($sformatf("read of %h: response %b", address, response));
  endtask

  task automatic expect_register_body(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register_body(address, value);
    if (value !== expected)
      error($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_configuration_body(input string what);
    expect_register_body(CTRL, {29'd0, shadow_single, 2'b00}, what);
    expect_register_body(SEGMENTS, {29'd0, shadow_segments}, what);
    expect_register_body(PRE_DEPTH, {20'd0, shadow_pre}, what);
    expect_register_body(POST_DEPTH, {20'd0, shadow_post}, what);
  endtask

  // Without a given edge, any state from shortly before the read's acceptance is allowed.
  task automatic check_status_body(input string what, input bit acq_in_reset = 1'b0, input longint since = -1);
    logic [31:0] value;
    longint first;
    read_register_body(STATUS, value);
    first = since >= 0 ? since : axi_accept_edge - STATUS_WINDOW;
    if (value[31:14] !== '0 || value[7:4] !== '0)
      error($sformatf("%s: STATUS %h has reserved bits set", what, value));
    if (value[3] !== acq_in_reset)
      error($sformatf("%s: STATUS %h, ACQ_RESET expected %b", what, value, acq_in_reset));
    if (config_error_known && value[2] !== shadow_config_error)
      error($sformatf("%s: STATUS %h, CONFIG_ERROR expected %b", what, value, shadow_config_error));
    if (acq_in_reset) begin
      if (value[1:0] !== 2'b00 || value[13:8] !== 6'd0)
        error($sformatf("%s: STATUS %h during rst_acq_n", what, value));
    end else if (!status_possible(value, first, axi_response_edge)) begin
      error($sformatf("%s: STATUS %h, model running %b done %b segment %0d", what, value, running, done, segment));
    end
  endtask

  task automatic check_valid_flags_body(input string what);
    logic [31:0] value;
    bit flag;
    for (int half = 0; half < 2; half++) begin
      read_register_body(half == 0 ? VALID_LO : VALID_HI, value);
      for (int b = 0; b < 32; b++)
        if (valid_stable(32 * half + b, axi_accept_edge - STATUS_WINDOW, axi_response_edge, flag)
            && value[b] !== flag)
          error($sformatf("%s: valid flag of segment %0d reads %b, expected %b", what, 32 * half + b, value[b], flag));
    end
  endtask

  // table readback, one half at a time because the entry can change between them
  task automatic check_table_entry_body(input int s, input string what);
    logic [31:0] value;
    bit valid_list [LOOKUP_MAX];
    logic [63:0] entry_list [LOOKUP_MAX];
    int count;
    bit match;
    for (int half = 0; half < 2; half++) begin
      read_register_body(TABLE + 12'(8 * s + 4 * half), value);
      // the table port serves the read between its acceptance and axi_rvalid
      count = table_candidates(s, axi_accept_edge, axi_first_valid_edge - 1, valid_list, entry_list);
      match = 1'b0;
      for (int i = 0; i < count && !match; i++)
        match = table_half_matches(value, valid_list[i], entry_list[i], half);
      if (!match)
        error($sformatf("%s: TABLE_%s(%0d) reads %h, model entry %h valid %b", what,
                        half == 0 ? "LO" : "HI", s, value, entry_list[count - 1], valid_list[count - 1]));
    end
  endtask

  // acquisition control
  task automatic wait_acq(input int edges);
    repeat (edges) @(posedge clk_acq);
  endtask

  task automatic wait_cfg(input int edges);
    repeat (edges) @(posedge clk_cfg);
  endtask

  task automatic configure_body(input int log2_count, input int pre, input int post, input bit single_run);
    write_register_body(SEGMENTS, 32'(log2_count));
    write_register_body(PRE_DEPTH, 32'(pre));
    write_register_body(POST_DEPTH, 32'(post));
    write_register_body(CTRL, {29'd0, single_run, 2'b00});
  endtask

  // Capture is paused across a start or stop, so the exact edge at which the clk_acq side
  // acts on it does not matter to the model. A start that the depths refuse changes nothing,
  // so capture runs on through it.
  task automatic start_acquisition_body(input int single_bit);
    bit saved;
    bit accepted;
    bit refused;
    bit single_run;
    longint taken_edge;
    saved = capture_on;
    single_run = single_bit < 0 ? shadow_single : single_bit[0];
    refused = !depths_allowed(int'(shadow_segments), int'(shadow_pre), int'(shadow_post));
    if (!refused) begin
      capture_on = 1'b0;
      wait_acq(4);
    end
    write_register_body(CTRL, {29'd0, single_run, 2'b01});
    wait_cfg(2);
    taken_edge = cycle;
    accepted = refused ? 1'b0 : start(taken_edge, int'(shadow_segments), int'(shadow_pre), int'(shadow_post),
                                      single_run);
    shadow_config_error = !accepted;
    config_error_known = 1'b1;
    check_status_body(accepted ? "after start" : "after refused start", 1'b0, accepted ? taken_edge : -1);
    capture_on = saved;
  endtask

  task automatic stop_acquisition_body();
    bit saved;
    longint taken_edge;
    saved = capture_on;
    capture_on = 1'b0;
    wait_acq(4);
    write_register_body(CTRL, {29'd0, shadow_single, 2'b10});
    wait_cfg(2);
    taken_edge = cycle;
    stop(taken_edge);
    check_status_body("after stop", 1'b0, taken_edge);
    capture_on = saved;
  endtask

  // Each operation runs in one server process, so that Verilator builds its body once
  // rather than inlining it at every call.
  int write_issued;
  int write_done;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_dropped;

  int read_issued;
  int read_done;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0] read_response;
  bit read_dropped;

  localparam int OP_WRITE_REGISTER = 0;
  localparam int OP_READ_REGISTER = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_CHECK_CONFIGURATION = 3;
  localparam int OP_CHECK_STATUS = 4;
  localparam int OP_CHECK_VALID = 5;
  localparam int OP_CHECK_TABLE = 6;
  localparam int OP_CONFIGURE = 7;
  localparam int OP_START = 8;
  localparam int OP_STOP = 9;

  int operation_issued;
  int operation_done;
  int operation_code;
  logic [11:0] operation_address;
  logic [31:0] operation_value;
  logic [3:0] operation_strobe;
  string operation_text;
  int operation_argument [4];

  initial begin
    write_issued = 0;
    write_done = 0;
    forever begin
      wait (write_issued != write_done);
      axi_write_body(write_address, write_value, write_strobe, write_response, write_dropped);
      write_done++;
    end
  end

  initial begin
    read_issued = 0;
    read_done = 0;
    forever begin
      wait (read_issued != read_done);
      axi_read_body(read_address, read_value, read_response, read_dropped);
      read_done++;
    end
  end

  initial begin
    operation_issued = 0;
    operation_done = 0;
    forever begin
      wait (operation_issued != operation_done);
      case (operation_code)
        OP_WRITE_REGISTER: write_register_body(operation_address, operation_value, operation_strobe);
        OP_READ_REGISTER: read_register_body(operation_address, operation_value);
        OP_EXPECT: expect_register_body(operation_address, operation_value, operation_text);
        OP_CHECK_CONFIGURATION: check_configuration_body(operation_text);
        OP_CHECK_STATUS: check_status_body(operation_text, operation_argument[0] != 0);
        OP_CHECK_VALID: check_valid_flags_body(operation_text);
        OP_CHECK_TABLE: check_table_entry_body(operation_argument[0], operation_text);
        OP_CONFIGURE: configure_body(operation_argument[0], operation_argument[1], operation_argument[2],
                                     operation_argument[3] != 0);
        OP_START: start_acquisition_body(operation_argument[0]);
        OP_STOP: stop_acquisition_body();
        default: ;
      endcase
      operation_done++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_issued++;
    wait (write_done == write_issued);
    response = write_response;
    dropped = write_dropped;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value,
                          output logic [1:0] response, output bit dropped);
    read_address = address;
    read_issued++;
    wait (read_done == read_issued);
    value = read_value;
    response = read_response;
    dropped = read_dropped;
  endtask

  task automatic operation(input int code, input logic [11:0] address = '0, input logic [31:0] value = '0,
                           input logic [3:0] strobe = 4'hF, input string text = "",
                           input int first = 0, input int second = 0, input int third = 0, input int fourth = 0);
    operation_code = code;
    operation_address = address;
    operation_value = value;
    operation_strobe = strobe;
    operation_text = text;
    operation_argument[0] = first;
    operation_argument[1] = second;
    operation_argument[2] = third;
    operation_argument[3] = fourth;
    operation_issued++;
    wait (operation_done == operation_issued);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    operation(OP_WRITE_REGISTER, address, value, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    operation(OP_READ_REGISTER, address);
    value = operation_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    operation(OP_EXPECT, address, expected, 4'hF, what);
  endtask

  task automatic check_configuration(input string what);
    operation(OP_CHECK_CONFIGURATION, '0, '0, 4'hF, what);
  endtask

  task automatic check_status(input string what, input bit acq_in_reset = 1'b0);
    operation(OP_CHECK_STATUS, '0, '0, 4'hF, what, int'(acq_in_reset));
  endtask

  task automatic check_valid_flags(input string what);
    operation(OP_CHECK_VALID, '0, '0, 4'hF, what);
  endtask

  task automatic check_table_entry(input int s, input string what);
    operation(OP_CHECK_TABLE, '0, '0, 4'hF, what, s);
  endtask

  task automatic configure(input int log2_count, input int pre, input int post, input bit single_run);
    operation(OP_CONFIGURE, '0, '0, 4'hF, "", log2_count, pre, post, int'(single_run));
  endtask

  task automatic start_acquisition(input int single_bit = -1);
    operation(OP_START, '0, '0, 4'hF, "", single_bit);
  endtask

  task automatic stop_acquisition();
    operation(OP_STOP);
  endtask

  task automatic set_capture(input int trigger, input int at, input int permille, input int phase,
                             input int period, input int gaps);
    trigger_mode = trigger;
    trigger_at = at;
    trigger_permille = permille;
    trigger_phase_value = phase;
    gap_period = period;
    gap_length = 1;
    gap_permille = gaps;
  endtask

  task automatic wait_records(input int count);
    int target;
    target = records + count;
    while (records < target)
      @(posedge clk_acq);
  endtask

  task automatic wait_idle();
    @(posedge clk_acq);
    while (!client0.idle() || !client1.idle() || client0_busy || client1_busy)
      @(posedge clk_acq);
  endtask

  // resets, applied at the next clk_acq edge
  task automatic pulse_reset(input bit acq, input bit cfg, input int length, input int delay = 1);
    longint at;
    at = cycle + delay;
    if (acq) begin
      acq_assert_edge = at;
      acq_release_edge = at + length;
    end
    if (cfg) begin
      cfg_assert_edge = at;
      cfg_release_edge = at + length;
    end
    while (cycle <= at + length)
      @(posedge clk_acq);
  endtask

  task automatic push_client(input int who, input int segment_number, input int offset, input int length,
                             input int increment, input longint not_before = -1, input int pause = 0);
    if (who == 0)
      client0.push(segment_number, offset, length, increment, not_before, pause);
    else
      client1.push(segment_number, offset, length, increment, not_before, pause);
  endtask

  function automatic longint accepted_at(input int who);
    return who == 0 ? client0.accept_edge : client1.accept_edge;
  endfunction

  function automatic int open_total();
    return int'(client0.open_granules + client1.open_granules);
  endfunction

  // offset that starts at a given granule and phase of segment s
  function automatic int offset_to(input int s, input int index, input int phase);
    logic [63:0] entry;
    int size;
    entry = current_entry(s);
    size = GRANULES >> seg_log2;
    return index * 8 + phase - ((int'(entry[11:0]) - s * size) * 8 + int'(entry[14:12]));
  endfunction

  function automatic int random_offset(input int s);
    int size;
    size = GRANULES >> seg_log2;
    return offset_to(s, $urandom % size, $urandom % 8);
  endfunction

  // One lap of the ring with no trigger, so that every granule holds known data and random
  // reads are judged instead of being counted as unchecked.
  task automatic fill_memory();
    configure(0, 2048, 2047, 1'b0);
    set_capture(TRIGGER_NONE, 0, 0, -1, 0, 0);
    capture_on = 1'b1;
    start_acquisition();
    while (written < GRANULES)
      @(posedge clk_acq);
    stop_acquisition();
  endtask

  // random short requests on both clients, with segment numbers above the count
  task automatic readout_probe(input int count, input int longest = 24);
    for (int i = 0; i < count; i++) begin
      if ($urandom % 2)
        client0.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % longest, $urandom % 4096);
      else
        client1.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % longest, $urandom % 4096);
    end
    wait_idle();
  endtask

  // transfers of both clients in an 800-edge window that starts on a multiple of 8
  task automatic measure_window(output int count0, output int count1);
    longint start0;
    longint start1;
    while (cycle % 8 != 0)
      @(posedge clk_acq);
    start0 = client0.transfers;
    start1 = client1.transfers;
    wait_acq(800);
    count0 = int'(client0.transfers - start0);
    count1 = int'(client1.transfers - start1);
  endtask

  function automatic int permille(input int count);
    return count * 1000 / 800;
  endfunction

  task automatic initial_reset();
    rst_acq_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_acq(12);
    acq_enter(cycle);
    @(posedge clk_acq);
    acq_release_edge = cycle + 1;
    cfg_release_edge = cycle + 1;
    wait_acq(4);
    first_reset_done = 1'b1;
    wait_acq(4);
  endtask

  task automatic print_figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Wait for both clients to finish. A request that never ends is reported and cleared by
  // rst_acq_n, so that the run can still measure and print its figures.
  task automatic settle(input int limit);
    longint deadline;
    deadline = cycle + limit;
    @(posedge clk_acq);
    while ((!client0.idle() || !client1.idle() || client0_busy || client1_busy) && cycle < deadline)
      @(posedge clk_acq);
    if (cycle >= deadline) begin
      error($sformatf("requests still outstanding after %0d cycles, cleared by rst_acq_n", limit));
      client0.pending.delete();
      client1.pending.delete();
      pulse_reset(1'b1, 1'b0, RESET_MIN);
      wait_acq(8);
    end
  endtask

  function automatic bit client_idle(input int who);
    return who == 0 ? client0.idle() : client1.idle();
  endfunction

  function automatic int client_waiting(input int who);
    return who == 0 ? client0.pending.size() : client1.pending.size();
  endfunction

  function automatic void set_ready(input int who, input int mode, input int share);
    if (who == 0) begin
      client0.ready_mode = mode;
      client0.ready_permille = share;
    end else begin
      client1.ready_mode = mode;
      client1.ready_permille = share;
    end
  endfunction

  localparam int CONTENTION_WORDS = 2400;
  localparam int PATTERN_SHORT = 0;
  localparam int PATTERN_MEDIUM = 1;
  localparam int PATTERN_STALLING = 2;

  // One client reads a long contiguous request with rdN_ready high while the other client starts
  // requests of its own or stalls its stream. The long request starts the given number of granules
  // behind the granule that the writer accepts at A + 3. With after_trigger set it starts 48 samples
  // after the trigger of the last record instead, and only the bank distance (modulo 8) is kept.
  // Every record restarts the writer at the segment base, so the bank distance is what stays fixed.
  task automatic contention_case(input int long_client, input int pattern, input bit after_trigger,
                                 input int distance, input int phase, input int lead, input int share,
                                 output int lowest);
    int other;
    int front;
    int first;
    int offset;
    longint accept_at;
    longint checked;
    string where;
    string traffic;
    other = 1 - long_client;
    lowest = -1;

    // plan the acceptance between two table writes
    wait_idle();
    wait_records(1);
    wait_acq(TABLE_WRITE_DELAY + 2);
    @(negedge clk_acq);
    accept_at = cycle + 8;
    front = (pointer + int'(accept_at + 3 - cycle)) % GRANULES;
    if (after_trigger) begin
      offset = 48;
      first = (int'(current_entry(0)[11:0]) + (int'(current_entry(0)[14:12]) + offset) / 8) % GRANULES;
      while ((front - first + GRANULES) % 8 != distance % 8) begin
        accept_at++;
        front = (front + 1) % GRANULES;
      end
      distance = (front - first + GRANULES) % GRANULES;
      phase = (int'(current_entry(0)[14:12]) + offset) % 8;
    end else begin
      offset = offset_to(0, (front - distance + GRANULES) % GRANULES, phase);
    end
    checked = long_client == 0 ? client0.windows_checked : client1.windows_checked;
    push_client(long_client, 0, offset, CONTENTION_WORDS, 1, accept_at - 1);

    // traffic of the other client until the long request ends
    if (pattern == PATTERN_STALLING) begin
      set_ready(other, 1, share);
      push_client(other, 0, random_offset(0), CONTENTION_WORDS * share / 1000 + 200, 1, accept_at - 1 + lead);
    end else if (pattern == PATTERN_SHORT) begin
      push_client(other, 0, random_offset(0), 1 + $urandom % 20, 1, accept_at - 1 + lead);
    end else begin
      push_client(other, 0, random_offset(0), 100 + $urandom % 201, 1, accept_at - 1 + lead);
    end
    @(posedge clk_acq);
    while (!client_idle(long_client)) begin
      if (pattern == PATTERN_SHORT && client_waiting(other) < 2)
        push_client(other, 0, random_offset(0), 1 + $urandom % 20, 1, -1, $urandom % 4);
      if (pattern == PATTERN_MEDIUM && client_waiting(other) < 2)
        push_client(other, 0, random_offset(0), 100 + $urandom % 201, 1);
      @(posedge clk_acq);
    end
    wait_idle();
    set_ready(other, 0, 700);

    if (accepted_at(long_client) != accept_at)
      error($sformatf("long request of rd%0d planned at %0d accepted at %0d", long_client, accept_at,
                      accepted_at(long_client)));
    if ((long_client == 0 ? client0.windows_checked : client1.windows_checked) == checked)
      error($sformatf("no 800-cycle window was checked on the long request of rd%0d", long_client));
    else
      lowest = long_client == 0 ? client0.rate_latest : client1.rate_latest;

    where = $sformatf("granule %0d phase %0d", (front - distance + GRANULES) % GRANULES, phase);
    if (after_trigger)
      where = {where, " (48 samples after the trigger)"};
    where = {where, $sformatf(" at bank distance %0d from the writer", distance % 8)};
    case (pattern)
      PATTERN_SHORT: traffic = "requests of 1 to 20 words";
      PATTERN_MEDIUM: traffic = "requests of 100 to 300 words";
      default: traffic = $sformatf("one request with rd%0d_ready high in %0d of 1000 cycles", other, share);
    endcase
    $display("rd%0d from %s, rd%0d %s from %0d: %0d words in the lowest 800-cycle window", long_client, where,
             other, traffic, accept_at + lead, lowest);
  endtask

  // sustained readout, single-bank rate and first-sample latency
  task automatic run_workload();
    int count0;
    int count1;
    int lowest;
    int single_segmented;
    int single_ring;
    int contention;
    int spans [10];
    int residues [10];
    cycle_limit = 250000;
    spans = '{12, 1, 4, 25, 128, 300, 2, 190, 3, 60};
    residues = '{7, 2, 5, 0, 3, 6, 1, 4, 7, 0};

    // both clients on the banks of one segment, a record every 65 granules, a gap every 200 cycles
    configure(6, 31, 32, 1'b0);
    set_capture(TRIGGER_AT, 32, 0, -1, 200, 0);
    capture_on = 1'b1;
    start_acquisition();
    wait_records(3);
    wait_acq(TABLE_WRITE_DELAY + 2);
    client0.push(0, offset_to(0, 0, 0), 4096, 1);
    client1.push(0, offset_to(0, 2, 0), 4096, 1);
    wait_acq(200);
    measure_window(count0, count1);
    lowest = count0 < count1 ? count0 : count1;
    $display("two clients on segment 0 from granules 0 and 2: %0d and %0d words in 800 cycles", count0, count1);
    settle(6000);

    // same with sample phases 3 and 5 on two other segments
    if (!running) begin
      start_acquisition();
      wait_records(3);
    end
    client0.push(1, offset_to(1, 9, 3), 2048, 1);
    client1.push(2, offset_to(2, 50, 5), 2048, 1);
    wait_acq(200);
    measure_window(count0, count1);
    $display("two clients on segments 1 and 2 with phases 3 and 5: %0d and %0d words in 800 cycles", count0, count1);
    if (count0 < lowest)
      lowest = count0;
    if (count1 < lowest)
      lowest = count1;
    rate_measured = lowest;
    settle(3000);

    // one bank, 32 segments of 128 granules, records of 29 granules
    configure(5, 12, 16, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    start_acquisition();
    wait_records(4);
    wait_acq(TABLE_WRITE_DELAY + 2);
    for (int s = 0; s < 4; s++)
      check_table_entry(s, "segmented capture");
    client0.push(1, offset_to(1, 5, 3), 1000, 8);
    wait_acq(100);
    measure_window(count0, count1);
    single_segmented = permille(count0);
    $display("one bank in segmented capture: %0d words in 800 cycles", count0);
    settle(2000);

    // one bank in the ring
    configure(0, 16, 16, 1'b0);
    set_capture(TRIGGER_AT, 20, 0, -1, 0, 0);
    start_acquisition();
    wait_records(1);
    trigger_mode = TRIGGER_NONE;
    wait_acq(TABLE_WRITE_DELAY + 2);
    client1.push(0, offset_to(0, 100, 0), 1000, 16);
    wait_acq(100);
    measure_window(count0, count1);
    single_ring = permille(count1);
    $display("one bank in the ring: %0d words in 800 cycles", count1);
    print_figure("single_bank_rate_permille", single_segmented < single_ring ? single_segmented : single_ring);
    settle(2000);

    // both clients on one bank while capture runs, without and with gaps in cap_valid
    client0.gap_limit = SHARED_GAP_LIMIT;
    client1.gap_limit = SHARED_GAP_LIMIT;
    client0.longest_gap = 0;
    client1.longest_gap = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int bank;
      int far;
      gap_permille = pass == 0 ? 0 : 100;
      bank = pass == 0 ? 3 : 6;
      far = (pointer + GRANULES / 2) % GRANULES;
      far = far - far % 8 + bank;
      client0.push(0, offset_to(0, far, 0), 300, 8);
      client1.push(0, offset_to(0, (far + 800) % GRANULES, 3), 300, 16);
      for (int i = 0; i < 3; i++) begin
        client0.push(0, offset_to(0, (far + 1600 + 64 * i) % GRANULES, 5 * i % 8), 60, 8 * (i + 1));
        client1.push(0, offset_to(0, (far + 2400 + 64 * i) % GRANULES, 2 * i), 60, 24);
      end
      settle(4000);
    end
    gap_permille = 0;
    client0.gap_limit = 0;
    client1.gap_limit = 0;
    $display("two clients on one bank: longest wait between words %0d cycles on rd0, %0d on rd1, limit %0d",
             client0.longest_gap, client1.longest_gap, SHARED_GAP_LIMIT);

    // first word latency, back to back on one client while capture runs
    configure(3, 10, 20, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 50, -1, 0, 30);
    start_acquisition();
    wait_records(8);
    for (int i = 0; i < 30; i++)
      client0.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 12, $urandom % 4096);
    settle(2000);
    for (int i = 0; i < 30; i++)
      client1.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 12, $urandom % 4096);
    settle(2000);

    // long readout against the other client's traffic, in the ring with a record every 201 granules
    configure(0, 100, 100, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, 3, 0, 0);
    start_acquisition();
    wait_records(1);
    contention = -1;
    for (int long_client = 0; long_client < 2; long_client++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        for (int i = 0; i < 10; i++) begin
          int lowest_case;

          // each case draws from its own seed, so that earlier parts of the run do not move it
          void'($urandom(seed * 100 + 30 * long_client + 10 * pattern + i));
          contention_case(long_client, pattern, i == 0, 8 * (spans[i] + 2 * pattern + long_client) + residues[i],
                          (3 * i + pattern + long_client) % 8, (7 * i + 5 * pattern + 3 * long_client) % 32 - 8,
                          600 + 30 * i, lowest_case);
          if (lowest_case >= 0 && (contention < 0 || lowest_case < contention))
            contention = lowest_case;
        end
      end
    end
    $display("long readout against the other client's traffic: %0d words in the lowest 800-cycle window",
             contention);
    print_due_figures();
  endtask

  function automatic int pick_increment();
    case ($urandom % 8)
      0: return 1;
      1: return 2;
      2: return 8;
      3: return 4095;
      4: return 7;
      5: return 0;
      default: return $urandom % 4096;
    endcase
  endfunction

  int latency_corner;

  // latency of back-to-back requests with the other client idle
  task automatic run_latency();
    cycle_limit = 30000;
    fill_memory();
    configure(3, 10, 20, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 50, -1, 0, 30);
    capture_on = 1'b1;

    start_acquisition();
    wait_records(2);
    wait_acq(TABLE_WRITE_DELAY + 2);

    // An invalid segment accepted straight behind a short valid request whose words are still on
    // their way. The zeros must follow those words, and rdN_req_ready rises with the last zero word.
    // Capture pauses meanwhile, so that the segments without a record stay so.
    capture_on = 1'b0;
    for (int i = 0; i < 16; i++) begin
      int who;
      int empty;
      int target;
      longint behind;
      who = i / 2 % 2;
      empty = -1;
      for (int s = 0; s < segment_count(); s++)
        if (!current_valid(s) && s != segment)
          empty = s;
      if (empty < 0) begin
        error("no segment without a record left for the zero-word requests");
        break;
      end
      target = valid_segment();
      behind = who == 0 ? client0.accepted_behind : client1.accepted_behind;
      if (who == 0)
        client0.ready_mode = i % 2 ? 2 : 0;
      else
        client1.ready_mode = i % 2 ? 2 : 0;
      push_client(who, target, random_offset(target), 1 + i % 3, i % 4 == 3 ? 8 : 1);
      push_client(who, empty + segment_count() * ($urandom % 8), int'(16'($urandom)), 1 + $urandom % 4,
                  $urandom % 4096);
      if (i % 2) begin
        wait_acq(30);
        client0.ready_mode = 0;
        client1.ready_mode = 0;
      end
      wait_idle();
      if ((who == 0 ? client0.accepted_behind : client1.accepted_behind) != behind + 1)
        error($sformatf("rd%0d zero-word request %0d was not accepted before the earlier words left", who, i));
    end
    capture_on = 1'b1;

    // requests behind a request to a segment without a record
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 12; i++) begin
        int target;
        target = i % 2 ? 5 + $urandom % 3 : $urandom % 2;
        if (n == 0)
          client0.push(target, random_offset(target), 1 + $urandom % 8, pick_increment());
        else
          client1.push(target, random_offset(target), 1 + $urandom % 8, pick_increment());
      end
      wait_idle();
    end

    wait_records(8);
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 60; i++) begin
        if (n == 0)
          client0.push($urandom % 64, int'(16'($urandom)), ($urandom % 10 == 0) ? 100 : 1 + $urandom % 8,
                       pick_increment());
        else
          client1.push($urandom % 64, int'(16'($urandom)), ($urandom % 10 == 0) ? 100 : 1 + $urandom % 8,
                       pick_increment());
      end
      wait_idle();
    end

    // 64 segments at the smallest depths with a trigger on every granule, so the ring control
    // writes the table every eight cycles
    configure(6, 0, 7, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    start_acquisition();
    wait_records(8);
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 60; i++) begin
        int target;
        target = (segment + 64 - 1 - $urandom % 3) % 64;
        if (n == 0)
          client0.push(target, int'(16'($urandom)), 1 + $urandom % 6, pick_increment());
        else
          client1.push(target, int'(16'($urandom)), 1 + $urandom % 6, pick_increment());
        if ($urandom % 2)
          wait_acq(1 + $urandom % 8);
      end
      wait_idle();
    end

    // Slot 0 held back by the writer and the other client on one bank, a second request waiting
    // behind it. rdN_req_ready must stay low until the last granule read of the first one.
    for (int i = 0; i < 16; i++) begin
      int who;
      int s;
      int bank;
      longint begin_edge;
      who = i % 2;
      s = (segment + 62) % 64;
      bank = (pointer + 6 + i / 4) % 8;
      if (i % 4 >= 2) begin
        push_client(1 - who, s, offset_to(s, bank + 8 * ($urandom % 8), 0), 60, 8);
        wait_acq(3 + i % 5);
      end
      push_client(who, s, offset_to(s, bank + 8 * ($urandom % 8), i % 8 < 4 ? 0 : 3), 3 + i % 6, 8 * (1 + i % 3));
      push_client(who, s, offset_to(s, $urandom % 64, $urandom % 8), 4, 1);
      wait_idle();
    end

    // The latency corner: a single-bank request with a non-zero phase, a table write at A + 1 and
    // the writer on the bank of the first granule at A + 5, A + 6 or A + 7. The bound is A + 12.
    latency_corner = 0;
    for (int i = 0; i < 18; i++) begin
      int who;
      int delay;
      int s;
      int bank;
      longint table_edge;
      longint accept_edge;
      who = i % 2;
      delay = i / 2 % 3;
      wait_idle();
      @(negedge clk_acq);
      table_edge = -1;
      for (int j = 0; j < TABLE_WRITE_LOG; j++)
        if (table_write_edge[j] > table_edge)
          table_edge = table_write_edge[j];
      while (table_edge < cycle + 9)
        table_edge += 8;
      accept_edge = table_edge - 1;
      bank = (pointer + int'(accept_edge + 3 + delay - cycle)) % 8;
      s = (segment + 62) % 64;
      push_client(who, s, offset_to(s, bank + 8 * ($urandom % 8), 1 + 3 * (i / 6) % 7), 4, 8 * (1 + i % 2),
                  accept_edge - 1);
      wait_idle();
      if (accepted_at(who) != accept_edge || !table_written(accept_edge + 1, accept_edge + 1)
          || writer_bank(accept_edge + 5 + delay) != bank) begin
        error($sformatf("rd%0d latency corner %0d not met: accepted at %0d for %0d, writer bank %0d for %0d", who, i,
                        accepted_at(who), accept_edge, writer_bank(accept_edge + 5 + delay), bank));
      end else begin
        if ((who == 0 ? client0.first_word_edge : client1.first_word_edge) - accept_edge > latency_corner)
          latency_corner = int'((who == 0 ? client0.first_word_edge : client1.first_word_edge) - accept_edge);
      end
    end
    $display("latency corner: first word at A + %0d at most", latency_corner);
    if (latency_corner > 12)
      error($sformatf("latency corner: first word at A + %0d, later than A + 12", latency_corner));
    print_due_figures();
  endtask

  // increments, phases, lengths, offsets and segment masking
  function automatic int valid_segment();
    int first;
    first = $urandom % segment_count();
    for (int i = 0; i < segment_count(); i++)
      if (current_valid((first + i) % segment_count()))
        return (first + i) % segment_count();
    return 0;
  endfunction

  function automatic int alias_of(input int s);
    return s + segment_count() * ($urandom % (64 / segment_count()));
  endfunction

  task automatic run_stream();
    int size;
    int s;
    cycle_limit = 60000;
    fill_memory();
    configure(2, 20, 40, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 30, -1, 0, 50);
    capture_on = 1'b1;
    start_acquisition();

    // segments without a record answer with zeros
    client0.push(1, 0, 1, 1);
    client0.push(2, 100, 0, 3);
    client0.push(3, -5, 17, 8);
    client1.push(7, 9, 5000, 1);
    client1.push(62, 0, 3, 0);
    wait_idle();
    wait_records(4);
    wait_acq(TABLE_WRITE_DELAY + 2);

    // lengths 1, 0 and above 4096
    client0.push(0, offset_to(0, 3, 0), 1, 1);
    client0.push(0, offset_to(0, 3, 4), 0, 1);
    client1.push(1, offset_to(1, 7, 1), 1, 5);
    wait_idle();
    client0.push(2, offset_to(2, 0, 0), 4096, 1);
    client1.push(3, offset_to(3, 11, 6), 8191, 3);
    wait_idle();
    client0.push(1, offset_to(1, 1, 2), 4097, 1);
    client0.ready_mode = 1;
    client0.ready_permille = 900;
    wait_idle();
    client0.ready_mode = 0;

    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        configure(pass == 1 ? 0 : 6, 20, 40, 1'b0);
        start_acquisition();
        wait_records(pass == 1 ? 2 : 8);
        wait_acq(TABLE_WRITE_DELAY + 2);
      end
      size = GRANULES >> seg_log2;

      // increments 2, 8 and 4095 at every phase
      for (int step = 0; step < 3; step++) begin
        for (int phase = 0; phase < 8; phase++) begin
          int increment;
          increment = step == 0 ? 2 : (step == 1 ? 8 : 4095);
          s = valid_segment();
          if (phase % 2)
            client0.push(alias_of(s), offset_to(s, $urandom % size, phase), 24, increment);
          else
            client1.push(alias_of(s), offset_to(s, $urandom % size, phase), 24, increment);
        end
      end
      wait_idle();

      // offsets around the trigger and across the end of the segment
      s = valid_segment();
      client0.push(s, -1, 12, 1);
      client0.push(s, -8, 12, 1);
      client0.push(s, -9, 12, 1);
      client1.push(s, 7, 12, 1);
      client1.push(s, 8, 12, 1);
      client1.push(s, -(8 * size - 1), 12, 1);
      wait_idle();
      for (int i = 0; i < 8; i++) begin
        s = valid_segment();
        client0.push(s, offset_to(s, size - 1 - i, i), 20, 1);
        client1.push(s, offset_to(s, i, 7 - i) - 8 * (i + 1), 20, size - 1);
      end
      wait_idle();

      // increments of zero and of the segment size or more
      s = valid_segment();
      client0.push(s, offset_to(s, 5, 0), 10, 0);
      client0.push(s, offset_to(s, 5, 3), 10, size + 3);
      client1.push(s, offset_to(s, 5, 5), 10, 2 * size - 1);
      client1.push(s, offset_to(s, 5, 5), 10, size);
      wait_idle();
    end

    // random mix with stalls
    client0.ready_mode = 1;
    client1.ready_mode = 1;
    client0.ready_permille = 600;
    client1.ready_permille = 800;
    readout_probe(120, 40);
    client0.ready_mode = 0;
    client1.ready_mode = 0;
  endtask

  // random and long rdN_ready stalls
  task automatic run_stalls();
    int size;
    cycle_limit = 40000;
    fill_memory();
    configure(1, 100, 150, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 20, -1, 0, 20);
    capture_on = 1'b1;
    start_acquisition();
    size = GRANULES >> seg_log2;
    wait_records(2);
    wait_acq(TABLE_WRITE_DELAY + 2);

    // a long stall fills the reorder buffer, the other client runs on
    client0.ready_mode = 2;
    client0.push(0, offset_to(0, 10, 3), 600, 1);
    client1.push(1, offset_to(1, 20, 0), 600, 1);
    wait_acq(400);
    client0.ready_mode = 0;
    wait_idle();

    // stall on the last word
    client1.push(1, offset_to(1, 30, 6), 5, 9);
    wait_acq(14);
    client1.ready_mode = 2;
    wait_acq(40);
    client1.ready_mode = 0;
    wait_idle();

    // random stalls on long, short and odd requests
    client0.ready_mode = 1;
    client1.ready_mode = 1;
    client0.ready_permille = 500;
    client1.ready_permille = 300;
    client0.push(0, offset_to(0, size - 2, 5), 4096, 1);
    client1.push(1, offset_to(1, 3, 1), 0, 1);
    client1.push(1, offset_to(1, size - 1, 2), 6000, 8);
    client1.push(0, -3, 1, 1);
    wait_idle();
    client0.ready_permille = 900;
    client1.ready_permille = 100;
    readout_probe(60, 64);

    // ready toggling every cycle
    client0.ready_mode = 1;
    client0.ready_permille = 500;
    client1.ready_mode = 2;
    client0.push(0, offset_to(0, 1, 1), 300, 1);
    client1.push(1, offset_to(1, 1, 1), 20, 1);
    wait_acq(300);
    client1.ready_mode = 0;
    wait_idle();
    client0.ready_mode = 0;

    // rdN_ready low for one to three edges in every two to five, long enough to fill the skid register
    for (int pattern = 0; pattern < 5; pattern++) begin
      client0.ready_period = 2 + pattern % 4;
      client0.ready_low = 1 + pattern % 3 % (client0.ready_period - 1);
      client1.ready_period = 3;
      client1.ready_low = 1 + pattern % 2;
      client0.ready_mode = 3;
      client1.ready_mode = 3;
      client0.push(0, offset_to(0, 40 * pattern, 3), 150, 1);
      client1.push(1, offset_to(1, 8 * pattern + 2, 0), 60, 8);
      wait_acq(90);
      client0.ready_mode = 0;
      client1.ready_mode = 0;
      wait_idle();
    end
  endtask

  int early_open;

  // contiguous reads that follow the writer at 0 to 4 granules, and two ahead of it
  task automatic run_front();
    cycle_limit = 30000;
    configure(0, 8, 8, 1'b0);
    set_capture(TRIGGER_AT, 12, 0, -1, 0, 0);
    capture_on = 1'b1;
    start_acquisition();
    wait_records(1);
    trigger_mode = TRIGGER_NONE;

    // one whole lap first, so that a read ahead of the writer meets older data
    while (written <= GRANULES)
      @(posedge clk_acq);

    // Without gaps the data is unique at distances 1 to 4, and at distance 0 while the other
    // client is idle. The second pass adds gaps, where the bench decides each early read itself.
    for (int pass = 0; pass < 2; pass++) begin
      gap_permille = pass == 0 ? 0 : 150;
      for (int distance = -2; distance <= 4; distance++) begin
        for (int phase = 0; phase < 8; phase += 5) begin
          for (int who = 0; who < 3; who++) begin
            longint accept_at;
            longint base_edge;
            longint open_before;
            int address;
            wait_idle();
            @(negedge clk_acq);
            // cycle already counts the next edge, the one that writes the model's pointer
            base_edge = cycle;
            accept_at = base_edge + 8;
            address = (pointer + int'(accept_at + 4 - distance - base_edge)) % GRANULES;
            open_before = client0.open_granules + client1.open_granules;
            if (who != 1)
              client0.push(0, offset_to(0, address, phase), 48, 1, accept_at - 1);
            if (who != 0)
              client1.push(0, offset_to(0, address, phase), 48, 1, accept_at - 1);
            wait_idle();
            if (who != 1 && client0.accept_edge != accept_at)
              error($sformatf("rd0 front request accepted at %0d, planned %0d", client0.accept_edge, accept_at));
            if (who != 0 && client1.accept_edge != accept_at)
              error($sformatf("rd1 front request accepted at %0d, planned %0d", client1.accept_edge, accept_at));
            if (pass == 0 && (distance > 0 || distance == 0 && who != 2)
                && client0.open_granules + client1.open_granules != open_before)
              error($sformatf("front read at distance %0d, phase %0d, clients %0d: %0d granules with two outcomes",
                              distance, phase, who, client0.open_granules + client1.open_granules - open_before));
          end
        end
      end
    end
    gap_permille = 0;

    // Increment 2 with the writer on the first granule's bank at A + 5, one client at a time. The
    // writer then reaches the second granule's bank two edges later, so a splitter that forms the
    // second read late loses a second cycle and misses the first-word bound.
    for (int distance = 0; distance <= 2; distance++) begin
      for (int phase = 0; phase < 8; phase += 3) begin
        for (int who = 0; who < 2; who++) begin
          longint accept_at;
          longint base_edge;
          int address;
          wait_idle();
          @(negedge clk_acq);
          base_edge = cycle;
          accept_at = base_edge + 8;
          address = (pointer + int'(accept_at + 4 - distance - base_edge)) % GRANULES;
          if (who == 0)
            client0.push(0, offset_to(0, address, phase), 48, 2, accept_at - 1);
          else
            client1.push(0, offset_to(0, address, phase), 48, 2, accept_at - 1);
          wait_idle();
          if (who == 0 && client0.accept_edge != accept_at || who == 1 && client1.accept_edge != accept_at)
            error($sformatf("rd%0d increment 2 request accepted late, planned %0d", who, accept_at));
        end
      end
    end

    // Granule k enters the capture input at A + 4 + k, the edge at which its read is granted, after
    // idle capture and after one or two captures in a row. Capture stops after it or runs on. With
    // the other client idle every granule has one outcome.
    for (int target = 0; target < 4; target++) begin
      for (int lead = 0; lead < 3; lead++) begin
        for (int after = 0; after < 2; after++) begin
          for (int phase = 0; phase < 8; phase += 5) begin
            for (int who = 0; who < 2; who++) begin
              longint accept_at;
              longint first_capture;
              int open_before;
              capture_on = 1'b0;
              wait_idle();
              wait_acq(4);
              @(negedge clk_acq);
              accept_at = cycle + 8;
              first_capture = accept_at + 4 + target - lead;
              open_before = open_total();
              push_client(who, 0, offset_to(0, (pointer + lead - target + GRANULES) % GRANULES, phase), 12, 1,
                          accept_at - 1);
              while (cycle < first_capture - 1)
                @(negedge clk_acq);
              capture_on = 1'b1;
              if (after == 0) begin
                while (cycle < first_capture + lead)
                  @(negedge clk_acq);
                capture_on = 1'b0;
              end
              wait_idle();
              if (accepted_at(who) != accept_at)
                error($sformatf("rd%0d grant-edge request accepted at %0d, planned %0d", who, accepted_at(who),
                                accept_at));
              if (open_total() != open_before)
                error($sformatf("rd%0d granule %0d taken at its grant edge after %0d captures: %0d two-outcome granules",
                                who, target, lead, open_total() - open_before));
            end
          end
        end
      end
    end

    // The other client reads the bank of granule 0 with increment 8 while granule 1 is at distance
    // zero, so granule 1 can be read early in place of granule 0 and may return either value. Every
    // granule whose predecessor lies in another bank has one outcome.
    capture_on = 1'b1;
    wait_acq(16);
    early_open = 0;
    for (int lead = 1; lead <= 8; lead++) begin
      for (int phase = 0; phase < 8; phase += 5) begin
        for (int who = 0; who < 2; who++) begin
          longint accept_at;
          int address;
          int open_before;
          wait_idle();
          @(negedge clk_acq);
          accept_at = cycle + 12;
          address = (pointer + int'(accept_at + 4 - cycle)) % GRANULES;
          open_before = open_total();
          push_client(1 - who, 0, offset_to(0, (address + GRANULES - 1024) % GRANULES, 0), 32, 8,
                      accept_at - lead - 1);
          push_client(who, 0, offset_to(0, address, phase), 16, 1, accept_at - 1);
          wait_idle();
          if (accepted_at(who) != accept_at)
            error($sformatf("rd%0d early-read request accepted at %0d, planned %0d", who, accepted_at(who),
                            accept_at));
          early_open += open_total() - open_before;
        end
      end
    end
    $display("front reads beside the other client on the bank of granule 0: %0d granules with two outcomes",
             early_open);
  endtask

  // writes of all ones to the read-only registers, then the state must be unchanged
  task automatic write_read_only(input string what);
    logic [1:0] response;
    bit dropped;
    logic [11:0] address;
    for (int i = 0; i < 7; i++) begin
      case (i)
        0: address = STATUS;
        1: address = VALID_LO;
        2: address = VALID_HI;
        3: address = TABLE;
        4: address = TABLE + 12'h004;
        5: address = TABLE + 12'h028;
        default: address = TABLE + 12'h1FC;
      endcase
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response, dropped);
      if (dropped || response !== OKAY)
        error($sformatf("%s: write to read-only %h: response %b", what, address, response));
    end
    check_configuration({what, ", after writes to read-only registers"});
    check_status({what, ", after writes to read-only registers"});
    check_valid_flags({what, ", after writes to read-only registers"});
    check_table_entry(0, {what, ", after writes to read-only registers"});
    check_table_entry(5, {what, ", after writes to read-only registers"});
    check_table_entry(63, {what, ", after writes to read-only registers"});
  endtask

  // register access, responses, configuration errors and table readback
  task automatic run_axi();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    logic [11:0] unlisted [$];
    cycle_limit = 40000;

    // reset values
    check_configuration("reset value");
    check_status("reset value");
    check_valid_flags("reset value");
    check_table_entry(0, "reset value");
    check_table_entry(63, "reset value");
    fill_memory();

    // read and write under random byte strobes
    for (int i = 0; i < 8; i++) begin
      write_register(SEGMENTS, $urandom, 4'($urandom));
      write_register(PRE_DEPTH, $urandom, 4'($urandom));
      write_register(POST_DEPTH, $urandom, 4'($urandom));
      write_register(CTRL, $urandom & ~32'h3, 4'($urandom));
      check_configuration("after byte writes");
    end
    write_register(PRE_DEPTH, 32'hFFFF_FFFF, 4'b0001);
    write_register(PRE_DEPTH, 32'h0000_0000, 4'b0010);
    write_register(PRE_DEPTH, 32'h0000_0000, 4'b1100);
    check_configuration("after single byte writes");

    // address bits 1:0 are ignored
    expect_register(PRE_DEPTH | 12'h1, {20'd0, shadow_pre}, "byte address");
    expect_register(POST_DEPTH | 12'h3, {20'd0, shadow_post}, "byte address");
    write_register(POST_DEPTH | 12'h2, 32'h0000_05A5);
    check_configuration("after write to a byte address");

    // unlisted addresses
    unlisted = '{12'h014, 12'h020, 12'h024, 12'h200, 12'h3FC, 12'h600, 12'h7F8, 12'hFFC};
    repeat (6) unlisted.push_back(12'h020 + 12'(4 * ($urandom % 248)));
    repeat (6) unlisted.push_back(12'h600 + 12'(4 * ($urandom % 640)));
    foreach (unlisted[i]) begin
      axi_read(unlisted[i], value, response, dropped);
      if (dropped || response !== SLVERR || value !== 32'd0)
        error($sformatf("read of unlisted %h: response %b data %h", unlisted[i], response, value));
      axi_write(unlisted[i], $urandom, 4'hF, response, dropped);
      if (dropped || response !== SLVERR)
        error($sformatf("write to unlisted %h: response %b", unlisted[i], response));
    end
    check_configuration("after writes to unlisted addresses");

    // read-only registers ignore writes and answer OKAY
    write_read_only("at reset");

    // depth bounds
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    capture_on = 1'b1;
    configure(0, 3, 3, 1'b0);
    start_acquisition();
    configure(6, 40, 30, 1'b0);
    start_acquisition();
    configure(6, 31, 32, 1'b0);
    start_acquisition();
    wait_records(3);

    // refused starts leave the running acquisition as it was
    for (int i = 0; i < 2; i++) begin
      if (i == 0)
        configure(7, 0, 7, 1'b0);
      else
        configure(6, 40, 30, 1'b1);
      start_acquisition();
      wait_records(2);
      wait_acq(TABLE_WRITE_DELAY + 2);
      check_status("after a refused start while running");
      check_valid_flags("after a refused start while running");
      for (int s = 0; s < 6; s++)
        check_table_entry(s, "after a refused start while running");
      readout_probe(10);
    end
    write_read_only("while running");
    configure(0, 0, 7, 1'b0);
    start_acquisition();
    wait_records(2);

    // START without byte 0 is no start
    capture_on = 1'b0;
    wait_acq(4);
    write_register(CTRL, 32'h0000_0101, 4'b1110);
    wait_cfg(4);
    check_status("after START without byte 0");
    check_valid_flags("after START without byte 0");
    capture_on = 1'b1;

    // single acquisition to DONE, then every entry
    configure(4, 5, 10, 1'b1);
    set_capture(TRIGGER_RANDOM, 0, 100, -1, 0, 50);
    start_acquisition();
    while (!done)
      @(posedge clk_acq);
    wait_acq(TABLE_WRITE_DELAY + 8);
    check_status("after a single acquisition");
    check_valid_flags("after a single acquisition");
    for (int s = 0; s < 64; s++)
      check_table_entry(s, "after a single acquisition");
    write_read_only("after a single acquisition");
    readout_probe(20);

    // the start takes SINGLE from its own write, not from the register before it
    configure(2, 5, 10, 1'b0);
    start_acquisition(1);
    check_configuration("after a start with SINGLE");
    while (!done)
      @(posedge clk_acq);
    wait_acq(TABLE_WRITE_DELAY + 8);
    check_status("after a start with SINGLE");
    configure(2, 5, 10, 1'b1);
    start_acquisition(0);
    check_configuration("after a start without SINGLE");
    wait_records(6);
    check_status("after a start without SINGLE");
    check_valid_flags("after a start without SINGLE");

    // stop inside a record, stop when stopped, restart while running
    configure(2, 30, 30, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 30, -1, 0, 20);
    start_acquisition();
    wait_records(2);
    while (written < 10 || triggered)
      @(posedge clk_acq);
    stop_acquisition();
    wait_acq(TABLE_WRITE_DELAY + 8);
    check_valid_flags("after stop");
    for (int s = 0; s < 4; s++)
      check_table_entry(s, "after stop");
    stop_acquisition();
    start_acquisition();
    wait_records(2);
    start_acquisition();
    check_valid_flags("after a restart");
    wait_records(1);

    // readback while the ring control writes the table every eight cycles and both splitters look up
    configure(6, 0, 7, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    start_acquisition();
    wait_records(64);
    for (int i = 0; i < 60; i++) begin
      client0.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 4, $urandom % 4096);
      client1.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 4, $urandom % 4096);
    end
    for (int i = 0; i < 24; i++) begin
      check_table_entry(i % 3 == 0 ? segment : $urandom % 64, "during capture");
      if (i % 8 == 0) begin
        check_status("during capture");
        check_valid_flags("during capture");
      end
    end
    wait_idle();
  endtask

  // an AXI access offered once the clk_cfg side is in reset and held through the release
  task automatic held_access_through_reset(input bit acq, input int length, input bit write_access);
    longint at;
    longint release_at;
    int edges;
    logic [31:0] value;
    at = cycle + 1 + $urandom % 2;
    if (acq) begin
      acq_assert_edge = at;
      acq_release_edge = at + length;
    end
    cfg_assert_edge = at;
    cfg_release_edge = at + length;
    release_at = at + length;
    while (cycle <= at)
      @(posedge clk_acq);
    while (cfg_low_edges() < 4)
      @(posedge clk_cfg);
    drive_point();
    if (write_access) begin
      axi_awvalid = 1'b1;
      axi_awaddr = POST_DEPTH;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0000_0123;
      axi_wstrb = 4'hF;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = PRE_DEPTH;
    end
    edges = 0;
    forever begin
      @(posedge clk_acq);
      if (cycle > release_at && cycle % 2 == 0) begin
        edges++;
        if (write_access ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1)
          break;
        if (edges >= 8)
          break;
      end
    end
    if (edges < 3 || edges > 4)
      error($sformatf("%s offered through rst_cfg_n accepted at clk_cfg edge %0d after release",
                      write_access ? "write" : "read", edges));
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (write_access) begin
      axi_bready = 1'b1;
      do @(posedge clk_cfg); while (axi_bvalid !== 1'b1);
      drive_point();
      axi_bready = 1'b0;
      if (axi_bresp !== OKAY)
        error($sformatf("write after rst_cfg_n: response %b", axi_bresp));
      shadow_post = 12'h123;
    end else begin
      axi_rready = 1'b1;
      do @(posedge clk_cfg); while (axi_rvalid !== 1'b1);
      value = axi_rdata;
      drive_point();
      axi_rready = 1'b0;
      if (axi_rresp !== OKAY || value !== 32'd2048)
        error($sformatf("read after rst_cfg_n: response %b data %h", axi_rresp, value));
    end
    wait_acq(4);
  endtask

  // One access to a clk_acq address, offered just after the given edge and held until accepted.
  task automatic offer_acq_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                  input longint offer_edge, input string what, output bit taken,
                                  output longint accept, output longint answer, output logic [31:0] value,
                                  output logic [1:0] response);
    int waited;
    taken = 1'b0;
    do @(negedge clk_acq); while (cycle <= offer_edge);
    if (kind == 0) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = address;
    end
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (kind == 0 ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      waited++;
      if (waited > AXI_WAIT) begin
        error($sformatf("%s never accepted", what));
        break;
      end
    end
    accept = cycle;
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (!taken)
      return;

    // response
    if (kind == 0) begin
      axi_bready = 1'b1;
      do @(posedge clk_cfg); while (axi_bvalid !== 1'b1);
      value = '0;
      response = axi_bresp;
    end else begin
      axi_rready = 1'b1;
      do @(posedge clk_cfg); while (axi_rvalid !== 1'b1);
      value = axi_rdata;
      response = axi_rresp;
    end
    answer = cycle;
    drive_point();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // A CTRL write with START and SINGLE or a TABLE_LO, VALID_LO or VALID_HI read, first seen at
  // clk_cfg edge c + 2 with rst_acq_n first low at edge c + 1 or c + 2, is accepted at one of the
  // last two clk_cfg edges at or before the clk_acq side's entry into reset and is then one in
  // flight. In a second reset the same access, first seen at c + 4, must wait until the side has
  // left reset and is then served. A CTRL write with START alone there starts the acquisition.
  task automatic access_across_acq_reset(input int kind, input bit even_fall);
    longint reference;
    longint accept;
    longint answer;
    longint taken_edge;
    longint entry;
    longint leave;
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] address;
    bit taken;
    bit flag;
    bit match;
    int s;
    int count;
    int edges;
    bit valid_list [LOOKUP_MAX];
    logic [63:0] entry_list [LOOKUP_MAX];
    string what;
    string summary;

    // every segment recorded, capture paused
    start_acquisition();
    wait_records(72);
    capture_on = 1'b0;
    wait_acq(TABLE_WRITE_DELAY + 4);
    wait_idle();

    // a refused start, so that the start in flight must clear CONFIG_ERROR
    if (kind == 0) begin
      write_register(SEGMENTS, 32'd7);
      start_acquisition();
      write_register(SEGMENTS, 32'd6);
    end

    s = (segment + 62) % 64;
    case (kind)
      0: address = CTRL;
      1: address = TABLE + 12'(8 * s);
      2: address = VALID_LO;
      default: address = VALID_HI;
    endcase
    what = kind == 0 ? "CTRL write with START" : (kind == 1 ? "TABLE_LO read" : (kind == 2 ? "VALID_LO read" : "VALID_HI read"));
    what = {what, even_fall ? ", rst_acq_n first low at an even edge" : ", rst_acq_n first low at an odd edge"};

    // in flight
    @(posedge clk_cfg);
    reference = cycle + 2;
    if (reference % 2 != 0)
      error($sformatf("clk_cfg edge at odd clk_acq edge %0d", reference - 2));
    acq_assert_edge = even_fall ? reference + 1 : reference;
    acq_release_edge = acq_assert_edge + RESET_MIN;
    offer_acq_access(kind, address, kind == 0 ? 32'h0000_0005 : 32'h0, reference + 1, what, taken, accept, answer,
                     value, response);
    while (cycle <= acq_release_edge + 8)
      @(posedge clk_acq);
    entry = acq_entry_edge;
    leave = acq_leave_edge;
    if (!taken)
      return;
    if (entry < 0 || leave < 0) begin
      error($sformatf("%s: rd0_req_ready shows no reset of the clk_acq side", what));
      return;
    end
    if (accept > entry && accept <= leave) begin
      error($sformatf("%s accepted at %0d, after the clk_acq side entered reset at %0d and before it left at %0d",
                      what, accept, entry, leave));
    end else if (accept > entry || accept < entry - 3) begin
      error($sformatf("%s accepted at %0d, not in the last two clk_cfg edges up to the clk_acq side's entry into reset at %0d",
                      what, accept, entry));
    end else if (kind == 0) begin
      if (response !== OKAY)
        error($sformatf("%s in flight: response %b", what, response));
      read_register(CTRL, value);
      if (value !== 32'h0000_0004)
        error($sformatf("%s in flight: CTRL reads %h, SINGLE not taken", what, value));
      read_register(STATUS, value);
      if (value[0] !== 1'b0)
        error($sformatf("%s in flight: STATUS %h after the release, the START survived the reset", what, value));
      if (value[2] !== 1'b0)
        error($sformatf("%s in flight: STATUS %h after the release, CONFIG_ERROR not cleared by the start", what, value));
      shadow_single = 1'b1;
      shadow_config_error = 1'b0;
      config_error_known = 1'b1;
    end else if (kind == 1) begin
      if (response !== SLVERR || value !== 32'd0)
        error($sformatf("%s in flight: response %b data %h, expected SLVERR and 0", what, response, value));
    end else begin
      if (response !== OKAY)
        error($sformatf("%s in flight: response %b", what, response));
      for (int b = 0; b < 32; b++)
        if (valid_stable(32 * (kind - 2) + b, accept - 1, accept - 1, flag) && value[b] !== flag)
          error($sformatf("%s in flight: valid flag of segment %0d reads %b, expected %b", what, 32 * (kind - 2) + b,
                          value[b], flag));
    end
    check_valid_flags({what, ", after the release"});
    summary = $sformatf("%s in flight at %0d, reset from %0d to %0d", what, accept, entry, leave);

    // held through the reset
    @(posedge clk_cfg);
    reference = cycle + 2;
    acq_assert_edge = even_fall ? reference + 1 : reference;
    acq_release_edge = acq_assert_edge + RESET_MIN;
    offer_acq_access(kind, address, 32'h0000_0001, reference + 3, what, taken, accept, answer, value, response);
    while (cycle <= acq_release_edge + 8)
      @(posedge clk_acq);
    entry = acq_entry_edge;
    leave = acq_leave_edge;
    if (!taken)
      return;
    if (entry < 0 || leave < 0) begin
      error($sformatf("%s: rd0_req_ready shows no reset of the clk_acq side", what));
      return;
    end
    if (accept > entry && accept <= leave)
      error($sformatf("%s accepted at %0d, after the clk_acq side entered reset at %0d and before it left at %0d",
                      what, accept, entry, leave));
    edges = int'(accept / 2 - acq_release_edge / 2);
    if (edges < 3 || edges > 4)
      error($sformatf("%s held through rst_acq_n accepted at clk_cfg edge %0d after the release", what, edges));
    if (response !== OKAY)
      error($sformatf("%s after rst_acq_n: response %b", what, response));
    if (kind == 0) begin
      wait_cfg(2);
      taken_edge = cycle;
      read_register(STATUS, value);
      shadow_single = 1'b0;
      if (value[0] !== 1'b1)
        error($sformatf("%s after rst_acq_n: STATUS %h, the start was lost", what, value));
      else
        void'(start(taken_edge, int'(shadow_segments), int'(shadow_pre), int'(shadow_post), 1'b0));
    end else if (kind == 1) begin
      count = table_candidates(s, accept, answer - 1, valid_list, entry_list);
      match = 1'b0;
      for (int i = 0; i < count && !match; i++)
        match = table_half_matches(value, valid_list[i], entry_list[i], 0);
      if (!match)
        error($sformatf("%s after rst_acq_n: TABLE_LO(%0d) reads %h, model entry %h valid %b", what, s, value,
                        entry_list[count - 1], valid_list[count - 1]));
    end else begin
      for (int b = 0; b < 32; b++)
        if (valid_stable(32 * (kind - 2) + b, accept - 1, accept - 1, flag) && value[b] !== flag)
          error($sformatf("%s after rst_acq_n: valid flag of segment %0d reads %b, expected %b", what,
                          32 * (kind - 2) + b, value[b], flag));
    end
    $display("%s, held access accepted at %0d after a reset from %0d to %0d", summary, accept, entry, leave);
    check_configuration({what, ", after the held access"});
    check_status({what, ", after the held access"});
    capture_on = 1'b1;
  endtask

  // rst_acq_n alone, AXI around it, requests in the first cycle after it
  task automatic run_reset_acq();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    int outcome [3];
    longint fall;
    int around_fall [5];
    cycle_limit = 60000;

    // accesses to clk_acq addresses as the clk_acq side enters reset, at both parities of the first low edge
    configure(6, 0, 7, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    capture_on = 1'b1;
    for (int kind = 0; kind < 4; kind++)
      for (int parity = 0; parity < 2; parity++)
        access_across_acq_reset(kind, parity[0]);

    fill_memory();
    configure(3, 20, 20, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 40, -1, 0, 30);
    capture_on = 1'b1;

    // mid-traffic, with requests waiting at both ports
    for (int i = 0; i < 3; i++) begin
      int length;
      length = i == 0 ? RESET_MIN : (i == 1 ? RESET_MIN + 1 : 25);
      start_acquisition();
      wait_records(4);
      client0.ready_mode = 1;
      client1.ready_mode = 1;
      client0.push(0, offset_to(0, 4, 2), 400, 1);
      client1.push(1, offset_to(1, 8, 0), 400, 3);
      client0.push(9, 0, 6, 1);
      client1.push(2, 0, 0, 1);
      wait_acq(40 + $urandom % 60);
      pulse_reset(1'b1, 1'b0, length);
      wait_acq(12);
      check_status("after rst_acq_n");
      check_configuration("after rst_acq_n");
      check_valid_flags("after rst_acq_n");
      wait_idle();
      client0.ready_mode = 0;
      client1.ready_mode = 0;
    end

    // Granules accepted at the first five edges at which rst_acq_n is low are read back after the
    // reset from a single record that leaves them in place. The model expects the first three
    // written, the fourth either way and the fifth not.
    configure(0, 2048, 2047, 1'b0);
    set_capture(TRIGGER_NONE, 0, 0, -1, 0, 0);
    start_acquisition();
    while (pointer < 64 || pointer > GRANULES - 64)
      @(posedge clk_acq);
    fall = cycle + 1;
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    for (int low = 1; low <= 5; low++) begin
      if (writer_edge[(fall + low) % WRITER_LOG] != fall + low)
        error($sformatf("no granule accepted at %0d, the low edge %0d after rst_acq_n fell", fall + low, low));
      around_fall[low - 1] = writer_address[(fall + low) % WRITER_LOG];
    end
    configure(0, 4, 3, 1'b1);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    start_acquisition();
    while (!done)
      @(posedge clk_acq);
    wait_acq(TABLE_WRITE_DELAY + 2);
    for (int low = 1; low <= 5; low++) begin
      push_client(low % 2, 0, offset_to(0, around_fall[low - 1], 0), 1, 1);
      wait_idle();
    end

    // the first granule after reset goes to bank 0 and the timestamp restarts
    configure(3, 5, 11, 1'b0);
    start_acquisition();
    wait_records(3);
    wait_acq(TABLE_WRITE_DELAY + 2);
    for (int s = 0; s < 3; s++)
      check_table_entry(s, "after rst_acq_n and start");
    readout_probe(16);

    // a long rst_acq_n: clk_acq addresses wait for the release, the rest are served
    for (int which = 0; which < 2; which++) begin
      start_acquisition();
      wait_records(4);
      fork
        pulse_reset(1'b1, 1'b0, 80);
        begin
          wait_acq(16);
          check_status("during rst_acq_n", 1'b1);
          expect_register(PRE_DEPTH, {20'd0, shadow_pre}, "during rst_acq_n");
          write_register(SEGMENTS, {29'd0, shadow_segments});
          fork
            begin
              axi_read(which == 0 ? TABLE + 12'h014 : VALID_LO, value, response, dropped);
              if (axi_accept_edge <= acq_release_edge)
                error($sformatf("clk_acq address read accepted at %0d, during rst_acq_n", axi_accept_edge));
              if (dropped || response !== OKAY || value !== 32'd0)
                error($sformatf("read after rst_acq_n: response %b data %h", response, value));
            end
            begin
              axi_write(CTRL, {29'd0, shadow_single, 2'b00}, 4'hF, response, dropped);
              if (axi_accept_edge <= acq_release_edge)
                error($sformatf("CTRL write accepted at %0d, during rst_acq_n", axi_accept_edge));
              if (dropped || response !== OKAY)
                error($sformatf("CTRL write after rst_acq_n: response %b", response));
            end
          join
        end
      join
      wait_acq(8);
      check_status("after a long rst_acq_n");
    end

    // a table read issued at each cycle around the fall of rst_acq_n, from well before it to
    // after the read's response
    configure(6, 0, 7, 1'b0);
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    outcome = '{0, 0, 0};
    for (int offset = 0; offset < 36; offset++) begin
      int s;
      int half;
      logic [63:0] entry;
      longint clock_edge;
      start_acquisition();
      wait_records(4);
      s = (segment + 62) % 64;
      half = offset % 2;
      entry = current_entry(s);
      @(posedge clk_cfg);
      clock_edge = cycle;
      acq_assert_edge = clock_edge + 1 + offset;
      acq_release_edge = clock_edge + 1 + offset + RESET_MIN;
      wait_cfg(6);
      axi_read(TABLE + 12'(8 * s + 4 * half), value, response, dropped);
      if (dropped)
        error("table read dropped by rst_acq_n");
      else if (response === SLVERR && value === 32'd0)
        outcome[0]++;
      else if (response === OKAY && value === 32'd0)
        outcome[1]++;
      else if (response === OKAY && table_half_matches(value, 1'b1, entry, half))
        outcome[2]++;
      else
        error($sformatf("table read accepted at %0d with rst_acq_n falling after %0d: response %b data %h, entry %h",
                        axi_accept_edge, acq_assert_edge, response, value, entry));
      while (cycle <= acq_release_edge + 4)
        @(posedge clk_acq);
    end
    $display("table reads around rst_acq_n: %0d SLVERR, %0d empty, %0d served", outcome[0], outcome[1], outcome[2]);

    // A request accepted after rst_acq_n falls, up to the edge at which the clk_acq side enters
    // reset, is dropped with the requests in flight. The one behind it is accepted as the side
    // leaves reset.
    configure(3, 20, 20, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 40, -1, 0, 30);
    for (int lead = -3; lead <= 6; lead++) begin
      for (int who = 0; who < 2; who++) begin
        int s;
        start_acquisition();
        wait_records(2);
        wait_acq(TABLE_WRITE_DELAY + 2);
        wait_idle();
        @(negedge clk_acq);
        fall = cycle + 10;
        acq_assert_edge = fall;
        acq_release_edge = fall + RESET_MIN;
        s = valid_segment();
        push_client(who, s, random_offset(s), 8, 1, fall + lead - 1);
        push_client(who, 1, 0, 3, 1);
        while (cycle <= fall + 7)
          @(posedge clk_acq);
        if (lead < 6 && accepted_at(who) != fall + lead)
          error($sformatf("rd%0d request planned at %0d around rst_acq_n falling after %0d accepted at %0d", who,
                          fall + lead, fall, accepted_at(who)));
        wait_idle();
        if (accepted_at(who) <= acq_release_edge + 4)
          error($sformatf("rd%0d request behind a dropped one accepted at %0d, rst_acq_n released after %0d", who,
                          accepted_at(who), acq_release_edge));
      end
    end

    // both resets at the minimum length with accesses held through them
    start_acquisition();
    wait_records(2);
    client0.push(0, 0, 5, 1);
    client1.push(1, 0, 5, 1);
    held_access_through_reset(1'b1, RESET_MIN, 1'b0);
    check_configuration("after both resets");
    check_status("after both resets");
    check_valid_flags("after both resets");
    wait_idle();
  endtask

  // rst_cfg_n alone while acquisition and readout carry on
  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    cycle_limit = 40000;
    fill_memory();
    configure(2, 15, 25, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 40, -1, 0, 30);
    capture_on = 1'b1;
    start_acquisition();
    wait_records(4);

    for (int i = 0; i < 3; i++) begin
      int length;
      length = i == 0 ? RESET_MIN : (i == 1 ? RESET_MIN + 1 : 20);
      configure(2, 15, 25, 1'b0);
      for (int n = 0; n < 16; n++) begin
        client0.push($urandom % 64, random_offset(n % 4), 1 + $urandom % 40, pick_increment());
        client1.push($urandom % 64, random_offset(n % 4), 1 + $urandom % 40, pick_increment());
      end
      fork
        begin
          wait_acq(20 + $urandom % 40);
          pulse_reset(1'b0, 1'b1, length);
        end
        begin
          for (int n = 0; n < 6; n++) begin
            axi_read(n % 2 ? STATUS : PRE_DEPTH, value, response, dropped);
            if (!dropped && response !== OKAY)
              error($sformatf("read around rst_cfg_n: response %b", response));
          end
        end
      join
      wait_cfg(6);
      check_configuration("after rst_cfg_n");
      check_status("after rst_cfg_n");
      check_valid_flags("after rst_cfg_n");
      wait_records(2);
      wait_idle();
      readout_probe(16);
    end

    // the first access after release, at both release parities
    for (int n = 0; n < 4; n++)
      held_access_through_reset(1'b0, RESET_MIN + n % 2, n >= 2);
    check_configuration("after held accesses");
    check_status("after held accesses");
    readout_probe(10);
  endtask

  // a reset of either domain in each cycle of a start, a stop and a table readback
  task automatic run_reset_transfer();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    int started [2];
    int stopped;
    longint clock_edge;
    cycle_limit = 150000;
    fill_memory();
    set_capture(TRIGGER_EVERY, 0, 0, -1, 0, 0);
    started = '{0, 0};

    // The write is offered six clk_cfg edges after the reference edge, so the sweep puts the
    // domain's entry into reset before its acceptance, in each cycle of the transfer and after it.
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < TRANSFER_SWEEP; offset++) begin
        configure(2, 10, 10, 1'b0);
        capture_on = 1'b1;
        start_acquisition();
        wait_records(4);
        capture_on = 1'b0;
        wait_acq(4);
        configure(4, 5, 6, 1'b0);
        @(posedge clk_cfg);
        clock_edge = cycle;
        if (kind == 0) begin
          acq_assert_edge = clock_edge + 1 + offset;
          acq_release_edge = clock_edge + 1 + offset + RESET_MIN;
        end else begin
          cfg_assert_edge = clock_edge + 1 + offset;
          cfg_release_edge = clock_edge + 1 + offset + RESET_MIN;
        end
        wait_cfg(3);
        axi_write(CTRL, 32'h0000_0001, 4'hF, response, dropped);
        while (cycle <= clock_edge + offset + RESET_MIN + 12)
          @(posedge clk_acq);
        wait_cfg(4);

        // the start either took the whole new configuration or did not happen
        if (kind == 0) begin
          read_register(STATUS, value);
          if (value[0] === 1'b1) begin
            void'(start(cycle, 4, 5, 6, 1'b0));
            started[kind]++;
          end
        end else begin
          read_register(VALID_LO, value);
          if (value === 32'd0) begin
            void'(start(cycle, 4, 5, 6, 1'b0));
            started[kind]++;
          end
        end
        shadow_config_error = 1'b0;
        config_error_known = 1'b1;
        capture_on = 1'b1;
        if (running)
          wait_records(12);
        else
          wait_acq(40);
        wait_acq(TABLE_WRITE_DELAY + 2);
        check_status("after a reset during a start");
        check_valid_flags("after a reset during a start");
        for (int s = 0; s < 3; s++)
          check_table_entry(s, "after a reset during a start");
        readout_probe(12);
      end
    end
    $display("start taken in %0d of %0d with rst_acq_n and %0d of %0d with rst_cfg_n", started[0], TRANSFER_SWEEP,
             started[1], TRANSFER_SWEEP);

    // stop pulse with rst_cfg_n
    stopped = 0;
    for (int offset = 0; offset < TRANSFER_SWEEP; offset++) begin
      configure(2, 10, 10, 1'b0);
      capture_on = 1'b1;
      start_acquisition();
      wait_records(2);
      capture_on = 1'b0;
      wait_acq(4);
      @(posedge clk_cfg);
      clock_edge = cycle;
      cfg_assert_edge = clock_edge + 1 + offset;
      cfg_release_edge = clock_edge + 1 + offset + RESET_MIN;
      wait_cfg(3);
      axi_write(CTRL, 32'h0000_0002, 4'hF, response, dropped);
      while (cycle <= clock_edge + offset + RESET_MIN + 12)
        @(posedge clk_acq);
      wait_cfg(4);
      read_register(STATUS, value);
      if (value[0] === 1'b0) begin
        stop(cycle);
        stopped++;
      end
      capture_on = 1'b1;
      wait_acq(60);
      check_status("after rst_cfg_n during a stop");
      check_valid_flags("after rst_cfg_n during a stop");
      readout_probe(6);
    end
    $display("stop taken in %0d of %0d with rst_cfg_n", stopped, TRANSFER_SWEEP);

    // Without a transfer, rst_cfg_n must neither start nor stop the acquisition nor change the
    // configuration taken by the clk_acq side. The registers hold other values than the taken
    // ones, so a false or partial take shows in the records, the flags or the status.
    for (int offset = 0; offset < 8; offset++) begin
      for (int state = 0; state < 2; state++) begin
        configure(2, 10, 10, 1'b0);
        capture_on = 1'b1;
        start_acquisition();
        wait_records(3);
        if (state == 1)
          stop_acquisition();
        configure(5, 9, 14, 1'b0);
        @(posedge clk_cfg);
        clock_edge = cycle;
        cfg_assert_edge = clock_edge + 1 + offset;
        cfg_release_edge = clock_edge + 1 + offset + RESET_MIN + offset % 3;
        while (cycle <= cfg_release_edge + 8)
          @(posedge clk_acq);
        check_configuration("after rst_cfg_n with no transfer");
        check_status("after rst_cfg_n with no transfer");
        check_valid_flags("after rst_cfg_n with no transfer");
        if (state == 0) begin
          wait_records(3);
          wait_acq(TABLE_WRITE_DELAY + 2);
          for (int back = 1; back <= 3; back++)
            check_table_entry((segment + 4 - back) % 4, "after rst_cfg_n with no transfer");
          readout_probe(6);
        end
      end
    end

    // table readback cut by rst_cfg_n, then reads that must not see the aborted one
    configure(3, 4, 9, 1'b1);
    set_capture(TRIGGER_RANDOM, 0, 200, -1, 0, 0);
    capture_on = 1'b1;
    start_acquisition();
    while (!done)
      @(posedge clk_acq);
    wait_acq(TABLE_WRITE_DELAY + 2);
    for (int offset = 0; offset < 28; offset++) begin
      int s;
      s = offset % 8;
      @(posedge clk_cfg);
      clock_edge = cycle;
      cfg_assert_edge = clock_edge + 1 + offset;
      cfg_release_edge = clock_edge + 1 + offset + RESET_MIN;
      wait_cfg(3);
      axi_read(TABLE + 12'(8 * s + 4 * (offset / 8 % 2)), value, response, dropped);
      if (!dropped && (response !== OKAY || !table_half_matches(value, 1'b1, current_entry(s), offset / 8 % 2)))
        error($sformatf("table read of segment %0d before rst_cfg_n: response %b data %h", s, response, value));
      while (cycle <= cfg_release_edge + 8)
        @(posedge clk_acq);
      check_table_entry((s + 3) % 8, "after rst_cfg_n during a table read");
      check_table_entry(s, "after rst_cfg_n during a table read");
    end
  endtask

  // resets from a random state of acquisition, readout and configuration
  task automatic run_reset_random();
    cycle_limit = 120000;
    fill_memory();
    for (int episode = 0; episode < 16; episode++) begin
      int log2_count;
      int size;
      int pre;
      int post;
      int kind;
      int length;
      log2_count = $urandom % 7;
      size = GRANULES >> log2_count;
      post = 4 + $urandom % ((size < 200 ? size : 200) - 12);
      pre = 3 + $urandom % ((size < 200 ? size : 200) - post - 4);
      configure(log2_count, pre, post, $urandom % 4 == 0);
      set_capture(TRIGGER_RANDOM, 0, 10 + $urandom % 100, -1, 0, $urandom % 100);
      capture_on = 1'b1;
      if (!running || $urandom % 2)
        start_acquisition();
      client0.ready_mode = $urandom % 2;
      client1.ready_mode = $urandom % 2;
      client0.ready_permille = 200 + $urandom % 800;
      client1.ready_permille = 200 + $urandom % 800;
      for (int n = 0; n < 12; n++) begin
        client0.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 80, pick_increment());
        client1.push($urandom % 64, int'(16'($urandom)), 1 + $urandom % 80, pick_increment());
      end
      wait_acq(20 + $urandom % 400);
      kind = $urandom % 3;
      length = $urandom % 2 ? RESET_MIN : RESET_MIN + $urandom % 24;
      if (kind == 0)
        pulse_reset(1'b1, 1'b0, length);
      else
        held_access_through_reset(kind == 2, length, $urandom % 2);
      wait_acq(12);
      check_configuration("after a random reset");
      check_status("after a random reset");
      check_valid_flags("after a random reset");
      wait_idle();
      client0.ready_mode = 0;
      client1.ready_mode = 0;
      readout_probe(8);
    end
  endtask


  // One request of the client that then stalls rdN_ready, and requests that follow it. The first
  // request is accepted at edge start, rdN_ready is low from start + stall_at for stall edges, and
  // the first follower is offered from the edge at which rdN_ready rises plus lead.
  task automatic stall_case(input int who, input int length, input int phase, input int increment,
                            input int stall_at, input int stall, input int lead, input int followers);
    longint start;
    longint rise;
    int s;
    wait_idle();
    @(negedge clk_acq);
    start = cycle + 4;
    rise = start + stall_at + stall;
    if (who == 0) begin
      client0.stall_from = start + stall_at;
      client0.stall_until = rise;
      client0.ready_mode = 4;
    end else begin
      client1.stall_from = start + stall_at;
      client1.stall_until = rise;
      client1.ready_mode = 4;
    end
    s = valid_segment();
    push_client(who, alias_of(s), offset_to(s, $urandom % (GRANULES >> seg_log2), phase), length, increment,
                start - 1);
    for (int i = 0; i < followers; i++) begin
      s = valid_segment();
      push_client(who, s, offset_to(s, $urandom % (GRANULES >> seg_log2), (phase + 3 * i + 1) % 8),
                  1 + (i + length) % 6, i == 0 ? 1 : pick_increment(), i == 0 ? rise + lead - 1 : -1);
    end
    wait_idle();
    if (accepted_at(who) < rise + lead && followers > 0)
      error($sformatf("rd%0d request offered from %0d accepted at %0d", who, rise + lead, accepted_at(who)));
  endtask

  // requests accepted as an rdN_ready stall ends, with the other client idle
  task automatic run_stall_accept();
    int lengths [5];
    int backlog_lengths [8];
    cycle_limit = 80000;
    fill_memory();
    configure(2, 40, 60, 1'b0);
    set_capture(TRIGGER_RANDOM, 0, 30, -1, 0, 20);
    capture_on = 1'b1;
    start_acquisition();
    wait_records(4);
    wait_acq(TABLE_WRITE_DELAY + 2);
    client0.resume_check = 1'b1;
    client1.resume_check = 1'b1;

    // a full reorder buffer held for 40 cycles, the next request offered around the rise of rdN_ready
    lengths = '{24, 25, 26, 27, 30};
    for (int who = 0; who < 2; who++)
      for (int n = 0; n < 5; n++)
        for (int lead = -2; lead <= 3; lead++)
          stall_case(who, lengths[n], (n + lead + 2) % 8, 1, 2, 40, lead, 2);

    // Three words leave rdN_req_ready high during the stall, so the next request is accepted in each
    // cycle from four before to four after the rise of rdN_ready. After nine words the backlog holds
    // rdN_req_ready low until the second transfer.
    for (int who = 0; who < 2; who++)
      for (int n = 0; n < 2; n++)
        for (int lead = -4; lead <= 4; lead++)
          stall_case(who, n == 0 ? 3 : 9, (lead + 4 + n) % 8, 1, 2, 20, lead, 2);

    // stall lengths from 1 to 30, from before the first word and from the first word on
    lengths = '{4, 9, 12, 20, 26};
    for (int who = 0; who < 2; who++)
      for (int n = 0; n < 5; n++)
        for (int stall = 1; stall <= 30; stall++)
          stall_case(who, lengths[n], (stall + n) % 8, n == 3 ? 2 : 1, stall % 2 ? 2 : 9, stall, stall % 3 - 1, 1);

    // Every read is issued long before rdN_ready rises, so the backlog alone decides the edge at
    // which rdN_req_ready rises. Six words give a backlog of exactly 10 without a transfer, and the
    // other lengths take it from 11 or 12 to 10 or less at one of the first four words or at a
    // later word.
    backlog_lengths = '{6, 7, 8, 9, 10, 12, 14, 16};
    for (int who = 0; who < 2; who++)
      for (int n = 0; n < 8; n++)
        for (int shape = 0; shape < 2; shape++)
          stall_case(who, backlog_lengths[n], shape ? (n + 5) % 8 : 0, shape ? 8 : 1, 0, 50, shape ? -3 : 1, 1);

    // Short requests queued behind a stall. After a short first request they are offered well
    // before the rise of rdN_ready, so several are accepted during the stall.
    for (int who = 0; who < 2; who++)
      for (int phase = 0; phase < 8; phase++)
        stall_case(who, phase % 2 ? 3 : 26, phase, phase % 4 == 2 ? 8 : 1, 2, 24 + phase,
                   phase % 2 ? -10 - phase : phase % 4 - 2, 4);

    client0.ready_mode = 0;
    client1.ready_mode = 0;
    $display("largest first-word delay with rdN_ready high since acceptance: %0d on rd0, %0d on rd1",
             client0.latency_max, client1.latency_max);
    $display("largest first-word delay from the later of acceptance and the rise of rdN_ready: %0d on rd0, %0d on rd1",
             client0.resume_max, client1.resume_max);
    print_due_figures();
  endtask

  // Both clients read contiguously while capture runs with gaps. Each pair of requests starts at
  // one bank distance between the clients and one between client 0 and the writer, and the gaps
  // then move the writer against both.
  task automatic run_dual_stream();
    int gap_periods [8];
    int gap_lengths [8];
    cycle_limit = 300000;
    gap_periods = '{37, 53, 29, 71, 45, 61, 83, 100};
    gap_lengths = '{1, 2, 1, 3, 1, 5, 1, 7};
    fill_memory();
    configure(0, 16, 16, 1'b0);
    set_capture(TRIGGER_AT, 20, 0, -1, 0, 0);
    capture_on = 1'b1;
    start_acquisition();
    wait_records(1);
    trigger_mode = TRIGGER_NONE;
    wait_acq(TABLE_WRITE_DELAY + 2);

    for (int apart = 0; apart < 8; apart++) begin
      for (int lag = 0; lag < 8; lag++) begin
        longint accept_at;
        int front;
        int first;
        wait_idle();
        gap_period = gap_periods[(apart + lag) % 8];
        gap_length = gap_lengths[(apart + 3 * lag) % 8];
        gap_permille = lag % 2 ? 10 : 0;
        @(negedge clk_acq);
        accept_at = cycle + 8;
        front = (pointer + int'(accept_at + 3 - cycle)) % GRANULES;
        first = (front + GRANULES / 2 + lag) % GRANULES;
        client0.push(0, offset_to(0, first, (apart + lag) % 8), DUAL_WORDS, 1, accept_at - 1);
        client1.push(0, offset_to(0, (first + GRANULES / 4 + apart) % GRANULES, (3 * apart + lag) % 8), DUAL_WORDS,
                     1, accept_at - 1);
        wait_idle();
        if (client0.accept_edge != accept_at || client1.accept_edge != accept_at)
          error($sformatf("contiguous pair planned at %0d accepted at %0d and %0d", accept_at, client0.accept_edge,
                          client1.accept_edge));
      end
    end

    // The younger request starts nine edges behind the older one, with gaps in cap_valid. The younger
    // client then keeps two or three cycles owed beside a leader that follows the writer, and at an odd
    // reorder depth the pair that it is refused at the tag wrap cost a word in 800 cycles.
    for (int trial = 0; trial < DUAL_LATE_TRIALS; trial++) begin
      longint accept_at;
      int first;
      wait_idle();
      gap_period = 0;
      gap_length = 1;
      gap_permille = 10 + 10 * (trial % 4);
      @(negedge clk_acq);
      accept_at = cycle + 8;
      first = (pointer + GRANULES / 4 + $urandom % (GRANULES / 2)) % GRANULES;
      client1.push(0, offset_to(0, first, 0), DUAL_LATE_WORDS, 1, accept_at - 1);
      client0.push(0, offset_to(0, (first + 300 + $urandom % 1500) % GRANULES, 0), DUAL_LATE_WORDS, 1,
                   accept_at + 8);
      wait_idle();
    end
    gap_period = 0;
    gap_permille = 0;
    $display("lowest 800-cycle window: %0d words on rd0, %0d on rd1, %0d windows checked", client0.rate_lowest,
             client1.rate_lowest, client0.windows_checked + client1.windows_checked);
    print_due_figures();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 20;
    void'($urandom(seed));
    cycle_limit = 200000;
    power_up();
    reset_shadow();
    errors = 0;
    first_reset_done = 1'b0;
    capture_on = 1'b0;
    set_capture(TRIGGER_NONE, 0, 0, 0, 0, 0);
    cap_valid = 1'b0;
    cap_data = '0;
    cap_trigger = 1'b0;
    cap_trigger_phase = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_bvalid_held = 1'b0;
    axi_rvalid_held = 1'b0;
    axi_write_taken = 1'b0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    axi_rdata_last = '0;
    axi_rresp_last = OKAY;
    figure_latency_due = test_name == "workload" || test_name == "latency" || test_name == "stall_accept";
    figure_rate_due = test_name == "workload" || test_name == "dual_stream";
    initial_reset();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stream": run_stream();
      "stalls": run_stalls();
      "front": run_front();
      "axi": run_axi();
      "reset_acq": run_reset_acq();
      "reset_cfg": run_reset_cfg();
      "reset_transfer": run_reset_transfer();
      "reset_random": run_reset_random();
      "stall_accept": run_stall_accept();
      "dual_stream": run_dual_stream();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_acq(20);
    $display("%s: %0d cycles, rd0 %0d requests %0d words, rd1 %0d requests %0d words", test_name, cycle,
             client0.requests_done, client0.words_checked, client1.requests_done, client1.words_checked);
    $display("granules read: %0d exact, %0d with two outcomes, %0d unchecked; %0d rate windows checked",
             client0.exact_granules + client1.exact_granules, client0.open_granules + client1.open_granules,
             client0.unchecked_granules + client1.unchecked_granules,
             client0.windows_checked + client1.windows_checked);
    $display("request ready rises at the exact edge: %0d, %0d of them held back by the backlog",
             client0.releases_exact + client1.releases_exact, client0.releases_backlog + client1.releases_backlog);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
