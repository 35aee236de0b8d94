// Amami-DCC channel controller

module dcc
  import dcc_pkg::*;
(
  // clocks and resets
  input  logic ck_ctl_hi,
  input  logic ck_ctl_lo,
  input  logic ck_fab,
  input  logic ck_ring,
  input  logic ck_scan,
  input  logic rst_fab_n,
  input  logic rst_ctl_n,
  input  logic rst_ring_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // L3 request
  input  logic l3_req_valid,
  output logic l3_req_ready,
  input  logic [1:0] l3_req_op,
  input  logic [7:0] l3_req_id,
  input  logic [41:0] l3_req_addr,
  input  logic [255:0] l3_req_data,
  input  logic l3_req_last,

  // L3 response
  output logic l3_rsp_valid,
  input  logic l3_rsp_ready,
  output logic [1:0] l3_rsp_type,
  output logic [7:0] l3_rsp_id,
  output logic [41:0] l3_rsp_addr,
  output logic [255:0] l3_rsp_data,
  output logic l3_rsp_last,

  // DFI command, phase 0 column and phase 1 row
  output logic [13:0] dfi_address_p0,
  output logic [13:0] dfi_address_p1,
  output logic [3:0] dfi_bank_p0,
  output logic [3:0] dfi_bank_p1,
  output logic dfi_cs_n_p0,
  output logic dfi_cs_n_p1,
  output logic dfi_ras_n_p0,
  output logic dfi_ras_n_p1,
  output logic dfi_cas_n_p0,
  output logic dfi_cas_n_p1,
  output logic dfi_we_n_p0,
  output logic dfi_we_n_p1,
  output logic dfi_cke_p0,
  output logic dfi_cke_p1,

  // DFI data
  output logic [511:0] dfi_wrdata,
  output logic [63:0] dfi_wrdata_mask,
  output logic dfi_wrdata_en_p0,
  output logic dfi_wrdata_en_p1,
  output logic dfi_rddata_en_p0,
  output logic dfi_rddata_en_p1,
  input  logic [511:0] dfi_rddata,
  input  logic [1:0] dfi_rddata_valid,

  // DFI control
  output logic dfi_init_start,
  input  logic dfi_init_complete,
  output logic dfi_frequency,

  // register ring
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic [3:0] ring_node_id
);

  // clocks
  logic ck_ctl;
  logic ck_fab_root;
  logic ck_ring_root;
  logic sel_lo;
  logic mux_hi_active;
  logic mux_lo_active;

  dcc_clocks u_clocks (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .ck_fab (ck_fab),
    .ck_ring (ck_ring),
    .ck_scan (ck_scan),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .rst_ctl_n (rst_ctl_n),
    .sel_lo (sel_lo),
    .ck_ctl (ck_ctl),
    .ck_fab_root (ck_fab_root),
    .ck_ring_root (ck_ring_root),
    .mux_hi_active (mux_hi_active),
    .mux_lo_active (mux_lo_active)
  );

  // resets, assertion and release both synchronous
  logic rst_ctl;
  logic rst_fab;
  logic rst_ring;

  dcc_reset_sync u_rst_ctl (
    .clk (ck_ctl),
    .test_mode (test_mode),
    .rst_n_in (rst_ctl_n),
    .rst_out (rst_ctl)
  );

  dcc_reset_sync u_rst_fab (
    .clk (ck_fab_root),
    .test_mode (test_mode),
    .rst_n_in (rst_fab_n),
    .rst_out (rst_fab)
  );

  dcc_reset_sync u_rst_ring (
    .clk (ck_ring_root),
    .test_mode (test_mode),
    .rst_n_in (rst_ring_n),
    .rst_out (rst_ring)
  );

  // register shadows
  cfg_t cfg;
  logic stat_init_done;
  logic stat_clear_done;
  logic stat_rate_lo;
  logic stat_self_refresh;
  logic cfg_loaded;

  dcc_ring u_ring (
    .ck_ring (ck_ring_root),
    .rst_ring (rst_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id (ring_node_id),
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .cfg (cfg),
    .stat_init_done (stat_init_done),
    .stat_clear_done (stat_clear_done),
    .stat_rate_lo (stat_rate_lo),
    .stat_self_refresh (stat_self_refresh),
    .cfg_loaded (cfg_loaded)
  );

  // write buffer, ck_fab writes and ck_ctl reads
  logic wbuf_wen;
  logic [5:0] wbuf_waddr;
  logic [BEAT_W-1:0] wbuf_wdata;
  logic wbuf_ren;
  logic [5:0] wbuf_raddr;
  logic [BEAT_W-1:0] wbuf_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_wbuf
    dcc_sram_2clk u_sram (
      .wclk (ck_fab_root),
      .wen (wbuf_wen),
      .waddr (wbuf_waddr),
      .wdata (wbuf_wdata[64*m +: 64]),
      .rclk (ck_ctl),
      .ren (wbuf_ren),
      .raddr (wbuf_raddr),
      .rdata (wbuf_rdata[64*m +: 64])
    );
  end

  // response buffer, ck_ctl writes and ck_fab reads
  logic rbuf_wen;
  logic [5:0] rbuf_waddr;
  logic [BEAT_W-1:0] rbuf_wdata;
  logic rbuf_ren;
  logic [5:0] rbuf_raddr;
  logic [BEAT_W-1:0] rbuf_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_rbuf
    dcc_sram_2clk u_sram (
      .wclk (ck_ctl),
      .wen (rbuf_wen),
      .waddr (rbuf_waddr),
      .wdata (rbuf_wdata[64*m +: 64]),
      .rclk (ck_fab_root),
      .ren (rbuf_ren),
      .raddr (rbuf_raddr),
      .rdata (rbuf_rdata[64*m +: 64])
    );
  end

  // L3 request intake
  logic hdr_valid;
  req_hdr_t hdr_data;
  logic hdr_pop;
  logic wline_free_valid;
  logic [LINE_W-1:0] wline_free_idx;
  logic ctl_accepting;
  logic queue_empty;
  logic fab_drain;

  // crossing resets shared by the intake and the response port
  logic fab_rsp_open;
  logic fab_rsp_reset;
  logic fab_release_reset;
  logic rsp_busy;
  logic rsp_empty;
  logic ctl_rsp_reset;
  logic ctl_release_reset;
  logic ctl_release_open;
  logic ctl_post_hold;
  logic ctl_rsp_idle;

  dcc_intake u_intake (
    .ck_fab (ck_fab_root),
    .rst_fab (rst_fab),
    .rst_fab_n (rst_fab_n),
    .scan_en (scan_en),
    .l3_req_valid (l3_req_valid),
    .l3_req_ready (l3_req_ready),
    .l3_req_op (l3_req_op),
    .l3_req_id (l3_req_id),
    .l3_req_addr (l3_req_addr),
    .l3_req_data (l3_req_data),
    .l3_req_last (l3_req_last),
    .wbuf_wen (wbuf_wen),
    .wbuf_waddr (wbuf_waddr),
    .wbuf_wdata (wbuf_wdata),
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .hdr_valid (hdr_valid),
    .hdr_data (hdr_data),
    .hdr_pop (hdr_pop),
    .wline_free_valid (wline_free_valid),
    .wline_free_idx (wline_free_idx),
    .ctl_accepting (ctl_accepting),
    .queue_empty (queue_empty),
    .fab_drain (fab_drain),
    .fab_rsp_open (fab_rsp_open),
    .fab_rsp_reset (fab_rsp_reset),
    .fab_release_reset (fab_release_reset),
    .rsp_busy (rsp_busy),
    .rsp_empty (rsp_empty),
    .ctl_rsp_reset (ctl_rsp_reset),
    .ctl_release_reset (ctl_release_reset),
    .ctl_release_open (ctl_release_open),
    .ctl_post_hold (ctl_post_hold),
    .ctl_rsp_idle (ctl_rsp_idle)
  );

  // scheduler
  logic rline_avail;
  logic [LINE_W-1:0] rline_idx;
  logic rline_take;
  logic acc_valid;
  acc_t acc;
  logic acc_ready;
  logic done_valid;
  logic [BANK_W-1:0] done_bank;
  logic [BANKS-1:0] bank_block;
  logic [BANKS-1:0] drain_due;
  logic [BANKS-1:0] bank_busy;
  logic grant_halt;
  logic clear_start;
  logic clear_done;

  dcc_sched u_sched (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .scan_en (scan_en),
    .cfg (cfg),
    .hdr_valid (hdr_valid),
    .hdr_data (hdr_data),
    .hdr_pop (hdr_pop),
    .rline_avail (rline_avail),
    .rline_idx (rline_idx),
    .rline_take (rline_take),
    .acc_valid (acc_valid),
    .acc (acc),
    .acc_ready (acc_ready),
    .done_valid (done_valid),
    .done_bank (done_bank),
    .bank_block (bank_block),
    .bank_busy (bank_busy),
    .grant_halt (grant_halt),
    .clear_start (clear_start),
    .clear_done (clear_done),
    .fab_drain (fab_drain),
    .queue_empty (queue_empty)
  );

  // bank engine
  logic [BANKS-1:0] act_ok;
  logic [BANKS-1:0] rd_ok;
  logic [BANKS-1:0] wr_ok;
  logic [BANKS-1:0] pre_ok;
  logic window_ok;
  logic cmd_act_valid;
  logic [BANK_W-1:0] cmd_act_bank;
  logic cmd_pre_valid;
  logic [BANK_W-1:0] cmd_pre_bank;
  logic cmd_rd_valid;
  logic [BANK_W-1:0] cmd_rd_bank;
  logic cmd_wr_valid;
  logic [BANK_W-1:0] cmd_wr_bank;
  logic maint_valid;
  logic [1:0] maint_kind;
  logic [BANK_W-1:0] maint_bank;
  logic maint_ack;
  logic cke;

  dcc_bank u_bank (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .rst_ctl_n (rst_ctl_n),
    .cfg (cfg),
    .cfg_loaded (cfg_loaded),
    .act_ok (act_ok),
    .rd_ok (rd_ok),
    .wr_ok (wr_ok),
    .pre_ok (pre_ok),
    .window_ok (window_ok),
    .cmd_act_valid (cmd_act_valid),
    .cmd_act_bank (cmd_act_bank),
    .cmd_pre_valid (cmd_pre_valid),
    .cmd_pre_bank (cmd_pre_bank),
    .cmd_rd_valid (cmd_rd_valid),
    .cmd_rd_bank (cmd_rd_bank),
    .cmd_wr_valid (cmd_wr_valid),
    .cmd_wr_bank (cmd_wr_bank),
    .maint_valid (maint_valid),
    .maint_kind (maint_kind),
    .maint_bank (maint_bank),
    .maint_ack (maint_ack),
    .cke (cke),
    .bank_busy (bank_busy),
    .bank_block (bank_block),
    .drain_due (drain_due),
    .grant_halt (grant_halt),
    .clear_start (clear_start),
    .clear_done (clear_done),
    .ctl_accepting (ctl_accepting),
    .sel_lo (sel_lo),
    .mux_hi_active (mux_hi_active),
    .mux_lo_active (mux_lo_active),
    .dfi_init_start (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency (dfi_frequency),
    .stat_init_done (stat_init_done),
    .stat_clear_done (stat_clear_done),
    .stat_rate_lo (stat_rate_lo),
    .stat_self_refresh (stat_self_refresh)
  );

  // access path: commands, tags, read and write data
  logic rsp_post_valid;
  rsp_hdr_t rsp_post;

  dcc_access u_access (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .rst_ctl_n (rst_ctl_n),
    .cfg (cfg),
    .acc_valid (acc_valid),
    .acc (acc),
    .acc_ready (acc_ready),
    .done_valid (done_valid),
    .done_bank (done_bank),
    .act_ok (act_ok),
    .rd_ok (rd_ok),
    .wr_ok (wr_ok),
    .pre_ok (pre_ok),
    .window_ok (window_ok),
    .bank_due (bank_block),
    .drain_due (drain_due),
    .cmd_act_valid (cmd_act_valid),
    .cmd_act_bank (cmd_act_bank),
    .cmd_pre_valid (cmd_pre_valid),
    .cmd_pre_bank (cmd_pre_bank),
    .cmd_rd_valid (cmd_rd_valid),
    .cmd_rd_bank (cmd_rd_bank),
    .cmd_wr_valid (cmd_wr_valid),
    .cmd_wr_bank (cmd_wr_bank),
    .maint_valid (maint_valid),
    .maint_kind (maint_kind),
    .maint_bank (maint_bank),
    .maint_ack (maint_ack),
    .cke (cke),
    .wbuf_ren (wbuf_ren),
    .wbuf_raddr (wbuf_raddr),
    .wbuf_rdata (wbuf_rdata),
    .wline_free_valid (wline_free_valid),
    .wline_free_idx (wline_free_idx),
    .rbuf_wen (rbuf_wen),
    .rbuf_waddr (rbuf_waddr),
    .rbuf_wdata (rbuf_wdata),
    .rsp_post_valid (rsp_post_valid),
    .rsp_post (rsp_post),
    .dfi_address_p0 (dfi_address_p0),
    .dfi_address_p1 (dfi_address_p1),
    .dfi_bank_p0 (dfi_bank_p0),
    .dfi_bank_p1 (dfi_bank_p1),
    .dfi_cs_n_p0 (dfi_cs_n_p0),
    .dfi_cs_n_p1 (dfi_cs_n_p1),
    .dfi_ras_n_p0 (dfi_ras_n_p0),
    .dfi_ras_n_p1 (dfi_ras_n_p1),
    .dfi_cas_n_p0 (dfi_cas_n_p0),
    .dfi_cas_n_p1 (dfi_cas_n_p1),
    .dfi_we_n_p0 (dfi_we_n_p0),
    .dfi_we_n_p1 (dfi_we_n_p1),
    .dfi_cke_p0 (dfi_cke_p0),
    .dfi_cke_p1 (dfi_cke_p1),
    .dfi_wrdata (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid)
  );

  // L3 response
  dcc_resp u_resp (
    .scan_en (scan_en),
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .rline_avail (rline_avail),
    .rline_idx (rline_idx),
    .rline_take (rline_take),
    .rsp_post_valid (rsp_post_valid),
    .rsp_post (rsp_post),
    .ctl_accepting (ctl_accepting),
    .fab_drain (fab_drain),
    .ck_fab (ck_fab_root),
    .rst_fab (rst_fab),
    .rst_fab_n (rst_fab_n),
    .rbuf_ren (rbuf_ren),
    .rbuf_raddr (rbuf_raddr),
    .rbuf_rdata (rbuf_rdata),
    .l3_rsp_valid (l3_rsp_valid),
    .l3_rsp_ready (l3_rsp_ready),
    .l3_rsp_type (l3_rsp_type),
    .l3_rsp_id (l3_rsp_id),
    .l3_rsp_addr (l3_rsp_addr),
    .l3_rsp_data (l3_rsp_data),
    .l3_rsp_last (l3_rsp_last),
    .fab_rsp_open (fab_rsp_open),
    .fab_rsp_reset (fab_rsp_reset),
    .fab_release_reset (fab_release_reset),
    .rsp_busy (rsp_busy),
    .rsp_empty (rsp_empty),
    .ctl_rsp_reset (ctl_rsp_reset),
    .ctl_release_reset (ctl_release_reset),
    .ctl_release_open (ctl_release_open),
    .ctl_post_hold (ctl_post_hold),
    .ctl_rsp_idle (ctl_rsp_idle)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
