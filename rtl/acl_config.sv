// Configuration on the core clock: serves the register accesses that the APB slave hands over
// through the request/acknowledge handshake, counts dropped and error responses and the keys in
// flight of each rule set, and runs root and action commits. A commit sends the staging buffer
// to all slices in 64-bit chunks and moves to the next chunk only when every slice has acknowledged.
module acl_config
  import acl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      apb_request,
  input  logic [9:0]                                apb_address,
  input  logic                                      apb_write,
  input  logic [31:0]                               apb_write_data,
  output logic                                      apb_acknowledge,
  output logic [31:0]                               apb_read_data,

  input  logic                                      key_accepted,
  input  logic                                      result_left,
  input  logic                                      result_left_set,
  input  logic [NUM_SLICES-1:0]                     slice_dropped,
  input  logic [NUM_SLICES-1:0]                     slice_fault,

  output logic                                      enable,
  output logic                                      select,
  output logic [LIMIT_BITS-1:0]                     bank_limit,
  output logic [2*NUM_SLICES-1:0]                   port_map,
  output logic [1:0][NUM_FIELDS*ROOT_ADDR_BITS-1:0] root_pointers,
  output logic [1:0][ACTION_BITS-1:0]               default_action,
  output logic                                      idle,
  output logic                                      drained,

  output logic [NUM_SLICES-1:0]                     cfg_valid,
  output logic                                      cfg_action,
  output logic [7:0]                                cfg_addr,
  output logic [2:0]                                cfg_index,
  output logic [CFG_DATA_BITS-1:0]                  cfg_data,
  input  logic [NUM_SLICES-1:0]                     cfg_ack
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_RULESET = 10'h001;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h003;
  localparam logic [9:0] ADDRESS_FABRIC_ERRORS = 10'h004;
  localparam logic [9:0] ADDRESS_BANK_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_PORT_MAP = 10'h006;
  localparam logic [9:0] ADDRESS_ROOT_POINTER = 10'h008;
  localparam logic [9:0] ADDRESS_DEFAULT_ACTION = 10'h010;
  localparam logic [9:0] ADDRESS_STAGE = 10'h020;
  localparam logic [9:0] ADDRESS_ROOT_COMMIT = 10'h030;
  localparam logic [9:0] ADDRESS_ACTION_COMMIT = 10'h031;

  localparam int STAGE_WORDS = 16;
  localparam int STAGE_CHUNKS = ROOT_MACROS;
  localparam int IN_FLIGHT_BITS = 7;
  localparam int COUNTER_BITS = 16;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COMMIT,
    STATE_ACKNOWLEDGED
  } state_t;

  state_t                                   state;
  logic                                     request;
  logic                                     access;
  logic                                     write_strobe;
  logic                                     commit_start;
  logic                                     abandoned;
  logic                                     chunk_done;
  logic                                     last_chunk;
  logic                                     next_chunk;
  logic [2:0]                               chunk_index;
  logic                                     chunk_clock;
  logic [31:0]                              read_value;
  logic [STAGE_WORDS-1:0][31:0]             staging;
  logic [STAGE_CHUNKS-1:0][CFG_DATA_BITS-1:0] staging_chunks;
  logic [NUM_SLICES-1:0]                    dropped_pulses;
  logic [NUM_SLICES-1:0]                    fault_pulses;
  logic [COUNTER_BITS-1:0]                  dropped_count;
  logic [COUNTER_BITS-1:0]                  fault_count;
  logic [1:0][IN_FLIGHT_BITS-1:0]           in_flight;

  // Handshake from the APB clock
  acl_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in(apb_request),
    .out(request)
  );

  assign access = (state == STATE_IDLE) & request;
  assign write_strobe = access & apb_write;
  assign commit_start = write_strobe & ((apb_address == ADDRESS_ROOT_COMMIT) | (apb_address == ADDRESS_ACTION_COMMIT));

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      select <= 1'b0;
      bank_limit <= LIMIT_BITS'(8);
      port_map <= 16'hFA50;
      root_pointers <= '0;
      default_action <= '0;
    end else if (write_strobe) begin
      case (apb_address)
        ADDRESS_CTRL: enable <= apb_write_data[0];
        ADDRESS_RULESET: select <= apb_write_data[0];
        ADDRESS_BANK_LIMIT: bank_limit <= apb_write_data[LIMIT_BITS-1:0];
        ADDRESS_PORT_MAP: port_map <= apb_write_data[2*NUM_SLICES-1:0];
        ADDRESS_DEFAULT_ACTION: default_action[0] <= apb_write_data[ACTION_BITS-1:0];
        ADDRESS_DEFAULT_ACTION + 10'd1: default_action[1] <= apb_write_data[ACTION_BITS-1:0];
        default: begin
          if (apb_address[9:3] == ADDRESS_ROOT_POINTER[9:3]) begin
            root_pointers[apb_address[2]][ROOT_ADDR_BITS*apb_address[1:0] +: ROOT_ADDR_BITS] <= apb_write_data[ROOT_ADDR_BITS-1:0];
          end
        end
      endcase
    end
  end

  // Staging buffer, one clock gate per word
  for (genvar i = 0; i < STAGE_WORDS; i++) begin : gen_stage
    logic        stage_clock;
    logic [31:0] stage_word;

    acl_clock_gate u_stage_gate (
      .clk(clk),
      .enable(write_strobe & (apb_address == ADDRESS_STAGE + 10'(i))),
      .scan_en(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= apb_write_data;
    end

    assign staging[i] = stage_word;
  end

  always_comb begin
    read_value = '0;
    case (apb_address)
      ADDRESS_CTRL: read_value[0] = enable;
      ADDRESS_RULESET: read_value[0] = select;
      ADDRESS_DROPPED: read_value[COUNTER_BITS-1:0] = dropped_count;
      ADDRESS_FABRIC_ERRORS: read_value[COUNTER_BITS-1:0] = fault_count;
      ADDRESS_BANK_LIMIT: read_value[LIMIT_BITS-1:0] = bank_limit;
      ADDRESS_PORT_MAP: read_value[2*NUM_SLICES-1:0] = port_map;
      ADDRESS_DEFAULT_ACTION: read_value[ACTION_BITS-1:0] = default_action[0];
      ADDRESS_DEFAULT_ACTION + 10'd1: read_value[ACTION_BITS-1:0] = default_action[1];
      default: begin
        if (apb_address[9:3] == ADDRESS_ROOT_POINTER[9:3]) begin
          read_value[ROOT_ADDR_BITS-1:0] = root_pointers[apb_address[2]][ROOT_ADDR_BITS*apb_address[1:0] +: ROOT_ADDR_BITS];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      apb_read_data <= read_value;
    end
  end

  // Handshake and commit sequence
  assign chunk_done = (cfg_valid & ~cfg_ack) == '0;
  assign last_chunk = cfg_index == (cfg_action ? 3'd3 : 3'd7);

  // A request that drops during a commit was abandoned by an APB reset. We finish the commit
  // without acknowledging it, so a later request is never answered by this acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      apb_acknowledge <= 1'b0;
      abandoned <= 1'b0;
      cfg_valid <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (commit_start) begin
            state <= STATE_COMMIT;
            abandoned <= 1'b0;
            cfg_valid <= '1;
          end else if (request) begin
            state <= STATE_ACKNOWLEDGED;
            apb_acknowledge <= 1'b1;
          end
        end
        STATE_COMMIT: begin
          abandoned <= abandoned | !request;
          if (!chunk_done) begin
            cfg_valid <= cfg_valid & ~cfg_ack;
          end else if (!last_chunk) begin
            cfg_valid <= '1;
          end else begin
            cfg_valid <= '0;
            if (abandoned | !request) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_ACKNOWLEDGED;
              apb_acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
            apb_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign staging_chunks = staging;

  assign next_chunk = (state == STATE_COMMIT) & chunk_done & !last_chunk;
  assign chunk_index = commit_start ? 3'd0 : cfg_index + 1'b1;

  always_ff @(posedge clk) begin
    if (commit_start) begin
      cfg_action <= apb_address == ADDRESS_ACTION_COMMIT;
      cfg_addr <= (apb_address == ADDRESS_ACTION_COMMIT) ? {4'd0, apb_write_data[3:0]} : apb_write_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start | next_chunk) begin
      cfg_index <= chunk_index;
    end
  end

  acl_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(commit_start | next_chunk),
    .scan_en(scan_en),
    .gated_clk(chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    cfg_data <= staging_chunks[chunk_index];
  end

  // Dropped and error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_pulses <= '0;
      fault_pulses <= '0;
    end else begin
      dropped_pulses <= slice_dropped;
      fault_pulses <= slice_fault;
    end
  end

  acl_saturating_counter #(
    .WIDTH(COUNTER_BITS),
    .EVENTS(NUM_SLICES)
  ) u_dropped_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_strobe & (apb_address == ADDRESS_DROPPED)),
    .events(dropped_pulses),
    .count(dropped_count)
  );

  acl_saturating_counter #(
    .WIDTH(COUNTER_BITS),
    .EVENTS(NUM_SLICES)
  ) u_fault_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_strobe & (apb_address == ADDRESS_FABRIC_ERRORS)),
    .events(fault_pulses),
    .count(fault_count)
  );

  // Keys in flight per rule set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        in_flight[s] <= in_flight[s] + IN_FLIGHT_BITS'(key_accepted & (select == 1'(s))) - IN_FLIGHT_BITS'(result_left & (result_left_set == 1'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      drained <= 1'b1;
    end else begin
      idle <= (in_flight[0] == '0) & (in_flight[1] == '0);
      drained <= in_flight[!select] == '0;
    end
  end

endmodule
