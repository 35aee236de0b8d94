// Amami-DCC L3 request agent

module dcc_l3_req_agent (
  input  logic ck_fab,
  input  logic rst_fab_n,
  output logic l3_req_valid,
  input  logic l3_req_ready,
  output logic [1:0] l3_req_op,
  output logic [7:0] l3_req_id,
  output logic [41:0] l3_req_addr,
  output logic [255:0] l3_req_data,
  output logic l3_req_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  // ck_fab half period; the agent acts 0.1 ns and 0.2 ns after each falling edge
  real half_period = 0.5;

  // requests waiting to be sent, and the one being sent
  l3_request_t pending [$];
  l3_request_t current;
  bit active = 0;
  int beat = 0;
  int gap_left = 0;
  real first_beat_ns = 0.0;

  // statistics
  int accepted = 0;
  int dropped_by_reset = 0;
  int blocked_cycles = 0;

  function automatic bit single_beat(input logic [1:0] op);
    return op == OP_READ || op == 2'd3;
  endfunction

  function automatic bit idle();
    return !active && pending.size() == 0;
  endfunction

  // present garbage on the bus while no beat is offered
  function automatic void drive_idle();
    l3_req_valid = 1'b0;
    l3_req_op = 2'(random32());
    l3_req_id = 8'(random32());
    l3_req_addr = {10'(random32()), random32()};
    l3_req_data = random_half();
    l3_req_last = 1'(random32());
  endfunction

  // drive this cycle's beat
  function automatic void drive();
    if (rst_fab_n !== 1'b1) begin
      if (active && beat == 1) begin
        dropped_by_reset++;
      end else if (active) begin
        pending.push_front(current);
      end
      active = 0;
      drive_idle();
      return;
    end
    if (!active && pending.size() != 0) begin
      current = pending.pop_front();
      active = 1;
      beat = 0;
      gap_left = 0;
    end
    if (!active || gap_left > 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end
      drive_idle();
      return;
    end
    l3_req_valid = 1'b1;
    if (beat == 0) begin
      l3_req_op = current.op;
      l3_req_id = current.id;
      l3_req_addr = current.addr;
      l3_req_data = single_beat(current.op) ? random_half() : current.data[255:0];
      l3_req_last = single_beat(current.op);
    end else begin
      l3_req_op = 2'(random32());
      l3_req_id = 8'(random32());
      l3_req_addr = {10'(random32()), random32()};
      l3_req_data = current.data[511:256];
      l3_req_last = 1'b1;
    end
  endfunction

  // decide whether the beat is taken at the next rising edge
  function automatic void sample();
    real edge_ns;
    if (rst_fab_n !== 1'b1) begin
      if (l3_req_ready !== 1'b0) begin
        bench_fail("L3 request: l3_req_ready not 0 while rst_fab_n is low");
      end
      return;
    end
    if ($isunknown(l3_req_ready)) begin
      bench_fail("L3 request: l3_req_ready unknown");
    end
    if (active && beat == 1 && l3_req_ready !== 1'b1) begin
      bench_fail($sformatf("L3 request: l3_req_ready fell between the beats of id %0d", current.id));
    end
    if (!l3_req_valid || l3_req_ready !== 1'b1) begin
      blocked_cycles += int'(l3_req_valid);
      return;
    end
    edge_ns = now_ns() + half_period - 0.2;
    if (beat == 0) begin
      first_beat_ns = edge_ns;
      if (!single_beat(current.op)) begin
        beat = 1;
        gap_left = current.gap;
        return;
      end
    end
    accepted++;
    active = 0;
    dcc_tb.u_scoreboard.on_accept(current.op, current.id, current.addr, current.data, first_beat_ns, edge_ns);
  endfunction

  initial begin
    drive_idle();
  end

  // ready falls as soon as the reset asserts
  always @(negedge rst_fab_n) begin
    #0.001;
    if (rst_fab_n === 1'b0 && l3_req_ready !== 1'b0) begin
      bench_fail("L3 request: l3_req_ready did not fall at once with rst_fab_n");
    end
  end

  always @(negedge ck_fab) begin
    #0.1;
    drive();
    #0.1;
    sample();
  end

endmodule
