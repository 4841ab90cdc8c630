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

  // PHASE CLOCK
  // The update stage and the phase copy take every edge of the match and
  // drain phases, since an update arrives without a cycle of warning. The
  // enable resets high so that reset reaches the gated flops.
  logic phase_on;
  logic phase_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_on <= 1'b1;
    end else begin
      phase_on <= match_active || drain_active;
    end
  end

  fm_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_on),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  // UPDATE STAGE VALIDS
  // drain_phase is a local copy of drain_active, an edge late, so that the
  // far phase flag does not drive the valid bit lookup.
  logic drain_phase;
  logic offer;
  logic fetch_valid;
  logic fetch_pass;

  assign offer = upd_valid && upd_pass;

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_pass <= 1'b0;
      drain_phase <= 1'b0;
    end else begin
      fetch_valid <= upd_valid;
      fetch_pass <= offer;
      drain_phase <= drain_active;
    end
  end

  // UNIT GATE
  // Open while an update is in flight and through the drain phase, and for
  // the cycle after batch_start to apply the clear. The enable resets high
  // so that every gated register sees the reset.
  logic unit_on;
  logic unit_clk;
  logic clear;
  logic compare_valid;
  logic compare_pass;

  assign update_busy = upd_valid || fetch_valid || compare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_on <= 1'b1;
    end else begin
      unit_on <= batch_start || drain_active || update_busy;
    end
  end

  fm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_on),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Outside the match and drain phases the unit clock runs only for the
  // edge after batch_start, so clear can stay high there.
  assign clear = !phase_on;

  // COMPARE STAGE VALIDS
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_pass <= 1'b0;
    end else begin
      compare_valid <= fetch_valid;
      compare_pass <= fetch_pass;
    end
  end

  // FETCH STAGE
  logic       fetch_clk;
  logic [8:0] fetch_slot;
  logic [6:0] fetch_dist;
  logic [8:0] fetch_kp;

  fm_clock_gate u_fetch_gate (
    .clk       (phase_clk),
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
  logic [6:0]   walk_next;
  logic [6:0]   lookup_word;
  logic [3:0]   word_bits;

  assign lookup_word = drain_phase ? walk_next : fetch_slot[8:2];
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
  // Each source is compared on its own and the match selects the result,
  // which keeps the slot matches off the comparator inputs. The valid bit is
  // looked up after the older update has set it, so only the newer one is
  // bypassed for it.
  logic [63:0] rdata;
  logic [6:0]  read_dist;
  logic [6:0]  newer_dist;
  logic [6:0]  older_dist;
  logic [6:0]  stored_dist;
  logic        read_lower;
  logic        newer_lower;
  logic        older_lower;
  logic        take;
  logic        write;

  always_comb begin
    read_dist = '0;
    for (int e = 0; e < 4; e++) begin
      read_dist = read_dist | (rdata[16*e+9 +: 7] & {7{compare_select[e]}});
    end
  end

  assign read_lower    = compare_dist < read_dist;
  assign newer_lower   = compare_dist < newer_dist;
  assign older_lower   = compare_dist < older_dist;
  assign take          = compare_hit_newer ? newer_lower : (!compare_stored_valid || (compare_hit_older ? older_lower : read_lower));
  assign write         = compare_pass && take;
  assign stored_dist   = compare_hit_newer ? newer_dist : (compare_hit_older ? older_dist : read_dist);

  // BYPASS
  // Distances after the two newest updates, which is all a later compare
  // needs. The read of an update comes before the writes of both, and the
  // newer one wins. The older register follows the newer one an edge behind,
  // so an older match needs no valid flag of its own.
  logic newer_clk;

  fm_clock_gate u_newer_gate (
    .clk       (unit_clk),
    .enable    (compare_pass),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_slot <= compare_slot;
    newer_dist <= take ? compare_dist : stored_dist;
  end

  always_ff @(posedge unit_clk) begin
    older_dist <= newer_dist;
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
    .raddr   (drain_phase ? walk_word : upd_slot[8:2]),
    .rdata   (rdata),
    .write   (write),
    .waddr   (compare_slot[8:2]),
    .wdata   ({4{compare_dist, compare_kp}}),
    .wmask   (write_mask)
  );

  // DRAIN
  fm_drain u_drain (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .drain_phase  (drain_phase),
    .word_bits    (word_bits),
    .word_any     (word_any),
    .rdata        (rdata),
    .read         (walk_read),
    .walk_word    (walk_word),
    .walk_next    (walk_next),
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
      assert (rst_n !== 1'b1 || compare_valid == arrival_age[1]) else $error("scoreboard update not decided at its fixed depth");
    end
  end

endmodule
