// Request arbiter of one fabric port: round-robin over the slices that the port map gives this
// port. Each slice offers the request in its landing register or, with the landing register empty,
// the request arriving from the slice, so an idle engine loses no cycle. The port request register
// has a skid entry, so its ready is a register.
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

  input  logic [NUM_SLICES-1:0]               slice_req_valid,
  output logic [NUM_SLICES-1:0]               slice_grant,
  input  logic [NUM_SLICES-1:0][ADDR_BITS-1:0] slice_req_addr,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0] slice_req_slot,

  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [ADDR_BITS-1:0]                req_addr,
  output logic [ID_BITS-1:0]                  req_id
);

  logic [NUM_SLICES-1:0] candidates;
  logic [NUM_SLICES-1:0] grant;
  logic                  offered;
  logic                  room;
  logic [ADDR_BITS-1:0]  granted_addr;
  logic [ID_BITS-1:0]    granted_id;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidates[s] = slice_req_valid[s] & (port_map[2*s +: 2] == 2'(PORT));
    end
  end

  assign offered = candidates != '0;

  acl_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_slice_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidates),
    .advance(offered & room),
    .grant(grant)
  );

  assign slice_grant = room ? grant : '0;

  // One-hot request select
  always_comb begin
    granted_addr = '0;
    granted_id = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      granted_addr |= {ADDR_BITS{grant[s]}} & slice_req_addr[s];
      granted_id |= {ID_BITS{grant[s]}} & {SLICE_BITS'(s), slice_req_slot[s]};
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
