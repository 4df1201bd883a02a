// Pending next-packet link table

module ftm_link_table
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic create_valid,
  input  logic [CELL_W-1:0] create_target,
  input  logic [CELL_W-1:0] create_first,
  input  logic [LEN_W-1:0] create_len,
  input  logic [1:0] create_next_cell_hi,
  input  logic [47:0] create_check,
  output logic full,
  input  logic [NUM_DIRS-1:0][CELL_W-1:0] lookup_cell,
  output logic [NUM_DIRS-1:0] lookup_hit,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] lookup_first,
  output logic [NUM_DIRS-1:0][LEN_W-1:0] lookup_len,
  input  logic check_valid,
  input  logic [CELL_W-1:0] check_cell,
  output logic check_held,
  output logic release_valid,
  output logic [CELL_W-1:0] release_cell,
  input  logic release_ready,
  output logic [NUM_BANKS-1:0] write_valid,
  output bank_req_t [NUM_BANKS-1:0] write_req,
  input  logic [NUM_BANKS-1:0] write_taken,
  input  logic [NUM_BANKS-1:0] write_granted
);

  localparam int DEPTH = 8;
  localparam int SIDE_BANKS = NUM_BANKS - NP_FIRST_BANK;

  // Pick the lowest set bit as a one-hot vector
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] first;
    logic below;
    below = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      first[e] = request[e] && !below;
      below = below || request[e];
    end
    return first;
  endfunction

  // Mark the entries above a one-hot pick
  function automatic logic [DEPTH-1:0] above(input logic [DEPTH-1:0] pick);
    logic [DEPTH-1:0] mask;
    mask[0] = 1'b0;
    for (int e = 1; e < DEPTH; e++) begin
      mask[e] = mask[e-1] || pick[e-1];
    end
    return mask;
  endfunction

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][CELL_W-1:0] target;
  logic [DEPTH-1:0][CELL_W-1:0] first;
  logic [DEPTH-1:0][LEN_W-1:0] len;
  logic [DEPTH-1:0][1:0] next_cell_hi;
  logic [DEPTH-1:0][47:0] check;
  logic [DEPTH-1:0][SIDE_BANKS-1:0] done;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] retired;
  logic [DEPTH-1:0] check_match;
  logic [DEPTH-1:0] waiting_release;
  logic [DEPTH-1:0] release_pick;
  logic [DEPTH-1:0] create_pick;
  logic [NUM_BANKS-1:0][DEPTH-1:0] inflight;
  logic [NUM_BANKS-1:0][DEPTH-1:0] rotate;
  logic [NUM_BANKS-1:0][DEPTH-1:0] candidate;
  logic [NUM_BANKS-1:0][DEPTH-1:0] chosen;

  // Find retired entries and the free slot
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      retired[e] = valid[e] && (&done[e]);
      waiting_release[e] = retired[e] && held[e];
    end
  end

  assign full = &valid;
  assign create_pick = lowest(~valid);
  assign release_pick = lowest(waiting_release);
  assign release_valid = |waiting_release;

  // Release the lowest waiting entry
  always_comb begin
    release_cell = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (release_pick[e]) begin
        release_cell = release_cell | target[e];
      end
    end
  end

  // Hold a free whose link write is still out
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      check_match[e] = check_valid && valid[e] && !retired[e] && (target[e] == check_cell);
    end
  end

  assign check_held = |check_match;

  // Answer dequeue lookups from every entry
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      lookup_hit[d] = 1'b0;
      lookup_first[d] = '0;
      lookup_len[d] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (valid[e] && (target[e] == lookup_cell[d])) begin
          lookup_hit[d] = 1'b1;
          lookup_first[d] = lookup_first[d] | first[e];
          lookup_len[d] = lookup_len[d] | len[e];
        end
      end
    end
  end

  // Offer one side write per bank
  // Entries above the last one written to a bank go first, and the chosen
  // entry is one-hot so that its fields are gathered without an index.
  always_comb begin
    logic [DEPTH-1:0] later;
    logic [CELL_W-1:0] chosen_target;
    logic [CELL_W-1:0] chosen_first;
    logic [LEN_W-1:0] chosen_len;
    logic [1:0] chosen_next_cell_hi;
    logic [7:0] chosen_check;
    logic [63:0] new_meta;
    logic [63:0] old_meta;
    candidate = '0;
    chosen = '0;
    write_valid = '0;
    write_req = '0;
    for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        candidate[b][e] = valid[e] && !done[e][b - NP_FIRST_BANK] && !inflight[b][e];
      end
      later = candidate[b] & rotate[b];
      chosen[b] = (|later) ? lowest(later) : lowest(candidate[b]);
      chosen_target = '0;
      chosen_first = '0;
      chosen_len = '0;
      chosen_next_cell_hi = '0;
      chosen_check = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (chosen[b][e]) begin
          chosen_target = chosen_target | target[e];
          chosen_first = chosen_first | first[e];
          chosen_len = chosen_len | len[e];
          chosen_next_cell_hi = chosen_next_cell_hi | next_cell_hi[e];
          chosen_check = chosen_check | check[e][8*(b - NP_FIRST_BANK) +: 8];
        end
      end
      old_meta = next_cell_meta({chosen_next_cell_hi, 8'd0});
      new_meta = next_packet_meta(chosen_first, chosen_len) | old_meta;
      write_valid[b] = |candidate[b];
      write_req[b].valid = |candidate[b];
      write_req[b].op = OP_SIDE;
      write_req[b].addr = chosen_target;
      write_req[b].meta = new_meta[8*b +: 8];
      write_req[b].old_meta = old_meta[8*b +: 8];
      write_req[b].old_check = chosen_check;
    end
  end

  // Track the write each bank holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      rotate <= '0;
    end else begin
      for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
        if (write_taken[b]) begin
          inflight[b] <= chosen[b];
          rotate[b] <= above(chosen[b]);
        end else if (write_granted[b]) begin
          inflight[b] <= '0;
        end
      end
    end
  end

  // Write the new entry's fields into the free slot
  // The fields of a free slot mean nothing, so they are written in every
  // cycle and only the valid flag waits for the create.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      first <= '0;
      len <= '0;
      next_cell_hi <= '0;
      check <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (create_pick[e]) begin
          target[e] <= create_target;
          first[e] <= create_first;
          len[e] <= create_len;
          next_cell_hi[e] <= create_next_cell_hi;
          check[e] <= create_check;
        end
      end
    end
  end

  // Create, retire and release entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      done <= '0;
      held <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (retired[e] && !held[e]) begin
          valid[e] <= 1'b0;
        end
        if (check_match[e]) begin
          held[e] <= 1'b1;
        end
        for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
          if (write_granted[b] && inflight[b][e]) begin
            done[e][b - NP_FIRST_BANK] <= 1'b1;
          end
        end
        if (release_valid && release_ready && release_pick[e]) begin
          valid[e] <= 1'b0;
          held[e] <= 1'b0;
        end
        if (create_valid && create_pick[e]) begin
          valid[e] <= 1'b1;
          done[e] <= '0;
          held[e] <= 1'b0;
        end
      end
    end
  end

endmodule
