`default_nettype none

module reset_sync #(
  // LATE_ENTRY holds the domain out of reset for three more edges on assertion. The clk_acq side
  // takes it, so that the clk_cfg side's view of that reset, two clk_cfg stages on the same pin, is in
  // force no later than the edge at which the clk_acq side enters reset, even where the two first
  // stages resolve a fall at a shared edge differently.
  parameter bit LATE_ENTRY = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;
  logic reset_n_synced;

  // both edges of the pin are sampled, so the domain reset is launched by a clock edge and its
  // assertion is timed as recovery and removal like the release
  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  if (LATE_ENTRY) begin : g_late_entry
    // the output register asserts only once stage_2 to stage_4 are low, so the reset enters three
    // edges after stage_2 does and leaves one edge after it
    logic stage_3;
    logic stage_4;
    logic stage_out;

    always_ff @(posedge clk) begin
      stage_3   <= stage_2;
      stage_4   <= stage_3;
      stage_out <= stage_2 | stage_3 | stage_4;
    end

    assign reset_n_synced = stage_out;
  end else begin : g_entry
    assign reset_n_synced = stage_2;
  end

  // pin drives the reset directly in test mode so scan can control it
  assign reset_n_out = test_mode ? reset_n_in : reset_n_synced;

endmodule

`default_nettype wire
