// Register port and its crossing into core_clk

module mvu_regport (
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_reset_reg_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_READ,
    CORE_RESPOND,
    CORE_ACK
  } core_state_t;

  // reg_clk side
  logic        core_reset_late_n;
  logic        core_reset_port_n;
  logic        core_reset_gate_n;
  logic        output_reset_n;
  logic        port_reset_n;
  port_state_t port_state;
  logic        request;
  logic        acknowledge_sync;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        ack_q;
  logic [31:0] rdata_q;

  // core_clk side
  core_state_t core_state;
  logic        request_sync;
  logic        acknowledge;
  logic [31:0] rdata_hold;

  // The port also stays in reset while the core is, and launches the
  // waiting access again once the core is out. core_rst_n is asynchronous to
  // reg_clk, so the port's logic takes it two reg_clk edges after the
  // synchronizer, and no access is launched meanwhile, since a short core
  // reset may already be over on the core_clk side. In scan test the pin
  // acts directly.
  mvu_sync u_core_reset_late_sync (
    .clk      (reg_clk),
    .data_in  (core_reset_reg_n),
    .data_out (core_reset_late_n)
  );

  assign core_reset_port_n = scan_mode ? core_reset_reg_n : core_reset_late_n;
  assign port_reset_n = reg_reset_n && core_reset_port_n;

  // Let a core reset reach reg_ack and reg_rdata only while reg_clk is high.
  // A fall in the first half of a cycle forces them low at once, and one in
  // the second half at the next rising edge, so the force never meets a
  // capturing register at its edge.
  mvu_reset_gate u_core_reset_gate (
    .clk         (reg_clk),
    .reset_n_in  (core_reset_reg_n),
    .reset_n_out (core_reset_gate_n)
  );

  assign output_reset_n = port_reset_n && core_reset_gate_n;

  // Four-phase handshake, reg_clk side
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !acknowledge_sync && core_reset_reg_n) begin
            port_state <= PORT_LAUNCH;
          end
        end
        PORT_LAUNCH: begin
          if (core_reset_reg_n) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= rdata_hold;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Load the holding registers one cycle before the request rises, so that a
  // reset arriving at that edge can never launch half-loaded contents.
  always_ff @(posedge reg_clk) begin
    if (port_reset_n && (port_state == PORT_IDLE) && reg_req && !acknowledge_sync) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  mvu_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  mvu_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Four-phase handshake, core_clk side. After a core reset the request is
  // first seen low, so an access from before the reset is never served twice.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync) begin
            access_valid <= 1'b1;
            core_state <= CORE_READ;
          end
        end
        CORE_READ: begin
          if (read_valid) begin
            core_state <= CORE_RESPOND;
          end
        end
        CORE_RESPOND: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held access once the request is seen
  always_ff @(posedge core_clk) begin
    if (core_reset_n && (core_state == CORE_IDLE) && request_sync) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  // Hold the read data until the reg_clk side has taken it
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_READ) && read_valid) begin
      rdata_hold <= access_write ? 32'd0 : read_data;
    end
  end

  // Force the outputs low while either reset is asserted
  assign reg_ack = ack_q & output_reset_n;
  assign reg_rdata = rdata_q & {32{output_reset_n}};

`ifndef SYNTHESIS
`ifndef MVU_NO_ASSERTIONS
  // The constraints drop setup into the reset gate latch, because the gate
  // opens at a reg_clk edge only while the port's logic is still held in
  // reset, which keeps the outputs low for that cycle
  assert property (@(posedge reg_clk) disable iff (scan_mode) $rose(core_reset_gate_n) |-> !port_reset_n)
    else $error("the reset gate opened while the register port's logic was out of reset");
`endif
`endif

endmodule
