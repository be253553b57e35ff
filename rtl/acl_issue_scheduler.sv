// Issue scheduler of one slice: fills the slice request register with one DRAM line fetch per cycle.
// The oldest READY slot whose bank is below the limit goes first, ordered by an age matrix. A new
// address from the root walk or the response unit skips the slot table and enters the register
// directly only when no slot is READY and its bank is open. Outstanding fetches are counted per bank
// from the cycle a request enters the register until its response's last beat.
module acl_issue_scheduler
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LIMIT_BITS-1:0] bank_limit,

  // slot table
  input  logic [NUM_SLOTS-1:0] slot_ready,
  input  logic [NUM_SLOTS-1:0][ADDR_BITS-1:0] slot_addr,
  output logic [NUM_SLOTS-1:0] issue_grant,

  // new interval node address from the root walk
  input  logic root_valid,
  input  logic [NUM_SLOTS-1:0] root_onehot,
  input  logic [SLOT_BITS-1:0] root_slot,
  input  logic [ADDR_BITS-1:0] root_addr,
  output logic root_bypass,

  // new leaf address from the response unit
  input  logic resp_valid,
  input  logic [SLOT_BITS-1:0] resp_slot,
  input  logic [ADDR_BITS-1:0] resp_addr,
  input  logic resp_bank_open,
  output logic resp_bypass,

  // banks
  output logic [2**BANK_BITS-1:0] bank_open,
  input  logic release_valid,
  input  logic [BANK_BITS-1:0] release_bank,

  // slice request register
  output logic req_valid,
  input  logic req_ready,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [SLOT_BITS-1:0] req_slot
);

  localparam int INDEX_BITS = $clog2(NUM_SLOTS);
  localparam int NUM_BANKS = 2**BANK_BITS;

  logic load_enable;
  logic any_ready;
  logic req_fresh;

  assign load_enable = !req_valid || req_ready;
  assign any_ready = |slot_ready;

  // Bank counts
  // A request is added to its bank's count one cycle after it enters the register (req_fresh), so
  // bank_open adds it back in that cycle from the register itself. This keeps the count update off
  // the path from the slot pick to the register.
  logic [LIMIT_BITS-1:0] bank_count [NUM_BANKS];
  logic [NUM_BANKS-1:0] below_limit;
  logic [NUM_BANKS-1:0] below_limit_less_one;
  logic [LIMIT_BITS-1:0] limit_less_one;
  logic limit_nonzero;

  assign limit_less_one = bank_limit - LIMIT_BITS'(1);
  assign limit_nonzero = bank_limit != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++)
        bank_count[b] <= '0;
      below_limit <= '0;
      below_limit_less_one <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic add;
        logic remove;
        logic [LIMIT_BITS-1:0] count_next;
        add = req_fresh && req_addr[BANK_BITS-1:0] == BANK_BITS'(b);
        remove = release_valid && release_bank == BANK_BITS'(b);
        count_next = bank_count[b];
        if (add && !remove)
          count_next = bank_count[b] + LIMIT_BITS'(1);
        else if (remove && !add)
          count_next = bank_count[b] - LIMIT_BITS'(1);
        bank_count[b] <= count_next;
        below_limit[b] <= count_next < bank_limit;
        below_limit_less_one[b] <= limit_nonzero && count_next < limit_less_one;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (req_fresh && req_addr[BANK_BITS-1:0] == BANK_BITS'(b))
        bank_open[b] = below_limit_less_one[b];
      else
        bank_open[b] = below_limit[b];
    end
  end

  // Age matrix
  // older[i][j] for i < j is set when slot i became READY before slot j. Of two slots that arrive in
  // the same cycle the lower-numbered one counts as older. Bits of slots that are not READY are never
  // used, so the matrix needs no reset.
  logic [NUM_SLOTS-1:0] arrive;
  logic older [NUM_SLOTS][NUM_SLOTS];

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++)
      arrive[i] = (root_valid && root_onehot[i]) || (resp_valid && resp_slot == SLOT_BITS'(i));
  end

  for (genvar i = 0; i < NUM_SLOTS - 1; i++) begin : row
    for (genvar j = i + 1; j < NUM_SLOTS; j++) begin : column
      always_ff @(posedge clk) begin
        if (arrive[j])
          older[i][j] <= 1'b1;
        else if (arrive[i])
          older[i][j] <= 1'b0;
      end
    end
  end

  // Oldest eligible slot
  // The pick and the register's data do not wait for req_ready, which arrives late from the port
  // arbiter; only the register enable and the slot state updates use it.
  logic [NUM_SLOTS-1:0] eligible;
  logic [NUM_SLOTS-1:0] pick;
  logic [INDEX_BITS-1:0] pick_index;
  logic pick_any;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : slot
    assign eligible[i] = slot_ready[i] && bank_open[slot_addr[i][BANK_BITS-1:0]];
  end

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (j < i)
          blocked = blocked || (eligible[j] && older[j][i]);
        else if (j > i)
          blocked = blocked || (eligible[j] && !older[i][j]);
      end
      pick[i] = eligible[i] && !blocked;
    end
  end

  assign pick_any = |pick;
  assign issue_grant = load_enable ? pick : '0;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < NUM_SLOTS; i++)
      pick_index = pick_index | ({INDEX_BITS{pick[i]}} & INDEX_BITS'(i));
  end

  // Bypass
  // The root walk's address has the first claim on the register. It is ready earlier in the cycle
  // than the response unit's, which keeps the later one off the root walk's decision.
  logic root_take;
  logic resp_take;

  assign root_take = root_valid && !any_ready && bank_open[root_addr[BANK_BITS-1:0]];
  assign resp_take = resp_valid && !any_ready && resp_bank_open && !root_take;
  assign root_bypass = root_take && load_enable;
  assign resp_bypass = resp_take && load_enable;

  // Slice request register
  logic [ADDR_BITS-1:0] pick_addr;
  logic request_next;

  always_comb begin
    pick_addr = '0;
    for (int i = 0; i < NUM_SLOTS; i++)
      pick_addr = pick_addr | ({ADDR_BITS{pick[i]}} & slot_addr[i]);
  end

  assign request_next = root_take || resp_take || pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_fresh <= 1'b0;
    end else begin
      if (load_enable)
        req_valid <= request_next;
      req_fresh <= load_enable && request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_enable) begin
      if (root_take) begin
        req_addr <= root_addr;
        req_slot <= root_slot;
      end else if (resp_take) begin
        req_addr <= resp_addr;
        req_slot <= resp_slot;
      end else begin
        req_addr <= pick_addr;
        req_slot <= SLOT_BITS'(pick_index);
      end
    end
  end

endmodule
