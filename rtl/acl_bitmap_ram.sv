// Bitmap buffer macro, 64 words of 256 bits, clock gated by its enable
module acl_bitmap_ram
  import acl_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [BITMAP_ADDR_BITS-1:0] addr,
  input  logic [BEAT_BITS-1:0] wdata,
  output logic [BEAT_BITS-1:0] rdata
);

  logic gated_clk;
  logic macro_enable;

  // Scan shift runs the macro clock, so the enable is held off to keep the contents
  assign macro_enable = ce & ~scan_en;

  acl_clock_gate clock_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram7_64x256 macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(gated_clk),
    .ce_in(macro_enable)
  );

endmodule
