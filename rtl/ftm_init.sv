// Buffer initialisation pass

module ftm_init
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output bank_req_t [NUM_BANKS-1:0] init_req,
  output logic init_done
);

  logic running;
  logic [CELL_W-1:0] addr;
  logic [CELL_W-1:0] carrier;
  logic is_carrier;
  logic [5*CELL_W-1:0] listed;
  logic [63:0] block;

  assign is_carrier = (addr == carrier);

  // List the five cells after the carrier
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      listed[i*CELL_W +: CELL_W] = addr + CELL_W'(i + 1);
    end
  end

  assign block = block_word(addr + CELL_W'(BLOCK_CELLS), listed);

  // Walk every address once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b1;
      init_done <= 1'b0;
      addr <= '0;
      carrier <= CELL_W'(CACHE_DEPTH);
    end else if (running) begin
      addr <= addr + 1'b1;
      if (is_carrier) begin
        carrier <= carrier + CELL_W'(BLOCK_CELLS);
      end
      if (addr == CELL_W'(NUM_CELLS - 1)) begin
        running <= 1'b0;
      end
    end else begin
      init_done <= 1'b1;
    end
  end

  // Register a whole-word write for every bank
  bank_req_t [NUM_BANKS-1:0] request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[b].op <= OP_WRITE;
        request[b].addr <= addr;
        request[b].meta <= 8'd0;
        request[b].old_meta <= 8'd0;
        request[b].old_check <= 8'd0;
        if ((b == BLOCK_BANK_A || b == BLOCK_BANK_B) && is_carrier) begin
          request[b].data <= block;
        end else begin
          request[b].data <= 64'd0;
        end
      end
    end
  end

  // Register the valid once per bank
  // The valid leads every bank's priority, so each bank gets its own register
  // to be placed beside it. The block is kept because synthesis would
  // otherwise merge the identical registers into one that drives all eight.
  logic request_valid [NUM_BANKS];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_valid[b] <= running;
      end
    end
  end

  // Drive the requests
  always_comb begin
    init_req = request;
    for (int b = 0; b < NUM_BANKS; b++) begin
      init_req[b].valid = request_valid[b];
    end
  end

endmodule
