// AHB-Lite slave

module ftm_ahb_slave (
  input  logic hclk,
  input  logic hrst_n,
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic xfer_req,
  output logic xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic xfer_done,
  input  logic xfer_error,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [2:0] {
    SLAVE_RESET,
    SLAVE_IDLE,
    SLAVE_DATA,
    SLAVE_WAIT,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic address_phase;
  logic ready_for_address;
  logic unused_attributes;

  // Ignore burst, protection and the BUSY code
  assign unused_attributes = ^{hburst, hprot, htrans[0]};

  // Decode the address phase
  assign ready_for_address = state == SLAVE_IDLE || state == SLAVE_ERROR_SECOND;
  assign address_phase = ready_for_address && hsel && hready && htrans[1];

  // Step through the data phase
  // The state resets to SLAVE_RESET, which holds hreadyout low until the
  // first edge after the synchronised reset releases. A master that starts
  // in the first cycle after hresetn rises then waits instead of losing its
  // transfer to the synchronizer's two cycles.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= SLAVE_RESET;
      xfer_req <= 1'b0;
      xfer_write <= 1'b0;
      xfer_addr <= '0;
      xfer_wdata <= '0;
      hrdata <= '0;
    end else begin
      case (state)
        SLAVE_DATA: begin
          xfer_wdata <= hwdata;
          xfer_req <= 1'b1;
          state <= SLAVE_WAIT;
        end
        SLAVE_WAIT: begin
          if (xfer_done) begin
            xfer_req <= 1'b0;
            if (xfer_error) begin
              state <= SLAVE_ERROR_FIRST;
            end else begin
              hrdata <= xfer_rdata;
              state <= SLAVE_IDLE;
            end
          end
        end
        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_SECOND;
        end
        SLAVE_RESET: begin
          state <= SLAVE_IDLE;
        end
        default: begin
          if (!address_phase) begin
            state <= SLAVE_IDLE;
          end else if (hsize != 3'd2) begin
            state <= SLAVE_ERROR_FIRST;
          end else begin
            xfer_write <= hwrite;
            xfer_addr <= haddr;
            state <= SLAVE_DATA;
          end
        end
      endcase
    end
  end

  // Drive the response
  assign hreadyout = ready_for_address;
  assign hresp = state == SLAVE_ERROR_FIRST || state == SLAVE_ERROR_SECOND;

endmodule
