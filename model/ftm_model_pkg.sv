// Freesia-TM reference model

package ftm_model_pkg;

  localparam int DIRS = 4;
  localparam int LANES = 4;
  localparam int MAX_CLASSES = 8;

  // Cross-lane order is only judged between packets whose last words were
  // taken this many cycles apart, since the enqueue delay of a lane is not
  // fixed by the specification.
  localparam longint ORDER_MARGIN = 200;

  // Expected packet
  class ftm_packet;
    int unsigned id;
    int lane;
    int dir;
    int cls;
    int len;
    bit [31:0] words[$];
    longint eop_time;

    // Set by the bench where the design may drop the packet (queue limit, buffer full)
    bit optional;

    // Set for a packet that the transmit lane took before the priority check began
    bit prefetched;

    bit expect_error;

    // Words of a packet that must end early (lost next-cell link), 0 for the whole packet
    int expect_words;

    function int word_count();
      return (len + 3) / 4;
    endfunction

    function bit [1:0] last_bytes();
      return 2'(len % 4);
    endfunction
  endclass

  // Classification, queues and scheduling order
  class ftm_model;
    int num_classes;
    bit vlan_valid[64];
    bit [5:0] vlan_hi[64];
    bit [1:0] vlan_dir[64];
    bit [2:0] dscp_map[64];
    bit [2:0] pcp_map[8];
    bit [2:0] default_class;
    bit [1:0] untagged_dir;
    bit [1:0] miss_dir;

    ftm_packet queue[DIRS][MAX_CLASSES][LANES][$];
    bit strict[DIRS];
    int delivered;
    int dropped_optional;

    function new();
      num_classes = MAX_CLASSES;
      reset_tables();
      delivered = 0;
      dropped_optional = 0;
      for (int d = 0; d < DIRS; d++) begin
        strict[d] = 1'b0;
      end
    endfunction

    // Load the reset values of the tables
    function void reset_tables();
      for (int i = 0; i < 64; i++) begin
        vlan_valid[i] = 1'b0;
        vlan_hi[i] = '0;
        vlan_dir[i] = '0;
        dscp_map[i] = 3'(7 - (i >> 3));
      end
      for (int p = 0; p < 8; p++) begin
        pcp_map[p] = 3'(7 - p);
      end
      default_class = 3'd7;
      untagged_dir = 2'd0;
      miss_dir = 2'd0;
    endfunction

    function int clamp(int cls);
      return (cls >= num_classes) ? num_classes - 1 : cls;
    endfunction

    // Classify on packet word 3
    function void classify(input bit [31:0] header, output int dir, output int cls);
      bit [11:0] vid;
      bit [5:0] index;
      if (header[31:16] == 16'h8100) begin
        vid = header[11:0];
        index = vid[5:0];
        if (vlan_valid[index] && vlan_hi[index] == vid[11:6]) begin
          dir = vlan_dir[index];
        end else begin
          dir = miss_dir;
        end
        cls = pcp_map[header[15:13]];
      end else begin
        dir = untagged_dir;
        if (header[31:16] == 16'h0800) begin
          cls = dscp_map[header[7:2]];
        end else begin
          cls = default_class;
        end
      end
      cls = clamp(cls);
    endfunction

    // Accept a packet into its queue
    function void push(ftm_packet p);
      queue[p.dir][p.cls][p.lane].push_back(p);
    endfunction

    // Forget every queued packet (core reset)
    function void flush();
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            queue[d][c][l].delete();
          end
        end
      end
    endfunction

    // Count packets still expected
    function int pending(bit with_optional);
      int count;
      count = 0;
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            foreach (queue[d][c][l][i]) begin
              if (with_optional || !queue[d][c][l][i].optional) begin
                count++;
              end
            end
          end
        end
      end
      return count;
    endfunction

    // Tell whether a packet is still expected anywhere
    function bit expects(bit [31:0] key);
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            foreach (queue[d][c][l][i]) begin
              if (queue[d][c][l][i].words[0] == key) begin
                return 1'b1;
              end
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // Describe the first packet still expected
    function string first_pending();
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            foreach (queue[d][c][l][i]) begin
              if (!queue[d][c][l][i].optional) begin
                return $sformatf("packet %08h (lane %0d, %0d bytes) for tx %0d class %0d", queue[d][c][l][i].words[0], l,
                                 queue[d][c][l][i].len, d, c);
              end
            end
          end
        end
      end
      return "none";
    endfunction

    // Take every optional packet left as dropped
    function int settle_optional();
      int count;
      count = 0;
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            while (queue[d][c][l].size() > 0) begin
              if (!queue[d][c][l][0].optional) begin
                break;
              end
              void'(queue[d][c][l].pop_front());
              count++;
            end
          end
        end
      end
      dropped_optional += count;
      return count;
    endfunction

    // Compare the words of a delivered packet with the expected ones
    function string compare(ftm_packet p, bit [31:0] words[$], bit [1:0] bytes, bit error);
      int expected;
      bit [31:0] mask;
      expected = (p.expect_words != 0) ? p.expect_words : p.word_count();
      if (words.size() != expected) begin
        return $sformatf("packet %08h has %0d words, expected %0d (%0d bytes)", p.words[0], words.size(), expected, p.len);
      end
      for (int i = 0; i < expected; i++) begin
        mask = '1;
        if (p.expect_words == 0 && i == expected - 1 && p.last_bytes() != 0) begin
          mask = ~(32'hFFFF_FFFF >> (8 * p.last_bytes()));
        end
        if ((words[i] & mask) != (p.words[i] & mask)) begin
          return $sformatf("packet %08h word %0d is %08h, expected %08h", p.words[0], i, words[i] & mask, p.words[i] & mask);
        end
      end
      if (p.expect_words == 0 && bytes != p.last_bytes()) begin
        return $sformatf("packet %08h ends with tx_bytes %0d, expected %0d", p.words[0], bytes, p.last_bytes());
      end
      if (error != p.expect_error) begin
        return $sformatf("packet %08h ends with tx_error %0d, expected %0d", p.words[0], error, p.expect_error);
      end
      return "";
    endfunction

    // Find where a packet id waits, anywhere
    function string locate(bit [31:0] key);
      for (int d = 0; d < DIRS; d++) begin
        for (int c = 0; c < MAX_CLASSES; c++) begin
          for (int l = 0; l < LANES; l++) begin
            foreach (queue[d][c][l][i]) begin
              if (queue[d][c][l][i].words[0] == key) begin
                return $sformatf("expected on tx %0d class %0d from lane %0d at place %0d", d, c, l, i);
              end
            end
          end
        end
      end
      return "not expected anywhere";
    endfunction

    // Judge a packet delivered on transmit lane d
    function string receive(int d, bit [31:0] words[$], bit [1:0] bytes, bit error, output ftm_packet got);
      int found_cls;
      int found_lane;
      int place;
      string fault;
      ftm_packet older;
      got = null;
      found_cls = -1;
      found_lane = -1;
      place = -1;

      // Look for the id in the queues of this direction
      for (int c = 0; c < MAX_CLASSES && place < 0; c++) begin
        for (int l = 0; l < LANES && place < 0; l++) begin
          foreach (queue[d][c][l][i]) begin
            if (place < 0 && queue[d][c][l][i].words[0] == words[0]) begin
              found_cls = c;
              found_lane = l;
              place = i;
            end
          end
        end
      end
      if (place < 0) begin
        return $sformatf("tx %0d delivered packet %08h, which is %s", d, words[0], locate(words[0]));
      end

      // Packets ahead of it may only be ones that the design was allowed to drop
      for (int i = 0; i < place; i++) begin
        if (!queue[d][found_cls][found_lane][i].optional) begin
          return $sformatf("tx %0d delivered packet %08h (class %0d, lane %0d) before packet %08h, which entered the same queue earlier",
                           d, words[0], found_cls, found_lane, queue[d][found_cls][found_lane][i].words[0]);
        end
      end
      for (int i = 0; i < place; i++) begin
        void'(queue[d][found_cls][found_lane].pop_front());
        dropped_optional++;
      end
      got = queue[d][found_cls][found_lane].pop_front();

      // Keep order across lanes within the class
      for (int l = 0; l < LANES; l++) begin
        if (l != found_lane && queue[d][found_cls][l].size() > 0) begin
          older = queue[d][found_cls][l][0];
          if (!older.optional && older.eop_time + ORDER_MARGIN < got.eop_time) begin
            return $sformatf("tx %0d delivered packet %08h (lane %0d) before packet %08h (lane %0d) of the same class %0d, queued %0d cycles earlier",
                             d, words[0], found_lane, older.words[0], l, found_cls, got.eop_time - older.eop_time);
          end
        end
      end

      // Strict priority over the classes that were already waiting
      if (strict[d] && !got.prefetched) begin
        for (int c = 0; c < found_cls; c++) begin
          for (int l = 0; l < LANES; l++) begin
            foreach (queue[d][c][l][i]) begin
              if (!queue[d][c][l][i].optional && !queue[d][c][l][i].prefetched) begin
                return $sformatf("tx %0d delivered packet %08h of class %0d while packet %08h of class %0d was waiting",
                                 d, words[0], found_cls, queue[d][c][l][i].words[0], c);
              end
            end
          end
        end
      end

      fault = compare(got, words, bytes, error);
      if (fault == "") begin
        delivered++;
      end
      return fault;
    endfunction
  endclass

  // Token-bucket shaper of one class, cycle by cycle
  class ftm_shaper_model;
    longint credit;
    longint rate;
    longint ceiling;
    bit granted;

    function new(int rate_value, int bucket_bytes);
      rate = rate_value;
      ceiling = longint'(bucket_bytes) * 4096;
      credit = 0;
      granted = 1'b0;
    endfunction

    // Rate in 1/4096 byte per cycle from a profile capacity and a class share
    static function int rate_of(int capacity, int share);
      return (capacity * share) >>> 8;
    endfunction

    // Advance one cycle with a backlog of packets of len bytes and return the grant
    function bit step(int len, bit lane_ready);
      bit grant;
      longint next;
      grant = (credit >= 0) && !granted && lane_ready;
      next = credit + rate - (granted ? longint'(len) * 4096 : 0);
      if (next > ceiling) begin
        next = ceiling;
      end
      if (next < -(longint'(1) << 23)) begin
        next = -(longint'(1) << 23);
      end
      credit = next;
      granted = grant;
      return grant;
    endfunction
  endclass

endpackage
