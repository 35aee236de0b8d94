// L3 request intake

module dcc_intake
  import dcc_pkg::*;
(
  input  logic ck_fab,
  input  logic rst_fab,
  input  logic rst_fab_n,
  input  logic scan_en,

  // L3 request port
  input  logic l3_req_valid,
  output logic l3_req_ready,
  input  logic [1:0] l3_req_op,
  input  logic [ID_W-1:0] l3_req_id,
  input  logic [ADDR_W-1:0] l3_req_addr,
  input  logic [BEAT_W-1:0] l3_req_data,
  input  logic l3_req_last,

  // write buffer write port
  output logic wbuf_wen,
  output logic [5:0] wbuf_waddr,
  output logic [BEAT_W-1:0] wbuf_wdata,

  // controller side
  input  logic ck_ctl,
  input  logic rst_ctl,
  output logic hdr_valid,
  output req_hdr_t hdr_data,
  input  logic hdr_pop,
  input  logic wline_free_valid,
  input  logic [LINE_W-1:0] wline_free_idx,
  input  logic ctl_accepting,
  input  logic queue_empty,
  output logic fab_drain,

  // crossing resets shared with the response port
  output logic fab_rsp_open,
  output logic fab_rsp_reset,
  output logic fab_release_reset,
  input  logic rsp_busy,
  input  logic rsp_empty,
  output logic ctl_rsp_reset,
  output logic ctl_release_reset,
  output logic ctl_release_open,
  output logic ctl_post_hold,
  input  logic ctl_rsp_idle
);

  // Four staged headers keep one request per cycle flowing.
  localparam int STAGE_DEPTH = 4;
  localparam int STAGE_W = $clog2(STAGE_DEPTH);

  // port handshake
  logic ready;
  logic take;
  logic take_first;
  logic take_last;
  logic take_alloc;
  logic op_is_write;
  logic expect_second;
  logic second_is_write;
  logic second_next;
  logic room_for_one;
  logic room_for_two;
  logic ready_idle;
  logic ready_after_second;
  logic ready_after_read;
  logic ready_after_write;
  logic ready_after_first;
  logic ready_next;

  // captured beat
  logic [1:0] beat_op;
  logic [ID_W-1:0] beat_id;
  logic [ADDR_W-1:0] beat_addr;
  logic [BEAT_W-1:0] beat_data;

  // write-buffer lines
  logic [LINES-1:0] line_free;
  logic [LINES-1:0] line_lowest;
  logic [LINES-1:0] line_alloc;
  logic [LINE_W-1:0] lowest_free;
  logic any_free;
  logic two_free;
  logic [LINE_W-1:0] line;

  // line release
  logic [LINES-1:0] release_toggle;
  logic [LINES-1:0] release_mask;
  logic [LINES-1:0] release_seen;
  logic [LINES-1:0] release_last;
  logic [LINES-1:0] released;

  // header staging
  req_hdr_t stage_entry [STAGE_DEPTH];
  req_hdr_t stage_word;
  logic [STAGE_W:0] stage_write;
  logic [STAGE_W:0] stage_done;
  logic [STAGE_W:0] stage_settled;
  logic [STAGE_W:0] stage_read;
  logic [STAGE_W:0] stage_count;
  logic stage_leaving;
  logic stage_load;
  logic stage_close;
  logic stage_reset;

  // header FIFO
  logic hdr_push;
  logic hdr_full;
  logic hdr_ready;

  // crossing reset handshake
  logic intake_idle;
  logic fab_req_open;
  logic fab_req_reset;
  logic ctl_port_open;
  logic ctl_req_reset;

  // Reset the halves of the crossings by handshakes
  // The intake counts as idle once no request is under way and ready can no
  // longer take a first beat.
  assign intake_idle = !expect_second && !ready;

  dcc_crossing_reset u_crossing_reset (
    .ck_fab (ck_fab),
    .rst_fab (rst_fab),
    .intake_idle (intake_idle),
    .rsp_busy (rsp_busy),
    .rsp_empty (rsp_empty),
    .fab_req_open (fab_req_open),
    .fab_rsp_open (fab_rsp_open),
    .fab_req_reset (fab_req_reset),
    .fab_rsp_reset (fab_rsp_reset),
    .fab_release_reset (fab_release_reset),
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .ctl_accepting (ctl_accepting),
    .queue_empty (queue_empty),
    .ctl_rsp_idle (ctl_rsp_idle),
    .ctl_port_open (ctl_port_open),
    .ctl_req_reset (ctl_req_reset),
    .ctl_rsp_reset (ctl_rsp_reset),
    .ctl_release_reset (ctl_release_reset),
    .ctl_release_open (ctl_release_open),
    .ctl_post_hold (ctl_post_hold),
    .fab_drain (fab_drain)
  );

  // Decode the offered beat
  assign op_is_write = (l3_req_op == OP_WRITE) || (l3_req_op == OP_FILL);
  assign take = l3_req_valid && ready;
  assign take_first = take && !expect_second;
  assign take_last = take && (expect_second || l3_req_last);
  assign take_alloc = take_first && op_is_write;
  assign second_next = take ? (take_first && !l3_req_last) : expect_second;

  // Register ready from the beat now on the pins
  // Ready covers that beat's line and header slot as well as the next one's,
  // and it never falls between the two beats of a request. Ready is worked out
  // from the registered state for each form the beat can take, so that only the
  // last few gates wait for the pins, which arrive late in the cycle.
  // Count a header that leaves this cycle as gone
  // The leaving term omits rst_fab, which resets ready at the same edge anyway.
  assign stage_leaving = (stage_read != stage_settled) && !hdr_full;
  assign room_for_one = (stage_count < (STAGE_W + 1)'(STAGE_DEPTH)) || stage_leaving;
  assign room_for_two = (stage_count < (STAGE_W + 1)'(STAGE_DEPTH - 1))
    || ((stage_count == (STAGE_W + 1)'(STAGE_DEPTH - 1)) && stage_leaving);
  assign ready_idle = expect_second || (fab_req_open && any_free && room_for_one);
  assign ready_after_second = fab_req_open && any_free && room_for_one;
  assign ready_after_read = fab_req_open && any_free && room_for_two;
  assign ready_after_write = fab_req_open && two_free && room_for_two;
  assign ready_after_first = !l3_req_last || (op_is_write ? ready_after_write : ready_after_read);
  assign ready_next = !take ? ready_idle : (expect_second ? ready_after_second : ready_after_first);

  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      ready <= 1'b0;
      expect_second <= 1'b0;
      second_is_write <= 1'b0;
    end else begin
      ready <= ready_next;
      expect_second <= second_next;
      if (take_first) begin
        second_is_write <= op_is_write;
      end
    end
  end

  // Offer ready
  // The raw reset drops ready before the synchroniser sees it.
  assign l3_req_ready = ready && rst_fab_n;

  // Capture the pins
  // These registers load every cycle, and the take flags qualify them.
  always_ff @(posedge ck_fab) begin
    beat_op <= l3_req_op;
    beat_id <= l3_req_id;
    beat_addr <= l3_req_addr;
    beat_data <= l3_req_data;
  end

  // Find the lowest free line
  dcc_priority_encoder #(
    .WIDTH (LINES)
  ) u_lowest_free (
    .request (line_free),
    .found (any_free),
    .onehot (line_lowest),
    .index (lowest_free)
  );

  assign two_free = |(line_free & ~line_lowest);

  // Allocate at a first beat and return released lines
  assign line_alloc = take_alloc ? line_lowest : '0;

  always_ff @(posedge ck_fab) begin
    if (fab_req_reset) begin
      line_free <= '1;
    end else begin
      line_free <= (line_free & ~line_alloc) | released;
    end
  end

  // Remember the line of the request in progress
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      line <= '0;
    end else if (take_alloc) begin
      line <= lowest_free;
    end
  end

  // Write each beat of a WRITE or FILL
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      wbuf_wen <= 1'b0;
      wbuf_waddr <= '0;
    end else begin
      wbuf_wen <= take && (expect_second ? second_is_write : op_is_write);
      wbuf_waddr <= {expect_second ? line : lowest_free, expect_second};
    end
  end

  assign wbuf_wdata = beat_data;

  // Stage the header
  // A header crosses three edges after its last beat at the earliest. A beat
  // that the raw reset hid from the L3 then meets the synchronised reset first
  // even when the reset synchroniser catches the reset one edge late.
  assign stage_reset = rst_fab || fab_req_reset;

  // Mark the first and last beats of the cycle before
  always_ff @(posedge ck_fab) begin
    if (stage_reset) begin
      stage_load <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      stage_load <= take_first;
      stage_close <= take_last;
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic stage_clock;
    req_hdr_t entry;

    // Gate the entry's clock
    dcc_clock_gate u_gate (
      .clk (ck_fab),
      .en (stage_load && (stage_write[STAGE_W-1:0] == STAGE_W'(i))),
      .test_en (scan_en),
      .gclk (stage_clock)
    );

    // Staged headers need no reset, the pointers qualify them.
    always_ff @(posedge stage_clock) begin
      entry.op <= (beat_op == OP_CLEAR) ? OP_READ : beat_op;
      entry.id <= beat_id;
      entry.addr <= beat_addr;
      entry.wline <= line;
    end

    assign stage_entry[i] = entry;
  end

  // Advance the staging pointers
  always_ff @(posedge ck_fab) begin
    if (stage_reset) begin
      stage_write <= '0;
      stage_done <= '0;
      stage_settled <= '0;
      stage_read <= '0;
      stage_count <= '0;
    end else begin
      stage_write <= stage_write + (STAGE_W + 1)'(stage_load);
      if (stage_close) begin
        stage_done <= stage_write + (STAGE_W + 1)'(stage_load);
      end
      stage_settled <= stage_done;
      stage_read <= stage_read + (STAGE_W + 1)'(hdr_push);
      stage_count <= stage_count + (STAGE_W + 1)'(take_first) - (STAGE_W + 1)'(hdr_push);
    end
  end

  // Push a complete header into the FIFO
  assign hdr_push = (stage_read != stage_settled) && !hdr_full && !rst_fab;
  assign stage_word = stage_entry[stage_read[STAGE_W-1:0]];

  dcc_async_fifo #(
    .WIDTH ($bits(req_hdr_t)),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_hdr_fifo (
    .wclk (ck_fab),
    .wrst (fab_req_reset),
    .wvalid (hdr_push),
    .wdata (stage_word),
    .wfull (hdr_full),
    .rclk (ck_ctl),
    .rrst (ctl_req_reset),
    .rvalid (hdr_ready),
    .rdata (hdr_data),
    .rpop (hdr_pop && hdr_valid)
  );

  // Offer headers only while the controller side is open
  assign hdr_valid = hdr_ready && ctl_port_open;

  // Toggle a line's release bit in ck_ctl
  assign release_mask = wline_free_valid ? (LINES'(1) << wline_free_idx) : '0;

  always_ff @(posedge ck_ctl) begin
    if (ctl_req_reset) begin
      release_toggle <= '0;
    end else begin
      release_toggle <= release_toggle ^ release_mask;
    end
  end

  // Detect released lines in ck_fab
  dcc_sync #(
    .WIDTH (LINES)
  ) u_release_sync (
    .clk (ck_fab),
    .rst (fab_req_reset),
    .d (release_toggle),
    .q (release_seen)
  );

  // Compare with the toggles seen last cycle
  always_ff @(posedge ck_fab) begin
    if (fab_req_reset) begin
      release_last <= '0;
    end else begin
      release_last <= release_seen;
    end
  end

  assign released = release_seen ^ release_last;

endmodule
