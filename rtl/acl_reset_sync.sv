// Reset synchronizer with test-mode bypass
module acl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The scan flops have no reset pin, so both stages sample the pin. A low pin clears the second
  // stage at the next edge, and a high pin takes two edges to come through.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
