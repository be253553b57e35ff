// Request arbiter of one fabric port. The two slices of the port's own column offer the request in
// their landing register or, with it empty, the request arriving from the slice, so an idle engine
// loses no cycle. Requests of slices in other columns that the port map gives to this port come from
// the copies of their landing registers across the die: a round-robin pick moves one of them into
// the remote register, and the landing register clears a cycle later. The port then takes turns
// among its two own slices and the remote register. The port request register has a skid entry, so
// its ready is a register.
module acl_request_arbiter
  import acl_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_port_n,
  input  logic                                scan_en,
  input  logic [2*NUM_SLICES-1:0]             port_map,
  input  logic [NUM_SLICES-1:0]               taken_away,

  input  logic [NUM_SLICES-1:0]               arriving_valid,
  input  logic [NUM_SLICES-1:0][ADDR_BITS-1:0] arriving_addr,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] arriving_slot,
  input  logic [NUM_SLICES-1:0]               landed_valid,
  input  logic [NUM_SLICES-1:0][ADDR_BITS-1:0] landed_addr,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] landed_slot,
  input  logic [NUM_SLICES-1:0]               away_valid,
  input  logic [NUM_SLICES-1:0][ADDR_BITS-1:0] away_addr,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] away_slot,
  output logic [NUM_SLICES-1:0]               slice_grant,

  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [ADDR_BITS-1:0]                req_addr,
  output logic [ID_BITS-1:0]                  req_id
);

  localparam int FIRST = 2 * PORT;
  localparam logic [NUM_SLICES-1:0] HOME = NUM_SLICES'(2'b11) << FIRST;

  logic [NUM_SLICES-1:0] mapped;
  logic [2*NUM_SLICES-1:0] previous_map;
  logic [NUM_SLICES-1:0] remapped;
  logic [NUM_SLICES-1:0] remote_offer;
  logic [NUM_SLICES-1:0] remote_pick;
  logic                  remote_load;
  logic                  remote_clock;
  logic                  remote_valid;
  logic [ADDR_BITS-1:0]  remote_addr;
  logic [ID_BITS-1:0]    remote_id;
  logic [ADDR_BITS-1:0]  picked_addr;
  logic [ID_BITS-1:0]    picked_id;
  logic [2:0]            candidates;
  logic [2:0]            grant;
  logic [2:0]            source_after;
  (* keep *) logic [3:0][2:0] early_grant;
  logic                  offered;
  logic                  room;
  logic [1:0][ADDR_BITS-1:0] home_addr;
  logic [1:0][ID_BITS-1:0]   home_id;
  logic [ADDR_BITS-1:0]  granted_addr;
  logic [ID_BITS-1:0]    granted_id;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      mapped[s] = port_map[2*s +: 2] == 2'(PORT);
      remapped[s] = port_map[2*s +: 2] != previous_map[2*s +: 2];
    end
  end

  always_ff @(posedge clk) begin
    previous_map <= port_map;
  end

  // Remote register
  // It loads only when empty, so a pick never waits on this cycle's grant at the port, and every
  // input of the pick comes from a register. The landing register of a slice picked here clears
  // two cycles later, and its copy still shows the request in between. This port cannot pick again
  // while its remote register is full, and a port that the map has just given the slice skips it
  // for that cycle. Clearing by a grant that has crossed the die is thus left to the slice's own
  // column, so that no path goes across and back in one cycle.
  assign remote_offer = away_valid & mapped & ~remapped & ~HOME;
  assign remote_load = !remote_valid & (remote_offer != '0);

  acl_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_remote_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(remote_offer),
    .advance(remote_load),
    .grant(remote_pick),
    .after_last()
  );

  always_comb begin
    picked_addr = '0;
    picked_id = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      picked_addr |= {ADDR_BITS{remote_pick[s]}} & away_addr[s];
      picked_id |= {ID_BITS{remote_pick[s]}} & {SLICE_BITS'(s), away_slot[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      remote_valid <= 1'b0;
    end else if (remote_load) begin
      remote_valid <= 1'b1;
    end else if (grant[2] & room) begin
      remote_valid <= 1'b0;
    end
  end

  acl_clock_gate u_remote_gate (
    .clk(clk),
    .enable(remote_load),
    .scan_en(scan_en),
    .gated_clk(remote_clock)
  );

  always_ff @(posedge remote_clock) begin
    remote_addr <= picked_addr;
    remote_id <= picked_id;
  end

  // Own column and remote register
  for (genvar h = 0; h < 2; h++) begin : gen_home
    localparam int SLICE = FIRST + h;

    assign candidates[h] = (landed_valid[SLICE] | arriving_valid[SLICE]) & mapped[SLICE] & !taken_away[SLICE];
    assign home_addr[h] = landed_valid[SLICE] ? landed_addr[SLICE] : arriving_addr[SLICE];
    assign home_id[h] = {SLICE_BITS'(SLICE), landed_valid[SLICE] ? landed_slot[SLICE] : arriving_slot[SLICE]};
  end

  assign candidates[2] = remote_valid;
  assign offered = candidates != '0;

  acl_round_robin #(
    .WIDTH(3)
  ) u_source_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidates),
    .advance(offered & room),
    .grant(),
    .after_last(source_after)
  );

  // Grant ahead of the arriving requests
  // A slice's request arrives late in the cycle, after the 150 um climb from the south row, so the
  // grant is worked out for each of the four ways the two requests can arrive, from registers alone,
  // and the arriving requests only pick one. The four grants are kept apart in synthesis.
  always_comb begin
    for (int arrival = 0; arrival < 4; arrival++) begin
      logic [2:0] request;
      logic [2:0] masked;

      request[2] = remote_valid;
      for (int h = 0; h < 2; h++) begin
        request[h] = (landed_valid[FIRST+h] | arrival[h]) & mapped[FIRST+h] & !taken_away[FIRST+h];
      end
      masked = request & source_after;
      early_grant[arrival] = (masked != '0) ? (masked & ~(masked - 1'b1)) : (request & ~(request - 1'b1));
    end
  end

  assign grant = early_grant[{arriving_valid[FIRST+1], arriving_valid[FIRST]}];

  always_comb begin
    slice_grant = remote_load ? remote_pick : '0;
    if (room) begin
      slice_grant[FIRST] = grant[0];
      slice_grant[FIRST+1] = grant[1];
    end
  end

  // One-hot request select
  always_comb begin
    granted_addr = {ADDR_BITS{grant[2]}} & remote_addr;
    granted_id = {ID_BITS{grant[2]}} & remote_id;
    for (int h = 0; h < 2; h++) begin
      granted_addr |= {ADDR_BITS{grant[h]}} & home_addr[h];
      granted_id |= {ID_BITS{grant[h]}} & home_id[h];
    end
  end

  // Port request register with skid
  acl_skid_buffer #(
    .WIDTH(ADDR_BITS + ID_BITS)
  ) u_request_register (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(offered),
    .in_ready(room),
    .in_data({granted_id, granted_addr}),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data({req_id, req_addr})
  );

endmodule
