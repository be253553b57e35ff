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
  input  logic scan_en,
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

  // Bank limit
  // The limit is quasi-static, so it is registered here to take the port off the count compares.
  logic [LIMIT_BITS-1:0] limit;
  logic [LIMIT_BITS-1:0] limit_less_one;
  logic limit_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      limit <= '0;
    else
      limit <= bank_limit;
  end

  assign limit_less_one = limit - LIMIT_BITS'(1);
  assign limit_nonzero = limit != '0;

  // Bank counts
  // A request is added to its bank's count one cycle after it enters the register (req_fresh), so
  // the bank state adds it back in that cycle from the register itself. This keeps the count update
  // off the path from the slot pick to the register.
  logic [LIMIT_BITS-1:0] bank_count [NUM_BANKS];
  logic [NUM_BANKS-1:0] below_limit;
  logic [NUM_BANKS-1:0] below_limit_less_one;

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
        below_limit[b] <= count_next < limit;
        below_limit_less_one[b] <= limit_nonzero && count_next < limit_less_one;
      end
    end
  end

  // Bank state seen this cycle
  // A bank is open when its count, with the request taken into the register last cycle, is below
  // the limit. Only that request's bank needs the tighter bit, so each user compares its bank with
  // the register's instead of decoding the register's bank into all 32.
  logic [BANK_BITS-1:0] fresh_bank;
  logic fresh_bank_full;

  assign fresh_bank = req_addr[BANK_BITS-1:0];
  assign fresh_bank_full = req_fresh && !below_limit_less_one[fresh_bank];

  function automatic logic bank_is_open(input logic [BANK_BITS-1:0] bank);
    return below_limit[bank] && !(fresh_bank_full && bank == fresh_bank);
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      bank_open[b] = bank_is_open(BANK_BITS'(b));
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
  // The pick and the register's data do not wait for req_ready, which arrives late over the top's
  // wires; only the register enable and the slot state updates use it.
  logic [NUM_SLOTS-1:0] eligible;
  logic [NUM_SLOTS-1:0] pick;
  logic [INDEX_BITS-1:0] pick_index;
  logic pick_any;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : slot
    assign eligible[i] = slot_ready[i] && bank_is_open(slot_addr[i][BANK_BITS-1:0]);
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

  assign pick_any = |eligible;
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

  assign root_take = root_valid && !any_ready && bank_is_open(root_addr[BANK_BITS-1:0]);
  assign resp_take = resp_valid && !any_ready && resp_bank_open && !root_take;
  assign root_bypass = root_take && load_enable;
  assign resp_bypass = resp_take && load_enable;

  // Slice request register
  // A bypass needs no READY slot, so any_ready, which comes early from the slot states, selects the
  // picked slot and keeps both bypass decisions off the pick's path to the register.
  logic [ADDR_BITS-1:0] pick_addr;
  logic [ADDR_BITS-1:0] request_addr;
  logic [SLOT_BITS-1:0] request_slot;
  logic request_next;
  logic request_clk;

  always_comb begin
    pick_addr = '0;
    for (int i = 0; i < NUM_SLOTS; i++)
      pick_addr = pick_addr | ({ADDR_BITS{pick[i]}} & slot_addr[i]);
  end

  always_comb begin
    if (any_ready) begin
      request_addr = pick_addr;
      request_slot = SLOT_BITS'(pick_index);
    end else if (root_take) begin
      request_addr = root_addr;
      request_slot = root_slot;
    end else begin
      request_addr = resp_addr;
      request_slot = resp_slot;
    end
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

  // The register's data are clock gated by the late req_ready, so it needs no hold multiplexer.
  acl_clock_gate request_gate (
    .clk(clk),
    .enable(load_enable),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= request_addr;
    req_slot <= request_slot;
  end

endmodule
