// One slice of the lookup engine: key intake, root walk, walk slots, issue scheduler, response unit,
// key contexts and bitmap merge.
module acl_slice
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // keys
  input  logic key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  input  logic key_set,
  input  logic [NUM_FIELDS*ROOT_ADDR_BITS-1:0] key_root,
  output logic key_credit,
  output logic context_credit,
  output logic slot_credit,

  // results
  output logic result_valid,
  input  logic result_ready,
  output logic result_hit,
  output logic [RULE_BITS-1:0] result_rule,
  output logic [ACTION_BITS-1:0] result_action,
  output logic result_error,
  output logic [TAG_BITS-1:0] result_tag,
  output logic result_set,

  // fetch requests
  output logic req_valid,
  input  logic req_ready,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [SLOT_BITS-1:0] req_slot,

  // fetch responses
  input  logic rsp_valid,
  input  logic [SLOT_BITS-1:0] rsp_slot,
  input  logic [BEAT_BITS-1:0] rsp_data,
  input  logic rsp_last,
  input  logic rsp_error,
  output logic rsp_dropped,
  output logic rsp_fault,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_action,
  input  logic [ROOT_ADDR_BITS-1:0] cfg_addr,
  input  logic [2:0] cfg_index,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic cfg_ack,
  input  logic [LIMIT_BITS-1:0] bank_limit,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  assign scan_out = '0;

  // Slice reset
  // The reset register is bypassed in test mode so that scan capture sees the pin, as the
  // synchronizers at the top are.
  logic rst_register_n;
  logic rst_slice_n;

  always_ff @(posedge clk)
    rst_register_n <= rst_n;

  assign rst_slice_n = test_mode ? rst_n : rst_register_n;

  // Configuration chunks
  // The top holds a chunk on the bus until every slice has acknowledged it, and the bus reaches us
  // through register stages, so we take a chunk on the rising edge of cfg_valid and keep it pending
  // until the root walk or the bitmap merge has used it. The acknowledge is a one-cycle pulse.
  logic cfg_previous;
  logic cfg_pending;
  logic root_cfg_done;
  logic action_cfg_done;
  logic action_ack;

  always_ff @(posedge clk) begin
    if (!rst_slice_n) begin
      cfg_previous <= 1'b0;
      cfg_pending <= 1'b0;
      action_ack <= 1'b0;
    end else begin
      cfg_previous <= cfg_valid;
      action_ack <= action_cfg_done;
      if (cfg_valid && !cfg_previous)
        cfg_pending <= 1'b1;
      else if (root_cfg_done || action_cfg_done)
        cfg_pending <= 1'b0;
    end
  end

  assign cfg_ack = root_cfg_done || action_ack;

  // Key intake
  logic [CONTEXT_BITS-1:0] alloc_context;
  logic context_write;
  logic context_set;
  logic [TAG_BITS-1:0] context_tag;
  logic walk_valid;
  logic walk_ready;
  logic [FIELD_BITS-1:0] walk_value;
  logic [ROOT_ADDR_BITS-1:0] walk_root;
  logic [CONTEXT_BITS-1:0] walk_context;
  logic [1:0] walk_field;

  acl_key_intake key_intake (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_set(key_set),
    .key_root(key_root),
    .key_credit(key_credit),
    .alloc_context(alloc_context),
    .context_write(context_write),
    .context_set(context_set),
    .context_tag(context_tag),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_value(walk_value),
    .walk_root(walk_root),
    .walk_context(walk_context),
    .walk_field(walk_field)
  );

  // Root walk
  logic root_done_valid;
  logic [FIELD_BITS-1:0] root_done_value;
  logic [ADDR_BITS-1:0] root_done_addr;
  logic [CONTEXT_BITS-1:0] root_done_context;
  logic [1:0] root_done_field;

  acl_root_walk root_walk (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_value(walk_value),
    .walk_root(walk_root),
    .walk_context(walk_context),
    .walk_field(walk_field),
    .cfg_valid(cfg_pending && !cfg_action),
    .cfg_addr(cfg_addr),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_done(root_cfg_done),
    .done_valid(root_done_valid),
    .done_value(root_done_value),
    .done_addr(root_done_addr),
    .done_context(root_done_context),
    .done_field(root_done_field)
  );

  // Walk slots
  logic [NUM_SLOTS-1:0] alloc_onehot;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic root_bypass;
  logic next_valid;
  logic [SLOT_BITS-1:0] next_slot;
  logic [ADDR_BITS-1:0] next_addr;
  logic next_bank_open;
  logic next_bypass;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic [NUM_SLOTS-1:0] issue_grant;
  logic [NUM_SLOTS-1:0] slot_ready;
  logic [NUM_SLOTS-1:0][ADDR_BITS-1:0] slot_addr;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic lookup_wait;
  logic lookup_leaf;
  logic [FIELD_BITS-1:0] lookup_value;
  logic [CONTEXT_BITS-1:0] lookup_context;
  logic [1:0] lookup_field;
  logic [BANK_BITS-1:0] lookup_bank;

  acl_slot_table slot_table (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .alloc_valid(root_done_valid),
    .alloc_value(root_done_value),
    .alloc_addr(root_done_addr),
    .alloc_context(root_done_context),
    .alloc_field(root_done_field),
    .alloc_bypass(root_bypass),
    .alloc_onehot(alloc_onehot),
    .alloc_slot(alloc_slot),
    .update_valid(next_valid),
    .update_slot(next_slot),
    .update_addr(next_addr),
    .update_bypass(next_bypass),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .slot_credit(slot_credit),
    .issue_grant(issue_grant),
    .slot_ready(slot_ready),
    .slot_addr(slot_addr),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .lookup_leaf(lookup_leaf),
    .lookup_value(lookup_value),
    .lookup_context(lookup_context),
    .lookup_field(lookup_field),
    .lookup_bank(lookup_bank)
  );

  // Issue scheduler
  logic [2**BANK_BITS-1:0] bank_open;
  logic release_valid;
  logic [BANK_BITS-1:0] release_bank;

  acl_issue_scheduler issue_scheduler (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .bank_limit(bank_limit),
    .slot_ready(slot_ready),
    .slot_addr(slot_addr),
    .issue_grant(issue_grant),
    .root_valid(root_done_valid),
    .root_onehot(alloc_onehot),
    .root_slot(alloc_slot),
    .root_addr(root_done_addr),
    .root_bypass(root_bypass),
    .resp_valid(next_valid),
    .resp_slot(next_slot),
    .resp_addr(next_addr),
    .resp_bank_open(next_bank_open),
    .resp_bypass(next_bypass),
    .bank_open(bank_open),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_slot(req_slot)
  );

  // Response unit
  logic leaf_write;
  logic [BITMAP_ADDR_BITS-1:0] leaf_write_addr;
  logic [BEAT_BITS-1:0] leaf_write_data;
  logic done_valid;
  logic [CONTEXT_BITS-1:0] done_context;
  logic [1:0] done_field;
  logic done_error;

  acl_response_unit response_unit (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_slot(rsp_slot),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_error(rsp_error),
    .rsp_dropped(rsp_dropped),
    .rsp_fault(rsp_fault),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .lookup_leaf(lookup_leaf),
    .lookup_value(lookup_value),
    .lookup_context(lookup_context),
    .lookup_field(lookup_field),
    .lookup_bank(lookup_bank),
    .leaf_write(leaf_write),
    .leaf_write_addr(leaf_write_addr),
    .leaf_write_data(leaf_write_data),
    .bank_open(bank_open),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_addr(next_addr),
    .next_bank_open(next_bank_open),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .done_valid(done_valid),
    .done_context(done_context),
    .done_field(done_field),
    .done_error(done_error),
    .release_valid(release_valid),
    .release_bank(release_bank)
  );

  // Key contexts and results
  logic merge_valid;
  logic merge_ready;
  logic [CONTEXT_BITS-1:0] merge_context;
  logic merge_set;
  logic merge_done;
  logic merge_hit;
  logic [RULE_BITS-1:0] merge_rule;
  logic [ACTION_BITS-1:0] merge_action;

  acl_context_table context_table (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .alloc_context(alloc_context),
    .context_write(context_write),
    .context_set(context_set),
    .context_tag(context_tag),
    .done_valid(done_valid),
    .done_context(done_context),
    .done_field(done_field),
    .done_error(done_error),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_context(merge_context),
    .merge_set(merge_set),
    .merge_done(merge_done),
    .merge_hit(merge_hit),
    .merge_rule(merge_rule),
    .merge_action(merge_action),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_action(result_action),
    .result_error(result_error),
    .result_tag(result_tag),
    .result_set(result_set),
    .context_credit(context_credit)
  );

  // Bitmap merge
  acl_bitmap_merge bitmap_merge (
    .clk(clk),
    .rst_n(rst_slice_n),
    .scan_en(scan_en),
    .leaf_write(leaf_write),
    .leaf_write_addr(leaf_write_addr),
    .leaf_write_data(leaf_write_data),
    .cfg_valid(cfg_pending && cfg_action),
    .cfg_word(cfg_addr[3:0]),
    .cfg_index(cfg_index[1:0]),
    .cfg_data(cfg_data),
    .cfg_done(action_cfg_done),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_context(merge_context),
    .merge_set(merge_set),
    .merge_done(merge_done),
    .merge_hit(merge_hit),
    .merge_rule(merge_rule),
    .merge_action(merge_action)
  );

endmodule
