// Assignment scoreboard with a same-slot bypass, and its drain.
module fm_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        batch_start,
  input  logic        match_active,
  input  logic        drain_active,
  input  logic        upd_valid,
  input  logic        upd_pass,
  input  logic [8:0]  upd_slot,
  input  logic [6:0]  upd_dist,
  input  logic [8:0]  upd_kp,
  output logic        mr_valid,
  output logic [31:0] mr_data,
  input  logic        mr_ready,
  output logic        update_busy,
  output logic        drain_done,
  output logic [9:0]  match_count
);

  // UNIT GATE
  // The gate opens for the cycle after batch_start to apply the clear, and
  // from the first reset edge on, so that every gated register sees the reset.
  logic unit_on;
  logic clear;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_on <= 1'b1;
      clear <= 1'b0;
    end else begin
      unit_on <= batch_start || match_active || drain_active;
      clear <= batch_start;
    end
  end

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_on),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // STAGE VALIDS
  logic offer;
  logic fetch_valid;
  logic fetch_pass;
  logic compare_valid;
  logic compare_pass;
  logic newer_valid;

  assign offer = upd_valid && upd_pass;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_pass <= 1'b0;
      compare_valid <= 1'b0;
      compare_pass <= 1'b0;
      newer_valid <= 1'b0;
    end else begin
      fetch_valid <= upd_valid;
      fetch_pass <= offer;
      compare_valid <= fetch_valid;
      compare_pass <= fetch_pass;
      newer_valid <= compare_pass;
    end
  end

  assign update_busy = upd_valid || fetch_valid || compare_valid;

  // FETCH STAGE
  logic       fetch_clk;
  logic [8:0] fetch_slot;
  logic [6:0] fetch_dist;
  logic [8:0] fetch_kp;

  fm_clock_gate u_fetch_gate (
    .clk       (unit_clk),
    .enable    (offer),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_slot <= upd_slot;
    fetch_dist <= upd_dist;
    fetch_kp <= upd_kp;
  end

  // VALID BIT LOOKUP
  // One word mux serves the fetch stage in the match phase and the walk in
  // the drain phase.
  logic [511:0] entry_valid;
  logic [127:0] word_any;
  logic [6:0]   walk_word;
  logic [6:0]   lookup_word;
  logic [3:0]   word_bits;

  assign lookup_word = drain_active ? walk_word : fetch_slot[8:2];
  assign word_bits   = entry_valid[4*lookup_word +: 4];

  for (genvar w = 0; w < 128; w++) begin : g_word_any
    assign word_any[w] = |entry_valid[4*w +: 4];
  end

  // COMPARE STAGE
  // Slot matches against the two newer updates are resolved here, a cycle
  // ahead of the compare.
  logic        compare_clk;
  logic [8:0]  compare_slot;
  logic [6:0]  compare_dist;
  logic [8:0]  compare_kp;
  logic [3:0]  compare_select;  // entry within the word, one-hot
  logic        compare_stored_valid;
  logic        compare_hit_newer;
  logic        compare_hit_older;
  logic [8:0]  newer_slot;

  fm_clock_gate u_compare_gate (
    .clk       (unit_clk),
    .enable    (fetch_pass),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_slot <= fetch_slot;
    compare_dist <= fetch_dist;
    compare_kp <= fetch_kp;
    compare_select <= 4'b0001 << fetch_slot[1:0];
    compare_stored_valid <= word_bits[fetch_slot[1:0]];
    compare_hit_newer <= compare_pass && (fetch_slot == compare_slot);
    compare_hit_older <= fetch_slot == newer_slot;
  end

  // COMPARE
  // The valid bit is looked up after the older update has set it, so only
  // the newer one is bypassed for it.
  logic [63:0] rdata;
  logic [15:0] read_entry;
  logic [15:0] newer_entry;
  logic [15:0] older_entry;
  logic [15:0] stored_entry;
  logic        stored_valid;
  logic [15:0] offered_entry;
  logic        take;
  logic        write;

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < 4; e++) begin
      read_entry = read_entry | (rdata[16*e +: 16] & {16{compare_select[e]}});
    end
  end

  assign stored_entry  = compare_hit_newer ? newer_entry : (compare_hit_older ? older_entry : read_entry);
  assign stored_valid  = compare_hit_newer || compare_stored_valid;
  assign offered_entry = {compare_dist, compare_kp};
  assign take          = !stored_valid || (compare_dist < stored_entry[15:9]);
  assign write         = compare_pass && take;

  // BYPASS
  // Entry values after the two newest updates. The read of an update comes
  // before the writes of both, and the newer one wins. The older register
  // copies the newer one an edge after each load, so an older match needs no
  // valid flag of its own.
  logic newer_clk;
  logic older_clk;

  fm_clock_gate u_newer_gate (
    .clk       (unit_clk),
    .enable    (compare_pass),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_slot <= compare_slot;
    newer_entry <= take ? offered_entry : stored_entry;
  end

  fm_clock_gate u_older_gate (
    .clk       (unit_clk),
    .enable    (newer_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_entry <= newer_entry;
  end

  // ENTRY VALID BITS
  // Sixteen groups of 32, each clocked only on a write into it or the clear.
  logic [31:0] group_set;

  assign group_set = 32'd1 << compare_slot[4:0];

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic        group_clk;
    logic [31:0] group_bits;

    fm_clock_gate u_group_gate (
      .clk       (unit_clk),
      .enable    (clear || (write && (compare_slot[8:5] == 4'(g)))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (clear) begin
        group_bits <= '0;
      end else begin
        group_bits <= group_bits | group_set;
      end
    end

    assign entry_valid[32*g +: 32] = group_bits;
  end

  // SCORE MEMORY
  logic [63:0] write_mask;
  logic        walk_read;

  for (genvar e = 0; e < 4; e++) begin : g_mask
    assign write_mask[16*e +: 16] = {16{compare_select[e]}};
  end

  fm_score_ram u_score_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (offer || walk_read),
    .raddr   (drain_active ? walk_word : upd_slot[8:2]),
    .rdata   (rdata),
    .write   (write),
    .waddr   (compare_slot[8:2]),
    .wdata   ({4{offered_entry}}),
    .wmask   (write_mask)
  );

  // DRAIN
  fm_drain u_drain (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .drain_active (drain_active),
    .word_bits    (word_bits),
    .word_any     (word_any),
    .rdata        (rdata),
    .read         (walk_read),
    .walk_word    (walk_word),
    .mr_valid     (mr_valid),
    .mr_data      (mr_data),
    .mr_ready     (mr_ready),
    .drain_done   (drain_done),
    .match_count  (match_count)
  );

  // LATENCY CHECK
  // Every update is decided exactly three edges after it arrives on upd_.
  logic [1:0] arrival_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_age <= 2'd0;
    end else begin
      arrival_age <= {arrival_age[0], upd_valid};
      assert (compare_valid == arrival_age[1]) else $error("scoreboard update not decided at its fixed depth");
    end
  end

endmodule
