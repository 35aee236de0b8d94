// Command spacing timer

module dcc_wait_timer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic [WIDTH-1:0] span,
  input  logic long_wait,
  output logic ready,
  output logic ready_next
);

  logic [WIDTH-1:0] remain_q;
  logic idle_q;
  logic [WIDTH-1:0] remain_less;
  logic remain_short;
  logic idle_next;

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
      idle_q <= idle_next;
    end
  end

  assign idle_next = remain_short && !(load && (span != '0));

  // The load arrives one cycle after its command, so its own cycle is blocked here.
  // The next cycle is ready when no command is loaded in this one.
  assign ready = idle_q && !(load && long_wait);
  assign ready_next = idle_next;

endmodule
