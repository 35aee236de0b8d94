// Access path

module dcc_access
  import dcc_pkg::*;
(
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic rst_ctl_n,
  input  cfg_t cfg,

  // grant and completion
  input  logic acc_valid,
  input  acc_t acc,
  output logic acc_ready,
  output logic done_valid,
  output logic [BANK_W-1:0] done_bank,

  // bank engine
  input  logic [BANKS-1:0] act_ok,
  input  logic [BANKS-1:0] rd_ok,
  input  logic [BANKS-1:0] wr_ok,
  input  logic [BANKS-1:0] pre_ok,
  input  logic window_ok,
  input  logic [BANKS-1:0] bank_due,
  input  logic [BANKS-1:0] drain_due,
  output logic cmd_act_valid,
  output logic [BANK_W-1:0] cmd_act_bank,
  output logic cmd_pre_valid,
  output logic [BANK_W-1:0] cmd_pre_bank,
  output logic cmd_rd_valid,
  output logic [BANK_W-1:0] cmd_rd_bank,
  output logic cmd_wr_valid,
  output logic [BANK_W-1:0] cmd_wr_bank,
  input  logic maint_valid,
  input  logic [1:0] maint_kind,
  input  logic [BANK_W-1:0] maint_bank,
  output logic maint_ack,
  input  logic cke,

  // write buffer read port
  output logic wbuf_ren,
  output logic [5:0] wbuf_raddr,
  input  logic [BEAT_W-1:0] wbuf_rdata,
  output logic wline_free_valid,
  output logic [LINE_W-1:0] wline_free_idx,

  // response buffer write port
  output logic rbuf_wen,
  output logic [5:0] rbuf_waddr,
  output logic [BEAT_W-1:0] rbuf_wdata,
  output logic rsp_post_valid,
  output rsp_hdr_t rsp_post,

  // DFI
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
  output logic [511:0] dfi_wrdata,
  output logic [63:0] dfi_wrdata_mask,
  output logic dfi_wrdata_en_p0,
  output logic dfi_wrdata_en_p1,
  output logic dfi_rddata_en_p0,
  output logic dfi_rddata_en_p1,
  input  logic [511:0] dfi_rddata,
  input  logic [1:0] dfi_rddata_valid
);

  localparam int CONTEXTS = 4;
  localparam int CONTEXT_W = $clog2(CONTEXTS);

  // access table
  logic [BANKS-1:0] act_request;
  logic [BANKS-1:0] pre_request;
  logic [BANKS-1:0] start_request;
  logic [BANKS-1:0] due_older;
  logic [BANKS-1:0] job_request;
  logic context_available_next;
  logic [CONTEXT_W-1:0] context_next;
  logic write_overdue;
  logic columns_busy;
  logic context_take;
  logic [CONTEXT_W-1:0] context_take_index;
  logic [BANKS-1:0] act_grant;
  logic [BANKS-1:0] pre_grant;
  logic [BANKS-1:0] start_grant;
  logic start_valid;
  logic result_valid;
  logic [BANK_W-1:0] result_bank;
  logic result_hit;
  logic [WAY_W-1:0] result_way;
  logic result_evict;
  logic [TAG_W-1:0] result_victim_tag;
  logic landed_valid;
  logic [BANK_W-1:0] landed_bank;
  logic [BANKS-1:0] job_take_grant;
  logic job_done;
  logic [BANK_W-1:0] job_bank;
  logic line_release_valid;
  logic [BANK_W-1:0] line_release_bank;
  logic [BANKS-1:0][ROW_W-1:0] bank_row;
  logic [BANKS-1:0][TAG_W-1:0] bank_tag;
  logic [BANKS-1:0][1:0] bank_op;
  logic [BANKS-1:0][CONTEXT_W-1:0] bank_context;
  logic [BANKS-1:0][LINE_W-1:0] bank_rline;
  logic [BANKS-1:0][LINE_W-1:0] bank_wline;
  logic [BANKS-1:0] bank_hit;
  logic [BANKS-1:0][WAY_W-1:0] bank_way;

  dcc_access_table #(
    .CONTEXT_W (CONTEXT_W)
  ) u_table (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .acc_valid (acc_valid),
    .acc (acc),
    .acc_ready (acc_ready),
    .done_valid (done_valid),
    .done_bank (done_bank),
    .act_request (act_request),
    .pre_request (pre_request),
    .start_request (start_request),
    .job_request (job_request),
    .bank_due (bank_due),
    .drain_due (drain_due),
    .due_older (due_older),
    .context_available_next (context_available_next),
    .context_next (context_next),
    .write_overdue (write_overdue),
    .columns_busy (columns_busy),
    .context_take (context_take),
    .context_take_index (context_take_index),
    .act_valid (cmd_act_valid),
    .act_grant (act_grant),
    .pre_grant (pre_grant),
    .start_grant (start_grant),
    .result_valid (result_valid),
    .result_bank (result_bank),
    .result_hit (result_hit),
    .result_way (result_way),
    .result_evict (result_evict),
    .result_victim_tag (result_victim_tag),
    .landed_valid (landed_valid),
    .landed_bank (landed_bank),
    .job_take_grant (job_take_grant),
    .job_done (job_done),
    .job_bank (job_bank),
    .line_release_valid (line_release_valid),
    .line_release_bank (line_release_bank),
    .bank_row (bank_row),
    .bank_tag (bank_tag),
    .bank_op (bank_op),
    .bank_context (bank_context),
    .bank_rline (bank_rline),
    .bank_wline (bank_wline),
    .bank_hit (bank_hit),
    .bank_way (bank_way),
    .rsp_post_valid (rsp_post_valid),
    .rsp_post (rsp_post),
    .wline_free_valid (wline_free_valid),
    .wline_free_idx (wline_free_idx)
  );

  // command unit
  logic data_read_valid;
  logic [BANK_W-1:0] data_read_bank;
  logic [COL_W-1:0] data_read_column;
  logic data_slot_empty;
  logic write_request;
  logic [COL_W-1:0] write_column;
  logic write_grant;
  logic read_valid;
  logic head_valid;
  logic head_is_data;
  logic [BANK_W-1:0] head_bank;
  logic [1:0] head_burst;
  logic [TAG_W-1:0] head_tag;
  logic [1:0] head_op;
  logic [CONTEXT_W-1:0] head_context;
  logic [LINE_W-1:0] head_rline;

  dcc_cmd #(
    .CONTEXT_W (CONTEXT_W)
  ) u_cmd (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .rst_ctl_n (rst_ctl_n),
    .t_rdlat (cfg.t_rdlat),
    .t_wrlat (cfg.t_wrlat),
    .t_wtr (cfg.t_wtr),
    .t_rtw (cfg.t_rtw),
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
    .act_request (act_request),
    .pre_request (pre_request),
    .start_request (start_request),
    .bank_due (bank_due),
    .due_older (due_older),
    .bank_row (bank_row),
    .bank_tag (bank_tag),
    .bank_op (bank_op),
    .bank_context (bank_context),
    .bank_rline (bank_rline),
    .act_grant (act_grant),
    .pre_grant (pre_grant),
    .start_grant (start_grant),
    .start_valid (start_valid),
    .data_read_valid (data_read_valid),
    .data_read_bank (data_read_bank),
    .data_read_column (data_read_column),
    .data_slot_empty (data_slot_empty),
    .write_overdue (write_overdue),
    .columns_busy (columns_busy),
    .write_request (write_request),
    .write_bank (job_bank),
    .write_column (write_column),
    .write_grant (write_grant),
    .return_valid (read_valid),
    .head_valid (head_valid),
    .head_is_data (head_is_data),
    .head_bank (head_bank),
    .head_burst (head_burst),
    .head_tag (head_tag),
    .head_op (head_op),
    .head_context (head_context),
    .head_rline (head_rline),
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
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1)
  );

  // read data unit
  logic [BURST_W-1:0] read_data;
  logic tag_valid;

  dcc_rdata u_rdata (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .dfi_rddata (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .read_data (read_data),
    .read_valid (read_valid),
    .head_valid (head_valid),
    .head_is_data (head_is_data),
    .head_bank (head_bank),
    .head_rline (head_rline),
    .tag_valid (tag_valid),
    .rbuf_wen (rbuf_wen),
    .rbuf_waddr (rbuf_waddr),
    .rbuf_wdata (rbuf_wdata),
    .landed_valid (landed_valid),
    .landed_bank (landed_bank)
  );

  // tag unit
  logic context_release_valid;
  logic [CONTEXT_W-1:0] context_release;
  logic build_clear;
  logic build_update;
  logic [1:0] build_burst;
  logic [CONTEXT_W-1:0] build_context;
  logic [BURST_W-1:0] build_data;
  logic [MASK_W-1:0] build_mask;

  dcc_tag #(
    .CONTEXTS (CONTEXTS),
    .CONTEXT_W (CONTEXT_W)
  ) u_tag (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .burst_valid (tag_valid),
    .burst_data (read_data),
    .burst_bank (head_bank),
    .burst_index (head_burst),
    .burst_tag (head_tag),
    .burst_op (head_op),
    .burst_context (head_context),
    .take_valid (context_take),
    .take_context (context_take_index),
    .context_available_next (context_available_next),
    .context_next (context_next),
    .release_valid (context_release_valid),
    .release_context (context_release),
    .result_valid (result_valid),
    .result_bank (result_bank),
    .result_hit (result_hit),
    .result_way (result_way),
    .result_evict (result_evict),
    .result_victim_tag (result_victim_tag),
    .data_read_valid (data_read_valid),
    .data_read_bank (data_read_bank),
    .data_read_column (data_read_column),
    .data_slot_empty (data_slot_empty),
    .build_clear (build_clear),
    .build_update (build_update),
    .build_burst (build_burst),
    .build_context (build_context),
    .build_data (build_data),
    .build_mask (build_mask)
  );

  // write data unit
  dcc_wdata #(
    .CONTEXT_W (CONTEXT_W)
  ) u_wdata (
    .ck_ctl (ck_ctl),
    .rst_ctl (rst_ctl),
    .rst_ctl_n (rst_ctl_n),
    .t_wrlat (cfg.t_wrlat),
    .job_request (job_request),
    .wr_ok (wr_ok),
    .bank_op (bank_op),
    .bank_hit (bank_hit),
    .bank_way (bank_way),
    .bank_wline (bank_wline),
    .bank_context (bank_context),
    .job_take_grant (job_take_grant),
    .job_done (job_done),
    .job_bank (job_bank),
    .line_release_valid (line_release_valid),
    .line_release_bank (line_release_bank),
    .write_request (write_request),
    .write_column (write_column),
    .write_grant (write_grant),
    .wbuf_ren (wbuf_ren),
    .wbuf_raddr (wbuf_raddr),
    .wbuf_rdata (wbuf_rdata),
    .build_clear (build_clear),
    .build_update (build_update),
    .build_burst (build_burst),
    .build_context (build_context),
    .build_data (build_data),
    .build_mask (build_mask),
    .context_release_valid (context_release_valid),
    .context_release (context_release),
    .dfi_wrdata (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1)
  );

endmodule
