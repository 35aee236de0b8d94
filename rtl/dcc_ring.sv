// Register ring node

module dcc_ring
  import dcc_pkg::*;
(
  input  logic ck_ring,
  input  logic rst_ring,
  input  logic rst_ring_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic [3:0] ring_node_id,

  // shadows and status in ck_ctl
  input  logic ck_ctl,
  input  logic rst_ctl,
  output cfg_t cfg,
  input  logic stat_init_done,
  input  logic stat_clear_done,
  input  logic stat_rate_lo,
  input  logic stat_self_refresh,
  output logic cfg_loaded
);

  // ring packet codes
  localparam logic [1:0] RING_ACK = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [7:0] NODE_INFO_HIGH = 8'hdc;

  // Build the register defaults
  function automatic cfg_t default_cfg();
    cfg_t value;
    value.t_faw = 6'(DEF_T_FAW);
    value.t_rcd = 6'(DEF_T_RCD);
    value.t_rp = 6'(DEF_T_RP);
    value.t_ras = 7'(DEF_T_RAS);
    value.t_rc = 7'(DEF_T_RC);
    value.t_wr = 6'(DEF_T_WR);
    value.t_wtr = 5'(DEF_T_WTR);
    value.t_rrd = 4'(DEF_T_RRD);
    value.t_rtp = 4'(DEF_T_RTP);
    value.t_rtw = 5'(DEF_T_RTW);
    value.t_rdlat = 5'(DEF_T_RDLAT);
    value.t_wrlat = 5'(DEF_T_WRLAT);
    value.t_rfc = 8'(DEF_T_RFC);
    value.t_refi = 12'(DEF_T_REFI);
    value.t_xs = 8'(DEF_T_XS);
    value.clear_first = ROW_W'(DEF_CLEAR_FIRST);
    value.clear_rows = (ROW_W + 1)'(DEF_CLEAR_ROWS);
    value.rate_lo = 1'b0;
    value.refresh_en = 1'b1;
    return value;
  endfunction

  localparam cfg_t DEFAULTS = default_cfg();

  // ck_ring state
  logic [3:0] node_id;
  logic [1:0] position;
  logic answer_write;
  logic answer_read;
  logic [7:0] address;
  logic [7:0] data_low;
  logic [7:0] read_high;
  logic [7:0] out_data;
  logic out_valid;
  cfg_t file;
  cfg_t file_written;
  cfg_t hold;
  logic pending;
  logic push_req;
  logic push_ack_ring;
  logic loaded_ring;
  logic ctl_reset_ring;
  logic [3:0] status_ring;

  // ck_ctl state
  cfg_t shadow;
  logic push_req_ctl;
  logic push_ack;
  logic ring_reset_ctl;

  // Capture the node number
  // The strap is static, so its register needs no reset.
  always_ff @(posedge ck_ring) begin
    node_id <= ring_node_id;
  end

  // Decode the first byte
  logic first_byte;
  logic node_match;
  logic request_write;
  logic request_read;

  assign first_byte = ring_in_valid && (position == 2'd0);
  assign node_match = ring_in_data[5:2] == node_id;
  assign request_write = first_byte && node_match && (ring_in_data[7:6] == RING_WRITE);
  assign request_read = first_byte && node_match && (ring_in_data[7:6] == RING_READ);

  // Write when the last byte arrives
  logic write_now;
  logic [14:0] write_data;

  assign write_now = answer_write && ring_in_valid && (position == 2'd3) && !rst_ring;
  assign write_data = {ring_in_data[6:0], data_low};

  // Read the addressed register
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      REG_NODE_INFO: read_value = {NODE_INFO_HIGH, 4'd0, node_id};
      REG_T_RCD: read_value[5:0] = file.t_rcd;
      REG_T_RP: read_value[5:0] = file.t_rp;
      REG_T_RAS: read_value[6:0] = file.t_ras;
      REG_T_RC: read_value[6:0] = file.t_rc;
      REG_T_WR: read_value[5:0] = file.t_wr;
      REG_T_WTR: read_value[4:0] = file.t_wtr;
      REG_T_RRD: read_value[3:0] = file.t_rrd;
      REG_T_RTP: read_value[3:0] = file.t_rtp;
      REG_T_RTW: read_value[4:0] = file.t_rtw;
      REG_T_RDLAT: read_value[4:0] = file.t_rdlat;
      REG_T_WRLAT: read_value[4:0] = file.t_wrlat;
      REG_T_RFC: read_value[7:0] = file.t_rfc;
      REG_T_REFI: read_value[11:0] = file.t_refi;
      REG_T_XS: read_value[7:0] = file.t_xs;
      REG_CLEAR_FIRST: read_value[ROW_W-1:0] = file.clear_first;
      REG_CLEAR_ROWS: read_value[ROW_W:0] = file.clear_rows;
      REG_CONTROL: read_value[1:0] = {file.refresh_en, file.rate_lo};
      REG_STATUS: read_value[3:0] = status_ring;
      REG_T_FAW: read_value[5:0] = file.t_faw;
      default: read_value = '0;
    endcase
  end

  // Merge the written value into the file
  always_comb begin
    file_written = file;
    case (address)
      REG_T_RCD: file_written.t_rcd = write_data[5:0];
      REG_T_RP: file_written.t_rp = write_data[5:0];
      REG_T_RAS: file_written.t_ras = write_data[6:0];
      REG_T_RC: file_written.t_rc = write_data[6:0];
      REG_T_WR: file_written.t_wr = write_data[5:0];
      REG_T_WTR: file_written.t_wtr = write_data[4:0];
      REG_T_RRD: file_written.t_rrd = write_data[3:0];
      REG_T_RTP: file_written.t_rtp = write_data[3:0];
      REG_T_RTW: file_written.t_rtw = write_data[4:0];
      REG_T_RDLAT: file_written.t_rdlat = write_data[4:0];
      REG_T_WRLAT: file_written.t_wrlat = write_data[4:0];
      REG_T_RFC: file_written.t_rfc = write_data[7:0];
      REG_T_REFI: file_written.t_refi = write_data[11:0];
      REG_T_XS: file_written.t_xs = write_data[7:0];
      REG_CLEAR_FIRST: file_written.clear_first = write_data[ROW_W-1:0];
      REG_CLEAR_ROWS: file_written.clear_rows = write_data[ROW_W:0];
      REG_T_FAW: file_written.t_faw = write_data[5:0];
      REG_CONTROL: begin
        file_written.rate_lo = write_data[0];
        file_written.refresh_en = write_data[1];
      end
      default: file_written = file;
    endcase
  end

  // Build the outgoing byte
  logic [7:0] out_data_next;

  always_comb begin
    out_data_next = ring_in_data;
    case (position)
      2'd0: begin
        if (request_write) begin
          out_data_next[7:6] = RING_ACK;
        end else if (request_read) begin
          out_data_next[7:6] = RING_RESPONSE;
        end
      end
      2'd2: begin
        if (answer_read) begin
          out_data_next = read_value[7:0];
        end
      end
      2'd3: begin
        if (answer_read) begin
          out_data_next = read_high;
        end
      end
      default: out_data_next = ring_in_data;
    endcase
  end

  // Pass every byte on after one cycle
  always_ff @(posedge ck_ring) begin
    if (rst_ring) begin
      position <= 2'd0;
      answer_write <= 1'b0;
      answer_read <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= out_data_next;
      out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        position <= position + 2'd1;
      end else begin
        position <= 2'd0;
      end
      if (first_byte) begin
        answer_write <= request_write;
        answer_read <= request_read;
      end
    end
  end

  // Keep the packet fields
  // The answer flags qualify these fields, so they need no reset.
  always_ff @(posedge ck_ring) begin
    if (ring_in_valid && (position == 2'd1)) begin
      address <= ring_in_data;
    end
    if (ring_in_valid && (position == 2'd2)) begin
      data_low <= ring_in_data;
      read_high <= read_value[15:8];
    end
  end

  // Drive the ring outputs
  // The raw reset drops valid at once, ahead of the synchronised reset.
  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid && rst_ring_n;

  // Update the register file
  // A ring reset alone keeps the file, which equals the shadows in use. Only a reset of both domains restores the defaults.
  always_ff @(posedge ck_ring) begin
    if (rst_ring && ctl_reset_ring) begin
      file <= DEFAULTS;
    end else if (write_now) begin
      file <= file_written;
    end
  end

  // Start a push after a write, a ring reset, or a load request
  logic start_push;

  assign start_push = !push_req && !push_ack_ring && (pending || !loaded_ring);

  always_ff @(posedge ck_ring) begin
    if (rst_ring) begin
      pending <= 1'b1;
      push_req <= 1'b0;
    end else begin
      if (start_push) begin
        push_req <= 1'b1;
      end else if (push_ack_ring) begin
        push_req <= 1'b0;
      end
      if (write_now) begin
        pending <= 1'b1;
      end else if (start_push) begin
        pending <= 1'b0;
      end
    end
  end

  // Hold the pushed file while it crosses
  // The hold register is only read under the push handshake, so it needs no reset, and a ring reset leaves it intact.
  always_ff @(posedge ck_ring) begin
    if (start_push) begin
      hold <= file;
    end
  end

  // Synchronise the status into ck_ring
  dcc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (ck_ring),
    .rst (rst_ring),
    .d ({stat_self_refresh, stat_rate_lo, stat_clear_done, stat_init_done}),
    .q (status_ring)
  );

  // Synchronise the controller state into ck_ring
  // These must stay true through a ring reset, so their synchroniser has no reset.
  dcc_sync #(
    .WIDTH (3)
  ) u_ctl_state_sync (
    .clk (ck_ring),
    .rst (1'b0),
    .d ({push_ack, rst_ctl, cfg_loaded}),
    .q ({push_ack_ring, ctl_reset_ring, loaded_ring})
  );

  // Synchronise the push request and the ring reset into ck_ctl
  // The request resets to 1, so the acknowledge held by a controller reset
  // falls only once the ring has really withdrawn its request.
  dcc_sync #(
    .WIDTH (2),
    .RESET_VALUE (2'b10)
  ) u_ctl_sync (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .d ({push_req, rst_ring}),
    .q ({push_req_ctl, ring_reset_ctl})
  );

  // Load the shadows from a push
  // With the ring in reset no push can come, so a controller reset then keeps the defaults and reports them loaded.
  // A controller reset holds the acknowledge at 1. The ring then withdraws any
  // push that it started before the release, which would carry a file older
  // than the release, and sends a new one once the acknowledge falls.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      shadow <= DEFAULTS;
      cfg_loaded <= 1'b0;
      push_ack <= 1'b1;
    end else if (push_req_ctl && !push_ack && !ring_reset_ctl) begin
      shadow <= hold;
      cfg_loaded <= 1'b1;
      push_ack <= 1'b1;
    end else begin
      if (!push_req_ctl) begin
        push_ack <= 1'b0;
      end
      if (ring_reset_ctl) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  assign cfg = shadow;

endmodule
