// Register port, cfg_clk side. A host request is passed to the core domain
// with its address and data held in flops, and the acknowledge comes back
// through a synchronizer. The request to the core is lowered as soon as the
// acknowledge arrives, so an access already acknowledged is never run again
// after a core reset. A new request waits until the core's acknowledge is low.
module twe_register_port (
  input  logic        cfg_clock,
  input  logic        cfg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKED
  } port_state_t;

  port_state_t state;
  logic        request_in;
  logic        acknowledge_sync;

  twe_sync u_acknowledge_sync (
    .clock(cfg_clock),
    .data_in(core_acknowledge),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // Handshake
  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      state <= PORT_IDLE;
      core_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_in && !acknowledge_sync) begin
            core_request <= 1'b1;
            state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_sync) begin
            core_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= PORT_ACKED;
          end
        end
        PORT_ACKED: begin
          if (!request_in) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Access fields have no reset. The core may still capture them for up to
  // three core_clk cycles after a cfg reset has lowered core_request, so they
  // are held until the next access.
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset_n && state == PORT_IDLE && request_in && !acknowledge_sync) begin
      core_write <= reg_write;
      core_address <= reg_addr;
      core_write_data <= reg_wdata;
    end
  end

  // Read data is stable in the core domain while its acknowledge is high, and
  // the port shows zero whenever it is not acknowledging a read
  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      reg_rdata <= '0;
    end else if (state == PORT_REQUEST && acknowledge_sync && !core_write) begin
      reg_rdata <= core_read_data;
    end else if (state == PORT_ACKED && !request_in) begin
      reg_rdata <= '0;
    end
  end

endmodule
