`default_nettype none

module segment_table (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [2:0]     segment_log2,
  input  logic [63:0]    segment_valid,

  input  logic           table_write,
  input  logic [5:0]     table_write_segment,
  input  logic [63:0]    table_write_entry,

  input  logic [1:0]     lookup_request,
  input  logic [1:0][5:0] lookup_segment,
  output logic [1:0]     lookup_grant,

  output logic [1:0]     result_valid,
  output logic           result_flag,
  output logic [5:0]     result_segment,
  output logic [2:0]     result_log2,
  output logic [63:0]    result_entry,

  input  logic           table_request,
  input  logic [5:0]     table_request_segment,
  output logic           table_ack,
  output logic [63:0]    table_data
);

  // port order: ring control write, splitters by rotating priority, AXI readback
  logic       lookup_priority;
  logic       axi_busy;
  logic       axi_issue;
  logic       read_issue;
  logic [5:0] segment_mask;
  logic [5:0] next_address;

  assign segment_mask = ~(6'b111111 << segment_log2);

  always_comb begin
    lookup_grant = 2'b00;
    if (!table_write) begin
      if (lookup_request[lookup_priority]) begin
        lookup_grant[lookup_priority] = 1'b1;
      end else begin
        lookup_grant[~lookup_priority] = lookup_request[~lookup_priority];
      end
    end
  end

  assign axi_issue  = ~table_write & (lookup_request == 2'b00) & table_request & ~table_ack & ~axi_busy;
  assign read_issue = lookup_grant[0] | lookup_grant[1] | axi_issue;

  always_comb begin
    if (table_write) begin
      next_address = table_write_segment;
    end else if (lookup_grant[0]) begin
      next_address = lookup_segment[0] & segment_mask;
    end else if (lookup_grant[1]) begin
      next_address = lookup_segment[1] & segment_mask;
    end else begin
      next_address = table_request_segment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_priority <= 1'b0;
    end else if (lookup_grant[lookup_priority]) begin
      lookup_priority <= ~lookup_priority;
    end
  end

  // command registers
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_address;
  logic [63:0] macro_data_in;
  logic [63:0] macro_data_out;
  logic        address_clock;
  logic        data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= table_write | read_issue;
      macro_write  <= table_write;
      macro_read   <= read_issue;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (table_write | read_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    macro_address <= next_address;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    macro_data_in <= table_write_entry;
  end

  sram_64x64 u_sram (
    .clk      (clk),
    .enable   (macro_enable),
    .write    (macro_write),
    .read     (macro_read),
    .address  (macro_address),
    .data_in  (macro_data_in),
    .data_out (macro_data_out)
  );

  // the valid flag is sampled with the read command. a table write owns the port at the edge after its
  // flag is set, so a lookup that sees the flag set reads the new entry.
  logic [2:0] command_owner;
  logic       command_flag;
  logic [2:0] command_log2;
  logic [2:0] access_owner;
  logic       access_flag;
  logic [2:0] access_log2;
  logic [5:0] access_segment;
  logic [2:0] result_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_owner <= 3'b000;
      access_owner  <= 3'b000;
      result_owner  <= 3'b000;
    end else begin
      command_owner <= {axi_issue, lookup_grant};
      access_owner  <= command_owner;
      result_owner  <= access_owner;
    end
  end

  always_ff @(posedge clk) begin
    command_flag   <= segment_valid[next_address];
    command_log2   <= segment_log2;
    access_flag    <= command_flag;
    access_log2    <= command_log2;
    access_segment <= macro_address;
  end

  // entry register at the macro pins
  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (access_owner != 3'b000),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    result_entry   <= macro_data_out;
    result_flag    <= access_flag;
    result_segment <= access_segment;
    result_log2    <= access_log2;
  end

  assign result_valid = result_owner[1:0];

  // readback toward clk_cfg
  logic readback_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_busy <= 1'b0;
    end else if (axi_issue) begin
      axi_busy <= 1'b1;
    end else if (result_owner[2]) begin
      axi_busy <= 1'b0;
    end
  end

  // table_ack launches into clk_cfg, so it is cleared by rst_n as data and never asynchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack <= 1'b0;
    end else if (result_owner[2]) begin
      table_ack <= 1'b1;
    end else if (!table_request) begin
      table_ack <= 1'b0;
    end
  end

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (result_owner[2]),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    table_data <= result_entry & {64{result_flag}};
  end

endmodule

`default_nettype wire
