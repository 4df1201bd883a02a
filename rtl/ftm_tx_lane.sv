// Transmit lane

module ftm_tx_lane
  import ftm_pkg::*;
#(
  parameter int PORT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] frame,
  input  logic pkt_valid,
  input  logic [CELL_W-1:0] pkt_first,
  input  logic [LEN_W-1:0] pkt_len,
  output logic pkt_ready,
  input  logic deq_valid,
  output bank_req_t bank_req,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  output logic link_valid,
  output logic [CELL_W-1:0] link_cell,
  output logic [LEN_W-1:0] link_len,
  output logic link_ok,
  output logic free_valid,
  output logic [CELL_W-1:0] free_cell,
  input  logic free_ready,
  output logic tx_valid,
  input  logic tx_ready,
  output logic [31:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [1:0] tx_bytes,
  output logic tx_error,
  output logic ev_packet,
  output logic ev_cell_link_lost
);

  // Sustained rate of one busy queue, with tx_ready high and no shaping.
  // When the first cell's bank-0 read is selected in cycle s, copy A is in
  // the transport register at s+9 and link_valid leaves its register at
  // s+10. The head is known again at s+11, deq_valid follows at s+12,
  // pkt_valid at s+14 and the waiting register at s+15, which plans bank-0
  // slot s+16 with no cycle to spare. A packet of N cells needs
  // max(16, 8N) cycles of reads and ceil(len/4) of output:
  //   64 bytes: 16 cycles of reads, 16 words, 100 %
  //   65 and 68 bytes: 16 cycles of reads, 17 words, 100 %
  //   128 bytes: 16 cycles of reads, 32 words, 100 %
  //   2000 bytes: 256 cycles of reads, 500 words, 100 %
  // A head known one cycle later costs a frame, so 64 bytes would reach
  // 67 % (16 of 24 cycles) and 65 or 68 bytes 71 % (17 of 24).

  // Size the beat buffer for two cells
  // A cell starts only with room for all its beats, because the bank
  // pipeline cannot stall. A 65- to 72-byte packet keeps line rate only if
  // its second cell and the next packet's first cell start while the first
  // cell still waits to be sent, which takes two cells of room.
  localparam int BUFFER_DEPTH = 16;
  localparam int ENTRY_W = $clog2(BUFFER_DEPTH);
  localparam int PIPE_STAGES = 5;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_CELL,
    READ_LINK,
    READ_NEXT
  } read_state_t;

  // Describe the reads of one cell
  typedef struct packed {
    logic first;
    logic more;
    logic [2:0] final_beat;
    logic [2:0] eop_beat;
    logic eop_word;
    logic [1:0] eop_bytes;
  } cell_plan_t;

  // Describe a read in the bank pipeline
  typedef struct packed {
    logic valid;
    logic [ENTRY_W-1:0] entry;
    logic [2:0] beat;
    logic first;
    logic sop;
    logic eop;
    logic eop_word;
    logic [1:0] bytes;
  } read_tag_t;

  // Plan a cell from the bytes left at its start
  function automatic cell_plan_t plan_cell(input logic [LEN_W-1:0] rest, input logic first);
    cell_plan_t plan;
    logic [3:0] last_word;
    last_word = rest[5:2] - 4'(rest[1:0] == 2'd0);
    plan.first = first;
    plan.more = (rest > LEN_W'(64));
    plan.eop_beat = last_word[3:1];
    plan.eop_word = last_word[0];
    plan.eop_bytes = rest[1:0];
    if (plan.more || first) begin
      plan.final_beat = 3'd7;
    end else begin
      plan.final_beat = last_word[3:1];
    end
    return plan;
  endfunction

  read_state_t read_state;
  logic [CELL_W-1:0] read_cell;
  logic [LEN_W-1:0] read_rest;
  cell_plan_t cell_plan;
  logic wait_valid;
  logic [CELL_W-1:0] wait_first;
  logic [LEN_W-1:0] wait_len;
  logic [2:0] slot_bank;
  logic [2:0] response_bank;
  logic candidate;
  logic [CELL_W-1:0] candidate_cell;
  logic [LEN_W-1:0] candidate_rest;
  logic candidate_first;
  cell_plan_t candidate_plan;
  cell_plan_t beat_plan;
  logic space_ok;
  logic free_ok;
  logic start;
  logic issue;
  logic final_beat;
  logic request_valid;
  logic request_last;
  read_tag_t issue_tag;
  read_tag_t [PIPE_STAGES-1:0] tag_pipe;
  read_tag_t transport_tag;
  logic [63:0] transport_data;
  logic [7:0] transport_meta;
  logic transport_bad;
  logic response_valid;
  logic [3:0] response_tag;
  logic [63:0] response_data;
  logic [7:0] response_meta;
  logic response_dbe;
  logic [63:0] descriptor;
  logic [7:0] descriptor_bad;
  logic [63:0] descriptor_now;
  logic [7:0] bad_now;
  logic link_a_event;
  logic link_b_event;
  logic cell_a_clean;
  logic cell_b_clean;
  logic next_a_clean;
  logic next_b_clean;
  logic link_at_a;
  logic link_at_b;
  logic link_lost;
  logic [1:0] deq_flight;
  logic [ENTRY_W-1:0] write_pointer;
  logic [ENTRY_W-1:0] read_pointer;
  logic [ENTRY_W:0] buffer_used;
  logic [BUFFER_DEPTH-1:0][63:0] buffer_data;
  logic [BUFFER_DEPTH-1:0] buffer_full;
  logic [BUFFER_DEPTH-1:0] buffer_sop;
  logic [BUFFER_DEPTH-1:0] buffer_eop;
  logic [BUFFER_DEPTH-1:0] buffer_eop_word;
  logic [BUFFER_DEPTH-1:0] buffer_bad;
  logic [BUFFER_DEPTH-1:0][1:0] buffer_bytes;
  logic [ENTRY_W-1:0] head;
  logic [63:0] head_data;
  logic half;
  logic head_eop;
  logic load;
  logic retire;
  logic packet_bad;
  logic [1:0][CELL_W-1:0] free_slots;
  logic free_head;
  logic [1:0] free_count;
  logic free_push;
  logic free_pop;

  // Find the bank of the next slot and of the returning read
  assign slot_bank = 3'(PORT + 1) + frame;
  assign response_bank = 3'(PORT + 4) + frame;

  // Offer a cell for the next bank-0 slot
  // Bank 2 of a cell is in the transport register in the cycle that plans
  // the next bank-0 slot, so copy A of the link can start the next cell.
  always_comb begin
    candidate = 1'b0;
    candidate_cell = read_cell;
    candidate_rest = read_rest;
    candidate_first = 1'b0;
    case (read_state)
      READ_IDLE: begin
        candidate = wait_valid;
        candidate_first = 1'b1;
        candidate_cell = wait_first;
        candidate_rest = wait_len;
      end
      READ_LINK: begin
        candidate = link_a_event && cell_a_clean;
        candidate_cell = next_cell_a(descriptor_now);
      end
      READ_NEXT: begin
        candidate = 1'b1;
      end
      default: begin
        candidate = 1'b0;
      end
    endcase
  end

  assign candidate_plan = plan_cell(candidate_rest, candidate_first);

  // Check room for the whole cell and its free
  assign space_ok = ((ENTRY_W + 1)'(buffer_used) + (ENTRY_W + 1)'(candidate_plan.final_beat)) < (ENTRY_W + 1)'(BUFFER_DEPTH);
  assign free_ok = (free_count == 2'd0) || ((free_count == 2'd1) && !free_push);

  // Start a cell or continue its beats
  assign start = (slot_bank == 3'd0) && candidate && space_ok && free_ok;
  assign issue = start || (read_state == READ_CELL);
  assign beat_plan = start ? candidate_plan : cell_plan;
  assign final_beat = (slot_bank == beat_plan.final_beat);

  // Tag the read for the buffer
  always_comb begin
    issue_tag.valid = issue;
    issue_tag.entry = write_pointer;
    issue_tag.beat = slot_bank;
    issue_tag.first = beat_plan.first;
    issue_tag.sop = beat_plan.first && (slot_bank == 3'd0);
    issue_tag.eop = !beat_plan.more && (slot_bank == beat_plan.eop_beat);
    issue_tag.eop_word = beat_plan.eop_word;
    issue_tag.bytes = beat_plan.eop_bytes;
  end

  // Step the read state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_cell <= '0;
      read_rest <= '0;
      cell_plan <= '0;
    end else begin
      if (start) begin
        read_cell <= candidate_cell;
        read_rest <= candidate_rest - LEN_W'(64);
        cell_plan <= candidate_plan;
        if (candidate_plan.final_beat == 3'd0) begin
          read_state <= READ_IDLE;
        end else begin
          read_state <= READ_CELL;
        end
      end else if ((read_state == READ_CELL) && final_beat && cell_plan.more) begin
        read_state <= READ_LINK;
      end else if ((read_state == READ_CELL) && final_beat) begin
        read_state <= READ_IDLE;
      end else if (link_a_event && cell_a_clean) begin
        read_cell <= next_cell_a(descriptor_now);
        read_state <= READ_NEXT;
      end else if (link_b_event && cell_b_clean) begin
        read_cell <= next_cell_b(descriptor_now);
        read_state <= READ_NEXT;
      end else if (link_lost) begin
        read_state <= READ_IDLE;
      end
    end
  end

  // Register every new packet as the waiting one
  // The packet comes from the far queue manager, so it enters a register
  // before any decision. pkt_ready keeps the register free for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_first <= '0;
      wait_len <= '0;
    end else begin
      if (pkt_valid) begin
        wait_valid <= 1'b1;
        wait_first <= pkt_first;
        wait_len <= pkt_len;
      end else if (start && (read_state == READ_IDLE)) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // Count a granted packet until it is waiting
  // pkt_valid comes two cycles after the scheduler's deq_valid, so the
  // grant is remembered for those two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_flight <= '0;
    end else begin
      deq_flight <= {deq_flight[0], deq_valid};
    end
  end

  assign pkt_ready = !wait_valid && !deq_valid && (deq_flight == 2'b00);

  // Register the bank request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_last <= 1'b0;
      write_pointer <= '0;
    end else begin
      request_valid <= issue;
      request_last <= issue && final_beat;
      if (issue) begin
        write_pointer <= (write_pointer == ENTRY_W'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // Count the beats read and not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_used <= '0;
    end else begin
      buffer_used <= buffer_used + (ENTRY_W + 1)'(issue) - (ENTRY_W + 1)'(retire);
    end
  end

  // Drive the read request
  always_comb begin
    bank_req = '0;
    bank_req.valid = request_valid;
    bank_req.op = OP_READ;
    bank_req.addr = read_cell;
  end

  // Carry the tags beside the bank pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe[0] <= issue_tag;
      for (int i = 1; i < PIPE_STAGES; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  // Register the returning beat at the lane
  // A read whose response is missing or carries another tag is kept as a
  // flagged beat, so the packet ends with tx_error instead of stalling.
  assign response_valid = rsp[response_bank].valid;
  assign response_tag = rsp[response_bank].tag;
  assign response_data = rsp[response_bank].data;
  assign response_meta = rsp[response_bank].meta;
  assign response_dbe = rsp[response_bank].dbe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_tag <= '0;
      transport_data <= '0;
      transport_meta <= '0;
      transport_bad <= 1'b0;
    end else begin
      transport_tag <= tag_pipe[PIPE_STAGES-1];
      if (tag_pipe[PIPE_STAGES-1].valid) begin
        transport_data <= response_data;
        transport_meta <= response_meta;
        transport_bad <= response_dbe || !response_valid || (response_tag != 4'(PORT));
      end
    end
  end

  // Collect the descriptor bytes of the cell
  always_comb begin
    descriptor_now = descriptor;
    bad_now = descriptor_bad;
    for (int beat = 0; beat < NUM_BANKS; beat++) begin
      if (transport_tag.valid && (transport_tag.beat == 3'(beat))) begin
        descriptor_now[8*beat +: 8] = transport_meta;
        bad_now[beat] = transport_bad;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor <= '0;
      descriptor_bad <= '0;
    end else begin
      descriptor <= descriptor_now;
      descriptor_bad <= bad_now;
    end
  end

  // Follow the next-cell link
  assign link_a_event = (read_state == READ_LINK) && transport_tag.valid && (transport_tag.beat == 3'd2);
  assign link_b_event = (read_state == READ_LINK) && transport_tag.valid && (transport_tag.beat == 3'd7);
  assign cell_a_clean = !bad_now[0] && !bad_now[2];
  assign cell_b_clean = !bad_now[1] && !bad_now[7];
  assign link_lost = link_b_event && !cell_b_clean;

  // Return the next-packet field from a register
  // The queue manager is far away, so the answer leaves the lane one cycle
  // after the descriptor bytes arrive.
  assign next_a_clean = !bad_now[2] && !bad_now[3] && !bad_now[4];
  assign next_b_clean = !bad_now[5] && !bad_now[6] && !bad_now[7];
  assign link_at_a = transport_tag.valid && transport_tag.first && (transport_tag.beat == 3'd4) && next_a_clean;
  assign link_at_b = transport_tag.valid && transport_tag.first && (transport_tag.beat == 3'd7) && !next_a_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_ok <= 1'b0;
      link_cell <= '0;
      link_len <= '0;
    end else begin
      link_valid <= link_at_a || link_at_b;
      link_ok <= link_at_a || next_b_clean;
      link_cell <= link_at_a ? next_packet_cell_a(descriptor_now) : next_packet_cell_b(descriptor_now);
      link_len <= link_at_a ? next_packet_len_a(descriptor_now) : next_packet_len_b(descriptor_now);
    end
  end

  // Fill the beat buffer
  // A lost link ends the packet on the later word of the cell's last beat.
  assign head = read_pointer;
  assign head_data = buffer_data[head];
  assign head_eop = buffer_eop[head] && (buffer_eop_word[head] == half);
  assign load = buffer_full[head] && (!tx_valid || tx_ready);
  assign retire = load && (half || head_eop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data <= '0;
      buffer_full <= '0;
      buffer_sop <= '0;
      buffer_eop <= '0;
      buffer_eop_word <= '0;
      buffer_bad <= '0;
      buffer_bytes <= '0;
    end else begin
      if (transport_tag.valid) begin
        buffer_data[transport_tag.entry] <= transport_data;
        buffer_full[transport_tag.entry] <= 1'b1;
        buffer_sop[transport_tag.entry] <= transport_tag.sop;
        buffer_eop[transport_tag.entry] <= transport_tag.eop || link_lost;
        buffer_eop_word[transport_tag.entry] <= transport_tag.eop_word || link_lost;
        buffer_bad[transport_tag.entry] <= transport_bad || link_lost;
        buffer_bytes[transport_tag.entry] <= link_lost ? 2'd0 : transport_tag.bytes;
      end
      if (retire) begin
        buffer_full[head] <= 1'b0;
      end
    end
  end

  // Send one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      half <= 1'b0;
      packet_bad <= 1'b0;
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_bytes <= '0;
      tx_error <= 1'b0;
    end else begin
      if (load) begin
        tx_valid <= 1'b1;
        tx_data <= half ? head_data[31:0] : head_data[63:32];
        tx_sop <= buffer_sop[head] && !half;
        tx_eop <= head_eop;
        tx_bytes <= head_eop ? buffer_bytes[head] : 2'd0;
        tx_error <= head_eop && (packet_bad || buffer_bad[head]);
        packet_bad <= !head_eop && (packet_bad || buffer_bad[head]);
        half <= !retire;
        if (retire) begin
          read_pointer <= (read_pointer == ENTRY_W'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  // Count packets and lost links
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet <= 1'b0;
      ev_cell_link_lost <= 1'b0;
    end else begin
      ev_packet <= tx_valid && tx_ready && tx_eop;
      ev_cell_link_lost <= link_lost;
    end
  end

  // Queue the cells to free
  assign free_push = request_valid && request_last;
  assign free_pop = free_valid && free_ready;
  assign free_valid = (free_count != 2'd0);
  assign free_cell = free_slots[free_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= '0;
      free_head <= 1'b0;
      free_count <= '0;
    end else begin
      if (free_push) begin
        free_slots[free_head ^ free_count[0]] <= read_cell;
      end
      if (free_pop) begin
        free_head <= !free_head;
      end
      free_count <= free_count + 2'(free_push) - 2'(free_pop);
    end
  end

endmodule
