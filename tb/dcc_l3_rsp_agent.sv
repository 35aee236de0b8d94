// Amami-DCC L3 response agent

module dcc_l3_rsp_agent (
  input  logic ck_fab,
  input  logic rst_fab_n,
  input  logic l3_rsp_valid,
  output logic l3_rsp_ready,
  input  logic [1:0] l3_rsp_type,
  input  logic [7:0] l3_rsp_id,
  input  logic [41:0] l3_rsp_addr,
  input  logic [255:0] l3_rsp_data,
  input  logic l3_rsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  real half_period = 0.5;

  // back-pressure
  int mode = READY_ALWAYS;
  int ready_percent = 50;
  bit hold_after_first_beat = 0;
  bit holding = 0;

  // response in progress
  bit second_beat = 0;
  logic [1:0] first_type;
  logic [7:0] first_id;
  logic [41:0] first_addr;
  logic [255:0] first_data;
  real first_beat_ns = 0.0;

  // beat offered last cycle and not taken
  bit waiting = 0;
  logic [1:0] waiting_type;
  logic [7:0] waiting_id;
  logic [41:0] waiting_addr;
  logic [255:0] waiting_data;
  logic waiting_last;

  // statistics
  int responses = 0;
  int partial_dropped = 0;
  int stalled_cycles = 0;

  function automatic void drive();
    if (holding) begin
      l3_rsp_ready = 1'b0;
    end else if (mode == READY_ALWAYS) begin
      l3_rsp_ready = 1'b1;
    end else if (mode == READY_RANDOM) begin
      l3_rsp_ready = (random_below(100) < ready_percent);
    end else begin
      l3_rsp_ready = 1'b0;
    end
  endfunction

  function automatic void sample();
    real edge_ns;
    bit two_beats;

    // nothing is offered in reset, and a cut response is lost
    if (rst_fab_n !== 1'b1) begin
      if (l3_rsp_valid !== 1'b0) begin
        bench_fail("L3 response: l3_rsp_valid not 0 while rst_fab_n is low");
      end
      if (second_beat) begin
        partial_dropped++;
      end
      second_beat = 0;
      holding = 0;
      waiting = 0;
      return;
    end
    if ($isunknown(l3_rsp_valid)) begin
      bench_fail("L3 response: l3_rsp_valid unknown");
    end

    // an offered beat stays until it is taken
    if (waiting && !ctl_reset_window) begin
      if (l3_rsp_valid !== 1'b1) begin
        bench_fail($sformatf("L3 response: id %0d withdrawn before it was taken", waiting_id));
      end
      if (l3_rsp_type !== waiting_type || l3_rsp_id !== waiting_id || l3_rsp_addr !== waiting_addr
          || l3_rsp_last !== waiting_last || l3_rsp_data !== waiting_data) begin
        bench_fail($sformatf("L3 response: id %0d beat changed before it was taken", waiting_id));
      end
    end
    waiting = 0;
    if (l3_rsp_valid !== 1'b1) begin
      return;
    end
    if ($isunknown({l3_rsp_type, l3_rsp_id, l3_rsp_addr, l3_rsp_last})) begin
      bench_fail("L3 response: unknown type, id, address or last");
    end
    if (l3_rsp_ready !== 1'b1) begin
      stalled_cycles++;
      waiting = 1;
      waiting_type = l3_rsp_type;
      waiting_id = l3_rsp_id;
      waiting_addr = l3_rsp_addr;
      waiting_data = l3_rsp_data;
      waiting_last = l3_rsp_last;
      return;
    end

    // take the beat at the next rising edge
    edge_ns = now_ns() + half_period - 0.2;
    if (!second_beat) begin
      two_beats = (l3_rsp_type == RSP_HIT || l3_rsp_type == RSP_EVICT);
      if (!two_beats) begin
        if (l3_rsp_last !== 1'b1) begin
          bench_fail($sformatf("L3 response: one-beat response id %0d without l3_rsp_last", l3_rsp_id));
        end
        responses++;
        dcc_tb.u_scoreboard.on_response(l3_rsp_type, l3_rsp_id, l3_rsp_addr, '0, edge_ns, edge_ns);
        return;
      end
      if (l3_rsp_last !== 1'b0) begin
        bench_fail($sformatf("L3 response: first beat of two-beat response id %0d has l3_rsp_last", l3_rsp_id));
      end
      if ($isunknown(l3_rsp_data)) begin
        bench_fail($sformatf("L3 response: unknown data on id %0d", l3_rsp_id));
      end
      second_beat = 1;
      first_type = l3_rsp_type;
      first_id = l3_rsp_id;
      first_addr = l3_rsp_addr;
      first_data = l3_rsp_data;
      first_beat_ns = edge_ns;
      if (hold_after_first_beat) begin
        holding = 1;
      end
      return;
    end
    if (l3_rsp_type !== first_type || l3_rsp_id !== first_id || l3_rsp_addr !== first_addr) begin
      bench_fail($sformatf("L3 response: second beat type %0d id %0d differs from first beat type %0d id %0d",
                           l3_rsp_type, l3_rsp_id, first_type, first_id));
    end
    if (l3_rsp_last !== 1'b1) begin
      bench_fail($sformatf("L3 response: second beat of id %0d without l3_rsp_last", l3_rsp_id));
    end
    if ($isunknown(l3_rsp_data)) begin
      bench_fail($sformatf("L3 response: unknown data on id %0d", l3_rsp_id));
    end
    second_beat = 0;
    responses++;
    dcc_tb.u_scoreboard.on_response(first_type, first_id, first_addr, {l3_rsp_data, first_data}, first_beat_ns, edge_ns);
  endfunction

  // let a held two-beat response finish
  function automatic void release_hold();
    hold_after_first_beat = 0;
    holding = 0;
  endfunction

  initial begin
    l3_rsp_ready = 1'b0;
  end

  // valid falls as soon as the reset asserts
  always @(negedge rst_fab_n) begin
    #0.001;
    if (rst_fab_n === 1'b0 && l3_rsp_valid !== 1'b0) begin
      bench_fail("L3 response: l3_rsp_valid did not fall at once with rst_fab_n");
    end
  end

  always @(negedge ck_fab) begin
    #0.1;
    drive();
    #0.1;
    sample();
  end

endmodule
