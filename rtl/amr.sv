`default_nettype none

module amr #(
  parameter int REORDER_DEPTH = 24
) (
  input  logic        clk_acq,
  input  logic        rst_acq_n,

  input  logic        cap_valid,
  input  logic [63:0] cap_data,
  input  logic        cap_trigger,
  input  logic [2:0]  cap_trigger_phase,

  input  logic        rd0_req_valid,
  output logic        rd0_req_ready,
  input  logic [5:0]  rd0_req_segment,
  input  logic [15:0] rd0_req_offset,
  input  logic [12:0] rd0_req_length,
  input  logic [11:0] rd0_req_increment,
  output logic        rd0_valid,
  input  logic        rd0_ready,
  output logic [63:0] rd0_data,
  output logic        rd0_last,

  input  logic        rd1_req_valid,
  output logic        rd1_req_ready,
  input  logic [5:0]  rd1_req_segment,
  input  logic [15:0] rd1_req_offset,
  input  logic [12:0] rd1_req_length,
  input  logic [11:0] rd1_req_increment,
  output logic        rd1_valid,
  input  logic        rd1_ready,
  output logic [63:0] rd1_data,
  output logic        rd1_last,

  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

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
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAG_WIDTH = $clog2(REORDER_DEPTH);

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // resets
  logic acq_rst_n;
  logic cfg_rst_n;

  reset_sync #(
    .LATE_ENTRY  (1'b1)
  ) u_acq_reset (
    .clk         (clk_acq),
    .reset_n_in  (rst_acq_n),
    .test_mode   (test_mode),
    .reset_n_out (acq_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .reset_n_in  (rst_cfg_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_rst_n)
  );

  // configuration registers
  logic        config_start;
  logic        config_stop;
  logic [2:0]  config_segments;
  logic [11:0] config_pre_depth;
  logic [11:0] config_post_depth;
  logic        config_single;
  logic        running;
  logic        done;
  logic [5:0]  segment_index;
  logic [63:0] segment_valid;
  logic        table_request;
  logic [5:0]  table_request_segment;
  logic        table_ack;
  logic [63:0] table_data;

  config_regs u_config_regs (
    .clk                   (clk_cfg),
    .rst_n                 (cfg_rst_n),
    .scan_en               (scan_en),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .acq_reset_n_raw       (rst_acq_n),
    .config_start          (config_start),
    .config_stop           (config_stop),
    .config_segments       (config_segments),
    .config_pre_depth      (config_pre_depth),
    .config_post_depth     (config_post_depth),
    .config_single         (config_single),
    .status_running        (running),
    .status_done           (done),
    .status_segment_index  (segment_index),
    .segment_valid         (segment_valid),
    .table_request         (table_request),
    .table_request_segment (table_request_segment),
    .table_ack             (table_ack),
    .table_data            (table_data)
  );

  // capture and ring control
  logic        in_valid;
  logic        in_trigger;
  logic [2:0]  in_trigger_phase;
  logic        in_write;
  logic [11:0] in_address;
  logic [63:0] write_data;
  logic [2:0]  segment_log2;
  logic        table_write;
  logic [5:0]  table_write_segment;
  logic [63:0] table_write_entry;

  capture_writer u_capture_writer (
    .clk               (clk_acq),
    .rst_n             (acq_rst_n),
    .scan_en           (scan_en),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .cap_trigger       (cap_trigger),
    .cap_trigger_phase (cap_trigger_phase),
    .in_write          (in_write),
    .in_address        (in_address),
    .in_valid          (in_valid),
    .in_data           (),
    .in_trigger        (in_trigger),
    .in_trigger_phase  (in_trigger_phase),
    .write_valid       (),
    .write_address     (),
    .write_data        (write_data)
  );

  ring_control u_ring_control (
    .clk                 (clk_acq),
    .rst_n               (acq_rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_trigger          (in_trigger),
    .in_trigger_phase    (in_trigger_phase),
    .config_start        (config_start),
    .config_stop         (config_stop),
    .config_segments     (config_segments),
    .config_pre_depth    (config_pre_depth),
    .config_post_depth   (config_post_depth),
    .config_single       (config_single),
    .in_write            (in_write),
    .in_address          (in_address),
    .segment_log2        (segment_log2),
    .table_write         (table_write),
    .table_write_segment (table_write_segment),
    .table_write_entry   (table_write_entry),
    .segment_valid       (segment_valid),
    .running             (running),
    .done                (done),
    .segment_index       (segment_index)
  );

  // segment table
  logic [1:0]      lookup_request;
  logic [1:0][5:0] lookup_segment;
  logic [1:0]      lookup_grant;
  logic [1:0]      result_valid;
  logic            result_flag;
  logic [5:0]      result_segment;
  logic [2:0]      result_log2;
  logic [63:0]     result_entry;

  segment_table u_segment_table (
    .clk                   (clk_acq),
    .rst_n                 (acq_rst_n),
    .scan_en               (scan_en),
    .segment_log2          (segment_log2),
    .segment_valid         (segment_valid),
    .table_write           (table_write),
    .table_write_segment   (table_write_segment),
    .table_write_entry     (table_write_entry),
    .lookup_request        (lookup_request),
    .lookup_segment        (lookup_segment),
    .lookup_grant          (lookup_grant),
    .result_valid          (result_valid),
    .result_flag           (result_flag),
    .result_segment        (result_segment),
    .result_log2           (result_log2),
    .result_entry          (result_entry),
    .table_request         (table_request),
    .table_request_segment (table_request_segment),
    .table_ack             (table_ack),
    .table_data            (table_data)
  );

  // read clients
  logic [1:0]                request_valid;
  logic [1:0]                request_ready;
  logic [1:0][5:0]           request_segment;
  logic [1:0][15:0]          request_offset;
  logic [1:0][12:0]          request_length;
  logic [1:0][11:0]          request_increment;
  logic [1:0]                out_valid;
  logic [1:0]                out_ready;
  logic [1:0][63:0]          out_data;
  logic [1:0]                out_last;

  assign request_valid     = {rd1_req_valid, rd0_req_valid};
  assign request_segment   = {rd1_req_segment, rd0_req_segment};
  assign request_offset    = {rd1_req_offset, rd0_req_offset};
  assign request_length    = {rd1_req_length, rd0_req_length};
  assign request_increment = {rd1_req_increment, rd0_req_increment};
  assign out_ready         = {rd1_ready, rd0_ready};

  assign rd0_req_ready = request_ready[0];
  assign rd0_valid     = out_valid[0];
  assign rd0_data      = out_data[0];
  assign rd0_last      = out_last[0];
  assign rd1_req_ready = request_ready[1];
  assign rd1_valid     = out_valid[1];
  assign rd1_data      = out_data[1];
  assign rd1_last      = out_last[1];

  logic [1:0]                entry_available;
  logic [1:0]                pair_available;
  logic [1:0]                backlog_low;
  logic [1:0][TAG_WIDTH-1:0] alloc_tag;
  logic [1:0][TAG_WIDTH-1:0] pair_tag;
  logic [1:0]                alloc_valid;
  logic [1:0]                alloc_pair;
  logic [1:0]                alloc_first;
  logic [1:0]                alloc_last;
  logic [1:0]                pair_last;
  logic [1:0][2:0]           alloc_phase;
  logic [1:0]                zero_request;
  logic [1:0]                request_taken;
  logic [1:0][12:0]          request_words;
  logic [1:0]                zero_take;
  logic [1:0]                zero_done;
  logic [1:0][1:0]           offer_valid;
  logic [1:0][1:0][11:0]     offer_address;
  logic [1:0][1:0]                offer_lane;
  logic [1:0]                     offer_urgent;
  logic [1:0]                     offer_dual;
  logic [1:0]                     offer_lead;
  logic [1:0]                     stream_room;
  logic [1:0][1:0]                grant;
  logic [1:0][1:0]                return_valid;
  logic [1:0][1:0][TAG_WIDTH-1:0] return_tag;
  logic [1:0][1:0]                return_bypass;
  logic [1:0][63:0]               bypass_data;
  logic [1:0][1:0][63:0]          return_data;

  for (genvar client = 0; client < 2; client++) begin : g_client
    request_splitter #(
      .TAG_WIDTH (TAG_WIDTH),
      .TAG_LANES (REORDER_DEPTH % 2 == 0)
    ) u_splitter (
      .clk               (clk_acq),
      .rst_n             (acq_rst_n),
      .scan_en           (scan_en),
      .request_valid     (request_valid[client]),
      .request_ready     (request_ready[client]),
      .request_segment   (request_segment[client]),
      .request_offset    (request_offset[client]),
      .request_length    (request_length[client]),
      .request_increment (request_increment[client]),
      .lookup_request    (lookup_request[client]),
      .lookup_segment    (lookup_segment[client]),
      .lookup_grant      (lookup_grant[client]),
      .result_valid      (result_valid[client]),
      .result_flag       (result_flag),
      .result_segment    (result_segment),
      .result_log2       (result_log2),
      .result_trigger    (result_entry[11:0]),
      .result_phase      (result_entry[14:12]),
      .entry_available   (entry_available[client]),
      .pair_available    (pair_available[client]),
      .stream_room       (stream_room[client]),
      .backlog_low       (backlog_low[client]),
      .request_taken     (request_taken[client]),
      .request_words     (request_words[client]),
      .alloc_tag         (alloc_tag[client]),
      .pair_tag          (pair_tag[client]),
      .alloc_valid       (alloc_valid[client]),
      .alloc_pair        (alloc_pair[client]),
      .alloc_first       (alloc_first[client]),
      .alloc_last        (alloc_last[client]),
      .pair_last         (pair_last[client]),
      .alloc_phase       (alloc_phase[client]),
      .zero_request      (zero_request[client]),
      .zero_take         (zero_take[client]),
      .zero_done         (zero_done[client]),
      .offer_valid       (offer_valid[client]),
      .offer_address     (offer_address[client]),
      .offer_lane        (offer_lane[client]),
      .offer_urgent      (offer_urgent[client]),
      .offer_dual        (offer_dual[client]),
      .offer_lead        (offer_lead[client]),
      .grant             (grant[client]),
      .in_write          (in_write),
      .in_address        (in_address),
      .write_data        (write_data),
      .return_valid      (return_valid[client]),
      .return_tag        (return_tag[client]),
      .return_bypass     (return_bypass[client]),
      .bypass_data       (bypass_data[client])
    );

    reorder_merger #(
      .DEPTH     (REORDER_DEPTH),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_merger (
      .clk             (clk_acq),
      .rst_n           (acq_rst_n),
      .scan_en         (scan_en),
      .alloc_valid     (alloc_valid[client]),
      .alloc_pair      (alloc_pair[client]),
      .alloc_first     (alloc_first[client]),
      .alloc_last      (alloc_last[client]),
      .pair_last       (pair_last[client]),
      .alloc_phase     (alloc_phase[client]),
      .alloc_tag       (alloc_tag[client]),
      .pair_tag        (pair_tag[client]),
      .entry_available (entry_available[client]),
      .pair_available  (pair_available[client]),
      .stream_room     (stream_room[client]),
      .backlog_low     (backlog_low[client]),
      .request_taken   (request_taken[client]),
      .request_words   (request_words[client]),
      .zero_request    (zero_request[client]),
      .zero_take       (zero_take[client]),
      .zero_done       (zero_done[client]),
      .return_valid    (return_valid[client]),
      .return_tag      (return_tag[client]),
      .return_data     (return_data[client]),
      .out_valid       (out_valid[client]),
      .out_ready       (out_ready[client]),
      .out_data        (out_data[client]),
      .out_last        (out_last[client])
    );
  end

  // banks
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0]       bank_read;
  logic [7:0][8:0]  bank_address;
  logic [7:0]            bank_client;
  logic [7:0]            bank_lane;
  logic [7:0][63:0]      bank_data;
  logic [7:0][1:0][1:0]  bank_valid;

  bank_arbiter u_bank_arbiter (
    .clk           (clk_acq),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
    .in_write      (in_write),
    .in_address    (in_address),
    .offer_valid   (offer_valid),
    .offer_address (offer_address),
    .offer_lane    (offer_lane),
    .offer_urgent  (offer_urgent),
    .offer_dual    (offer_dual),
    .offer_lead    (offer_lead),
    .request_start (request_taken),
    .grant         (grant),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_read     (bank_read),
    .bank_address  (bank_address),
    .bank_client   (bank_client),
    .bank_lane     (bank_lane)
  );

  sample_bank u_bank_0 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[0]),
    .bank_write   (bank_write[0]),
    .bank_read    (bank_read[0]),
    .bank_address (bank_address[0]),
    .bank_client  (bank_client[0]),
    .bank_lane    (bank_lane[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0]),
    .read_valid   (bank_valid[0])
  );

  sample_bank u_bank_1 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[1]),
    .bank_write   (bank_write[1]),
    .bank_read    (bank_read[1]),
    .bank_address (bank_address[1]),
    .bank_client  (bank_client[1]),
    .bank_lane    (bank_lane[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1]),
    .read_valid   (bank_valid[1])
  );

  sample_bank u_bank_2 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[2]),
    .bank_write   (bank_write[2]),
    .bank_read    (bank_read[2]),
    .bank_address (bank_address[2]),
    .bank_client  (bank_client[2]),
    .bank_lane    (bank_lane[2]),
    .write_data   (write_data),
    .read_data    (bank_data[2]),
    .read_valid   (bank_valid[2])
  );

  sample_bank u_bank_3 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[3]),
    .bank_write   (bank_write[3]),
    .bank_read    (bank_read[3]),
    .bank_address (bank_address[3]),
    .bank_client  (bank_client[3]),
    .bank_lane    (bank_lane[3]),
    .write_data   (write_data),
    .read_data    (bank_data[3]),
    .read_valid   (bank_valid[3])
  );

  sample_bank u_bank_4 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[4]),
    .bank_write   (bank_write[4]),
    .bank_read    (bank_read[4]),
    .bank_address (bank_address[4]),
    .bank_client  (bank_client[4]),
    .bank_lane    (bank_lane[4]),
    .write_data   (write_data),
    .read_data    (bank_data[4]),
    .read_valid   (bank_valid[4])
  );

  sample_bank u_bank_5 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[5]),
    .bank_write   (bank_write[5]),
    .bank_read    (bank_read[5]),
    .bank_address (bank_address[5]),
    .bank_client  (bank_client[5]),
    .bank_lane    (bank_lane[5]),
    .write_data   (write_data),
    .read_data    (bank_data[5]),
    .read_valid   (bank_valid[5])
  );

  sample_bank u_bank_6 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[6]),
    .bank_write   (bank_write[6]),
    .bank_read    (bank_read[6]),
    .bank_address (bank_address[6]),
    .bank_client  (bank_client[6]),
    .bank_lane    (bank_lane[6]),
    .write_data   (write_data),
    .read_data    (bank_data[6]),
    .read_valid   (bank_valid[6])
  );

  sample_bank u_bank_7 (
    .clk          (clk_acq),
    .rst_n        (acq_rst_n),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable[7]),
    .bank_write   (bank_write[7]),
    .bank_read    (bank_read[7]),
    .bank_address (bank_address[7]),
    .bank_client  (bank_client[7]),
    .bank_lane    (bank_lane[7]),
    .write_data   (write_data),
    .read_data    (bank_data[7]),
    .read_valid   (bank_valid[7])
  );

  return_crossbar u_return_crossbar (
    .bank_data     (bank_data),
    .bank_valid    (bank_valid),
    .bypass_select (return_bypass),
    .bypass_data   (bypass_data),
    .client_data   (return_data)
  );

endmodule

`default_nettype wire
