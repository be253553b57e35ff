// Key dispatch: takes keys into the key register with the rule-set select and that set's four
// root pointers, and hands each key to a target slice chosen one cycle ahead. The target is the next
// slice, in round-robin order, that will have an intake credit, a key context and four walk slots
// after this cycle's dispatch and returned credits. The slice number of every dispatched key goes
// into the order FIFO, from which the result merge takes results in key order.
module acl_key_dispatch
  import acl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      rst_port_n,
  input  logic                                      scan_en,
  input  logic                                      enable,
  input  logic                                      select,
  input  logic [1:0][NUM_FIELDS*ROOT_ADDR_BITS-1:0] root_pointers,

  input  logic                                      key_valid,
  output logic                                      key_ready,
  input  logic [KEY_BITS-1:0]                       key_data,
  output logic                                      key_accepted,

  output logic [NUM_SLICES-1:0]                     slice_key_valid,
  output logic [1:0][KEY_BITS-1:0]                  slice_key_data,
  output logic [1:0]                                slice_key_set,
  output logic [1:0][NUM_FIELDS*ROOT_ADDR_BITS-1:0] slice_key_root,
  input  logic [NUM_SLICES-1:0]                     slice_key_credit,
  input  logic [NUM_SLICES-1:0]                     slice_context_credit,
  input  logic [NUM_SLICES-1:0]                     slice_slot_credit,

  input  logic                                      order_pop,
  output logic                                      order_head_valid,
  output logic [NUM_SLICES-1:0]                     order_head_select
);

  localparam int ROOT_BITS = NUM_FIELDS * ROOT_ADDR_BITS;
  localparam int CONTEXT_COUNT_BITS = $clog2(NUM_CONTEXTS + 1);
  localparam int SLOT_COUNT_BITS = $clog2(NUM_SLOTS + 1);

  logic                                          key_held;
  logic                                          dispatch;
  logic [NUM_SLICES-1:0]                         target;
  logic [NUM_SLICES-1:0]                         target_next;
  logic [SLICE_BITS-1:0]                         target_slice;
  logic [NUM_SLICES-1:0]                         after_last;
  logic [NUM_SLICES-1:0]                         after_next;
  logic [NUM_SLICES-1:0]                         eligible_next;
  logic [NUM_SLICES-1:0]                         candidates;
  logic [NUM_SLICES-1:0]                         key_returns;
  logic [NUM_SLICES-1:0]                         context_returns;
  logic [NUM_SLICES-1:0]                         slot_returns;
  logic [NUM_SLICES-1:0][CONTEXT_COUNT_BITS-1:0] context_credits;
  logic [NUM_SLICES-1:0][CONTEXT_COUNT_BITS-1:0] context_next;
  logic [NUM_SLICES-1:0][SLOT_COUNT_BITS-1:0]    slot_credits;
  logic [NUM_SLICES-1:0][SLOT_COUNT_BITS-1:0]    slot_next;
  logic [NUM_SLICES-1:0]                         intake_credits;
  logic [NUM_SLICES-1:0]                         intake_next;

  // Key register with skid
  // The root pointers of the sampled set travel with the key, so the key bus carries registers only.
  // The bus has one copy for each row of slices, since the two rows' pins face strips 150 um apart.
  acl_skid_buffer #(
    .WIDTH(ROOT_BITS + 1 + KEY_BITS),
    .COPIES(2)
  ) u_key_register (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(key_valid),
    .in_ready(key_ready),
    .in_data({root_pointers[select], select, key_data}),
    .out_valid(key_held),
    .out_ready(dispatch),
    .out_data({slice_key_root[1], slice_key_set[1], slice_key_data[1], slice_key_root[0], slice_key_set[0], slice_key_data[0]})
  );

  assign key_accepted = key_valid & key_ready;

  // Dispatch to the target
  assign dispatch = key_held & (target != '0);
  assign slice_key_valid = {NUM_SLICES{key_held}} & target;

  always_comb begin
    target_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (target[s]) begin
        target_slice = SLICE_BITS'(s);
      end
    end
  end

  // Returned credits
  // The pulses come from registers in the slices across the die, so we register them before use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_returns <= '0;
      context_returns <= '0;
      slot_returns <= '0;
    end else begin
      key_returns <= slice_key_credit;
      context_returns <= slice_context_credit;
      slot_returns <= slice_slot_credit;
    end
  end

  // Credits per slice
  // The counts and the eligibility are worked out both with and without this cycle's dispatch,
  // from registers only, and the dispatch picks one, so the count and compare stay off the path
  // from the key register to the next target.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [CONTEXT_COUNT_BITS-1:0] context_kept;
      logic [CONTEXT_COUNT_BITS-1:0] context_taken;
      logic [SLOT_COUNT_BITS-1:0]    slot_kept;
      logic [SLOT_COUNT_BITS-1:0]    slot_taken;
      logic                          eligible_kept;
      logic                          eligible_taken;

      context_kept = context_credits[s] + CONTEXT_COUNT_BITS'(context_returns[s]);
      context_taken = context_kept - 1'b1;
      slot_kept = slot_credits[s] + SLOT_COUNT_BITS'(slot_returns[s]);
      slot_taken = slot_kept - SLOT_COUNT_BITS'(NUM_FIELDS);
      eligible_kept = (intake_credits[s] | key_returns[s]) & (context_kept != '0) & (slot_kept >= SLOT_COUNT_BITS'(NUM_FIELDS));
      eligible_taken = key_returns[s] & (context_taken != '0) & (slot_taken >= SLOT_COUNT_BITS'(NUM_FIELDS));

      context_next[s] = slice_key_valid[s] ? context_taken : context_kept;
      slot_next[s] = slice_key_valid[s] ? slot_taken : slot_kept;
      intake_next[s] = (intake_credits[s] & !slice_key_valid[s]) | key_returns[s];
      eligible_next[s] = slice_key_valid[s] ? eligible_taken : eligible_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        context_credits[s] <= CONTEXT_COUNT_BITS'(NUM_CONTEXTS);
        slot_credits[s] <= SLOT_COUNT_BITS'(NUM_SLOTS);
        intake_credits[s] <= 1'b1;
      end
    end else begin
      context_credits <= context_next;
      slot_credits <= slot_next;
      intake_credits <= intake_next;
    end
  end

  // Next target
  // Round robin over the slices eligible next cycle, starting after the one served last.
  assign after_next = dispatch ? ~((target << 1) - 1'b1) : after_last;
  assign candidates = eligible_next & after_next;
  assign target_next = (candidates != '0) ? candidates & ~(candidates - 1'b1) : eligible_next & ~(eligible_next - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
      target <= '0;
    end else begin
      after_last <= after_next;
      target <= target_next;
    end
  end

  // Key order
  acl_order_fifo u_order_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(dispatch),
    .push_slice(target_slice),
    .pop(order_pop),
    .head_valid(order_head_valid),
    .head_select(order_head_select)
  );

endmodule
