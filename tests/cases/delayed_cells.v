// Sequential cell models with an output delay

`timescale 1ns/1ps

// Each module runs the kit's RVT model of its cell and delays the output by 10 ps. The cell models have no
// delay, so a clock that passes more cells (a mux, a clock gate or a tree buffer) would otherwise reach some
// flops after their chain neighbours had changed in the same time step. The scan shift check renames every
// flop and latch of the netlist to these modules.

module delayed_SDFHx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFHx2_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFHx2_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFHx3_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFHx3_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFHx4_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFHx4_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFLx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFLx1_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFLx2_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFLx2_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFLx3_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFLx3_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_SDFLx4_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire cell_qn;

  SDFLx4_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .SE (SE),
    .SI (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFHQNx1_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFHQNx2_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFHQNx2_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFHQNx3_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFHQNx3_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFHQx4_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DFFHQx4_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DFFLQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFLQNx1_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFLQNx2_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFLQNx2_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFLQNx3_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  wire cell_qn;

  DFFLQNx3_ASAP7_75t_R u_cell (
    .QN (cell_qn),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule

module delayed_DFFLQx4_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DFFLQx4_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DHLx1_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DHLx1_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DHLx2_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DHLx2_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DHLx3_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DHLx3_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DLLx1_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DLLx1_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DLLx2_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DLLx2_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule

module delayed_DLLx3_ASAP7_75t_R (
  output Q,
  input  D,
  input  CLK
);

  wire cell_q;

  DLLx3_ASAP7_75t_R u_cell (
    .Q (cell_q),
    .D (D),
    .CLK (CLK)
  );

  assign #0.010 Q = cell_q;

endmodule
