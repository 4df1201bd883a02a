// Receive cell list

module ftm_rx_cell_list
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic add,
  input  logic [CELL_W-1:0] add_cell,
  output logic space,
  input  logic close,
  input  logic close_wait,
  input  logic [CELLS_W-1:0] close_count,
  output logic close_space,
  input  logic resolve,
  input  logic resolve_keep,
  output logic free_valid,
  output logic [CELL_W-1:0] free_cell,
  input  logic free_ready
);

  // Size the ring for a longest packet. The next packet waits for the enqueue answer of a longest one.
  localparam int DEPTH = (MAX_LEN + 63) / 64;
  localparam int SEGMENTS = 4;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int SEGMENT_W = $clog2(SEGMENTS);

  // Segment states: waiting for the enqueue answer, handed to a queue, to be freed
  localparam logic [1:0] SEGMENT_WAIT = 2'd0;
  localparam logic [1:0] SEGMENT_KEEP = 2'd1;
  localparam logic [1:0] SEGMENT_FREE = 2'd2;

  logic [DEPTH-1:0][CELL_W-1:0] ring;
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0] used;
  logic [SEGMENTS-1:0][CELLS_W-1:0] segment_count;
  logic [SEGMENTS-1:0][1:0] segment_state;
  logic [SEGMENT_W-1:0] segment_head;
  logic [SEGMENT_W-1:0] segment_tail;
  logic [SEGMENT_W:0] segment_used;
  logic [SEGMENT_W-1:0] wait_index;
  logic segment_present;
  logic [1:0] head_state;
  logic [CELLS_W-1:0] head_count;
  logic keep_now;
  logic free_now;
  logic segment_done;
  logic [CELLS_W-1:0] released;
  logic [INDEX_W:0] head_sum;
  logic [INDEX_W-1:0] head_next;

  // Look at the oldest segment
  assign segment_present = segment_used != '0;
  assign head_state = segment_state[segment_head];
  assign head_count = segment_count[segment_head];

  // Release a queued segment at once, free the others a cell a cycle
  assign keep_now = segment_present && (head_state == SEGMENT_KEEP);
  assign free_valid = segment_present && (head_state == SEGMENT_FREE);
  assign free_cell = ring[head];
  assign free_now = free_valid && free_ready;
  assign segment_done = keep_now || (free_now && (head_count == CELLS_W'(1)));

  // Count the cells leaving the ring
  always_comb begin
    if (keep_now) begin
      released = head_count;
    end else if (free_now) begin
      released = CELLS_W'(1);
    end else begin
      released = '0;
    end
  end

  // Wrap the head around the ring
  assign head_sum = (INDEX_W + 1)'(head) + (INDEX_W + 1)'(released);
  assign head_next = (head_sum >= (INDEX_W + 1)'(DEPTH)) ? INDEX_W'(head_sum - (INDEX_W + 1)'(DEPTH)) : INDEX_W'(head_sum);

  // Report room for a cell and for a segment
  assign space = used != (INDEX_W + 1)'(DEPTH);
  assign close_space = segment_used != (SEGMENT_W + 1)'(SEGMENTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      // Write the offered cell behind the tail, and keep it when it is added
      if (space) begin
        ring[tail] <= add_cell;
      end

      if (add) begin
        tail <= (tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + INDEX_W'(1);
      end

      // Release cells from the head
      head <= head_next;
      used <= used + (INDEX_W + 1)'(add) - (INDEX_W + 1)'(released);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
      segment_state <= '0;
      segment_head <= '0;
      segment_tail <= '0;
      segment_used <= '0;
      wait_index <= '0;
    end else begin
      // Count down the segment being freed
      if (free_now) begin
        segment_count[segment_head] <= head_count - CELLS_W'(1);
      end

      // Retire the oldest segment
      if (segment_done) begin
        segment_head <= segment_head + SEGMENT_W'(1);
      end

      // Apply the enqueue answer to the waiting segment
      if (resolve) begin
        segment_state[wait_index] <= resolve_keep ? SEGMENT_KEEP : SEGMENT_FREE;
      end

      // Close a segment behind the newest cells
      if (close) begin
        segment_count[segment_tail] <= close_count;
        segment_state[segment_tail] <= close_wait ? SEGMENT_WAIT : SEGMENT_FREE;
        segment_tail <= segment_tail + SEGMENT_W'(1);
      end

      // Remember the one segment that waits for its enqueue
      if (close && close_wait) begin
        wait_index <= segment_tail;
      end

      // Track the number of open segments
      segment_used <= segment_used + (SEGMENT_W + 1)'(close) - (SEGMENT_W + 1)'(segment_done);
    end
  end

endmodule
