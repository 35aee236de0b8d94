// L3 response port

module dcc_resp
  import dcc_pkg::*;
(
  input  logic scan_en,

  // controller side
  input  logic ck_ctl,
  input  logic rst_ctl,
  output logic rline_avail,
  output logic [LINE_W-1:0] rline_idx,
  input  logic rline_take,
  input  logic rsp_post_valid,
  input  rsp_hdr_t rsp_post,
  input  logic ctl_accepting,
  input  logic fab_drain,

  // fabric side
  input  logic ck_fab,
  input  logic rst_fab,
  input  logic rst_fab_n,
  output logic rbuf_ren,
  output logic [5:0] rbuf_raddr,
  input  logic [BEAT_W-1:0] rbuf_rdata,
  output logic l3_rsp_valid,
  input  logic l3_rsp_ready,
  output logic [1:0] l3_rsp_type,
  output logic [ID_W-1:0] l3_rsp_id,
  output logic [ADDR_W-1:0] l3_rsp_addr,
  output logic [BEAT_W-1:0] l3_rsp_data,
  output logic l3_rsp_last,

  // crossing resets from the intake
  input  logic fab_rsp_open,
  input  logic fab_rsp_reset,
  input  logic fab_release_reset,
  output logic rsp_busy,
  output logic rsp_empty,
  input  logic ctl_rsp_reset,
  input  logic ctl_release_reset,
  input  logic ctl_release_open,
  input  logic ctl_post_hold,
  output logic ctl_rsp_idle
);

  localparam int DESC_FIFO_DEPTH = 8;
  localparam int SLOTS = 2;

  // Posts are numbered so that kept EVICTs go again in post order. A posted
  // line is always among the last 128 posts, because at most 32 posted lines
  // wait before a fabric reset and the queue holds at most 32 accesses after it.
  localparam int ORDER_W = 8;
  localparam int RESEND_SPAN = 128;

  // posted header kept per response line
  typedef struct packed {
    logic [1:0] rtype;
    logic [ID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
  } line_header_t;

  // beat waiting for the output register
  typedef struct packed {
    rsp_hdr_t header;
    logic last;
  } beat_record_t;

  // response lines
  logic [LINES-1:0] line_free;
  logic [LINES-1:0] line_base;
  logic [LINES-1:0] line_rest;
  logic [LINES-1:0] line_next;
  logic post_discard;
  logic post_keep;
  logic [LINES-1:0] line_discard;
  logic [LINES-1:0] line_posted;
  logic [LINES-1:0] line_post;
  logic [LINES-1:0] line_evict;
  logic [LINES-1:0] line_unkept;
  logic base_found;
  logic rest_found;
  logic [LINE_W-1:0] base_index;
  logic [LINE_W-1:0] rest_index;
  logic [LINES-1:0] base_onehot;
  logic [LINES-1:0] rest_onehot;
  logic pool_avail;
  logic [LINES-1:0] pool_onehot;
  logic [LINE_W-1:0] pool_index;
  logic take;

  // posted headers
  line_header_t line_header [LINES];
  logic [ORDER_W-1:0] post_order;

  // line release, seen in ck_ctl
  logic [LINES-1:0] release_toggle;
  logic [LINES-1:0] release_seen;
  logic [LINES-1:0] release_last;
  logic [LINES-1:0] released;

  // post order queue
  logic [LINE_W-1:0] order_line [LINES];
  logic [LINE_W:0] order_write;
  logic [LINE_W:0] order_read;
  logic order_push;
  logic post_push;
  logic [LINE_W-1:0] order_push_line;
  logic [LINE_W-1:0] order_head;
  line_header_t head_header;

  // resend of kept EVICTs
  logic resending;
  logic [ORDER_W-1:0] resend_order;
  logic resend_caught_up;
  logic [LINES-1:0] resend_match;
  logic resend_found;
  logic [LINE_W-1:0] resend_line;

  // descriptor FIFO
  logic desc_push;
  logic desc_full;
  rsp_hdr_t desc_word;
  logic desc_valid;
  rsp_hdr_t desc;
  logic desc_pop;

  // beat issue
  logic second_beat;
  logic two_beats;
  logic issue_last;
  logic issue;
  logic [2:0] held;

  // beat in flight from the response buffer
  logic fetch_valid;
  logic fetch_clock;
  beat_record_t fetch;

  // prefetch slots
  beat_record_t slot_record [SLOTS];
  logic [BEAT_W-1:0] slot_data [SLOTS];
  logic [1:0] slot_count;
  logic slot_waiting;
  logic slot_head;
  logic slot_tail;
  logic slot_pop;
  logic slot_park;

  // output register
  logic advance;
  logic out_clock;
  logic out_load;
  logic out_valid;
  logic out_last;
  logic [1:0] out_rtype;
  logic [ID_W-1:0] out_id;
  logic [ADDR_W-1:0] out_addr;
  logic [LINE_W-1:0] out_line;
  logic [BEAT_W-1:0] out_data;
  beat_record_t out_source;
  logic [BEAT_W-1:0] out_source_data;

  // line release, sent from ck_fab
  logic taken_last;
  logic release_first_valid;
  logic release_second_valid;
  logic release_third_valid;
  logic [LINE_W-1:0] release_first_line;
  logic [LINE_W-1:0] release_second_line;
  logic [LINE_W-1:0] release_third_line;
  logic [LINES-1:0] release_mask;

  // Hand out the lowest free line
  // A take only chooses between two precomputed answers.
  assign take = rline_take && rline_avail;
  assign rline_avail = pool_avail && ctl_accepting;
  assign rline_idx = pool_index;

  // Free lines on release, discard and response-half reset
  // A drain discards every response other than an EVICT, and the reset frees
  // the lines of the posted responses that it does not keep.
  assign post_discard = rsp_post_valid && fab_drain && (rsp_post.rtype != RSP_EVICT);
  assign post_keep = rsp_post_valid && !post_discard;
  assign line_discard = post_discard ? (LINES'(1) << rsp_post.line) : '0;
  assign line_post = post_keep ? (LINES'(1) << rsp_post.line) : '0;
  assign line_unkept = ctl_rsp_reset ? (line_posted & ~line_evict) : '0;
  assign line_base = line_free | released | line_discard | line_unkept;
  assign line_rest = line_base & ~pool_onehot;
  assign line_next = take ? line_rest : line_base;

  dcc_priority_encoder #(
    .WIDTH (LINES)
  ) u_base_lowest (
    .request (line_base),
    .found (base_found),
    .onehot (base_onehot),
    .index (base_index)
  );

  dcc_priority_encoder #(
    .WIDTH (LINES)
  ) u_rest_lowest (
    .request (line_rest),
    .found (rest_found),
    .onehot (rest_onehot),
    .index (rest_index)
  );

  // Register the free lines and the next offer
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      line_free <= '1;
      pool_avail <= 1'b1;
      pool_onehot <= LINES'(1);
      pool_index <= '0;
    end else begin
      line_free <= line_next;
      pool_avail <= take ? rest_found : base_found;
      pool_onehot <= take ? rest_onehot : base_onehot;
      pool_index <= take ? rest_index : base_index;
    end
  end

  // Mark the lines that hold a posted response
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      line_posted <= '0;
    end else begin
      line_posted <= (line_posted | line_post) & ~(released | line_unkept);
    end
  end

  // Store each posted header with its post number
  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic record_clock;
    line_header_t header;
    logic [ORDER_W-1:0] order;

    // Gate the record's clock
    dcc_clock_gate u_gate (
      .clk (ck_ctl),
      .en (rsp_post_valid && (rsp_post.line == LINE_W'(i))),
      .test_en (scan_en),
      .gclk (record_clock)
    );

    // Records need no reset, a line is read only after its post.
    always_ff @(posedge record_clock) begin
      header.rtype <= rsp_post.rtype;
      header.id <= rsp_post.id;
      header.addr <= rsp_post.addr;
      order <= post_order;
    end

    assign line_header[i] = header;

    // Compare for the resend pass
    assign line_evict[i] = header.rtype == RSP_EVICT;
    assign resend_match[i] = line_posted[i] && line_evict[i] && (order == resend_order);
  end

  // Number the posts
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      post_order <= '0;
    end else begin
      post_order <= post_order + ORDER_W'(rsp_post_valid);
    end
  end

  // Queue posted lines in post order
  // From a fabric reset to the end of the resend pass a kept post waits for
  // the pass, which queues it in its turn.
  assign post_push = post_keep && !ctl_post_hold && !resending;
  assign order_push = post_push || (resending && resend_found);
  assign order_push_line = resending ? resend_line : rsp_post.line;

  always_ff @(posedge ck_ctl) begin
    if (order_push) begin
      order_line[order_write[LINE_W-1:0]] <= order_push_line;
    end
  end

  // Advance the queue pointers
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl || ctl_rsp_reset) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      order_write <= order_write + (LINE_W + 1)'(order_push);
      order_read <= order_read + (LINE_W + 1)'(desc_push);
    end
  end

  // Send the oldest queued line's descriptor across
  assign order_head = order_line[order_read[LINE_W-1:0]];
  assign head_header = line_header[order_head];
  assign desc_push = (order_write != order_read) && !desc_full && !ctl_rsp_reset;
  assign desc_word.rtype = head_header.rtype;
  assign desc_word.id = head_header.id;
  assign desc_word.addr = head_header.addr;
  assign desc_word.line = order_head;

  dcc_async_fifo #(
    .WIDTH ($bits(rsp_hdr_t)),
    .DEPTH (DESC_FIFO_DEPTH)
  ) u_desc_fifo (
    .wclk (ck_ctl),
    .wrst (ctl_rsp_reset),
    .wvalid (desc_push),
    .wdata (desc_word),
    .wfull (desc_full),
    .rclk (ck_fab),
    .rrst (fab_rsp_reset),
    .rvalid (desc_valid),
    .rdata (desc),
    .rpop (desc_pop)
  );

  // Resend kept EVICTs after a response-half reset
  // The pass walks the post numbers from 128 back up to the newest post, so
  // the EVICTs posted while it runs are queued in their turn too.
  assign resend_found = |resend_match;
  assign resend_caught_up = resend_order == post_order;

  // Encode the matching line
  // Post numbers are unique among held lines, so at most one line matches.
  always_comb begin
    resend_line = '0;
    for (int i = 0; i < LINES; i++) begin
      if (resend_match[i]) begin
        resend_line = resend_line | LINE_W'(i);
      end
    end
  end

  // Step through the post numbers
  // Only the response-half reset of a drain starts a pass, because a controller
  // reset leaves no posted line. A post in the cycle that catches up gets the
  // current number, so the pass waits one more cycle for it.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      resending <= 1'b0;
      resend_order <= '0;
    end else if (ctl_rsp_reset && !ctl_release_reset) begin
      resending <= 1'b1;
      resend_order <= post_order - ORDER_W'(RESEND_SPAN);
    end else if (resending) begin
      if (!resend_caught_up) begin
        resend_order <= resend_order + ORDER_W'(1);
      end else if (!rsp_post_valid) begin
        resending <= 1'b0;
      end
    end
  end

  // Report every kept post queued
  assign ctl_rsp_idle = (order_write == order_read) && !resending;

  // Receive line releases from ck_fab
  // A fabric reset keeps the toggles running, so no release in flight is lost.
  // A controller reset ignores them until both sides have reset them.
  dcc_sync #(
    .WIDTH (LINES)
  ) u_release_sync (
    .clk (ck_ctl),
    .rst (rst_ctl || ctl_release_reset),
    .d (release_toggle),
    .q (release_seen)
  );

  // Compare with the toggles seen last cycle
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl || ctl_release_reset) begin
      release_last <= '0;
    end else if (ctl_release_open) begin
      release_last <= release_seen;
    end
  end

  assign released = ctl_release_open ? (release_seen ^ release_last) : '0;

  // Issue the next beat
  // At most three beats are held or in flight, so read data always has a place.
  assign two_beats = (desc.rtype == RSP_HIT) || (desc.rtype == RSP_EVICT);
  assign issue_last = !two_beats || second_beat;
  assign held = 3'(out_valid) + 3'(slot_count) + 3'(fetch_valid);
  assign issue = desc_valid && (second_beat || fab_rsp_open) && (held < 3'd3);
  assign desc_pop = issue && issue_last;
  assign rbuf_ren = issue && two_beats;
  assign rbuf_raddr = {desc.line, second_beat};

  // Track the beat within its response
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      second_beat <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (issue) begin
        second_beat <= !issue_last;
      end
      fetch_valid <= issue;
    end
  end

  // Remember the beat whose data is being read
  dcc_clock_gate u_fetch_gate (
    .clk (ck_fab),
    .en (issue),
    .test_en (scan_en),
    .gclk (fetch_clock)
  );

  // The fetch record needs no reset, fetch_valid qualifies it.
  always_ff @(posedge fetch_clock) begin
    fetch.header <= desc;
    fetch.last <= issue_last;
  end

  // Move beats towards the output register
  assign advance = !out_valid || l3_rsp_ready;
  assign slot_waiting = slot_count != 2'd0;
  assign slot_pop = advance && slot_waiting;
  assign slot_park = fetch_valid && !(advance && !slot_waiting);
  assign slot_tail = slot_head ^ slot_count[0];
  assign out_load = advance && (slot_waiting || fetch_valid);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;
    beat_record_t record;
    logic [BEAT_W-1:0] data;

    // Gate the slot's clock
    dcc_clock_gate u_gate (
      .clk (ck_fab),
      .en (slot_park && (slot_tail == 1'(i))),
      .test_en (scan_en),
      .gclk (slot_clock)
    );

    // Slots need no reset, slot_count qualifies them.
    always_ff @(posedge slot_clock) begin
      record <= fetch;
      data <= rbuf_rdata;
    end

    assign slot_record[i] = record;
    assign slot_data[i] = data;
  end

  // Advance the slot pointers
  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      slot_count <= '0;
      slot_head <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(slot_park) - 2'(slot_pop);
      slot_head <= slot_head ^ slot_pop;
    end
  end

  // Load the output register
  // The source is selected by slot_waiting rather than slot_pop, to keep
  // l3_rsp_ready off the select of every payload bit. The two agree whenever
  // the register loads.
  assign out_source = slot_waiting ? slot_record[slot_head] : fetch;
  assign out_source_data = slot_waiting ? slot_data[slot_head] : rbuf_rdata;

  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_rtype <= '0;
    end else begin
      if (advance) begin
        out_valid <= slot_waiting || fetch_valid;
      end
      if (out_load) begin
        out_last <= out_source.last;
        out_rtype <= out_source.header.rtype;
      end
    end
  end

  // Gate the payload's clock
  dcc_clock_gate u_out_gate (
    .clk (ck_fab),
    .en (out_load),
    .test_en (scan_en),
    .gclk (out_clock)
  );

  // The output payload needs no reset, out_valid qualifies it.
  always_ff @(posedge out_clock) begin
    out_id <= out_source.header.id;
    out_addr <= out_source.header.addr;
    out_line <= out_source.header.line;
    out_data <= out_source_data;
  end

  // Offer the beat
  // The raw reset drops valid before the synchroniser sees it.
  assign l3_rsp_valid = out_valid && rst_fab_n;
  assign l3_rsp_type = out_rtype;
  assign l3_rsp_id = out_id;
  assign l3_rsp_addr = out_addr;
  assign l3_rsp_data = out_data;
  assign l3_rsp_last = out_last;

  // Report a response or a line release in progress to the handshake
  assign rsp_busy = out_valid || slot_waiting || fetch_valid || second_beat || release_first_valid
    || release_second_valid || release_third_valid;
  assign rsp_empty = !rsp_busy && !desc_valid;

  // Release the line after its last beat
  // The toggle flips three edges after the beat. A beat that the raw reset hid
  // from the L3 then releases nothing even when the reset synchroniser catches
  // the reset one edge late, and its EVICT is sent again.
  assign taken_last = out_valid && l3_rsp_ready && out_last;

  always_ff @(posedge ck_fab) begin
    if (rst_fab) begin
      release_first_valid <= 1'b0;
      release_second_valid <= 1'b0;
      release_third_valid <= 1'b0;
      release_first_line <= '0;
      release_second_line <= '0;
      release_third_line <= '0;
    end else begin
      release_first_valid <= taken_last;
      release_second_valid <= release_first_valid;
      release_third_valid <= release_second_valid;
      release_first_line <= out_line;
      release_second_line <= release_first_line;
      release_third_line <= release_second_line;
    end
  end

  // Flip the line's toggle
  assign release_mask = (release_third_valid && !rst_fab) ? (LINES'(1) << release_third_line) : '0;

  always_ff @(posedge ck_fab) begin
    if (fab_release_reset) begin
      release_toggle <= '0;
    end else begin
      release_toggle <= release_toggle ^ release_mask;
    end
  end

endmodule
