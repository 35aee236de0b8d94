// SLVT cell models for simulation

// The kit ships Verilog models for its RVT cells only. Each SLVT cell that the
// wrappers name is modelled by the RVT cell of the same function.

module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA (ENA),
    .SE (SE),
    .CLK (CLK)
  );

endmodule

module INVx1_ASAP7_75t_SL (
  output Y,
  input  A
);

  INVx1_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A)
  );

endmodule

module AO22x2_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  AO22x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule

module AND2x2_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B
);

  AND2x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A),
    .B (B)
  );

endmodule

module OR3x2_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B,
  input  C
);

  OR3x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A),
    .B (B),
    .C (C)
  );

endmodule
