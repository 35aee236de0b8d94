// Read data unit

module dcc_rdata
  import dcc_pkg::*;
(
  input  logic ck_ctl,
  input  logic rst_ctl,

  // DFI read data
  input  logic [BURST_W-1:0] dfi_rddata,
  input  logic [1:0] dfi_rddata_valid,

  // captured burst and the tracker head it belongs to
  output logic [BURST_W-1:0] read_data,
  output logic read_valid,
  input  logic head_valid,
  input  logic head_is_data,
  input  logic [BANK_W-1:0] head_bank,
  input  logic [LINE_W-1:0] head_rline,
  output logic tag_valid,

  // response buffer write port
  output logic rbuf_wen,
  output logic [5:0] rbuf_waddr,
  output logic [BEAT_W-1:0] rbuf_wdata,
  output logic landed_valid,
  output logic [BANK_W-1:0] landed_bank
);

  // The input data register takes every cycle and needs no reset because read_valid qualifies it.
  logic [1:0] valid_q;

  always_ff @(posedge ck_ctl) begin
    read_data <= dfi_rddata;
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      valid_q <= '0;
    end else begin
      valid_q <= dfi_rddata_valid;
    end
  end

  assign read_valid = &valid_q;

  // route tag bursts to the tag unit
  logic data_valid;

  assign tag_valid = read_valid && head_valid && !head_is_data;
  assign data_valid = read_valid && head_valid && head_is_data;

  // write a data burst as two beats, holding the upper half
  logic [BEAT_W-1:0] upper_half;
  logic upper_pending;
  logic [LINE_W-1:0] upper_line;
  logic [BANK_W-1:0] upper_bank;

  // The beat registers are data only and need no reset.
  always_ff @(posedge ck_ctl) begin
    if (data_valid) begin
      rbuf_wdata <= read_data[BEAT_W-1:0];
      upper_half <= read_data[BURST_W-1:BEAT_W];
    end else if (upper_pending) begin
      rbuf_wdata <= upper_half;
    end
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      rbuf_wen <= 1'b0;
      rbuf_waddr <= '0;
      upper_pending <= 1'b0;
      upper_line <= '0;
      upper_bank <= '0;
      landed_valid <= 1'b0;
      landed_bank <= '0;
    end else begin
      rbuf_wen <= data_valid || upper_pending;
      rbuf_waddr <= data_valid ? {head_rline, 1'b0} : {upper_line, 1'b1};
      upper_pending <= data_valid;
      if (data_valid) begin
        upper_line <= head_rline;
        upper_bank <= head_bank;
      end
      landed_valid <= upper_pending;
      landed_bank <= upper_bank;
    end
  end

endmodule
