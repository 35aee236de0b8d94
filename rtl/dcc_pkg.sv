// Amami-DCC shared definitions

package dcc_pkg;

  // request and line sizes
  localparam int ADDR_W = 42;
  localparam int ID_W = 8;
  localparam int BEAT_W = 256;
  localparam int BURST_W = 512;
  localparam int MASK_W = 64;

  // DRAM organisation
  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int ROW_W = 14;
  localparam int COL_W = 5;
  localparam int TAG_W = 24;
  localparam int WAYS = 29;
  localparam int WAY_W = 5;
  localparam int AGE_W = 5;
  localparam int AGE_MAX = 28;

  // buffers and queue
  localparam int LINES = 32;
  localparam int LINE_W = 5;
  localparam int QUEUE_DEPTH = 28;
  localparam int QIDX_W = $clog2(QUEUE_DEPTH);
  localparam int HDR_FIFO_DEPTH = 8;

  // request and response codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [1:0] RSP_HIT = 2'd0;
  localparam logic [1:0] RSP_MISS = 2'd1;
  localparam logic [1:0] RSP_DONE = 2'd2;
  localparam logic [1:0] RSP_EVICT = 2'd3;

  // maintenance row commands from the bank engine
  localparam logic [1:0] MAINT_REF = 2'd0;
  localparam logic [1:0] MAINT_SRE = 2'd1;
  localparam logic [1:0] MAINT_SRX = 2'd2;

  // request header, L3 intake to scheduler
  typedef struct packed {
    logic [1:0] op;
    logic [ID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
    logic [LINE_W-1:0] wline;
  } req_hdr_t;

  // granted access, scheduler to access path
  typedef struct packed {
    logic [1:0] op;
    logic [ID_W-1:0] id;
    logic [TAG_W-1:0] tag;
    logic [ROW_W-1:0] row;
    logic [BANK_W-1:0] bank;
    logic [LINE_W-1:0] wline;
    logic [LINE_W-1:0] rline;
  } acc_t;

  // response descriptor, access path to response port
  typedef struct packed {
    logic [1:0] rtype;
    logic [ID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
    logic [LINE_W-1:0] line;
  } rsp_hdr_t;

  // Register shadows in ck_ctl
  // The structure is packed from its first member down, so t_faw goes first and every older field keeps its bits.
  typedef struct packed {
    logic [5:0] t_faw;
    logic [5:0] t_rcd;
    logic [5:0] t_rp;
    logic [6:0] t_ras;
    logic [6:0] t_rc;
    logic [5:0] t_wr;
    logic [4:0] t_wtr;
    logic [3:0] t_rrd;
    logic [3:0] t_rtp;
    logic [4:0] t_rtw;
    logic [4:0] t_rdlat;
    logic [4:0] t_wrlat;
    logic [7:0] t_rfc;
    logic [11:0] t_refi;
    logic [7:0] t_xs;
    logic [ROW_W-1:0] clear_first;
    logic [ROW_W:0] clear_rows;
    logic rate_lo;
    logic refresh_en;
  } cfg_t;

  // ring register addresses
  localparam logic [7:0] REG_NODE_INFO = 8'h00;
  localparam logic [7:0] REG_T_RCD = 8'h01;
  localparam logic [7:0] REG_T_RP = 8'h02;
  localparam logic [7:0] REG_T_RAS = 8'h03;
  localparam logic [7:0] REG_T_RC = 8'h04;
  localparam logic [7:0] REG_T_WR = 8'h05;
  localparam logic [7:0] REG_T_WTR = 8'h06;
  localparam logic [7:0] REG_T_RRD = 8'h07;
  localparam logic [7:0] REG_T_RTP = 8'h08;
  localparam logic [7:0] REG_T_RTW = 8'h09;
  localparam logic [7:0] REG_T_RDLAT = 8'h0a;
  localparam logic [7:0] REG_T_WRLAT = 8'h0b;
  localparam logic [7:0] REG_T_RFC = 8'h0c;
  localparam logic [7:0] REG_T_REFI = 8'h0d;
  localparam logic [7:0] REG_T_XS = 8'h0e;
  localparam logic [7:0] REG_CLEAR_FIRST = 8'h0f;
  localparam logic [7:0] REG_CLEAR_ROWS = 8'h10;
  localparam logic [7:0] REG_CONTROL = 8'h11;
  localparam logic [7:0] REG_STATUS = 8'h12;
  localparam logic [7:0] REG_T_FAW = 8'h13;

  // register defaults, ck_ctl cycles of 1.176 ns
  localparam int DEF_T_RCD = 7;
  localparam int DEF_T_RP = 13;
  localparam int DEF_T_RAS = 23;
  localparam int DEF_T_RC = 35;
  localparam int DEF_T_WR = 11;
  localparam int DEF_T_WTR = 2;
  localparam int DEF_T_RRD = 3;
  localparam int DEF_T_RTP = 2;
  localparam int DEF_T_RTW = 4;
  localparam int DEF_T_RDLAT = 9;
  localparam int DEF_T_WRLAT = 5;
  localparam int DEF_T_RFC = 77;
  localparam int DEF_T_REFI = 414;
  localparam int DEF_T_XS = 145;
  localparam int DEF_CLEAR_FIRST = 0;
  localparam int DEF_CLEAR_ROWS = 16384;
  localparam int DEF_T_FAW = 0;

endpackage
