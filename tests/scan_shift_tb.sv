// Scan shift bench for the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 256;

  logic ck_ctl_hi = 1'b0;
  logic ck_ctl_lo = 1'b0;
  logic ck_scan = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Only the scan ports matter in shift, so the other outputs are left open.
  dcc dut (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .ck_fab (1'b0),
    .ck_ring (1'b0),
    .ck_scan (ck_scan),
    .rst_fab_n (1'b1),
    .rst_ctl_n (1'b1),
    .rst_ring_n (1'b1),
    .test_mode (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .l3_req_valid (1'b0),
    .l3_req_ready (),
    .l3_req_op (2'b00),
    .l3_req_id (8'h00),
    .l3_req_addr (42'h0),
    .l3_req_data (256'h0),
    .l3_req_last (1'b0),
    .l3_rsp_valid (),
    .l3_rsp_ready (1'b1),
    .l3_rsp_type (),
    .l3_rsp_id (),
    .l3_rsp_addr (),
    .l3_rsp_data (),
    .l3_rsp_last (),
    .dfi_address_p0 (),
    .dfi_address_p1 (),
    .dfi_bank_p0 (),
    .dfi_bank_p1 (),
    .dfi_cs_n_p0 (),
    .dfi_cs_n_p1 (),
    .dfi_ras_n_p0 (),
    .dfi_ras_n_p1 (),
    .dfi_cas_n_p0 (),
    .dfi_cas_n_p1 (),
    .dfi_we_n_p0 (),
    .dfi_we_n_p1 (),
    .dfi_cke_p0 (),
    .dfi_cke_p1 (),
    .dfi_wrdata (),
    .dfi_wrdata_mask (),
    .dfi_wrdata_en_p0 (),
    .dfi_wrdata_en_p1 (),
    .dfi_rddata_en_p0 (),
    .dfi_rddata_en_p1 (),
    .dfi_rddata (512'h0),
    .dfi_rddata_valid (2'b00),
    .dfi_init_start (),
    .dfi_init_complete (1'b0),
    .dfi_frequency (),
    .ring_in_data (8'h00),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid (),
    .ring_node_id (4'd3)
  );

  // Run the PHY clocks, whose mux flops clear their enables in test mode
  always #0.588 ck_ctl_hi = !ck_ctl_hi;

  always #1.176 ck_ctl_lo = !ck_ctl_lo;

  // Give each chain its own pseudo-random sequence
  // The sequence holds each value for 1 to 16 cycles, which keeps the logic behind the flops quieter than a fresh bit
  // in every cycle, and still matches a shifted copy of itself at one shift only.
  logic [31:0] lfsr [CHAINS];
  logic level [CHAINS];
  int hold [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic next_bit(input int chain);
    if (hold[chain] == 0) begin
      for (int step = 0; step < 4; step++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      level[chain] = !level[chain];
      hold[chain] = 1 + int'(lfsr[chain][3:0]);
    end
    hold[chain]--;
  endtask

  // Record what goes in and comes out
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  int cycles = 4096;

  // Find the shift and polarity that match the last window of each chain
  task automatic measure(input int chain);
    bit matched;
    bit known;
    known = 1;
    for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
      if (shifted_out[chain][cycle] !== 1'b0 && shifted_out[chain][cycle] !== 1'b1) begin
        known = 0;
      end
    end
    if (!known) begin
      $display("CHAIN %0d BROKEN scan_out unknown in the last %0d cycles", chain, WINDOW);
      return;
    end
    for (int shift = 0; shift <= cycles - WINDOW; shift++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        matched = 1;
        for (int cycle = cycles - WINDOW; cycle < cycles && matched; cycle++) begin
          if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - shift] ^ inverted[0])) begin
            matched = 0;
          end
        end
        if (matched) begin
          $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, shift + 1, inverted);
          return;
        end
      end
    end
    $display("CHAIN %0d BROKEN scan_out follows no shifted copy of scan_in", chain);
  endtask

  // Shift and measure
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES || cycles < 2 * WINDOW) begin
      $display("SCAN SHIFT FAIL: cycles %0d outside %0d to %0d", cycles, 2 * WINDOW, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      level[chain] = 1'b0;
      hold[chain] = 0;
    end
    #100;
    $display("[%0.0f ns] shifting %0d cycles of ck_scan with test_mode and scan_en at 1", $realtime, cycles);
    $fflush;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        next_bit(chain);
        scan_in[chain] = level[chain];
        shifted_in[chain][cycle] = level[chain];
      end
      #5 ck_scan = 1'b1;
      #5 ck_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("[%0.0f ns] %0d cycles shifted", $realtime, cycle + 1);
        $fflush;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
