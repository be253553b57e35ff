// Root walk: the two root-node levels of each field walk, read from the slice's root store.
// A level takes two cycles. In the read cycle the eight macros are read at one address and the fifteen
// boundaries are compared with the field value on the macro outputs; the compare bits, child base and the
// walk's tag are registered. In the next cycle the compare bits are counted and added to the child base,
// which gives the level-2 node read in that cycle or, after level 2, the interval node's DRAM line address.
module acl_root_walk
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic walk_valid,
  output logic walk_ready,
  input  logic [FIELD_BITS-1:0] walk_value,
  input  logic [ROOT_ADDR_BITS-1:0] walk_root,
  input  logic [CONTEXT_BITS-1:0] walk_context,
  input  logic [1:0] walk_field,

  input  logic cfg_valid,
  input  logic [ROOT_ADDR_BITS-1:0] cfg_addr,
  input  logic [2:0] cfg_index,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic cfg_done,

  output logic done_valid,
  output logic [FIELD_BITS-1:0] done_value,
  output logic [ADDR_BITS-1:0] done_addr,
  output logic [CONTEXT_BITS-1:0] done_context,
  output logic [1:0] done_field
);

  localparam int PAIRS = ROOT_MACROS / 2;
  localparam int PAIR_BOUNDARIES = 2 * ROOT_WORD_BITS / FIELD_BITS;
  localparam int NODE_BITS = ROOT_MACROS * ROOT_WORD_BITS;

  // Read stage tag
  logic read_valid;
  logic read_second;
  logic [FIELD_BITS-1:0] read_value;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [1:0] read_field;

  // Compare-bit register
  logic compare_valid;
  logic compare_second;
  logic [BOUNDARIES-1:0] compare_bits;
  logic [ADDR_BITS-1:0] compare_base;
  logic [FIELD_BITS-1:0] compare_value;
  logic [CONTEXT_BITS-1:0] compare_context;
  logic [1:0] compare_field;

  // Store port
  logic level2_due;
  logic config_pending;
  logic config_write;
  logic store_read;
  logic [ROOT_ADDR_BITS-1:0] store_address;
  logic [ROOT_MACROS-1:0] macro_ce;
  logic [ROOT_MACROS-1:0] macro_we;
  logic [NODE_BITS-1:0] node_word;

  // Child index
  logic [4:0] first_sum;
  logic [4:0] first_carry;
  logic ones_sum;
  logic [1:0] ones_carry;
  logic [1:0] twos_sum;
  logic [2:0] twos_carry;
  logic [3:0] child_index;
  logic [4:0] low_sum;
  logic [3:0] upper_next;
  logic [ROOT_ADDR_BITS-1:0] level2_address;

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Store cycle priority
  assign level2_due = compare_valid & ~compare_second;
  assign config_pending = cfg_valid & ~cfg_done;
  assign config_write = config_pending & ~level2_due;
  assign walk_ready = ~level2_due & ~config_pending;
  assign store_read = level2_due | (walk_valid & walk_ready);

  // The level-2 address is the late input, so it gets the last mux stage.
  always_comb begin
    if (level2_due)
      store_address = level2_address;
    else if (config_pending)
      store_address = cfg_addr;
    else
      store_address = walk_root;
  end

  // Root macros
  for (genvar m = 0; m < ROOT_MACROS; m++) begin : store
    assign macro_we[m] = config_write & (cfg_index == 3'(m));
    assign macro_ce[m] = store_read | macro_we[m];

    acl_root_ram ram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(macro_ce[m]),
      .we(macro_we[m]),
      .addr(store_address),
      .wdata(cfg_data),
      .rdata(node_word[m*ROOT_WORD_BITS +: ROOT_WORD_BITS])
    );
  end

  // Chunk written
  // cfg_valid still shows the written chunk in the cycle of cfg_done, so that cycle does not write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= config_write;
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= store_read;
  end

  always_ff @(posedge clk) begin
    read_second <= level2_due;
    if (level2_due) begin
      read_value <= compare_value;
      read_context <= compare_context;
      read_field <= compare_field;
    end else begin
      read_value <= walk_value;
      read_context <= walk_context;
      read_field <= walk_field;
    end
  end

  // Compares on the macro outputs
  // The node word is valid only in the cycle after the read; the compare-bit register takes it
  // every cycle and compare_valid marks the cycles that follow a read.
  for (genvar p = 0; p < PAIRS; p++) begin : pair
    localparam int FIRST = p * PAIR_BOUNDARIES;
    localparam int COUNT = (BOUNDARIES - FIRST < PAIR_BOUNDARIES) ? BOUNDARIES - FIRST : PAIR_BOUNDARIES;

    acl_root_compare #(
      .COUNT(COUNT)
    ) compare (
      .clk(clk),
      .value(read_value),
      .boundaries(node_word[FIRST*FIELD_BITS +: COUNT*FIELD_BITS]),
      .compare_bits(compare_bits[FIRST +: COUNT])
    );
  end

  // Compare-bit register
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    compare_second <= read_second;
    compare_base <= node_word[NODE_BITS-1 -: ADDR_BITS];
    compare_value <= read_value;
    compare_context <= read_context;
    compare_field <= read_field;
  end

  // Child count
  // We write the count as a full-adder tree because a count operator synthesizes to a long XOR chain
  // on the loop. Count bit 0 is ready first and bits 3:2 last, which suits the add below.
  for (genvar g = 0; g < 5; g++) begin : count_first
    assign {first_carry[g], first_sum[g]} = full_add(compare_bits[3*g], compare_bits[3*g+1], compare_bits[3*g+2]);
  end

  assign {ones_carry[0], ones_sum} = full_add(first_sum[0], first_sum[1], first_sum[2]);
  assign {ones_carry[1], child_index[0]} = full_add(first_sum[3], first_sum[4], ones_sum);
  assign {twos_carry[0], twos_sum[0]} = full_add(first_carry[0], first_carry[1], first_carry[2]);
  assign {twos_carry[1], twos_sum[1]} = full_add(first_carry[3], first_carry[4], ones_carry[0]);
  assign {twos_carry[2], child_index[1]} = full_add(twos_sum[0], twos_sum[1], ones_carry[1]);
  assign {child_index[3], child_index[2]} = full_add(twos_carry[0], twos_carry[1], twos_carry[2]);

  // Level-2 address
  // The loop has its own 8-bit add, apart from the 32-bit done address. The carry of the low half
  // selects the upper half, whose increment comes straight from the register.
  assign low_sum = {1'b0, compare_base[3:0]} + {1'b0, child_index};
  assign upper_next = compare_base[7:4] + 4'd1;
  assign level2_address = {low_sum[4] ? upper_next : compare_base[7:4], low_sum[3:0]};

  // Walk done
  assign done_valid = compare_valid & compare_second;
  assign done_value = compare_value;
  assign done_addr = compare_base + ADDR_BITS'(child_index);
  assign done_context = compare_context;
  assign done_field = compare_field;

endmodule
