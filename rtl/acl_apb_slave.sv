// APB slave on pclk: decodes the register map, answers STATUS and unmapped offsets itself and
// hands every other access to the core clock through a four-phase request/acknowledge handshake.
// While the core is in reset such an access ends at once with an error, and a handshake already
// running is abandoned the same way.
module acl_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_running,
  input  logic        core_idle,
  input  logic        core_drained,

  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic [9:0] word;
  logic       start;
  logic       mapped;
  logic       status;
  logic       busy;
  logic       launch;
  logic       running;
  logic       idle;
  logic       drained;
  logic       acknowledged;

  // Status and acknowledge from the core clock
  // These synchronizers are not reset, so STATUS and the handshake state stay true through an APB
  // reset that leaves the core running.
  acl_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .in({core_drained, core_idle, core_running}),
    .out({drained, idle, running})
  );

  acl_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .in(acknowledge),
    .out(acknowledged)
  );

  // Address decode
  assign word = apb_paddr[11:2];

  // A transfer starts in its setup phase, or in its access phase when the setup phase fell into
  // the last cycles of an APB reset. It never starts in the cycle in which we complete one.
  assign start = apb_psel & !busy & !(apb_penable & apb_pready);
  assign status = word == 10'h002;

  always_comb begin
    mapped = 1'b0;
    if (word <= 10'h006) begin
      mapped = 1'b1;
    end else if ((word >= 10'h008) & (word <= 10'h011)) begin
      mapped = 1'b1;
    end else if ((word >= 10'h020) & (word <= 10'h031)) begin
      mapped = 1'b1;
    end
  end

  // A handshake starts only once the previous acknowledge is seen low
  assign launch = running & !acknowledged & ((start & mapped & !status) | (busy & !request));

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (launch) begin
        request <= 1'b1;
      end
      if (!busy) begin
        if (start) begin
          if (!mapped | (!status & !running)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (status) begin
            apb_pready <= 1'b1;
            apb_prdata <= {29'd0, drained, !running, idle};
          end else begin
            busy <= 1'b1;
          end
        end
      end else if (!running) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (request & acknowledged) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= read_data;
      end
    end
  end

  // Access held for the core clock
  always_ff @(posedge pclk) begin
    if (launch) begin
      address <= word;
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

endmodule
