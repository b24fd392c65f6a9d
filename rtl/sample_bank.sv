`default_nettype none

module sample_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bank_enable,
  input  logic        bank_write,
  input  logic        bank_read,
  input  logic [8:0]  bank_address,
  input  logic        bank_client,
  input  logic        bank_lane,
  input  logic [63:0] write_data,

  output logic [63:0]     read_data,
  output logic [1:0][1:0] read_valid
);

  logic [63:0] macro_data;

  sram_512x64 u_sram (
    .clk      (clk),
    .enable   (bank_enable),
    .write    (bank_write),
    .read     (bank_read),
    .address  (bank_address),
    .data_in  (write_data),
    .data_out (macro_data)
  );

  // read in progress
  logic read_pending;
  logic read_client;
  logic read_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_client  <= 1'b0;
      read_lane    <= 1'b0;
      read_valid   <= '0;
    end else begin
      read_pending <= bank_enable & bank_read;
      read_client  <= bank_client;
      read_lane    <= bank_lane;
      read_valid[0][0] <= read_pending & ~read_client & ~read_lane;
      read_valid[0][1] <= read_pending & ~read_client & read_lane;
      read_valid[1][0] <= read_pending & read_client & ~read_lane;
      read_valid[1][1] <= read_pending & read_client & read_lane;
    end
  end

  // output register
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // A_DOUT settles up to 6.7 ns after the edge at the slow corner, so no logic may sit in front of this register
  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
  end

endmodule

`default_nettype wire
