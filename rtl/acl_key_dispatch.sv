// Key dispatch: takes keys into the key register, samples the rule-set select with each key and
// hands the key to the next slice, in round-robin order, that has an intake credit, a key context
// and four walk slots. The slice number of every dispatched key goes into the order FIFO, from
// which the result merge takes results in key order.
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
  output logic [KEY_BITS-1:0]                       slice_key_data,
  output logic                                      slice_key_set,
  output logic [NUM_FIELDS*ROOT_ADDR_BITS-1:0]      slice_key_root,
  input  logic [NUM_SLICES-1:0]                     slice_key_credit,
  input  logic [NUM_SLICES-1:0]                     slice_context_credit,
  input  logic [NUM_SLICES-1:0]                     slice_slot_credit,

  input  logic                                      order_pop,
  output logic                                      order_head_valid,
  output logic [SLICE_BITS-1:0]                     order_head_slice
);

  localparam int CONTEXT_COUNT_BITS = $clog2(NUM_CONTEXTS + 1);
  localparam int SLOT_COUNT_BITS = $clog2(NUM_SLOTS + 1);

  logic                                         key_held;
  logic                                         dispatch;
  logic [NUM_SLICES-1:0]                        eligible;
  logic [NUM_SLICES-1:0]                        grant;
  logic [SLICE_BITS-1:0]                        grant_slice;
  logic [NUM_SLICES-1:0][CONTEXT_COUNT_BITS-1:0] context_credits;
  logic [NUM_SLICES-1:0][SLOT_COUNT_BITS-1:0]    slot_credits;
  logic [NUM_SLICES-1:0]                        intake_credits;

  // Key register with skid
  acl_skid_buffer #(
    .WIDTH(KEY_BITS + 1)
  ) u_key_register (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(key_valid),
    .in_ready(key_ready),
    .in_data({select, key_data}),
    .out_valid(key_held),
    .out_ready(dispatch),
    .out_data({slice_key_set, slice_key_data})
  );

  assign key_accepted = key_valid & key_ready;
  assign slice_key_root = root_pointers[slice_key_set];

  // Slice choice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = intake_credits[s] & (context_credits[s] != '0) & (slot_credits[s] >= SLOT_COUNT_BITS'(NUM_FIELDS));
    end
  end

  assign dispatch = key_held & (eligible != '0);

  acl_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_slice_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .advance(dispatch),
    .grant(grant)
  );

  assign slice_key_valid = dispatch ? grant : '0;

  always_comb begin
    grant_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (grant[s]) begin
        grant_slice = SLICE_BITS'(s);
      end
    end
  end

  // Credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        context_credits[s] <= CONTEXT_COUNT_BITS'(NUM_CONTEXTS);
        slot_credits[s] <= SLOT_COUNT_BITS'(NUM_SLOTS);
        intake_credits[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        context_credits[s] <= context_credits[s] - CONTEXT_COUNT_BITS'(slice_key_valid[s]) + CONTEXT_COUNT_BITS'(slice_context_credit[s]);
        slot_credits[s] <= slot_credits[s] - (slice_key_valid[s] ? SLOT_COUNT_BITS'(NUM_FIELDS) : '0) + SLOT_COUNT_BITS'(slice_slot_credit[s]);
        intake_credits[s] <= (intake_credits[s] & !slice_key_valid[s]) | slice_key_credit[s];
      end
    end
  end

  // Key order
  acl_order_fifo u_order_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(dispatch),
    .push_slice(grant_slice),
    .pop(order_pop),
    .head_valid(order_head_valid),
    .head_slice(order_head_slice)
  );

endmodule
