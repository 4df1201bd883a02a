// Buffer bank

module ftm_bank
  import ftm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic [2:0] frame,
  input  bank_req_t [NUM_PORTS-1:0] port_req,
  input  bank_req_t init_req,
  input  bank_req_t qm_req,
  output logic qm_gnt,
  input  bank_req_t ahb_req,
  output logic ahb_gnt,
  input  bank_req_t scrub_req,
  output logic scrub_gnt,
  input  logic inj_arm,
  input  logic inj_side,
  input  logic [79:0] inj_mask,
  output logic inj_taken,
  output bank_echo_t echo,
  output bank_rsp_t rsp
);

  // Form the codeword of a request
  // A side write changes only the meta byte, so by linearity the new check
  // byte is the old one plus the check bits of the meta difference. Both
  // kinds share the check bits of the new meta byte.
  function automatic logic [79:0] codeword(input bank_req_t request);
    logic [7:0] base;
    if (request.op == OP_SIDE) begin
      base = request.old_check ^ hsiao_check(64'd0, request.old_meta);
    end else begin
      base = hsiao_check(request.data, 8'd0);
    end
    return {base ^ hsiao_check(64'd0, request.meta), request.meta, request.data};
  endfunction

  // Decode owner one cycle ahead
  // The frame counter steps every cycle, so the owner for the next cycle is
  // registered here. The binary copy only forms the tag.
  logic [2:0] owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 3'(BANK);
    end else begin
      owner <= 3'(BANK) - frame - 3'd1;
    end
  end

  // Copy the one-hot owner per field group
  // Copy 0 drives the control and meta fields, copies 1 to 4 one 16-bit lane
  // of data each, so that no register drives the whole multiplexer. The block
  // is kept because synthesis would otherwise merge the identical registers.
  localparam int COPIES = 5;

  logic [NUM_PORTS-1:0] owner_onehot [COPIES];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        owner_onehot[c] <= NUM_PORTS'(1) << BANK;
      end
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        owner_onehot[c] <= NUM_PORTS'(1) << (3'(BANK) - frame - 3'd1);
      end
    end
  end

  // Pick the owner's request
  // The select widths follow the field order of bank_req_t (valid, op and
  // address, the data from bit 63 down, then the three meta bytes).
  localparam int REQ_W = $bits(bank_req_t);

  bank_req_t owner_req;
  logic [REQ_W-1:0] owner_select;

  always_comb begin
    owner_req = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      owner_select = {{13{owner_onehot[0][p]}},
                      {16{owner_onehot[4][p]}},
                      {16{owner_onehot[3][p]}},
                      {16{owner_onehot[2][p]}},
                      {16{owner_onehot[1][p]}},
                      {24{owner_onehot[0][p]}}};
      owner_req = owner_req | (port_req[p] & owner_select);
    end
  end

  // Pick the fallback request by priority
  logic init_pick;
  logic qm_pick;
  logic ahb_pick;
  logic scrub_pick;
  bank_req_t fallback_req;
  logic [3:0] fallback_tag;

  assign init_pick = init_req.valid;
  assign qm_pick = !init_req.valid && qm_req.valid;
  assign ahb_pick = !init_req.valid && !qm_req.valid && ahb_req.valid;
  assign scrub_pick = !init_req.valid && !qm_req.valid && !ahb_req.valid && scrub_req.valid;

  assign fallback_req = ({REQ_W{init_pick}} & init_req)
                      | ({REQ_W{qm_pick}} & qm_req)
                      | ({REQ_W{ahb_pick}} & ahb_req)
                      | ({REQ_W{scrub_pick}} & scrub_req);

  always_comb begin
    if (init_pick) begin
      fallback_tag = TAG_INIT;
    end else if (qm_pick) begin
      fallback_tag = TAG_QM;
    end else if (ahb_pick) begin
      fallback_tag = TAG_AHB;
    end else begin
      fallback_tag = TAG_SCRUB;
    end
  end

  // Decode both operations
  logic owner_read;
  logic owner_write;
  logic owner_side;
  logic fallback_read;
  logic fallback_write;
  logic fallback_side;

  assign owner_read = owner_req.op == OP_READ;
  assign owner_write = owner_req.op == OP_WRITE;
  assign owner_side = owner_req.op == OP_SIDE;
  assign fallback_read = fallback_req.valid && fallback_req.op == OP_READ;
  assign fallback_write = fallback_req.valid && fallback_req.op == OP_WRITE;
  assign fallback_side = fallback_req.valid && fallback_req.op == OP_SIDE;

  // Choose the error injection of each candidate
  // Only writes from a lane port or AHB take a whole-word injection.
  logic inj_ready;
  logic owner_take;
  logic fallback_take;
  logic inj_used;

  assign inj_ready = inj_arm && !inj_used;
  assign owner_take = inj_ready && (inj_side ? owner_side : owner_write);
  assign fallback_take = inj_ready && (inj_side ? fallback_side : fallback_write && ahb_pick);

  // Encode both candidates
  logic [79:0] owner_word;
  logic [79:0] fallback_word;

  assign owner_word = codeword(owner_req) ^ (inj_mask & {80{owner_take}});
  assign fallback_word = codeword(fallback_req) ^ (inj_mask & {80{fallback_take}});

  // Grant the owner last
  // The owner's valid crosses the die from its lane, so it only chooses
  // between the two finished candidates.
  logic owner_gnt;
  logic is_read;
  logic is_write;
  logic is_side;
  logic inj_take;
  logic [79:0] selected_word;
  logic selected_valid;
  logic [CELL_W-1:0] selected_addr;
  logic [3:0] selected_tag;

  assign owner_gnt = owner_req.valid && !init_req.valid;
  assign qm_gnt = qm_pick && !owner_req.valid;
  assign ahb_gnt = ahb_pick && !owner_req.valid;
  assign scrub_gnt = scrub_pick && !owner_req.valid;

  assign is_read = owner_gnt ? owner_read : fallback_read;
  assign is_write = owner_gnt ? owner_write : fallback_write;
  assign is_side = owner_gnt ? owner_side : fallback_side;
  assign inj_take = owner_gnt ? owner_take : fallback_take;
  assign selected_word = owner_gnt ? owner_word : fallback_word;
  assign selected_valid = owner_gnt || fallback_req.valid;
  assign selected_addr = owner_gnt ? owner_req.addr : fallback_req.addr;
  assign selected_tag = owner_gnt ? {1'b0, owner} : fallback_tag;

  // Hold off injection until the arm drops
  // The arm is a level from the register block, so one arming must not
  // reach a second write in the cycles before it is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_used <= 1'b0;
      inj_taken <= 1'b0;
    end else begin
      inj_used <= inj_arm && (inj_used || inj_take);
      inj_taken <= inj_take;
    end
  end

  // Check scrub write-back
  logic [CELL_W-1:0] scrub_addr;
  logic scrub_dirty;
  logic scrub_read;
  logic fallback_cancel;
  logic cancel;
  logic commit_write;

  assign scrub_read = scrub_gnt && scrub_req.op == OP_READ;
  assign fallback_cancel = scrub_pick && scrub_req.op == OP_WRITE && (scrub_dirty || scrub_req.addr != scrub_addr);
  assign cancel = fallback_cancel && !owner_req.valid;
  assign commit_write = owner_gnt ? owner_write : fallback_write && !fallback_cancel;

  // Find writes behind the scrub read
  logic owner_hit;
  logic fallback_hit;
  logic dirty_hit;

  assign owner_hit = (owner_write || owner_side) && owner_req.addr == scrub_addr;
  assign fallback_hit = (fallback_write || fallback_side) && !scrub_pick && fallback_req.addr == scrub_addr;
  assign dirty_hit = owner_gnt ? owner_hit : fallback_hit;

  // Track writes behind the scrub read
  // The flag starts set, so a write-back that follows no scrub read is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr <= '0;
      scrub_dirty <= 1'b1;
    end else if (scrub_read) begin
      scrub_addr <= scrub_req.addr;
      scrub_dirty <= 1'b0;
    end else if (dirty_hit) begin
      scrub_dirty <= 1'b1;
    end
  end

  // Register the SRAM controls
  logic data_enable;
  logic data_write;
  logic side_enable;
  logic side_write;
  logic [CELL_W-1:0] issue_addr;
  logic issue_read;
  logic issue_write;
  logic issue_side;
  logic issue_cancel;
  logic [3:0] issue_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_enable <= 1'b0;
      data_write <= 1'b0;
      side_enable <= 1'b0;
      side_write <= 1'b0;
      issue_addr <= '0;
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      issue_side <= 1'b0;
      issue_cancel <= 1'b0;
      issue_tag <= '0;
    end else begin
      data_enable <= is_read || commit_write;
      data_write <= commit_write;
      side_enable <= is_read || commit_write || is_side;
      side_write <= commit_write || is_side;
      issue_read <= is_read;
      issue_write <= is_write || is_side;
      issue_side <= is_side;
      issue_cancel <= cancel;
      if (selected_valid) begin
        issue_addr <= selected_addr;
        issue_tag <= selected_tag;
      end
    end
  end

  // Register the write data
  logic [63:0] data_wdata;
  logic [15:0] side_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_wdata <= '0;
      side_wdata <= '0;
    end else begin
      if (is_write) begin
        data_wdata <= selected_word[63:0];
      end
      if (is_write || is_side) begin
        side_wdata <= selected_word[79:64];
      end
    end
  end

  // Report writes
  // The echoed check byte is the one written, injected error included, so a
  // later side write keeps an injected check-bit error. An upset after the
  // write is not in the echo, and the side write overwrites it.
  assign echo.valid = issue_write;
  assign echo.tag = issue_tag;
  assign echo.addr = issue_addr;
  assign echo.side = issue_side;
  assign echo.cancelled = issue_cancel;
  assign echo.check = side_wdata[15:8];

  // Access the SRAMs
  // Scan mode keeps both macros disabled, whatever the issue registers hold.
  logic [63:0] data_rdata;
  logic [15:0] side_rdata;

  ftm_sram_1024x64 u_data (
    .clk(clk),
    .enable(data_enable && !scan_mode),
    .write(data_write),
    .addr(issue_addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

  ftm_sram_1024x16 u_side (
    .clk(clk),
    .enable(side_enable && !scan_mode),
    .write(side_write),
    .addr(issue_addr),
    .wdata(side_wdata),
    .rdata(side_rdata)
  );

  // Follow the read through the access
  logic access_read;
  logic [3:0] access_tag;
  logic [CELL_W-1:0] access_addr;
  logic capture_read;
  logic [3:0] capture_tag;
  logic [CELL_W-1:0] capture_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_tag <= '0;
      access_addr <= '0;
      capture_read <= 1'b0;
      capture_tag <= '0;
      capture_addr <= '0;
    end else begin
      access_read <= issue_read;
      access_tag <= issue_tag;
      access_addr <= issue_addr;
      capture_read <= access_read;
      capture_tag <= access_tag;
      capture_addr <= access_addr;
    end
  end

  // Capture the raw word
  // The capture register loads every cycle and has no reset, so nothing but
  // the scan bypass sits between the SRAM outputs and its inputs.
  logic [79:0] capture_word;

  always_ff @(posedge clk) begin
    if (scan_mode) begin
      capture_word <= {side_wdata, data_wdata};
    end else begin
      capture_word <= {side_rdata, data_rdata};
    end
  end

  // Correct the word
  logic [63:0] fixed_data;
  logic [7:0] fixed_meta;
  logic [7:0] fixed_check;
  logic fixed_sbe;
  logic fixed_dbe;

  ftm_hsiao_decoder u_decoder (
    .data(capture_word[63:0]),
    .meta(capture_word[71:64]),
    .check(capture_word[79:72]),
    .data_fixed(fixed_data),
    .meta_fixed(fixed_meta),
    .check_fixed(fixed_check),
    .sbe(fixed_sbe),
    .dbe(fixed_dbe)
  );

  // Register the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp <= '0;
    end else begin
      rsp.valid <= capture_read;
      if (capture_read) begin
        rsp.tag <= capture_tag;
        rsp.addr <= capture_addr;
        rsp.data <= fixed_data;
        rsp.meta <= fixed_meta;
        rsp.check <= fixed_check;
        rsp.sbe <= fixed_sbe;
        rsp.dbe <= fixed_dbe;
      end
    end
  end

endmodule
