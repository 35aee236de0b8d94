// Round-robin request picker

module dcc_round_robin #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic grant_valid,
  output logic [WIDTH-1:0] grant_onehot,
  output logic [INDEX_W-1:0] grant_index
);

  // requests at or above the pointer first
  logic [WIDTH-1:0] upper;
  logic upper_found;
  logic [WIDTH-1:0] upper_onehot;
  logic [INDEX_W-1:0] upper_index;
  logic any_found;
  logic [WIDTH-1:0] any_onehot;
  logic [INDEX_W-1:0] any_index;
  logic [WIDTH-1:0] above_grant;

  dcc_priority_encoder #(
    .WIDTH (WIDTH),
    .INDEX_W (INDEX_W)
  ) u_upper (
    .request (request & upper),
    .found (upper_found),
    .onehot (upper_onehot),
    .index (upper_index)
  );

  dcc_priority_encoder #(
    .WIDTH (WIDTH),
    .INDEX_W (INDEX_W)
  ) u_any (
    .request (request),
    .found (any_found),
    .onehot (any_onehot),
    .index (any_index)
  );

  assign grant_valid = any_found;
  assign grant_index = upper_found ? upper_index : any_index;
  assign grant_onehot = upper_found ? upper_onehot : any_onehot;

  // move the pointer past the granted bit
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = INDEX_W'(i) > grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper <= '1;
    end else if (advance && any_found) begin
      upper <= above_grant;
    end
  end

endmodule
