// Result merge: takes the result of the slice at the head of the order FIFO, so results leave
// in key order, and puts the rule set's default action on a miss or an error. The result register
// has a skid entry so the slices see a registered ready.
module acl_result_merge
  import acl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_port_n,
  input  logic                                  scan_en,
  input  logic [1:0][ACTION_BITS-1:0]           default_action,

  input  logic                                  order_head_valid,
  input  logic [SLICE_BITS-1:0]                 order_head_slice,
  output logic                                  order_pop,

  input  logic [NUM_SLICES-1:0]                 slice_result_valid,
  output logic [NUM_SLICES-1:0]                 slice_result_ready,
  input  logic [NUM_SLICES-1:0]                 slice_result_hit,
  input  logic [NUM_SLICES-1:0][RULE_BITS-1:0]  slice_result_rule,
  input  logic [NUM_SLICES-1:0][ACTION_BITS-1:0] slice_result_action,
  input  logic [NUM_SLICES-1:0]                 slice_result_error,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0]   slice_result_tag,
  input  logic [NUM_SLICES-1:0]                 slice_result_set,

  output logic                                  result_valid,
  input  logic                                  result_ready,
  output logic                                  result_hit,
  output logic [RULE_BITS-1:0]                  result_rule,
  output logic [ACTION_BITS-1:0]                result_action,
  output logic                                  result_error,
  output logic [TAG_BITS-1:0]                   result_tag,
  output logic                                  result_left,
  output logic                                  result_left_set
);

  localparam int RESULT_WIDTH = 1 + 1 + RULE_BITS + ACTION_BITS + 1 + TAG_BITS;

  logic                   room;
  logic                   head_result_valid;
  logic                   head_hit;
  logic [RULE_BITS-1:0]   head_rule;
  logic [ACTION_BITS-1:0] head_action;
  logic                   head_error;
  logic [TAG_BITS-1:0]    head_tag;
  logic                   head_set;
  logic                   hit;
  logic [RULE_BITS-1:0]   rule;
  logic [ACTION_BITS-1:0] action;
  logic                   result_set;

  // Head slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_result_ready[s] = order_head_valid & room & (order_head_slice == SLICE_BITS'(s));
    end
  end

  assign head_result_valid = order_head_valid & slice_result_valid[order_head_slice];
  assign head_hit = slice_result_hit[order_head_slice];
  assign head_rule = slice_result_rule[order_head_slice];
  assign head_action = slice_result_action[order_head_slice];
  assign head_error = slice_result_error[order_head_slice];
  assign head_tag = slice_result_tag[order_head_slice];
  assign head_set = slice_result_set[order_head_slice];
  assign order_pop = head_result_valid & room;

  // Miss and error take the default action
  assign hit = head_hit & !head_error;
  assign rule = hit ? head_rule : '0;
  assign action = hit ? head_action : default_action[head_set];

  // Result register with skid
  acl_skid_buffer #(
    .WIDTH(RESULT_WIDTH)
  ) u_result_register (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(head_result_valid),
    .in_ready(room),
    .in_data({head_set, hit, rule, action, head_error, head_tag}),
    .out_valid(result_valid),
    .out_ready(result_ready),
    .out_data({result_set, result_hit, result_rule, result_action, result_error, result_tag})
  );

  assign result_left = result_valid & result_ready;
  assign result_left_set = result_set;

endmodule
