// Four-state reset bench

`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [3:0] NODE = 4'd3;
  localparam logic [7:0] CLEAR_ROWS_ADDRESS = 8'h10;
  localparam real READY_LIMIT_NS = 20000.0;
  localparam real IDLE_NS = 3000.0;

  logic ck_ctl_hi = 1'b0;
  logic ck_ctl_lo = 1'b0;
  logic ck_fab = 1'b0;
  logic ck_ring = 1'b0;
  logic ck_scan = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic l3_req_valid = 1'b0;
  logic l3_req_ready;
  logic [1:0] l3_req_op = '0;
  logic [7:0] l3_req_id = '0;
  logic [41:0] l3_req_addr = '0;
  logic [255:0] l3_req_data = '0;
  logic l3_req_last = 1'b0;
  logic l3_rsp_valid;
  logic l3_rsp_ready = 1'b1;
  logic [1:0] l3_rsp_type;
  logic [7:0] l3_rsp_id;
  logic [41:0] l3_rsp_addr;
  logic [255:0] l3_rsp_data;
  logic l3_rsp_last;
  logic [13:0] dfi_address_p0;
  logic [13:0] dfi_address_p1;
  logic [3:0] dfi_bank_p0;
  logic [3:0] dfi_bank_p1;
  logic dfi_cs_n_p0;
  logic dfi_cs_n_p1;
  logic dfi_ras_n_p0;
  logic dfi_ras_n_p1;
  logic dfi_cas_n_p0;
  logic dfi_cas_n_p1;
  logic dfi_we_n_p0;
  logic dfi_we_n_p1;
  logic dfi_cke_p0;
  logic dfi_cke_p1;
  logic [511:0] dfi_wrdata;
  logic [63:0] dfi_wrdata_mask;
  logic dfi_wrdata_en_p0;
  logic dfi_wrdata_en_p1;
  logic dfi_rddata_en_p0;
  logic dfi_rddata_en_p1;
  logic [511:0] dfi_rddata = '0;
  logic [1:0] dfi_rddata_valid = '0;
  logic dfi_init_start;
  logic dfi_init_complete = 1'b0;
  logic dfi_frequency;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  int errors = 0;

  dcc dut (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .ck_fab (ck_fab),
    .ck_ring (ck_ring),
    .ck_scan (ck_scan),
    .rst_fab_n (rst_fab_n),
    .rst_ctl_n (rst_ctl_n),
    .rst_ring_n (rst_ring_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .l3_req_valid (l3_req_valid),
    .l3_req_ready (l3_req_ready),
    .l3_req_op (l3_req_op),
    .l3_req_id (l3_req_id),
    .l3_req_addr (l3_req_addr),
    .l3_req_data (l3_req_data),
    .l3_req_last (l3_req_last),
    .l3_rsp_valid (l3_rsp_valid),
    .l3_rsp_ready (l3_rsp_ready),
    .l3_rsp_type (l3_rsp_type),
    .l3_rsp_id (l3_rsp_id),
    .l3_rsp_addr (l3_rsp_addr),
    .l3_rsp_data (l3_rsp_data),
    .l3_rsp_last (l3_rsp_last),
    .dfi_address_p0 (dfi_address_p0),
    .dfi_address_p1 (dfi_address_p1),
    .dfi_bank_p0 (dfi_bank_p0),
    .dfi_bank_p1 (dfi_bank_p1),
    .dfi_cs_n_p0 (dfi_cs_n_p0),
    .dfi_cs_n_p1 (dfi_cs_n_p1),
    .dfi_ras_n_p0 (dfi_ras_n_p0),
    .dfi_ras_n_p1 (dfi_ras_n_p1),
    .dfi_cas_n_p0 (dfi_cas_n_p0),
    .dfi_cas_n_p1 (dfi_cas_n_p1),
    .dfi_we_n_p0 (dfi_we_n_p0),
    .dfi_we_n_p1 (dfi_we_n_p1),
    .dfi_cke_p0 (dfi_cke_p0),
    .dfi_cke_p1 (dfi_cke_p1),
    .dfi_wrdata (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_init_start (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency (dfi_frequency),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id (NODE)
  );

  // Drive the clocks
  always #0.588 ck_ctl_hi = !ck_ctl_hi;

  initial begin
    #0.37;
    forever begin
      #1.176 ck_ctl_lo = !ck_ctl_lo;
    end
  end

  always #0.5 ck_fab = !ck_fab;

  always #5 ck_ring = !ck_ring;

  always #5 ck_scan = !ck_scan;

  // Name the checked outputs, one bit each
  localparam int CONTROLS = 30;

  logic [CONTROLS-1:0] controls;
  string control_name [CONTROLS] = '{
    "l3_req_ready", "l3_rsp_valid", "l3_rsp_last", "l3_rsp_type[1]", "l3_rsp_type[0]", "ring_out_valid",
    "dfi_cs_n_p0", "dfi_cs_n_p1", "dfi_ras_n_p0", "dfi_ras_n_p1", "dfi_cas_n_p0", "dfi_cas_n_p1",
    "dfi_we_n_p0", "dfi_we_n_p1", "dfi_cke_p0", "dfi_cke_p1", "dfi_wrdata_en_p0", "dfi_wrdata_en_p1",
    "dfi_rddata_en_p0", "dfi_rddata_en_p1", "dfi_init_start", "dfi_frequency",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };

  assign controls = {
    l3_req_ready, l3_rsp_valid, l3_rsp_last, l3_rsp_type, ring_out_valid,
    dfi_cs_n_p0, dfi_cs_n_p1, dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1,
    dfi_we_n_p0, dfi_we_n_p1, dfi_cke_p0, dfi_cke_p1, dfi_wrdata_en_p0, dfi_wrdata_en_p1,
    dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_init_start, dfi_frequency, scan_out
  };

  // Report each output the first time it is unknown
  bit checking = 0;
  bit reported [CONTROLS];

  task automatic check_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[CONTROLS-1-index] !== 1'b0 && controls[CONTROLS-1-index] !== 1'b1 && !reported[index]) begin
        $display("[%0.3f ns] ERROR %s is %b after reset", $realtime, control_name[index], controls[CONTROLS-1-index]);
        reported[index] = 1;
        errors++;
      end
    end
  endtask

  always @(controls) begin
    if (checking) begin
      check_controls();
    end
  end

  // Answer the initialisation handshake as the PHY
  int handshakes = 0;
  int countdown = 0;

  task automatic phy_cycle();
    if (dfi_init_start === 1'b1 && !dfi_init_complete) begin
      countdown++;
      if (countdown == 12) begin
        dfi_init_complete = 1'b1;
        countdown = 0;
        $display("[%0.3f ns] PHY raises dfi_init_complete at %s", $realtime, dfi_frequency ? "425 MHz" : "850 MHz");
      end
    end
    if (dfi_init_start === 1'b0 && dfi_init_complete) begin
      countdown++;
      if (countdown == 3) begin
        dfi_init_complete = 1'b0;
        countdown = 0;
        handshakes++;
        $display("[%0.3f ns] PHY lowers dfi_init_complete", $realtime);
      end
    end
  endtask

  always @(negedge ck_ctl_hi) begin
    if (dfi_frequency !== 1'b1 && rst_ctl_n) begin
      phy_cycle();
    end
  end

  always @(negedge ck_ctl_lo) begin
    if (dfi_frequency === 1'b1 && rst_ctl_n) begin
      phy_cycle();
    end
  end

  // Count the DRAM commands
  int commands = 0;

  always @(posedge ck_ctl_hi) begin
    if (checking && (dfi_cs_n_p0 === 1'b0 || dfi_cs_n_p1 === 1'b0)) begin
      commands++;
    end
  end

  // Watch the ring for the write acknowledge
  int ring_bytes = 0;
  bit acknowledged = 0;

  always @(posedge ck_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_bytes == 0 && ring_out_data === {2'b00, NODE, 2'b00}) begin
        acknowledged = 1;
      end
      ring_bytes = (ring_bytes + 1) % 4;
    end
  end

  // Send one ring packet
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] packet [4];
    packet = '{{2'b01, NODE, 2'b00}, address, value[7:0], value[15:8]};
    for (int index = 0; index < 4; index++) begin
      @(negedge ck_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ck_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Reset, release and wait for the block to accept requests
  initial begin
    realtime released;
    $display("[%0.3f ns] every reset asserted", $realtime);
    #200;

    // Release the ring first
    // Every output is known from here on, because a domain still in reset holds its outputs at their reset values.
    rst_ring_n = 1'b1;
    released = $realtime;
    checking = 1;
    check_controls();
    $display("[%0.3f ns] rst_ring_n released, checking every control output from now on", $realtime);
    #60;

    // Shorten the tag clear to one row
    ring_write(CLEAR_ROWS_ADDRESS, 16'd1);
    #40;
    if (!acknowledged) begin
      $display("[%0.3f ns] ERROR no write acknowledge on the ring", $realtime);
      errors++;
    end else begin
      $display("[%0.3f ns] ring acknowledged CLEAR_ROWS = 1", $realtime);
    end

    // Release the controller and the fabric side
    rst_ctl_n = 1'b1;
    $display("[%0.3f ns] rst_ctl_n released", $realtime);
    #40;
    rst_fab_n = 1'b1;
    $display("[%0.3f ns] rst_fab_n released", $realtime);

    // Wait for the handshake and the tag clear
    while (l3_req_ready !== 1'b1 && $realtime - released < READY_LIMIT_NS) begin
      #10;
    end
    if (l3_req_ready !== 1'b1) begin
      $display("[%0.3f ns] ERROR l3_req_ready did not rise within %0.0f ns", $realtime, READY_LIMIT_NS);
      errors++;
    end else begin
      $display("[%0.3f ns] l3_req_ready rose, %0d commands so far", $realtime, commands);
    end
    #(IDLE_NS);

    // Judge the run
    if (handshakes == 0) begin
      $display("[%0.3f ns] ERROR no initialisation handshake", $realtime);
      errors++;
    end
    $display("handshakes %0d, DRAM commands %0d, checked %0.0f ns after the first release", handshakes, commands, $realtime - released);
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
