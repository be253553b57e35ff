// Configuration on the core clock: serves the register accesses that the APB slave hands over
// through the request/acknowledge handshake, counts dropped and error responses and the keys in
// flight of each rule set, and runs root and action commits. An access is first copied from the APB
// registers into our own, and everything it does starts from that copy. A commit sends the staging
// buffer to all slices in 64-bit chunks over a pipelined bus, one chunk per rising edge of cfg_valid.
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
  output logic [NUM_SLICES-1:0][LIMIT_BITS-1:0]     bank_limit,
  output logic [NUM_PORTS-1:0][2*NUM_SLICES-1:0]    port_map,
  output logic [1:0][NUM_FIELDS*ROOT_ADDR_BITS-1:0] root_pointers,
  output logic [1:0][ACTION_BITS-1:0]               default_action,
  output logic                                      idle,
  output logic                                      drained,

  output logic                                      cfg_valid,
  output logic [NUM_SLICES-1:0]                     cfg_action,
  output logic [NUM_SLICES-1:0][7:0]                cfg_addr,
  output logic [NUM_SLICES-1:0][2:0]                cfg_index,
  output logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0]  cfg_data,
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

  // Slice bus
  localparam int BUS_STAGES = 2;
  localparam int BUS_BITS = 1 + 8 + 3 + CFG_DATA_BITS;
  localparam int GAP_CYCLES = 2 * BUS_STAGES + 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_REPLY,
    STATE_CHUNK,
    STATE_GAP,
    STATE_ACKNOWLEDGED
  } state_t;

  state_t                                   state;
  logic                                     request;
  logic                                     capture;
  logic [9:0]                               access_address;
  logic                                     access_write;
  logic [31:0]                              access_data;
  logic                                     access;
  logic                                     write_strobe;
  logic                                     commit_start;
  logic                                     abandoned;
  logic                                     keep;
  logic                                     gap_end;
  logic [LIMIT_BITS-1:0]                    bank_limit_register;
  logic [2*NUM_SLICES-1:0]                  port_map_register;
  logic [1:0][ACTION_BITS-1:0]              default_action_register;
  logic [31:0]                              read_value;
  logic [STAGE_WORDS-1:0][31:0]             staging;
  logic [STAGE_CHUNKS-1:0][CFG_DATA_BITS-1:0] staging_chunks;
  logic                                     chunk_valid;
  logic                                     chunk_action;
  logic [7:0]                               chunk_addr;
  logic [2:0]                               chunk_index;
  logic [CFG_DATA_BITS-1:0]                 chunk_data;
  logic [2:0]                               next_index;
  logic                                     chunk_load;
  logic                                     chunk_clock;
  logic [NUM_SLICES-1:0]                    acked;
  logic [NUM_SLICES-1:0]                    chunk_acks;
  logic                                     chunk_done;
  logic                                     last_chunk;
  logic [$clog2(GAP_CYCLES)-1:0]            gap_count;
  logic                                     refresh;
  logic [NUM_SLICES-1:0]                    dropped_pulses;
  logic [NUM_SLICES-1:0]                    fault_pulses;
  logic [NUM_SLICES-1:0]                    dropped_events;
  logic [NUM_SLICES-1:0]                    fault_events;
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

  // Access copy
  // The APB registers are read only here, register to register, when the synchronized request
  // rises. Their two clk cycles of settling are a timing exception, so nothing else may use them.
  assign capture = (state == STATE_IDLE) & request;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= apb_address;
      access_write <= apb_write;
      access_data <= apb_write_data;
    end
  end

  assign access = state == STATE_ACCESS;
  assign write_strobe = access & access_write;
  assign commit_start = write_strobe & ((access_address == ADDRESS_ROOT_COMMIT) | (access_address == ADDRESS_ACTION_COMMIT));

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      select <= 1'b0;
      bank_limit_register <= LIMIT_BITS'(8);
      port_map_register <= 16'hFA50;
      root_pointers <= '0;
      default_action_register <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CTRL: enable <= access_data[0];
        ADDRESS_RULESET: select <= access_data[0];
        ADDRESS_BANK_LIMIT: bank_limit_register <= access_data[LIMIT_BITS-1:0];
        ADDRESS_PORT_MAP: port_map_register <= access_data[2*NUM_SLICES-1:0];
        ADDRESS_DEFAULT_ACTION: default_action_register[0] <= access_data[ACTION_BITS-1:0];
        ADDRESS_DEFAULT_ACTION + 10'd1: default_action_register[1] <= access_data[ACTION_BITS-1:0];
        default: begin
          // An explicit decode: Yosys writes the indexed part-select of the address as a negative
          // offset that Verilator reads as 0, which broke the mutant runs on the RTL as Yosys reads it.
          for (int s = 0; s < 2; s++) begin
            for (int f = 0; f < NUM_FIELDS; f++) begin
              if (access_address == ADDRESS_ROOT_POINTER + 10'(NUM_FIELDS * s + f)) begin
                root_pointers[s][ROOT_ADDR_BITS*f +: ROOT_ADDR_BITS] <= access_data[ROOT_ADDR_BITS-1:0];
              end
            end
          end
        end
      endcase
    end
  end

  // Copies for distant users
  // Bank limit, port map and default actions are quasi-static, so one register stage on the way to
  // the slices, the arbiters and the result merge delays a write by a cycle that software cannot see.
  // Each slice and each arbiter has its own copy, placed beside it, loaded in the cycle after any
  // register write and all through reset. Every copy has its own clock gate, which also keeps
  // synthesis from merging the copies into one register.
  always_ff @(posedge clk) begin
    refresh <= !rst_n | write_strobe;
    default_action <= default_action_register;
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_limit_copy
    logic limit_clock;

    acl_clock_gate u_limit_gate (
      .clk(clk),
      .enable(refresh),
      .scan_en(scan_en),
      .gated_clk(limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      bank_limit[s] <= bank_limit_register;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_map_copy
    logic map_clock;

    acl_clock_gate u_map_gate (
      .clk(clk),
      .enable(refresh),
      .scan_en(scan_en),
      .gated_clk(map_clock)
    );

    always_ff @(posedge map_clock) begin
      port_map[p] <= port_map_register;
    end
  end

  // Staging buffer, one clock gate per word
  for (genvar i = 0; i < STAGE_WORDS; i++) begin : gen_stage
    logic        stage_clock;
    logic [31:0] stage_word;

    acl_clock_gate u_stage_gate (
      .clk(clk),
      .enable(write_strobe & (access_address == ADDRESS_STAGE + 10'(i))),
      .scan_en(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= access_data;
    end

    assign staging[i] = stage_word;
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_CTRL: read_value[0] = enable;
      ADDRESS_RULESET: read_value[0] = select;
      ADDRESS_DROPPED: read_value[COUNTER_BITS-1:0] = dropped_count;
      ADDRESS_FABRIC_ERRORS: read_value[COUNTER_BITS-1:0] = fault_count;
      ADDRESS_BANK_LIMIT: read_value[LIMIT_BITS-1:0] = bank_limit_register;
      ADDRESS_PORT_MAP: read_value[2*NUM_SLICES-1:0] = port_map_register;
      ADDRESS_DEFAULT_ACTION: read_value[ACTION_BITS-1:0] = default_action_register[0];
      ADDRESS_DEFAULT_ACTION + 10'd1: read_value[ACTION_BITS-1:0] = default_action_register[1];
      default: begin
        if (access_address[9:3] == ADDRESS_ROOT_POINTER[9:3]) begin
          read_value[ROOT_ADDR_BITS-1:0] = root_pointers[access_address[2]][ROOT_ADDR_BITS*access_address[1:0] +: ROOT_ADDR_BITS];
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
  assign chunk_done = (acked | chunk_acks) == '1;
  assign last_chunk = chunk_index == (chunk_action ? 3'd3 : 3'd7);

  // A request that drops before we acknowledge it was abandoned by an APB reset. We finish the
  // access without acknowledging it, so a later request is never answered by this acknowledge.
  assign keep = !abandoned & request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      apb_acknowledge <= 1'b0;
      abandoned <= 1'b0;
      chunk_valid <= 1'b0;
      acked <= '0;
      gap_count <= '0;
    end else begin
      abandoned <= (state != STATE_IDLE) & (abandoned | !request);
      case (state)
        STATE_IDLE: begin
          if (capture) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (commit_start) begin
            state <= STATE_CHUNK;
            chunk_valid <= 1'b1;
            acked <= '0;
          end else begin
            state <= STATE_REPLY;
          end
        end
        STATE_REPLY: begin
          state <= keep ? STATE_ACKNOWLEDGED : STATE_IDLE;
          apb_acknowledge <= keep;
        end
        STATE_CHUNK: begin
          acked <= acked | chunk_acks;
          if (chunk_done) begin
            chunk_valid <= 1'b0;
            gap_count <= '0;
            if (!last_chunk) begin
              state <= STATE_GAP;
            end else begin
              state <= keep ? STATE_ACKNOWLEDGED : STATE_IDLE;
              apb_acknowledge <= keep;
            end
          end
        end
        STATE_GAP: begin
          gap_count <= gap_count + 1'b1;
          if (gap_end) begin
            state <= STATE_CHUNK;
            chunk_valid <= 1'b1;
            acked <= '0;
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

  // Chunk registers
  assign staging_chunks = staging;
  assign gap_end = (state == STATE_GAP) & (gap_count == $bits(gap_count)'(GAP_CYCLES - 1));
  assign chunk_load = commit_start | gap_end;
  assign next_index = commit_start ? 3'd0 : chunk_index + 1'b1;

  always_ff @(posedge clk) begin
    if (commit_start) begin
      chunk_action <= access_address == ADDRESS_ACTION_COMMIT;
      chunk_addr <= (access_address == ADDRESS_ACTION_COMMIT) ? {4'd0, access_data[3:0]} : access_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_index <= next_index;
    end
  end

  acl_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(chunk_load),
    .scan_en(scan_en),
    .gated_clk(chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_data <= staging_chunks[next_index];
  end

  // Bus stages
  // The bus and the acknowledges each pass two register stages across the die. Only the sequencer's
  // gap between chunks and its wait for every acknowledge pace the bus, so the stages need no flow
  // control. A stage's data registers load one cycle after those of the stage before.
  logic [BUS_STAGES:0]                 stage_valid;
  logic [BUS_STAGES:0]                 stage_load;
  logic [BUS_STAGES:0][BUS_BITS-1:0]   stage_bus;
  logic [BUS_STAGES:0][NUM_SLICES-1:0] stage_acks;

  assign stage_valid[0] = chunk_valid;
  assign stage_load[0] = chunk_load;
  assign stage_bus[0] = {chunk_action, chunk_addr, chunk_index, chunk_data};
  assign stage_acks[0] = cfg_ack;

  for (genvar k = 1; k <= BUS_STAGES; k++) begin : gen_bus_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
        stage_load[k] <= 1'b0;
        stage_acks[k] <= '0;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
        stage_load[k] <= stage_load[k-1];
        stage_acks[k] <= stage_acks[k-1];
      end
    end
  end

  // The data of the first stages is shared, the stage before the last has a copy for each row of
  // slices, whose pins face strips 150 um apart, and the last stage has a copy beside each slice.
  for (genvar k = 1; k < BUS_STAGES - 1; k++) begin : gen_bus_data
    logic                bus_clock;
    logic [BUS_BITS-1:0] bus;

    acl_clock_gate u_bus_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .gated_clk(bus_clock)
    );

    always_ff @(posedge bus_clock) begin
      bus <= stage_bus[k-1];
    end

    assign stage_bus[k] = bus;
  end

  logic [1:0][BUS_BITS-1:0] row_bus;

  for (genvar r = 0; r < 2; r++) begin : gen_bus_row
    logic                bus_clock;
    logic [BUS_BITS-1:0] bus;

    acl_clock_gate u_bus_gate (
      .clk(clk),
      .enable(stage_load[BUS_STAGES-1]),
      .scan_en(scan_en),
      .gated_clk(bus_clock)
    );

    always_ff @(posedge bus_clock) begin
      bus <= stage_bus[BUS_STAGES-2];
    end

    assign row_bus[r] = bus;
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_bus_copy
    logic                bus_clock;
    logic [BUS_BITS-1:0] bus;

    acl_clock_gate u_bus_gate (
      .clk(clk),
      .enable(stage_load[BUS_STAGES]),
      .scan_en(scan_en),
      .gated_clk(bus_clock)
    );

    always_ff @(posedge bus_clock) begin
      bus <= row_bus[s % 2];
    end

    assign {cfg_action[s], cfg_addr[s], cfg_index[s], cfg_data[s]} = bus;
  end

  assign cfg_valid = stage_valid[BUS_STAGES];
  assign chunk_acks = stage_acks[BUS_STAGES];

  // Dropped and error responses
  // The pulses cross the die into a first register and then move into a second one beside the
  // counters, so that the count and the add have a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_pulses <= '0;
      fault_pulses <= '0;
      dropped_events <= '0;
      fault_events <= '0;
    end else begin
      dropped_pulses <= slice_dropped;
      fault_pulses <= slice_fault;
      dropped_events <= dropped_pulses;
      fault_events <= fault_pulses;
    end
  end

  acl_saturating_counter #(
    .WIDTH(COUNTER_BITS),
    .EVENTS(NUM_SLICES)
  ) u_dropped_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_strobe & (access_address == ADDRESS_DROPPED)),
    .events(dropped_events),
    .count(dropped_count)
  );

  acl_saturating_counter #(
    .WIDTH(COUNTER_BITS),
    .EVENTS(NUM_SLICES)
  ) u_fault_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_strobe & (access_address == ADDRESS_FABRIC_ERRORS)),
    .events(fault_events),
    .count(fault_count)
  );

  // Keys in flight per rule set
  // key_accepted comes from the key port late in the cycle, so it only picks between the counts
  // with and without the new key.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [IN_FLIGHT_BITS-1:0] kept;

        kept = in_flight[s] - IN_FLIGHT_BITS'(result_left & (result_left_set == 1'(s)));
        in_flight[s] <= (key_accepted & (select == 1'(s))) ? kept + 1'b1 : kept;
      end
    end
  end

  // DRAINED changes in the cycle the acknowledge of a RULESET write rises, and both reach pclk
  // through equal synchronizers.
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
