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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_req <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        init_req[b].valid <= running;
        init_req[b].op <= OP_WRITE;
        init_req[b].addr <= addr;
        init_req[b].meta <= 8'd0;
        init_req[b].old_meta <= 8'd0;
        init_req[b].old_check <= 8'd0;
        if ((b == BLOCK_BANK_A || b == BLOCK_BANK_B) && is_carrier) begin
          init_req[b].data <= block;
        end else begin
          init_req[b].data <= 64'd0;
        end
      end
    end
  end

endmodule
