// Freesia-TM shared definitions

package ftm_pkg;

  // Sizes
  localparam int NUM_DIRS = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_PORTS = 8;
  localparam int NUM_CELLS = 1024;
  localparam int CELL_W = 10;
  localparam int LEN_W = 11;
  localparam int CELLS_W = 6;
  localparam int MIN_LEN = 64;
  localparam int MAX_LEN = 2000;
  localparam int CACHE_DEPTH = 16;
  localparam int BLOCK_CELLS = 6;
  localparam int NUM_BLOCKS = (NUM_CELLS - CACHE_DEPTH) / BLOCK_CELLS;

  // Requester tags on bank responses and echoes
  localparam logic [3:0] TAG_QM = 4'd8;
  localparam logic [3:0] TAG_AHB = 4'd9;
  localparam logic [3:0] TAG_SCRUB = 4'd10;
  localparam logic [3:0] TAG_INIT = 4'd11;

  // Bank operations
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_SIDE = 2'd3;

  // Free-list block copies live in these banks of the carrier cell
  localparam int BLOCK_BANK_A = 4;
  localparam int BLOCK_BANK_B = 5;

  // Bank request, as presented to the select stage
  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [CELL_W-1:0] addr;
    logic [63:0] data;
    logic [7:0] meta;
    logic [7:0] old_meta;
    logic [7:0] old_check;
  } bank_req_t;

  // Write seen at the issue stage, one cycle after select
  typedef struct packed {
    logic valid;
    logic [3:0] tag;
    logic [CELL_W-1:0] addr;
    logic side;
    logic cancelled;
    logic [7:0] check;
  } bank_echo_t;

  // Corrected read word, four cycles after select
  typedef struct packed {
    logic valid;
    logic [3:0] tag;
    logic [CELL_W-1:0] addr;
    logic [63:0] data;
    logic [7:0] meta;
    logic [7:0] check;
    logic sbe;
    logic dbe;
  } bank_rsp_t;

  // Enqueue request from a receive lane
  typedef struct packed {
    logic [1:0] dir;
    logic [2:0] cls;
    logic [CELL_W-1:0] first;
    logic [LEN_W-1:0] len;
    logic [CELLS_W-1:0] cells;
    logic [1:0] next_cell_hi;
    logic [47:0] check;
  } enq_t;

  // Descriptor placement in the meta bytes of a cell
  //   next-cell link copy A: bank 0 [7:0] and bank 2 [1:0]
  //   next-cell link copy B: bank 1 [7:0] and bank 7 [1:0]
  //   next-packet copy A (cell_id, length): banks 2 [7:2], 3, 4 [6:0]
  //   next-packet copy B (cell_id, length): banks 5, 6, 7 [6:2]
  localparam int NP_FIRST_BANK = 2;

  function automatic logic [63:0] next_cell_meta(input logic [CELL_W-1:0] cell_id);
    logic [63:0] meta;
    meta = '0;
    meta[7:0] = cell_id[7:0];
    meta[15:8] = cell_id[7:0];
    meta[17:16] = cell_id[9:8];
    meta[57:56] = cell_id[9:8];
    return meta;
  endfunction

  function automatic logic [63:0] next_packet_meta(input logic [CELL_W-1:0] cell_id, input logic [LEN_W-1:0] len);
    logic [63:0] meta;
    meta = '0;
    meta[23:18] = cell_id[5:0];
    meta[27:24] = cell_id[9:6];
    meta[31:28] = len[3:0];
    meta[38:32] = len[10:4];
    meta[47:40] = cell_id[7:0];
    meta[49:48] = cell_id[9:8];
    meta[55:50] = len[5:0];
    meta[62:58] = len[10:6];
    return meta;
  endfunction

  function automatic logic [CELL_W-1:0] next_cell_a(input logic [63:0] meta);
    return {meta[17:16], meta[7:0]};
  endfunction

  function automatic logic [CELL_W-1:0] next_cell_b(input logic [63:0] meta);
    return {meta[57:56], meta[15:8]};
  endfunction

  function automatic logic [CELL_W-1:0] next_packet_cell_a(input logic [63:0] meta);
    return {meta[27:24], meta[23:18]};
  endfunction

  function automatic logic [LEN_W-1:0] next_packet_len_a(input logic [63:0] meta);
    return {meta[38:32], meta[31:28]};
  endfunction

  function automatic logic [CELL_W-1:0] next_packet_cell_b(input logic [63:0] meta);
    return {meta[49:48], meta[47:40]};
  endfunction

  function automatic logic [LEN_W-1:0] next_packet_len_b(input logic [63:0] meta);
    return {meta[62:58], meta[55:50]};
  endfunction

  // Free-list block word: link to the next carrier and five listed cells
  function automatic logic [63:0] block_word(input logic [CELL_W-1:0] link, input logic [5*CELL_W-1:0] cells);
    return {4'd0, cells, link};
  endfunction

  // Hsiao (80,72) check matrix, one byte a column: the 56 weight-3 columns, then 16 of weight 5
  localparam logic [72*8-1:0] HSIAO_H = 576'h67e35e5d7c5b574f_c73e3d3bf8372f1f_e0d0c8c4c2c1b0a8_a4a2a1989492918c_8a89868583706864_6261585452514c4a_4946454338343231_2c2a292625231c1a_191615130e0d0b07;

  // Check bits over data and meta
  function automatic logic [7:0] hsiao_check(input logic [63:0] data, input logic [7:0] meta);
    logic [71:0] word;
    logic [7:0] check;
    word = {meta, data};
    check = '0;
    for (int i = 0; i < 72; i++) begin
      check = check ^ (HSIAO_H[i*8 +: 8] & {8{word[i]}});
    end
    return check;
  endfunction

endpackage
