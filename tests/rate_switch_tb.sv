// Rate switch bench for the clock mux

`timescale 1ns/1ps

module rate_switch_tb;

  localparam real HI_HALF_NS = 0.588;
  localparam real MIN_PULSE_NS = 0.588;
  localparam int SWITCHES = 50;
  localparam int RESETS = 5;
  localparam int PHASE_BINS = 8;

  // The low clock runs 3 ps slow in each half period, so that its phase against the high clock sweeps through every bin
  // over the run. A random jitter of up to 10 ps is added to each of its half periods.
  localparam real LO_HALF_NS = 1.179;
  localparam real LO_JITTER_NS = 0.010;

  logic ck_ctl_hi = 1'b0;
  logic ck_ctl_lo = 1'b0;
  logic ck_fab = 1'b0;
  logic ck_ring = 1'b0;
  logic ck_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic sel_lo = 1'b0;
  logic want_lo = 1'b0;
  logic ck_ctl;
  logic ck_fab_root;
  logic ck_ring_root;
  logic mux_hi_active;
  logic mux_lo_active;

  int seed = 1;
  int first_seed = 1;
  int errors = 0;

  dcc_clocks dut (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .ck_fab (ck_fab),
    .ck_ring (ck_ring),
    .ck_scan (ck_scan),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .rst_ctl_n (rst_ctl_n),
    .sel_lo (sel_lo),
    .ck_ctl (ck_ctl),
    .ck_fab_root (ck_fab_root),
    .ck_ring_root (ck_ring_root),
    .mux_hi_active (mux_hi_active),
    .mux_lo_active (mux_lo_active)
  );

  function automatic int random_between(input int low, input int high);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + value % (high - low + 1);
  endfunction

  task automatic error(input string what);
    $display("[%0.3f ns] ERROR %s", $realtime, what);
    errors++;
  endtask

  // Drive the PHY clocks
  initial begin
    #0.3;
    forever begin
      #(HI_HALF_NS) ck_ctl_hi = !ck_ctl_hi;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    #(random_between(0, 2352) / 1000.0);
    forever begin
      #(LO_HALF_NS + random_between(-10, 10) / 1000.0) ck_ctl_lo = !ck_ctl_lo;
    end
  end

  // Drive the other clocks
  always #0.5 ck_fab = !ck_fab;

  always #5 ck_ring = !ck_ring;

  always #5 ck_scan = !ck_scan;

  // Record the PHY clock edges
  realtime hi_edge = 0;
  realtime lo_edge = 0;
  realtime hi_rise = 0;
  realtime lo_rise = 0;

  always @(ck_ctl_hi) begin
    hi_edge = $realtime;
    if (ck_ctl_hi) begin
      hi_rise = $realtime;
    end
  end

  always @(ck_ctl_lo) begin
    lo_edge = $realtime;
    if (ck_ctl_lo) begin
      lo_rise = $realtime;
    end
  end

  // Hold the select in a ck_ctl register, as the bank engine does
  logic [1:0] reset_stages = 2'b11;

  always @(posedge ck_ctl) begin
    reset_stages <= {reset_stages[0], !rst_ctl_n};
    sel_lo <= reset_stages[1] ? 1'b0 : want_lo;
  end

  // Measure every ck_ctl pulse
  bit measuring = 0;
  realtime last_ctl_edge = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int pulses = 0;

  always @(ck_ctl) begin
    if (measuring) begin
      if (ck_ctl !== 1'b0 && ck_ctl !== 1'b1) begin
        error($sformatf("ck_ctl is %b", ck_ctl));
      end else if (ck_ctl === 1'b0) begin
        if ($realtime - last_ctl_edge < shortest_high) begin
          shortest_high = $realtime - last_ctl_edge;
        end
        if ($realtime - last_ctl_edge < MIN_PULSE_NS - 1.0e-6) begin
          error($sformatf("ck_ctl high pulse of %0.3f ns", $realtime - last_ctl_edge));
        end
        pulses++;
      end else begin
        if ($realtime - last_ctl_edge < shortest_low) begin
          shortest_low = $realtime - last_ctl_edge;
        end
        if ($realtime - last_ctl_edge < MIN_PULSE_NS - 1.0e-6) begin
          error($sformatf("ck_ctl low pulse of %0.3f ns", $realtime - last_ctl_edge));
        end
        pulses++;
      end
    end
    last_ctl_edge = $realtime;
  end

  // Check each ck_ctl edge against the input that the status reports
  // The check pauses from each request until the status shows the new input, because the old input passes for a few cycles.
  typedef enum int {FOLLOW_NONE, FOLLOW_HI, FOLLOW_LO} follow_t;

  follow_t following = FOLLOW_NONE;
  int followed_edges = 0;

  always @(ck_ctl) begin
    #0;
    if (following == FOLLOW_HI && hi_edge != $realtime) begin
      error("ck_ctl edge without a ck_ctl_hi edge while the status reports ck_ctl_hi");
    end
    if (following == FOLLOW_LO && lo_edge != $realtime) begin
      error("ck_ctl edge without a ck_ctl_lo edge while the status reports ck_ctl_lo");
    end
    if (following != FOLLOW_NONE) begin
      followed_edges++;
    end
  end

  // Check that at most one input is reported
  always @(posedge ck_ctl) begin
    if (measuring && mux_hi_active && mux_lo_active) begin
      error("both inputs reported active");
    end
  end

  // Wait for the status to report one input
  task automatic wait_status(input bit lo, input real limit_ns);
    realtime start;
    start = $realtime;
    while (lo ? !(mux_lo_active === 1'b1 && mux_hi_active === 1'b0) : !(mux_hi_active === 1'b1 && mux_lo_active === 1'b0)) begin
      #0.1;
      if ($realtime - start > limit_ns) begin
        error($sformatf("status does not report ck_ctl_%s within %0.0f ns", lo ? "lo" : "hi", limit_ns));
        return;
      end
    end
    following = lo ? FOLLOW_LO : FOLLOW_HI;
  endtask

  // Check that ck_ctl follows the reported input
  task automatic check_level(input bit lo);
    repeat (20) begin
      #(random_between(50, 900) / 1000.0);
      #0;
      if ((lo ? lo_edge : hi_edge) != $realtime && ck_ctl !== (lo ? ck_ctl_lo : ck_ctl_hi)) begin
        error($sformatf("ck_ctl is %b and ck_ctl_%s is %b", ck_ctl, lo ? "lo" : "hi", lo ? ck_ctl_lo : ck_ctl_hi));
      end
    end
  endtask

  // Record the phase of the low clock against the high clock
  int phase_count [PHASE_BINS];

  task automatic record_phase();
    real phase;
    int bin;
    phase = lo_rise - hi_rise;
    while (phase < 0) begin
      phase += 2.0 * HI_HALF_NS;
    end
    while (phase >= 2.0 * HI_HALF_NS) begin
      phase -= 2.0 * HI_HALF_NS;
    end
    bin = int'($floor(phase / (2.0 * HI_HALF_NS) * PHASE_BINS));
    if (bin >= PHASE_BINS) begin
      bin = PHASE_BINS - 1;
    end
    phase_count[bin]++;
  endtask

  // Switch the rate
  task automatic switch_to(input bit lo);
    #(random_between(1, 40000) / 1000.0);
    record_phase();
    following = FOLLOW_NONE;
    want_lo = lo;
    wait_status(lo, 200.0);
    check_level(lo);
  endtask

  // Run the switches
  int to_lo = 0;
  int to_hi = 0;

  initial begin
    string phases;
    #50;
    rst_ctl_n = 1'b1;
    wait_status(0, 100.0);
    @(negedge ck_ctl);
    measuring = 1;
    $display("[%0.3f ns] reset released, ck_ctl runs from ck_ctl_hi, seed %0d", $realtime, first_seed);

    for (int round = 0; round < SWITCHES; round++) begin
      switch_to(1);
      to_lo++;
      switch_to(0);
      to_hi++;
      if ((round + 1) % 10 == 0) begin
        $display("[%0.3f ns] %0d switches to ck_ctl_lo and %0d back, %0d pulses, %0d errors", $realtime, to_lo, to_hi, pulses, errors);
      end
    end

    // Reset the controller while on the low clock
    for (int round = 0; round < RESETS; round++) begin
      switch_to(1);
      #(random_between(1, 10000) / 1000.0);
      following = FOLLOW_NONE;
      rst_ctl_n = 1'b0;
      want_lo = 1'b0;
      wait_status(0, 200.0);
      #(random_between(1, 10000) / 1000.0);
      rst_ctl_n = 1'b1;
      check_level(0);
    end
    $display("[%0.3f ns] %0d controller resets on ck_ctl_lo returned to ck_ctl_hi", $realtime, RESETS);

    // Report the phases and pulses
    phases = "";
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      phases = {phases, $sformatf(" %0d", phase_count[bin])};
      if (phase_count[bin] == 0) begin
        error($sformatf("no switch with the ck_ctl_lo phase in bin %0d", bin));
      end
    end
    $display("switch requests in each eighth of the ck_ctl_hi period:%s", phases);
    $display("followed edges %0d, measured pulses %0d", followed_edges, pulses);
    $display("shortest ck_ctl high pulse %0.3f ns, low pulse %0.3f ns, limit %0.3f ns", shortest_high, shortest_low, MIN_PULSE_NS);
    if (to_lo != SWITCHES || to_hi != SWITCHES) begin
      error("switch count");
    end
    if (errors == 0) begin
      $display("RATE SWITCH PASS: %0d switches each way", SWITCHES);
    end else begin
      $display("RATE SWITCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("RATE SWITCH FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
