`default_nettype none

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;

  // both edges of the pin are sampled, so the domain reset is launched by a clock edge and its
  // assertion is timed as recovery and removal like the release
  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  // pin drives the reset directly in test mode so scan can control it
  assign reset_n_out = test_mode ? reset_n_in : stage_2;

endmodule

`default_nettype wire
