// Response crossbar: each fabric port has an input register with skid, and the beat at its head
// is granted to slice id[8:6] in the same cycle. A port that starts a response on a slice keeps that
// slice until the last beat has passed, and ports that want a free slice take turns. The granted
// beat, a one-hot AND-OR of the four port registers, goes into the slice's output register, so a
// beat spends one cycle crossing the die and the next reaching the slice. Each port's input
// register takes the reset of the port's column, and the output register of a slice, with its
// ownership state, the reset of the slice's column.
module acl_response_crossbar
  import acl_pkg::*;
(
  input  logic                                 clk,
  input  logic [NUM_SLICES-1:0]                rst_n,
  input  logic [NUM_PORTS-1:0]                 rst_port_n,
  input  logic                                 scan_en,

  input  logic [NUM_PORTS-1:0]                 port_valid,
  output logic [NUM_PORTS-1:0]                 port_ready,
  input  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]  port_data,
  input  logic [NUM_PORTS-1:0][ID_BITS-1:0]    port_id,
  input  logic [NUM_PORTS-1:0]                 port_last,
  input  logic [NUM_PORTS-1:0]                 port_error,

  output logic [NUM_SLICES-1:0]                slice_valid,
  output logic [NUM_SLICES-1:0][SLOT_BITS-1:0] slice_slot,
  output logic [NUM_SLICES-1:0][BEAT_BITS-1:0] slice_data,
  output logic [NUM_SLICES-1:0]                slice_last,
  output logic [NUM_SLICES-1:0]                slice_error
);

  logic [NUM_PORTS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0]                 head_ready;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]  head_data;
  logic [NUM_PORTS-1:0][ID_BITS-1:0]    head_id;
  logic [NUM_PORTS-1:0]                 head_last;
  logic [NUM_PORTS-1:0]                 head_error;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] want;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] turn;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] grant;
  logic [NUM_SLICES-1:0]                held;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] holder;

  // Port input registers
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    acl_skid_buffer #(
      .WIDTH(BEAT_BITS + ID_BITS + 2)
    ) u_input_register (
      .clk(clk),
      .rst_n(rst_port_n[p]),
      .scan_en(scan_en),
      .enable(1'b1),
      .in_valid(port_valid[p]),
      .in_ready(port_ready[p]),
      .in_data({port_error[p], port_last[p], port_id[p], port_data[p]}),
      .out_valid(head_valid[p]),
      .out_ready(head_ready[p]),
      .out_data({head_error[p], head_last[p], head_id[p], head_data[p]})
    );
  end

  // Slice ownership
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        want[s][p] = head_valid[p] & (head_id[p][ID_BITS-1 -: SLICE_BITS] == SLICE_BITS'(s));
      end
    end

    acl_round_robin #(
      .WIDTH(NUM_PORTS)
    ) u_port_choice (
      .clk(clk),
      .rst_n(rst_n[s]),
      .request(want[s]),
      .advance(!held[s] & (want[s] != '0)),
      .grant(turn[s]),
      .after_last()
    );

    assign grant[s] = held[s] ? (want[s] & holder[s]) : turn[s];

    always_ff @(posedge clk) begin
      if (!rst_n[s]) begin
        held[s] <= 1'b0;
      end else if (grant[s] != '0) begin
        held[s] <= (grant[s] & head_last) == '0;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[s] != '0) begin
        holder[s] <= grant[s];
      end
    end

    // One-hot beat select
    logic                 beat_valid;
    logic [SLOT_BITS-1:0] beat_slot;
    logic [BEAT_BITS-1:0] beat_data;
    logic                 beat_last;
    logic                 beat_error;

    always_comb begin
      beat_valid = grant[s] != '0;
      beat_slot = '0;
      beat_data = '0;
      beat_last = 1'b0;
      beat_error = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        beat_slot |= {SLOT_BITS{grant[s][p]}} & head_id[p][SLOT_BITS-1:0];
        beat_data |= {BEAT_BITS{grant[s][p]}} & head_data[p];
        beat_last |= grant[s][p] & head_last[p];
        beat_error |= grant[s][p] & head_error[p];
      end
    end

    // Slice output register
    always_ff @(posedge clk) begin
      if (!rst_n[s]) begin
        slice_valid[s] <= 1'b0;
      end else begin
        slice_valid[s] <= beat_valid;
      end
    end

    // The data registers load in every cycle, since a gate's enable would carry the grant across
    // the die to the gate's early clock. The slice reads them only with slice_valid.
    always_ff @(posedge clk) begin
      slice_slot[s] <= beat_slot;
      slice_data[s] <= beat_data;
      slice_last[s] <= beat_last;
      slice_error[s] <= beat_error;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_ready[p] = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        head_ready[p] |= grant[s][p];
      end
    end
  end

endmodule
