// Clock gate

module dcc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Gate with an integrated cell
  // The gate is SLVT because it sits inside the clock insertion budget.
  ICGx2_ASAP7_75t_SL u_icg (
    .CLK (clk),
    .ENA (en),
    .SE (test_en),
    .GCLK (gclk)
  );

endmodule
