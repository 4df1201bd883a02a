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

  // Watch the current bank
  // The grant can only come from the bank that holds the request.
  logic [NUM_BANKS-1:0] request_valid;
  logic request_write;
  logic granted;
  logic answered;
  logic echoed;

  assign granted = |(bank_gnt & request_valid);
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
  state_t state_next;
  logic [2:0] bank_next;
  logic [CELL_W-1:0] addr_next;
  logic [15:0] count_next;
  logic [63:0] data_next;
  logic [7:0] meta_next;

  always_comb begin
    state_next = state;
    bank_next = bank;
    addr_next = addr;
    count_next = count;
    data_next = data;
    meta_next = meta;
    case (state)
      WAIT: begin
        if (count > 16'd1) begin
          count_next = count - 16'd1;
        end else if (init_done && enable) begin
          state_next = READ;
        end
      end
      READ: begin
        if (granted) begin
          state_next = RESPONSE;
        end
      end
      RESPONSE: begin
        if (answered && rsp[bank].sbe) begin
          state_next = WRITE_BACK;
          data_next = rsp[bank].data;
          meta_next = rsp[bank].meta;
        end
      end
      WRITE_BACK: begin
        if (granted) begin
          state_next = WRITE_ECHO;
        end
      end
      default: begin
      end
    endcase

    // Step to the next word
    // A zero interval skips the wait state, so back-to-back words cost
    // only the read latency.
    if (next_word) begin
      bank_next = bank + 3'd1;
      if (bank == 3'd7) begin
        addr_next = addr + 1'b1;
      end
      if (interval == 16'd0 && enable) begin
        state_next = READ;
      end else begin
        state_next = WAIT;
        count_next = interval;
      end
    end
  end

  // Register the walk and the request
  // The request leaves registers with no logic behind them, because the
  // banks it reaches lie at both ends of the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      bank <= '0;
      addr <= '0;
      count <= '0;
      data <= '0;
      meta <= '0;
      request_valid <= '0;
      request_write <= 1'b0;
    end else begin
      state <= state_next;
      bank <= bank_next;
      addr <= addr_next;
      count <= count_next;
      data <= data_next;
      meta <= meta_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_valid[b] <= (state_next == READ || state_next == WRITE_BACK) && bank_next == 3'(b);
      end
      request_write <= state_next == WRITE_BACK;
    end
  end

  // Drive the request to every bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req[b].valid = request_valid[b];
      bank_req[b].op = request_write ? OP_WRITE : OP_READ;
      bank_req[b].addr = addr;
      bank_req[b].data = data;
      bank_req[b].meta = meta;
      bank_req[b].old_meta = '0;
      bank_req[b].old_check = '0;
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
