// Gray-pointer FIFO between two clocks

module dcc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic wclk,
  input  logic wrst,
  input  logic wvalid,
  input  logic [WIDTH-1:0] wdata,
  output logic wfull,
  input  logic rclk,
  input  logic rrst,
  output logic rvalid,
  output logic [WIDTH-1:0] rdata,
  input  logic rpop
);

  localparam int INDEX_W = $clog2(DEPTH);

  // A full FIFO differs from the read pointer in the top two Gray bits.
  localparam logic [INDEX_W:0] FULL_FLIP = {2'b11, {(INDEX_W - 1){1'b0}}};

  logic [WIDTH-1:0] words [DEPTH];

  // write side
  logic [INDEX_W:0] write_binary;
  logic [INDEX_W:0] write_gray;
  logic [INDEX_W:0] read_gray_w;
  logic write_take;
  logic [INDEX_W:0] write_binary_next;
  logic [INDEX_W:0] write_gray_next;

  // read side
  logic [INDEX_W:0] read_binary;
  logic [INDEX_W:0] read_gray;
  logic [INDEX_W:0] write_gray_r;
  logic read_take;
  logic [INDEX_W:0] read_binary_next;
  logic [INDEX_W:0] read_gray_next;

  // Advance the write pointer
  assign write_take = wvalid && !wfull;
  assign write_binary_next = write_binary + (INDEX_W + 1)'(write_take);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_binary <= '0;
      write_gray <= '0;
      wfull <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      wfull <= write_gray_next == (read_gray_w ^ FULL_FLIP);
    end
  end

  // Store the word
  // The storage is read only through the synchronised pointers, so it needs no reset.
  always_ff @(posedge wclk) begin
    if (write_take) begin
      words[write_binary[INDEX_W-1:0]] <= wdata;
    end
  end

  // Advance the read pointer
  assign read_take = rpop && rvalid;
  assign read_binary_next = read_binary + (INDEX_W + 1)'(read_take);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_binary <= '0;
      read_gray <= '0;
      rvalid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      rvalid <= read_gray_next != write_gray_r;
    end
  end

  // Show the head word
  assign rdata = words[read_binary[INDEX_W-1:0]];

  // Cross the Gray pointers
  dcc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_write_sync (
    .clk (rclk),
    .rst (rrst),
    .d (write_gray),
    .q (write_gray_r)
  );

  dcc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_read_sync (
    .clk (wclk),
    .rst (wrst),
    .d (read_gray),
    .q (read_gray_w)
  );

endmodule
