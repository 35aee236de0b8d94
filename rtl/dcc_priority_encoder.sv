// Lowest set bit

module dcc_priority_encoder #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [WIDTH-1:0] onehot,
  output logic [INDEX_W-1:0] index
);

  // keep only the lowest request
  logic [WIDTH-1:0] below;

  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = |request[i-1:0];
  end

  assign onehot = request & ~below;
  assign found = |request;

  // encode the one-hot bit
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
