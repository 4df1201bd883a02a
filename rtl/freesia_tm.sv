// Freesia-TM packet aggregation engine

module freesia_tm
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rx0_valid,
  output logic rx0_ready,
  input  logic [31:0] rx0_data,
  input  logic rx0_first,
  input  logic rx0_last,
  input  logic rx0_sop,
  input  logic rx0_eop,
  input  logic [1:0] rx0_bytes,
  input  logic [3:0] rx0_seq,
  input  logic rx0_error,
  input  logic rx1_valid,
  output logic rx1_ready,
  input  logic [31:0] rx1_data,
  input  logic rx1_first,
  input  logic rx1_last,
  input  logic rx1_sop,
  input  logic rx1_eop,
  input  logic [1:0] rx1_bytes,
  input  logic [3:0] rx1_seq,
  input  logic rx1_error,
  input  logic rx2_valid,
  output logic rx2_ready,
  input  logic [31:0] rx2_data,
  input  logic rx2_first,
  input  logic rx2_last,
  input  logic rx2_sop,
  input  logic rx2_eop,
  input  logic [1:0] rx2_bytes,
  input  logic [3:0] rx2_seq,
  input  logic rx2_error,
  input  logic rx3_valid,
  output logic rx3_ready,
  input  logic [31:0] rx3_data,
  input  logic rx3_first,
  input  logic rx3_last,
  input  logic rx3_sop,
  input  logic rx3_eop,
  input  logic [1:0] rx3_bytes,
  input  logic [3:0] rx3_seq,
  input  logic rx3_error,
  output logic tx0_valid,
  input  logic tx0_ready,
  output logic [31:0] tx0_data,
  output logic tx0_sop,
  output logic tx0_eop,
  output logic [1:0] tx0_bytes,
  output logic tx0_error,
  output logic tx1_valid,
  input  logic tx1_ready,
  output logic [31:0] tx1_data,
  output logic tx1_sop,
  output logic tx1_eop,
  output logic [1:0] tx1_bytes,
  output logic tx1_error,
  output logic tx2_valid,
  input  logic tx2_ready,
  output logic [31:0] tx2_data,
  output logic tx2_sop,
  output logic tx2_eop,
  output logic [1:0] tx2_bytes,
  output logic tx2_error,
  output logic tx3_valid,
  input  logic tx3_ready,
  output logic [31:0] tx3_data,
  output logic tx3_sop,
  output logic tx3_eop,
  output logic [1:0] tx3_bytes,
  output logic tx3_error,
  input  logic [2:0] mod0_profile,
  input  logic mod0_change,
  input  logic [2:0] mod1_profile,
  input  logic mod1_change,
  input  logic [2:0] mod2_profile,
  input  logic mod2_change,
  input  logic [2:0] mod3_profile,
  input  logic mod3_change,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic irq,
  input  logic test_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic core_root;
  logic fabric_root;
  logic [3:0] core_gclk;
  logic [3:0] fabric_gclk;
  logic core_rst_n;
  logic fabric_rst_n;

  ftm_test_ctrl u_test_ctrl (
    .clk(clk),
    .hclk(hclk),
    .test_clk(test_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .chain_tail(scan_in),
    .scan_out(scan_out),
    .core_root(core_root),
    .fabric_root(fabric_root),
    .core_gclk(core_gclk),
    .fabric_gclk(fabric_gclk)
  );

  ftm_reset_sync u_core_reset (
    .clk(core_root),
    .scan_mode(scan_mode),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  ftm_reset_sync u_fabric_reset (
    .clk(fabric_root),
    .scan_mode(scan_mode),
    .rst_in_n(hresetn),
    .rst_out_n(fabric_rst_n)
  );

  // Lane ports gathered by direction
  logic [NUM_DIRS-1:0] rx_valid;
  logic [NUM_DIRS-1:0] rx_ready;
  logic [NUM_DIRS-1:0][31:0] rx_data;
  logic [NUM_DIRS-1:0] rx_first;
  logic [NUM_DIRS-1:0] rx_last;
  logic [NUM_DIRS-1:0] rx_sop;
  logic [NUM_DIRS-1:0] rx_eop;
  logic [NUM_DIRS-1:0][1:0] rx_bytes;
  logic [NUM_DIRS-1:0][3:0] rx_seq;
  logic [NUM_DIRS-1:0] rx_error;
  logic [NUM_DIRS-1:0] tx_valid;
  logic [NUM_DIRS-1:0] tx_ready;
  logic [NUM_DIRS-1:0][31:0] tx_data;
  logic [NUM_DIRS-1:0] tx_sop;
  logic [NUM_DIRS-1:0] tx_eop;
  logic [NUM_DIRS-1:0][1:0] tx_bytes;
  logic [NUM_DIRS-1:0] tx_error;
  logic [NUM_DIRS-1:0][2:0] mod_profile;
  logic [NUM_DIRS-1:0] mod_change;

  assign rx_valid[0] = rx0_valid;
  assign rx_valid[1] = rx1_valid;
  assign rx_valid[2] = rx2_valid;
  assign rx_valid[3] = rx3_valid;
  assign rx0_ready = rx_ready[0];
  assign rx1_ready = rx_ready[1];
  assign rx2_ready = rx_ready[2];
  assign rx3_ready = rx_ready[3];
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_first[0] = rx0_first;
  assign rx_first[1] = rx1_first;
  assign rx_first[2] = rx2_first;
  assign rx_first[3] = rx3_first;
  assign rx_last[0] = rx0_last;
  assign rx_last[1] = rx1_last;
  assign rx_last[2] = rx2_last;
  assign rx_last[3] = rx3_last;
  assign rx_sop[0] = rx0_sop;
  assign rx_sop[1] = rx1_sop;
  assign rx_sop[2] = rx2_sop;
  assign rx_sop[3] = rx3_sop;
  assign rx_eop[0] = rx0_eop;
  assign rx_eop[1] = rx1_eop;
  assign rx_eop[2] = rx2_eop;
  assign rx_eop[3] = rx3_eop;
  assign rx_bytes[0] = rx0_bytes;
  assign rx_bytes[1] = rx1_bytes;
  assign rx_bytes[2] = rx2_bytes;
  assign rx_bytes[3] = rx3_bytes;
  assign rx_seq[0] = rx0_seq;
  assign rx_seq[1] = rx1_seq;
  assign rx_seq[2] = rx2_seq;
  assign rx_seq[3] = rx3_seq;
  assign rx_error[0] = rx0_error;
  assign rx_error[1] = rx1_error;
  assign rx_error[2] = rx2_error;
  assign rx_error[3] = rx3_error;
  assign tx0_valid = tx_valid[0];
  assign tx1_valid = tx_valid[1];
  assign tx2_valid = tx_valid[2];
  assign tx3_valid = tx_valid[3];
  assign tx_ready[0] = tx0_ready;
  assign tx_ready[1] = tx1_ready;
  assign tx_ready[2] = tx2_ready;
  assign tx_ready[3] = tx3_ready;
  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx0_sop = tx_sop[0];
  assign tx1_sop = tx_sop[1];
  assign tx2_sop = tx_sop[2];
  assign tx3_sop = tx_sop[3];
  assign tx0_eop = tx_eop[0];
  assign tx1_eop = tx_eop[1];
  assign tx2_eop = tx_eop[2];
  assign tx3_eop = tx_eop[3];
  assign tx0_bytes = tx_bytes[0];
  assign tx1_bytes = tx_bytes[1];
  assign tx2_bytes = tx_bytes[2];
  assign tx3_bytes = tx_bytes[3];
  assign tx0_error = tx_error[0];
  assign tx1_error = tx_error[1];
  assign tx2_error = tx_error[2];
  assign tx3_error = tx_error[3];
  assign mod_profile[0] = mod0_profile;
  assign mod_profile[1] = mod1_profile;
  assign mod_profile[2] = mod2_profile;
  assign mod_profile[3] = mod3_profile;
  assign mod_change[0] = mod0_change;
  assign mod_change[1] = mod1_change;
  assign mod_change[2] = mod2_change;
  assign mod_change[3] = mod3_change;

  // Initialisation
  logic init_done;
  bank_req_t [NUM_BANKS-1:0] init_req;

  ftm_init u_init (
    .clk(core_gclk[3]),
    .rst_n(core_rst_n),
    .init_req(init_req),
    .init_done(init_done)
  );

  // Buffer interconnect
  bank_req_t [NUM_PORTS-1:0] port_req;
  bank_req_t [NUM_BANKS-1:0] qm_req;
  logic [NUM_BANKS-1:0] qm_gnt;
  bank_req_t [NUM_BANKS-1:0] diag_req;
  logic [NUM_BANKS-1:0] diag_gnt;
  bank_req_t [NUM_BANKS-1:0] scrub_req;
  logic [NUM_BANKS-1:0] scrub_gnt;
  logic [NUM_BANKS-1:0] inj_arm;
  logic inj_side;
  logic [79:0] inj_mask;
  logic [NUM_BANKS-1:0] inj_taken;
  bank_echo_t [NUM_BANKS-1:0] echo;
  bank_rsp_t [NUM_BANKS-1:0] rsp;

  // Give every bank and lane a frame counter of its own
  // The copies leave reset together and step every cycle, so they always
  // agree, and no single counter has to reach across the die.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [2:0] frame;

    ftm_slot_frame u_slot_frame (
      .clk(core_gclk[b % 4]),
      .rst_n(core_rst_n),
      .frame(frame)
    );

    ftm_bank #(
      .BANK(b)
    ) u_bank (
      .clk(core_gclk[b % 4]),
      .rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .frame(frame),
      .port_req(port_req),
      .init_req(init_req[b]),
      .qm_req(qm_req[b]),
      .qm_gnt(qm_gnt[b]),
      .ahb_req(diag_req[b]),
      .ahb_gnt(diag_gnt[b]),
      .scrub_req(scrub_req[b]),
      .scrub_gnt(scrub_gnt[b]),
      .inj_arm(inj_arm[b]),
      .inj_side(inj_side),
      .inj_mask(inj_mask),
      .inj_taken(inj_taken[b]),
      .echo(echo[b]),
      .rsp(rsp[b])
    );
  end

  // Scrubber
  logic scrub_enable;
  logic [15:0] scrub_interval;
  logic ev_scrub_word;
  logic ev_scrub_sbe;
  logic ev_scrub_dbe;

  ftm_scrubber u_scrubber (
    .clk(core_gclk[2]),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .enable(scrub_enable),
    .interval(scrub_interval),
    .bank_req(scrub_req),
    .bank_gnt(scrub_gnt),
    .rsp(rsp),
    .echo(echo),
    .ev_word(ev_scrub_word),
    .ev_sbe(ev_scrub_sbe),
    .ev_dbe(ev_scrub_dbe)
  );

  // Queue manager
  logic [NUM_DIRS-1:0] alloc_req;
  logic [NUM_DIRS-1:0] alloc_gnt;
  logic [NUM_DIRS-1:0][CELL_W-1:0] alloc_cell;
  logic buffer_empty;
  logic [CELL_W:0] free_count;
  logic [2*NUM_DIRS-1:0] free_valid;
  logic [2*NUM_DIRS-1:0][CELL_W-1:0] free_cell;
  logic [2*NUM_DIRS-1:0] free_ready;
  logic [NUM_DIRS-1:0] enq_valid;
  enq_t [NUM_DIRS-1:0] enq;
  logic [NUM_DIRS-1:0] enq_ready;
  logic [NUM_DIRS-1:0] enq_ok;
  logic [NUM_DIRS-1:0] deq_valid;
  logic [NUM_DIRS-1:0][2:0] deq_class;
  logic [NUM_DIRS-1:0] pkt_valid;
  logic [NUM_DIRS-1:0][CELL_W-1:0] pkt_first;
  logic [NUM_DIRS-1:0][LEN_W-1:0] pkt_len;
  logic [NUM_DIRS-1:0] pkt_ready;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_ready;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_nonempty;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] q_head_len;
  logic [NUM_DIRS-1:0] link_valid;
  logic [NUM_DIRS-1:0][CELL_W-1:0] link_cell;
  logic [NUM_DIRS-1:0][LEN_W-1:0] link_len;
  logic [NUM_DIRS-1:0] link_ok;
  logic [NUM_CLASSES-1:0][CELL_W:0] qlimit;
  logic ev_packet_link_lost;
  logic ev_block_lost;

  ftm_queue_mgr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_queue_mgr (
    .clk(core_gclk[0]),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .alloc_req(alloc_req),
    .alloc_gnt(alloc_gnt),
    .alloc_cell(alloc_cell),
    .buffer_empty(buffer_empty),
    .free_count(free_count),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .free_ready(free_ready),
    .enq_valid(enq_valid),
    .enq(enq),
    .enq_ready(enq_ready),
    .enq_ok(enq_ok),
    .deq_valid(deq_valid),
    .deq_class(deq_class),
    .pkt_valid(pkt_valid),
    .pkt_first(pkt_first),
    .pkt_len(pkt_len),
    .q_ready(q_ready),
    .q_nonempty(q_nonempty),
    .q_head_len(q_head_len),
    .link_valid(link_valid),
    .link_cell(link_cell),
    .link_len(link_len),
    .link_ok(link_ok),
    .bank_req(qm_req),
    .bank_gnt(qm_gnt),
    .rsp(rsp),
    .qlimit(qlimit),
    .ev_packet_link_lost(ev_packet_link_lost),
    .ev_block_lost(ev_block_lost)
  );

  // Classifier
  logic [NUM_DIRS-1:0] cls_req;
  logic [NUM_DIRS-1:0][31:0] cls_header;
  logic [NUM_DIRS-1:0] cls_done;
  logic [1:0] cls_dir;
  logic [2:0] cls_class;
  logic tbl_write;
  logic [1:0] tbl_select;
  logic [5:0] tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic [2:0] default_class;
  logic [1:0] untagged_dir;
  logic [1:0] miss_dir;

  ftm_classifier #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_classifier (
    .clk(core_gclk[1]),
    .rst_n(core_rst_n),
    .req(cls_req),
    .header(cls_header),
    .done(cls_done),
    .dir(cls_dir),
    .cls(cls_class),
    .tbl_write(tbl_write),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .default_class(default_class),
    .untagged_dir(untagged_dir),
    .miss_dir(miss_dir)
  );

  // Lanes and schedulers
  logic [NUM_DIRS-1:0] ev_rx_packet;
  logic [NUM_DIRS-1:0] ev_tx_packet;
  logic [NUM_DIRS-1:0] ev_drop_full;
  logic [NUM_DIRS-1:0] ev_drop_limit;
  logic [NUM_DIRS-1:0] ev_drop_seq;
  logic [NUM_DIRS-1:0] ev_drop_error;
  logic [NUM_DIRS-1:0] ev_drop_sop;
  logic [NUM_DIRS-1:0] ev_drop_length;
  logic [NUM_DIRS-1:0] ev_cell_link_lost;
  logic [NUM_DIRS-1:0] shaper_write;
  logic [NUM_DIRS-1:0] shaper_read;
  logic [4:0] shaper_index;
  logic [15:0] shaper_wdata;
  logic [NUM_DIRS-1:0][15:0] shaper_rdata;

  for (genvar d = 0; d < NUM_DIRS; d++) begin : g_dir
    logic [2:0] rx_frame;
    logic [2:0] tx_frame;

    ftm_slot_frame u_rx_slot_frame (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .frame(rx_frame)
    );

    ftm_slot_frame u_tx_slot_frame (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .frame(tx_frame)
    );

    ftm_rx_lane #(
      .PORT(d)
    ) u_rx_lane (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .init_done(init_done),
      .frame(rx_frame),
      .rx_valid(rx_valid[d]),
      .rx_ready(rx_ready[d]),
      .rx_data(rx_data[d]),
      .rx_first(rx_first[d]),
      .rx_last(rx_last[d]),
      .rx_sop(rx_sop[d]),
      .rx_eop(rx_eop[d]),
      .rx_bytes(rx_bytes[d]),
      .rx_seq(rx_seq[d]),
      .rx_error(rx_error[d]),
      .cls_req(cls_req[d]),
      .cls_header(cls_header[d]),
      .cls_done(cls_done[d]),
      .cls_dir(cls_dir),
      .cls_class(cls_class),
      .bank_req(port_req[d]),
      .echo(echo),
      .alloc_req(alloc_req[d]),
      .alloc_gnt(alloc_gnt[d]),
      .alloc_cell(alloc_cell[d]),
      .buffer_empty(buffer_empty),
      .free_valid(free_valid[NUM_DIRS + d]),
      .free_cell(free_cell[NUM_DIRS + d]),
      .free_ready(free_ready[NUM_DIRS + d]),
      .enq_valid(enq_valid[d]),
      .enq(enq[d]),
      .enq_ready(enq_ready[d]),
      .enq_ok(enq_ok[d]),
      .ev_packet(ev_rx_packet[d]),
      .ev_drop_full(ev_drop_full[d]),
      .ev_drop_limit(ev_drop_limit[d]),
      .ev_drop_seq(ev_drop_seq[d]),
      .ev_drop_error(ev_drop_error[d]),
      .ev_drop_sop(ev_drop_sop[d]),
      .ev_drop_length(ev_drop_length[d])
    );

    ftm_tx_lane #(
      .PORT(NUM_DIRS + d)
    ) u_tx_lane (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .frame(tx_frame),
      .pkt_valid(pkt_valid[d]),
      .pkt_first(pkt_first[d]),
      .pkt_len(pkt_len[d]),
      .pkt_ready(pkt_ready[d]),
      .deq_valid(deq_valid[d]),
      .bank_req(port_req[NUM_DIRS + d]),
      .rsp(rsp),
      .link_valid(link_valid[d]),
      .link_cell(link_cell[d]),
      .link_len(link_len[d]),
      .link_ok(link_ok[d]),
      .free_valid(free_valid[d]),
      .free_cell(free_cell[d]),
      .free_ready(free_ready[d]),
      .tx_valid(tx_valid[d]),
      .tx_ready(tx_ready[d]),
      .tx_data(tx_data[d]),
      .tx_sop(tx_sop[d]),
      .tx_eop(tx_eop[d]),
      .tx_bytes(tx_bytes[d]),
      .tx_error(tx_error[d]),
      .ev_packet(ev_tx_packet[d]),
      .ev_cell_link_lost(ev_cell_link_lost[d])
    );

    ftm_scheduler #(
      .NUM_CLASSES(NUM_CLASSES)
    ) u_scheduler (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .init_done(init_done),
      .mod_profile(mod_profile[d]),
      .mod_change(mod_change[d]),
      .shaper_write(shaper_write[d]),
      .shaper_read(shaper_read[d]),
      .shaper_index(shaper_index),
      .shaper_wdata(shaper_wdata),
      .shaper_rdata(shaper_rdata[d]),
      .q_ready(q_ready[d]),
      .q_nonempty(q_nonempty[d]),
      .q_head_len(q_head_len[d]),
      .lane_ready(pkt_ready[d]),
      .deq_valid(deq_valid[d]),
      .deq_class(deq_class[d])
    );
  end

  // Host interface
  logic xfer_req;
  logic xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic xfer_done;
  logic xfer_error;
  logic [31:0] xfer_rdata;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq_level;

  ftm_ahb_slave u_ahb_slave (
    .hclk(fabric_gclk[0]),
    .hrst_n(fabric_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done(xfer_done),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata)
  );

  ftm_ahb_bridge u_ahb_bridge (
    .hclk(fabric_gclk[1]),
    .hrst_n(fabric_rst_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done(xfer_done),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .irq(irq),
    .clk(core_gclk[3]),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level)
  );

  ftm_regs #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_regs (
    .clk(core_gclk[3]),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level),
    .init_done(init_done),
    .free_count(free_count),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .tbl_write(tbl_write),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .default_class(default_class),
    .untagged_dir(untagged_dir),
    .miss_dir(miss_dir),
    .qlimit(qlimit),
    .shaper_write(shaper_write),
    .shaper_read(shaper_read),
    .shaper_index(shaper_index),
    .shaper_wdata(shaper_wdata),
    .shaper_rdata(shaper_rdata),
    .inj_arm(inj_arm),
    .inj_side(inj_side),
    .inj_mask(inj_mask),
    .inj_taken(inj_taken),
    .diag_req(diag_req),
    .diag_gnt(diag_gnt),
    .rsp(rsp),
    .ev_rx_packet(ev_rx_packet),
    .ev_tx_packet(ev_tx_packet),
    .ev_drop_full(ev_drop_full),
    .ev_drop_limit(ev_drop_limit),
    .ev_drop_seq(ev_drop_seq),
    .ev_drop_error(ev_drop_error),
    .ev_drop_sop(ev_drop_sop),
    .ev_drop_length(ev_drop_length),
    .ev_cell_link_lost(ev_cell_link_lost),
    .ev_packet_link_lost(ev_packet_link_lost),
    .ev_block_lost(ev_block_lost),
    .ev_scrub_word(ev_scrub_word),
    .ev_scrub_sbe(ev_scrub_sbe),
    .ev_scrub_dbe(ev_scrub_dbe)
  );

endmodule
