// Clock muxes

module dcc_clocks (
  input  logic ck_ctl_hi,
  input  logic ck_ctl_lo,
  input  logic ck_fab,
  input  logic ck_ring,
  input  logic ck_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_ctl_n,
  input  logic sel_lo,
  output logic ck_ctl,
  output logic ck_fab_root,
  output logic ck_ring_root,
  output logic mux_hi_active,
  output logic mux_lo_active
);

  logic rst_hi;
  logic rst_lo;
  logic request_hi;
  logic request_lo;
  logic sync_hi;
  logic sync_lo;
  logic enable_hi;
  logic enable_lo;
  logic gclk_hi;
  logic gclk_lo;

  // Reset the enable flops on their own clocks
  dcc_reset_sync u_rst_hi (
    .clk (ck_ctl_hi),
    .test_mode (test_mode),
    .rst_n_in (rst_ctl_n),
    .rst_out (rst_hi)
  );

  dcc_reset_sync u_rst_lo (
    .clk (ck_ctl_lo),
    .test_mode (test_mode),
    .rst_n_in (rst_ctl_n),
    .rst_out (rst_lo)
  );

  // Request each input once the other is off
  // A reset requests ck_ctl_hi whatever sel_lo holds, so that ck_ctl keeps running and the controller's own reset synchroniser sees the reset.
  assign request_hi = !(sel_lo && !rst_hi) && !enable_lo && !test_mode;
  assign request_lo = sel_lo && !enable_hi && !test_mode;

  // Synchronise the ck_ctl_hi enable on falling edges
  // These two flops take their reset through the request.
  always_ff @(negedge ck_ctl_hi) begin
    sync_hi <= request_hi;
    enable_hi <= sync_hi;
  end

  // Synchronise the ck_ctl_lo enable on falling edges
  always_ff @(negedge ck_ctl_lo) begin
    if (rst_lo) begin
      sync_lo <= 1'b0;
      enable_lo <= 1'b0;
    end else begin
      sync_lo <= request_lo;
      enable_lo <= sync_lo;
    end
  end

  // Gate each PHY clock
  // The test enables stay low, because scan_en is high in shift and would open both PHY clocks onto ck_ctl.
  dcc_clock_gate u_gate_hi (
    .clk (ck_ctl_hi),
    .en (enable_hi),
    .test_en (1'b0),
    .gclk (gclk_hi)
  );

  dcc_clock_gate u_gate_lo (
    .clk (ck_ctl_lo),
    .en (enable_lo),
    .test_en (1'b0),
    .gclk (gclk_lo)
  );

  // Combine the gated clocks and the scan clock
  dcc_clock_combine u_combine (
    .gclk_hi (gclk_hi),
    .gclk_lo (gclk_lo),
    .ck_scan (ck_scan),
    .test_mode (test_mode),
    .clk (ck_ctl)
  );

  // Report the enabled input in ck_ctl
  // The status follows its source levels within two cycles, so its synchroniser needs no reset.
  dcc_sync #(
    .WIDTH (2)
  ) u_active_sync (
    .clk (ck_ctl),
    .rst (1'b0),
    .d ({enable_lo, enable_hi}),
    .q ({mux_lo_active, mux_hi_active})
  );

  // Select the scan clock for the fabric and ring roots
  dcc_clock_mux u_fab_mux (
    .clk0 (ck_fab),
    .clk1 (ck_scan),
    .sel (test_mode),
    .clk (ck_fab_root)
  );

  dcc_clock_mux u_ring_mux (
    .clk0 (ck_ring),
    .clk1 (ck_scan),
    .sel (test_mode),
    .clk (ck_ring_root)
  );

endmodule
