// Crossing reset handshake

module dcc_crossing_reset (
  // fabric side
  input  logic ck_fab,
  input  logic rst_fab,
  input  logic fab_idle,
  output logic fab_port_open,
  output logic fab_crossing_reset,

  // controller side
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic ctl_accepting,
  input  logic queue_empty,
  output logic ctl_port_open,
  output logic ctl_crossing_reset,
  output logic fab_drain
);

  // controller states
  typedef enum logic [2:0] {
    CTL_SETTLE,
    CTL_OPEN,
    CTL_DRAIN,
    CTL_REQUEST,
    CTL_RESET,
    CTL_RELEASE
  } ctl_state_t;

  ctl_state_t ctl_state;
  ctl_state_t ctl_state_next;
  logic [4:0] settle_count;
  logic settled;
  logic ctl_request;

  // fabric flags
  logic fab_pending;
  logic fab_ack;
  logic fab_ack_next;
  logic ctl_request_seen;
  logic accepting_seen;

  // flags seen in ck_ctl
  logic fab_pending_seen;
  logic fab_ack_seen;

  // Bring the fabric flags into ck_ctl
  dcc_sync #(
    .WIDTH (2)
  ) u_fab_flags (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .d ({fab_pending, fab_ack}),
    .q ({fab_pending_seen, fab_ack_seen})
  );

  // Bring the controller flags into ck_fab
  dcc_sync #(
    .WIDTH (2)
  ) u_ctl_flags (
    .clk (ck_fab),
    .rst (rst_fab),
    .d ({ctl_request, ctl_accepting}),
    .q ({ctl_request_seen, accepting_seen})
  );

  // Trust a fabric flag only 16 cycles into a state
  // A value synchronised before a reset of either side then never passes for
  // an answer. 16 cycles cover the round trip for ck_fab periods up to 3 ns.
  assign settled = settle_count[4];

  // Step the controller through drain and handshake
  always_comb begin
    ctl_state_next = ctl_state;
    case (ctl_state)
      CTL_SETTLE: begin
        if (settled && !fab_ack_seen) begin
          ctl_state_next = CTL_REQUEST;
        end
      end
      CTL_OPEN: begin
        if (fab_pending_seen) begin
          ctl_state_next = CTL_DRAIN;
        end
      end
      CTL_DRAIN: begin
        if (settled && queue_empty) begin
          ctl_state_next = CTL_REQUEST;
        end
      end
      CTL_REQUEST: begin
        if (settled && fab_ack_seen) begin
          ctl_state_next = CTL_RESET;
        end
      end
      CTL_RESET: begin
        ctl_state_next = CTL_RELEASE;
      end
      CTL_RELEASE: begin
        if (settled && !fab_ack_seen) begin
          ctl_state_next = CTL_OPEN;
        end
      end
      default: begin
        ctl_state_next = CTL_SETTLE;
      end
    endcase
  end

  // Register the state and its outputs
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      ctl_state <= CTL_SETTLE;
      settle_count <= '0;
      ctl_request <= 1'b0;
      ctl_port_open <= 1'b0;
      ctl_crossing_reset <= 1'b0;
      fab_drain <= 1'b0;
    end else begin
      ctl_state <= ctl_state_next;
      if (ctl_state_next != ctl_state) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      ctl_request <= (ctl_state_next == CTL_REQUEST) || (ctl_state_next == CTL_RESET);
      ctl_port_open <= ctl_state_next == CTL_OPEN;
      ctl_crossing_reset <= ctl_state_next == CTL_RESET;
      fab_drain <= ctl_state_next == CTL_DRAIN;
    end
  end

  // Acknowledge once nothing is started and nothing can start
  assign fab_ack_next = ctl_request_seen && (fab_ack || (fab_idle && !fab_port_open));

  // Track the fabric phase
  // A fabric reset freezes the crossings without resetting them, because the
  // controller may still read them. They reset only while acknowledged.
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      fab_pending <= 1'b1;
      fab_ack <= 1'b0;
      fab_port_open <= 1'b0;
    end else begin
      fab_ack <= fab_ack_next;
      if (fab_ack_next) begin
        fab_pending <= 1'b0;
      end
      fab_port_open <= !fab_pending && !fab_ack_next && !ctl_request_seen && accepting_seen;
    end
  end

  assign fab_crossing_reset = fab_ack;

endmodule
