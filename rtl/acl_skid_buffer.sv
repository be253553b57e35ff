// Valid/ready register stage with a skid entry, so the upstream ready can be a register
module acl_skid_buffer #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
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
  output logic [COPIES*WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;
  logic             skid_load;
  logic             skid_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign skid_load = accept & !out_free;
  assign skid_free = in_ready & !out_free;
  assign skid_valid_next = skid_valid ? !out_free : skid_load;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  // The data registers hold through a multiplexer, not a clock gate, since every stage of this
  // kind faces a port and a gate's enable from a port missed setup at the gate's early clock. They
  // load whenever they are free, valid data or not, so no port's valid reaches their enables, and
  // out_valid and skid_valid say whether the data counts.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data[WIDTH-1:0] <= skid_valid ? skid_data : in_data;
    end
  end

  // Copies of the output data for loads far apart. Each has a clock gate of its own, so that
  // synthesis does not merge it with the first.
  for (genvar c = 1; c < COPIES; c++) begin : gen_copy
    logic copy_clock;

    acl_clock_gate u_copy_gate (
      .clk(clk),
      .enable(out_free),
      .scan_en(scan_en),
      .gated_clk(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      out_data[c*WIDTH +: WIDTH] <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_free) begin
      skid_data <= in_data;
    end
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
