// Fabric to core handshake bridge

module ftm_ahb_bridge (
  input  logic hclk,
  input  logic hrst_n,
  input  logic xfer_req,
  input  logic xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic xfer_done,
  output logic xfer_error,
  output logic [31:0] xfer_rdata,
  output logic irq,
  input  logic clk,
  input  logic rst_n,
  output logic reg_req,
  output logic reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic irq_level
);

  typedef enum logic [1:0] {
    FABRIC_SETTLE,
    FABRIC_IDLE,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  localparam int ALIVE_CYCLES = 16;

  fabric_state_t fabric_state;
  logic [2:0] quiet_count;
  logic fabric_request;
  logic fabric_write;
  logic [15:0] fabric_addr;
  logic [31:0] fabric_wdata;
  logic ack_sync;
  logic alive_sync;
  logic irq_sync;
  logic new_transfer;
  logic refuse;

  core_state_t core_state;
  logic [3:0] alive_count;
  logic core_alive;
  logic request_sync;
  logic request_last;
  logic request_edge;
  logic core_ack;
  logic [31:0] core_rdata;

  // Cross acknowledge, liveness and interrupt into hclk
  ftm_sync u_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  ftm_sync u_alive_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(core_alive),
    .q(alive_sync)
  );

  ftm_sync u_irq_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(irq_level),
    .q(irq_sync)
  );

  // Register the interrupt
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Take or refuse a new transfer
  // The done pulse is still high in the cycle after completion, while the
  // slave's request has not yet fallen, so it must not start another one.
  assign new_transfer = xfer_req && !xfer_done;
  assign refuse = new_transfer && !alive_sync;

  // Run the fabric half of the handshake
  // After an hclk reset the core may still finish a request that the reset
  // cut short. SETTLE waits until the core is alive and its acknowledge has
  // stayed low for eight hclk cycles, longer than a core access takes, so a
  // stale acknowledge is never taken for a new request's.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fabric_state <= FABRIC_SETTLE;
      quiet_count <= '0;
      fabric_request <= 1'b0;
      xfer_done <= 1'b0;
      xfer_error <= 1'b0;
      xfer_rdata <= '0;
    end else begin
      xfer_done <= 1'b0;
      xfer_error <= 1'b0;
      case (fabric_state)
        FABRIC_SETTLE: begin
          if (refuse) begin
            xfer_done <= 1'b1;
            xfer_error <= 1'b1;
          end
          if (!alive_sync || ack_sync) begin
            quiet_count <= '0;
          end else if (quiet_count == 3'd7) begin
            fabric_state <= FABRIC_IDLE;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end
        FABRIC_IDLE: begin
          if (refuse) begin
            xfer_done <= 1'b1;
            xfer_error <= 1'b1;
          end else if (new_transfer) begin
            fabric_request <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (!alive_sync) begin
            fabric_request <= 1'b0;
            xfer_done <= 1'b1;
            xfer_error <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end else if (ack_sync) begin
            fabric_request <= 1'b0;
            xfer_done <= 1'b1;
            xfer_rdata <= core_rdata;
            fabric_state <= FABRIC_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request payload
  // These registers have no reset, so an hclk reset that cuts a request
  // short cannot change the payload while the core samples it.
  always_ff @(posedge hclk) begin
    if (fabric_state == FABRIC_IDLE && new_transfer && alive_sync) begin
      fabric_write <= xfer_write;
      fabric_addr <= xfer_addr;
      fabric_wdata <= xfer_wdata;
    end
  end

  // Cross the request into the core
  ftm_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fabric_request),
    .q(request_sync)
  );

  // Count the core out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive <= 1'b0;
    end else if (!core_alive) begin
      alive_count <= alive_count + 4'd1;
      core_alive <= alive_count == 4'(ALIVE_CYCLES - 1);
    end
  end

  // Detect a fresh request
  // The last value resets high, and requests are taken only once the core
  // is alive, so a request raised before a core reset is never served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_sync;
    end
  end

  assign request_edge = request_sync && !request_last && core_alive;

  // Run the core half of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_edge) begin
            reg_write <= fabric_write;
            reg_addr <= fabric_addr;
            reg_wdata <= fabric_wdata;
            reg_req <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          reg_req <= 1'b0;
          core_state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          if (reg_ack) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read data for the fabric
  // These registers have no reset either, so a core reset cannot change
  // the word while the fabric side samples it.
  always_ff @(posedge clk) begin
    if (core_state == CORE_WAIT && reg_ack) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
