// Two-clock 64x64 register file model

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wmask_in,
  input  logic wclk,
  input  logic wen_in
);

  logic [63:0] words [64];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
    end
  end

  // Read and hold
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

endmodule
