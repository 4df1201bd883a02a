// Memory scrubber

module ftm_scrubber
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic enable,
  input  logic [15:0] interval,
  output bank_req_t [NUM_BANKS-1:0] bank_req,
  input  logic [NUM_BANKS-1:0] bank_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  bank_echo_t [NUM_BANKS-1:0] echo,
  output logic ev_word,
  output logic ev_sbe,
  output logic ev_dbe
);

  typedef enum logic [2:0] {
    WAIT,
    READ,
    RESPONSE,
    WRITE_BACK,
    WRITE_ECHO
  } state_t;

  state_t state;
  logic [2:0] bank;
  logic [CELL_W-1:0] addr;
  logic [15:0] count;
  logic [63:0] data;
  logic [7:0] meta;

  // Drive the request to the current bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req[b].valid = (state == READ || state == WRITE_BACK) && bank == 3'(b);
      bank_req[b].op = state == WRITE_BACK ? OP_WRITE : OP_READ;
      bank_req[b].addr = addr;
      bank_req[b].data = data;
      bank_req[b].meta = meta;
      bank_req[b].old_meta = '0;
      bank_req[b].old_check = '0;
    end
  end

  // Watch the current bank
  logic granted;
  logic answered;
  logic echoed;

  assign granted = bank_gnt[bank];
  assign answered = rsp[bank].valid && rsp[bank].tag == TAG_SCRUB;
  assign echoed = echo[bank].valid && echo[bank].tag == TAG_SCRUB;

  // Finish a word
  // A write-back ends with its echo, whether the bank wrote it or dropped it
  // behind a newer write.
  logic next_word;

  assign next_word = (state == RESPONSE && answered && !rsp[bank].sbe) || (state == WRITE_ECHO && echoed);

  // Walk the words
  // Every address is read in banks 0 to 7 before the next address, so the
  // scrub reads spread evenly over the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      bank <= '0;
      addr <= '0;
      count <= '0;
      data <= '0;
      meta <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (count > 16'd1) begin
            count <= count - 16'd1;
          end else if (init_done && enable) begin
            state <= READ;
          end
        end
        READ: begin
          if (granted) begin
            state <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (answered && rsp[bank].sbe) begin
            state <= WRITE_BACK;
            data <= rsp[bank].data;
            meta <= rsp[bank].meta;
          end
        end
        WRITE_BACK: begin
          if (granted) begin
            state <= WRITE_ECHO;
          end
        end
        default: begin
        end
      endcase

      // Step to the next word
      // A zero interval skips the wait state, so back-to-back words cost
      // only the read latency.
      if (next_word) begin
        bank <= bank + 3'd1;
        if (bank == 3'd7) begin
          addr <= addr + 1'b1;
        end
        if (interval == 16'd0 && enable) begin
          state <= READ;
        end else begin
          state <= WAIT;
          count <= interval;
        end
      end
    end
  end

  // Count words and errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_word <= 1'b0;
      ev_sbe <= 1'b0;
      ev_dbe <= 1'b0;
    end else begin
      ev_word <= state == RESPONSE && answered;
      ev_sbe <= state == RESPONSE && answered && rsp[bank].sbe;
      ev_dbe <= state == RESPONSE && answered && rsp[bank].dbe;
    end
  end

endmodule
