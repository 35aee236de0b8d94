// Reset synchroniser

module dcc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_out
);

  // Both stages load the port every cycle, so they need no reset of their own.
  logic first_stage;
  logic second_stage;

  // Synchronise assertion and release
  always_ff @(posedge clk) begin
    first_stage <= !rst_n_in;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  // The port drives the reset directly in test mode, so the tester controls it in every shift and capture cycle.
  assign rst_out = test_mode ? !rst_n_in : second_stage;

endmodule
