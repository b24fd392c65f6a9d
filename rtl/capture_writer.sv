`default_nettype none

module capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cap_valid,
  input  logic [63:0] cap_data,
  input  logic        cap_trigger,
  input  logic [2:0]  cap_trigger_phase,

  input  logic        in_write,
  input  logic [11:0] in_address,

  output logic        in_valid,
  output logic [63:0] in_data,
  output logic        in_trigger,
  output logic [2:0]  in_trigger_phase,

  output logic        write_valid,
  output logic [11:0] write_address,
  output logic [63:0] write_data
);

  logic input_clock;
  logic write_clock;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_trigger <= 1'b0;
    end else begin
      in_valid   <= cap_valid;
      in_trigger <= cap_trigger;
    end
  end

  // the data half loads only with cap_valid, and its users qualify it with in_write
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cap_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_data          <= cap_data;
    in_trigger_phase <= cap_trigger_phase;
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_write;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_write),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= in_address;
    write_data    <= in_data;
  end

endmodule

`default_nettype wire
