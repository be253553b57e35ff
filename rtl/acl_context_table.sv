// Key contexts and result table of one slice. Contexts form a circular queue: intake allocates at
// the allocation pointer, the merge pointer hands each context with all four leaves done to the
// bitmap merge in turn, and results leave from the release pointer, so they come out in key order.
// A context whose walks saw a fabric error skips the merge.
module acl_context_table
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation by intake
  output logic [CONTEXT_BITS-1:0] alloc_context,
  input  logic context_write,
  input  logic context_set,
  input  logic [TAG_BITS-1:0] context_tag,

  // leaf done from the response unit
  input  logic done_valid,
  input  logic [CONTEXT_BITS-1:0] done_context,
  input  logic [1:0] done_field,
  input  logic done_error,

  // bitmap merge
  output logic merge_valid,
  input  logic merge_ready,
  output logic [CONTEXT_BITS-1:0] merge_context,
  output logic merge_set,
  input  logic merge_done,
  input  logic merge_hit,
  input  logic [RULE_BITS-1:0] merge_rule,
  input  logic [ACTION_BITS-1:0] merge_action,

  // result register
  output logic result_valid,
  input  logic result_ready,
  output logic result_hit,
  output logic [RULE_BITS-1:0] result_rule,
  output logic [ACTION_BITS-1:0] result_action,
  output logic result_error,
  output logic [TAG_BITS-1:0] result_tag,
  output logic result_set,
  output logic context_credit
);

  logic [CONTEXT_BITS-1:0] alloc_pointer;
  logic [CONTEXT_BITS-1:0] merge_pointer;
  logic [CONTEXT_BITS-1:0] release_pointer;
  logic merging;

  logic [NUM_CONTEXTS-1:0] busy;
  logic [NUM_FIELDS-1:0] done [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] error;
  logic [NUM_CONTEXTS-1:0] complete;

  logic entry_set [NUM_CONTEXTS];
  logic [TAG_BITS-1:0] entry_tag [NUM_CONTEXTS];
  logic entry_hit [NUM_CONTEXTS];
  logic [RULE_BITS-1:0] entry_rule [NUM_CONTEXTS];
  logic [ACTION_BITS-1:0] entry_action [NUM_CONTEXTS];

  function automatic logic [CONTEXT_BITS-1:0] next_index(input logic [CONTEXT_BITS-1:0] index);
    return index == CONTEXT_BITS'(NUM_CONTEXTS - 1) ? '0 : index + CONTEXT_BITS'(1);
  endfunction

  // Merge hand-off
  logic merge_ripe;
  logic skip_error;
  logic merge_start;
  logic release_take;

  assign merge_ripe = busy[merge_pointer] && &done[merge_pointer] && !complete[merge_pointer];
  assign skip_error = merge_ripe && error[merge_pointer] && !merging;
  assign merge_valid = merge_ripe && !error[merge_pointer] && !merging;
  assign merge_start = merge_valid && merge_ready;
  assign merge_context = merge_pointer;
  assign merge_set = entry_set[merge_pointer];

  assign release_take = busy[release_pointer] && complete[release_pointer] && (!result_valid || result_ready);

  // Pointers and entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      merge_pointer <= '0;
      release_pointer <= '0;
      merging <= 1'b0;
      busy <= '0;
      error <= '0;
      complete <= '0;
      for (int c = 0; c < NUM_CONTEXTS; c++)
        done[c] <= '0;
    end else begin
      if (context_write) begin
        alloc_pointer <= next_index(alloc_pointer);
        busy[alloc_pointer] <= 1'b1;
        done[alloc_pointer] <= '0;
        error[alloc_pointer] <= 1'b0;
        complete[alloc_pointer] <= 1'b0;
      end

      if (done_valid) begin
        done[done_context][done_field] <= 1'b1;
        if (done_error)
          error[done_context] <= 1'b1;
      end

      if (merge_start)
        merging <= 1'b1;

      if (merge_done || skip_error) begin
        merging <= 1'b0;
        complete[merge_pointer] <= 1'b1;
        merge_pointer <= next_index(merge_pointer);
      end

      if (release_take) begin
        busy[release_pointer] <= 1'b0;
        release_pointer <= next_index(release_pointer);
      end
    end
  end

  assign alloc_context = alloc_pointer;

  // Entry contents, gated per entry
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : entry
    logic key_clk;
    logic result_clk;

    acl_clock_gate key_gate (
      .clk(clk),
      .enable(context_write && alloc_pointer == CONTEXT_BITS'(c)),
      .scan_en(scan_en),
      .gated_clk(key_clk)
    );

    acl_clock_gate result_gate (
      .clk(clk),
      .enable(merge_done && merge_pointer == CONTEXT_BITS'(c)),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    logic set;
    logic [TAG_BITS-1:0] tag;
    logic hit;
    logic [RULE_BITS-1:0] rule;
    logic [ACTION_BITS-1:0] action;

    always_ff @(posedge key_clk) begin
      set <= context_set;
      tag <= context_tag;
    end

    always_ff @(posedge result_clk) begin
      hit <= merge_hit;
      rule <= merge_rule;
      action <= merge_action;
    end

    assign entry_set[c] = set;
    assign entry_tag[c] = tag;
    assign entry_hit[c] = hit;
    assign entry_rule[c] = rule;
    assign entry_action[c] = action;
  end

  // Result register
  // The context credit goes back when the result leaves the slice, not when it enters this register;
  // otherwise a slice could hold one key more than its contexts and overrun the top's order FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      context_credit <= 1'b0;
    end else begin
      context_credit <= result_valid && result_ready;
      if (release_take)
        result_valid <= 1'b1;
      else if (result_ready)
        result_valid <= 1'b0;
    end
  end

  // An errored context was never merged, so its hit and rule are forced to zero here.
  always_ff @(posedge clk) begin
    if (release_take) begin
      result_hit <= entry_hit[release_pointer] && !error[release_pointer];
      result_rule <= error[release_pointer] ? '0 : entry_rule[release_pointer];
      result_action <= entry_action[release_pointer];
      result_error <= error[release_pointer];
      result_tag <= entry_tag[release_pointer];
      result_set <= entry_set[release_pointer];
    end
  end

endmodule
