// Crossing reset handshake

module dcc_crossing_reset (
  // fabric side
  input  logic ck_fab,
  input  logic rst_fab,
  input  logic intake_idle,
  input  logic rsp_busy,
  input  logic rsp_empty,
  output logic fab_req_open,
  output logic fab_rsp_open,
  output logic fab_req_reset,
  output logic fab_rsp_reset,
  output logic fab_release_reset,

  // controller side
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic ctl_accepting,
  input  logic queue_empty,
  input  logic ctl_rsp_idle,
  output logic ctl_port_open,
  output logic ctl_req_reset,
  output logic ctl_rsp_reset,
  output logic ctl_release_reset,
  output logic ctl_release_open,
  output logic ctl_post_hold,
  output logic fab_drain
);

  // controller states
  typedef enum logic [3:0] {
    CTL_SETTLE,
    CTL_FULL_REQUEST,
    CTL_FULL_RESET,
    CTL_FULL_RELEASE,
    CTL_OPEN,
    CTL_RSP_REQUEST,
    CTL_RSP_RESET,
    CTL_RSP_RELEASE,
    CTL_DRAIN,
    CTL_REQ_REQUEST,
    CTL_REQ_RESET,
    CTL_REQ_RELEASE
  } ctl_state_t;

  ctl_state_t ctl_state;
  ctl_state_t ctl_state_next;
  logic [4:0] settle_count;
  logic settled;
  logic ctl_req_request;
  logic ctl_rsp_request;
  logic ctl_req_permit;
  logic ctl_rsp_permit;

  // fabric flags
  logic rsp_closed;
  logic req_closed;
  logic req_ack;
  logic rsp_ack;
  logic req_ack_next;
  logic rsp_ack_next;
  logic rsp_idle;
  logic req_idle;
  logic req_request_seen;
  logic rsp_request_seen;
  logic req_permit_seen;
  logic rsp_permit_seen;

  // flags seen in ck_ctl
  logic rsp_closed_seen;
  logic req_ack_seen;
  logic rsp_ack_seen;

  // Bring the fabric flags into ck_ctl
  dcc_sync #(
    .WIDTH (3)
  ) u_fab_flags (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .d ({rsp_closed, req_ack, rsp_ack}),
    .q ({rsp_closed_seen, req_ack_seen, rsp_ack_seen})
  );

  // Bring the controller flags into ck_fab
  dcc_sync #(
    .WIDTH (4)
  ) u_ctl_flags (
    .clk (ck_fab),
    .rst (rst_fab),
    .d ({ctl_req_request, ctl_rsp_request, ctl_req_permit, ctl_rsp_permit}),
    .q ({req_request_seen, rsp_request_seen, req_permit_seen, rsp_permit_seen})
  );

  // Trust a fabric flag only 16 cycles into a state
  // A value synchronised before a reset of either side then never passes for
  // an answer. 16 cycles cover the round trip for ck_fab periods up to 3 ns.
  assign settled = settle_count[4];

  // Step the controller through drain and handshakes
  // A controller reset resets both halves at once. A fabric reset first resets
  // the response half, which frees the lines of discarded responses and lets
  // the kept EVICTs go, and resets the request half once the queue is empty.
  // A fabric reset seen at the end of a handshake starts a drain at once.
  always_comb begin
    ctl_state_next = ctl_state;
    case (ctl_state)
      CTL_SETTLE: begin
        if (settled && !req_ack_seen && !rsp_ack_seen) begin
          ctl_state_next = CTL_FULL_REQUEST;
        end
      end
      CTL_FULL_REQUEST: begin
        if (settled && req_ack_seen && rsp_ack_seen) begin
          ctl_state_next = CTL_FULL_RESET;
        end
      end
      CTL_FULL_RESET: begin
        ctl_state_next = CTL_FULL_RELEASE;
      end
      CTL_FULL_RELEASE: begin
        if (settled && !req_ack_seen && !rsp_ack_seen && rsp_closed_seen) begin
          ctl_state_next = CTL_RSP_REQUEST;
        end else if (settled && !req_ack_seen && !rsp_ack_seen) begin
          ctl_state_next = CTL_OPEN;
        end
      end
      CTL_OPEN: begin
        if (rsp_closed_seen) begin
          ctl_state_next = CTL_RSP_REQUEST;
        end
      end
      CTL_RSP_REQUEST: begin
        if (settled && rsp_ack_seen) begin
          ctl_state_next = CTL_RSP_RESET;
        end
      end
      CTL_RSP_RESET: begin
        ctl_state_next = CTL_RSP_RELEASE;
      end
      CTL_RSP_RELEASE: begin
        if (settled && !rsp_ack_seen) begin
          ctl_state_next = CTL_DRAIN;
        end
      end
      CTL_DRAIN: begin
        if (settled && rsp_closed_seen) begin
          ctl_state_next = CTL_RSP_REQUEST;
        end else if (settled && queue_empty && ctl_rsp_idle) begin
          ctl_state_next = CTL_REQ_REQUEST;
        end
      end
      CTL_REQ_REQUEST: begin
        if (settled && req_ack_seen) begin
          ctl_state_next = CTL_REQ_RESET;
        end
      end
      CTL_REQ_RESET: begin
        ctl_state_next = CTL_REQ_RELEASE;
      end
      CTL_REQ_RELEASE: begin
        if (settled && !req_ack_seen && rsp_closed_seen) begin
          ctl_state_next = CTL_RSP_REQUEST;
        end else if (settled && !req_ack_seen) begin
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
      ctl_req_request <= 1'b0;
      ctl_rsp_request <= 1'b0;
      ctl_req_permit <= 1'b0;
      ctl_rsp_permit <= 1'b0;
      ctl_port_open <= 1'b0;
      ctl_req_reset <= 1'b0;
      ctl_rsp_reset <= 1'b0;
      ctl_release_reset <= 1'b0;
      ctl_release_open <= 1'b0;
      ctl_post_hold <= 1'b0;
      fab_drain <= 1'b0;
    end else begin
      ctl_state <= ctl_state_next;
      if (ctl_state_next != ctl_state) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      ctl_req_request <= (ctl_state_next == CTL_FULL_REQUEST) || (ctl_state_next == CTL_FULL_RESET)
        || (ctl_state_next == CTL_REQ_REQUEST) || (ctl_state_next == CTL_REQ_RESET);
      ctl_rsp_request <= (ctl_state_next == CTL_FULL_REQUEST) || (ctl_state_next == CTL_FULL_RESET)
        || (ctl_state_next == CTL_RSP_REQUEST) || (ctl_state_next == CTL_RSP_RESET);
      ctl_req_permit <= ctl_accepting && ((ctl_state_next == CTL_FULL_RELEASE) || (ctl_state_next == CTL_OPEN)
        || (ctl_state_next == CTL_REQ_RELEASE));
      ctl_rsp_permit <= (ctl_state_next == CTL_FULL_RELEASE) || (ctl_state_next == CTL_OPEN)
        || (ctl_state_next == CTL_RSP_RELEASE) || (ctl_state_next == CTL_DRAIN) || (ctl_state_next == CTL_REQ_REQUEST)
        || (ctl_state_next == CTL_REQ_RESET) || (ctl_state_next == CTL_REQ_RELEASE);
      ctl_port_open <= ctl_state_next == CTL_OPEN;
      ctl_req_reset <= (ctl_state_next == CTL_FULL_RESET) || (ctl_state_next == CTL_REQ_RESET);
      ctl_rsp_reset <= (ctl_state_next == CTL_FULL_RESET) || (ctl_state_next == CTL_RSP_RESET);
      ctl_release_reset <= ctl_state_next == CTL_FULL_RESET;
      ctl_release_open <= (ctl_state_next != CTL_SETTLE) && (ctl_state_next != CTL_FULL_REQUEST)
        && (ctl_state_next != CTL_FULL_RESET) && (ctl_state_next != CTL_FULL_RELEASE);
      ctl_post_hold <= (ctl_state_next == CTL_RSP_REQUEST) || (ctl_state_next == CTL_RSP_RESET);
      fab_drain <= (ctl_state_next == CTL_RSP_REQUEST) || (ctl_state_next == CTL_RSP_RESET)
        || (ctl_state_next == CTL_RSP_RELEASE) || (ctl_state_next == CTL_DRAIN)
        || (ctl_state_next == CTL_REQ_REQUEST) || (ctl_state_next == CTL_REQ_RESET)
        || (ctl_state_next == CTL_REQ_RELEASE);
    end
  end

  // Acknowledge once nothing is started and nothing can start
  // The response side counts its line release pipeline as started.
  assign rsp_idle = !fab_rsp_open && !rsp_busy;
  assign req_idle = !fab_req_open && intake_idle;
  assign rsp_ack_next = rsp_request_seen && (rsp_ack || rsp_idle);
  assign req_ack_next = req_request_seen && (req_ack || req_idle);

  // Track the fabric phase
  // A fabric reset closes both ports without resetting the crossings, because
  // the controller may still read them. The response port opens again after a
  // response-half reset, the request port after a request-half reset that
  // follows it, once every descriptor already sent across has left. Each port
  // also waits for the controller's permit, which rises only after the
  // controller has reset its half, so a handshake that a controller reset cuts
  // short opens nothing.
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      rsp_closed <= 1'b1;
      req_closed <= 1'b1;
      req_ack <= 1'b0;
      rsp_ack <= 1'b0;
      fab_req_open <= 1'b0;
      fab_rsp_open <= 1'b0;
    end else begin
      req_ack <= req_ack_next;
      rsp_ack <= rsp_ack_next;
      if (rsp_ack) begin
        rsp_closed <= 1'b0;
      end
      if (req_ack && !rsp_closed) begin
        req_closed <= 1'b0;
      end
      fab_rsp_open <= !rsp_closed && !rsp_request_seen && !rsp_ack_next && rsp_permit_seen;
      fab_req_open <= !req_closed && !rsp_closed && !req_request_seen && !req_ack_next && req_permit_seen
        && (fab_req_open || rsp_empty);
    end
  end

  // Hold each half of the crossings in reset while acknowledged
  // The response-line toggles reset only in a controller reset, when both
  // halves are acknowledged, so a fabric reset loses no release in flight.
  assign fab_req_reset = req_ack;
  assign fab_rsp_reset = rsp_ack;
  assign fab_release_reset = req_ack && rsp_ack;

endmodule
