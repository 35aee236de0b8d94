// Command spacing timer

module dcc_wait_timer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic [WIDTH-1:0] span,
  input  logic long_wait,
  output logic ready
);

  logic [WIDTH-1:0] remain_q;
  logic idle_q;
  logic [WIDTH-1:0] remain_less;
  logic remain_short;

  // count down to zero
  assign remain_less = (remain_q == '0) ? '0 : remain_q - 1'b1;
  assign remain_short = (remain_q <= WIDTH'(1));

  // keep the longer of the running and the new wait
  always_ff @(posedge clk) begin
    if (rst) begin
      remain_q <= '0;
      idle_q <= 1'b1;
    end else begin
      remain_q <= (load && (span > remain_less)) ? span : remain_less;
      idle_q <= remain_short && !(load && (span != '0));
    end
  end

  // The load arrives one cycle after its command, so its own cycle is blocked here.
  assign ready = idle_q && !(load && long_wait);

endmodule
