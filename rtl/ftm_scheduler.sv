// Egress scheduler

module ftm_scheduler
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [2:0] mod_profile,
  input  logic mod_change,
  input  logic shaper_write,
  input  logic shaper_read,
  input  logic [4:0] shaper_index,
  input  logic [15:0] shaper_wdata,
  output logic [15:0] shaper_rdata,
  input  logic [NUM_CLASSES-1:0] q_ready,
  input  logic [NUM_CLASSES-1:0] q_nonempty,
  input  logic [NUM_CLASSES-1:0][LEN_W-1:0] q_head_len,
  input  logic lane_ready,
  output logic deq_valid,
  output logic [2:0] deq_class
);

  // Name the shaper tables
  localparam logic [1:0] TABLE_CAPACITY = 2'd0;
  localparam logic [1:0] TABLE_SHARE = 2'd1;
  localparam logic [1:0] TABLE_BUCKET = 2'd2;

  // Set the reset values
  localparam logic [15:0] CAPACITY_RESET = 16'd16384;
  localparam logic [8:0] SHARE_RESET = 9'd256;
  localparam logic [LEN_W-1:0] BUCKET_RESET = '1;

  localparam int CREDIT_W = 24;
  localparam int SUM_W = 26;
  localparam logic signed [SUM_W-1:0] CREDIT_FLOOR = -(SUM_W'(1) <<< (CREDIT_W - 1));

  logic table_write;
  logic table_read;
  logic [4:0] table_index;
  logic [15:0] table_wdata;
  logic [2:0] table_entry;
  logic entry_valid;
  logic [15:0] table_value;
  logic [7:0][15:0] capacity;
  logic [NUM_CLASSES-1:0][8:0] share;
  logic [NUM_CLASSES-1:0][LEN_W-1:0] bucket;
  logic change_seen;
  logic [2:0] profile_seen;
  logic init_seen;
  logic init_rise;
  logic change_start;
  logic update_start;
  logic [2:0] profile;
  logic update_busy;
  logic [2:0] update_class;
  logic [3:0] update_left;
  logic operand_valid;
  logic [2:0] operand_class;
  logic [15:0] operand_capacity;
  logic [8:0] operand_share;
  logic [15:0] rate_value;
  logic [NUM_CLASSES-1:0][15:0] rate;
  logic [NUM_CLASSES-1:0][CREDIT_W-1:0] credit;
  logic [NUM_CLASSES-1:0] credit_ok;
  logic [NUM_CLASSES-1:0] waiting;
  logic [NUM_CLASSES-1:0] eligible;
  logic [2:0] winner;
  logic [NUM_CLASSES-1:0] winner_class;
  logic grant;
  logic grant_recent;
  logic [NUM_CLASSES-1:0] grant_class;
  logic [LEN_W-1:0] grant_len;

  // Capture the table port
  // The register block sits at the far end of the die, so the port enters
  // these registers before any decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_read <= 1'b0;
      table_index <= '0;
      table_wdata <= '0;
    end else begin
      table_write <= shaper_write;
      table_read <= shaper_read;
      table_index <= shaper_index;
      table_wdata <= shaper_wdata;
    end
  end

  // Write the capacity of each profile
  for (genvar p = 0; p < 8; p++) begin : g_capacity
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capacity[p] <= CAPACITY_RESET;
      end else if (table_write && table_index == {TABLE_CAPACITY, 3'(p)}) begin
        capacity[p] <= table_wdata;
      end
    end
  end

  // Write the share and bucket of each class
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        share[c] <= SHARE_RESET;
      end else if (table_write && table_index == {TABLE_SHARE, 3'(c)}) begin
        share[c] <= table_wdata[8:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bucket[c] <= BUCKET_RESET;
      end else if (table_write && table_index == {TABLE_BUCKET, 3'(c)}) begin
        bucket[c] <= table_wdata[LEN_W-1:0];
      end
    end
  end

  // Select the entry asked for
  assign table_entry = table_index[2:0];
  assign entry_valid = 32'(table_entry) < NUM_CLASSES;

  always_comb begin
    table_value = '0;
    case (table_index[4:3])
      TABLE_CAPACITY: table_value = capacity[table_entry];
      TABLE_SHARE: table_value[8:0] = entry_valid ? share[table_entry] : '0;
      TABLE_BUCKET: table_value[LEN_W-1:0] = entry_valid ? bucket[table_entry] : '0;
      default: table_value = '0;
    endcase
  end

  // Answer a table read
  // Only the direction asked drives a nonzero word, so the register block
  // can merge the four answers with an OR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_rdata <= '0;
    end else if (table_read) begin
      shaper_rdata <= table_value;
    end else begin
      shaper_rdata <= '0;
    end
  end

  // Register the modulation inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_seen <= 1'b0;
      profile_seen <= '0;
      init_seen <= 1'b0;
    end else begin
      change_seen <= mod_change;
      profile_seen <= mod_profile;
      init_seen <= init_done;
    end
  end

  // Start a rate update on every event
  // The profile is taken again when init_done rises, because the modem may
  // have changed it while the core was in reset. Strobes and table writes
  // during the initialisation pass start nothing: the update at its end
  // loads every rate from the latest profile and tables.
  assign init_rise = init_done && !init_seen;
  assign change_start = change_seen && init_seen;
  assign update_start = change_start || init_rise || (table_write && init_seen);

  // Step round the classes
  // The update writes one class a cycle and keeps stepping from where it is.
  // Each event only restarts the count of classes left, so every class is
  // written from the latest profile and tables within NUM_CLASSES cycles of
  // the last event, however close the events come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile <= '0;
      update_class <= '0;
      update_left <= '0;
    end else begin
      if (change_start || init_rise) begin
        profile <= profile_seen;
      end
      if (update_busy) begin
        update_class <= (update_class == 3'(NUM_CLASSES - 1)) ? '0 : update_class + 3'd1;
      end
      if (update_start) begin
        update_left <= 4'(NUM_CLASSES);
      end else if (update_busy) begin
        update_left <= update_left - 4'd1;
      end
    end
  end

  assign update_busy = (update_left != '0);

  // Select one class's operands a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_class <= '0;
      operand_capacity <= '0;
      operand_share <= '0;
    end else begin
      operand_valid <= update_busy;
      if (update_busy) begin
        operand_class <= update_class;
        operand_capacity <= capacity[profile];
        operand_share <= share[update_class];
      end
    end
  end

  // Scale the capacity by the share
  // Only the low 16 bits of the scaled product are kept.
  assign rate_value = 16'((24'(operand_capacity) * 24'(operand_share)) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (operand_valid) begin
      rate[operand_class] <= rate_value;
    end
  end

  // Update every credit in one cycle
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [CREDIT_W-2:0] debit;
    logic signed [SUM_W-1:0] sum;
    logic signed [SUM_W-1:0] ceiling;
    logic [CREDIT_W-1:0] sum_credit;
    logic [CREDIT_W-1:0] ceiling_credit;
    logic [CREDIT_W-1:0] floor_credit;
    logic [CREDIT_W-1:0] credit_next;

    assign debit = grant_class[c] ? {grant_len, 12'd0} : '0;
    assign sum = {{2{credit[c][CREDIT_W-1]}}, credit[c]} + SUM_W'(rate[c]) - SUM_W'(debit);
    assign ceiling = SUM_W'({bucket[c], 12'd0});
    assign sum_credit = sum[CREDIT_W-1:0];
    assign ceiling_credit = ceiling[CREDIT_W-1:0];
    assign floor_credit = CREDIT_FLOOR[CREDIT_W-1:0];

    // Saturate at the bucket and at the floor
    always_comb begin
      if (sum > ceiling) begin
        credit_next = ceiling_credit;
      end else if (sum < CREDIT_FLOOR) begin
        credit_next = floor_credit;
      end else begin
        credit_next = sum_credit;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[c] <= '0;
      end else begin
        credit[c] <= credit_next;
      end
    end

    assign credit_ok[c] = !credit[c][CREDIT_W-1];
    assign waiting[c] = q_nonempty[c] && credit_ok[c];
  end

  // Hold every class below one that waits
  // A class is eligible when its head is known, its credit is zero or more,
  // and no class above it has a packet and credit. A class above whose head
  // is still unknown after a dequeue so holds the classes below until the
  // transmit lane returns the next-packet field.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      eligible[c] = q_ready[c] && credit_ok[c];
      for (int h = 0; h < c; h++) begin
        if (waiting[h]) begin
          eligible[c] = 1'b0;
        end
      end
    end
  end

  // Pick the highest class that may send
  always_comb begin
    winner = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        winner = 3'(c);
      end
    end
  end

  // Decode the winner
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      winner_class[c] = (winner == 3'(c));
    end
  end

  // Register the grant
  // Two quiet cycles follow a grant. The transmit lane also holds pkt_ready
  // low for two cycles after deq_valid, until the packet reaches it.
  assign grant = (|eligible) && lane_ready && !deq_valid && !grant_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_class <= '0;
      grant_recent <= 1'b0;
      grant_class <= '0;
      grant_len <= '0;
    end else begin
      deq_valid <= grant;
      grant_recent <= deq_valid;
      grant_class <= grant ? winner_class : '0;
      if (grant) begin
        deq_class <= winner;
        grant_len <= q_head_len[winner];
      end
    end
  end

endmodule
