// Two-flop synchroniser

module dcc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Sample and settle
  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
