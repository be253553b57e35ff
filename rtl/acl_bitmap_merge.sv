// Bitmap merge of one slice, around the bitmap buffer SRAM. Words 0 to 47 hold the leaf bitmaps at
// {context, field}, words 48 to 63 the action tables of the two rule sets. A merge reads the four
// bitmaps of one context into an AND register, takes the lowest set bit as the rule and, on a hit,
// reads the rule's action word. Leaf writes have the SRAM first, then action word writes, then merge
// reads, so a merge simply waits for a free cycle.
module acl_bitmap_merge
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // leaf bitmap write
  input  logic leaf_write,
  input  logic [BITMAP_ADDR_BITS-1:0] leaf_write_addr,
  input  logic [BEAT_BITS-1:0] leaf_write_data,

  // action word chunks
  input  logic cfg_valid,
  input  logic [3:0] cfg_word,
  input  logic [1:0] cfg_index,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic cfg_done,

  // merge of one context
  input  logic merge_valid,
  output logic merge_ready,
  input  logic [CONTEXT_BITS-1:0] merge_context,
  input  logic merge_set,
  output logic merge_done,
  output logic merge_hit,
  output logic [RULE_BITS-1:0] merge_rule,
  output logic [ACTION_BITS-1:0] merge_action
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    ENCODE,
    ACTION,
    BYTE
  } state_t;

  state_t state;

  // SRAM port
  logic cfg_write;
  logic merge_read;
  logic port_free;
  logic ram_ce;
  logic [BITMAP_ADDR_BITS-1:0] ram_addr;
  logic [BITMAP_ADDR_BITS-1:0] read_addr;
  logic [BEAT_BITS-1:0] ram_wdata;
  logic [BEAT_BITS-1:0] ram_rdata;
  logic [3*CFG_DATA_BITS-1:0] assembly;

  assign cfg_write = cfg_valid && cfg_index == 2'd3 && !leaf_write;
  assign port_free = !leaf_write && !cfg_write;
  assign ram_ce = leaf_write || cfg_write || merge_read;

  always_comb begin
    if (leaf_write)
      ram_addr = leaf_write_addr;
    else if (cfg_write)
      ram_addr = BITMAP_ADDR_BITS'(ACTION_WORD_BASE) | BITMAP_ADDR_BITS'(cfg_word);
    else
      ram_addr = read_addr;
  end

  assign ram_wdata = leaf_write ? leaf_write_data : {cfg_data, assembly};

  acl_bitmap_ram bitmap_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(leaf_write || cfg_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Action word assembly
  // Chunks 0 to 2 are only stored here and acknowledged at once; chunk 3 completes the word.
  assign cfg_done = cfg_valid && (cfg_index != 2'd3 || !leaf_write);

  for (genvar k = 0; k < 3; k++) begin : chunk
    logic chunk_clk;

    acl_clock_gate chunk_gate (
      .clk(clk),
      .enable(cfg_valid && cfg_index == 2'(k)),
      .scan_en(scan_en),
      .gated_clk(chunk_clk)
    );

    logic [CFG_DATA_BITS-1:0] data;

    always_ff @(posedge chunk_clk)
      data <= cfg_data;

    assign assembly[CFG_DATA_BITS*k +: CFG_DATA_BITS] = data;
  end

  // Merge control
  logic [CONTEXT_BITS-1:0] context_index;
  logic set;
  logic [2:0] reads_issued;
  logic [1:0] reads_captured;
  logic capture;
  logic [RULE_BITS-1:0] rule;
  logic hit;

  assign merge_ready = state == IDLE;
  assign merge_read = port_free && ((state == READ && !reads_issued[2]) || (state == ACTION && hit));

  always_comb begin
    if (state == ACTION)
      read_addr = {2'b11, set, rule[RULE_BITS-1:5]};
    else
      read_addr = {context_index, reads_issued[1:0]};
  end

  always_ff @(posedge clk) begin
    if (merge_valid && merge_ready) begin
      context_index <= merge_context;
      set <= merge_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reads_issued <= '0;
      reads_captured <= '0;
      capture <= 1'b0;
    end else begin
      capture <= state == READ && merge_read;
      case (state)
        IDLE: begin
          reads_issued <= '0;
          reads_captured <= '0;
          if (merge_valid)
            state <= READ;
        end
        READ: begin
          if (merge_read)
            reads_issued <= reads_issued + 3'd1;
          if (capture) begin
            reads_captured <= reads_captured + 2'd1;
            if (reads_captured == 2'd3)
              state <= ENCODE;
          end
        end
        ENCODE: state <= ACTION;
        ACTION: begin
          if (!hit)
            state <= IDLE;
          else if (merge_read)
            state <= BYTE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // AND of the four bitmaps
  logic [BEAT_BITS-1:0] bitmap_and;
  logic and_clk;

  acl_clock_gate and_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(and_clk)
  );

  always_ff @(posedge and_clk) begin
    if (reads_captured == 2'd0)
      bitmap_and <= ram_rdata;
    else
      bitmap_and <= bitmap_and & ram_rdata;
  end

  // Lowest set bit
  logic found;
  logic [RULE_BITS-1:0] lowest;

  acl_priority_encoder #(
    .WIDTH(BEAT_BITS)
  ) rule_encoder (
    .bits(bitmap_and),
    .found(found),
    .index(lowest)
  );

  always_ff @(posedge clk) begin
    if (state == ENCODE) begin
      hit <= found;
      rule <= found ? lowest : '0;
    end
  end

  // Result
  assign merge_done = (state == ACTION && !hit) || state == BYTE;
  assign merge_hit = hit;
  assign merge_rule = rule;
  assign merge_action = ram_rdata[ACTION_BITS*rule[4:0] +: ACTION_BITS];

endmodule
