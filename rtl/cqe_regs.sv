// Register port: four-phase request and acknowledge on reg_clk, handed to the core register file on core_clk.
module cqe_regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_wake,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  // CORE REGISTER FILE
  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_WAIT = 2'd1,                  // request held toward the core
    PORT_ACK  = 2'd2                   // acknowledged, waiting for csr_req to fall
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_WAIT = 2'd1,                  // access issued, waiting for reg_done
    CORE_DONE = 2'd2                   // read data held, waiting for the request to fall
  } core_state_t;

  // REGISTER DOMAIN
  port_state_t  port_state_q;
  logic         csr_req_q;
  logic         csr_ack_q;
  logic [31:0]  csr_rdata_q;
  logic         access_write_q;
  logic [5:0]   access_addr_q;
  logic [31:0]  access_wdata_q;
  logic         core_request_q;
  logic [2:0]   port_settle_q;         // synchronizer outputs valid after reset
  logic         port_busy_seen, port_done_seen, port_trust, port_start;

  // CORE DOMAIN
  core_state_t  core_state_q;
  logic         core_busy_q;
  logic         core_done_q;
  logic         reg_valid_q;
  logic         core_request_seen;

  // CROSSINGS
  cqe_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_request_q),
    .q     (core_request_seen)
  );

  cqe_sync #(.WIDTH(2)) u_reply_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     ({core_busy_q, core_done_q}),
    .q     ({port_busy_seen, port_done_seen})
  );

  // PORT HANDSHAKE
  // After its own reset the port waits three cycles for the synchronized
  // reply, and starts only while the core shows neither busy nor done, so an
  // access cut off by the reset is finished by the core before the next one.
  assign port_trust = port_settle_q[2];
  assign port_start = port_state_q == PORT_IDLE && csr_req_q && port_trust &&
                      !port_busy_seen && !port_done_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_state_q   <= PORT_IDLE;
      csr_req_q      <= 1'b0;
      csr_ack_q      <= 1'b0;
      core_request_q <= 1'b0;
      port_settle_q  <= 3'b000;
    end else begin
      csr_req_q     <= csr_req;
      port_settle_q <= {port_settle_q[1:0], 1'b1};
      case (port_state_q)
        PORT_IDLE: begin
          if (port_start) begin
            core_request_q <= 1'b1;
            port_state_q   <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (port_done_seen) begin
            core_request_q <= 1'b0;
            csr_ack_q      <= 1'b1;
            port_state_q   <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!csr_req_q) begin
            csr_ack_q    <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
        default: port_state_q <= PORT_IDLE;
      endcase
    end
  end

  // ACCESS CAPTURE
  // Held from the start of an access until the next one, so the core can
  // read them directly once it has seen the request.
  always_ff @(posedge clk_reg) begin
    if (port_start) begin
      access_write_q <= csr_write;
      access_addr_q  <= csr_addr;
      access_wdata_q <= csr_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_state_q == PORT_WAIT && port_done_seen) csr_rdata_q <= reg_rdata;
  end

  // The synchronized reset asserts with reg_rst_n and masks the acknowledge at once, before
  // the next reg_clk edge clears the flop.
  assign csr_ack   = csr_ack_q & rst_reg_n;
  assign csr_rdata = csr_rdata_q;

  // CORE HANDSHAKE
  // This side stays on the ungated core clock, so an access starts in the same cycle
  // whether the gated units are running or not. It wakes them one cycle ahead of
  // reg_valid and keeps them running until reg_done.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state_q <= CORE_IDLE;
      core_busy_q  <= 1'b0;
      core_done_q  <= 1'b0;
      reg_valid_q  <= 1'b0;
    end else begin
      reg_valid_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (core_request_seen) begin
            reg_valid_q  <= 1'b1;
            core_busy_q  <= 1'b1;
            core_state_q <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (reg_done) begin
            core_done_q  <= 1'b1;
            core_state_q <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          if (!core_request_seen) begin
            core_busy_q  <= 1'b0;
            core_done_q  <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
        default: core_state_q <= CORE_IDLE;
      endcase
    end
  end

  assign core_wake = (core_request_seen & (core_state_q == CORE_IDLE)) | (core_state_q == CORE_WAIT);

  assign reg_valid = reg_valid_q;
  assign reg_write = access_write_q;
  assign reg_addr  = access_addr_q;
  assign reg_wdata = access_wdata_q;

endmodule
