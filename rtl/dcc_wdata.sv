// Write data unit

module dcc_wdata
  import dcc_pkg::*;
#(
  parameter int CONTEXT_W = 2
) (
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic rst_ctl_n,
  input  logic [4:0] t_wrlat,

  // write jobs from the access table
  input  logic [BANKS-1:0] job_request,
  input  logic [BANKS-1:0] wr_ok,
  input  logic [BANKS-1:0][1:0] bank_op,
  input  logic [BANKS-1:0] bank_hit,
  input  logic [BANKS-1:0][WAY_W-1:0] bank_way,
  input  logic [BANKS-1:0][LINE_W-1:0] bank_wline,
  input  logic [BANKS-1:0][CONTEXT_W-1:0] bank_context,
  output logic [BANKS-1:0] job_take_grant,
  output logic job_done,
  output logic [BANK_W-1:0] job_bank,
  output logic line_release_valid,
  output logic [BANK_W-1:0] line_release_bank,

  // column writes
  output logic write_request,
  output logic [COL_W-1:0] write_column,
  input  logic write_grant,

  // write buffer read port
  output logic wbuf_ren,
  output logic [5:0] wbuf_raddr,
  input  logic [BEAT_W-1:0] wbuf_rdata,

  // tag write-back bursts
  output logic build_clear,
  output logic build_update,
  output logic [1:0] build_burst,
  output logic [CONTEXT_W-1:0] build_context,
  input  logic [BURST_W-1:0] build_data,
  input  logic [MASK_W-1:0] build_mask,
  output logic context_release_valid,
  output logic [CONTEXT_W-1:0] context_release,

  // DFI write data
  output logic [BURST_W-1:0] dfi_wrdata,
  output logic [MASK_W-1:0] dfi_wrdata_mask,
  output logic dfi_wrdata_en_p0,
  output logic dfi_wrdata_en_p1
);

  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);

  // Step 0 writes the line, steps 1 to 3 write tag bursts 0 to 2. A tag clear starts at step 1.
  logic job_active;
  logic job_clear;
  logic job_update;
  logic [LINE_W-1:0] job_wline;
  logic [WAY_W-1:0] job_way;
  logic [CONTEXT_W-1:0] job_context;
  logic [1:0] job_step;
  logic line_ready;
  logic [1:0] step_burst;
  logic last_step;
  logic fifo_room;

  // A write hit writes back only the burst that holds the hit way.
  always_comb begin
    if (!job_update) begin
      step_burst = job_step - 2'd1;
    end else if (job_way >= WAY_W'(20)) begin
      step_burst = 2'd2;
    end else if (job_way >= WAY_W'(10)) begin
      step_burst = 2'd1;
    end else begin
      step_burst = 2'd0;
    end
  end

  assign last_step = job_update ? (job_step == 2'd1) : (job_step == 2'd3);
  assign write_request = job_active && (job_step != 2'd0 || line_ready) && fifo_room;
  assign write_column = (job_step == 2'd0) ? job_way + COL_W'(3) : COL_W'(step_burst);
  assign job_done = write_grant && last_step;

  // take the next job when the current one ends
  logic job_any;
  logic job_take;
  logic [BANKS-1:0] job_onehot;
  logic [BANK_W-1:0] job_pick;

  dcc_round_robin #(
    .WIDTH (BANKS)
  ) u_job_pick (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .request (job_request & wr_ok),
    .advance (job_take),
    .grant_valid (job_any),
    .grant_onehot (job_onehot),
    .grant_index (job_pick)
  );

  assign job_take = job_any && (!job_active || job_done);
  assign job_take_grant = (!job_active || job_done) ? job_onehot : '0;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      job_active <= 1'b0;
      job_bank <= '0;
      job_clear <= 1'b0;
      job_update <= 1'b0;
      job_wline <= '0;
      job_way <= '0;
      job_context <= '0;
      job_step <= '0;
    end else if (job_take) begin
      job_active <= 1'b1;
      job_bank <= job_pick;
      job_clear <= bank_op[job_pick] == OP_CLEAR;
      job_update <= bank_op[job_pick] == OP_WRITE && bank_hit[job_pick];
      job_wline <= bank_wline[job_pick];
      job_way <= bank_way[job_pick];
      job_context <= bank_context[job_pick];
      job_step <= (bank_op[job_pick] == OP_CLEAR) ? 2'd1 : 2'd0;
    end else if (write_grant) begin
      job_active <= !last_step;
      job_step <= job_step + 2'd1;
    end
  end

  // read the line into the staging register, one beat at a time
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_BEAT0,
    FETCH_BEAT1,
    FETCH_LAST
  } fetch_t;

  fetch_t fetch;
  logic staging_busy;
  logic fetch_start;
  logic line_popped;
  logic [BURST_W-1:0] staging;

  assign fetch_start = fetch == FETCH_IDLE && job_active && !job_clear && job_step == 2'd0 && !line_ready && !staging_busy;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      fetch <= FETCH_IDLE;
      wbuf_ren <= 1'b0;
      wbuf_raddr <= '0;
      line_ready <= 1'b0;
      staging_busy <= 1'b0;
      line_release_valid <= 1'b0;
      line_release_bank <= '0;
    end else begin
      line_release_valid <= 1'b0;
      case (fetch)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch <= FETCH_BEAT0;
            wbuf_ren <= 1'b1;
            wbuf_raddr <= {job_wline, 1'b0};
          end
        end
        FETCH_BEAT0: begin
          fetch <= FETCH_BEAT1;
          wbuf_raddr <= {job_wline, 1'b1};
        end
        FETCH_BEAT1: begin
          fetch <= FETCH_LAST;
          wbuf_ren <= 1'b0;
        end
        default: begin
          fetch <= FETCH_IDLE;
          line_ready <= 1'b1;
          staging_busy <= 1'b1;
          line_release_valid <= 1'b1;
          line_release_bank <= job_bank;
        end
      endcase
      if (job_take) begin
        line_ready <= 1'b0;
      end
      if (line_popped) begin
        staging_busy <= 1'b0;
      end
    end
  end

  // The staging register is data only and needs no reset.
  always_ff @(posedge ck_ctl) begin
    if (fetch == FETCH_BEAT1) begin
      staging[BEAT_W-1:0] <= wbuf_rdata;
    end
    if (fetch == FETCH_LAST) begin
      staging[BURST_W-1:BEAT_W] <= wbuf_rdata;
    end
  end

  // Queue each issued write until its data is due. The entry becomes visible one cycle after the
  // command, so a write latency of 0 is not supported.
  logic [5:0] now;
  logic [FIFO_DEPTH-1:0][5:0] fifo_due;
  logic [FIFO_DEPTH-1:0] fifo_line;
  logic [FIFO_DEPTH-1:0] fifo_clear;
  logic [FIFO_DEPTH-1:0] fifo_update;
  logic [FIFO_DEPTH-1:0][1:0] fifo_burst;
  logic [FIFO_DEPTH-1:0][CONTEXT_W-1:0] fifo_context;
  logic [FIFO_DEPTH-1:0] fifo_release;
  logic [FIFO_W:0] fifo_count;
  logic [FIFO_W:0] fifo_slot;
  logic pop;

  assign fifo_room = fifo_count != (FIFO_W+1)'(FIFO_DEPTH);
  assign pop = fifo_count != '0 && fifo_due[0] == now;
  assign fifo_slot = fifo_count - (FIFO_W+1)'(pop);
  assign line_popped = pop && fifo_line[0];

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      now <= '0;
      fifo_due <= '0;
      fifo_line <= '0;
      fifo_clear <= '0;
      fifo_update <= '0;
      fifo_burst <= '0;
      fifo_context <= '0;
      fifo_release <= '0;
      fifo_count <= '0;
    end else begin
      now <= now + 6'd1;
      if (pop) begin
        fifo_due <= fifo_due >> 6;
        fifo_line <= fifo_line >> 1;
        fifo_clear <= fifo_clear >> 1;
        fifo_update <= fifo_update >> 1;
        fifo_burst <= fifo_burst >> 2;
        fifo_context <= fifo_context >> CONTEXT_W;
        fifo_release <= fifo_release >> 1;
      end
      if (write_grant) begin
        fifo_due[fifo_slot[FIFO_W-1:0]] <= now + 6'(t_wrlat);
        fifo_line[fifo_slot[FIFO_W-1:0]] <= job_step == 2'd0;
        fifo_clear[fifo_slot[FIFO_W-1:0]] <= job_clear;
        fifo_update[fifo_slot[FIFO_W-1:0]] <= job_update;
        fifo_burst[fifo_slot[FIFO_W-1:0]] <= step_burst;
        fifo_context[fifo_slot[FIFO_W-1:0]] <= job_context;
        fifo_release[fifo_slot[FIFO_W-1:0]] <= last_step && !job_clear;
      end
      fifo_count <= fifo_slot + (FIFO_W+1)'(write_grant);
    end
  end

  // build the tag burst at the queue head
  assign build_clear = fifo_clear[0];
  assign build_update = fifo_update[0];
  assign build_burst = fifo_burst[0];
  assign build_context = fifo_context[0];
  assign context_release_valid = pop && fifo_release[0];
  assign context_release = fifo_context[0];

  // load the DFI write data register when the data is due
  logic wrdata_en;

  always_ff @(posedge ck_ctl) begin
    if (pop) begin
      dfi_wrdata <= fifo_line[0] ? staging : build_data;
    end
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      dfi_wrdata_mask <= '0;
      wrdata_en <= 1'b0;
    end else begin
      wrdata_en <= pop;
      if (pop) begin
        dfi_wrdata_mask <= fifo_line[0] ? '0 : build_mask;
      end
    end
  end

  // force the enables off at once in reset
  assign dfi_wrdata_en_p0 = wrdata_en && rst_ctl_n;
  assign dfi_wrdata_en_p1 = wrdata_en && rst_ctl_n;

endmodule
