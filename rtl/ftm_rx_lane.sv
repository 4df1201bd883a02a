// Receive lane

module ftm_rx_lane
  import ftm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [2:0] frame,
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [31:0] rx_data,
  input  logic rx_first,
  input  logic rx_last,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [1:0] rx_bytes,
  input  logic [3:0] rx_seq,
  input  logic rx_error,
  output logic cls_req,
  output logic [31:0] cls_header,
  input  logic cls_done,
  input  logic [1:0] cls_dir,
  input  logic [2:0] cls_class,
  output bank_req_t bank_req,
  input  bank_echo_t [NUM_BANKS-1:0] echo,
  output logic alloc_req,
  input  logic alloc_gnt,
  input  logic [CELL_W-1:0] alloc_cell,
  input  logic buffer_empty,
  output logic free_valid,
  output logic [CELL_W-1:0] free_cell,
  input  logic free_ready,
  output logic enq_valid,
  output enq_t enq,
  input  logic enq_ready,
  input  logic enq_ok,
  output logic ev_packet,
  output logic ev_drop_full,
  output logic ev_drop_limit,
  output logic ev_drop_seq,
  output logic ev_drop_error,
  output logic ev_drop_sop,
  output logic ev_drop_length
);

  // Sustained input rate with back-to-back packets of one length, measured by the unit testbench
  // on four lanes, with cells granted in the cycle they are asked for and one enqueue a cycle:
  //   64 bytes: 100 %   65 to 68 bytes: 96.6 %   73 and 76 bytes: 95.0 %   2000 bytes: 97.9 %
  // The lane keeps one finished packet and seven beats, which is all that 64-byte packets need.
  // A 65-byte packet's two bank-0 beats both wait for its last word, and the next packet's last
  // word then waits for the enqueue. A longest packet fills the cell list until its enqueue.

  // Longest packet and shortest whole packet in words
  localparam int MAX_WORDS = MAX_LEN / 4;
  localparam int MIN_WORDS = MIN_LEN / 4;

  // Finished packet waiting for its enqueue
  typedef struct packed {
    logic [CELL_W-1:0] first;
    logic [LEN_W-1:0] len;
    logic [1:0] dir;
    logic [2:0] cls;
    logic [1:0] link_hi;
  } finished_t;

  // Word of the radio interface as it waits for the packet stage
  typedef struct packed {
    logic [31:0] data;
    logic gap;
    logic sop;
    logic eop;
    logic [1:0] bytes;
    logic error;
  } word_t;

  word_t arriving;
  word_t [1:0] held;
  logic [1:0] held_count;
  logic [1:0] held_next;
  logic take;
  logic advance;
  word_t head;
  logic head_valid;

  logic seq_known;
  logic [3:0] seq_expected;
  logic active;
  logic [8:0] packet_words;
  logic words_header;
  logic words_below_min;
  logic words_at_min;
  logic words_full;
  logic unbound;
  logic [31:0] half;
  logic [CELLS_W-1:0] cells;
  logic [CELL_W-1:0] cell_now;
  logic [CELL_W-1:0] first_cell;
  logic [1:0] first_link_hi;
  logic [47:0] check;
  logic [5:0] check_have;
  logic [47:0] check_merged;
  logic [5:0] have_merged;
  logic cls_mine;
  logic cls_known;
  logic [1:0] packet_dir;
  logic [2:0] packet_class;
  logic pre_valid;
  logic [CELL_W-1:0] pre_cell;

  finished_t finished;
  logic finished_valid;
  finished_t finished_entry;
  logic [47:0] finished_check;
  logic [5:0] finished_have;

  logic drop_old_seq;
  logic drop_old_sop;
  logic drop_old_error;
  logic drop_old;
  logic continues;
  logic [8:0] word_index;
  logic [CELLS_W-1:0] cells_held;
  logic word_live;
  logic [2:0] last_bytes;
  logic [LEN_W-1:0] eop_length;
  logic too_long;
  logic too_short;
  logic kept;
  logic beat_done;
  logic cell_unbound;
  logic bind_needed;
  logic bind_possible;
  logic drop_full;
  logic stays;
  logic binding;
  logic fill;
  logic complete;
  logic header_word;
  logic drop_current;
  logic push_free;
  logic stall;
  logic link_close;
  logic [63:0] fill_data;
  logic [CELL_W-1:0] fill_cell;
  logic beat_space;
  logic older_pending;
  logic list_space;
  logic segment_space;
  logic [5:0] echo_mine;
  logic [5:0] current_hit;
  logic [5:0] finished_hit;
  logic enq_taken;

  // Gather the arriving word
  assign arriving.data = rx_data;
  assign arriving.gap = rx_first && seq_known && (rx_seq != seq_expected);
  assign arriving.sop = rx_sop;
  assign arriving.eop = rx_eop;
  assign arriving.bytes = rx_bytes;
  assign arriving.error = rx_error;

  // Follow the fragment sequence as words arrive. Every word taken is processed in order, so the
  // check gives the same answer here as at the packet stage and keeps the compare off its path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_known <= 1'b0;
      seq_expected <= 4'd0;
    end else if (take && rx_first) begin
      seq_known <= 1'b1;
      seq_expected <= rx_seq + 4'd1;
    end
  end

  // The fragment end adds nothing: the sequence number is checked on the first word.
  logic unused_last;
  assign unused_last = rx_last;

  // Hold two words so that ready comes straight from a register while the packet stage stalls
  assign take = rx_valid && rx_ready;
  assign held_next = held_count + 2'(take) - 2'(advance);
  assign head = held[0];
  assign head_valid = held_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_count <= 2'd0;
      rx_ready <= 1'b0;
    end else begin
      if (advance && (held_count == 2'd2)) begin
        held[0] <= held[1];
      end else if (take && (advance || (held_count == 2'd0))) begin
        held[0] <= arriving;
      end

      if (take && !advance && (held_count == 2'd1)) begin
        held[1] <= arriving;
      end

      held_count <= held_next;
      rx_ready <= init_done && (held_next != 2'd2);
    end
  end

  // Decide what happens to the packet in progress. A damaged start of packet drops the old packet
  // as a start-of-packet drop and the new one as an error drop.
  assign drop_old_seq = active && head.gap;
  assign drop_old_sop = active && !head.gap && head.sop;
  assign drop_old_error = active && !head.gap && !head.sop && head.error;
  assign drop_old = drop_old_seq || drop_old_sop || drop_old_error;
  assign continues = active && !head.gap && !head.sop && !head.error;

  // Place the word in its packet
  assign word_index = head.sop ? 9'd0 : packet_words;
  assign cells_held = head.sop ? '0 : cells;
  assign word_live = continues || (head.sop && !head.error);

  // Check the length from the word count decoded one word ahead
  assign last_bytes = (head.bytes == 2'd0) ? 3'd4 : {1'b0, head.bytes};
  assign eop_length = {word_index, 2'b00} + LEN_W'(last_bytes);
  assign too_long = continues && words_full;
  assign too_short = word_live && head.eop && (head.sop || words_below_min || (words_at_min && (head.bytes != 2'd0)));
  assign kept = word_live && !too_long && !too_short;

  // Bind the word's cell, from the preallocated one, or drop the packet when no cell is left
  assign beat_done = kept && (word_index[0] || head.eop);
  assign cell_unbound = head.sop || unbound;
  assign bind_needed = beat_done && cell_unbound;
  assign bind_possible = pre_valid && list_space;
  assign drop_full = bind_needed && !pre_valid && buffer_empty;
  assign stays = kept && !drop_full;
  assign binding = stays && cell_unbound && bind_possible;

  // Finish a beat on an odd word or on the packet's last word
  assign fill = beat_done && !drop_full;
  assign complete = fill && head.eop;
  assign header_word = stays && !head.sop && words_header;

  // Collect the drops of the packet the lane was building
  assign drop_current = drop_old || (continues && !stays);
  assign push_free = drop_current && (cells != '0);

  // Wait for a cell, a buffer entry, a stale classification, the enqueue record or the list
  always_comb begin
    stall = 1'b0;
    if (bind_needed && !bind_possible && !drop_full) begin
      stall = 1'b1;
    end
    if (fill && !beat_space) begin
      stall = 1'b1;
    end
    if (header_word && cls_req) begin
      stall = 1'b1;
    end
    if (complete && (finished_valid || !cls_known)) begin
      stall = 1'b1;
    end
    if ((push_free || complete) && !segment_space) begin
      stall = 1'b1;
    end
  end

  assign advance = head_valid && !stall;

  // Close the previous cell with its link when the next one is bound
  assign link_close = binding && (cells_held != '0);

  // Build the beat, the later word in the low half
  assign fill_data = word_index[0] ? {half, head.data} : {head.data, 32'd0};
  assign fill_cell = cell_unbound ? pre_cell : cell_now;

  ftm_rx_beat_buffer #(
    .PORT(PORT)
  ) u_beat_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .frame(frame),
    .stage(head_valid && (word_index[0] || head.eop)),
    .fill(advance && fill),
    .fill_bank(word_index[3:1]),
    .fill_data(fill_data),
    .fill_cell(fill_cell),
    .fill_last(head.eop),
    .close(advance && (link_close || complete)),
    .close_continued(link_close),
    .close_link(pre_cell),
    .discard(advance && drop_current),
    .complete(advance && complete),
    .space(beat_space),
    .older_pending(older_pending),
    .bank_req(bank_req)
  );

  ftm_rx_cell_list u_cell_list (
    .clk(clk),
    .rst_n(rst_n),
    .add(advance && binding),
    .add_cell(pre_cell),
    .space(list_space),
    .close(advance && (push_free || complete)),
    .close_wait(complete),
    .close_count(complete ? cells_held + CELLS_W'(binding) : cells),
    .close_space(segment_space),
    .resolve(enq_taken),
    .resolve_keep(enq_ok),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .free_ready(free_ready)
  );

  // Track the packet in progress. The word count is decoded one word ahead for the length checks,
  // and the unbound flag says that the next word's cell has no number yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      packet_words <= '0;
      words_header <= 1'b0;
      words_below_min <= 1'b1;
      words_at_min <= 1'b0;
      words_full <= 1'b0;
      unbound <= 1'b1;
      cells <= '0;
      cell_now <= '0;
      first_cell <= '0;
      first_link_hi <= 2'd0;
    end else if (advance) begin
      active <= stays && !head.eop;

      if (stays) begin
        packet_words <= word_index + 9'd1;
        words_header <= word_index == 9'd2;
        words_below_min <= word_index < 9'(MIN_WORDS - 2);
        words_at_min <= word_index == 9'(MIN_WORDS - 2);
        words_full <= word_index >= 9'(MAX_WORDS - 1);
        unbound <= (word_index[3:0] == 4'hF) || (cell_unbound && !binding);
        cells <= cells_held + CELLS_W'(binding);
      end

      if (binding) begin
        cell_now <= pre_cell;
      end

      if (binding && (cells_held == '0)) begin
        first_cell <= pre_cell;
        first_link_hi <= 2'd0;
      end

      if (binding && (cells_held == CELLS_W'(1))) begin
        first_link_hi <= pre_cell[CELL_W-1 -: 2];
      end
    end
  end

  // Keep an even word for its beat; a stalled or discarded word can be loaded again harmlessly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
    end else if (head_valid && !word_index[0]) begin
      half <= head.data;
    end
  end

  // Keep one preallocated cell
  assign alloc_req = init_done && !pre_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_cell <= '0;
    end else if (!pre_valid) begin
      if (alloc_gnt) begin
        pre_valid <= 1'b1;
        pre_cell <= alloc_cell;
      end
    end else if (advance && binding) begin
      pre_valid <= 1'b0;
    end
  end

  // Classify on the fourth word, holding the request until it is answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_req <= 1'b0;
      cls_header <= '0;
      cls_mine <= 1'b0;
      cls_known <= 1'b0;
      packet_dir <= 2'd0;
      packet_class <= 3'd0;
    end else begin
      if (cls_done) begin
        cls_req <= 1'b0;
        cls_mine <= 1'b0;
      end

      if (cls_done && cls_mine) begin
        cls_known <= 1'b1;
        packet_dir <= cls_dir;
        packet_class <= cls_class;
      end

      // Forget the answer for a dropped packet
      if (advance && drop_current) begin
        cls_mine <= 1'b0;
      end

      if (advance && head.sop) begin
        cls_known <= 1'b0;
      end

      // Load the header while no request is open, so that it waits for no stall decision
      if (!cls_req && (word_index == 9'd3)) begin
        cls_header <= head.data;
      end

      if (advance && header_word) begin
        cls_req <= 1'b1;
        cls_mine <= 1'b1;
      end
    end
  end

  // Pick out this port's writes in the banks that hold first-cell check bytes
  for (genvar b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin : g_echo
    assign echo_mine[b - NP_FIRST_BANK] = echo[b].valid && (echo[b].tag == 4'(PORT)) && !echo[b].side && !echo[b].cancelled;
    assign current_hit[b - NP_FIRST_BANK] = echo_mine[b - NP_FIRST_BANK] && (echo[b].addr == first_cell) && (cells != '0);
    assign finished_hit[b - NP_FIRST_BANK] = echo_mine[b - NP_FIRST_BANK] && (echo[b].addr == finished.first);
    assign check_merged[8*(b - NP_FIRST_BANK) +: 8] = current_hit[b - NP_FIRST_BANK] ? echo[b].check : check[8*(b - NP_FIRST_BANK) +: 8];
  end

  assign have_merged = check_have | current_hit;

  // Collect the check bytes of the packet's first cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_have <= '0;
    end else begin
      check <= check_merged;
      if (advance && head.sop) begin
        check_have <= '0;
      end else begin
        check_have <= have_merged;
      end
    end
  end

  // Describe the packet that the last word completes
  assign enq_taken = enq_valid && enq_ready;
  assign finished_entry.first = first_cell;
  assign finished_entry.len = eop_length;
  assign finished_entry.dir = packet_dir;
  assign finished_entry.cls = packet_class;
  assign finished_entry.link_hi = (cell_unbound && (cells_held == CELLS_W'(1))) ? pre_cell[CELL_W-1 -: 2] : first_link_hi;

  // Keep one finished packet until its enqueue is answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
      finished_check <= '0;
      finished_have <= '0;
      finished_valid <= 1'b0;
      enq_valid <= 1'b0;
    end else begin
      // Collect check bytes still on their way. An empty record may collect too, because the
      // record is loaded whole before it counts.
      for (int i = 0; i < 6; i++) begin
        if (finished_hit[i]) begin
          finished_check[8*i +: 8] <= echo[NP_FIRST_BANK + i].check;
          finished_have[i] <= 1'b1;
        end
      end

      // Load the record from a last word at the head, so that it waits for no stall decision
      if (!finished_valid && head_valid && head.eop) begin
        finished <= finished_entry;
        finished_check <= check_merged;
        finished_have <= have_merged;
      end

      // Take over the packet at its last word, and give the record back when it is taken
      if (advance && complete) begin
        finished_valid <= 1'b1;
      end else if (enq_taken) begin
        finished_valid <= 1'b0;
      end

      // Offer the packet once every beat is sent and the check bytes are known
      if (enq_taken) begin
        enq_valid <= 1'b0;
      end else if (finished_valid && (&finished_have) && !older_pending) begin
        enq_valid <= 1'b1;
      end
    end
  end

  assign enq.dir = finished.dir;
  assign enq.cls = finished.cls;
  assign enq.first = finished.first;
  assign enq.len = finished.len;
  assign enq.cells = CELLS_W'(finished.len[LEN_W-1:6]) + CELLS_W'(finished.len[5:0] != 6'd0);
  assign enq.next_cell_hi = finished.link_hi;
  assign enq.check = finished_check;

  // Pulse the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet <= 1'b0;
      ev_drop_limit <= 1'b0;
      ev_drop_full <= 1'b0;
      ev_drop_seq <= 1'b0;
      ev_drop_error <= 1'b0;
      ev_drop_sop <= 1'b0;
      ev_drop_length <= 1'b0;
    end else begin
      ev_packet <= enq_taken && enq_ok;
      ev_drop_limit <= enq_taken && !enq_ok;
      ev_drop_full <= advance && drop_full;
      ev_drop_seq <= advance && drop_old_seq;
      ev_drop_error <= advance && (drop_old_error || (head.sop && head.error));
      ev_drop_sop <= advance && drop_old_sop;
      ev_drop_length <= advance && (too_long || too_short);
    end
  end

endmodule
