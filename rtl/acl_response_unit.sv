// Response unit of one slice: takes each fabric beat into the slice response register and finishes
// the walk step it answers. Beat 0 of an interval node is compared against the slot's field value
// over b[0..7]; the last beat adds the compares over b[8..14] and the child base to give the leaf
// address. Beat 0 of a leaf is written to the bitmap buffer, and its last beat ends the walk. A
// response whose slot is not waiting for one is dropped, and an error on either beat ends the walk.
module acl_response_unit
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // fabric beats
  input  logic rsp_valid,
  input  logic [SLOT_BITS-1:0] rsp_slot,
  input  logic [BEAT_BITS-1:0] rsp_data,
  input  logic rsp_last,
  input  logic rsp_error,
  output logic rsp_dropped,
  output logic rsp_fault,

  // slot lookup
  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic lookup_wait,
  input  logic lookup_leaf,
  input  logic [FIELD_BITS-1:0] lookup_value,
  input  logic [CONTEXT_BITS-1:0] lookup_context,
  input  logic [1:0] lookup_field,
  input  logic [BANK_BITS-1:0] lookup_bank,

  // leaf bitmap write
  output logic leaf_write,
  output logic [BITMAP_ADDR_BITS-1:0] leaf_write_addr,
  output logic [BEAT_BITS-1:0] leaf_write_data,

  // leaf address to the scheduler
  input  logic [2**BANK_BITS-1:0] bank_open,
  output logic next_valid,
  output logic [SLOT_BITS-1:0] next_slot,
  output logic [ADDR_BITS-1:0] next_addr,
  output logic next_bank_open,

  // end of walk
  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic done_valid,
  output logic [CONTEXT_BITS-1:0] done_context,
  output logic [1:0] done_field,
  output logic done_error,
  output logic release_valid,
  output logic [BANK_BITS-1:0] release_bank
);

  // Slice response register
  logic beat_valid;
  logic beat_last;
  logic beat_error;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [BEAT_BITS-1:0] beat_data;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= rsp_valid;
  end

  acl_clock_gate beat_gate (
    .clk(clk),
    .enable(rsp_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= rsp_last;
    beat_error <= rsp_error;
    beat_slot <= rsp_slot;
    beat_data <= rsp_data;
  end

  logic first_beat;
  logic last_beat;

  assign first_beat = beat_valid && !beat_last;
  assign last_beat = beat_valid && beat_last;

  // Beat 0 compares
  logic [7:0] low_below;
  logic [1:0] low_pair [4];
  logic [3:0] low_count;

  assign lookup_slot = beat_slot;

  always_comb begin
    for (int i = 0; i < 8; i++)
      low_below[i] = beat_data[32*i +: 32] <= lookup_value;
    for (int i = 0; i < 4; i++)
      low_pair[i] = 2'(low_below[2*i]) + 2'(low_below[2*i+1]);
  end

  assign low_count = (4'(low_pair[0]) + 4'(low_pair[1])) + (4'(low_pair[2]) + 4'(low_pair[3]));

  // Beat 0 state
  // The slot is looked up once, at beat 0, and the walk step is carried to the last beat from here.
  // A slot that was free at beat 0 may be allocated and issued before the last beat arrives.
  logic accepted;
  logic first_error;
  logic [SLOT_BITS-1:0] walk_slot;
  logic walk_leaf;
  logic [CONTEXT_BITS-1:0] walk_context;
  logic [1:0] walk_field;
  logic [BANK_BITS-1:0] walk_bank;
  logic [FIELD_BITS-1:0] walk_value;
  logic [3:0] walk_low_count;
  logic walk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted <= 1'b0;
    else if (first_beat)
      accepted <= lookup_wait;
    else if (last_beat)
      accepted <= 1'b0;
  end

  acl_clock_gate walk_gate (
    .clk(clk),
    .enable(first_beat),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    first_error <= beat_error;
    walk_slot <= beat_slot;
    walk_leaf <= lookup_leaf;
    walk_context <= lookup_context;
    walk_field <= lookup_field;
    walk_bank <= lookup_bank;
    walk_value <= lookup_value;
    walk_low_count <= low_count;
  end

  // Leaf bitmap write
  assign leaf_write = first_beat && lookup_wait && lookup_leaf;
  assign leaf_write_addr = {lookup_context, lookup_field};
  assign leaf_write_data = beat_data;

  // Last beat compares and leaf address
  // The child base and the beat 0 count are added while the compares run, and so is the upper part
  // of that sum plus one. The upper count then only adds into the low three bits, whose carry picks
  // the upper part. The rotated bank vector is indexed by the upper count alone, to keep the add off
  // the bypass decision.
  logic any_error;
  logic [2:0] high_count;
  logic [ADDR_BITS-1:0] partial_addr;
  logic [ADDR_BITS-4:0] partial_upper_next;
  logic [3:0] low_sum;
  logic [2*(2**BANK_BITS)-1:0] bank_open_twice;
  logic [2*(2**BANK_BITS)-1:0] bank_open_rotated;

  assign any_error = first_error || beat_error;

  logic [6:0] high_below;
  logic [1:0] high_pair [3];

  always_comb begin
    for (int i = 0; i < 7; i++)
      high_below[i] = beat_data[32*i +: 32] <= walk_value;
    for (int i = 0; i < 3; i++)
      high_pair[i] = 2'(high_below[2*i]) + 2'(high_below[2*i+1]);
  end

  assign high_count = (3'(high_pair[0]) + 3'(high_pair[1])) + (3'(high_pair[2]) + 3'(high_below[6]));

  assign partial_addr = beat_data[255:224] + ADDR_BITS'(walk_low_count);
  assign partial_upper_next = partial_addr[ADDR_BITS-1:3] + (ADDR_BITS-3)'(1);
  assign low_sum = 4'(partial_addr[2:0]) + 4'(high_count);
  assign next_addr = {low_sum[3] ? partial_upper_next : partial_addr[ADDR_BITS-1:3], low_sum[2:0]};

  assign bank_open_twice = {bank_open, bank_open};
  assign bank_open_rotated = bank_open_twice >> partial_addr[BANK_BITS-1:0];
  assign next_bank_open = bank_open_rotated[(BANK_BITS+1)'(high_count)];

  assign next_valid = last_beat && accepted && !walk_leaf && !any_error;
  assign next_slot = walk_slot;

  // End of walk
  assign free_valid = last_beat && accepted && (walk_leaf || any_error);
  assign free_slot = walk_slot;
  assign done_valid = free_valid;
  assign done_context = walk_context;
  assign done_field = walk_field;
  assign done_error = any_error;
  assign release_valid = last_beat && accepted;
  assign release_bank = walk_bank;

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_dropped <= 1'b0;
      rsp_fault <= 1'b0;
    end else begin
      rsp_dropped <= last_beat && !accepted;
      rsp_fault <= last_beat && accepted && any_error;
    end
  end

endmodule
