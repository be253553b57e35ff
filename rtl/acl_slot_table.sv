// Walk slots of one slice: state, field value, DRAM line address, level, context and field per slot.
// A walk finished by the root walk takes the lowest free slot; the response unit moves a slot on to its
// leaf or frees it; the issue scheduler moves READY slots to WAIT. The three writers always address
// different slots (FREE, WAIT and READY ones), so they never collide.
module acl_slot_table
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation by a finished root walk
  input  logic alloc_valid,
  input  logic [FIELD_BITS-1:0] alloc_value,
  input  logic [ADDR_BITS-1:0] alloc_addr,
  input  logic [CONTEXT_BITS-1:0] alloc_context,
  input  logic [1:0] alloc_field,
  input  logic alloc_bypass,
  output logic [NUM_SLOTS-1:0] alloc_onehot,
  output logic [SLOT_BITS-1:0] alloc_slot,

  // leaf address from the response unit
  input  logic update_valid,
  input  logic [SLOT_BITS-1:0] update_slot,
  input  logic [ADDR_BITS-1:0] update_addr,
  input  logic update_bypass,

  // end of walk
  input  logic free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic slot_credit,

  // issue from the scheduler
  input  logic [NUM_SLOTS-1:0] issue_grant,
  output logic [NUM_SLOTS-1:0] slot_ready,
  output logic [NUM_SLOTS-1:0][ADDR_BITS-1:0] slot_addr,

  // lookup for the response unit
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic lookup_wait,
  output logic lookup_leaf,
  output logic [FIELD_BITS-1:0] lookup_value,
  output logic [CONTEXT_BITS-1:0] lookup_context,
  output logic [1:0] lookup_field,
  output logic [BANK_BITS-1:0] lookup_bank
);

  logic [NUM_SLOTS-1:0] slot_wait;
  logic [NUM_SLOTS-1:0] slot_free;
  logic slot_leaf [NUM_SLOTS];
  logic [ADDR_BITS-1:0] slot_address [NUM_SLOTS];
  logic [FIELD_BITS-1:0] slot_value [NUM_SLOTS];
  logic [CONTEXT_BITS-1:0] slot_context [NUM_SLOTS];
  logic [1:0] slot_field [NUM_SLOTS];

  logic [NUM_SLOTS-1:0] update_onehot;
  logic [NUM_SLOTS-1:0] free_onehot;

  assign slot_free = ~(slot_ready | slot_wait);

  // Lowest free slot
  logic [$clog2(NUM_SLOTS)-1:0] free_index;

  acl_priority_encoder #(
    .WIDTH(NUM_SLOTS)
  ) free_encoder (
    .bits(slot_free),
    .found(),
    .index(free_index)
  );

  assign alloc_slot = SLOT_BITS'(free_index);

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++)
      alloc_onehot[i] = free_index == $clog2(NUM_SLOTS)'(i);
  end

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      update_onehot[i] = update_valid && update_slot == SLOT_BITS'(i);
      free_onehot[i] = free_valid && free_slot == SLOT_BITS'(i);
    end
  end

  // Slot states
  // Each writer only meets slots in its own state, so the next state is a plain sum of their terms
  // and the issue grant, which comes last from the pick, enters in the final gate.
  logic [NUM_SLOTS-1:0] alloc_hit;

  assign alloc_hit = alloc_valid ? alloc_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
      slot_wait <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        slot_ready[i] <= (slot_ready[i] && !issue_grant[i]) || (alloc_hit[i] && !alloc_bypass) || (update_onehot[i] && !update_bypass);
        slot_wait[i] <= (slot_wait[i] && !update_onehot[i] && !free_onehot[i]) || issue_grant[i] || (alloc_hit[i] && alloc_bypass) || (update_onehot[i] && update_bypass);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_credit <= 1'b0;
    else
      slot_credit <= free_valid;
  end

  // Slot contents, two clock gates per slot
  for (genvar i = 0; i < NUM_SLOTS; i++) begin : entry
    logic write_alloc;
    logic walk_clk;
    logic addr_clk;

    assign write_alloc = alloc_hit[i];

    acl_clock_gate walk_gate (
      .clk(clk),
      .enable(write_alloc),
      .scan_en(scan_en),
      .gated_clk(walk_clk)
    );

    acl_clock_gate addr_gate (
      .clk(clk),
      .enable(write_alloc || update_onehot[i]),
      .scan_en(scan_en),
      .gated_clk(addr_clk)
    );

    logic [FIELD_BITS-1:0] value;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [1:0] field;
    logic [ADDR_BITS-1:0] address;
    logic leaf;

    always_ff @(posedge walk_clk) begin
      value <= alloc_value;
      context_index <= alloc_context;
      field <= alloc_field;
    end

    always_ff @(posedge addr_clk) begin
      address <= write_alloc ? alloc_addr : update_addr;
      leaf <= !write_alloc;
    end

    assign slot_value[i] = value;
    assign slot_context[i] = context_index;
    assign slot_field[i] = field;
    assign slot_address[i] = address;
    assign slot_leaf[i] = leaf;
    assign slot_addr[i] = address;
  end

  // Response lookup
  logic [$clog2(NUM_SLOTS)-1:0] lookup_index;
  logic lookup_in_range;

  assign lookup_index = lookup_slot[$clog2(NUM_SLOTS)-1:0];
  assign lookup_in_range = lookup_slot < SLOT_BITS'(NUM_SLOTS);

  assign lookup_wait = lookup_in_range && slot_wait[lookup_index];
  assign lookup_leaf = slot_leaf[lookup_index];
  assign lookup_value = slot_value[lookup_index];
  assign lookup_context = slot_context[lookup_index];
  assign lookup_field = slot_field[lookup_index];
  assign lookup_bank = slot_address[lookup_index][BANK_BITS-1:0];

endmodule
