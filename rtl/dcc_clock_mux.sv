// Test clock mux

module dcc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // Invert the static select
  INVx1_ASAP7_75t_SL u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  // Select the clock
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y (clk)
  );

endmodule
