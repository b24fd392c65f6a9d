`timescale 1ns/1ps

module xcheck_tb;

  localparam real AcqPeriod = 8.5106;
  localparam int ResetCycles = 12;
  localparam int Timeout = 200;

  logic clk_acq;
  logic clk_cfg;
  logic rst_acq_n;
  logic rst_cfg_n;

  logic        cap_valid;
  logic [63:0] cap_data;
  logic        cap_trigger;
  logic [2:0]  cap_trigger_phase;

  logic [1:0]  req_valid;
  wire  [1:0]  req_ready;
  logic [5:0]  req_segment   [2];
  logic [15:0] req_offset    [2];
  logic [12:0] req_length    [2];
  logic [11:0] req_increment [2];
  wire  [1:0]  out_valid;
  logic [1:0]  out_ready;
  wire  [63:0] out_data [2];
  wire  [1:0]  out_last;

  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  wire  [7:0]  scan_out;

  amr dut (
    .clk_acq           (clk_acq),
    .rst_acq_n         (rst_acq_n),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .cap_trigger       (cap_trigger),
    .cap_trigger_phase (cap_trigger_phase),
    .rd0_req_valid     (req_valid[0]),
    .rd0_req_ready     (req_ready[0]),
    .rd0_req_segment   (req_segment[0]),
    .rd0_req_offset    (req_offset[0]),
    .rd0_req_length    (req_length[0]),
    .rd0_req_increment (req_increment[0]),
    .rd0_valid         (out_valid[0]),
    .rd0_ready         (out_ready[0]),
    .rd0_data          (out_data[0]),
    .rd0_last          (out_last[0]),
    .rd1_req_valid     (req_valid[1]),
    .rd1_req_ready     (req_ready[1]),
    .rd1_req_segment   (req_segment[1]),
    .rd1_req_offset    (req_offset[1]),
    .rd1_req_length    (req_length[1]),
    .rd1_req_increment (req_increment[1]),
    .rd1_valid         (out_valid[1]),
    .rd1_ready         (out_ready[1]),
    .rd1_data          (out_data[1]),
    .rd1_last          (out_last[1]),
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
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // clocks, clk_cfg rising with every second clk_acq edge
  initial begin
    clk_acq = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(AcqPeriod / 2.0);
      clk_acq = 1'b1;
      clk_cfg = ~clk_cfg;
      #(AcqPeriod / 2.0);
      clk_acq = 1'b0;
    end
  end

  int seed = 1;
  int cycle = 0;
  int released;
  bit checking = 0;
  bit failed = 0;

  always @(posedge clk_acq) cycle <= cycle + 1;

  // unknown control outputs, counted from the first clk_acq edge after release
  localparam int Watched = 13;
  int unknown_count [Watched];
  int first_unknown [Watched];

  function automatic string watched_name(int index);
    case (index)
      0: return "rd0_req_ready";
      1: return "rd1_req_ready";
      2: return "rd0_valid";
      3: return "rd1_valid";
      4: return "rd0_last";
      5: return "rd1_last";
      6: return "axi_awready";
      7: return "axi_wready";
      8: return "axi_bvalid";
      9: return "axi_arready";
      10: return "axi_rvalid";
      11: return "axi_bresp";
      default: return "axi_rresp";
    endcase
  endfunction

  task automatic look(int index, logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) first_unknown[index] = cycle - released + 1;
      unknown_count[index]++;
    end
  endtask

  always @(clk_acq) begin
    if (checking) begin
      look(0, {1'b0, req_ready[0]});
      look(1, {1'b0, req_ready[1]});
      look(2, {1'b0, out_valid[0]});
      look(3, {1'b0, out_valid[1]});
      look(4, {1'b0, out_last[0]});
      look(5, {1'b0, out_last[1]});
      look(6, {1'b0, axi_awready});
      look(7, {1'b0, axi_wready});
      look(8, {1'b0, axi_bvalid});
      look(9, {1'b0, axi_arready});
      look(10, {1'b0, axi_rvalid});
      look(11, axi_bresp);
      look(12, axi_rresp);
    end
  end

  // traffic seen, so that a quiet run cannot pass
  int words [2];
  int lasts [2];
  int accepted [2];
  int reads = 0;
  int writes = 0;
  logic [31:0] valid_flags = '0;

  always @(posedge clk_acq) begin
    for (int client = 0; client < 2; client++) begin
      if (out_valid[client] === 1'b1 && out_ready[client] === 1'b1) begin
        words[client]++;
        if (out_last[client] === 1'b1) lasts[client]++;
      end
      if (req_valid[client] === 1'b1 && req_ready[client] === 1'b1) accepted[client]++;
    end
  end

  always @(posedge clk_cfg) begin
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) reads++;
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) writes++;
  end

  task automatic give_up(string what);
    $display("FAIL timeout: %s after %0d cycles", what, Timeout);
    failed = 1;
  endtask

  // Inputs change at the falling edge of clk_acq. Ready inputs toggle at random throughout.
  always @(negedge clk_acq) begin
    out_ready = $random(seed);
    axi_bready = $random(seed);
    axi_rready = $random(seed);
  end

  // capture with data unknown, and trigger fields unknown where cap_valid is low
  bit capturing = 0;
  always @(negedge clk_acq) begin
    cap_data = 'x;
    if (capturing && ($random(seed) & 7) != 0) begin
      cap_valid = 1'b1;
      cap_trigger = ($random(seed) & 15) == 0;
      cap_trigger_phase = cap_trigger ? 3'($random(seed)) : 3'bx;
    end else begin
      cap_valid = 1'b0;
      cap_trigger = 1'bx;
      cap_trigger_phase = 3'bx;
    end
  end

  task automatic request(int client, int segment, int offset, int length, int increment);
    int waited = 0;
    @(negedge clk_acq);
    req_valid[client] = 1'b1;
    req_segment[client] = segment;
    req_offset[client] = offset;
    req_length[client] = length;
    req_increment[client] = increment;
    do begin
      @(posedge clk_acq);
      waited++;
    end while (req_ready[client] !== 1'b1 && waited < Timeout);
    if (waited == Timeout) give_up($sformatf("rd%0d request to segment %0d", client, segment));
    @(negedge clk_acq);
    req_valid[client] = 1'b0;
    req_segment[client] = 'x;
    req_offset[client] = 'x;
    req_length[client] = 'x;
    req_increment[client] = 'x;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge clk_acq);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < Timeout);
    @(negedge clk_acq);
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(axi_bvalid === 1'b1 && axi_bready === 1'b1) && waited < Timeout);
    if (waited >= Timeout) give_up($sformatf("AXI write to 0x%03x", address));
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    @(negedge clk_acq);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (axi_arready !== 1'b1 && waited < Timeout);
    @(negedge clk_acq);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1) && waited < Timeout);
    if (waited >= Timeout) give_up($sformatf("AXI read of 0x%03x", address));
    if (address == 12'h018) valid_flags = axi_rdata;
  endtask

  task automatic client_traffic(int client);
    for (int index = 0; index < 8; index++) begin
      request(client, $random(seed) & 63, $random(seed), 1 + ($random(seed) & 31), $random(seed) & 15);
      repeat ($random(seed) & 7) @(negedge clk_acq);
    end
  endtask

  // Both resets are held for their minimum length, from a state in which every register is unknown.
  initial begin
    rst_acq_n = 1'b1;
    rst_cfg_n = 1'b1;
    req_valid = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    for (int client = 0; client < 2; client++) begin
      req_segment[client] = 'x;
      req_offset[client] = 'x;
      req_length[client] = 'x;
      req_increment[client] = 'x;
    end
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;

    repeat (3) @(negedge clk_acq);
    rst_acq_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (ResetCycles) @(posedge clk_acq);
    @(negedge clk_acq);
    rst_acq_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1;
    capturing = 1;
    released = cycle;
    $display("xcheck: resets released after cycle %0d", released);

    // requests to unwritten segments and a table read, all offered from the first cycle
    fork
      request(0, 0, 0, 4, 1);
      request(1, 45, -3, 2, 1);
      axi_read(12'h400);
    join
    fork
      axi_read(12'h010);
      axi_read(12'h018);
    join

    // four segments of 13 granules, then a request straight after the start
    axi_write(12'h004, 2);
    axi_write(12'h008, 4);
    axi_write(12'h00c, 8);
    axi_write(12'h000, 1);
    fork
      request(0, 1, 5, 3, 1);
      request(1, 0, 0, 1, 0);
    join

    // mixed traffic once records have been written
    repeat (150) @(negedge clk_acq);
    fork
      client_traffic(0);
      client_traffic(1);
      begin
        for (int segment = 0; segment < 4; segment++) begin
          axi_read(12'h400 + 8 * segment);
          axi_read(12'h404 + 8 * segment);
        end
        axi_read(12'h018);
        axi_read(12'h010);
      end
    join
    repeat (100) @(negedge clk_acq);

    $display("xcheck: rd0 %0d requests %0d words %0d last, rd1 %0d requests %0d words %0d last, %0d AXI reads, %0d writes, VALID_LO %08x",
             accepted[0], words[0], lasts[0], accepted[1], words[1], lasts[1], reads, writes, valid_flags);
    if (lasts[0] != accepted[0] || lasts[1] != accepted[1] || accepted[0] < 10 || accepted[1] < 10 || valid_flags[3:0] != 4'hf) begin
      $display("FAIL traffic: requests, last words or segment records are missing");
      failed = 1;
    end
    for (int index = 0; index < Watched; index++) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s unknown at %0d clock edges, first at clk_acq edge %0d after release", watched_name(index), unknown_count[index],
                 first_unknown[index]);
        failed = 1;
      end
    end
    if (!failed) $display("PASS xcheck: %0d control outputs known for %0d cycles after release", Watched, cycle - released);
    $finish;
  end

endmodule
