// Key intake of one slice: holds a dispatched key in the slice input register and offers its four
// field walks to the root walk, field 0 first. The key's context is the allocation pointer of the
// context table when the key arrives; the context entry is written in the key's first cycle here.
// The register is free, and the intake credit goes back, once the root walk has taken field 3.
module acl_key_intake
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // key from the top
  input  logic key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  input  logic key_set,
  input  logic [NUM_FIELDS*ROOT_ADDR_BITS-1:0] key_root,
  output logic key_credit,

  // context allocation
  input  logic [CONTEXT_BITS-1:0] alloc_context,
  output logic context_write,
  output logic context_set,
  output logic [TAG_BITS-1:0] context_tag,

  // field walks to the root walk
  output logic walk_valid,
  input  logic walk_ready,
  output logic [FIELD_BITS-1:0] walk_value,
  output logic [ROOT_ADDR_BITS-1:0] walk_root,
  output logic [CONTEXT_BITS-1:0] walk_context,
  output logic [1:0] walk_field
);

  // Slice input register
  logic held;
  logic fresh;
  logic [1:0] field;
  logic [FIELD_BITS-1:0] field_value [NUM_FIELDS];
  logic [NUM_FIELDS*ROOT_ADDR_BITS-1:0] root;
  logic set;
  logic [CONTEXT_BITS-1:0] context_index;
  logic key_clk;

  acl_clock_gate key_gate (
    .clk(clk),
    .enable(key_valid),
    .scan_en(scan_en),
    .gated_clk(key_clk)
  );

  // Field 2 is walked with its halves swapped, destination port above source port.
  always_ff @(posedge key_clk) begin
    field_value[0] <= key_data[127:96];
    field_value[1] <= key_data[95:64];
    field_value[2] <= {key_data[47:32], key_data[63:48]};
    field_value[3] <= key_data[31:0];
    root <= key_root;
    set <= key_set;
    context_index <= alloc_context;
  end

  logic last_taken;

  assign last_taken = walk_valid && walk_ready && field == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      fresh <= 1'b0;
      field <= '0;
      key_credit <= 1'b0;
    end else begin
      fresh <= key_valid;
      key_credit <= last_taken;
      if (key_valid) begin
        held <= 1'b1;
        field <= '0;
      end else if (walk_valid && walk_ready) begin
        held <= field != 2'd3;
        field <= field + 2'd1;
      end
    end
  end

  // Context entry
  assign context_write = fresh;
  assign context_set = set;
  assign context_tag = field_value[3][TAG_BITS-1:0];

  // Field walks
  assign walk_valid = held;
  assign walk_value = field_value[field];
  assign walk_root = root[ROOT_ADDR_BITS*field +: ROOT_ADDR_BITS];
  assign walk_context = context_index;
  assign walk_field = field;

endmodule
