// Amami-DCC register ring agent

module dcc_ring_agent (
  input  logic ck_ring,
  input  logic rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic ring_out_valid,
  input  logic [3:0] ring_node_id
);

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  typedef struct {
    logic [7:0] bytes [4];
    int serial;
  } packet_t;

  // packets to send
  packet_t send_queue [$];
  packet_t current;
  bit sending = 0;
  int byte_index = 0;
  int idle_left = 0;
  int next_sequence = 0;
  int completed = -1;
  bit send_in_reset = 0;
  int reset_holdoff = 0;

  // ring cycles after a release before the first byte is sent
  int release_holdoff = 5;

  // byte sent last cycle and what must come out of the node now
  bit expect_valid = 0;
  logic [7:0] expect_data;
  bit expect_checked = 0;
  bit expect_lost = 0;
  int expect_sequence = -1;
  int expect_index = 0;
  bit expect_capture = 0;

  // the register file as the bench knows it
  logic [15:0] registers [0:255];
  logic [15:0] read_value [int];
  int packets = 0;
  int lost_packets = 0;

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    case (address)
      REG_T_RCD, REG_T_RP, REG_T_WR: return 16'h003f;
      REG_T_RAS, REG_T_RC: return 16'h007f;
      REG_T_WTR, REG_T_RTW, REG_T_RDLAT, REG_T_WRLAT: return 16'h001f;
      REG_T_RRD, REG_T_RTP: return 16'h000f;
      REG_T_RFC, REG_T_XS: return 16'h00ff;
      REG_T_REFI: return 16'h0fff;
      REG_CLEAR_FIRST: return 16'h3fff;
      REG_CLEAR_ROWS: return 16'h7fff;
      REG_CONTROL: return 16'h0003;
      T_FAW_ADDRESS: return 16'h003f;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void load_defaults();
    for (int address = 0; address < 256; address++) begin
      registers[address] = 16'h0000;
    end
    registers[REG_T_RCD] = 16'(DEF_T_RCD);
    registers[REG_T_RP] = 16'(DEF_T_RP);
    registers[REG_T_RAS] = 16'(DEF_T_RAS);
    registers[REG_T_RC] = 16'(DEF_T_RC);
    registers[REG_T_WR] = 16'(DEF_T_WR);
    registers[REG_T_WTR] = 16'(DEF_T_WTR);
    registers[REG_T_RRD] = 16'(DEF_T_RRD);
    registers[REG_T_RTP] = 16'(DEF_T_RTP);
    registers[REG_T_RTW] = 16'(DEF_T_RTW);
    registers[REG_T_RDLAT] = 16'(DEF_T_RDLAT);
    registers[REG_T_WRLAT] = 16'(DEF_T_WRLAT);
    registers[REG_T_RFC] = 16'(DEF_T_RFC);
    registers[REG_T_REFI] = 16'(DEF_T_REFI);
    registers[REG_T_XS] = 16'(DEF_T_XS);
    registers[REG_CLEAR_FIRST] = 16'(DEF_CLEAR_FIRST);
    registers[REG_CLEAR_ROWS] = 16'(DEF_CLEAR_ROWS);
    registers[REG_CONTROL] = 16'h0002;
  endfunction

  // value a read of this node returns, or no check for STATUS
  function automatic bit expected_read(input logic [7:0] address, output logic [15:0] value);
    if (address == REG_NODE_INFO) begin
      value = 16'hDC00 | 16'(ring_node_id);
      return 1;
    end
    if (address == REG_STATUS) begin
      value = 16'h0000;
      return 0;
    end
    value = registers[address] & field_mask(address);
    return 1;
  endfunction

  // transformed byte as it must leave the node
  function automatic void expect_byte(input packet_t packet, input int index);
    logic [1:0] op;
    logic [15:0] value;
    bit own_request;
    op = packet.bytes[0][7:6];
    own_request = packet.bytes[0][5:2] == ring_node_id && (op == 2'b01 || op == 2'b10);
    expect_valid = 1;
    expect_checked = 1;
    expect_capture = 0;
    expect_data = packet.bytes[index];
    expect_sequence = packet.serial;
    expect_index = index;
    if (!own_request) begin
      return;
    end
    if (index == 0) begin
      expect_data = {(op == 2'b01) ? 2'b00 : 2'b11, packet.bytes[0][5:0]};
    end
    if (op == 2'b10 && index >= 2) begin
      expect_checked = expected_read(packet.bytes[1], value);
      expect_data = (index == 2) ? value[7:0] : value[15:8];
      expect_capture = 1;
    end
    if (op == 2'b01 && index == 3) begin
      registers[packet.bytes[1]] = {packet.bytes[3], packet.bytes[2]} & field_mask(packet.bytes[1]);
    end
  endfunction

  // check what left the node this cycle
  function automatic void check_output();
    if (rst_ring_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0) begin
        bench_fail("ring: ring_out_valid not 0 while rst_ring_n is low");
      end
      return;
    end
    if (expect_lost) begin
      return;
    end
    if (ring_out_valid !== expect_valid) begin
      bench_fail($sformatf("ring: ring_out_valid %b, expected %b one cycle after the byte entered", ring_out_valid, expect_valid));
    end
    if (!expect_valid) begin
      return;
    end
    if (expect_checked && ring_out_data !== expect_data) begin
      bench_fail($sformatf("ring: packet %0d byte %0d left as %h, expected %h", expect_sequence, expect_index, ring_out_data, expect_data));
    end
    if (expect_capture) begin
      if (!read_value.exists(expect_sequence)) begin
        read_value[expect_sequence] = 16'h0000;
      end
      if (expect_index == 2) begin
        read_value[expect_sequence][7:0] = ring_out_data;
      end else begin
        read_value[expect_sequence][15:8] = ring_out_data;
      end
    end
    if (expect_index == 3) begin
      completed = expect_sequence;
    end
  endfunction

  // drive the next byte
  function automatic void drive();
    bit in_reset;
    in_reset = (rst_ring_n !== 1'b1);
    if (in_reset) begin
      reset_holdoff = release_holdoff;
    end else if (reset_holdoff > 0) begin
      reset_holdoff--;
    end
    expect_valid = 0;
    expect_lost = in_reset;
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random32());
    if (sending && in_reset && !send_in_reset) begin
      lost_packets++;
      completed = current.serial;
      sending = 0;
    end
    if (!sending) begin
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      if (send_queue.size() == 0 || (in_reset && !send_in_reset) || (!in_reset && reset_holdoff > 0)) begin
        return;
      end
      current = send_queue.pop_front();
      sending = 1;
      byte_index = 0;
    end
    ring_in_valid = 1'b1;
    ring_in_data = current.bytes[byte_index];
    if (in_reset) begin
      if (byte_index == 3) begin
        lost_packets++;
        completed = current.serial;
      end
    end else begin
      expect_byte(current, byte_index);
    end
    byte_index++;
    if (byte_index == 4) begin
      sending = 0;
      idle_left = random_below(3);
    end
  endfunction

  // queue a packet and wait until it has left the node
  task automatic send_packet(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                             output int serial);
    packet_t packet;
    packet.bytes[0] = b0;
    packet.bytes[1] = b1;
    packet.bytes[2] = b2;
    packet.bytes[3] = b3;
    packet.serial = next_sequence++;
    serial = packet.serial;
    packets++;
    send_queue.push_back(packet);
    while (completed < serial) begin
      @(posedge ck_ring);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    int serial;
    send_packet({2'b01, ring_node_id, 2'b00}, address, value[7:0], value[15:8], serial);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    int serial;
    send_packet({2'b10, ring_node_id, 2'b00}, address, 8'(random32()), 8'(random32()), serial);
    if (!read_value.exists(serial)) begin
      bench_fail($sformatf("ring: read of register %h was lost", address));
    end
    value = read_value[serial];
  endtask

  // ring_out_valid falls as soon as the reset asserts
  always @(negedge rst_ring_n) begin
    #0.001;
    if (rst_ring_n === 1'b0 && ring_out_valid !== 1'b0) begin
      bench_fail("ring: ring_out_valid did not fall at once with rst_ring_n");
    end
  end

  initial begin
    load_defaults();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  always @(negedge ck_ring) begin
    #0.1;
    check_output();
    drive();
  end

endmodule
