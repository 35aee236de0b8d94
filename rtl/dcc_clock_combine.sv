// Controller clock combiner

module dcc_clock_combine (
  input  logic gclk_hi,
  input  logic gclk_lo,
  input  logic ck_scan,
  input  logic test_mode,
  output logic clk
);

  logic gclk_scan;

  // Pass the scan clock in test mode
  AND2x2_ASAP7_75t_SL u_scan_and (
    .A (ck_scan),
    .B (test_mode),
    .Y (gclk_scan)
  );

  // Combine the gated clocks
  // At most one input toggles at a time, so the OR3 is the whole mux.
  OR3x2_ASAP7_75t_SL u_or (
    .A (gclk_hi),
    .B (gclk_lo),
    .C (gclk_scan),
    .Y (clk)
  );

endmodule
