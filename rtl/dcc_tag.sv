// Tag unit

module dcc_tag
  import dcc_pkg::*;
#(
  parameter int CONTEXTS = 4,
  parameter int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic ck_ctl,
  input  logic rst_ctl,

  // tag burst from the read data unit
  input  logic burst_valid,
  input  logic [BURST_W-1:0] burst_data,
  input  logic [BANK_W-1:0] burst_bank,
  input  logic [1:0] burst_index,
  input  logic [TAG_W-1:0] burst_tag,
  input  logic [1:0] burst_op,
  input  logic [CONTEXT_W-1:0] burst_context,

  // context allocation and release
  input  logic take_valid,
  input  logic [CONTEXT_W-1:0] take_context,
  output logic context_available_next,
  output logic [CONTEXT_W-1:0] context_next,
  input  logic release_valid,
  input  logic [CONTEXT_W-1:0] release_context,

  // result and data read, three edges after the last burst
  output logic result_valid,
  output logic [BANK_W-1:0] result_bank,
  output logic result_hit,
  output logic [WAY_W-1:0] result_way,
  output logic result_evict,
  output logic [TAG_W-1:0] result_victim_tag,
  output logic data_read_valid,
  output logic [BANK_W-1:0] data_read_bank,
  output logic [COL_W-1:0] data_read_column,
  output logic data_slot_empty,

  // write-back burst
  input  logic build_clear,
  input  logic build_update,
  input  logic [1:0] build_burst,
  input  logic [CONTEXT_W-1:0] build_context,
  output logic [BURST_W-1:0] build_data,
  output logic [MASK_W-1:0] build_mask
);

  localparam int ENTRIES = 10;
  localparam int ENTRY_W = 48;
  localparam int ENTRY_INDEX_W = 4;

  // split the burst into entries
  logic [ENTRIES-1:0][TAG_W-1:0] entry_tag;
  logic [ENTRIES-1:0][AGE_W-1:0] entry_age;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [ENTRIES-1:0] entry_used;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_free;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_tag[k] = burst_data[ENTRY_W*k +: TAG_W];
      entry_valid[k] = burst_data[ENTRY_W*k + 24];
      entry_dirty[k] = burst_data[ENTRY_W*k + 25];
      entry_age[k] = burst_data[ENTRY_W*k + 26 +: AGE_W];
      entry_used[k] = (k < ENTRIES - 1) || (burst_index != 2'd2);
      entry_hit[k] = entry_used[k] && entry_valid[k] && (entry_tag[k] == burst_tag);
      entry_free[k] = entry_used[k] && !entry_valid[k];
    end
  end

  // find the lowest hit and the lowest free entry
  /* verilator lint_off PINCONNECTEMPTY */
  logic burst_hit;
  logic [ENTRY_INDEX_W-1:0] burst_hit_entry;
  logic burst_free;
  logic [ENTRY_INDEX_W-1:0] burst_free_entry;

  dcc_priority_encoder #(
    .WIDTH (ENTRIES),
    .INDEX_W (ENTRY_INDEX_W)
  ) u_hit (
    .request (entry_hit),
    .found (burst_hit),
    .onehot (),
    .index (burst_hit_entry)
  );

  dcc_priority_encoder #(
    .WIDTH (ENTRIES),
    .INDEX_W (ENTRY_INDEX_W)
  ) u_free (
    .request (entry_free),
    .found (burst_free),
    .onehot (),
    .index (burst_free_entry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // find the oldest entry, the lowest on a tie
  logic [ENTRIES-1:0] entry_oldest;
  logic [ENTRY_INDEX_W-1:0] oldest_entry;
  logic [AGE_W-1:0] oldest_age;
  logic [TAG_W-1:0] oldest_tag;
  logic oldest_dirty;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_oldest[i] = entry_used[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i && entry_used[j] && entry_age[j] >= entry_age[i]) begin
          entry_oldest[i] = 1'b0;
        end
        if (j > i && entry_used[j] && entry_age[j] > entry_age[i]) begin
          entry_oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_entry = '0;
    oldest_age = '0;
    oldest_tag = '0;
    oldest_dirty = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_oldest[i]) begin
        oldest_entry = oldest_entry | ENTRY_INDEX_W'(i);
        oldest_age = oldest_age | entry_age[i];
        oldest_tag = oldest_tag | entry_tag[i];
        oldest_dirty = oldest_dirty | entry_dirty[i];
      end
    end
  end

  // merge the burst summary with the earlier bursts
  logic [2:0] sum_hit;
  logic [2:0][ENTRY_INDEX_W-1:0] sum_hit_entry;
  logic [2:0] sum_free;
  logic [2:0][ENTRY_INDEX_W-1:0] sum_free_entry;
  logic [2:0][AGE_W-1:0] sum_age;
  logic [2:0][ENTRY_INDEX_W-1:0] sum_oldest_entry;
  logic [2:0][TAG_W-1:0] sum_tag;
  logic [2:0] sum_dirty;
  logic compare_valid;
  logic [BANK_W-1:0] compare_bank;
  logic [1:0] compare_op;
  logic [CONTEXT_W-1:0] compare_context;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      sum_hit <= '0;
      sum_hit_entry <= '0;
      sum_free <= '0;
      sum_free_entry <= '0;
      sum_age <= '0;
      sum_oldest_entry <= '0;
      sum_tag <= '0;
      sum_dirty <= '0;
      compare_valid <= 1'b0;
      compare_bank <= '0;
      compare_op <= '0;
      compare_context <= '0;
    end else begin
      if (burst_valid) begin
        sum_hit[burst_index] <= burst_hit;
        sum_hit_entry[burst_index] <= burst_hit_entry;
        sum_free[burst_index] <= burst_free;
        sum_free_entry[burst_index] <= burst_free_entry;
        sum_age[burst_index] <= oldest_age;
        sum_oldest_entry[burst_index] <= oldest_entry;
        sum_tag[burst_index] <= oldest_tag;
        sum_dirty[burst_index] <= oldest_dirty;
      end
      compare_valid <= burst_valid && (burst_index == 2'd2);
      compare_bank <= burst_bank;
      compare_op <= burst_op;
      compare_context <= burst_context;
    end
  end

  // pick the hit way, else the lowest free way, else the oldest
  logic any_hit;
  logic any_free;
  logic [1:0] hit_burst;
  logic [1:0] free_burst;
  logic [1:0] oldest_burst;
  logic [1:0] way_burst;
  logic [ENTRY_INDEX_W-1:0] way_entry;
  logic [WAY_W-1:0] way;

  assign any_hit = |sum_hit;
  assign any_free = |sum_free;
  assign hit_burst = sum_hit[0] ? 2'd0 : (sum_hit[1] ? 2'd1 : 2'd2);
  assign free_burst = sum_free[0] ? 2'd0 : (sum_free[1] ? 2'd1 : 2'd2);

  always_comb begin
    if (sum_age[0] >= sum_age[1] && sum_age[0] >= sum_age[2]) begin
      oldest_burst = 2'd0;
    end else if (sum_age[1] >= sum_age[2]) begin
      oldest_burst = 2'd1;
    end else begin
      oldest_burst = 2'd2;
    end
  end

  always_comb begin
    if (any_hit) begin
      way_burst = hit_burst;
      way_entry = sum_hit_entry[hit_burst];
    end else if (any_free) begin
      way_burst = free_burst;
      way_entry = sum_free_entry[free_burst];
    end else begin
      way_burst = oldest_burst;
      way_entry = sum_oldest_entry[oldest_burst];
    end
    case (way_burst)
      2'd0: way = WAY_W'(way_entry);
      2'd1: way = WAY_W'(way_entry) + WAY_W'(10);
      default: way = WAY_W'(way_entry) + WAY_W'(20);
    endcase
  end

  // register the way and the victim
  logic res_valid;
  logic [BANK_W-1:0] res_bank;
  logic [1:0] res_op;
  logic [CONTEXT_W-1:0] res_context;
  logic res_hit;
  logic [WAY_W-1:0] res_way;
  logic [1:0] res_way_burst;
  logic [ENTRY_INDEX_W-1:0] res_way_entry;
  logic res_evict;
  logic [TAG_W-1:0] res_victim_tag;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      res_valid <= 1'b0;
      res_bank <= '0;
      res_op <= '0;
      res_context <= '0;
      res_hit <= 1'b0;
      res_way <= '0;
      res_way_burst <= '0;
      res_way_entry <= '0;
      res_evict <= 1'b0;
      res_victim_tag <= '0;
    end else begin
      res_valid <= compare_valid;
      res_bank <= compare_bank;
      res_op <= compare_op;
      res_context <= compare_context;
      res_hit <= any_hit;
      res_way <= way;
      res_way_burst <= way_burst;
      res_way_entry <= way_entry;
      res_evict <= !any_hit && !any_free && sum_dirty[oldest_burst];
      res_victim_tag <= sum_tag[oldest_burst];
    end
  end

  // The data read leaves here three edges after the last tag burst was captured, which is the
  // column slot that the command unit booked for it. No other command may use that slot.
  logic res_write_type;
  logic need_read;

  assign res_write_type = (res_op == OP_WRITE) || (res_op == OP_FILL);
  assign need_read = (res_op == OP_READ && res_hit) || (res_write_type && !res_hit && res_evict);
  assign data_read_valid = res_valid && need_read;
  assign data_read_bank = res_bank;
  assign data_read_column = res_way + COL_W'(3);
  assign data_slot_empty = res_valid && !need_read;
  assign result_valid = res_valid;
  assign result_bank = res_bank;
  assign result_hit = res_hit;
  assign result_way = res_way;
  assign result_evict = res_evict;
  assign result_victim_tag = res_victim_tag;

  // allocate and release contexts
  logic [CONTEXTS-1:0] context_busy;
  logic [CONTEXTS-1:0] context_busy_next;
  logic fill_hit;

  dcc_priority_encoder #(
    .WIDTH (CONTEXTS),
    .INDEX_W (CONTEXT_W)
  ) u_context (
    .request (~context_busy),
    .found (),
    .onehot (),
    .index (context_next)
  );

  assign fill_hit = res_valid && res_op == OP_FILL && res_hit;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_busy_next[c] = context_busy[c];
      if (take_valid && take_context == CONTEXT_W'(c)) begin
        context_busy_next[c] = 1'b1;
      end
      if (release_valid && release_context == CONTEXT_W'(c)) begin
        context_busy_next[c] = 1'b0;
      end
      if (fill_hit && res_context == CONTEXT_W'(c)) begin
        context_busy_next[c] = 1'b0;
      end
    end
  end

  assign context_available_next = !(&context_busy_next);

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      context_busy <= '0;
    end else begin
      context_busy <= context_busy_next;
    end
  end

  // Context contents need no reset because every burst of an access writes them before the
  // write-back reads them.
  logic [2:0][ENTRIES-1:0] context_valid [CONTEXTS];
  logic [2:0][ENTRIES-1:0] context_dirty [CONTEXTS];
  logic [2:0][ENTRIES-1:0][AGE_W-1:0] context_age [CONTEXTS];
  logic [CONTEXTS-1:0][TAG_W-1:0] context_tag;
  logic [CONTEXTS-1:0] context_set_dirty;
  logic [CONTEXTS-1:0][1:0] context_way_burst;
  logic [CONTEXTS-1:0][ENTRY_INDEX_W-1:0] context_way_entry;
  logic burst_write_type;

  assign burst_write_type = (burst_op == OP_WRITE) || (burst_op == OP_FILL);

  always_ff @(posedge ck_ctl) begin
    if (burst_valid && burst_write_type) begin
      context_valid[burst_context][burst_index] <= entry_valid;
      context_dirty[burst_context][burst_index] <= entry_dirty;
      context_age[burst_context][burst_index] <= entry_age;
      if (burst_index == 2'd0) begin
        context_tag[burst_context] <= burst_tag;
        context_set_dirty[burst_context] <= burst_op == OP_WRITE;
      end
    end
    if (res_valid && res_write_type) begin
      context_way_burst[res_context] <= res_way_burst;
      context_way_entry[res_context] <= res_way_entry;
    end
  end

  // build the write-back burst
  logic [ENTRIES-1:0] build_valid;
  logic [ENTRIES-1:0] build_dirty;
  logic [ENTRIES-1:0][AGE_W-1:0] build_age;
  logic [AGE_W-1:0] aged;
  logic build_used;
  logic build_selected;
  logic [ENTRY_W-1:0] entry_data;
  logic [5:0] entry_mask;

  assign build_valid = context_valid[build_context][build_burst];
  assign build_dirty = context_dirty[build_context][build_burst];
  assign build_age = context_age[build_context][build_burst];

  always_comb begin
    build_data = '0;
    build_mask = '1;
    for (int k = 0; k < ENTRIES; k++) begin
      build_used = (k < ENTRIES - 1) || (build_burst != 2'd2);
      build_selected = (context_way_burst[build_context] == build_burst) && (context_way_entry[build_context] == ENTRY_INDEX_W'(k));
      aged = (build_age[k] >= AGE_W'(AGE_MAX)) ? AGE_W'(AGE_MAX) : build_age[k] + AGE_W'(1);
      entry_data = '0;
      entry_mask = '1;
      if (build_clear) begin
        entry_mask = '0;
      end else if (build_update) begin
        if (build_selected) begin
          entry_data[TAG_W-1:0] = context_tag[build_context];
          entry_data[31:24] = {1'b0, build_age[k], 1'b1, 1'b1};
          entry_mask = '0;
        end
      end else if (build_selected) begin
        entry_data[TAG_W-1:0] = context_tag[build_context];
        entry_data[31:24] = {1'b0, AGE_W'(0), context_set_dirty[build_context], 1'b1};
        entry_mask = '0;
      end else if (build_valid[k]) begin
        entry_data[31:24] = {1'b0, aged, build_dirty[k], 1'b1};
        entry_mask = 6'b110111;
      end
      if (build_used) begin
        build_data[ENTRY_W*k +: ENTRY_W] = entry_data;
        build_mask[6*k +: 6] = entry_mask;
      end
    end
  end

endmodule
