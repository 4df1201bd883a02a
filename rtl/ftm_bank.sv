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

  // Decode owner one cycle ahead
  // The frame counter steps every cycle, so the owner for the next cycle is
  // registered here. The one-hot copy drives the request multiplexer and the
  // binary copy only forms the tag.
  logic [2:0] owner;
  logic [NUM_PORTS-1:0] owner_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 3'(BANK);
      owner_onehot <= NUM_PORTS'(1) << BANK;
    end else begin
      owner <= 3'(BANK) - frame - 3'd1;
      owner_onehot <= NUM_PORTS'(1) << (3'(BANK) - frame - 3'd1);
    end
  end

  // Pick the owner's request
  bank_req_t owner_req;

  always_comb begin
    owner_req = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      owner_req = owner_req | (port_req[p] & {$bits(bank_req_t){owner_onehot[p]}});
    end
  end

  // Grant by priority
  logic init_gnt;
  logic owner_gnt;

  assign init_gnt = init_req.valid;
  assign owner_gnt = !init_req.valid && owner_req.valid;
  assign qm_gnt = !init_req.valid && !owner_req.valid && qm_req.valid;
  assign ahb_gnt = !init_req.valid && !owner_req.valid && !qm_req.valid && ahb_req.valid;
  assign scrub_gnt = !init_req.valid && !owner_req.valid && !qm_req.valid && !ahb_req.valid && scrub_req.valid;

  // Multiplex the granted request
  // The grants are exclusive, so an AND-OR keeps the wide multiplexer flat.
  localparam int REQ_W = $bits(bank_req_t);

  bank_req_t selected;
  logic [3:0] selected_tag;

  assign selected = ({REQ_W{init_gnt}} & init_req)
                  | ({REQ_W{owner_gnt}} & owner_req)
                  | ({REQ_W{qm_gnt}} & qm_req)
                  | ({REQ_W{ahb_gnt}} & ahb_req)
                  | ({REQ_W{scrub_gnt}} & scrub_req);

  always_comb begin
    if (init_gnt) begin
      selected_tag = TAG_INIT;
    end else if (owner_gnt) begin
      selected_tag = {1'b0, owner};
    end else if (qm_gnt) begin
      selected_tag = TAG_QM;
    end else if (ahb_gnt) begin
      selected_tag = TAG_AHB;
    end else begin
      selected_tag = TAG_SCRUB;
    end
  end

  // Decode the operation
  logic is_read;
  logic is_write;
  logic is_side;

  assign is_read = selected.valid && selected.op == OP_READ;
  assign is_write = selected.valid && selected.op == OP_WRITE;
  assign is_side = selected.valid && selected.op == OP_SIDE;

  // Encode check bits
  logic [7:0] full_check;
  logic [7:0] side_check;

  // A side write changes only the meta byte, so by linearity the new check
  // byte is the old one plus the check bits of the meta difference.
  assign full_check = hsiao_check(selected.data, selected.meta);
  assign side_check = selected.old_check ^ hsiao_check(64'd0, selected.old_meta ^ selected.meta);

  // Choose the error injection
  logic inj_whole_kind;
  logic inj_side_kind;
  logic inj_take;
  logic inj_used;

  assign inj_whole_kind = is_write && (owner_gnt || ahb_gnt);
  assign inj_side_kind = is_side;
  assign inj_take = inj_arm && !inj_used && (inj_side ? inj_side_kind : inj_whole_kind);

  // Form the codeword
  logic [79:0] codeword;

  always_comb begin
    codeword = {is_side ? side_check : full_check, selected.meta, selected.data};
    if (inj_take) begin
      codeword = codeword ^ inj_mask;
    end
  end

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
  logic scrub_write;
  logic cancel;
  logic commit_write;

  assign scrub_read = scrub_gnt && scrub_req.op == OP_READ;
  assign scrub_write = scrub_gnt && scrub_req.op == OP_WRITE;
  assign cancel = scrub_write && (scrub_dirty || scrub_req.addr != scrub_addr);
  assign commit_write = is_write && !cancel;

  // Track writes behind the scrub read
  // The flag starts set, so a write-back that follows no scrub read is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr <= '0;
      scrub_dirty <= 1'b1;
    end else if (scrub_read) begin
      scrub_addr <= scrub_req.addr;
      scrub_dirty <= 1'b0;
    end else if ((is_write || is_side) && !scrub_gnt && selected.addr == scrub_addr) begin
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
      if (selected.valid) begin
        issue_addr <= selected.addr;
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
        data_wdata <= codeword[63:0];
      end
      if (is_write || is_side) begin
        side_wdata <= codeword[79:64];
      end
    end
  end

  // Report writes
  // The echoed check byte is the one written, injected error included, so a
  // later side write carries the error forward as a real upset would.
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
