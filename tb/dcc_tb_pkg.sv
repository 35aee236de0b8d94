// Amami-DCC testbench shared definitions

package dcc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // request as the L3 sends it
  typedef struct {
    logic [1:0] op;
    logic [7:0] id;
    logic [41:0] addr;
    logic [511:0] data;
    int gap;
  } l3_request_t;

  // tag entry as stored in a tag burst, and the 29 entries of a set
  typedef struct packed {
    logic [16:0] zero;
    logic [4:0] age;
    logic dirty;
    logic valid;
    logic [23:0] tag;
  } tag_entry_t;

  typedef tag_entry_t [28:0] set_entries_t;

  // register of release 1.4
  localparam logic [7:0] T_FAW_ADDRESS = 8'h13;

  // response back-pressure modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // seeded random source, xorshift64*
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(input longint unsigned seed);
    random_state = (seed + 64'h9E37_79B9_7F4A_7C15) | 64'h1;
  endfunction

  function automatic logic [31:0] random32();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(limit));
  endfunction

  // loop bounds held in variables keep the simulator from unrolling these loops at every call
  int words_per_line = 16;
  int words_per_beat = 8;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < words_per_line; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic logic [255:0] random_half();
    logic [255:0] value;
    for (int i = 0; i < words_per_beat; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // stateless hash for DRAM power-up content
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // current time in ns; $realtime inside wider expressions is avoided on purpose
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  // controller reset in progress, from rst_ctl_n falling until l3_req_ready returns
  bit ctl_reset_window = 0;

  // record a failed check and end the run
  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, now_ns());
    $fatal(1, "%s", reason);
  endfunction

endpackage
