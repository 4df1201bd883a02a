// Free list and pointer cache

module ftm_free_list
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [NUM_DIRS-1:0] alloc_req,
  output logic [NUM_DIRS-1:0] alloc_gnt,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] alloc_cell,
  output logic buffer_empty,
  output logic [CELL_W:0] free_count,
  input  logic release_valid,
  input  logic [CELL_W-1:0] release_cell,
  output logic release_ready,
  input  logic free_valid,
  input  logic [CELL_W-1:0] free_cell,
  output logic free_ready,
  output logic [NUM_BANKS-1:0] op_valid,
  output bank_req_t [NUM_BANKS-1:0] op_req,
  input  logic [NUM_BANKS-1:0] op_taken,
  input  logic [NUM_BANKS-1:0] op_granted,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  output logic ev_block_lost
);

  // Refill and spill levels
  // A refill starts when 9 cells or fewer are cached, besides the one on
  // offer to each lane. Its block reaches the offers 8 cycles after the
  // trigger, plus the wait for a bank-4 slot. At line rate with 64- or
  // 68-byte packets the lanes use about half of the bank-4 slots and link
  // writes a quarter, so that wait is normally a few cycles. Four lanes take
  // one cell every 4 cycles at 64 bytes and 8 cells in 17 cycles at 68
  // bytes, so the 9 cached cells last at least 19 cycles.
  // A spill takes the 6 oldest cells once the cache is full and a free is
  // waiting, which leaves 10, above the refill level. A block is taken in
  // only while 10 cells or fewer are cached, so it always fits; a block that
  // returns to a fuller cache is dropped and stays listed.
  localparam int COUNT_W = 5;
  localparam int BLOCKS_W = 8;
  localparam int REFILL_LEVEL = 9;
  localparam int INSERT_LEVEL = CACHE_DEPTH - BLOCK_CELLS;

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_READ_A,
    LIST_WAIT_A,
    LIST_READ_B,
    LIST_WAIT_B,
    LIST_SPILL
  } list_state_t;

  list_state_t state;
  logic [CACHE_DEPTH-1:0][CELL_W-1:0] slot;
  logic [CACHE_DEPTH-1:0][CELL_W-1:0] slot_next;
  logic [CACHE_DEPTH-1:0][CELL_W-1:0] shifted_down;
  logic [CACHE_DEPTH-1:0][CELL_W-1:0] shifted_up;
  logic [COUNT_W-1:0] count;
  logic [BLOCKS_W-1:0] blocks;
  logic [CELL_W-1:0] head;
  logic [BLOCK_CELLS-1:0][CELL_W-1:0] spill_cell;
  logic spill_done_a;
  logic spill_done_b;
  logic loaded_a;
  logic loaded_b;
  logic [1:0] rotate;
  logic [NUM_DIRS-1:0] offer_valid;
  logic [NUM_DIRS-1:0][CELL_W-1:0] offer_cell;
  logic [NUM_DIRS-1:0] empty_offer;
  logic [NUM_DIRS-1:0] restock;
  logic [2:0] offers;
  logic [NUM_DIRS-1:0][1:0] rank;
  logic [NUM_DIRS-1:0][CELL_W-1:0] top_cell;
  logic [CACHE_DEPTH:0] count_is;
  logic [2:0] empties;
  logic [NUM_DIRS:0] pops_are;
  logic [COUNT_W-1:0] remaining;
  logic [COUNT_W-1:0] count_next;
  logic [CACHE_DEPTH-1:0] base_is;
  logic [CACHE_DEPTH-1:0] free_slot;
  logic hit_a;
  logic hit_b;
  logic [63:0] block_data;
  logic block_clean;
  logic insert;
  logic lost;
  logic take;
  logic release_push;
  logic response_due;
  logic [1:0] wait_cycles;
  logic free_push;
  logic [BLOCK_CELLS-1:0][CELL_W-1:0] block_cell;
  logic [63:0] spill_word;

  // Offer one cell to each lane
  // A lane takes its offered cell in the cycle it asks, so the grant is one
  // gate deep; the empty offer is restocked from registers in the next cycle.
  assign alloc_gnt = alloc_req & offer_valid;
  assign alloc_cell = offer_cell;

  // Rank empty offers in rotating order
  assign empty_offer = ~offer_valid & {NUM_DIRS{init_done}};

  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      rank[d] = '0;
      for (int j = 0; j < NUM_DIRS; j++) begin
        if (empty_offer[j] && (2'(j - int'(rotate)) < 2'(d - int'(rotate)))) begin
          rank[d] = rank[d] + 1'b1;
        end
      end
    end
  end

  // Decode the cache level
  always_comb begin
    for (int j = 0; j <= CACHE_DEPTH; j++) begin
      count_is[j] = (count == COUNT_W'(j));
    end
  end

  // Restock from the top of the cache
  // Every empty offer takes a cell while the cache has one, so the number
  // taken is the smaller of the two counts.
  always_comb begin
    for (int k = 0; k < NUM_DIRS; k++) begin
      top_cell[k] = '0;
      for (int i = 0; i + k + 1 <= CACHE_DEPTH; i++) begin
        if (count_is[i + k + 1]) begin
          top_cell[k] = top_cell[k] | slot[i];
        end
      end
    end
    empties = '0;
    offers = '0;
    for (int d = 0; d < NUM_DIRS; d++) begin
      restock[d] = empty_offer[d] && ({3'd0, rank[d]} < count);
      empties = empties + 3'(empty_offer[d]);
      offers = offers + 3'(offer_valid[d]);
    end
    for (int k = 0; k <= NUM_DIRS; k++) begin
      pops_are[k] = ((empties == 3'(k)) && (count >= COUNT_W'(k))) || (count_is[k] && (empties > 3'(k)));
    end
  end

  // Find the slot above the cells that stay
  always_comb begin
    remaining = '0;
    for (int k = 0; k <= NUM_DIRS; k++) begin
      if (pops_are[k]) begin
        remaining = remaining | (count - COUNT_W'(k));
      end
    end
    for (int i = 0; i < CACHE_DEPTH; i++) begin
      base_is[i] = 1'b0;
      for (int k = 0; k <= NUM_DIRS; k++) begin
        if (i + k <= CACHE_DEPTH) begin
          base_is[i] = base_is[i] || (pops_are[k] && count_is[i + k]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_cell <= '0;
    end else begin
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (restock[d]) begin
          offer_valid[d] <= 1'b1;
          offer_cell[d] <= top_cell[rank[d]];
        end else if (alloc_gnt[d]) begin
          offer_valid[d] <= 1'b0;
        end
      end
    end
  end

  // Decode a block response
  assign hit_a = (state == LIST_WAIT_A) && rsp[BLOCK_BANK_A].valid && (rsp[BLOCK_BANK_A].tag == TAG_QM);
  assign hit_b = (state == LIST_WAIT_B) && rsp[BLOCK_BANK_B].valid && (rsp[BLOCK_BANK_B].tag == TAG_QM);
  assign block_data = hit_b ? rsp[BLOCK_BANK_B].data : rsp[BLOCK_BANK_A].data;
  assign block_clean = (hit_a && !rsp[BLOCK_BANK_A].dbe) || (hit_b && !rsp[BLOCK_BANK_B].dbe);
  assign insert = block_clean && (count <= COUNT_W'(INSERT_LEVEL)) && !release_push && !free_push;
  assign lost = hit_b && rsp[BLOCK_BANK_B].dbe;

  always_comb begin
    block_cell[0] = head;
    for (int k = 1; k < BLOCK_CELLS; k++) begin
      block_cell[k] = block_data[CELL_W*k +: CELL_W];
    end
  end

  // Start a spill when the cache is full and a cell waits
  assign take = init_done && (state == LIST_IDLE) && (count == COUNT_W'(CACHE_DEPTH)) && (free_valid || release_valid);

  // Push held releases first, then frees
  // No cell is pushed in the cycle a block response is due, four cycles
  // after its select, so the block always goes in and the ready signals do
  // not wait for the response.
  assign response_due = ((state == LIST_WAIT_A) || (state == LIST_WAIT_B)) && (wait_cycles == 2'd3);
  assign release_ready = init_done && !response_due && (count < COUNT_W'(CACHE_DEPTH));
  assign release_push = release_valid && release_ready;
  assign free_ready = init_done && !response_due && ((count + COUNT_W'(release_push)) < COUNT_W'(CACHE_DEPTH));
  assign free_push = free_valid && free_ready;

  // Put a free above a release of the same cycle
  assign free_slot = release_push ? {base_is[CACHE_DEPTH-2:0], 1'b0} : base_is;

  // Shift the cache for a spill or a block
  always_comb begin
    shifted_down = slot;
    for (int i = 0; i < CACHE_DEPTH - BLOCK_CELLS; i++) begin
      shifted_down[i] = slot[i + BLOCK_CELLS];
    end
    for (int i = 0; i < BLOCK_CELLS; i++) begin
      shifted_up[i] = block_cell[i];
    end
    for (int i = BLOCK_CELLS; i < CACHE_DEPTH; i++) begin
      shifted_up[i] = slot[i - BLOCK_CELLS];
    end
  end

  always_comb begin
    if (take) begin
      slot_next = shifted_down;
    end else if (insert) begin
      slot_next = shifted_up;
    end else begin
      slot_next = slot;
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        if (release_push && base_is[i]) begin
          slot_next[i] = release_cell;
        end
        if (free_push && free_slot[i]) begin
          slot_next[i] = free_cell;
        end
      end
    end
  end

  // Count the cached cells
  // A spill needs a full cache and a block needs a cycle without pushes,
  // so only one of the three changes comes on top of the restocks.
  always_comb begin
    if (take) begin
      count_next = remaining - COUNT_W'(BLOCK_CELLS);
    end else if (insert) begin
      count_next = remaining + COUNT_W'(BLOCK_CELLS);
    end else begin
      count_next = remaining + COUNT_W'(release_push) + COUNT_W'(free_push);
    end
  end

  // Hold the cache, cells 0 to 15 after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        slot[i] <= CELL_W'(i);
      end
      count <= COUNT_W'(CACHE_DEPTH);
      rotate <= '0;
    end else begin
      slot <= slot_next;
      count <= count_next;
      rotate <= rotate + 1'b1;
    end
  end

  // Present block reads and writes to banks 4 and 5
  assign spill_word = block_word(head, spill_cell[BLOCK_CELLS-1:1]);

  always_comb begin
    op_valid = '0;
    op_req = '0;
    op_valid[BLOCK_BANK_A] = !loaded_a && ((state == LIST_READ_A) || ((state == LIST_SPILL) && !spill_done_a));
    op_valid[BLOCK_BANK_B] = !loaded_b && ((state == LIST_READ_B) || ((state == LIST_SPILL) && !spill_done_b));
    for (int b = BLOCK_BANK_A; b <= BLOCK_BANK_B; b++) begin
      op_req[b].valid = op_valid[b];
      if (state == LIST_SPILL) begin
        op_req[b].op = OP_WRITE;
        op_req[b].addr = spill_cell[0];
        op_req[b].data = spill_word;
      end else begin
        op_req[b].op = OP_READ;
        op_req[b].addr = head;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_a <= 1'b0;
      loaded_b <= 1'b0;
    end else begin
      if (op_taken[BLOCK_BANK_A]) begin
        loaded_a <= 1'b1;
      end else if (op_granted[BLOCK_BANK_A]) begin
        loaded_a <= 1'b0;
      end
      if (op_taken[BLOCK_BANK_B]) begin
        loaded_b <= 1'b1;
      end else if (op_granted[BLOCK_BANK_B]) begin
        loaded_b <= 1'b0;
      end
    end
  end

  // Walk the block list, head carrier 16 and 168 blocks after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LIST_IDLE;
      head <= CELL_W'(CACHE_DEPTH);
      blocks <= BLOCKS_W'(NUM_BLOCKS);
      spill_cell <= '0;
      spill_done_a <= 1'b0;
      spill_done_b <= 1'b0;
      ev_block_lost <= 1'b0;
      wait_cycles <= '0;
    end else begin
      ev_block_lost <= lost;
      wait_cycles <= wait_cycles + 1'b1;

      // Start a spill or a refill
      if (state == LIST_IDLE) begin
        if (take) begin
          state <= LIST_SPILL;
          spill_cell <= slot[BLOCK_CELLS-1:0];
          spill_done_a <= 1'b0;
          spill_done_b <= 1'b0;
        end else if (init_done && (count <= COUNT_W'(REFILL_LEVEL)) && (blocks != '0)) begin
          state <= LIST_READ_A;
        end
      end

      // Read bank 4, then bank 5 if bank 4 was flagged
      if ((state == LIST_READ_A) && op_granted[BLOCK_BANK_A]) begin
        state <= LIST_WAIT_A;
        wait_cycles <= '0;
      end
      if (hit_a) begin
        state <= rsp[BLOCK_BANK_A].dbe ? LIST_READ_B : LIST_IDLE;
      end
      if ((state == LIST_READ_B) && op_granted[BLOCK_BANK_B]) begin
        state <= LIST_WAIT_B;
        wait_cycles <= '0;
      end
      if (hit_b) begin
        state <= LIST_IDLE;
      end

      // Write both copies of a spilled block
      if (state == LIST_SPILL) begin
        if (op_granted[BLOCK_BANK_A]) begin
          spill_done_a <= 1'b1;
        end
        if (op_granted[BLOCK_BANK_B]) begin
          spill_done_b <= 1'b1;
        end
        if ((spill_done_a || op_granted[BLOCK_BANK_A]) && (spill_done_b || op_granted[BLOCK_BANK_B])) begin
          state <= LIST_IDLE;
          head <= spill_cell[0];
          blocks <= blocks + 1'b1;
        end
      end

      // Take in a block, or end the list at a lost one
      if (insert) begin
        head <= block_data[CELL_W-1:0];
        blocks <= blocks - 1'b1;
      end
      if (lost) begin
        blocks <= '0;
      end
    end
  end

  // Report the free cells
  // Cells on offer to other lanes do not count against an empty buffer.
  assign buffer_empty = (count == '0) && (blocks == '0) && (state != LIST_SPILL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= (CELL_W + 1)'(NUM_CELLS);
    end else begin
      free_count <= (CELL_W + 1)'(count) + (CELL_W + 1)'(offers) + (CELL_W + 1)'(blocks) * (CELL_W + 1)'(BLOCK_CELLS)
        + ((state == LIST_SPILL) ? (CELL_W + 1)'(BLOCK_CELLS) : '0);
    end
  end

endmodule
