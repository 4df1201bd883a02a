// Receive beat buffer

module ftm_rx_beat_buffer
  import ftm_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ENTRIES = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] frame,
  input  logic stage,
  input  logic fill,
  input  logic [2:0] fill_bank,
  input  logic [63:0] fill_data,
  input  logic [CELL_W-1:0] fill_cell,
  input  logic fill_last,
  input  logic close,
  input  logic close_continued,
  input  logic [CELL_W-1:0] close_link,
  input  logic discard,
  input  logic complete,
  output logic space,
  output logic older_pending,
  output bank_req_t bank_req
);

  // Mark the banks whose meta byte holds part of a next-cell link
  localparam logic [63:0] LINK_BITS = next_cell_meta('1);

  // Pool the entries for all banks. With 64-byte packets a beat waits only for its slot and about
  // five wait at once. A beat of a link bank also waits for the next cell, so longer packets can
  // find the pool full and lose a few percent of the rate.
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0][2:0] bank;
  logic [ENTRIES-1:0][CELL_W-1:0] beat_cell;
  logic [ENTRIES-1:0][7:0] meta;
  logic [ENTRIES-1:0][63:0] data;
  logic [2:0] next_bank;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] pop;
  logic [ENTRIES-1:0] target;
  logic [63:0] link_meta;
  logic link_beat;
  logic [CELL_W-1:0] pop_cell;
  logic [7:0] pop_meta;
  logic [63:0] pop_data;

  // Find the bank this port owns in the next cycle
  assign next_bank = 3'(PORT + 1) + frame;

  // Send one ready beat of that bank, the lowest entry first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] && ready[e] && (bank[e] == next_bank);
    end
    pop = match & (~match + ENTRIES'(1));
  end

  // Put a new beat in the lowest free entry
  assign target = ~valid & (valid + ENTRIES'(1));
  assign space = !(&valid);

  // Spread the link over the meta bytes of the closing cell
  assign link_meta = close_continued ? next_cell_meta(close_link) : '0;

  // Hold a link beat until its cell closes
  assign link_beat = |(LINK_BITS[8*fill_bank +: 8]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        ready[e] <= 1'b0;
        current[e] <= 1'b0;
        meta[e] <= '0;
      end else begin
        // Free the entry once its beat is in the request register
        if (pop[e]) begin
          valid[e] <= 1'b0;
        end

        // Drop the beats of a discarded packet
        if (discard && current[e]) begin
          valid[e] <= 1'b0;
        end

        // Hand the beats of a finished packet to the enqueue side
        if (complete) begin
          current[e] <= 1'b0;
        end

        // Release link beats when their cell closes
        if (close && valid[e] && !ready[e]) begin
          ready[e] <= 1'b1;
          meta[e] <= link_meta[8*bank[e] +: 8];
        end

        // Store a new beat
        if (fill && target[e]) begin
          valid[e] <= 1'b1;
          ready[e] <= !link_beat || fill_last;
          current[e] <= !complete;
          meta[e] <= '0;
        end
      end
    end

    // Load the free entry ahead of the commit, so that the wide fields do not wait for the stall decision
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank[e] <= 3'd0;
        beat_cell[e] <= '0;
        data[e] <= '0;
      end else if (stage && target[e]) begin
        bank[e] <= fill_bank;
        beat_cell[e] <= fill_cell;
        data[e] <= fill_data;
      end
    end
  end

  // Report beats of the finished packet not yet sent
  assign older_pending = |(valid & ~current);

  // Select the leaving beat
  always_comb begin
    pop_cell = '0;
    pop_meta = '0;
    pop_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pop_cell = pop_cell | (beat_cell[e] & {CELL_W{pop[e]}});
      pop_meta = pop_meta | (meta[e] & {8{pop[e]}});
      pop_data = pop_data | (data[e] & {64{pop[e]}});
    end
  end

  // Register the request for the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
    end else begin
      bank_req.valid <= |pop;
      bank_req.op <= OP_WRITE;
      bank_req.old_meta <= '0;
      bank_req.old_check <= '0;
      if (|pop) begin
        bank_req.addr <= pop_cell;
        bank_req.data <= pop_data;
        bank_req.meta <= pop_meta;
      end
    end
  end

endmodule
