// Amami-DCC transaction reference model

module dcc_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  // tag state of every set touched since the last controller reset
  set_entries_t entries_of_set [logic [17:0]];

  // line data, keyed by {set, way}
  logic [511:0] line_of_way [logic [22:0]];

  int applied = 0;

  // forget everything, as the tag clear does
  function automatic void clear_all();
    entries_of_set.delete();
    line_of_way.delete();
  endfunction

  function automatic set_entries_t set_state(input logic [17:0] set);
    set_entries_t empty;
    if (entries_of_set.exists(set)) begin
      return entries_of_set[set];
    end
    empty = '0;
    return empty;
  endfunction

  function automatic bit set_touched(input logic [17:0] set);
    return entries_of_set.exists(set);
  endfunction

  function automatic logic [511:0] way_line(input logic [17:0] set, input int way);
    return line_of_way[{set, 5'(way)}];
  endfunction

  // execute one request and give its response
  function automatic void apply(
    input logic [1:0] op,
    input logic [41:0] addr,
    input logic [511:0] data,
    output logic [1:0] rsp_type,
    output logic [41:0] rsp_addr,
    output logic [511:0] rsp_data
  );
    set_entries_t entries;
    logic [17:0] set;
    logic [23:0] tag;
    int hit_way;
    int victim;
    logic [4:0] oldest_age;

    set = addr[17:0];
    tag = addr[41:18];
    entries = set_state(set);
    rsp_addr = addr;
    rsp_data = '0;
    applied++;

    // find the hit way
    hit_way = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (entries[way].valid && entries[way].tag == tag && hit_way < 0) begin
        hit_way = way;
      end
    end

    // answer a READ, reserved op included
    if (op == OP_READ || op == 2'd3) begin
      if (hit_way >= 0) begin
        rsp_type = RSP_HIT;
        rsp_data = line_of_way[{set, 5'(hit_way)}];
      end else begin
        rsp_type = RSP_MISS;
      end
      return;
    end

    // write hit sets dirty and replaces the line
    if (hit_way >= 0) begin
      rsp_type = RSP_DONE;
      if (op == OP_WRITE) begin
        entries[hit_way].dirty = 1'b1;
        line_of_way[{set, 5'(hit_way)}] = data;
        entries_of_set[set] = entries;
      end
      return;
    end

    // pick the victim
    victim = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (!entries[way].valid && victim < 0) begin
        victim = way;
      end
    end
    if (victim < 0) begin
      oldest_age = entries[0].age;
      victim = 0;
      for (int way = 1; way < WAYS; way++) begin
        if (entries[way].age > oldest_age) begin
          oldest_age = entries[way].age;
          victim = way;
        end
      end
    end

    // evict a dirty victim
    rsp_type = RSP_DONE;
    if (entries[victim].valid && entries[victim].dirty) begin
      rsp_type = RSP_EVICT;
      rsp_addr = {entries[victim].tag, set};
      rsp_data = line_of_way[{set, 5'(victim)}];
    end

    // age the other valid ways
    for (int way = 0; way < WAYS; way++) begin
      if (way != victim && entries[way].valid) begin
        entries[way].age = (entries[way].age >= 5'(AGE_MAX)) ? 5'(AGE_MAX) : entries[way].age + 5'd1;
      end
    end

    // install the new line
    entries[victim] = '0;
    entries[victim].tag = tag;
    entries[victim].valid = 1'b1;
    entries[victim].dirty = (op == OP_WRITE);
    line_of_way[{set, 5'(victim)}] = data;
    entries_of_set[set] = entries;
  endfunction

  // drop a set, for one whose state the bench can no longer know
  function automatic void forget_set(input logic [17:0] set);
    entries_of_set.delete(set);
    for (int way = 0; way < WAYS; way++) begin
      line_of_way.delete({set, 5'(way)});
    end
  endfunction

endmodule
