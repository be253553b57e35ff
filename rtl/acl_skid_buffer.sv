// Valid/ready register stage with a skid entry, so the upstream ready can be a register
module acl_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             out_clock;
  logic             skid_clock;

  assign accept = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign out_load = out_free & (skid_valid | accept);
  assign skid_load = accept & !out_free;
  assign skid_valid_next = skid_valid ? !out_free : skid_load;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  // The data registers are clock gated, so a wide stage needs no hold multiplexer
  acl_clock_gate u_output_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  acl_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // Registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & !skid_valid_next;
    end
  end

endmodule
