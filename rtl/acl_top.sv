// Top level of the lookup engine: eight slices with the key dispatch, result merge, fabric port
// arbiters, response crossbar and the APB configuration around them. The synchronized core reset
// is copied once for each of five regions (the four slice columns with the logic above them, and
// the west strip), and each region registers its copy once more for its own logic, as each slice
// does inside with the copy of its column. The top and all slices thus enter and leave reset in the
// same cycle, and every reset wire across the die runs from one register to the next.
module acl_top
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  input  logic                 key_valid,
  output logic                 key_ready,
  input  logic [KEY_BITS-1:0]  key_data,

  output logic                 result_valid,
  input  logic                 result_ready,
  output logic                 result_hit,
  output logic [RULE_BITS-1:0] result_rule,
  output logic [ACTION_BITS-1:0] result_action,
  output logic                 result_error,
  output logic [TAG_BITS-1:0]  result_tag,

  output logic                 nf0_req_valid,
  input  logic                 nf0_req_ready,
  output logic [ADDR_BITS-1:0] nf0_req_addr,
  output logic [ID_BITS-1:0]   nf0_req_id,
  input  logic                 nf0_rsp_valid,
  output logic                 nf0_rsp_ready,
  input  logic [BEAT_BITS-1:0] nf0_rsp_data,
  input  logic [ID_BITS-1:0]   nf0_rsp_id,
  input  logic                 nf0_rsp_last,
  input  logic                 nf0_rsp_error,

  output logic                 nf1_req_valid,
  input  logic                 nf1_req_ready,
  output logic [ADDR_BITS-1:0] nf1_req_addr,
  output logic [ID_BITS-1:0]   nf1_req_id,
  input  logic                 nf1_rsp_valid,
  output logic                 nf1_rsp_ready,
  input  logic [BEAT_BITS-1:0] nf1_rsp_data,
  input  logic [ID_BITS-1:0]   nf1_rsp_id,
  input  logic                 nf1_rsp_last,
  input  logic                 nf1_rsp_error,

  output logic                 nf2_req_valid,
  input  logic                 nf2_req_ready,
  output logic [ADDR_BITS-1:0] nf2_req_addr,
  output logic [ID_BITS-1:0]   nf2_req_id,
  input  logic                 nf2_rsp_valid,
  output logic                 nf2_rsp_ready,
  input  logic [BEAT_BITS-1:0] nf2_rsp_data,
  input  logic [ID_BITS-1:0]   nf2_rsp_id,
  input  logic                 nf2_rsp_last,
  input  logic                 nf2_rsp_error,

  output logic                 nf3_req_valid,
  input  logic                 nf3_req_ready,
  output logic [ADDR_BITS-1:0] nf3_req_addr,
  output logic [ID_BITS-1:0]   nf3_req_id,
  input  logic                 nf3_rsp_valid,
  output logic                 nf3_rsp_ready,
  input  logic [BEAT_BITS-1:0] nf3_rsp_data,
  input  logic [ID_BITS-1:0]   nf3_rsp_id,
  input  logic                 nf3_rsp_last,
  input  logic                 nf3_rsp_error,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [35:0]          scan_in,
  output logic [35:0]          scan_out
);

  localparam int ROOT_BITS = NUM_FIELDS * ROOT_ADDR_BITS;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int REGIONS = NUM_PORTS + 1;
  localparam int WEST = NUM_PORTS;

  // Resets
  logic                  rst_sync_n;
  logic [REGIONS-1:0]    rst_copy_n;
  logic [REGIONS-1:0]    rst_core_register_n;
  logic [REGIONS-1:0]    rst_region_n;
  logic [REGIONS-1:0]    rst_core_n;
  logic [REGIONS-1:0]    rst_port_n;
  logic [NUM_SLICES-1:0] rst_slice_core_n;
  logic [NUM_SLICES-1:0] rst_slice_port_n;
  logic                  rst_apb_n;

  // Configuration
  logic                            enable;
  logic                            select;
  logic [NUM_SLICES-1:0][LIMIT_BITS-1:0] bank_limit;
  logic [NUM_PORTS-1:0][2*NUM_SLICES-1:0] port_map;
  logic [1:0][ROOT_BITS-1:0]       root_pointers;
  logic [1:0][ACTION_BITS-1:0]     default_action;
  logic                            core_idle;
  logic                            core_drained;
  logic                            apb_request;
  logic [9:0]                      apb_address;
  logic                            apb_write;
  logic [31:0]                     apb_write_data;
  logic                            apb_acknowledge;
  logic [31:0]                     apb_read_data;
  logic                            cfg_valid;
  logic [NUM_SLICES-1:0]           cfg_action;
  logic [NUM_SLICES-1:0][7:0]      cfg_addr;
  logic [NUM_SLICES-1:0][2:0]      cfg_index;
  logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0] cfg_data;
  logic [NUM_SLICES-1:0]           cfg_ack;

  // Keys and results
  logic                            key_accepted;
  logic [NUM_SLICES-1:0]           slice_key_valid;
  logic [1:0][KEY_BITS-1:0]        slice_key_data;
  logic [1:0]                      slice_key_set;
  logic [1:0][ROOT_BITS-1:0]       slice_key_root;
  logic [NUM_SLICES-1:0]           slice_key_credit;
  logic [NUM_SLICES-1:0]           slice_context_credit;
  logic [NUM_SLICES-1:0]           slice_slot_credit;
  logic                            order_pop;
  logic                            order_head_valid;
  logic [NUM_SLICES-1:0]           order_head_select;
  logic [NUM_SLICES-1:0]           slice_result_valid;
  logic [NUM_SLICES-1:0]           slice_result_ready;
  logic [NUM_SLICES-1:0]           slice_result_hit;
  logic [NUM_SLICES-1:0][RULE_BITS-1:0]   slice_result_rule;
  logic [NUM_SLICES-1:0][ACTION_BITS-1:0] slice_result_action;
  logic [NUM_SLICES-1:0]           slice_result_error;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0]    slice_result_tag;
  logic [NUM_SLICES-1:0]           slice_result_set;
  logic                            result_left;
  logic                            result_left_set;

  // Fabric requests and responses
  logic [NUM_SLICES-1:0]                 slice_req_valid;
  logic [NUM_SLICES-1:0]                 slice_req_ready;
  logic [NUM_SLICES-1:0][ADDR_BITS-1:0]  slice_req_addr;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  slice_req_slot;
  logic [NUM_SLICES-1:0]                 request_landed;
  logic [NUM_SLICES-1:0]                 request_arriving;
  logic [NUM_SLICES-1:0][ADDR_BITS-1:0]  landed_addr;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  landed_slot;
  logic [NUM_SLICES-1:0]                 request_away;
  logic [NUM_SLICES-1:0][ADDR_BITS-1:0]  away_addr;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  away_slot;
  logic [NUM_SLICES-1:0]                 request_taken_away;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]  port_grant;
  logic [NUM_SLICES-1:0]                 slice_rsp_valid;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  slice_rsp_slot;
  logic [NUM_SLICES-1:0][BEAT_BITS-1:0]  slice_rsp_data;
  logic [NUM_SLICES-1:0]                 slice_rsp_last;
  logic [NUM_SLICES-1:0]                 slice_rsp_error;
  logic [NUM_SLICES-1:0]                 slice_rsp_dropped;
  logic [NUM_SLICES-1:0]                 slice_rsp_fault;
  logic [NUM_PORTS-1:0]                  port_req_valid;
  logic [NUM_PORTS-1:0]                  port_req_ready;
  logic [NUM_PORTS-1:0][ADDR_BITS-1:0]   port_req_addr;
  logic [NUM_PORTS-1:0][ID_BITS-1:0]     port_req_id;
  logic [NUM_PORTS-1:0]                  port_rsp_valid;
  logic [NUM_PORTS-1:0]                  port_rsp_ready;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]   port_rsp_data;
  logic [NUM_PORTS-1:0][ID_BITS-1:0]     port_rsp_id;
  logic [NUM_PORTS-1:0]                  port_rsp_last;
  logic [NUM_PORTS-1:0]                  port_rsp_error;

  // Core reset
  acl_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  // Regional copies
  // Region r < WEST is slice column r with the logic above it, and WEST is the west strip. The copy
  // feeds its column's slices and the region's core register, which matches the one inside each
  // slice. Both are bypassed in test mode like the synchronizer. The keep attributes stop synthesis
  // from merging the copies, which have equal inputs, back into one register.
  for (genvar r = 0; r < REGIONS; r++) begin : gen_reset_region
    (* keep *)
    always_ff @(posedge clk) begin
      rst_copy_n[r] <= rst_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      rst_core_register_n[r] <= rst_copy_n[r];
    end

    assign rst_region_n[r] = test_mode ? rst_sync_n : rst_copy_n[r];
    assign rst_core_n[r] = test_mode ? rst_region_n[r] : rst_core_register_n[r];

    // Port handshake registers clear one cycle ahead of the logic behind them, so no transfer is
    // taken in the first cycle of a core reset.
    assign rst_port_n[r] = rst_region_n[r] & rst_core_n[r];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice_reset
    assign rst_slice_core_n[s] = rst_core_n[s / 2];
    assign rst_slice_port_n[s] = rst_port_n[s / 2];
  end

  // APB reset
  acl_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(rst_apb_n)
  );

  // APB slave and configuration
  acl_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_running(rst_core_n[WEST]),
    .core_idle(core_idle),
    .core_drained(core_drained),
    .request(apb_request),
    .address(apb_address),
    .write(apb_write),
    .write_data(apb_write_data),
    .acknowledge(apb_acknowledge),
    .read_data(apb_read_data)
  );

  acl_config u_config (
    .clk(clk),
    .rst_n(rst_core_n[WEST]),
    .scan_en(scan_en),
    .apb_request(apb_request),
    .apb_address(apb_address),
    .apb_write(apb_write),
    .apb_write_data(apb_write_data),
    .apb_acknowledge(apb_acknowledge),
    .apb_read_data(apb_read_data),
    .key_accepted(key_accepted),
    .result_left(result_left),
    .result_left_set(result_left_set),
    .slice_dropped(slice_rsp_dropped),
    .slice_fault(slice_rsp_fault),
    .enable(enable),
    .select(select),
    .bank_limit(bank_limit),
    .port_map(port_map),
    .root_pointers(root_pointers),
    .default_action(default_action),
    .idle(core_idle),
    .drained(core_drained),
    .cfg_valid(cfg_valid),
    .cfg_action(cfg_action),
    .cfg_addr(cfg_addr),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack)
  );

  // Key dispatch and result merge
  acl_key_dispatch u_key_dispatch (
    .clk(clk),
    .rst_n(rst_core_n[WEST]),
    .rst_port_n(rst_port_n[WEST]),
    .scan_en(scan_en),
    .enable(enable),
    .select(select),
    .root_pointers(root_pointers),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_accepted(key_accepted),
    .slice_key_valid(slice_key_valid),
    .slice_key_data(slice_key_data),
    .slice_key_set(slice_key_set),
    .slice_key_root(slice_key_root),
    .slice_key_credit(slice_key_credit),
    .slice_context_credit(slice_context_credit),
    .slice_slot_credit(slice_slot_credit),
    .order_pop(order_pop),
    .order_head_valid(order_head_valid),
    .order_head_select(order_head_select)
  );

  acl_result_merge u_result_merge (
    .clk(clk),
    .rst_port_n(rst_port_n[WEST]),
    .rst_near_n(rst_slice_port_n),
    .scan_en(scan_en),
    .default_action(default_action),
    .order_head_valid(order_head_valid),
    .order_head_select(order_head_select),
    .order_pop(order_pop),
    .slice_result_valid(slice_result_valid),
    .slice_result_ready(slice_result_ready),
    .slice_result_hit(slice_result_hit),
    .slice_result_rule(slice_result_rule),
    .slice_result_action(slice_result_action),
    .slice_result_error(slice_result_error),
    .slice_result_tag(slice_result_tag),
    .slice_result_set(slice_result_set),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_action(result_action),
    .result_error(result_error),
    .result_tag(result_tag),
    .result_left(result_left),
    .result_left_set(result_left_set)
  );

  // Fabric ports

  assign nf0_req_valid = port_req_valid[0];
  assign nf0_req_addr = port_req_addr[0];
  assign nf0_req_id = port_req_id[0];
  assign port_req_ready[0] = nf0_req_ready;
  assign port_rsp_valid[0] = nf0_rsp_valid;
  assign nf0_rsp_ready = port_rsp_ready[0];
  assign port_rsp_data[0] = nf0_rsp_data;
  assign port_rsp_id[0] = nf0_rsp_id;
  assign port_rsp_last[0] = nf0_rsp_last;
  assign port_rsp_error[0] = nf0_rsp_error;

  assign nf1_req_valid = port_req_valid[1];
  assign nf1_req_addr = port_req_addr[1];
  assign nf1_req_id = port_req_id[1];
  assign port_req_ready[1] = nf1_req_ready;
  assign port_rsp_valid[1] = nf1_rsp_valid;
  assign nf1_rsp_ready = port_rsp_ready[1];
  assign port_rsp_data[1] = nf1_rsp_data;
  assign port_rsp_id[1] = nf1_rsp_id;
  assign port_rsp_last[1] = nf1_rsp_last;
  assign port_rsp_error[1] = nf1_rsp_error;

  assign nf2_req_valid = port_req_valid[2];
  assign nf2_req_addr = port_req_addr[2];
  assign nf2_req_id = port_req_id[2];
  assign port_req_ready[2] = nf2_req_ready;
  assign port_rsp_valid[2] = nf2_rsp_valid;
  assign nf2_rsp_ready = port_rsp_ready[2];
  assign port_rsp_data[2] = nf2_rsp_data;
  assign port_rsp_id[2] = nf2_rsp_id;
  assign port_rsp_last[2] = nf2_rsp_last;
  assign port_rsp_error[2] = nf2_rsp_error;

  assign nf3_req_valid = port_req_valid[3];
  assign nf3_req_addr = port_req_addr[3];
  assign nf3_req_id = port_req_id[3];
  assign port_req_ready[3] = nf3_req_ready;
  assign port_rsp_valid[3] = nf3_rsp_valid;
  assign nf3_rsp_ready = port_rsp_ready[3];
  assign port_rsp_data[3] = nf3_rsp_data;
  assign port_rsp_id[3] = nf3_rsp_id;
  assign port_rsp_last[3] = nf3_rsp_last;
  assign port_rsp_error[3] = nf3_rsp_error;

  // Request landing registers
  // A slice's request is taken in the cycle it arrives by the arbiter of its column's port, or waits
  // here. The slice's ready says that this register will be free next cycle, so it comes from a
  // register. Only the column's own port clears the register in the cycle of its grant. A grant of
  // another port comes from across the die and clears it a cycle later, so no grant makes the round
  // trip to the far side and back in one cycle. Until then both the column's port and the others
  // skip the request, so that a change of the port map cannot send it twice.
  // The other ports read a copy of the register, valid only while the map gives the slice to one of
  // them, so that the column's port and its landing register stay together above the column and
  // only the copy spans the die. The copy has a clock gate of its own, so it is not merged away.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_request_landing
    localparam int HOME_PORT = s / 2;

    logic                 landed_next;
    logic                 mapped_home;
    logic                 taken_here;
    logic                 landing_clock;
    logic                 away_clock;

    assign request_arriving[s] = slice_req_valid[s] & slice_req_ready[s];
    assign taken_here = port_grant[HOME_PORT][s];
    assign mapped_home = port_map[HOME_PORT][2*s +: 2] == 2'(HOME_PORT);

    always_comb begin
      landed_next = request_landed[s] | request_arriving[s];
      if (taken_here | request_taken_away[s]) begin
        landed_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_slice_port_n[s]) begin
        request_landed[s] <= 1'b0;
        request_away[s] <= 1'b0;
        slice_req_ready[s] <= 1'b0;
        request_taken_away[s] <= 1'b0;
      end else begin
        request_landed[s] <= landed_next;
        request_away[s] <= landed_next & !mapped_home;
        slice_req_ready[s] <= !landed_next;
        request_taken_away[s] <= 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (p != HOME_PORT && port_grant[p][s]) begin
            request_taken_away[s] <= 1'b1;
          end
        end
      end
    end

    acl_clock_gate u_landing_gate (
      .clk(clk),
      .enable(request_arriving[s]),
      .scan_en(scan_en),
      .gated_clk(landing_clock)
    );

    always_ff @(posedge landing_clock) begin
      landed_addr[s] <= slice_req_addr[s];
      landed_slot[s] <= slice_req_slot[s];
    end

    acl_clock_gate u_away_gate (
      .clk(clk),
      .enable(request_arriving[s]),
      .scan_en(scan_en),
      .gated_clk(away_clock)
    );

    always_ff @(posedge away_clock) begin
      away_addr[s] <= slice_req_addr[s];
      away_slot[s] <= slice_req_slot[s];
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    acl_request_arbiter #(
      .PORT(p)
    ) u_request_arbiter (
      .clk(clk),
      .rst_n(rst_core_n[p]),
      .rst_port_n(rst_port_n[p]),
      .scan_en(scan_en),
      .port_map(port_map[p]),
      .taken_away(request_taken_away),
      .arriving_valid(request_arriving),
      .arriving_addr(slice_req_addr),
      .arriving_slot(slice_req_slot),
      .landed_valid(request_landed),
      .landed_addr(landed_addr),
      .landed_slot(landed_slot),
      .away_valid(request_away),
      .away_addr(away_addr),
      .away_slot(away_slot),
      .slice_grant(port_grant[p]),
      .req_valid(port_req_valid[p]),
      .req_ready(port_req_ready[p]),
      .req_addr(port_req_addr[p]),
      .req_id(port_req_id[p])
    );
  end

  acl_response_crossbar u_response_crossbar (
    .clk(clk),
    .rst_n(rst_slice_core_n),
    .rst_port_n(rst_port_n[NUM_PORTS-1:0]),
    .scan_en(scan_en),
    .port_valid(port_rsp_valid),
    .port_ready(port_rsp_ready),
    .port_data(port_rsp_data),
    .port_id(port_rsp_id),
    .port_last(port_rsp_last),
    .port_error(port_rsp_error),
    .slice_valid(slice_rsp_valid),
    .slice_slot(slice_rsp_slot),
    .slice_data(slice_rsp_data),
    .slice_last(slice_rsp_last),
    .slice_error(slice_rsp_error)
  );

  // Slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
    acl_slice u_slice (
      .clk(clk),
      .rst_n(rst_region_n[s / 2]),
      .key_valid(slice_key_valid[s]),
      .key_data(slice_key_data[s % 2]),
      .key_set(slice_key_set[s % 2]),
      .key_root(slice_key_root[s % 2]),
      .key_credit(slice_key_credit[s]),
      .context_credit(slice_context_credit[s]),
      .slot_credit(slice_slot_credit[s]),
      .result_valid(slice_result_valid[s]),
      .result_ready(slice_result_ready[s]),
      .result_hit(slice_result_hit[s]),
      .result_rule(slice_result_rule[s]),
      .result_action(slice_result_action[s]),
      .result_error(slice_result_error[s]),
      .result_tag(slice_result_tag[s]),
      .result_set(slice_result_set[s]),
      .req_valid(slice_req_valid[s]),
      .req_ready(slice_req_ready[s]),
      .req_addr(slice_req_addr[s]),
      .req_slot(slice_req_slot[s]),
      .rsp_valid(slice_rsp_valid[s]),
      .rsp_slot(slice_rsp_slot[s]),
      .rsp_data(slice_rsp_data[s]),
      .rsp_last(slice_rsp_last[s]),
      .rsp_error(slice_rsp_error[s]),
      .rsp_dropped(slice_rsp_dropped[s]),
      .rsp_fault(slice_rsp_fault[s]),
      .cfg_valid(cfg_valid),
      .cfg_action(cfg_action[s]),
      .cfg_addr(cfg_addr[s]),
      .cfg_index(cfg_index[s]),
      .cfg_data(cfg_data[s]),
      .cfg_ack(cfg_ack[s]),
      .bank_limit(bank_limit[s]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS]),
      .scan_out(scan_out[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS])
    );
  end

  // Top scan chains, stitched later
  assign scan_out[35:32] = '0;

endmodule
