// Configuration and status registers

module ftm_regs
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic irq_level,
  input  logic init_done,
  input  logic [CELL_W:0] free_count,
  output logic scrub_enable,
  output logic [15:0] scrub_interval,
  output logic tbl_write,
  output logic [1:0] tbl_select,
  output logic [5:0] tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,
  output logic [2:0] default_class,
  output logic [1:0] untagged_dir,
  output logic [1:0] miss_dir,
  output logic [NUM_CLASSES-1:0][CELL_W:0] qlimit,
  output logic [NUM_DIRS-1:0] shaper_write,
  output logic [NUM_DIRS-1:0] shaper_read,
  output logic [4:0] shaper_index,
  output logic [15:0] shaper_wdata,
  input  logic [NUM_DIRS-1:0][15:0] shaper_rdata,
  output logic [NUM_BANKS-1:0] inj_arm,
  output logic inj_side,
  output logic [79:0] inj_mask,
  input  logic [NUM_BANKS-1:0] inj_taken,
  output bank_req_t [NUM_BANKS-1:0] diag_req,
  input  logic [NUM_BANKS-1:0] diag_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  logic [NUM_DIRS-1:0] ev_rx_packet,
  input  logic [NUM_DIRS-1:0] ev_tx_packet,
  input  logic [NUM_DIRS-1:0] ev_drop_full,
  input  logic [NUM_DIRS-1:0] ev_drop_limit,
  input  logic [NUM_DIRS-1:0] ev_drop_seq,
  input  logic [NUM_DIRS-1:0] ev_drop_error,
  input  logic [NUM_DIRS-1:0] ev_drop_sop,
  input  logic [NUM_DIRS-1:0] ev_drop_length,
  input  logic [NUM_DIRS-1:0] ev_cell_link_lost,
  input  logic ev_packet_link_lost,
  input  logic ev_block_lost,
  input  logic ev_scrub_word,
  input  logic ev_scrub_sbe,
  input  logic ev_scrub_dbe
);

  // Name the register words
  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_STATUS = 14'h002;
  localparam logic [13:0] WORD_IRQ_STATUS = 14'h003;
  localparam logic [13:0] WORD_IRQ_ENABLE = 14'h004;
  localparam logic [13:0] WORD_SCRUB_INTERVAL = 14'h005;
  localparam logic [13:0] WORD_CLS_DEFAULT = 14'h006;
  localparam logic [13:0] WORD_INJ_CTRL = 14'h007;
  localparam logic [13:0] WORD_DIAG_ADDR = 14'h008;
  localparam logic [13:0] WORD_DIAG_CTRL = 14'h009;
  localparam logic [13:0] WORD_DIAG_DATA_LO = 14'h00A;
  localparam logic [13:0] WORD_DIAG_DATA_HI = 14'h00B;
  localparam logic [13:0] WORD_DIAG_META = 14'h00C;

  // Name the counter and table words
  localparam logic [13:0] WORD_COUNTER_BASE = 14'h010;
  localparam int NUM_COUNTERS = 21;
  localparam int COUNTER_DROP_FULL = 8;
  localparam int COUNTER_DROP_LIMIT = 9;
  localparam int COUNTER_DROP_SEQ = 10;
  localparam int COUNTER_DROP_ERROR = 11;
  localparam int COUNTER_DROP_SOP = 12;
  localparam int COUNTER_DROP_LENGTH = 13;
  localparam int COUNTER_ECC_SBE = 14;
  localparam int COUNTER_ECC_DBE = 15;
  localparam int COUNTER_SCRUB_SBE = 16;
  localparam int COUNTER_SCRUB_DBE = 17;
  localparam int COUNTER_LINK_LOST = 18;
  localparam int COUNTER_BLOCK_LOST = 19;
  localparam int COUNTER_SCRUB_WORDS = 20;
  localparam logic [7:0] BLOCK_VLAN = 8'h01;
  localparam logic [7:0] BLOCK_DSCP = 8'h02;
  localparam logic [10:0] BLOCK_PCP = 11'h018;
  localparam logic [8:0] BLOCK_CAPACITY = 9'h008;
  localparam logic [8:0] BLOCK_SHARE = 9'h009;
  localparam logic [10:0] BLOCK_QLIMIT = 11'h028;
  localparam logic [10:0] BLOCK_BUCKET = 11'h029;

  // Name the shaper tables held in the schedulers
  localparam logic [1:0] TABLE_CAPACITY = 2'd0;
  localparam logic [1:0] TABLE_SHARE = 2'd1;
  localparam logic [1:0] TABLE_BUCKET = 2'd2;

  // Set the reset values
  localparam logic [31:0] ID_VALUE = 32'h46544D01;
  localparam logic [3:0] IRQ_ENABLE_RESET = 4'hE;
  localparam logic [15:0] SCRUB_INTERVAL_RESET = 16'd64;
  localparam logic [CELL_W:0] QLIMIT_RESET = (CELL_W + 1)'(NUM_CELLS);

  typedef enum logic [1:0] {
    DIAG_IDLE,
    DIAG_WAIT_INIT,
    DIAG_REQUEST,
    DIAG_RESPONSE
  } diag_state_t;

  logic [13:0] word;
  logic write_strobe;
  logic read_strobe;
  logic table_hit;
  logic counter_hit;
  logic capacity_hit;
  logic share_hit;
  logic qlimit_hit;
  logic bucket_hit;
  logic shaper_hit;
  logic [1:0] shaper_table;
  logic shaper_request;
  logic [1:0] shaper_wait;
  logic [15:0] shaper_value;
  logic [4:0] counter_index;
  logic [1:0] array_dir;
  logic [2:0] array_index;
  logic class_valid;
  logic [31:0] read_value;
  logic unused_inputs;
  logic qlimit_write;
  logic [NUM_CLASSES*(CELL_W+1)-1:0] qlimit_bits;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic inj_double;
  logic [6:0] inj_bit_a;
  logic [6:0] inj_bit_b;

  diag_state_t diag_state;
  logic diag_busy;
  logic diag_start;
  logic diag_write;
  logic [2:0] diag_bank;
  logic [CELL_W-1:0] diag_cell;
  logic [63:0] diag_data;
  logic [7:0] diag_meta;
  logic [7:0] diag_check;
  logic diag_sbe;
  logic diag_dbe;
  logic [NUM_BANKS-1:0] diag_valid;
  bank_rsp_t diag_rsp;

  logic [NUM_DIRS-1:0] rx_packet_seen;
  logic [NUM_DIRS-1:0] tx_packet_seen;
  logic [NUM_DIRS-1:0] drop_full_seen;
  logic [NUM_DIRS-1:0] drop_limit_seen;
  logic [NUM_DIRS-1:0] drop_seq_seen;
  logic [NUM_DIRS-1:0] drop_error_seen;
  logic [NUM_DIRS-1:0] drop_sop_seen;
  logic [NUM_DIRS-1:0] drop_length_seen;
  logic [NUM_DIRS:0] link_lost_seen;
  logic block_lost_seen;
  logic scrub_word_seen;
  logic scrub_sbe_seen;
  logic scrub_dbe_seen;
  logic [NUM_BANKS-1:0] read_sbe_seen;
  logic [NUM_BANKS-1:0] read_dbe_seen;
  logic [NUM_COUNTERS-1:0][31:0] counter;
  logic [NUM_COUNTERS-1:0][3:0] increment;

  // Count ones in a byte
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Ignore the byte offset and unused response fields
  assign unused_inputs = ^{reg_addr[1:0], diag_rsp.addr};

  // Decode the address
  assign word = reg_addr[15:2];
  assign write_strobe = reg_req && reg_write;
  assign read_strobe = reg_req && !reg_write;
  assign table_hit = word[13:6] == BLOCK_VLAN || word[13:6] == BLOCK_DSCP || word[13:3] == BLOCK_PCP;
  assign counter_hit = word >= WORD_COUNTER_BASE && word < WORD_COUNTER_BASE + 14'(NUM_COUNTERS);
  assign counter_index = 5'(word - WORD_COUNTER_BASE);
  assign capacity_hit = word[13:5] == BLOCK_CAPACITY;
  assign share_hit = word[13:5] == BLOCK_SHARE;
  assign qlimit_hit = word[13:3] == BLOCK_QLIMIT;
  assign bucket_hit = word[13:3] == BLOCK_BUCKET;
  assign array_dir = word[4:3];
  assign array_index = word[2:0];
  assign class_valid = 32'(array_index) < NUM_CLASSES;
  assign shaper_hit = capacity_hit || ((share_hit || bucket_hit) && class_valid);
  assign shaper_request = read_strobe && shaper_hit;

  // Address the classifier tables
  assign tbl_select = word[7:6] - 2'd1;
  assign tbl_index = word[5:0];
  assign tbl_wdata = reg_wdata;
  assign tbl_write = write_strobe && table_hit;

  // Flatten the tables for reading
  assign qlimit_bits = qlimit;

  // Select the read word
  always_comb begin
    read_value = '0;
    if (table_hit) begin
      read_value = tbl_rdata;
    end else if (counter_hit) begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (counter_index == 5'(i)) begin
          read_value = counter[i];
        end
      end
    end else if (qlimit_hit && class_valid) begin
      read_value[CELL_W:0] = qlimit_bits[(CELL_W + 1) * array_index +: CELL_W + 1];
    end else begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value[0] = scrub_enable;
        WORD_STATUS: begin
          read_value[0] = init_done;
          read_value[1] = diag_busy;
          read_value[16 +: CELL_W + 1] = free_count;
        end
        WORD_IRQ_STATUS: read_value[3:0] = irq_status;
        WORD_IRQ_ENABLE: read_value[3:0] = irq_enable;
        WORD_SCRUB_INTERVAL: read_value[15:0] = scrub_interval;
        WORD_CLS_DEFAULT: begin
          read_value[2:0] = default_class;
          read_value[5:4] = untagged_dir;
          read_value[9:8] = miss_dir;
        end
        WORD_INJ_CTRL: read_value[7:0] = inj_arm;
        WORD_DIAG_ADDR: begin
          read_value[CELL_W-1:0] = diag_cell;
          read_value[14:12] = diag_bank;
        end
        WORD_DIAG_CTRL: begin
          read_value[0] = diag_busy;
          read_value[1] = diag_sbe;
          read_value[2] = diag_dbe;
          read_value[15:8] = diag_check;
        end
        WORD_DIAG_DATA_LO: read_value = diag_data[31:0];
        WORD_DIAG_DATA_HI: read_value = diag_data[63:32];
        WORD_DIAG_META: read_value[7:0] = diag_meta;
        default: read_value = '0;
      endcase
    end
  end

  // Send shaper table accesses to the schedulers
  // BUCKET is shared, so a write goes to every scheduler and a read to
  // scheduler 0 alone.
  assign shaper_table = capacity_hit ? TABLE_CAPACITY : (share_hit ? TABLE_SHARE : TABLE_BUCKET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_write <= '0;
      shaper_read <= '0;
      shaper_index <= '0;
      shaper_wdata <= '0;
    end else begin
      for (int d = 0; d < NUM_DIRS; d++) begin
        shaper_write[d] <= write_strobe && shaper_hit && (bucket_hit || array_dir == 2'(d));
        shaper_read[d] <= shaper_request && (bucket_hit ? d == 0 : array_dir == 2'(d));
      end
      shaper_index <= {shaper_table, array_index};
      shaper_wdata <= reg_wdata[15:0];
    end
  end

  // Wait for the scheduler's answer
  // A table read takes a cycle to the scheduler, a cycle there and a cycle
  // back, so it is acknowledged three cycles later than other reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_wait <= '0;
    end else begin
      shaper_wait <= {shaper_wait[0], |shaper_read};
    end
  end

  assign shaper_value = shaper_rdata[0] | shaper_rdata[1] | shaper_rdata[2] | shaper_rdata[3];

  // Answer the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req && !shaper_request) || shaper_wait[1];
      if (shaper_wait[1]) begin
        reg_rdata <= {16'd0, shaper_value};
      end else if (read_strobe) begin
        reg_rdata <= read_value;
      end
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_enable <= 1'b1;
      irq_enable <= IRQ_ENABLE_RESET;
      scrub_interval <= SCRUB_INTERVAL_RESET;
      default_class <= 3'd7;
      untagged_dir <= '0;
      miss_dir <= '0;
      inj_side <= 1'b0;
      inj_double <= 1'b0;
      inj_bit_a <= '0;
      inj_bit_b <= '0;
    end else if (write_strobe) begin
      case (word)
        WORD_CTRL: scrub_enable <= reg_wdata[0];
        WORD_IRQ_ENABLE: irq_enable <= reg_wdata[3:0];
        WORD_SCRUB_INTERVAL: scrub_interval <= reg_wdata[15:0];
        WORD_CLS_DEFAULT: begin
          default_class <= reg_wdata[2:0];
          untagged_dir <= reg_wdata[5:4];
          miss_dir <= reg_wdata[9:8];
        end
        WORD_INJ_CTRL: begin
          inj_side <= reg_wdata[8];
          inj_double <= reg_wdata[9];
          inj_bit_a <= reg_wdata[22:16];
          inj_bit_b <= reg_wdata[30:24];
        end
        default: begin
        end
      endcase
    end
  end

  // Write the class limits
  assign qlimit_write = write_strobe && qlimit_hit && class_valid;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        qlimit[c] <= QLIMIT_RESET;
      end else if (qlimit_write && array_index == c) begin
        qlimit[c] <= reg_wdata[CELL_W:0];
      end
    end
  end

  // Arm error injection
  // A write replaces the armed set, so writing zero disarms every bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_arm <= '0;
    end else if (write_strobe && word == WORD_INJ_CTRL) begin
      inj_arm <= reg_wdata[7:0];
    end else begin
      inj_arm <= inj_arm & ~inj_taken;
    end
  end

  // Build the injection mask
  for (genvar i = 0; i < 80; i++) begin : g_inj_mask
    assign inj_mask[i] = inj_bit_a == 7'(i) || (inj_double && inj_bit_b == 7'(i));
  end

  // Register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_packet_seen <= '0;
      tx_packet_seen <= '0;
      drop_full_seen <= '0;
      drop_limit_seen <= '0;
      drop_seq_seen <= '0;
      drop_error_seen <= '0;
      drop_sop_seen <= '0;
      drop_length_seen <= '0;
      link_lost_seen <= '0;
      block_lost_seen <= 1'b0;
      scrub_word_seen <= 1'b0;
      scrub_sbe_seen <= 1'b0;
      scrub_dbe_seen <= 1'b0;
      read_sbe_seen <= '0;
      read_dbe_seen <= '0;
    end else begin
      rx_packet_seen <= ev_rx_packet & {NUM_DIRS{init_done}};
      tx_packet_seen <= ev_tx_packet & {NUM_DIRS{init_done}};
      drop_full_seen <= ev_drop_full & {NUM_DIRS{init_done}};
      drop_limit_seen <= ev_drop_limit & {NUM_DIRS{init_done}};
      drop_seq_seen <= ev_drop_seq & {NUM_DIRS{init_done}};
      drop_error_seen <= ev_drop_error & {NUM_DIRS{init_done}};
      drop_sop_seen <= ev_drop_sop & {NUM_DIRS{init_done}};
      drop_length_seen <= ev_drop_length & {NUM_DIRS{init_done}};
      link_lost_seen <= {ev_packet_link_lost, ev_cell_link_lost} & {NUM_DIRS + 1{init_done}};
      block_lost_seen <= ev_block_lost && init_done;
      scrub_word_seen <= ev_scrub_word && init_done;
      scrub_sbe_seen <= ev_scrub_sbe && init_done;
      scrub_dbe_seen <= ev_scrub_dbe && init_done;
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_sbe_seen[b] <= rsp[b].valid && rsp[b].tag != TAG_SCRUB && rsp[b].sbe && init_done;
        read_dbe_seen[b] <= rsp[b].valid && rsp[b].tag != TAG_SCRUB && rsp[b].dbe && init_done;
      end
    end
  end

  // Sum the events of each counter
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      increment[d] = {3'd0, rx_packet_seen[d]};
      increment[NUM_DIRS + d] = {3'd0, tx_packet_seen[d]};
    end
    increment[COUNTER_DROP_FULL] = count_ones(8'(drop_full_seen));
    increment[COUNTER_DROP_LIMIT] = count_ones(8'(drop_limit_seen));
    increment[COUNTER_DROP_SEQ] = count_ones(8'(drop_seq_seen));
    increment[COUNTER_DROP_ERROR] = count_ones(8'(drop_error_seen));
    increment[COUNTER_DROP_SOP] = count_ones(8'(drop_sop_seen));
    increment[COUNTER_DROP_LENGTH] = count_ones(8'(drop_length_seen));
    increment[COUNTER_ECC_SBE] = count_ones(read_sbe_seen);
    increment[COUNTER_ECC_DBE] = count_ones(read_dbe_seen);
    increment[COUNTER_SCRUB_SBE] = {3'd0, scrub_sbe_seen};
    increment[COUNTER_SCRUB_DBE] = {3'd0, scrub_dbe_seen};
    increment[COUNTER_LINK_LOST] = count_ones(8'(link_lost_seen));
    increment[COUNTER_BLOCK_LOST] = {3'd0, block_lost_seen};
    increment[COUNTER_SCRUB_WORDS] = {3'd0, scrub_word_seen};
  end

  // Count with saturation
  // A write clears the counter, and events of that same cycle still count.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic clear;
    logic [32:0] sum;

    assign clear = write_strobe && counter_hit && counter_index == 5'(i);
    assign sum = {1'b0, counter[i]} + {29'd0, increment[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= {28'd0, increment[i]};
      end else if (sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // Collect interrupt causes
  assign irq_set[0] = |read_sbe_seen || scrub_sbe_seen;
  assign irq_set[1] = |read_dbe_seen || scrub_dbe_seen;
  assign irq_set[2] = |link_lost_seen;
  assign irq_set[3] = block_lost_seen;

  // Set and clear the interrupt status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_strobe && word == WORD_IRQ_STATUS) begin
        irq_status <= (irq_status & ~reg_wdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Start a diagnostic access
  // A start while busy is ignored, and a start with both bits set reads.
  assign diag_busy = diag_state != DIAG_IDLE;
  assign diag_start = write_strobe && word == WORD_DIAG_CTRL && !diag_busy && reg_wdata[1:0] != 2'd0;
  assign diag_rsp = rsp[diag_bank];

  // Hold the diagnostic address and data
  // Writes are ignored while an access is busy, so the request stays stable
  // until the bank grants it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_cell <= '0;
      diag_bank <= '0;
      diag_data <= '0;
      diag_meta <= '0;
      diag_check <= '0;
      diag_sbe <= 1'b0;
      diag_dbe <= 1'b0;
    end else if (diag_state == DIAG_RESPONSE) begin
      if (diag_rsp.valid && diag_rsp.tag == TAG_AHB) begin
        diag_data <= diag_rsp.data;
        diag_meta <= diag_rsp.meta;
        diag_check <= diag_rsp.check;
        diag_sbe <= diag_rsp.sbe;
        diag_dbe <= diag_rsp.dbe;
      end
    end else if (write_strobe && !diag_busy) begin
      case (word)
        WORD_DIAG_ADDR: begin
          diag_cell <= reg_wdata[CELL_W-1:0];
          diag_bank <= reg_wdata[14:12];
        end
        WORD_DIAG_DATA_LO: diag_data[31:0] <= reg_wdata;
        WORD_DIAG_DATA_HI: diag_data[63:32] <= reg_wdata;
        WORD_DIAG_META: diag_meta <= reg_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // Run the diagnostic access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_state <= DIAG_IDLE;
      diag_write <= 1'b0;
      diag_valid <= '0;
    end else begin
      case (diag_state)
        DIAG_IDLE: begin
          if (diag_start) begin
            diag_write <= !reg_wdata[0];
            if (init_done) begin
              diag_valid[diag_bank] <= 1'b1;
              diag_state <= DIAG_REQUEST;
            end else begin
              diag_state <= DIAG_WAIT_INIT;
            end
          end
        end
        DIAG_WAIT_INIT: begin
          if (init_done) begin
            diag_valid[diag_bank] <= 1'b1;
            diag_state <= DIAG_REQUEST;
          end
        end
        DIAG_REQUEST: begin
          if (|(diag_gnt & diag_valid)) begin
            diag_valid <= '0;
            if (diag_write) begin
              diag_state <= DIAG_IDLE;
            end else begin
              diag_state <= DIAG_RESPONSE;
            end
          end
        end
        default: begin
          if (diag_rsp.valid && diag_rsp.tag == TAG_AHB) begin
            diag_state <= DIAG_IDLE;
          end
        end
      endcase
    end
  end

  // Present the diagnostic request
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_diag_req
    assign diag_req[b].valid = diag_valid[b];
    assign diag_req[b].op = diag_write ? OP_WRITE : OP_READ;
    assign diag_req[b].addr = diag_cell;
    assign diag_req[b].data = diag_data;
    assign diag_req[b].meta = diag_meta;
    assign diag_req[b].old_meta = '0;
    assign diag_req[b].old_check = '0;
  end

endmodule
