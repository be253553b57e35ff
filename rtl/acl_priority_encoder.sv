// Index of the lowest set bit, as a balanced tree of two-way selections
module acl_priority_encoder #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Level l holds LEAVES >> l nodes, each with its own any bit and l index bits.
  logic [LEAVES-1:0] any [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] position [INDEX_BITS+1][LEAVES];

  always_comb begin
    any[0] = LEAVES'(bits);
    for (int n = 0; n < LEAVES; n++)
      position[0][n] = '0;
    for (int l = 1; l <= INDEX_BITS; l++) begin
      any[l] = '0;
      for (int n = 0; n < LEAVES; n++)
        position[l][n] = '0;
      for (int n = 0; n < (LEAVES >> l); n++) begin
        any[l][n] = any[l-1][2*n] | any[l-1][2*n+1];
        if (any[l-1][2*n])
          position[l][n] = position[l-1][2*n];
        else
          position[l][n] = position[l-1][2*n+1] | (INDEX_BITS'(1) << (l - 1));
      end
    end
  end

  assign found = any[INDEX_BITS][0];
  assign index = position[INDEX_BITS][0];

endmodule
