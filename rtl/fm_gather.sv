// Keypoint port and queue, cell-list reads, candidate pool and bank arbiter.
module fm_gather #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               batch_start,
  input  logic               match_active,
  input  logic               kp_valid,
  input  logic [287:0]       kp_data,
  output logic               kp_ready,
  output logic               cl_ce,
  output logic [7:0]         cl_addr,
  input  logic [63:0]        cl_rdata,
  input  logic [767:0]       cell_count,
  output logic [LANES-1:0]   bank_read,
  output logic [LANES*6-1:0] bank_read_addr,
  output logic [LANES-1:0]   lane_valid,
  output logic [LANES*9-1:0] lane_slot,
  output logic [LANES*3-1:0] lane_level,
  output logic [LANES*4-1:0] lane_orient,
  output logic [255:0]       bcast_desc,
  output logic [2:0]         bcast_level,
  output logic [3:0]         bcast_orient,
  output logic               issue_end,
  output logic [8:0]         issue_kp,
  output logic [9:0]         keypoint_count,
  output logic               kp_phase_done
);

  localparam int SLOTS = 4;
  localparam int POOL  = 32;

  // MATCH CLOCK
  // The keypoint port and its slots take every edge of the match phase, and
  // the edge after batch_start, which clears the batch state. The enable
  // resets high so that reset reaches the gated flops.
  logic match_enable;
  logic match_clk;
  logic batch_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_enable <= 1'b1;
    end else begin
      match_enable <= match_active || batch_start;
    end
  end

  fm_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (match_enable),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  // PORT CLOCK
  // Flops fed by the keypoint pins get a gate of their own, so they sit at
  // the same clock depth as the slot registers. The gate is opened by the
  // inverted scan enable, not a constant, since the timer stops a clock at a
  // gate whose enable is tied high.
  logic port_clk;

  fm_clock_gate u_port_gate (
    .clk       (match_clk),
    .enable    (!scan_en),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // KEYPOINT PORT
  logic accept;
  logic item_accept;
  logic last_accept;
  logic last_seen;

  assign accept      = kp_valid && kp_ready;
  assign item_accept = accept && !kp_data[286] && !keypoint_count[9];
  assign last_accept = accept && kp_data[287];

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      keypoint_count <= 10'd0;
    end else if (batch_clear) begin
      last_seen <= 1'b0;
      keypoint_count <= 10'd0;
    end else begin
      last_seen <= last_seen || last_accept;
      if (item_accept) begin
        keypoint_count <= keypoint_count + 10'd1;
      end
    end
  end

  // KEYPOINT QUEUE
  // The slots are the port register: a beat lands in the free slot at the
  // tail, and only an item moves the tail on.
  logic [2:0]       kp_tail;    // next free slot
  logic [2:0]       kp_seq;     // keypoint whose cells are being read
  logic [2:0]       kp_fill;    // keypoint whose words are entering the pool
  logic [2:0]       kp_head;    // oldest keypoint, the one being served
  logic             kp_full;
  logic [SLOTS-1:0] kp_write;
  logic [272:0]     kp_beat [SLOTS];

  assign kp_full = (kp_tail ^ kp_head) == 3'b100;

  for (genvar q = 0; q < SLOTS; q++) begin : g_slot
    logic         slot_clk;
    logic [272:0] beat;

    assign kp_write[q] = accept && kp_tail[1:0] == 2'(q);

    fm_clock_gate u_slot_gate (
      .clk       (match_clk),
      .enable    (kp_write[q]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= kp_data[272:0];
    end

    assign kp_beat[q] = beat;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      kp_tail <= 3'd0;
    end else if (item_accept) begin
      kp_tail <= kp_tail + 3'd1;
    end
  end

  // UNIT CLOCK
  // Open from the edge after an acceptance until the edge after the last
  // queued keypoint ends, and for the batch clear. The enable resets high so
  // that reset reaches the gated flops.
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= batch_start || accept || kp_head != kp_tail;
    end
  end

  // The queue is empty when the match phase ends, so outside the phase the
  // gate is open only in the cycle after batch_start and in the cycle after
  // reset, where the clear changes nothing.
  assign batch_clear = unit_enable && !match_active;

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // CELL BLOCK
  logic [9:0]   seq_beat;   // cell, hx and hy of the keypoint being read
  logic [3:0]   beat_x;
  logic [3:0]   beat_y;
  logic [3:0]   corner_x;
  logic [3:0]   corner_y;
  logic [1:0]   seq_cell;   // next of the four reads
  logic [7:0]   cell_next;

  assign seq_beat = kp_beat[kp_seq[1:0]][265:256];
  assign beat_x   = seq_beat[3:0];
  assign beat_y   = seq_beat[7:4];

  always_comb begin
    corner_x = beat_x;
    if (seq_beat[8] && beat_x == 4'd15) begin
      corner_x = 4'd14;
    end
    if (!seq_beat[8] && beat_x != 4'd0) begin
      corner_x = beat_x - 4'd1;
    end
    corner_y = beat_y;
    if (seq_beat[9] && beat_y == 4'd15) begin
      corner_y = 4'd14;
    end
    if (!seq_beat[9] && beat_y != 4'd0) begin
      corner_y = beat_y - 4'd1;
    end
  end

  assign cell_next = {corner_y + {3'd0, seq_cell[1]}, corner_x + {3'd0, seq_cell[0]}};

  // POOL ROOM
  // A read goes out only while 12 ring positions stay free after this
  // edge's write, enough for the two words in flight and its own. Positions
  // free up when the served keypoint ends, not at each grant.
  logic [5:0] pool_tail;
  logic [5:0] pool_head;    // first position of the served keypoint
  logic [5:0] pool_span;
  logic [2:0] read_count;   // entries of the word being read
  logic       read_last;
  logic [2:0] word_count;   // entries of the registered word
  logic       word_last;
  logic       read_room;
  logic       credit_room;

  assign pool_span   = pool_tail - pool_head;
  assign read_room   = pool_span + {3'd0, word_count} <= 6'd20;
  assign credit_room = pool_span + {3'd0, word_count} + {3'd0, read_count} <= 6'd16;

  // CELL READS
  logic seq_pending;
  logic read_issue;

  assign seq_pending = kp_seq != kp_tail;
  assign read_issue  = seq_pending && read_room;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cl_ce <= 1'b0;
      cl_addr <= 8'd0;
      seq_cell <= 2'd0;
      kp_seq <= 3'd0;
    end else begin
      cl_ce <= read_issue;
      if (read_issue) begin
        cl_addr <= cell_next;
        seq_cell <= seq_cell + 2'd1;
      end
      if (read_issue && seq_cell == 2'd3) begin
        kp_seq <= kp_seq + 3'd1;
      end
    end
  end

  // The entry count is taken while the macro reads and waits a stage for
  // its word.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_count <= 3'd0;
      read_last <= 1'b0;
      word_count <= 3'd0;
      word_last <= 1'b0;
    end else begin
      read_count <= cl_ce ? cell_count[3*cl_addr +: 3] : 3'd0;
      read_last <= cl_ce && seq_cell == 2'd0;
      word_count <= read_count;
      word_last <= read_last;
    end
  end

  // KEYPOINT CREDIT
  // A credit promises the first read one edge after acceptance, so the reads
  // of the keypoint in hand must end by then and none of the next three
  // read edges may fail the room test. Every beat, empty or not, takes a
  // four-cycle slot of the port.
  logic       seq_free;
  logic [1:0] beat_hold;   // cycles left before the port may take a beat
  logic       ready_next;

  assign seq_free   = kp_seq == kp_tail || seq_cell[1];
  assign ready_next = match_active && !last_seen && !accept && beat_hold == 2'd0 && !kp_full && seq_free && credit_room;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      kp_ready <= 1'b0;
      beat_hold <= 2'd0;
    end else begin
      kp_ready <= ready_next;
      if (accept) begin
        beat_hold <= 2'd2;
      end else if (beat_hold != 2'd0) begin
        beat_hold <= beat_hold - 2'd1;
      end
    end
  end

  // POOL WRITE
  logic [15:0]     word_entry  [4];
  logic [15:0]     ring_entry  [4];   // entry for ring position mod 4
  logic [POOL-1:0] entry_write;
  logic [POOL-1:0] entry_valid;
  logic [POOL-1:0] entry_granted;
  logic [15:0]     entry_field [POOL]; // slot, level, orientation
  logic [1:0]      entry_kp    [POOL];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      word_entry[e] = cl_rdata[16*e +: 16];
    end
    for (int k = 0; k < 4; k++) begin
      ring_entry[k] = word_entry[2'(k) - pool_tail[1:0]];
    end
    for (int i = 0; i < POOL; i++) begin
      entry_write[i] = 5'(i) - pool_tail[4:0] < {2'd0, word_count};
    end
  end

  for (genvar i = 0; i < POOL; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] field;
    logic [1:0]  kp;

    fm_clock_gate u_entry_gate (
      .clk       (unit_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      field <= ring_entry[i % 4];
      kp <= kp_fill[1:0];
    end

    assign entry_field[i] = field;
    assign entry_kp[i] = kp;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pool_tail <= 6'd0;
      kp_fill <= 3'd0;
    end else begin
      entry_valid <= (entry_valid & ~entry_granted) | entry_write;
      pool_tail <= pool_tail + {3'd0, word_count};
      if (word_last) begin
        kp_fill <= kp_fill + 3'd1;
      end
    end
  end

  // KEYPOINT RANGE END
  logic       end_clk;
  logic [5:0] pool_end [SLOTS];

  fm_clock_gate u_end_gate (
    .clk       (unit_clk),
    .enable    (word_last),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    pool_end[kp_fill[1:0]] <= pool_tail + {3'd0, word_count};
  end

  // BANK ARBITER
  logic [POOL-1:0]  upper;
  logic [POOL-1:0]  serve;    // entries of the served keypoint
  logic [POOL-1:0]  request [LANES];
  logic [POOL-1:0]  grant   [LANES];
  logic [LANES-1:0] found;
  logic [LANES-1:0] several;

  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      upper[i] = 5'(i) >= pool_tail[4:0];
      serve[i] = entry_valid[i] && entry_kp[i] == kp_head[1:0];
    end
    for (int b = 0; b < LANES; b++) begin
      for (int i = 0; i < POOL; i++) begin
        request[b][i] = serve[i] && entry_field[i][9:7] == 3'(b);
      end
    end
  end

  for (genvar b = 0; b < LANES; b++) begin : g_pick
    fm_gather_pick u_pick (
      .request (request[b]),
      .upper   (upper),
      .grant   (grant[b]),
      .found   (found[b]),
      .several (several[b])
    );
  end

  always_comb begin
    entry_granted = '0;
    for (int b = 0; b < LANES; b++) begin
      entry_granted = entry_granted | grant[b];
    end
  end

  // GRANT REGISTERS
  logic [LANES-1:0] grant_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= found;
    end
  end

  assign bank_read  = grant_valid;
  assign lane_valid = grant_valid;

  for (genvar b = 0; b < LANES; b++) begin : g_lane
    logic       lane_clk;
    logic [5:0] word;
    logic [2:0] level;
    logic [3:0] orient;
    logic [5:0] pick_word;
    logic [2:0] pick_level;
    logic [3:0] pick_orient;

    always_comb begin
      pick_word = 6'd0;
      pick_level = 3'd0;
      pick_orient = 4'd0;
      for (int i = 0; i < POOL; i++) begin
        pick_word = pick_word | ({6{grant[b][i]}} & entry_field[i][15:10]);
        pick_level = pick_level | ({3{grant[b][i]}} & entry_field[i][6:4]);
        pick_orient = pick_orient | ({4{grant[b][i]}} & entry_field[i][3:0]);
      end
    end

    fm_clock_gate u_lane_gate (
      .clk       (unit_clk),
      .enable    (found[b]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= pick_word;
      level <= pick_level;
      orient <= pick_orient;
    end

    // A bank only ever holds slots whose low bits are its own number.
    assign bank_read_addr[6*b +: 6] = word;
    assign lane_slot[9*b +: 9] = {word, 3'(b)};
    assign lane_level[3*b +: 3] = level;
    assign lane_orient[4*b +: 4] = orient;
  end

  // BROADCAST
  logic bcast_clk;

  fm_clock_gate u_bcast_gate (
    .clk       (unit_clk),
    .enable    (|serve),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_desc <= kp_beat[kp_head[1:0]][255:0];
    bcast_level <= kp_beat[kp_head[1:0]][268:266];
    bcast_orient <= kp_beat[kp_head[1:0]][272:269];
  end

  // END MARKER
  // The served keypoint ends with the grant that leaves it no entry, once
  // its fourth word is in the pool.
  logic head_pooled;
  logic end_now;

  assign head_pooled = kp_fill != kp_head;
  assign end_now     = head_pooled && !(|several);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_end <= 1'b0;
      kp_head <= 3'd0;
      pool_head <= 6'd0;
    end else begin
      issue_end <= end_now;
      if (end_now) begin
        kp_head <= kp_head + 3'd1;
        pool_head <= pool_end[kp_head[1:0]];
      end
    end
  end

  // issue_kp starts at all ones, so the first end marker carries index 0.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_kp <= 9'h1FF;
      kp_phase_done <= 1'b0;
    end else if (batch_clear) begin
      issue_kp <= 9'h1FF;
      kp_phase_done <= 1'b0;
    end else begin
      if (end_now) begin
        issue_kp <= issue_kp + 9'd1;
      end
      kp_phase_done <= last_seen && kp_head == kp_tail;
    end
  end

  // LATENCY AND ORDER CHECKS
  // A keypoint is late once one of its reads waits for room, one of its
  // entries misses a grant, or its words are all pooled while an older
  // keypoint is still served. Every other keypoint must end at A+8. The
  // checks run on the port clock, since ages count from the acceptance edge,
  // where the unit clock may still be stopped.
  logic [3:0]       check_age   [SLOTS];
  logic [8:0]       check_index [SLOTS];
  logic [SLOTS-1:0] check_late;
  logic [SLOTS-1:0] late_now;
  logic [2:0]       pooled_count;

  assign pooled_count = kp_fill - kp_head;

  always_comb begin
    late_now = check_late;
    if (seq_pending && !read_room) begin
      late_now[kp_seq[1:0]] = 1'b1;
    end
    for (int i = 0; i < POOL; i++) begin
      if (entry_valid[i] && !entry_granted[i]) begin
        late_now[entry_kp[i]] = 1'b1;
      end
    end
    for (int k = 1; k < SLOTS; k++) begin
      if (pooled_count > 3'(k)) begin
        late_now[kp_head[1:0] + 2'(k)] = 1'b1;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int q = 0; q < SLOTS; q++) begin
      if (!rst_n) begin
        check_age[q] <= 4'd15;
        check_late[q] <= 1'b0;
      end else if (batch_clear) begin
        check_age[q] <= 4'd15;
        check_late[q] <= 1'b0;
      end else if (item_accept && kp_tail[1:0] == 2'(q)) begin
        check_age[q] <= 4'd0;
        check_late[q] <= 1'b0;
        check_index[q] <= keypoint_count[8:0];
      end else begin
        check_age[q] <= check_age[q] + {3'd0, check_age[q] != 4'd15};
        check_late[q] <= late_now[q];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst_n && !batch_clear) begin
      assert (!(end_now && check_age[kp_head[1:0]] < 4'd7))
        else $error("gather: keypoint %0d ended before A+8", check_index[kp_head[1:0]]);
      for (int q = 0; q < SLOTS; q++) begin
        assert (!(check_age[q] == 4'd7 && !late_now[q] && !(end_now && kp_head[1:0] == 2'(q))))
          else $error("gather: keypoint %0d missed its end marker at A+8", check_index[q]);
      end
      assert (!(end_now && (kp_head == kp_tail || check_index[kp_head[1:0]] != issue_kp + 9'd1)))
        else $error("gather: end marker out of keypoint order after %0d", issue_kp);
      assert (!(seq_pending && seq_cell == 2'd0 && !read_room))
        else $error("gather: first cell read of keypoint %0d held after its credit", check_index[kp_seq[1:0]]);
      assert ((entry_write & entry_valid) == '0)
        else $error("gather: pool write onto a live entry");
    end
  end

endmodule
