// Boundary compares on the outputs of one root macro pair, with its share of the compare-bit register
module acl_root_compare
  import acl_pkg::*;
#(
  parameter int COUNT = 4
) (
  input  logic clk,
  input  logic [FIELD_BITS-1:0] value,
  input  logic [COUNT*FIELD_BITS-1:0] boundaries,
  output logic [COUNT-1:0] compare_bits
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++)
      compare_bits[i] <= (boundaries[i*FIELD_BITS +: FIELD_BITS] <= value);
  end

endmodule
