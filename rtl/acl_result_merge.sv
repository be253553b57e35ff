// Result merge: each slice hands its result to a near stage beside its pins, on a single credit
// held there as the slice's ready. The near stage crosses the die into a landing register of the
// slice in the west strip, and the credit goes back once the merge has taken that result, so no
// path crosses the die and back in one cycle. The landed result of the slice at the head of the
// order FIFO moves into the merge register, which keeps results in key order. Between the merge
// register and the result register the default action is filled in.
module acl_result_merge
  import acl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_port_n,
  input  logic [NUM_SLICES-1:0]                 rst_near_n,
  input  logic                                  scan_en,
  input  logic [1:0][ACTION_BITS-1:0]           default_action,

  input  logic                                  order_head_valid,
  input  logic [NUM_SLICES-1:0]                 order_head_select,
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

  logic [NUM_SLICES-1:0]                   landed;
  logic [NUM_SLICES-1:0][RESULT_WIDTH-1:0] landed_result;
  logic [NUM_SLICES-1:0]                   taken;
  logic [NUM_SLICES-1:0]                   returned;
  logic [RESULT_WIDTH-1:0]                 head_result;
  logic                                    merge_free;
  logic                                    merge_valid;
  logic                                    merge_set;
  logic                                    merge_hit;
  logic [RULE_BITS-1:0]                    merge_rule;
  logic [ACTION_BITS-1:0]                  merge_action;
  logic                                    merge_error;
  logic [TAG_BITS-1:0]                     merge_tag;
  logic                                    room;
  logic                                    hit;
  logic [RULE_BITS-1:0]                    rule;
  logic [ACTION_BITS-1:0]                  action;
  logic                                    result_set;

  // Near stages and landing registers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_landing
    logic                    transfer;
    logic                    carried_clock;
    logic                    carried_valid;
    logic [RESULT_WIDTH-1:0] carried_data;
    logic [RESULT_WIDTH-1:0] landing_data;

    // Near stage and credit
    // These registers sit by the slice's pins and take the reset of its column. The credit is
    // set after reset and comes back from the west strip a cycle after the merge took the result.
    assign transfer = slice_result_valid[s] & slice_result_ready[s];

    always_ff @(posedge clk) begin
      if (!rst_near_n[s]) begin
        slice_result_ready[s] <= 1'b1;
        carried_valid <= 1'b0;
      end else begin
        slice_result_ready[s] <= (slice_result_ready[s] & !transfer) | returned[s];
        carried_valid <= transfer;
      end
    end

    acl_clock_gate u_carried_gate (
      .clk(clk),
      .enable(transfer),
      .scan_en(scan_en),
      .gated_clk(carried_clock)
    );

    always_ff @(posedge carried_clock) begin
      carried_data <= {slice_result_set[s], slice_result_hit[s], slice_result_rule[s], slice_result_action[s], slice_result_error[s], slice_result_tag[s]};
    end

    // Landing register
    // The data holds through a multiplexer and loads whenever the register is empty, so the near
    // stage's valid, which crosses the die, reaches no clock gate's enable.
    assign taken[s] = landed[s] & order_head_valid & merge_free & order_head_select[s];

    always_ff @(posedge clk) begin
      if (!rst_port_n) begin
        landed[s] <= 1'b0;
        returned[s] <= 1'b0;
      end else begin
        landed[s] <= (landed[s] | carried_valid) & !taken[s];
        returned[s] <= taken[s];
      end
    end

    always_ff @(posedge clk) begin
      landing_data <= landed[s] ? landing_data : carried_data;
    end

    assign landed_result[s] = landing_data;

    // Credit accounting
    // Outside both resets the credit is in exactly one place: the slice's ready, the near stage,
    // the landing register or the return register. Losing it stalls the slice for good, and a
    // second one would overwrite a result still in flight.
    credit_single: assert property (@(posedge clk) disable iff (!rst_near_n[s] || !rst_port_n)
      $onehot({slice_result_ready[s], carried_valid, landed[s], returned[s]}))
      else $error("result credit of slice %0d: ready %b, carried %b, landed %b, returned %b",
                  s, $sampled(slice_result_ready[s]), $sampled(carried_valid), $sampled(landed[s]),
                  $sampled(returned[s]));

    transfer_into_empty: assert property (@(posedge clk) disable iff (!rst_near_n[s] || !rst_port_n)
      !(transfer && (carried_valid || landed[s])))
      else $error("result of slice %0d transferred while the near stage or landing is full", s);
  end

  // Merge register
  assign merge_free = !merge_valid | room;
  assign order_pop = order_head_valid & ((landed & order_head_select) != '0) & merge_free;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      merge_valid <= 1'b0;
    end else if (merge_free) begin
      merge_valid <= order_pop;
    end
  end

  // One-hot select of the head's landed result
  always_comb begin
    head_result = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_result |= {RESULT_WIDTH{order_head_select[s]}} & landed_result[s];
    end
  end

  // The merge data loads whenever the register is free, valid or not, so the pop, which gathers
  // the landing flags from across the die, is on no clock gate's enable. merge_valid says whether
  // it counts.
  always_ff @(posedge clk) begin
    if (merge_free) begin
      {merge_set, merge_hit, merge_rule, merge_action, merge_error, merge_tag} <= head_result;
    end
  end

  // Miss and error take the default action
  assign hit = merge_hit & !merge_error;
  assign rule = hit ? merge_rule : '0;
  assign action = hit ? merge_action : default_action[merge_set];

  // Result register with skid
  acl_skid_buffer #(
    .WIDTH(RESULT_WIDTH)
  ) u_result_register (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(merge_valid),
    .in_ready(room),
    .in_data({merge_set, hit, rule, action, merge_error, merge_tag}),
    .out_valid(result_valid),
    .out_ready(result_ready),
    .out_data({result_set, result_hit, result_rule, result_action, result_error, result_tag})
  );

  assign result_left = result_valid & result_ready;
  assign result_left_set = result_set;

endmodule
