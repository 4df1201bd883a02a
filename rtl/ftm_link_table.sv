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
  localparam int INDEX_W = 3;
  localparam int SIDE_BANKS = NUM_BANKS - NP_FIRST_BANK;

  // Pick the first set bit at or after a start index, wrapping
  function automatic logic [INDEX_W-1:0] pick_from(input logic [DEPTH-1:0] request, input logic [INDEX_W-1:0] start);
    logic [INDEX_W-1:0] index;
    logic found;
    index = start;
    found = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (!found && request[INDEX_W'(start + INDEX_W'(k))]) begin
        index = INDEX_W'(start + INDEX_W'(k));
        found = 1'b1;
      end
    end
    return index;
  endfunction

  // Pick the lowest set bit
  function automatic logic [INDEX_W-1:0] pick_lowest(input logic [DEPTH-1:0] request);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (request[k]) begin
        index = INDEX_W'(k);
      end
    end
    return index;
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
  logic [INDEX_W-1:0] release_index;
  logic [INDEX_W-1:0] create_index;
  logic [NUM_BANKS-1:0] inflight;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] inflight_index;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] rotate;
  logic [NUM_BANKS-1:0][DEPTH-1:0] candidate;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] chosen;

  // Find retired entries and the free slot
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      retired[e] = valid[e] && (&done[e]);
      waiting_release[e] = retired[e] && held[e];
    end
  end

  assign full = &valid;
  assign create_index = pick_lowest(~valid);
  assign release_index = pick_lowest(waiting_release);
  assign release_valid = |waiting_release;
  assign release_cell = target[release_index];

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
  always_comb begin
    logic [63:0] new_meta;
    logic [63:0] old_meta;
    candidate = '0;
    chosen = '0;
    write_valid = '0;
    write_req = '0;
    for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        candidate[b][e] = valid[e] && !done[e][b - NP_FIRST_BANK] && !(inflight[b] && (inflight_index[b] == INDEX_W'(e)));
      end
      chosen[b] = pick_from(candidate[b], rotate[b]);
      old_meta = next_cell_meta({next_cell_hi[chosen[b]], 8'd0});
      new_meta = next_packet_meta(first[chosen[b]], len[chosen[b]]) | old_meta;
      write_valid[b] = |candidate[b];
      write_req[b].valid = |candidate[b];
      write_req[b].op = OP_SIDE;
      write_req[b].addr = target[chosen[b]];
      write_req[b].meta = new_meta[8*b +: 8];
      write_req[b].old_meta = old_meta[8*b +: 8];
      write_req[b].old_check = check[chosen[b]][8*(b - NP_FIRST_BANK) +: 8];
    end
  end

  // Track the write each bank holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      inflight_index <= '0;
      rotate <= '0;
    end else begin
      for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
        if (write_taken[b]) begin
          inflight[b] <= 1'b1;
          inflight_index[b] <= chosen[b];
          rotate[b] <= chosen[b] + 1'b1;
        end else if (write_granted[b]) begin
          inflight[b] <= 1'b0;
        end
      end
    end
  end

  // Create, retire and release entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      target <= '0;
      first <= '0;
      len <= '0;
      next_cell_hi <= '0;
      check <= '0;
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
          if (write_granted[b] && inflight[b] && (inflight_index[b] == INDEX_W'(e))) begin
            done[e][b - NP_FIRST_BANK] <= 1'b1;
          end
        end
      end
      if (release_valid && release_ready) begin
        valid[release_index] <= 1'b0;
        held[release_index] <= 1'b0;
      end
      if (create_valid && !full) begin
        valid[create_index] <= 1'b1;
        target[create_index] <= create_target;
        first[create_index] <= create_first;
        len[create_index] <= create_len;
        next_cell_hi[create_index] <= create_next_cell_hi;
        check[create_index] <= create_check;
        done[create_index] <= '0;
        held[create_index] <= 1'b0;
      end
    end
  end

endmodule
