// Packet classifier

module ftm_classifier
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_DIRS-1:0] req,
  input  logic [NUM_DIRS-1:0][31:0] header,
  output logic [NUM_DIRS-1:0] done,
  output logic [1:0] dir,
  output logic [2:0] cls,
  input  logic tbl_write,
  input  logic [1:0] tbl_select,
  input  logic [5:0] tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  input  logic [2:0] default_class,
  input  logic [1:0] untagged_dir,
  input  logic [1:0] miss_dir
);

  // Table selections
  localparam logic [1:0] TABLE_VLAN = 2'd0;
  localparam logic [1:0] TABLE_DSCP = 2'd1;
  localparam logic [1:0] TABLE_PCP = 2'd2;

  // Ethertypes
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;

  // Highest class number in use
  localparam logic [2:0] LAST_CLASS = 3'(NUM_CLASSES - 1);

  // VLAN entry: valid, upper six VID bits, direction
  typedef struct packed {
    logic valid;
    logic [5:0] vid_hi;
    logic [1:0] dir;
  } vlan_entry_t;

  vlan_entry_t [63:0] vlan_table;
  logic [63:0][2:0] dscp_map;
  logic [7:0][2:0] pcp_map;

  logic [NUM_DIRS-1:0] busy;
  logic [NUM_DIRS-1:0] waiting;
  logic [1:0] turn;
  logic found;
  logic [1:0] chosen;
  logic picked;
  logic [1:0] picked_lane;
  logic [31:0] picked_header;

  logic vlan_tagged;
  logic ipv4;
  logic [11:0] vid;
  vlan_entry_t entry;
  vlan_entry_t read_entry;
  logic vlan_hit;
  logic [1:0] lookup_dir;
  logic [2:0] raw_class;
  logic [2:0] lookup_class;

  // Skip lanes whose request is already being answered
  assign busy = done | (picked ? NUM_DIRS'(1) << picked_lane : '0);
  assign waiting = req & ~busy;

  // Pick the next waiting lane after the last one served
  always_comb begin
    found = 1'b0;
    chosen = turn;
    for (int step = 1; step <= NUM_DIRS; step++) begin
      if (!found && waiting[2'(turn + 2'(step))]) begin
        found = 1'b1;
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  // Register the chosen header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked <= 1'b0;
      picked_lane <= 2'd0;
      picked_header <= '0;
      turn <= 2'(NUM_DIRS - 1);
    end else begin
      picked <= found;
      if (found) begin
        picked_lane <= chosen;
        picked_header <= header[chosen];
        turn <= chosen;
      end
    end
  end

  // Parse the header word
  assign vlan_tagged = picked_header[31:16] == ETHERTYPE_VLAN;
  assign ipv4 = picked_header[31:16] == ETHERTYPE_IPV4;
  assign vid = picked_header[11:0];

  // Look up the direction
  assign entry = vlan_table[vid[5:0]];
  assign vlan_hit = entry.valid && (entry.vid_hi == vid[11:6]);

  always_comb begin
    if (!vlan_tagged) begin
      lookup_dir = untagged_dir;
    end else if (vlan_hit) begin
      lookup_dir = entry.dir;
    end else begin
      lookup_dir = miss_dir;
    end
  end

  // Look up the class from PCP, DSCP or the default
  always_comb begin
    if (vlan_tagged) begin
      raw_class = pcp_map[picked_header[15:13]];
    end else if (ipv4) begin
      raw_class = dscp_map[picked_header[7:2]];
    end else begin
      raw_class = default_class;
    end
  end

  // Clamp the class to the classes in use
  if (NUM_CLASSES < 8) begin : g_clamp
    assign lookup_class = (raw_class > LAST_CLASS) ? LAST_CLASS : raw_class;
  end else begin : g_no_clamp
    assign lookup_class = raw_class;
  end

  // Register the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      dir <= 2'd0;
      cls <= 3'd0;
    end else begin
      done <= picked ? NUM_DIRS'(1) << picked_lane : '0;
      if (picked) begin
        dir <= lookup_dir;
        cls <= lookup_class;
      end
    end
  end

  // Write the tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_table <= '0;
      for (int i = 0; i < 64; i++) begin
        dscp_map[i] <= 3'(7 - (i >> 3));
      end
      for (int p = 0; p < 8; p++) begin
        pcp_map[p] <= 3'(7 - p);
      end
    end else if (tbl_write) begin
      case (tbl_select)
        TABLE_VLAN: begin
          vlan_table[tbl_index] <= {tbl_wdata[31], tbl_wdata[13:8], tbl_wdata[1:0]};
        end
        TABLE_DSCP: begin
          dscp_map[tbl_index] <= tbl_wdata[2:0];
        end
        TABLE_PCP: begin
          pcp_map[tbl_index[2:0]] <= tbl_wdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The unused write bits and the header's drop-eligible bit carry nothing for the tables.
  logic unused_bits;
  assign unused_bits = ^{tbl_wdata[30:14], tbl_wdata[7:3], picked_header[12]};

  // Read the selected entry
  assign read_entry = vlan_table[tbl_index];

  always_comb begin
    tbl_rdata = '0;
    case (tbl_select)
      TABLE_VLAN: begin
        tbl_rdata[31] = read_entry.valid;
        tbl_rdata[13:8] = read_entry.vid_hi;
        tbl_rdata[1:0] = read_entry.dir;
      end
      TABLE_DSCP: begin
        tbl_rdata[2:0] = dscp_map[tbl_index];
      end
      TABLE_PCP: begin
        tbl_rdata[2:0] = pcp_map[tbl_index[2:0]];
      end
      default: begin
      end
    endcase
  end

endmodule
