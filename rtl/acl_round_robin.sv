// Round-robin grant, starting after the requester served last
module acl_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] after_last
);
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked = request & after_last;
  assign masked_grant = masked & ~(masked - 1'b1);
  assign plain_grant = request & ~(request - 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // Requesters above the one granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
