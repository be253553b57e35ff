// Event counter that stops at its maximum and can be cleared
module acl_saturating_counter #(
  parameter int WIDTH = 16,
  parameter int EVENTS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [EVENTS-1:0] events,
  output logic [WIDTH-1:0]  count
);

  logic [WIDTH-1:0] base;
  logic [WIDTH:0]   sum;

  // Events of the clearing cycle are kept
  assign base = clear ? '0 : count;
  assign sum = {1'b0, base} + (WIDTH + 1)'($countones(events));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[WIDTH] ? '1 : sum[WIDTH-1:0];
    end
  end

endmodule
