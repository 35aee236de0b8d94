// Two-clock 64x64 register file

module dcc_sram_2clk (
  input  logic wclk,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic rclk,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata
);

  // Write whole words
  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in (raddr),
    .rclk (rclk),
    .ren_in (ren),
    .wdata_in (wdata),
    .waddr_in (waddr),
    .wmask_in ({64{1'b1}}),
    .wclk (wclk),
    .wen_in (wen)
  );

endmodule
